import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import HALF_LEN, HALF_WID, SIZE_Z, RSQRT, RECIP  # noqa: E402

ONE_T = 4096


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

def tparam(num, den):
    n = abs(num)
    d = abs(den)
    negative = (num < 0) != (den < 0)
    if n >= d:
        return -ONE_T if negative else ONE_T
    shift = 11 - (d.bit_length() - 1)
    if shift >= 0:
        n <<= shift
        d <<= shift
    else:
        n >>= -shift
        d >>= -shift
    t = rnd(n * RECIP[(d >> 3) - 256], 15)
    return -t if negative else t


def interval(x0, dx, bound, owner_is_b, along_positive):
    if dx == 0:
        if abs(x0) < bound:
            return 0, ONE_T
        if abs(x0) > bound or owner_is_b:
            return None
        return (0, ONE_T) if along_positive else None
    tm = tparam(-bound - x0, dx)
    tp = tparam(bound - x0, dx)
    return max(0, min(tm, tp)), min(ONE_T, max(tm, tp))


def edge_fraction(a0, da, b0, db, bound, owner_is_b):
    # On a = +K the other box runs toward +b, on a = -K toward -b, on b = +K toward -a, on b = -K toward +a
    same_a = (db > 0) if a0 > 0 else (db < 0)
    same_b = (da < 0) if b0 > 0 else (da > 0)
    span_a = interval(a0, da, bound, owner_is_b, same_a)
    span_b = interval(b0, db, bound, owner_is_b, same_b)
    if span_a is None or span_b is None:
        return 0
    return max(0, min(span_a[1], span_b[1]) - max(span_a[0], span_b[0]))


VERTICES = [(-1, -1), (1, -1), (1, 1), (-1, 1)]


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

    a_edges = []
    b_edges = []
    for j in range(4):
        s0, t0 = VERTICES[j]
        s1, t1 = VERTICES[(j + 1) % 4]

        a_start = p1 + s0 * p2 + t0 * p3
        b_start = q1 + s0 * q2 + t0 * q3
        a_step = (p1 + s1 * p2 + t1 * p3) - a_start
        b_step = (q1 + s1 * q2 + t1 * q3) - b_start
        a_edges.append(edge_fraction(a_start, a_step, b_start, b_step, kb, False))

        a_start = -p4 + s0 * q3 - t0 * p3
        b_start = -q4 - s0 * q2 + t0 * p2
        a_step = (-p4 + s1 * q3 - t1 * p3) - a_start
        b_step = (-q4 - s1 * q2 + t1 * p2) - b_start
        b_edges.append(edge_fraction(a_start, a_step, b_start, b_step, ka, True))

    acc = ka * sum(a_edges) + kb * sum(b_edges) + q1 * (b_edges[0] - b_edges[2]) - p1 * (b_edges[1] - b_edges[3])
    return max(0, rnd(acc, 12)), a_edges, b_edges, acc


def intersection(a, b):
    return intersection_terms(a, b)[0]


def suppresses(inter, area_a, area_b, iou):
    return inter > 0 and inter * (256 + iou) >= iou * (area_a + area_b)


def pair_verdict(a, b, iou):
    if not bounds_overlap(a, b):
        return 0, False
    inter = intersection(a, b)
    return inter, suppresses(inter, a.area, b.area, iou)
