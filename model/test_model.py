import filecmp
import glob
import os
import random
import re
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import quay_model as qm  # noqa: E402
import tables  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# EXACT REFERENCE

STATED_DELTA = 6.5e-5


def within_stated_error(inter, a, b):
    return abs(inter - gen_cases.true_intersection(a, b)) <= gen_cases.stated_error(b.area)


def frame_point(point, b):
    """Coordinates (a, b) of a point in the kept box's own frame."""
    dx = point[0] - b.cx
    dy = point[1] - b.cy
    return qm.cross(dx, dy, b.vx, b.vy), qm.cross(b.ux, b.uy, dx, dy)


def long_thin_boxes(generator, count, disjoint=False):
    pairs = []
    for _ in range(count):
        kept_shape, candidate_shape, dx, dy, area = gen_cases.long_thin_pair(generator, disjoint)
        kept = square_box(8000, 8000, *kept_shape)
        pairs.append((square_box(8000 + dx, 8000 + dy, *candidate_shape), kept, area))
    return pairs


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
            xs = [x for x, y in gen_cases.corners(box)]
            ys = [y for x, y in gen_cases.corners(box)]
            self.assertEqual((box.xmin, box.xmax, box.ymin, box.ymax), (min(xs), max(xs), min(ys), max(ys)))
            self.assertGreater(box.area, 0)
            self.assertLess(box.area, 1 << 32)
            for value in (box.cx, box.cy, box.ux, box.uy, box.vx, box.vy, box.xmin, box.xmax, box.ymin, box.ymax):
                self.assertTrue(-32768 <= value < 32768)

    def test_truck_area_needs_more_than_16_bits(self):
        truck = qm.decode(100, 100, 0, 0, 0, 58, 9, 0, 0, 127)
        self.assertGreater(truck.area, 1 << 16)


class Intersection(unittest.TestCase):

    def test_within_stated_error(self):
        for a, b in random_overlapping_pairs(5, 3000):
            inter = qm.intersection(a, b)
            self.assertTrue(within_stated_error(inter, a, b))
            if gen_cases.true_intersection(a, b) == 0:
                self.assertEqual(inter, 0)

    def test_reference_catches_a_wrong_formula(self):
        misses = 0
        for a, b in random_overlapping_pairs(6, 300):
            terms = qm.intersection_terms(a, b)[1]
            if terms["separated"]:
                continue
            wrong = max(0, qm.rnd((terms["whole"] << 28) + (terms["mixed"] << 14), 29))
            if not within_stated_error(wrong, a, b):
                misses += 1
        self.assertGreater(misses, 100)

    def test_far_crossing_pair(self):
        kept = qm.decode(145, 76, -16, -2, 0, 103, -124, 0, -32, -21)
        candidate = qm.decode(100, 100, 84, -43, 0, 124, -122, 0, -97, 56)
        self.assertTrue(qm.bounds_overlap(candidate, kept))
        area = gen_cases.true_intersection(candidate, kept)
        self.assertLess(area * 256, 6 * (candidate.area + kept.area - area))
        inter, verdict = qm.pair_verdict(candidate, kept, 6)
        self.assertTrue(within_stated_error(inter, candidate, kept))
        self.assertTrue(90 <= inter <= 110)
        self.assertFalse(verdict)

    def test_long_thin_crossings(self):
        generator = random.Random(12)
        for a, b, area in long_thin_boxes(generator, 3000):
            self.assertGreater(area, 0)
            inter = qm.intersection(a, b)
            self.assertLessEqual(abs(inter - area), gen_cases.stated_error(b.area))

    def test_long_thin_disjoint_pairs(self):
        generator = random.Random(13)
        pairs = [(a, b) for a, b, area in long_thin_boxes(generator, 300, disjoint=True)]
        for _ in range(600):
            kept_shape, candidate_shape, dx, dy = gen_cases.touching_long_thin_pair(generator, gap=2)
            pairs.append((square_box(8000 + dx, 8000 + dy, *candidate_shape), square_box(8000, 8000, *kept_shape)))
        for a, b in pairs:
            self.assertTrue(qm.bounds_overlap(a, b))
            self.assertEqual(gen_cases.true_intersection(a, b), 0)
            self.assertEqual(qm.pair_verdict(a, b, 0), (0, False))
            self.assertEqual(qm.pair_verdict(b, a, 0), (0, False))

    def test_long_thin_touching_pairs(self):
        generator = random.Random(14)
        for _ in range(400):
            kept_shape, candidate_shape, dx, dy = gen_cases.touching_long_thin_pair(generator)
            kept = square_box(8000, 8000, *kept_shape)
            candidate = square_box(8000 + dx, 8000 + dy, *candidate_shape)
            outline = {(candidate.cx + s * candidate.ux + t * candidate.vx, candidate.cy + s * candidate.uy + t * candidate.vy)
                       for s, t in gen_cases.TOUCH_POINTS}
            self.assertTrue(set(gen_cases.corners(kept)) & outline)
            self.assertEqual(qm.pair_verdict(candidate, kept, 0), (0, False))
            self.assertEqual(qm.pair_verdict(kept, candidate, 0), (0, False))

    def test_crossings_where_specified(self):
        generator = random.Random(15)
        pairs = [(a, b) for a, b, area in long_thin_boxes(generator, 500)] + random_overlapping_pairs(16, 500)
        used = 0
        for a, b in pairs:
            terms = qm.intersection_terms(a, b)[1]
            kb = b.area >> 2
            vertex = [frame_point(point, b) for point in gen_cases.corners(a)]
            if terms["separated"]:
                self.assertEqual(gen_cases.true_intersection(a, b), 0)
                continue
            self.assertEqual(terms["vertex"], vertex)
            for edge in range(4):
                start = vertex[edge]
                end = vertex[(edge + 1) % 4]
                for side, (axis, sign) in enumerate(gen_cases.SIDE_LINES):
                    line = sign * kb
                    crosses = start[axis] != end[axis] and min(start[axis], end[axis]) <= line <= max(start[axis], end[axis])
                    if crosses:
                        t = Fraction(line - start[axis], end[axis] - start[axis])
                        along = start[1 - axis] + t * (end[1 - axis] - start[1 - axis])
                        crosses = abs(along) <= kb
                    self.assertEqual((edge, side) in terms["crossings"], crosses)
                    if not crosses:
                        continue
                    used += 1
                    num, den = gen_cases.spec_crossing(a, b, edge, side)
                    self.assertEqual(Fraction(num, den) * kb, along)
                    point, leaving = terms["crossings"][edge, side]
                    value = qm.ratio(num, den)
                    self.assertEqual(point, (sign * qm.ONE_R, value) if axis == 0 else (value, sign * qm.ONE_R))
                    self.assertLessEqual(abs(value - along * qm.ONE_R / kb), STATED_DELTA * qm.ONE_R)
                    self.assertEqual(leaving, (end[axis] - start[axis]) * sign > 0)
        self.assertGreater(used, 2000)

    def test_ratio_within_stated_error(self):
        generator = random.Random(17)
        for _ in range(20000):
            den = generator.choice((-1, 1)) * generator.randint(1, 1 << generator.randint(1, 46))
            num = generator.randint(-abs(den), abs(den))
            value = qm.ratio(num, den)
            self.assertLessEqual(abs(value - Fraction(num * qm.ONE_R, den)), STATED_DELTA * qm.ONE_R)
            self.assertLessEqual(abs(value), qm.ONE_R)
        self.assertEqual(qm.ratio(-7, 7), -qm.ONE_R)
        self.assertEqual(qm.ratio(0, -5), 0)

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
            self.assertTrue(within_stated_error(qm.intersection(a, b), a, b))
            self.assertGreater(qm.intersection(a, b), a.area // 3)

            # Shifted by 2v: the boxes touch along an edge running opposite ways
            b = square_box(a.cx + 2 * a.vx, a.cy + 2 * a.vy, 20, 10, *heading)
            self.assertTrue(qm.bounds_overlap(a, b))
            self.assertEqual(qm.intersection(a, b), 0)
            self.assertEqual(qm.intersection(b, a), 0)

    def test_axis_aligned_overlap_is_exact(self):
        a = square_box(2000, 2000, 0, 0, 0, 127)
        b = square_box(2000 + a.ux, 2000 + a.vy, 0, 0, 0, 127)
        self.assertEqual(gen_cases.true_intersection(a, b), a.area // 4)
        self.assertEqual(qm.intersection(a, b), a.area // 4)

    def test_containment(self):
        big = square_box(5000, 5000, 60, 40, 30, 100)
        small = square_box(5003, 4998, -20, -30, 100, -30)
        self.assertEqual(gen_cases.true_intersection(big, small), small.area)

        # No crossing is rounded, so I is exact both ways
        self.assertEqual(qm.intersection(big, small), small.area)
        self.assertEqual(qm.intersection(small, big), small.area)

    def test_disjoint_with_overlapping_bounds_at_zero_threshold(self):
        # DR-14: squares turned 45 degrees, 4.5 cells apart on both axes
        a = square_box(3000, 3000, -89, -36, 90, 90)
        b = square_box(3144, 3144, -89, -36, 90, 90)
        self.assertTrue(qm.bounds_overlap(a, b))
        self.assertEqual(gen_cases.true_intersection(a, b), 0)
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
            self.assertTrue(within_stated_error(inter, a, b))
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


# WHOLE BLOCK

def stream(config, width, height, cells, tlast=True):
    beats = [] if config is None else [(qm.config_word(*config), 1, 1)]
    background = qm.cell_word([-128, -128, -128], [0] * 8)
    for index in range(width * height):
        values = cells.get(divmod(index, width))
        word = background if values is None else qm.cell_word(values[:3], values[3:])
        beats.append((word, int(tlast and index == width * height - 1), 0))
    return beats


def peak(score, cls=0, off_x=0, off_y=0, log_l=-100, log_w=-100, sin=0, cos=127):
    values = [-128, -128, -128]
    values[cls] = score - 128
    return values + [off_x, off_y, 0, log_l, log_w, 0, sin, cos]


def candidate(number, score):
    return (number // 64, number % 64, 0, score, [0] * 8)


class Sorter(unittest.TestCase):

    def test_eviction_takes_newest_of_lowest(self):
        # DR-1: list 40 holds A, B, C when the bank fills
        frame = qm.Frame(dict(qm.RESET_CONFIG), 0, False)
        entries = [candidate(number, 100) for number in range(509)]
        a, b, c = candidate(509, 40), candidate(510, 40), candidate(511, 40)
        d, e, f = candidate(512, 50), candidate(513, 40), candidate(514, 60)
        walk = qm.sort_candidates(frame, entries + [a, b, c, d, e, f])
        self.assertEqual(frame.stored, 512)
        self.assertEqual((frame.evictions, frame.drops), (2, 1))
        self.assertEqual(walk[509:], [f, d, a])
        self.assertEqual(walk[:509], list(reversed(entries)))
        self.assertEqual(len(set(id(entry) for entry in walk)), 512)

    def test_bank_holds_best_when_scores_rise(self):
        frame = qm.Frame(dict(qm.RESET_CONFIG), 0, False)
        generator = random.Random(9)
        entries = [candidate(number, generator.randint(20, 80)) for number in range(512)]
        entries += [candidate(512 + number, 20 + number // 3) for number in range(400)]
        walk = qm.sort_candidates(frame, entries)
        best = sorted(entry[3] for entry in entries)[-512:]
        self.assertEqual(sorted(entry[3] for entry in walk), best)
        self.assertEqual([entry[3] for entry in walk], sorted((entry[3] for entry in walk), reverse=True))


class Block(unittest.TestCase):

    def test_tie_rule_and_class_order(self):
        cells = {(1, 1): peak(150), (1, 2): peak(150), (5, 5): peak(120), (6, 4): peak(120)}

        # Classes 1 and 2 tie at 90
        cells[(3, 3)] = [-128, -38, -38] + peak(90)[3:]
        outputs, frames = qm.run_stream(stream((1, 1, 1, 255, 8, 8, 256), 8, 8, cells))
        self.assertEqual([(box.row, box.col, box.cls) for box in frames[0].kept], [(1, 1, 0), (5, 5, 0), (3, 3, 1)])

    def test_border_peaks_with_negative_bytes(self):
        # DR-12
        cells = {(0, 0): peak(20), (0, 4): peak(21), (4, 0): peak(22), (4, 4): peak(23), (2, 4): peak(24)}
        outputs, frames = qm.run_stream(stream((10, 10, 10, 255, 5, 5, 256), 5, 5, cells))
        self.assertEqual(frames[0].peaks, 5)

    def test_frame_record_captured_at_first_cell(self):
        # DR-4: the second configuration never reaches the first frame
        cells = {(1, 1): peak(100), (3, 6): peak(60)}
        beats = stream((50, 50, 50, 128, 8, 5, 256), 8, 5, cells)
        beats += stream((80, 80, 80, 10, 4, 4, 1), 4, 4, {(3, 3): peak(120)})
        outputs, frames = qm.run_stream(beats)
        self.assertEqual(len(frames[0].kept), 2)
        self.assertEqual(len(frames[1].kept), 1)
        self.assertEqual(frames[1].config["width"], 4)

    def test_last_row_of_a_frame_followed_by_idle(self):
        # DR-2: peaks in the last row, including its last cell
        cells = {(4, 0): peak(30), (4, 6): peak(40), (3, 3): peak(35)}
        outputs, frames = qm.run_stream(stream((1, 1, 1, 128, 7, 5, 256), 7, 5, cells))
        self.assertEqual(frames[0].peaks, 3)
        self.assertTrue(outputs[-1][1])

    def test_zero_threshold_needs_an_intersection(self):
        # DR-14: both turned squares stay although their bounds overlap
        cells = {}
        for cx, cy, score in ((96, 96, 200), (240, 240, 190)):
            col, row = cx // 32, cy // 32
            cells[(row, col)] = peak(score, off_x=4 * (cx - 16 - 32 * col), off_y=4 * (cy - 16 - 32 * row),
                                     log_l=-89, log_w=-36, sin=90, cos=90)
        outputs, frames = qm.run_stream(stream((1, 1, 1, 0, 12, 12, 256), 12, 12, cells))
        self.assertEqual(len(frames[0].kept), 2)
        self.assertEqual(frames[0].exact_pairs, [0, 1])

    def test_far_crossing_keeps_both(self):
        cells = {(76, 145): [-128, 72, -128, -16, -2, 0, 103, -124, 0, -32, -21],
                 (100, 100): [22, -128, -128, 84, -43, 0, 124, -122, 0, -97, 56]}
        beats = stream((129, 129, 129, 6, 160, 120, 256), 160, 120, cells)
        self.assertEqual(len(beats), 1 + 19200)
        outputs, frames = qm.run_stream(beats)
        self.assertEqual([is_trailer for word, is_trailer in outputs], [False, False, True])
        self.assertEqual((outputs[-1][0] >> 8) & 511, 2)
        self.assertEqual([(box.row, box.col) for box in frames[0].kept], [(76, 145), (100, 100)])
        self.assertEqual(qm.read_case(os.path.join(ROOT, "tests", "cases", "far_crossing.case"))[0], beats)

    def test_trucks_use_full_area(self):
        # DR-3: the second truck overlaps with an IoU of about 0.6
        cells = {(5, 10): peak(200, log_l=58, log_w=9), (5, 18): peak(190, 1, log_l=58, log_w=9)}
        outputs, frames = qm.run_stream(stream((1, 1, 1, 128, 40, 12, 256), 40, 12, cells))
        self.assertEqual(len(frames[0].kept), 1)

    def test_limit(self):
        cells = {(0, 0): peak(200), (0, 4): peak(190), (0, 8): peak(180)}
        outputs, frames = qm.run_stream(stream((1, 1, 1, 128, 10, 3, 2), 10, 3, cells))
        self.assertEqual(len(frames[0].kept), 2)
        self.assertTrue(frames[0].limit_hit)
        self.assertEqual((outputs[-1][0] >> 8) & 511, 2)
        self.assertEqual((outputs[-1][0] >> 50) & 1, 1)

    def test_frame_checks(self):
        good = (1, 1, 1, 128, 4, 3, 256)
        beats = stream(good, 4, 3, {})
        beats.insert(3, (qm.config_word(5, 5, 5, 5, 3, 3, 3), 1, 1))
        beats += [(qm.config_word(1, 1, 1, 128, 4, 3, 0), 1, 1)]
        beats += stream(None, 4, 3, {}, tlast=False)
        beats[-5] = (beats[-5][0], 1, 0)
        beats += stream(None, 4, 3, {})
        outputs, frames = qm.run_stream(beats)
        self.assertEqual([frame.flags() for frame in frames], [
            [True, False, False, False, False, False],
            [False, True, True, True, False, False],
            [False, False, False, False, False, False]])
        self.assertEqual([frame.size() for frame in frames], [12, 12, 12])

    def test_trailer_layout(self):
        frame = qm.Frame(dict(qm.RESET_CONFIG), 0xa5, True)
        frame.stored = 512
        frame.peaks = 1 << 20
        frame.limit_hit = True
        word = frame.trailer()
        self.assertEqual(word & 255, 0xa5)
        self.assertEqual((word >> 17) & 1023, 512)
        self.assertEqual((word >> 27) & ((1 << 18) - 1), (1 << 18) - 1)
        self.assertEqual(word >> 45, 0b101000)


class Cases(unittest.TestCase):

    def test_committed_cases_replay(self):
        paths = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.case")))
        self.assertGreater(len(paths), 10)
        for path in paths:
            beats, expects = qm.read_case(path)
            self.assertEqual(qm.run_stream(beats)[0], expects, path)

    def test_table_sweep_reaches_every_entry(self):
        reciprocal = set()
        plain_ratio = qm.ratio

        def recording_ratio(num, den):
            if abs(num) < abs(den):
                reciprocal.add(gen_cases.reciprocal_index(den))
            return plain_ratio(num, den)

        qm.ratio = recording_ratio
        try:
            beats, expects = qm.read_case(os.path.join(ROOT, "tests", "cases", "table_sweep.case"))
            outputs, frames = qm.run_stream(beats)
        finally:
            qm.ratio = plain_ratio

        sizes = [set(), set(), set()]
        normalised = set()
        for frame in frames:
            for row, col, cls, score, regression in frame.walk:
                for index in range(3):
                    sizes[index].add(regression[3 + index] & 255)
                n2 = regression[6] ** 2 + regression[7] ** 2
                if n2:
                    k = 0
                    while (n2 << (2 * k)) < (1 << 14):
                        k += 1
                    normalised.add((n2 << (2 * k)) >> 8)
        self.assertEqual([len(entries) for entries in sizes], [256, 256, 256])
        self.assertEqual(normalised, set(range(64, 256)))
        self.assertEqual(reciprocal, set(range(256)))

    def test_thin_crossings_follow_true_area(self):
        beats, expects = qm.read_case(os.path.join(ROOT, "tests", "cases", "thin_crossings.case"))
        outputs, frames = qm.run_stream(beats)
        seen = set()
        for frame in frames:
            kept, candidate = [qm.decode(col, row, *regression) for row, col, cls, score, regression in frame.walk]
            iou = frame.config["iou"]
            area = gen_cases.true_intersection(candidate, kept)
            error = gen_cases.stated_error(kept.area)
            verdict = gen_cases.true_suppresses(area, candidate.area, kept.area, iou)
            self.assertTrue(qm.bounds_overlap(candidate, kept))
            self.assertEqual(len(frame.kept) == 1, verdict)
            if area == 0:
                self.assertEqual(iou, 0)
            elif verdict:
                self.assertGreaterEqual((area - error) * (256 + iou), iou * (candidate.area + kept.area))
                self.assertGreater(area, error)
            else:
                self.assertLess((area + error) * (256 + iou), iou * (candidate.area + kept.area))
            seen.add((area == 0, verdict))
        self.assertEqual(seen, {(True, False), (False, True), (False, False)})
        self.assertGreater(len(frames), 40)

    def test_committed_cases_are_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.main(directory, quiet=True)
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(os.listdir(committed)))
            match, mismatch, errors = filecmp.cmpfiles(directory, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
