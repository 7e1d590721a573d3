import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import HALF_LEN, HALF_WID, SIZE_Z, RSQRT, RECIP  # noqa: E402


# ARITHMETIC HELPERS

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cross(ax, ay, bx, by):
    return ax * by - ay * bx


# BOX DECODE

def normalise_heading(sin, cos):
    n2 = sin * sin + cos * cos
    if n2 == 0:
        return 1024, 0
    k = 0
    while (n2 << (2 * k)) < (1 << 14):
        k += 1
    m = n2 << (2 * k)
    inverse = RSQRT[m >> 8]
    cs = clamp(rnd((cos * inverse) << k, 7), -1024, 1024)
    sn = clamp(rnd((sin * inverse) << k, 7), -1024, 1024)
    return cs, sn


class Box:
    __slots__ = ("cx", "cy", "ux", "uy", "vx", "vy", "area", "xmin", "xmax", "ymin", "ymax",
                 "size_z", "pos_z", "score", "cls", "row", "col")

    def word(self):
        fields = [(self.cx, 16), (self.cy, 16), (self.ux, 16), (self.uy, 16), (self.vx, 16),
                  (self.vy, 16), (self.size_z, 12), (self.pos_z, 8), (self.score, 8), (self.cls, 2)]
        word = 0
        position = 0
        for value, width in fields:
            word |= (value & ((1 << width) - 1)) << position
            position += width
        return word


def decode(col, row, off_x, off_y, pos_z, log_l, log_w, log_h, sin, cos, score=0, cls=0):
    box = Box()
    box.col = col
    box.row = row
    box.cx = col * 32 + 16 + (off_x >> 2)
    box.cy = row * 32 + 16 + (off_y >> 2)

    cs, sn = normalise_heading(sin, cos)
    hl = HALF_LEN[log_l & 255]
    hw = HALF_WID[log_w & 255]
    box.ux = rnd(hl * cs, 10)
    box.uy = rnd(hl * sn, 10)
    box.vx = -rnd(hw * sn, 10)
    box.vy = rnd(hw * cs, 10)
    box.area = 4 * cross(box.ux, box.uy, box.vx, box.vy)

    reach_x = abs(box.ux) + abs(box.vx)
    reach_y = abs(box.uy) + abs(box.vy)
    box.xmin = box.cx - reach_x
    box.xmax = box.cx + reach_x
    box.ymin = box.cy - reach_y
    box.ymax = box.cy + reach_y

    box.size_z = SIZE_Z[log_h & 255]
    box.pos_z = pos_z
    box.score = score
    box.cls = cls
    return box


def bounds_overlap(a, b):
    return a.xmin <= b.xmax and b.xmin <= a.xmax and a.ymin <= b.ymax and b.ymin <= a.ymax


# INTERSECTION AREA

FRACTION = 14
ONE_R = 1 << FRACTION
VERTICES = [(-1, -1), (1, -1), (1, 1), (-1, 1)]

# Lines of the kept box's sides in side order: (axis, sign), axis 0 is a and 1 is b
SIDES = [(1, -1), (0, 1), (1, 1), (0, -1)]


def ratio(num, den):
    n = abs(num)
    d = abs(den)
    negative = (num < 0) != (den < 0)
    if n >= d:
        value = ONE_R
    else:
        shift = 16 - d.bit_length()
        if shift >= 0:
            n <<= shift
            d <<= shift
        else:
            n >>= -shift
            d >>= -shift
        seed = RECIP[(d >> 7) - 256]
        error = (1 << 31) - d * seed
        inverse = (seed << 8) + rnd(seed * error, 23)
        value = min(ONE_R, rnd(n * inverse, 25))
    return -value if negative else value


def crossing_terms(edge, axis, sign, p2, p3, p4, q2, q3, q4, ka):
    if edge % 2 == 0:
        tau = -1 if edge == 0 else 1
        if axis == 0:
            return sign * q2 + q4 + tau * ka, p2
        return sign * p2 - q4 - tau * ka, q2
    sigma = 1 if edge == 1 else -1
    if axis == 0:
        return sign * q3 - p4 - sigma * ka, p3
    return sign * p3 + p4 + sigma * ka, q3


def cross_points(first, second):
    return first[0] * second[1] - first[1] * second[0]


def intersection_terms(a, b):
    dx = a.cx - b.cx
    dy = a.cy - b.cy
    p1 = cross(dx, dy, b.vx, b.vy)
    p2 = cross(a.ux, a.uy, b.vx, b.vy)
    p3 = cross(a.vx, a.vy, b.vx, b.vy)
    p4 = cross(dx, dy, a.vx, a.vy)
    q1 = cross(b.ux, b.uy, dx, dy)
    q2 = cross(b.ux, b.uy, a.ux, a.uy)
    q3 = cross(b.ux, b.uy, a.vx, a.vy)
    q4 = cross(a.ux, a.uy, dx, dy)
    ka = a.area >> 2
    kb = b.area >> 2
    terms = {"crossings": {}, "pieces": [], "separated": False}

    # A's vertices in B's frame (bound KB) and B's corners in A's frame (bound KA)
    vertex = [(p1 + s * p2 + t * p3, q1 + s * q2 + t * q3) for s, t in VERTICES]
    corner = [(-p4 + s * q3 - t * p3, -q4 - s * q2 + t * p2) for s, t in VERTICES]

    # Interiors disjoint: an edge line of one box has the whole other box on its outer side
    for points, bound in ((vertex, kb), (corner, ka)):
        for axis in (0, 1):
            if all(point[axis] >= bound for point in points) or all(point[axis] <= -bound for point in points):
                terms["separated"] = True
    if terms["separated"]:
        return 0, terms, 0

    # Crossings of A's edges with B's side lines
    crossing = {}
    for edge in range(4):
        start = vertex[edge]
        end = vertex[(edge + 1) % 4]
        for side, (axis, sign) in enumerate(SIDES):
            line = sign * kb
            if start[axis] == end[axis]:
                continue
            if not min(start[axis], end[axis]) <= line <= max(start[axis], end[axis]):
                continue
            num, den = crossing_terms(edge, axis, sign, p2, p3, p4, q2, q3, q4, ka)
            if abs(num) > abs(den):
                continue
            value = ratio(num, den)
            point = (sign * ONE_R, value) if axis == 0 else (value, sign * ONE_R)
            leaving = (end[axis] - start[axis]) * sign > 0
            crossing[edge, side] = (point, leaving)
    terms["crossings"] = crossing

    # A's edges inside B: from an inner vertex or the entry crossing to an inner vertex or the exit crossing
    pieces = []
    for edge in range(4):
        start = vertex[edge]
        end = vertex[(edge + 1) % 4]
        on_side = any(start[axis] == end[axis] and abs(start[axis]) == kb for axis in (0, 1))
        if on_side:
            continue
        first = last = None
        if abs(start[0]) <= kb and abs(start[1]) <= kb:
            first = ("vertex", start)
        if abs(end[0]) <= kb and abs(end[1]) <= kb:
            last = ("vertex", end)
        for side in range(4):
            if (edge, side) in crossing:
                point, leaving = crossing[edge, side]
                if leaving and last is None:
                    last = ("crossing", point)
                if not leaving and first is None:
                    first = ("crossing", point)
        if first is not None and last is not None:
            pieces.append((edge, first, last))

    # B's sides inside A: from the start corner or the side's entry into A to the end corner or its exit
    for side in range(4):
        first = last = None
        for position, index in ((0, side), (1, (side + 1) % 4)):
            if abs(corner[index][0]) <= ka and abs(corner[index][1]) <= ka:
                s, t = VERTICES[index]
                if position == 0:
                    first = ("crossing", (s * ONE_R, t * ONE_R))
                else:
                    last = ("crossing", (s * ONE_R, t * ONE_R))
        for edge in range(4):
            if (edge, side) in crossing:
                point, leaving = crossing[edge, side]
                if leaving and first is None:
                    first = ("crossing", point)
                if not leaving and last is None:
                    last = ("crossing", point)
        if first is not None and last is not None:
            pieces.append((4 + side, first, last))
    terms["pieces"] = pieces

    # Twice the area in B's frame over KB, in three scales
    whole_edge = [2 * (ka - q4), 2 * (ka + p4), 2 * (ka + q4), 2 * (ka - p4)]
    whole = 0
    mixed = 0
    normal = 0
    for index, first, last in pieces:
        if first[0] == "vertex" and last[0] == "vertex":
            whole += whole_edge[index]
        elif first[0] == "vertex" or last[0] == "vertex":
            mixed += cross_points(first[1], last[1])
        else:
            normal += cross_points(first[1], last[1])
    total = (whole << (2 * FRACTION)) + (mixed << FRACTION) + kb * normal
    terms.update(whole=whole, mixed=mixed, normal=normal, vertex=vertex, corner=corner)
    return max(0, rnd(total, 2 * FRACTION + 1)), terms, total


def intersection(a, b):
    return intersection_terms(a, b)[0]


def suppresses(inter, area_a, area_b, iou):
    return inter > 0 and inter * (256 + iou) >= iou * (area_a + area_b)


def pair_verdict(a, b, iou):
    if not bounds_overlap(a, b):
        return 0, False
    inter = intersection(a, b)
    return inter, suppresses(inter, a.area, b.area, iou)


# CONFIGURATION AND RECORDS

RESET_CONFIG = {"thr": (128, 128, 128), "iou": 128, "width": 512, "height": 512, "limit": 256}
STORE_SLOTS = 512
PEAKS_MAX = (1 << 18) - 1


def config_word(thr0, thr1, thr2, iou, width, height, limit):
    return thr0 | (thr1 << 8) | (thr2 << 16) | (iou << 24) | (width << 32) | (height << 48) | (limit << 64)


def parse_config(word):
    width = (word >> 32) & 0x3ff
    height = (word >> 48) & 0x3ff
    limit = (word >> 64) & 0x1ff
    if not (3 <= width <= 512 and 3 <= height <= 512 and 1 <= limit <= 256):
        return None
    thr = (word & 255, (word >> 8) & 255, (word >> 16) & 255)
    return {"thr": thr, "iou": (word >> 24) & 255, "width": width, "height": height, "limit": limit}


def cell_word(heat, regression):
    word = 0
    for index, byte in enumerate(list(heat) + list(regression)):
        word |= (byte & 255) << (8 * index)
    return word


def cell_bytes(word):
    return [signed((word >> (8 * index)) & 255, 8) for index in range(11)]


class Frame:
    def __init__(self, config, tag, bad_config):
        self.config = config
        self.tag = tag
        self.bad_config = bad_config
        self.config_in_frame = False
        self.early_last = False
        self.missing_last = False
        self.cells = []
        self.peaks = 0
        self.stored = 0
        self.kept = []
        self.limit_hit = False
        self.decided = 0
        self.exact_pairs = []
        self.drops = 0
        self.evictions = 0
        self.walk = []

    def size(self):
        return self.config["width"] * self.config["height"]

    def flags(self):
        return [self.config_in_frame, self.early_last, self.missing_last, self.bad_config, False, self.limit_hit]

    def trailer(self):
        word = (self.tag & 255) | (len(self.kept) << 8) | (self.stored << 17) | (min(self.peaks, PEAKS_MAX) << 27)
        for bit, flag in enumerate(self.flags()):
            word |= int(flag) << (45 + bit)
        return word


# PEAK PICKER

def pick_peaks(frame):
    width = frame.config["width"]
    height = frame.config["height"]
    thresholds = frame.config["thr"]
    scores = [[(word >> (8 * c)) & 255 ^ 128 for word in frame.cells] for c in range(3)]

    def score(c, row, col):
        if 0 <= row < height and 0 <= col < width:
            return scores[c][row * width + col]
        return 0

    best = {}
    for c in range(3):
        plane = scores[c]
        floor = max(1, thresholds[c])
        for index, value in enumerate(plane):
            if value < floor:
                continue
            row, col = divmod(index, width)
            earlier = (score(c, row - 1, col - 1), score(c, row - 1, col), score(c, row - 1, col + 1), score(c, row, col - 1))
            later = (score(c, row, col + 1), score(c, row + 1, col - 1), score(c, row + 1, col), score(c, row + 1, col + 1))
            if value > max(earlier) and value >= max(later):
                if index not in best or value > best[index][1]:
                    best[index] = (c, value)

    candidates = []
    for index in sorted(best):
        row, col = divmod(index, width)
        c, value = best[index]
        candidates.append((row, col, c, value, cell_bytes(frame.cells[index])[3:]))
    return candidates


# CANDIDATE SORTER

def sort_candidates(frame, candidates):
    lists = {}
    stored = 0
    for candidate in candidates:
        value = candidate[3]
        if stored < STORE_SLOTS:
            lists.setdefault(value, []).append(candidate)
            stored += 1
            continue
        lowest = min(lists)
        if value <= lowest:
            frame.drops += 1
            continue
        lists[lowest].pop()
        if not lists[lowest]:
            del lists[lowest]
        lists.setdefault(value, []).append(candidate)
        frame.evictions += 1
    frame.stored = stored
    walk = []
    for value in sorted(lists, reverse=True):
        walk.extend(reversed(lists[value]))
    return walk


# SUPPRESSOR

def suppress(frame, walk):
    iou = frame.config["iou"]
    limit = frame.config["limit"]
    for row, col, c, value, regression in walk:
        if len(frame.kept) >= limit:
            break
        box = decode(col, row, *regression, score=value, cls=c)
        frame.decided += 1
        exact = [k for k in frame.kept if bounds_overlap(box, k)]
        frame.exact_pairs.append(len(exact))
        if not any(suppresses(intersection(box, k), box.area, k.area, iou) for k in exact):
            frame.kept.append(box)
    frame.limit_hit = len(frame.kept) >= limit


def decide(frame):
    candidates = pick_peaks(frame)
    frame.peaks = len(candidates)
    frame.walk = sort_candidates(frame, candidates)
    suppress(frame, frame.walk)


# WHOLE BLOCK

def run_stream(beats, tags=None):
    """Beats are (tdata, tlast, tuser). Returns the output beats as (tdata, is_trailer) and the decided frames."""
    config = dict(RESET_CONFIG)
    bad_pending = False
    frame = None
    frames = []
    outputs = []
    for tdata, tlast, tuser in beats:
        if tuser:
            if frame is not None:
                frame.config_in_frame = True
                continue
            parsed = parse_config(tdata)
            if parsed is None:
                bad_pending = True
            else:
                config = parsed
            continue

        if frame is None:
            tag = tags[len(frames)] if tags else 0
            frame = Frame(config, tag, bad_pending)
            bad_pending = False
        frame.cells.append(tdata)
        last = len(frame.cells) == frame.size()
        if tlast and not last:
            frame.early_last = True
        if last and not tlast:
            frame.missing_last = True
        if last:
            decide(frame)
            outputs.extend((box.word(), False) for box in frame.kept)
            outputs.append((frame.trailer(), True))
            frames.append(frame)
            frame = None
    return outputs, frames


# CASE FILES

def read_case(path):
    """Renders a case file into input beats and returns them with the expected output beats."""
    background = cell_word([-128, -128, -128], [0] * 8)
    beats = []
    expects = []
    frame = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "config":
                beats.append((config_word(*[int(word) for word in words[1:8]]), 1, 1))
            elif keyword == "rawconfig":
                beats.append((int(words[1], 16), 1, 1))
            elif keyword == "frame":
                frame = {"width": int(words[1]), "height": int(words[2]), "early": set(), "nolast": False,
                         "inserts": {}, "cells": {}}
            elif keyword == "earlylast":
                frame["early"].add(int(words[1]))
            elif keyword == "nolast":
                frame["nolast"] = True
            elif keyword == "configat":
                frame["inserts"].setdefault(int(words[1]), []).append(int(words[2], 16))
            elif keyword == "cell":
                values = [int(word) for word in words[1:]]
                frame["cells"][(values[0], values[1])] = cell_word(values[2:5], values[5:13])
            elif keyword == "endframe":
                count = frame["width"] * frame["height"]
                for index in range(count):
                    for word in frame["inserts"].get(index, []):
                        beats.append((word, 1, 1))
                    word = frame["cells"].get(divmod(index, frame["width"]), background)
                    tlast = (index == count - 1 and not frame["nolast"]) or index in frame["early"]
                    beats.append((word, int(tlast), 0))
                frame = None
            elif keyword == "expect":
                expects.append((int(words[2], 16), words[1] == "trailer"))
            else:
                raise ValueError("%s: unknown line %r" % (path, line))
    return beats, expects


def main(paths):
    failures = 0
    for path in paths:
        beats, expects = read_case(path)
        outputs, frames = run_stream(beats)
        verdict = "ok" if outputs == expects else "MISMATCH"
        failures += outputs != expects
        print("%s: %s, %d beats in, %d out" % (path, verdict, len(beats), len(outputs)))
        for number, frame in enumerate(frames):
            print("  frame %d: peaks %d stored %d kept %d decided %d exact pairs %d (most %d) evictions %d drops %d flags %s" % (
                number, frame.peaks, frame.stored, len(frame.kept), frame.decided, sum(frame.exact_pairs),
                max(frame.exact_pairs or [0]), frame.evictions, frame.drops,
                "".join(str(int(flag)) for flag in frame.flags())))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
