import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import quay_model as qm  # noqa: E402
import tables  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# FLOAT REFERENCE

def corners(box):
    return [(box.cx + s * box.ux + t * box.vx, box.cy + s * box.uy + t * box.vy) for s, t in qm.VERTICES]


def clip_half_plane(polygon, start, end):
    kept = []
    for index, point in enumerate(polygon):
        following = polygon[(index + 1) % len(polygon)]
        side = (end[0] - start[0]) * (point[1] - start[1]) - (end[1] - start[1]) * (point[0] - start[0])
        side_next = (end[0] - start[0]) * (following[1] - start[1]) - (end[1] - start[1]) * (following[0] - start[0])
        if side >= 0:
            kept.append(point)
        if (side >= 0) != (side_next >= 0):
            t = side / (side - side_next)
            kept.append((point[0] + t * (following[0] - point[0]), point[1] + t * (following[1] - point[1])))
    return kept


def float_intersection(a, b):
    polygon = corners(a)
    edges = corners(b)
    for index in range(4):
        polygon = clip_half_plane(polygon, edges[index], edges[(index + 1) % 4])
        if not polygon:
            return 0.0
    twice = 0.0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        twice += x0 * y1 - x1 * y0
    return twice / 2


def close_to_float(inter, a, b):
    # The reciprocal table errs by up to 0.2% of t along the longer box's edges, so the bound scales with the larger area
    return abs(inter - float_intersection(a, b)) <= 0.004 * max(a.area, b.area) + 64


def random_overlapping_pairs(seed, count):
    generator = random.Random(seed)
    pairs = []
    while len(pairs) < count:
        col = generator.randint(0, 511)
        row = generator.randint(0, 511)
        spread = generator.choice((1, 2, 6))
        bytes_a = [generator.randint(-128, 127) for _ in range(8)]
        bytes_b = [generator.randint(-128, 127) for _ in range(8)]
        a = qm.decode(col, row, *bytes_a)
        b = qm.decode(min(511, max(0, col + generator.randint(-spread, spread))),
                      min(511, max(0, row + generator.randint(-spread, spread))), *bytes_b)
        if qm.bounds_overlap(a, b):
            pairs.append((a, b))
    return pairs


def square_box(cx, cy, log_l, log_w, sin, cos):
    col = (cx + 16) // 32
    row = (cy + 16) // 32
    return qm.decode(col, row, (cx - 16 - col * 32) * 4, (cy - 16 - row * 32) * 4, 0, log_l, log_w, 0, sin, cos)


class Tables(unittest.TestCase):

    def test_stated_extremes(self):
        self.assertEqual(max(tables.HALF_LEN), 1862)
        self.assertEqual(min(tables.HALF_WID), 15)
        self.assertEqual(tables.RSQRT[64], 1020)
        self.assertEqual(tables.RSQRT[255], 513)
        self.assertEqual(tables.RECIP[0], 65408)
        self.assertEqual(tables.RECIP[255], 32800)

    def test_committed_verilog_matches(self):
        for name, width, values, sentence in tables.TABLES:
            with open(os.path.join(ROOT, "rtl", name + ".v")) as handle:
                text = handle.read()
            self.assertEqual(text, tables.verilog(name, width, values, sentence), name)
            entries = {int(a): int(v) for a, v in re.findall(r"8'd(\d+): value = \d+'d(\d+);", text)}
            for address in range(256):
                self.assertEqual(entries.get(address, 0), values[address])


class Decode(unittest.TestCase):

    def test_heading_is_unit_length(self):
        for sin in range(-128, 128, 3):
            for cos in range(-128, 128, 5):
                if sin or cos:
                    cs, sn = qm.normalise_heading(sin, cos)
                    self.assertLess(abs(cs * cs + sn * sn - 1024 * 1024), 0.01 * 1024 * 1024)
        self.assertEqual(qm.normalise_heading(0, 0), (1024, 0))

    def test_bounds_are_corner_extremes(self):
        generator = random.Random(3)
        for _ in range(2000):
            box = qm.decode(generator.randint(0, 511), generator.randint(0, 511),
                            *[generator.randint(-128, 127) for _ in range(8)])
            xs = [x for x, y in corners(box)]
            ys = [y for x, y in corners(box)]
            self.assertEqual((box.xmin, box.xmax, box.ymin, box.ymax), (min(xs), max(xs), min(ys), max(ys)))
            self.assertGreater(box.area, 0)
            self.assertLess(box.area, 1 << 32)
            for value in (box.cx, box.cy, box.ux, box.uy, box.vx, box.vy, box.xmin, box.xmax, box.ymin, box.ymax):
                self.assertTrue(-32768 <= value < 32768)

    def test_truck_area_needs_more_than_16_bits(self):
        truck = qm.decode(100, 100, 0, 0, 0, 58, 9, 0, 0, 127)
        self.assertGreater(truck.area, 1 << 16)


class Intersection(unittest.TestCase):

    def test_near_float_reference(self):
        for a, b in random_overlapping_pairs(5, 3000):
            self.assertTrue(close_to_float(qm.intersection(a, b), a, b))

    def test_reference_catches_a_wrong_formula(self):
        misses = 0
        for a, b in random_overlapping_pairs(6, 300):
            inter, a_edges, b_edges, acc = qm.intersection_terms(a, b)
            wrong = max(0, qm.rnd(acc - (a.area >> 2) * a_edges[0], 12))
            if not close_to_float(wrong, a, b):
                misses += 1
        self.assertGreater(misses, 100)

    def test_identical_boxes(self):
        for heading in ((0, 127), (90, 90), (-37, 101), (64, 64), (0, 0)):
            box = qm.decode(9, 9, 10, -20, 0, 30, -10, 0, *heading)
            self.assertEqual(qm.intersection(box, box), box.area)
            self.assertTrue(qm.suppresses(box.area, box.area, box.area, 255))

    def test_shared_edges(self):
        for heading in ((0, 127), (90, 90), (-50, 117)):
            a = square_box(3000, 3000, 20, 10, *heading)

            # Shifted by u: the long edges coincide and run the same way
            b = square_box(a.cx + a.ux, a.cy + a.uy, 20, 10, *heading)
            self.assertTrue(close_to_float(qm.intersection(a, b), a, b))
            self.assertGreater(qm.intersection(a, b), a.area // 3)

            # Shifted by 2v: the boxes touch along an edge running opposite ways
            b = square_box(a.cx + 2 * a.vx, a.cy + 2 * a.vy, 20, 10, *heading)
            self.assertTrue(qm.bounds_overlap(a, b))
            self.assertEqual(qm.intersection(a, b), 0)
            self.assertEqual(qm.intersection(b, a), 0)

    def test_axis_aligned_overlap_is_exact(self):
        a = square_box(2000, 2000, 0, 0, 0, 127)
        b = square_box(2000 + a.ux, 2000 + a.vy, 0, 0, 0, 127)
        self.assertEqual(qm.intersection(a, b), a.area // 4)

    def test_containment(self):
        big = square_box(5000, 5000, 60, 40, 30, 100)
        small = square_box(5003, 4998, -20, -30, 100, -30)
        self.assertEqual(qm.intersection(big, small), qm.intersection(small, big))
        self.assertTrue(close_to_float(qm.intersection(big, small), big, small))
        self.assertTrue(abs(qm.intersection(big, small) - small.area) <= small.area // 200)

    def test_disjoint_with_overlapping_bounds_at_zero_threshold(self):
        # DR-14: squares turned 45 degrees, 4.5 cells apart on both axes
        a = square_box(3000, 3000, -89, -36, 90, 90)
        b = square_box(3144, 3144, -89, -36, 90, 90)
        self.assertTrue(qm.bounds_overlap(a, b))
        self.assertEqual(float_intersection(a, b), 0.0)
        self.assertEqual(qm.intersection(a, b), 0)
        self.assertEqual(qm.pair_verdict(a, b, 0), (0, False))
        self.assertTrue(0 * (256 + 0) >= 0 * (a.area + b.area))

    def test_trucks_near_threshold(self):
        # DR-3: a wrapped 16-bit area would flip these verdicts
        a = square_box(6000, 6000, 58, 9, 0, 127)
        flips = 0
        previous = True
        for shift in range(0, 1300, 4):
            b = square_box(6000 + shift, 6000, 58, 9, 0, 127)
            inter, verdict = qm.pair_verdict(a, b, 128)
            self.assertTrue(close_to_float(inter, a, b))
            wrapped = qm.suppresses(inter, a.area & 0xffff, b.area & 0xffff, 128)
            if verdict != wrapped:
                flips += 1
            if verdict != previous:
                true_iou = inter / (a.area + b.area - inter)
                self.assertLess(abs(true_iou - 0.5), 0.01)
            previous = verdict
        self.assertFalse(previous)
        self.assertGreater(flips, 0)

    def test_heading_lengths_give_duplicates(self):
        # Heading bytes of different lengths but one direction decode to nearly the same box
        reference = qm.decode(40, 50, 0, 0, 0, 20, 10, 0, 127, 127)
        for heading in ((64, 64), (1, 1), (32, 32), (-128, -128), (100, 100)):
            box = qm.decode(40, 50, 0, 0, 0, 20, 10, 0, *heading)
            self.assertTrue(qm.pair_verdict(box, reference, 128)[1])
            self.assertTrue(qm.pair_verdict(reference, box, 230)[1])


if __name__ == "__main__":
    unittest.main()
