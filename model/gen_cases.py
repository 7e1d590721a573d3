import os
import random
import sys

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


# CLIP PAIR VECTORS

def box_fields(box):
    return [hexfield(value, 16) for value in (box.cx, box.cy, box.ux, box.uy, box.vx, box.vy)] + [hexfield(box.area, 32)]


def pair_line(a, b, iou):
    inter = qm.intersection(a, b)
    verdict = qm.suppresses(inter, a.area, b.area, iou)
    fields = box_fields(a) + box_fields(b) + [hexfield(iou, 8), hexfield(inter, 32), "1" if verdict else "0"]
    return " ".join(fields), inter, verdict


def place(cx, cy, log_l, log_w, sin, cos):
    # Decode a box whose center lands on (cx, cy) in Q5, through the cell and offset bytes
    col = (cx - 16 + 32) // 32
    row = (cy - 16 + 32) // 32
    off_x = cx - 16 - col * 32
    off_y = cy - 16 - row * 32
    assert -32 <= off_x <= 31 and -32 <= off_y <= 31
    box = qm.decode(col, row, off_x * 4, off_y * 4, 0, log_l, log_w, 0, sin, cos)
    assert box.cx == cx and box.cy == cy
    return box


def special_pairs(generator):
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
    lengths = [(64, 64), (127, 127), (1, 1), (-128, -128), (32, 32), (100, 100), (-3, 4), (-96, 128 - 1)]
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
    pairs = special_pairs(generator) + random_pairs(generator, 3000)
    lines = ["# a_cx a_cy a_ux a_uy a_vx a_vy a_area b_cx b_cy b_ux b_uy b_vx b_vy b_area iou expected_I expected_suppress"]
    for a, b, iou in pairs:
        if qm.bounds_overlap(a, b):
            lines.append(pair_line(a, b, iou)[0])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 1


def main():
    os.makedirs(CASES, exist_ok=True)
    print("decode.vec", write_decode_vectors(os.path.join(CASES, "decode.vec")))
    print("clip_pairs.vec", write_clip_vectors(os.path.join(CASES, "clip_pairs.vec")))


if __name__ == "__main__":
    main()
