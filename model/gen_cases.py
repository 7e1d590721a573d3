import itertools
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import quay_model as qm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def hexfield(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def random_byte(generator):
    return generator.randint(-128, 127)


# DECODER VECTORS

def walk_word(col, row, cls, score, regression):
    word = col | (row << 9) | (cls << 18) | (score << 20)
    for index, byte in enumerate(regression):
        word |= (byte & 255) << (28 + 8 * index)
    return word


def decode_line(col, row, cls, score, regression):
    box = qm.decode(col, row, *regression, score=score, cls=cls)
    fields = [hexfield(walk_word(col, row, cls, score, regression), 92)]
    fields += [hexfield(value, 16) for value in (box.cx, box.cy, box.ux, box.uy, box.vx, box.vy)]
    fields.append(hexfield(box.area, 32))
    fields += [hexfield(value, 16) for value in (box.xmin, box.xmax, box.ymin, box.ymax)]
    fields += [hexfield(box.size_z, 12), hexfield(box.pos_z, 8), hexfield(score, 8), hexfield(cls, 2)]
    return " ".join(fields)


def write_decode_vectors(path):
    generator = random.Random(11)
    lines = ["# walk_data cx cy ux uy vx vy area xmin xmax ymin ymax size_z pos_z score class"]

    # Corner bytes and every normalisation shift
    extremes = [-128, -127, -1, 0, 1, 127]
    for sin in extremes:
        for cos in extremes:
            for size in (-128, 127):
                regression = [-128, 127, -128, size, size, size, sin, cos]
                lines.append(decode_line(511, 511, 2, 255, regression))
                regression = [127, -128, 127, -size, size, -size, sin, cos]
                lines.append(decode_line(0, 0, 0, 0, regression))
    for shift in range(8):
        sin = 1 << (shift - 1) if shift else 0
        for cos in (1 << shift, (1 << shift) - 1, -(1 << shift)):
            if -128 <= cos <= 127:
                lines.append(decode_line(7, 9, 1, 200, [0, 0, 0, 0, 0, 0, sin, cos]))

    # Every table entry
    for byte in range(-128, 128):
        regression = [byte, -byte - 1, byte, byte, -byte - 1, byte, byte, generator.choice((-1, 1)) * 90]
        lines.append(decode_line(byte & 255, (byte * 3) & 511, (byte & 255) % 3, byte & 255, regression))

    # Random cells
    for _ in range(1500):
        regression = [random_byte(generator) for _ in range(8)]
        lines.append(decode_line(generator.randint(0, 511), generator.randint(0, 511),
                                 generator.randint(0, 2), generator.randint(0, 255), regression))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 1


# TRUE AREA

def corners(box):
    return [(box.cx + s * box.ux + t * box.vx, box.cy + s * box.uy + t * box.vy) for s, t in qm.VERTICES]


def left_of(start, end, point):
    return (end[0] - start[0]) * (point[1] - start[1]) - (end[1] - start[1]) * (point[0] - start[0])


def clip_half_plane(polygon, start, end):
    kept = []
    for index, point in enumerate(polygon):
        following = polygon[(index + 1) % len(polygon)]
        side = left_of(start, end, point)
        side_next = left_of(start, end, following)
        if side >= 0:
            kept.append(point)
        if side * side_next < 0:
            t = Fraction(side) / (side - side_next)
            kept.append((point[0] + t * (following[0] - point[0]), point[1] + t * (following[1] - point[1])))
    return kept


def true_intersection(a, b):
    """Exact area of the intersection of two boxes in Q10."""
    polygon = corners(a)
    sides = corners(b)
    for index in range(4):
        polygon = clip_half_plane(polygon, sides[index], sides[(index + 1) % 4])
        if not polygon:
            return Fraction(0)
    twice = 0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        twice += x0 * y1 - x1 * y0
    return Fraction(twice) / 2


def stated_error(area_b):
    return Fraction(area_b, 7000) + 1


def true_suppresses(area, area_a, area_b, iou):
    return area > 0 and area * (256 + iou) >= iou * (area_a + area_b)


def true_thresholds(area, area_a, area_b):
    """Thresholds either side of the true IoU at which any I within the stated error gives the true verdict."""
    if area == 0:
        return [0]
    error = stated_error(area_b)
    thresholds = []
    if area > error:
        thresholds.append(min(255, (256 * (area - error)) // (area_a + area_b - area + error)))
    keep = (256 * (area + error)) // (area_a + area_b - area - error) + 1
    if keep <= 255:
        thresholds.append(keep)
    return thresholds


# CROSSINGS

# Lines of the kept box's sides: (axis, sign), axis 0 is a and 1 is b
SIDE_LINES = [(1, -1), (0, 1), (1, 1), (0, -1)]


def spec_crossing(a, b, edge, side):
    """num and den of the crossing of edge j of a with the line of side k of b."""
    dx = a.cx - b.cx
    dy = a.cy - b.cy
    p2 = qm.cross(a.ux, a.uy, b.vx, b.vy)
    p3 = qm.cross(a.vx, a.vy, b.vx, b.vy)
    p4 = qm.cross(dx, dy, a.vx, a.vy)
    q2 = qm.cross(b.ux, b.uy, a.ux, a.uy)
    q3 = qm.cross(b.ux, b.uy, a.vx, a.vy)
    q4 = qm.cross(a.ux, a.uy, dx, dy)
    ka = a.area >> 2
    axis, sign = SIDE_LINES[side]
    if edge in (0, 2):
        tau = -1 if edge == 0 else 1
        if axis == 0:
            return sign * q2 + q4 + tau * ka, p2
        return sign * p2 - q4 - tau * ka, q2
    sigma = 1 if edge == 1 else -1
    if axis == 0:
        return sign * q3 - p4 - sigma * ka, p3
    return sign * p3 + p4 + sigma * ka, q3


def reciprocal_index(den):
    magnitude = abs(den)
    shift = 16 - magnitude.bit_length()
    scaled = magnitude << shift if shift >= 0 else magnitude >> -shift
    return (scaled >> 7) - 256


def reciprocal_indices(a, b):
    """Entries of the reciprocal table read for the crossings of a pair."""
    indices = set()
    for edge, side in qm.intersection_terms(a, b)[1]["crossings"]:
        num, den = spec_crossing(a, b, edge, side)
        if abs(num) < abs(den):
            indices.add(reciprocal_index(den))
    return indices


# LONG THIN PAIRS

def long_thin_shape(generator):
    return (generator.randint(40, 127), generator.randint(-128, -50), random_byte(generator), random_byte(generator))


def long_thin_pair(generator, disjoint=False, cells_limit=None, nearest=0.4):
    """Shapes, center offset (candidate less kept) and true area of two long thin boxes whose bounds overlap.

    Their axes cross at least nearest of each half length away from both centers, or beyond an end of the kept box
    for a disjoint pair."""
    while True:
        shapes = [long_thin_shape(generator) for _ in range(2)]
        kept, candidate = [qm.decode(0, 0, 0, 0, 0, shape[0], shape[1], 0, shape[2], shape[3]) for shape in shapes]
        along_kept = generator.uniform(1.02, 1.4) if disjoint else generator.uniform(nearest, 0.97)
        along_kept *= generator.choice((-1, 1))
        along_candidate = generator.choice((-1, 1)) * generator.uniform(nearest, 0.97)
        across_kept = generator.uniform(-1, 1)
        across_candidate = generator.uniform(-1, 1)
        dx = round(along_kept * kept.ux + across_kept * kept.vx - along_candidate * candidate.ux - across_candidate * candidate.vx)
        dy = round(along_kept * kept.uy + across_kept * kept.vy - along_candidate * candidate.uy - across_candidate * candidate.vy)
        if cells_limit and (abs(dx) // 32 + 3) * (abs(dy) // 32 + 3) > cells_limit:
            continue
        moved = shifted(candidate, dx, dy)
        if not qm.bounds_overlap(moved, kept):
            continue
        area = true_intersection(moved, kept)
        if (area == 0) == disjoint:
            return shapes[0], shapes[1], dx, dy, area


# Points of a box as multiples of (u, v): edge middles and corners
TOUCH_POINTS = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)]


def touching_long_thin_pair(generator, gap=0, cells_limit=None):
    """Shapes and center offset of two long thin boxes whose interiors are apart and whose bounds overlap.

    A corner of the kept box lies on the candidate's outline, or about gap Q5 units outside one of its edges."""
    while True:
        shapes = [long_thin_shape(generator) for _ in range(2)]
        kept, candidate = [qm.decode(0, 0, 0, 0, 0, shape[0], shape[1], 0, shape[2], shape[3]) for shape in shapes]
        side = generator.choice((-1, 1))
        if not gap:
            along, across = generator.choice(TOUCH_POINTS)
        elif generator.random() < 0.5:
            along = generator.uniform(-0.97, 0.97)
            across = side * (1 + generator.uniform(0.5, gap) / math.hypot(candidate.vx, candidate.vy))
        else:
            along = side * (1 + generator.uniform(0.5, gap) / math.hypot(candidate.ux, candidate.uy))
            across = generator.uniform(-0.97, 0.97)
        sigma, tau = generator.choice(qm.VERTICES)
        dx = round(sigma * kept.ux + tau * kept.vx - along * candidate.ux - across * candidate.vx)
        dy = round(sigma * kept.uy + tau * kept.vy - along * candidate.uy - across * candidate.vy)
        if cells_limit and (abs(dx) // 32 + 3) * (abs(dy) // 32 + 3) > cells_limit:
            continue
        moved = shifted(candidate, dx, dy)
        if qm.bounds_overlap(moved, kept) and true_intersection(moved, kept) == 0:
            return shapes[0], shapes[1], dx, dy


def long_thin_vector_pairs(generator, count):
    pairs = []
    for number in range(count):
        kind = number % 8
        if kind >= 6:
            kept_shape, candidate_shape, dx, dy = touching_long_thin_pair(generator, gap=2 if kind == 6 else 0)
        else:
            kept_shape, candidate_shape, dx, dy, area = long_thin_pair(generator, disjoint=kind == 5)
        kept_x = generator.randint(4000, 12000)
        kept_y = generator.randint(4000, 12000)
        kept = place(kept_x, kept_y, *kept_shape)
        candidate = place(kept_x + dx, kept_y + dy, *candidate_shape)
        if kind >= 5:
            iou = generator.choice((0, 0, generator.randint(1, 255)))
        else:
            thresholds = true_thresholds(area, candidate.area, kept.area)
            thresholds += bracket_thresholds(qm.intersection(candidate, kept), candidate.area, kept.area)
            iou = generator.choice(thresholds)
        pairs.append((candidate, kept, iou))
    return pairs


# CLIP PAIR VECTORS

def box_fields(box):
    return [hexfield(value, 16) for value in (box.cx, box.cy, box.ux, box.uy, box.vx, box.vy)] + [hexfield(box.area, 32)]


def pair_line(a, b, iou):
    inter = qm.intersection(a, b)
    verdict = qm.suppresses(inter, a.area, b.area, iou)
    fields = box_fields(a) + box_fields(b) + [hexfield(iou, 8), hexfield(inter, 32), "1" if verdict else "0"]
    return " ".join(fields)


def centered(cx, cy):
    """Cell and offset bytes that decode to the center (cx, cy) in Q5."""
    col = cx // 32
    row = cy // 32
    return row, col, 4 * (cx - 16 - 32 * col), 4 * (cy - 16 - 32 * row)


def place(cx, cy, log_l, log_w, sin, cos):
    row, col, off_x, off_y = centered(cx, cy)
    box = qm.decode(col, row, off_x, off_y, 0, log_l, log_w, 0, sin, cos)
    assert box.cx == cx and box.cy == cy
    return box


def special_pairs():
    pairs = []
    headings = [(0, 127), (127, 0), (90, 90), (-90, 90), (37, -101), (-128, -128), (64, 64), (5, -3)]

    for sin, cos in headings:
        for log_l, log_w in ((0, 0), (-40, 20), (70, 30)):
            a = place(4000, 3000, log_l, log_w, sin, cos)

            # Identical boxes
            for iou in (0, 128, 255):
                pairs.append((a, a, iou))

            # Shared long edges, same direction, shifted along u
            b = place(a.cx + a.ux, a.cy + a.uy, log_l, log_w, sin, cos)
            pairs.append((a, b, 64))
            pairs.append((b, a, 64))

            # Touching along an edge, opposite directions
            for dx, dy in ((2 * a.vx, 2 * a.vy), (2 * a.ux, 2 * a.uy), (-2 * a.vx, -2 * a.vy)):
                b = place(a.cx + dx, a.cy + dy, log_l, log_w, sin, cos)
                pairs.append((a, b, 0))
                pairs.append((b, a, 0))

            # Touching at a corner
            b = place(a.cx + 2 * (a.ux + a.vx), a.cy + 2 * (a.uy + a.vy), log_l, log_w, sin, cos)
            pairs.append((a, b, 0))

            # Containment, both ways
            b = place(a.cx + 3, a.cy - 2, log_l - 40, log_w - 30, cos, min(127, -sin))
            pairs.append((a, b, 10))
            pairs.append((b, a, 10))

    # Disjoint 45 degree squares whose bounds overlap
    for log_l, log_w in ((-89, -36), (-80, -28)):
        a = place(3000, 3000, log_l, log_w, 90, 90)
        for step in (144, 150, 160):
            b = place(3000 + step, 3000 + step, log_l, log_w, 90, 90)
            if qm.bounds_overlap(a, b):
                pairs.append((a, b, 0))
                pairs.append((b, a, 0))

    # Trucks near the IoU threshold
    for sin, cos in ((0, 127), (50, 117), (-90, 90)):
        a = place(6000, 6000, 58, 9, sin, cos)
        for iou in (77, 128, 200):
            previous = None
            for shift in range(0, 1200):
                b = place(a.cx + (shift * cos) // 127, a.cy + (shift * sin) // 127, 58, 9, sin, cos)
                verdict = qm.suppresses(qm.intersection(a, b), a.area, b.area, iou)
                if previous is not None and verdict != previous:
                    for back in range(-3, 4):
                        near = place(a.cx + ((shift + back) * cos) // 127, a.cy + ((shift + back) * sin) // 127,
                                     58, 9, sin, cos)
                        pairs.append((a, near, iou))
                        pairs.append((near, a, iou))
                    break
                previous = verdict

    # Headings of other lengths on the same cell
    lengths = [(64, 64), (127, 127), (1, 1), (-128, -128), (32, 32), (100, 100), (-3, 4), (-96, 127)]
    for first in lengths:
        for second in lengths:
            a = qm.decode(40, 50, 0, 0, 0, 20, 10, 0, *first)
            b = qm.decode(40, 50, 0, 0, 0, 20, 10, 0, *second)
            pairs.append((a, b, 128))

    return pairs


def random_pairs(generator, count):
    pairs = []
    while len(pairs) < count:
        col = generator.randint(0, 511)
        row = generator.randint(0, 511)
        spread = generator.choice((1, 3, 8))
        a = qm.decode(col, row, *[random_byte(generator) for _ in range(8)])
        b = qm.decode(min(511, max(0, col + generator.randint(-spread, spread))),
                      min(511, max(0, row + generator.randint(-spread, spread))),
                      *[random_byte(generator) for _ in range(8)])
        if qm.bounds_overlap(a, b):
            pairs.append((a, b, generator.randint(0, 255)))
    return pairs


def write_clip_vectors(path):
    generator = random.Random(7)
    pairs = special_pairs() + random_pairs(generator, 3000) + long_thin_vector_pairs(random.Random(71), LONG_THIN_VECTORS)
    lines = ["# a_cx a_cy a_ux a_uy a_vx a_vy a_area b_cx b_cy b_ux b_uy b_vx b_vy b_area iou expected_I expected_suppress"]
    for a, b, iou in pairs:
        if qm.bounds_overlap(a, b):
            lines.append(pair_line(a, b, iou))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 1


LONG_THIN_VECTORS = 512


# SCENES

class Case:
    def __init__(self, name, title):
        self.name = name
        self.lines = ["# " + title]

    def comment(self, text):
        self.lines.append("# " + text)

    def config(self, thr0, thr1, thr2, iou, width, height, limit):
        self.lines.append("config %d %d %d %d %d %d %d" % (thr0, thr1, thr2, iou, width, height, limit))

    def rawconfig(self, word):
        self.lines.append("rawconfig " + hexfield(word, 128))

    def frame(self, width, height, cells, early=(), nolast=False, inserted=()):
        """cells maps (row, col) to the eleven signed bytes of the cell beat."""
        self.lines.append("frame %d %d" % (width, height))
        for index in early:
            self.lines.append("earlylast %d" % index)
        if nolast:
            self.lines.append("nolast")
        for index, word in inserted:
            self.lines.append("configat %d %s" % (index, hexfield(word, 128)))
        for (row, col) in sorted(cells):
            assert 0 <= row < height and 0 <= col < width
            self.lines.append("cell %d %d " % (row, col) + " ".join("%d" % byte for byte in cells[(row, col)]))
        self.lines.append("endframe")

    def finish(self, directory, quiet=False):
        # The stimulus is written first and read back, so the model sees exactly what the bench will render
        path = os.path.join(directory, self.name + ".case")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        beats = qm.read_case(path)[0]
        outputs, frames = qm.run_stream(beats)
        expects = []
        frame_index = 0
        for word, is_trailer in outputs:
            if is_trailer:
                frame = frames[frame_index]
                flags = [name for name, flag in zip(FLAG_NAMES, frame.flags()) if flag]
                expects.append("# trailer tag %d kept %d stored %d peaks %d flags %s" % (
                    frame.tag, len(frame.kept), frame.stored, frame.peaks, ",".join(flags) or "none"))
                expects.append("expect trailer " + hexfield(word, 128))
                frame_index += 1
            else:
                expects.append("expect box " + hexfield(word, 128))
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + expects) + "\n")
        if not quiet:
            for number, frame in enumerate(frames):
                print("%-22s frame %d: peaks %d stored %d kept %d limit_hit %d evictions %d drops %d max_pairs %d" % (
                    self.name, number, frame.peaks, frame.stored, len(frame.kept), frame.limit_hit,
                    frame.evictions, frame.drops, max(frame.exact_pairs or [0])))
        return frames


FLAG_NAMES = ["config_in_frame", "early_last", "missing_last", "bad_config", "done_overflow", "limit_hit"]


def cell(score, cls=0, off_x=0, off_y=0, pos_z=0, log_l=0, log_w=0, log_h=0, sin=0, cos=127, others=()):
    values = [-128, -128, -128]
    values[cls] = score - 128
    for other_cls, other_score in others:
        values[other_cls] = other_score - 128
    return values + [off_x, off_y, pos_z, log_l, log_w, log_h, sin, cos]


def case_tie_rule(directory, quiet=False):
    case = Case("tie_rule", "Plateaus of equal scores: the earliest cell in raster order peaks, equal classes go to the lower number")
    cells = {}

    # Horizontal, vertical and diagonal pairs
    cells[(1, 1)] = cell(150)
    cells[(1, 2)] = cell(150)
    cells[(1, 5)] = cell(160)
    cells[(2, 5)] = cell(160)
    cells[(1, 8)] = cell(170)
    cells[(2, 9)] = cell(170)
    cells[(1, 12)] = cell(175)
    cells[(2, 11)] = cell(175)

    # Square plateau and a ramp that rises to the right
    for row, col in ((5, 1), (5, 2), (6, 1), (6, 2)):
        cells[(row, col)] = cell(180, log_l=-40)
    cells[(5, 5)] = cell(120)
    cells[(5, 6)] = cell(121)
    cells[(5, 7)] = cell(122)

    # Two or three classes at one score in one cell
    cells[(9, 2)] = cell(200, cls=2, others=[(1, 200)])
    cells[(9, 6)] = cell(90, cls=1, others=[(0, 90), (2, 90)])
    cells[(9, 10)] = cell(60, cls=2, others=[(0, 59)])

    # Neighbour higher in another class only
    cells[(12, 2)] = cell(100, cls=0)
    cells[(12, 3)] = cell(140, cls=1)
    cells[(13, 3)] = cell(140, cls=0)

    case.config(1, 1, 1, 255, 14, 15, 256)
    case.frame(14, 15, cells)
    return case.finish(directory, quiet)


def case_borders(directory, quiet=False):
    case = Case("borders", "Peaks on every border and corner with negative heatmap and regression bytes (DR-12)")
    width, height = 9, 7
    cells = {}
    spots = [(0, 0), (0, 4), (0, 8), (3, 0), (3, 8), (6, 0), (6, 4), (6, 8), (3, 4)]
    for number, (row, col) in enumerate(spots):
        cells[(row, col)] = cell(10 + 3 * number, cls=number % 3, off_x=-128 + number, off_y=-100 - number,
                                 pos_z=-7 * number, log_l=-90, log_w=-110, log_h=-128 + number,
                                 sin=-3 * number, cos=-120 + number)

    # One step below the threshold
    cells[(1, 2)] = cell(9, cls=0, log_l=-100, log_w=-100)
    case.config(10, 10, 10, 200, width, height, 256)
    case.frame(width, height, cells)
    return case.finish(directory, quiet)


def put(cells, cx, cy, score, cls=0, **fields):
    row, col, off_x, off_y = centered(cx, cy)
    assert (row, col) not in cells
    cells[(row, col)] = cell(score, cls, off_x, off_y, **fields)
    return row, col


def case_classes(directory, quiet=False):
    case = Case("classes", "Class thresholds at, above and below each score, and the best peaking class of a cell")
    cells = {}
    thresholds = (100, 150, 200)
    col = 1
    for cls, threshold in enumerate(thresholds):
        for score in (threshold - 1, threshold, threshold + 1, 255):
            cells[(1 + 3 * cls, col)] = cell(score, cls, log_l=-60, log_w=-60)
            col = (col + 3) % 15

    # Cells where one class peaks and a higher class does not reach its threshold
    cells[(10, 1)] = cell(120, 0, others=[(2, 199)], log_l=-60, log_w=-60)
    cells[(10, 4)] = cell(160, 1, others=[(0, 255)], log_l=-60, log_w=-60)
    cells[(10, 7)] = cell(99, 0, others=[(1, 149), (2, 199)])

    # Adjacent cells whose best classes differ, both peaking
    cells[(13, 3)] = cell(210, 2, log_l=-60, log_w=-60)
    cells[(13, 4)] = cell(180, 1, log_l=-60, log_w=-60)
    cells[(14, 4)] = cell(130, 0, log_l=-60, log_w=-60)

    case.config(thresholds[0], thresholds[1], thresholds[2], 200, 16, 16, 256)
    case.frame(16, 16, cells)
    return case.finish(directory, quiet)


def overlap_pair(cells, row, col, gap, score, log_l=0, log_w=0):
    """Two boxes along x in one row, their centers gap Q5 apart, in cells two columns apart."""
    base_x = col * 32 + 16
    put(cells, base_x, row * 32 + 16, score, 0, log_l=log_l, log_w=log_w)
    put(cells, base_x + gap, row * 32 + 16, score - 1, 1, log_l=log_l, log_w=log_w)


def case_config_change(directory, quiet=False):
    case = Case("config_change", "Every configuration field changes between back-to-back frames (DR-4)")
    settings = [
        (40, 90, 140, 60, 12, 10, 3),
        (140, 40, 90, 200, 9, 7, 5),
        (90, 140, 40, 128, 17, 5, 2),
    ]
    for thr0, thr1, thr2, iou, width, height, limit in settings:
        case.config(thr0, thr1, thr2, iou, width, height, limit)
        cells = {}

        # One cell per class at 100 and at 150 decides which thresholds are in force
        for cls in range(3):
            cells[(0, 2 * cls)] = cell(100, cls, log_l=-100, log_w=-100)
            cells[(2, 2 * cls)] = cell(150, cls, log_l=-100, log_w=-100)

        # Overlapping pair with an IoU near 0.45, decided by this frame's threshold
        overlap_pair(cells, height - 1, 1, 96, 250, log_l=-40, log_w=-40)

        # Peaks in the last row and last column, evaluated by the last-row pass
        cells[(height - 1, width - 1)] = cell(220, 2, log_l=-100, log_w=-100)
        cells[(height - 2, width - 3)] = cell(230, 1, log_l=-100, log_w=-100)
        case.frame(width, height, cells)
    return case.finish(directory, quiet)


def case_frame_idle(directory, quiet=False):
    case = Case("frame_idle", "A single frame followed by an idle stream must still be decided (DR-2)")
    cells = {}
    for col in range(0, 20, 3):
        cells[(11, col)] = cell(100 + col, col % 3, log_l=-80, log_w=-80, sin=col - 10, cos=60)
    cells[(11, 19)] = cell(255, 0, log_l=-80, log_w=-80)
    cells[(10, 1)] = cell(50, 1, log_l=-80, log_w=-80)
    case.config(20, 20, 20, 128, 20, 12, 256)
    case.frame(20, 12, cells)
    return case.finish(directory, quiet)


def case_narrower_grid(directory, quiet=False):
    case = Case("narrower_grid", "A wide frame followed at once by a narrower one, whose row 1 waits for the last-row pass (DR-2)")
    case.config(20, 20, 20, 128, 32, 16, 256)
    cells = {}
    for col in range(1, 32, 4):
        cells[(15, col)] = cell(60 + col, 0, log_l=-80, log_w=-80)
        cells[(14, col + 2)] = cell(70 + col, 1, log_l=-80, log_w=-80)
    case.frame(32, 16, cells)

    case.config(20, 20, 20, 128, 5, 4, 256)
    cells = {(0, 0): cell(90, 2, log_l=-80, log_w=-80), (1, 3): cell(91, 0, log_l=-80, log_w=-80),
             (3, 4): cell(92, 1, log_l=-80, log_w=-80), (3, 1): cell(93, 0, log_l=-80, log_w=-80)}
    case.frame(5, 4, cells)

    case.config(20, 20, 20, 128, 3, 3, 256)
    case.frame(3, 3, {(2, 2): cell(44, 0, log_l=-80, log_w=-80)})
    return case.finish(directory, quiet)


def case_eviction(directory, quiet=False):
    case = Case("eviction", "1,024 peaks with rising scores once the bank is full, pairs of near duplicates expose the bank contents (DR-1)")
    cells = {}
    number = 0
    for row in range(0, 64, 2):
        for col in range(0, 64, 2):
            if number < 512:
                score = 40 + (number * 37) % 60
            elif number % 16 == 5:
                score = 30
            else:
                score = 40 + (number - 512) // 4

            # Each pair of cells four columns wide holds two boxes a thirty-second of a cell apart
            off_x = 124 if col % 4 == 0 else -128
            cells[(row, col)] = cell(score, (number // 7) % 3, off_x=off_x, log_l=-63, log_w=-54, pos_z=number % 100)
            number += 1
    case.config(1, 1, 1, 128, 64, 64, 256)
    case.frame(64, 64, cells)
    return case.finish(directory, quiet)


def flip_shift(log_l, log_w, sin, cos, iou):
    """The smallest x shift at which a second truck is no longer suppressed by the first."""
    first = place(2000, 2000, log_l, log_w, sin, cos)
    for shift in range(0, 4000):
        second = place(2000 + shift, 2000, log_l, log_w, sin, cos)
        if not qm.pair_verdict(first, second, iou)[1]:
            return shift
    raise ValueError("no flip")


def truck_frame(case, iou):
    cells = {}
    bands = [(6, 0, 127), (20, 0, 127), (36, 50, 117), (56, 50, 117)]
    for number, (row, sin, cos) in enumerate(bands):
        shift = flip_shift(58, 9, sin, cos, iou) - (1 - number % 2)
        x = 24 * 32 + 16
        y = row * 32 + 16
        put(cells, x, y, 200 - number, 0, log_l=58, log_w=9, log_h=40, sin=sin, cos=cos)
        put(cells, x + shift, y, 150 - number, 1, log_l=58, log_w=9, log_h=40, sin=sin, cos=cos)
    case.config(10, 10, 10, iou, 64, 64, 256)
    case.frame(64, 64, cells)


def case_trucks(directory, quiet=False):
    case = Case("trucks", "Truck-sized pairs one Q5 step either side of the IoU threshold (DR-3)")
    truck = qm.decode(0, 0, 0, 0, 0, 58, 9, 0, 0, 127)
    case.comment("truck area %d in Q10, beyond 16 bits" % truck.area)
    truck_frame(case, 128)
    truck_frame(case, 77)
    return case.finish(directory, quiet)


def case_zero_threshold(directory, quiet=False):
    case = Case("zero_threshold", "IoU threshold 0: disjoint boxes with overlapping bounds and touching boxes are kept (DR-14)")
    cells = {}
    square = dict(log_l=-89, log_w=-36)

    # Turned squares 4.5 cells apart on both axes
    put(cells, 96, 96, 250, 0, sin=90, cos=90, **square)
    put(cells, 96 + 144, 96 + 144, 240, 1, sin=90, cos=90, **square)

    # Turned squares 2.7 cells apart overlap
    put(cells, 96, 512, 230, 0, sin=90, cos=90, **square)
    put(cells, 96 + 86, 512 + 86, 220, 1, sin=90, cos=90, **square)

    # Axis-aligned squares sharing an edge, and the same a step closer
    first = place(512, 96, -89, -36, 0, 127)
    put(cells, 512, 96, 210, 0, **square)
    put(cells, 512, 96 + 2 * first.vy, 200, 2, **square)
    put(cells, 512, 512, 190, 0, **square)
    put(cells, 512, 512 + 2 * first.vy - 1, 180, 2, **square)

    case.config(1, 1, 1, 0, 24, 24, 256)
    case.frame(24, 24, cells)
    return case.finish(directory, quiet)


def spaced_cells(count, width, score, step=3, **fields):
    cells = {}
    for number in range(count):
        row, col = divmod(number * step, width)
        cells[(row * 2, col)] = cell(score - number, number % 3, log_l=-100, log_w=-100, **fields)
    return cells


def case_limit(directory, quiet=False):
    case = Case("limit", "Kept-list limit reached with candidates left, reached on the last one, and not reached")
    case.config(1, 1, 1, 128, 12, 6, 3)
    case.frame(12, 6, spaced_cells(6, 12, 200))

    case.config(1, 1, 1, 128, 12, 6, 4)
    case.frame(12, 6, spaced_cells(4, 12, 200))

    case.config(1, 1, 1, 128, 12, 6, 256)
    case.frame(12, 6, spaced_cells(5, 12, 200))

    case.comment("the duplicate of the first box is suppressed and does not count")
    cells = spaced_cells(4, 12, 200, step=4)
    cells[(0, 0)] = cell(210, 0, log_l=-100, log_w=-100)
    cells[(1, 1)] = cell(205, 1, off_x=-128, off_y=-128, log_l=-100, log_w=-100)
    case.config(1, 1, 1, 128, 12, 6, 2)
    case.frame(12, 6, cells)

    case.config(1, 1, 1, 128, 12, 6, 1)
    case.frame(12, 6, {})
    return case.finish(directory, quiet)


def case_malformed(directory, quiet=False):
    case = Case("malformed", "Configuration inside a frame, early and missing tlast, out-of-range configuration")
    cells = spaced_cells(4, 6, 180)
    cells[(4, 3)] = cell(50, 0, log_l=-100, log_w=-100)
    other = qm.config_word(250, 250, 250, 5, 4, 4, 1)
    bad = qm.config_word(1, 1, 1, 128, 3, 600, 10)
    case.config(100, 100, 100, 128, 6, 5, 256)

    case.comment("a valid and an out-of-range configuration inside the frame are both dropped")
    case.frame(6, 5, cells, inserted=[(1, other), (29, bad)])
    case.frame(6, 5, cells, early=[10])
    case.frame(6, 5, cells, nolast=True)
    case.frame(6, 5, cells, early=[0, 28], nolast=True)

    case.comment("out-of-range widths, heights and limits are dropped whole")
    for fields in ((1, 1, 1, 128, 2, 5, 256), (1, 1, 1, 128, 6, 513, 256), (1, 1, 1, 128, 6, 5, 0),
                   (1, 1, 1, 128, 6, 5, 257), (1, 1, 1, 128, 0, 0, 0), (1, 1, 1, 128, 1023, 5, 256)):
        case.rawconfig(qm.config_word(*fields))
    case.frame(6, 5, cells)
    case.frame(6, 5, cells)

    case.comment("reserved bits are ignored, and a configuration right before the first cell applies")
    reserved = qm.config_word(150, 150, 150, 128, 6, 5, 2) | (0x3f << 42) | (0x3f << 58) | (1 << 127)
    case.rawconfig(reserved)
    case.frame(6, 5, cells)
    case.frame(6, 5, cells, inserted=[(0, qm.config_word(1, 1, 1, 128, 6, 5, 3))])
    return case.finish(directory, quiet)


def case_short_frames(directory, quiet=False):
    case = Case("short_frames", "Three 3x3 frames behind a long one, each suppressed under its own IoU threshold")
    case.config(1, 1, 1, 128, 48, 48, 256)
    cells = {}
    for row in range(0, 48, 2):
        for col in range(row % 4, 48, 4):
            cells[(row, col)] = cell(20 + (row * 7 + col * 3) % 200, (row + col) % 3, log_l=-70, log_w=-70)
    case.frame(48, 48, cells)

    first = qm.decode(0, 0, 0, 0, 0, -20, -20, 0, 30, 120)
    second = qm.decode(2, 2, -128, -128, 0, -20, -20, 0, 30, 120)
    inter = qm.intersection(first, second)
    threshold = (256 * inter) // (first.area + second.area - inter)
    case.comment("the pair's IoU lies between %d/256 and %d/256" % (threshold, threshold + 1))
    for iou in (threshold, threshold + 1, threshold - 40):
        case.config(1, 1, 1, iou, 3, 3, 256)
        small = {(0, 0): cell(200, 0, log_l=-20, log_w=-20, sin=30, cos=120),
                 (2, 2): cell(190, 1, off_x=-128, off_y=-128, log_l=-20, log_w=-20, sin=30, cos=120)}
        case.frame(3, 3, small)
    return case.finish(directory, quiet)


def case_heading_duplicates(directory, quiet=False):
    case = Case("heading_duplicates", "Heading bytes of different lengths in one direction give duplicates, which are suppressed")
    pairs = [((64, 64), (127, 127)), ((1, 1), (-128, -128)), ((3, -4), (96, -128)), ((0, 0), (0, 90)),
             ((-2, 0), (-127, 0)), ((64, 64), (64, 64))]
    cells = {}
    for number, (first, second) in enumerate(pairs):
        row = 2 + 6 * number
        cells[(row, 4)] = cell(220 - number, 0, off_x=124, log_l=-60, log_w=-60, sin=first[0], cos=first[1])
        cells[(row, 6)] = cell(100 - number, 1, off_x=-128, log_l=-60, log_w=-60, sin=second[0], cos=second[1])
    case.config(1, 1, 1, 128, 12, 36, 256)
    case.frame(12, 36, cells)
    return case.finish(directory, quiet)


def heading_for_index():
    """One pair of heading bytes for each entry 64 to 255 of the reciprocal square root table."""
    headings = {}
    for sin in range(-128, 128):
        for cos in range(-128, 128):
            n2 = sin * sin + cos * cos
            if n2 == 0:
                continue
            k = 0
            while (n2 << (2 * k)) < (1 << 14):
                k += 1
            headings.setdefault((n2 << (2 * k)) >> 8, (sin, cos))
    return [headings[index] for index in range(64, 256)]


def case_table_sweep(directory, quiet=False):
    case = Case("table_sweep", "Every entry of the size and heading tables, and a dense cluster for the reciprocal table")

    # Length and height tables, thin boxes standing along y in one row
    cells = {}
    for byte in range(256):
        cells[(2, 2 * byte)] = cell(1 + byte // 2, byte % 3, log_l=signed_byte(byte), log_w=-128,
                                    log_h=signed_byte(byte), sin=127, cos=0)
    case.config(1, 1, 1, 255, 512, 5, 256)
    case.frame(512, 5, cells)

    # Width table, short boxes whose width runs along y, in two staggered rows
    cells = {}
    for byte in range(256):
        row = 1 + 2 * (byte % 2)
        cells[(row, 4 * (byte // 2) + 2 * (byte % 2))] = cell(1 + byte // 2, byte % 3, log_l=-128,
                                                              log_w=signed_byte(byte), log_h=-signed_byte(byte) - 1)
    case.frame(512, 5, cells)

    # Heading table, small boxes four columns apart
    cells = {}
    for number, (sin, cos) in enumerate(heading_for_index()):
        row = 1 + 4 * (number // 128)
        cells[(row, 4 * (number % 128))] = cell(255 - number, number % 3, log_l=-128, log_w=-128, sin=sin, cos=cos)
    case.config(1, 1, 1, 255, 512, 7, 256)
    case.frame(512, 7, cells)

    # Random boxes crowded together give many exact pairs
    generator = random.Random(21)
    cells = {}
    for row in range(0, 16, 2):
        for col in range(0, 16, 2):
            cells[(row, col)] = cell(generator.randint(1, 255), generator.randint(0, 2),
                                     *[random_byte(generator) for _ in range(3)],
                                     log_l=generator.randint(-128, -40), log_w=generator.randint(-128, 0),
                                     sin=random_byte(generator), cos=random_byte(generator))
    case.config(1, 1, 1, 160, 16, 16, 256)
    case.frame(16, 16, cells)

    # Small pairs chosen so that their crossings read every reciprocal table entry, each pair on its own
    pairs = reciprocal_pairs(random.Random(23))
    per_row = 512 // RECIPROCAL_SPACING
    width = RECIPROCAL_SPACING * min(per_row, len(pairs))
    height = RECIPROCAL_SPACING * ((len(pairs) + per_row - 1) // per_row)
    cells = {}
    for number, (kept_shape, candidate_shape, dx, dy, within) in enumerate(pairs):
        kept_x = (RECIPROCAL_SPACING * (number % per_row) + RECIPROCAL_SPACING // 2) * 32 + within[0]
        kept_y = (RECIPROCAL_SPACING * (number // per_row) + RECIPROCAL_SPACING // 2) * 32 + within[1]
        put(cells, kept_x, kept_y, 200, 0, log_l=kept_shape[0], log_w=kept_shape[1], sin=kept_shape[2], cos=kept_shape[3])
        put(cells, kept_x + dx, kept_y + dy, 100, 1, log_l=candidate_shape[0], log_w=candidate_shape[1],
            sin=candidate_shape[2], cos=candidate_shape[3])
    case.comment("%d pairs for the reciprocal table" % len(pairs))
    case.config(1, 1, 1, 255, width, height, 256)
    case.frame(width, height, cells)
    return case.finish(directory, quiet)


def reciprocal_pairs(generator):
    """Fewest pairs of a random pool, taken greedily, whose crossings read all 256 reciprocal table entries."""
    pool = []
    while len(pool) < 6000:
        shapes = [(generator.randint(-128, -100), generator.randint(-128, -80), random_byte(generator),
                   random_byte(generator)) for _ in range(2)]
        within = (generator.randint(0, 31), generator.randint(0, 31))
        dx = generator.randint(-64, 64)
        dy = generator.randint(-64, 64)
        if (within[0] + dx) // 32 == 0 and (within[1] + dy) // 32 == 0:
            continue
        kept = place(1000 + within[0], 1000 + within[1], *shapes[0])
        candidate = place(kept.cx + dx, kept.cy + dy, *shapes[1])
        if qm.bounds_overlap(candidate, kept):
            pool.append((shapes[0], shapes[1], dx, dy, within, reciprocal_indices(candidate, kept)))
    chosen = []
    missing = set(range(256))
    while missing:
        best = max(pool, key=lambda entry: len(entry[5] & missing))
        assert best[5] & missing
        chosen.append(best[:5])
        missing -= best[5]
    return chosen


RECIPROCAL_SPACING = 11


# TIGHT KEEP TESTS

def keep_margin(inter, area_a, area_b, iou):
    return inter * (256 + iou) - iou * (area_a + area_b)


def tight_threshold(inter, area_a, area_b):
    """The threshold at which the verdict flips when I moves by one, and whether the pair suppresses there."""
    if inter <= 1:
        return None
    highest = min(255, (256 * inter) // (area_a + area_b - inter))
    if highest >= 1 and keep_margin(inter, area_a, area_b, highest) < 256 + highest:
        return highest, True
    if highest < 255 and keep_margin(inter, area_a, area_b, highest + 1) >= -(256 + highest + 1):
        return highest + 1, False
    return None


def pair_cells(first, second):
    """Grid cells, offset bytes and a grid size for two centers in Q5, never in one cell."""
    cells = []
    for cx, cy in (first, second):
        row, col, off_x, off_y = centered(cx, cy)
        if cells and (row, col) == cells[0][:2]:
            if off_x >= 0:
                col, off_x = col + 1, off_x - 128
            else:
                col, off_x = col - 1, off_x + 128
        cells.append((row, col, off_x, off_y))
    width = max(3, 1 + max(place[1] for place in cells))
    height = max(3, 1 + max(place[0] for place in cells))
    return cells, width, height


def pair_frame(case, kept, candidate, iou):
    """Kept box first in score, candidate second, in their own frame. Each box is (cx, cy, log_l, log_w, sin, cos)."""
    places, width, height = pair_cells(kept[:2], candidate[:2])
    cells = {}
    boxes = []
    for (row, col, off_x, off_y), box, score, cls in zip(places, (kept, candidate), (200, 120), (0, 1)):
        cells[(row, col)] = cell(score, cls, off_x, off_y, pos_z=score // 8, log_l=box[2], log_w=box[3],
                                 log_h=box[2], sin=box[4], cos=box[5])
        boxes.append(qm.decode(col, row, off_x, off_y, 0, box[2], box[3], 0, box[4], box[5]))
        assert (boxes[-1].cx, boxes[-1].cy) == box[:2]
    case.config(1, 1, 1, iou, width, height, 256)
    case.frame(width, height, cells)
    return boxes


AXIS_HEADINGS = [(0, 127), (127, 0), (0, -128), (-128, 0), (90, 90), (-90, 90), (90, -90), (-90, -90)]


def draw_shape(generator, style):
    if style == "small":
        sizes = (generator.randint(-128, -40), generator.randint(-128, -20))
    elif style == "large":
        sizes = (generator.randint(0, 90), generator.randint(-40, 90))
    else:
        sizes = (generator.randint(-128, 127), generator.randint(-128, 127))
    if style == "axis":
        heading = generator.choice(AXIS_HEADINGS)
    else:
        heading = (random_byte(generator), random_byte(generator))
    return sizes + heading


def draw_tight_pair(generator, kept_style, candidate_style):
    while True:
        kept_shape = draw_shape(generator, kept_style)
        candidate_shape = draw_shape(generator, candidate_style)
        if kept_style == candidate_style == "axis" and generator.random() < 0.5:
            candidate_shape = candidate_shape[:2] + kept_shape[2:]
        kept = qm.decode(0, 0, 0, 0, 0, kept_shape[0], kept_shape[1], 0, kept_shape[2], kept_shape[3])
        candidate = qm.decode(0, 0, 0, 0, 0, candidate_shape[0], candidate_shape[1], 0, candidate_shape[2],
                              candidate_shape[3])
        reach_x = abs(kept.ux) + abs(kept.vx) + abs(candidate.ux) + abs(candidate.vx)
        reach_y = abs(kept.uy) + abs(kept.vy) + abs(candidate.uy) + abs(candidate.vy)

        # Large boxes have sparse tight spots, and they are denser at high thresholds, so large pairs overlap more
        spread = 0.4 if "large" in (kept_style, candidate_style) else 0.9
        for _ in range(40):
            dx = int(reach_x * generator.uniform(-spread, spread))
            dy = int(reach_y * generator.uniform(-spread, spread))
            if abs(dx) > 6000 or abs(dy) > 6000:
                continue
            moved = shifted(candidate, dx, dy)
            if not qm.bounds_overlap(moved, kept):
                continue
            inter = qm.intersection(moved, kept)
            found = tight_threshold(inter, candidate.area, kept.area)
            if found:
                kept_x = 16 + max(0, -dx) + generator.randint(0, 31)
                kept_y = 16 + max(0, -dy) + generator.randint(0, 31)
                first = (kept_x, kept_y) + kept_shape
                second = (kept_x + dx, kept_y + dy) + candidate_shape
                return first, second, found[0], found[1]


def shifted(box, dx, dy):
    moved = qm.Box()
    for name in ("ux", "uy", "vx", "vy", "area"):
        setattr(moved, name, getattr(box, name))
    moved.cx = box.cx + dx
    moved.cy = box.cy + dy
    moved.xmin, moved.xmax = box.xmin + dx, box.xmax + dx
    moved.ymin, moved.ymax = box.ymin + dy, box.ymax + dy
    return moved


def case_tight_pairs(directory, quiet=False):
    case = Case("tight_pairs", "Pairs whose keep test flips when I moves by one unit, each at its own IoU threshold")
    generator = random.Random(31)

    # A long frame first, so the next frames wait in the sorter and the banks swap at once after its trailer
    cells = {}
    for row in range(0, 16, 2):
        for col in range(0, 16, 2):
            cells[(row, col)] = cell(generator.randint(1, 255), generator.randint(0, 2),
                                     *[random_byte(generator) for _ in range(3)],
                                     log_l=generator.randint(-128, -40), log_w=generator.randint(-128, 0),
                                     sin=random_byte(generator), cos=random_byte(generator))
    case.config(1, 1, 1, 40, 16, 16, 256)
    case.frame(16, 16, cells)

    styles = [("small", "small"), ("any", "any"), ("axis", "axis"), ("small", "large"), ("small", "small"),
              ("any", "any"), ("axis", "any"), ("large", "small"), ("small", "small"), ("any", "axis"),
              ("axis", "axis"), ("large", "large")]
    counts = {True: 0, False: 0}
    for number in range(TIGHT_PAIRS):
        kept_style, candidate_style = styles[number % len(styles)]
        kept, candidate, iou, suppressed = draw_tight_pair(generator, kept_style, candidate_style)
        boxes = pair_frame(case, kept, candidate, iou)
        inter, verdict = qm.pair_verdict(boxes[1], boxes[0], iou)
        assert verdict == suppressed
        assert qm.suppresses(inter + (-1 if suppressed else 1), boxes[1].area, boxes[0].area, iou) != suppressed
        counts[suppressed] += 1
    case.comment("%d pairs suppress and lose it with I one lower, %d are kept and suppress with I one higher" % (
        counts[True], counts[False]))
    return case.finish(directory, quiet)


TIGHT_PAIRS = 256


# SHARED EDGE LINES

# Rounded vectors of one box are parallel for any heading, those of two sizes only on the axes and diagonals
PARALLEL_HEADINGS = [(0, 127), (127, 0), (0, -128), (-128, 0), (90, 90), (-90, 90), (90, -90), (-90, -90)]
TURNED_HEADINGS = [(37, -101), (5, -3), (-70, 50), (120, 33)]


def shared_line_geometries(generator):
    geometries = []
    shapes = [((-40, -20), (-40, -20)), ((-40, -20), (-100, -20)), ((-40, -20), (-40, -100)), ((30, -20), (-40, -60))]
    for heading in PARALLEL_HEADINGS + TURNED_HEADINGS:
        turned = heading in TURNED_HEADINGS
        for kept_size, candidate_size in shapes[:1] if turned else shapes:
            pairings = [(heading, heading)]
            if -128 not in heading:
                pairings.append((heading, (heading[1], -heading[0])))
            for kept_heading, candidate_heading in pairings:
                kept = qm.decode(0, 0, 0, 0, 0, kept_size[0], kept_size[1], 0, *kept_heading)
                candidate = qm.decode(0, 0, 0, 0, 0, candidate_size[0], candidate_size[1], 0, *candidate_heading)
                for a, b, c, d in itertools.product((-1, 0, 1), repeat=4):
                    dx = a * kept.ux + b * kept.vx + c * candidate.ux + d * candidate.vx
                    dy = a * kept.uy + b * kept.vy + c * candidate.uy + d * candidate.vy
                    geometries.append(((kept_size + kept_heading), (candidate_size + candidate_heading), dx, dy))
    unique = sorted(set(geometries))
    generator.shuffle(unique)
    return unique


def case_shared_lines(directory, quiet=False):
    case = Case("shared_lines", "Edges on the other box's edge lines in both directions, with thresholds either side of each pair's IoU")
    generator = random.Random(51)
    frames = 0
    for kept_shape, candidate_shape, dx, dy in shared_line_geometries(generator):
        if frames >= SHARED_LINE_FRAMES:
            break

        # A third of the pairs move by one Q5 unit, so their edges are near but not on the lines
        if generator.random() < 0.33:
            dx += generator.choice((-1, 1))
        if generator.random() < 0.33:
            dy += generator.choice((-1, 1))
        kept = qm.decode(0, 0, 0, 0, 0, kept_shape[0], kept_shape[1], 0, kept_shape[2], kept_shape[3])
        candidate = shifted(qm.decode(0, 0, 0, 0, 0, candidate_shape[0], candidate_shape[1], 0, candidate_shape[2],
                                      candidate_shape[3]), dx, dy)
        if not qm.bounds_overlap(candidate, kept):
            continue
        thresholds = bracket_thresholds(qm.intersection(candidate, kept), candidate.area, kept.area)
        kept_x = 16 + max(0, -dx) + generator.randint(0, 31)
        kept_y = 16 + max(0, -dy) + generator.randint(0, 31)
        for iou in thresholds:
            pair_frame(case, (kept_x, kept_y) + kept_shape, (kept_x + dx, kept_y + dy) + candidate_shape, iou)
            frames += 1
    return case.finish(directory, quiet)


SHARED_LINE_FRAMES = 320


# LARGE PAIRS

def bracket_thresholds(inter, area_a, area_b):
    if inter == 0:
        return [0]
    highest = min(255, (256 * inter) // (area_a + area_b - inter))
    return [highest] + ([highest + 1] if highest < 255 else [])


def case_large_pairs(directory, quiet=False):
    case = Case("large_pairs", "Long and wide boxes far apart, with thresholds either side of each pair's IoU")
    generator = random.Random(61)
    geometries = 0
    while geometries < LARGE_PAIRS:
        shapes = [(generator.randint(40, 127), generator.randint(0, 127), random_byte(generator), random_byte(generator))
                  for _ in range(2)]
        kept, candidate = [qm.decode(0, 0, 0, 0, 0, shape[0], shape[1], 0, shape[2], shape[3]) for shape in shapes]
        reach_x = abs(kept.ux) + abs(kept.vx) + abs(candidate.ux) + abs(candidate.vx)
        reach_y = abs(kept.uy) + abs(kept.vy) + abs(candidate.uy) + abs(candidate.vy)
        dx = int(reach_x * generator.uniform(-1.0, 1.0))
        dy = int(reach_y * generator.uniform(-1.0, 1.0))

        # Grids of more than 1,500 cells would dominate the run time
        if (abs(dx) // 32 + 3) * (abs(dy) // 32 + 3) > 1500:
            continue
        candidate = shifted(candidate, dx, dy)
        if not qm.bounds_overlap(candidate, kept):
            continue
        kept_x = 16 + max(0, -dx) + generator.randint(0, 31)
        kept_y = 16 + max(0, -dy) + generator.randint(0, 31)
        for iou in bracket_thresholds(qm.intersection(candidate, kept), candidate.area, kept.area):
            pair_frame(case, (kept_x, kept_y) + shapes[0], (kept_x + dx, kept_y + dy) + shapes[1], iou)
        geometries += 1
    return case.finish(directory, quiet)


LARGE_PAIRS = 100


# SLIVERS AT THRESHOLD 0

def sliver_pair(generator, negative_kept, negative_left, rotated):
    """A box with negative ux and bit 2 of ux clear, and a box with ux >= 0 that reaches 1 to 3 Q5 units into its bounds in x."""
    while True:
        if rotated:
            heading = (random_byte(generator), generator.randint(-128, -20))
        else:
            heading = (0, -128)
        negative_shape = (generator.randint(-128, 60), generator.randint(-128, 60)) + heading
        if rotated:
            other_heading = (random_byte(generator), generator.randint(20, 127))
        else:
            other_heading = (0, 127)
        other_shape = (generator.randint(-128, 60), generator.randint(-128, 60)) + other_heading
        negative = qm.decode(0, 0, 0, 0, 0, negative_shape[0], negative_shape[1], 0, *heading)
        other = qm.decode(0, 0, 0, 0, 0, other_shape[0], other_shape[1], 0, *other_heading)
        if negative.ux >= 0 or negative.ux & 4 or other.ux < 0:
            continue

        depth = generator.randint(1, 3)
        reach = abs(negative.ux) + abs(negative.vx) + abs(other.ux) + abs(other.vx) - depth
        if rotated:
            corner = [(sign * (negative.ux + negative.vx), sign * (negative.uy + negative.vy)) for sign in (1, -1)]
            corner += [(sign * (negative.ux - negative.vx), sign * (negative.uy - negative.vy)) for sign in (1, -1)]
            extreme = min(corner) if negative_left else max(corner)
            dy = extreme[1] + generator.randint(-abs(other.uy) - abs(other.vy), abs(other.uy) + abs(other.vy))
        else:
            dy = generator.randint(-abs(negative.vy), abs(negative.vy))
        dx = -reach if negative_left else reach

        negative_center = (16 + max(0, -dx) + generator.randint(0, 31), 16 + max(0, -dy) + generator.randint(0, 31))
        other_center = (negative_center[0] + dx, negative_center[1] + dy)
        first, second = (negative_center + negative_shape, other_center + other_shape)
        if not negative_kept:
            first, second = second, first
        places, width, height = pair_cells(first[:2], second[:2])
        if width > 200 or height > 200:
            continue
        boxes = [qm.decode(col, row, off_x, off_y, 0, shape[2], shape[3], 0, shape[4], shape[5])
                 for (row, col, off_x, off_y), shape in zip(places, (first, second))]
        inter, verdict = qm.pair_verdict(boxes[1], boxes[0], 0)
        if verdict:
            return first, second


def case_slivers(directory, quiet=False):
    case = Case("slivers", "IoU threshold 0 with overlaps 1 to 3 Q5 units deep at the extreme x of a box whose ux is negative")
    generator = random.Random(41)
    for rotated in (False, True):
        for negative_kept in (True, False):
            for negative_left in (True, False):
                for _ in range(4):
                    kept, candidate = sliver_pair(generator, negative_kept, negative_left, rotated)
                    pair_frame(case, kept, candidate, 0)
    return case.finish(directory, quiet)


# LONG THIN CROSSINGS

def case_far_crossing(directory, quiet=False):
    case = Case("far_crossing", "Two long thin boxes crossing near their ends, true IoU 0.05% under T = 6/256, both kept")
    cells = {(76, 145): cell(200, 1, -16, -2, log_l=103, log_w=-124, sin=-32, cos=-21),
             (100, 100): cell(150, 0, 84, -43, log_l=124, log_w=-122, sin=-97, cos=56)}
    case.config(129, 129, 129, 6, 160, 120, 256)
    case.frame(160, 120, cells)
    return case.finish(directory, quiet)


def case_thin_crossings(directory, quiet=False):
    case = Case("thin_crossings", "Long thin boxes crossing away from their centers, or disjoint with overlapping bounds, "
                "at thresholds either side of the true IoU by more than the error of I")
    generator = random.Random(81)
    counts = {True: 0, False: 0}
    for number in range(THIN_CROSSINGS):
        if number % 8 == 7:
            kept_shape, candidate_shape, dx, dy = touching_long_thin_pair(generator, gap=2, cells_limit=THIN_CELLS)
            area = 0
        else:
            kept_shape, candidate_shape, dx, dy, area = long_thin_pair(generator, number % 8 == 3, THIN_CELLS, nearest=0.7)
        kept_x = 16 + max(0, -dx) + generator.randint(0, 31)
        kept_y = 16 + max(0, -dy) + generator.randint(0, 31)
        kept = (kept_x, kept_y) + kept_shape
        candidate = (kept_x + dx, kept_y + dy) + candidate_shape
        areas = [qm.decode(0, 0, 0, 0, 0, shape[0], shape[1], 0, shape[2], shape[3]).area
                 for shape in (candidate_shape, kept_shape)]
        for iou in true_thresholds(area, *areas):
            boxes = pair_frame(case, kept, candidate, iou)
            verdict = true_suppresses(area, boxes[1].area, boxes[0].area, iou)
            assert qm.pair_verdict(boxes[1], boxes[0], iou)[1] == verdict
            counts[verdict] += 1
    case.comment("%d frames suppress and %d keep by the true area" % (counts[True], counts[False]))
    return case.finish(directory, quiet)


THIN_CROSSINGS = 56
THIN_CELLS = 800


def signed_byte(byte):
    return byte - 256 if byte >= 128 else byte


def workload_cells(x0, y0, score_seed):
    """128 kept boxes on a 16 by 8 lattice, touching their row neighbours by bounds, and 384 candidates that each overlap the bounds of two of them."""
    generator = random.Random(score_seed)
    kept_scores = generator.sample(range(129, 256), 127) + [255]
    other_scores = [generator.randint(10, 128) for _ in range(384)]
    cells = {}
    kept = dict(log_l=-41, log_w=-54)
    long = dict(log_l=-37, log_w=-54)
    tall = dict(log_l=-63, log_w=-22)
    count = 0
    for lattice_row in range(8):
        row = y0 + 5 * lattice_row
        for lattice_col in range(16):
            col = x0 + 8 * lattice_col
            cells[(row, col)] = cell(kept_scores[lattice_row * 16 + lattice_col], 0, pos_z=lattice_col, **kept)
            if lattice_col < 15:
                cells[(row, col + 2)] = cell(other_scores[count], 1, **long)
                cells[(row, col + 6)] = cell(other_scores[count + 1], 2, **long)
                count += 2
            if lattice_row < 7:
                cells[(row + 2, col)] = cell(other_scores[count], 1, **tall)
                count += 1
    for lattice_col in range(16):
        if count == 384:
            break
        col = x0 + 8 * lattice_col
        for lattice_row in range(7):
            if count == 384:
                break
            cells[(y0 + 5 * lattice_row + 3, col)] = cell(other_scores[count], 2, **tall)
            count += 1
    assert count == 384
    return cells


def case_workload(directory, quiet=False):
    case = Case("workload", "Two back-to-back 512 by 512 frames of 512 candidates, 128 kept first, at most two exact pairs each")
    case.config(1, 1, 1, 64, 512, 512, 256)
    case.frame(512, 512, workload_cells(100, 120, 1))
    case.frame(512, 512, workload_cells(300, 250, 2))
    frames = case.finish(directory, quiet)
    for number, frame in enumerate(frames):
        kept_first = all(box.score > max(c[3] for c in frame.walk[128:]) for box in frame.kept)
        if not quiet:
            print("workload frame %d: candidates %d stored %d kept %d exact pairs %d (at most %d per candidate), "
                  "kept boxes hold the 128 highest scores: %s" % (
                      number, frame.peaks, frame.stored, len(frame.kept), sum(frame.exact_pairs),
                      max(frame.exact_pairs), kept_first))
        assert frame.peaks == 512 and frame.stored == 512 and len(frame.kept) == 128
        assert max(frame.exact_pairs) <= 2 and kept_first
    return frames


def main(directory=CASES, quiet=False):
    os.makedirs(directory, exist_ok=True)
    decode_count = write_decode_vectors(os.path.join(directory, "decode.vec"))
    pair_count = write_clip_vectors(os.path.join(directory, "clip_pairs.vec"))
    if not quiet:
        print("decode.vec %d boxes, clip_pairs.vec %d pairs" % (decode_count, pair_count))
    for builder in SCENES:
        builder(directory, quiet)


SCENES = [case_tie_rule, case_borders, case_classes, case_config_change, case_frame_idle, case_narrower_grid,
          case_eviction, case_trucks, case_zero_threshold, case_limit, case_malformed, case_short_frames,
          case_heading_duplicates, case_table_sweep, case_tight_pairs, case_shared_lines, case_large_pairs,
          case_slivers, case_far_crossing, case_thin_crossings, case_workload]


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASES)
