#!/usr/bin/env python3
# Builder reference model

import argparse
import os
import sys
from fractions import Fraction
from typing import NamedTuple

# status codes
ST_OK = 0
ST_LEAF = 1
ST_NO_SPLIT = 2
ST_EMPTY = 3
ST_DEGENERATE = 4
ST_OVERFLOW = 5
ST_ALIGN = 6
ST_READ_ERROR = 7
ST_WRITE_ERROR = 8

# beat types
CMD_CONFIG = 1
CMD_NODE_MIN = 2
CMD_NODE_MAX = 3
CMD_NODE_LIST = 4
CMD_NODE_CHILD = 5
RES_DECISION = 8
RES_CHILDREN = 9
RES_LEFT_MIN = 10
RES_LEFT_MAX = 11
RES_RIGHT_MIN = 12
RES_RIGHT_MAX = 13

# configuration at reset
TRAV_COST_RESET = 256
ISECT_COST_RESET = 256
OVERLAP_RESET = 655
DUP_BUDGET_RESET = 0

GRID_MAX = 65535
CELL_MAX = 1023
SAT_MIN = -(1 << 41)
SAT_MAX = (1 << 41) - 1
VQ_MIN = -(1 << 17)
VQ_MAX = (1 << 17) - 1
CLIP_STEPS = 5
FRACTION_ONE = 1 << CLIP_STEPS
MAX_REFS = 65535
ADDR_MASK = (1 << 40) - 1

FP32_PLUS_INF = 0x7F800000
FP32_MINUS_INF = 0xFF800000
FP32_MAX_FINITE = 0x7F7FFFFF

EMPTY_BOX = ((CELL_MAX,) * 3, (0,) * 3)


# ---------------------------------------------------------------- FP32

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_special(bits):
    return (bits >> 23) & 0xFF == 0xFF


def fp32_is_nan(bits):
    return fp32_is_special(bits) and (bits & 0x7FFFFF) != 0


def fp32_mantissa(bits):
    """Signed integer m and exponent x with value m * 2^x (finite values)."""
    sign, bexp, frac = fp32_fields(bits)
    if bexp == 0:
        mant = frac
    else:
        mant = frac | (1 << 23)
    exponent = max(bexp, 1) - 150
    return (-mant if sign else mant), exponent


def fp32_value(bits):
    """Exact value of a finite FP32 as a Fraction."""
    if fp32_is_special(bits):
        raise ValueError("Inf or NaN has no exact value")
    mant, exponent = fp32_mantissa(bits)
    return Fraction(mant) * Fraction(2) ** exponent


def fp32_key(bits):
    """Total order of FP32 bit patterns, -0 below +0."""
    if bits & 0x80000000:
        return -(bits & 0x7FFFFFFF) - 1
    return bits


def fp32_min(a, b):
    return a if fp32_key(a) <= fp32_key(b) else b


def fp32_max(a, b):
    return a if fp32_key(a) >= fp32_key(b) else b


def fp32_from_fraction(x, up):
    """Tightest FP32 at or above x (up) or at or below x, as bits."""
    x = Fraction(x)
    if x == 0:
        return 0
    negative = x < 0
    magnitude = -x if negative else x
    away = up != negative
    num, den = magnitude.numerator, magnitude.denominator

    # find k with 2^k <= magnitude < 2^(k+1)
    k = num.bit_length() - den.bit_length()
    if k >= 0:
        if num < (den << k):
            k -= 1
    elif (num << -k) < den:
        k -= 1

    # quantize to 24 bits, or to the denormal step
    quantum = max(k, -126) - 23
    if quantum >= 0:
        mant, rest = divmod(num, den << quantum)
    else:
        mant, rest = divmod(num << -quantum, den)
    if rest and away:
        mant += 1
    if mant == 1 << 24:
        mant = 1 << 23
        quantum += 1

    if mant < (1 << 23):
        pattern = mant
    else:
        bexp = quantum + 150
        if bexp >= 255:
            pattern = FP32_PLUS_INF if away else FP32_MAX_FINITE
        else:
            pattern = (bexp << 23) | (mant - (1 << 23))
    return pattern | (0x80000000 if negative else 0)


def fp32_next_up(bits):
    """Next FP32 above bits in the total order (finite and -Inf inputs)."""
    if bits == 0x80000000:
        return 0
    if bits & 0x80000000:
        return bits - 1
    return bits + 1


def fp32_next_down(bits):
    if bits == 0:
        return 0x80000000
    if bits & 0x80000000:
        return bits + 1
    return bits - 1


# ---------------------------------------------------------------- node grid

class GridAxis(NamedTuple):
    exponent: int
    origin: int


def floor_shift(value, shift):
    return value >> shift


def ceil_shift(value, shift):
    return -((-value) >> shift)


def scaled(bits, exponent, up):
    """floor (or ceil) of a finite FP32 value / 2^exponent, exact."""
    mant, mexp = fp32_mantissa(bits)
    shift = mexp - exponent
    if shift >= 0:
        return mant << shift
    if up:
        return ceil_shift(mant, -shift)
    return floor_shift(mant, -shift)


def grid_axis(min_bits, max_bits):
    """Grid of one axis from the node's FP32 bounds (finite, min <= max)."""
    biggest = max(max(fp32_fields(min_bits)[1], 1), max(fp32_fields(max_bits)[1], 1))
    e0 = biggest - 166
    low = scaled(min_bits, e0, False)
    high = scaled(max_bits, e0, True)
    span = high - low
    s1 = max(0, span.bit_length() - 16)
    if ceil_shift(high, s1) - floor_shift(low, s1) <= GRID_MAX:
        shift = s1
    else:
        shift = s1 + 1
    return GridAxis(e0 + shift, floor_shift(low, shift))


def grid(node_min, node_max):
    return [grid_axis(node_min[a], node_max[a]) for a in range(3)]


def saturate(value):
    return min(max(value, SAT_MIN), SAT_MAX)


def to_grid(bits, axis_grid, up):
    """F (up False) or C (up True) of an FP32 value, saturated to 42 bits."""
    if fp32_is_special(bits):
        return SAT_MIN if bits & 0x80000000 else SAT_MAX
    return saturate(scaled(bits, axis_grid.exponent, up))


def clamp(value, low, high):
    return min(max(value, low), high)


# ---------------------------------------------------------------- boxes in cells

def box_union(a, b):
    """Union of two boxes, None is empty."""
    if a is None:
        return b
    if b is None:
        return a
    return (tuple(min(a[0][i], b[0][i]) for i in range(3)),
            tuple(max(a[1][i], b[1][i]) for i in range(3)))


def box_point(cells):
    return (tuple(cells), tuple(cells))


def box_limit(box, axis, low, high):
    lo = list(box[0])
    hi = list(box[1])
    lo[axis] = low
    hi[axis] = high
    return (tuple(lo), tuple(hi))


def box_clamp(box, ref_box):
    """Clamp every coordinate into the reference box, None stays None."""
    if box is None:
        return None
    lo = tuple(clamp(box[0][i], ref_box[0][i], ref_box[1][i]) for i in range(3))
    hi = tuple(clamp(box[1][i], ref_box[0][i], ref_box[1][i]) for i in range(3))
    return (lo, hi)


# the segment leaves the lane in unsigned cells
NODE_CELLS = ((0, 0, 0), (1023, 1023, 1023))


def cbox(box):
    """Box as the hardware holds it, with the empty box for None."""
    return EMPTY_BOX if box is None else box


def cbox_is_empty(box):
    return any(box[0][i] > box[1][i] for i in range(3))


def cbox_union(a, b):
    return (tuple(min(a[0][i], b[0][i]) for i in range(3)),
            tuple(max(a[1][i], b[1][i]) for i in range(3)))


def cbox_intersect(a, b):
    box = (tuple(max(a[0][i], b[0][i]) for i in range(3)),
           tuple(min(a[1][i], b[1][i]) for i in range(3)))
    return EMPTY_BOX if cbox_is_empty(box) else box


def box_text(box):
    if box is None or cbox_is_empty(box):
        return "empty"
    return "[" + " ".join("%d..%d" % (box[0][i], box[1][i]) for i in range(3)) + "]"


# ---------------------------------------------------------------- reference conversion

class AxisConv(NamedTuple):
    rlo: int
    rhi: int
    entry: int
    exit: int
    centroid: int
    lo_cell: int
    hi_cell: int
    low_cut: bool
    high_cut: bool


class RefConv(NamedTuple):
    axes: list          # AxisConv per axis
    vq: list            # [vertex][axis] grid values
    vc: list            # [vertex][axis] signed vertex cells
    wide: bool
    box: tuple          # reference box in cells


def vertex_bin(cell):
    if 0 <= cell <= CELL_MAX:
        return cell >> 7
    return None


def convert_reference(ref_min, ref_max, vertices, node_grid):
    """Grid values of one reference: ref_min/ref_max FP32 [3], vertices FP32 [3][3]."""
    vq = [[to_grid(vertices[v][a], node_grid[a], False) - node_grid[a].origin
           for a in range(3)] for v in range(3)]
    wide = any(not VQ_MIN <= vq[v][a] <= VQ_MAX for v in range(3) for a in range(3))
    vc = [[clamp(vq[v][a], VQ_MIN, VQ_MAX) >> 6 for a in range(3)] for v in range(3)]

    axes = []
    for a in range(3):
        g = node_grid[a]
        rlo = clamp(to_grid(ref_min[a], g, False) - g.origin, 0, GRID_MAX)
        rhi = clamp(to_grid(ref_max[a], g, True) - g.origin, 0, GRID_MAX)
        if rhi < rlo:
            rhi = rlo
        low = min(vq[v][a] for v in range(3))
        high = max(vq[v][a] for v in range(3))
        axes.append(AxisConv(rlo=rlo, rhi=rhi, entry=rlo >> 13, exit=rhi >> 13,
                             centroid=((rlo + rhi) >> 1) >> 13,
                             lo_cell=rlo >> 6, hi_cell=rhi >> 6,
                             low_cut=low < rlo, high_cut=high >= rhi))
    box = (tuple(x.lo_cell for x in axes), tuple(x.hi_cell for x in axes))
    return RefConv(axes=axes, vq=vq, vc=vc, wide=wide, box=box)


# ---------------------------------------------------------------- clipping

class ClipTrace(NamedTuple):
    order: tuple
    rule: str
    edges: list         # final (A, B) points in 1/32 cells per edge


def clip_segment(vc, axis, plane, trace=None):
    """Segment of the triangle (vertex cells vc[3][3]) at bin plane 1..7.

    Returns the box in cells with [P, P] on the clip axis, or None.
    """
    p = 128 * plane
    order = tuple(sorted(range(3), key=lambda i: (vc[i][axis], i)))
    u0, u1, u2 = (vc[i] for i in order)
    if u2[axis] <= p - 1 or u0[axis] > p:
        if trace is not None:
            trace.append(ClipTrace(order, "empty", []))
        return None

    if p - 1 < u1[axis] <= p:
        lo = [min(u[i] for u in (u0, u1, u2)) for i in range(3)]
        hi = [max(u[i] for u in (u0, u1, u2)) for i in range(3)]
        rule = "middle vertex in window"
        ends = []
    else:
        second = (u0, u1) if u1[axis] > p else (u1, u2)
        ends = []
        for low_end, high_end in ((u0, u2), second):
            point_a = [FRACTION_ONE * c for c in low_end]
            point_b = [FRACTION_ONE * c for c in high_end]
            for _ in range(CLIP_STEPS):
                middle = [(point_a[i] + point_b[i]) >> 1 for i in range(3)]
                if middle[axis] <= FRACTION_ONE * (p - 1):
                    point_a = middle
                elif middle[axis] > FRACTION_ONE * p:
                    point_b = middle
            ends.append((tuple(point_a), tuple(point_b)))
        points = [pt for edge in ends for pt in edge]
        lo = [floor_shift(min(pt[i] for pt in points), CLIP_STEPS) for i in range(3)]
        hi = [ceil_shift(max(pt[i] for pt in points), CLIP_STEPS) for i in range(3)]
        rule = "two edges"
    lo[axis] = p
    hi[axis] = p
    if trace is not None:
        trace.append(ClipTrace(order, rule, ends))
    return (tuple(lo), tuple(hi))


def lane_pieces(conv, axis, plane):
    """Left piece (bin plane-1) and right piece (bin plane) of one clip, as cell boxes."""
    ax = conv.axes[axis]
    p = 128 * plane
    ref_box = conv.box
    if conv.wide:
        left = box_limit(ref_box, axis, max(ax.lo_cell, p - 128), p)
        right = box_limit(ref_box, axis, p, min(ax.hi_cell, p + 128))
        return box_clamp(left, ref_box), box_clamp(right, ref_box)

    segment = box_clamp(clip_segment(conv.vc, axis, plane), NODE_CELLS)
    left = segment
    right = segment
    for v in range(3):
        b = vertex_bin(conv.vc[v][axis])
        if b == plane - 1:
            left = box_union(left, box_point(conv.vc[v]))
        if b == plane:
            right = box_union(right, box_point(conv.vc[v]))

    # faces of a cut reference
    if plane - 1 == ax.entry and ax.low_cut:
        face = box_limit(ref_box, axis, ax.lo_cell, min(ax.hi_cell, 128 * ax.entry + 128))
        left = box_union(left, face)
    if plane == ax.exit and ax.high_cut:
        face = box_limit(ref_box, axis, max(ax.lo_cell, 128 * ax.exit), ax.hi_cell)
        right = box_union(right, face)
    return box_clamp(left, ref_box), box_clamp(right, ref_box)


# ---------------------------------------------------------------- bin file

def empty_bin():
    return {"object_box": EMPTY_BOX, "object_count": 0, "piece_box": EMPTY_BOX,
            "entry_count": 0, "exit_count": 0}


def bins_of_node(convs):
    """The 3 x 8 bins of a node from its converted references."""
    bins = [[empty_bin() for _ in range(8)] for _ in range(3)]
    for conv in convs:
        for a in range(3):
            ax = conv.axes[a]
            row = bins[a]

            # setup contributions
            row[ax.centroid]["object_box"] = cbox_union(row[ax.centroid]["object_box"], conv.box)
            row[ax.centroid]["object_count"] += 1
            row[ax.entry]["entry_count"] += 1
            row[ax.exit]["exit_count"] += 1
            if ax.entry == ax.exit:
                row[ax.entry]["piece_box"] = cbox_union(row[ax.entry]["piece_box"], conv.box)

            # lane contributions
            for plane in range(ax.entry + 1, ax.exit + 1):
                left, right = lane_pieces(conv, a, plane)
                row[plane - 1]["piece_box"] = cbox_union(row[plane - 1]["piece_box"], cbox(left))
                row[plane]["piece_box"] = cbox_union(row[plane]["piece_box"], cbox(right))
    for a in range(3):
        for b in range(8):
            for key in ("object_count", "entry_count", "exit_count"):
                assert bins[a][b][key] <= 0xFFFF
    return bins


# ---------------------------------------------------------------- SAH

def _log8_table():
    """round(8 log2(1 + f/8)) for f = 0..7, exact by integer powers."""
    table = []
    for f in range(8):
        # 8 log2((8 + f) / 8) >= n + 1/2  <=>  (8 + f)^16 >= 2^(2 n + 1 + 48)
        n = 0
        while (8 + f) ** 16 >= 2 ** (2 * n + 1 + 48):
            n += 1
        table.append(n)
    return table


def _add8_table():
    """round(8 log2(1 + 2^(-d/8))) for d = 0..36, by exact integer comparisons."""
    table = []
    for d in range(37):
        n = 0
        while _log_at_least(d, n + 1):
            n += 1
        table.append(n)
    return table


def _log_at_least(d, n):
    """True when 8 log2(1 + 2^(-d/8)) >= n - 1/2."""
    # 1 + 2^(-d/8) >= 2^((2n - 1)/16)  <=>  (1 + 2^(-d/8))^16 >= 2^(2n - 1)
    # Bracket r = 2^(-1/8) between rationals tight enough to decide the compare.
    low = Fraction(0)
    high = Fraction(1)
    for _ in range(200):
        middle = (low + high) / 2
        if middle ** 8 * 2 <= 1:
            low = middle
        else:
            high = middle
        left_low = (1 + low ** d) ** 16
        left_high = (1 + high ** d) ** 16
        target = Fraction(2) ** (2 * n - 1)
        if left_low >= target:
            return True
        if left_high < target:
            return False
    raise ValueError("table entry %d is a tie" % d)


LOG8 = _log8_table()
ADD8 = _add8_table()
ADD8_LIMIT = len(ADD8) - 1


def lg(value):
    """Log of a positive integer in eighths of a bit, None for 0."""
    if value == 0:
        return None
    p = value.bit_length() - 1
    f = (value << 3 >> p) & 7
    return 8 * p + LOG8[f]


def la(a, b):
    """Log of the sum of two logs, None drops out."""
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b) + ADD8[min(abs(a - b), ADD8_LIMIT)]


def ladd(a, b):
    """Log of a product, None when either factor is zero."""
    if a is None or b is None:
        return None
    return a + b


def lless(a, b):
    """a < b with None below every value."""
    if b is None:
        return False
    if a is None:
        return True
    return a < b


UNIT_SCALE = (0, 0, 0)
SCALE_GAP = 16


def axis_scale(node_grid):
    """Log2 of each axis's cell over the node's smallest cell.

    Each step between the exponents in order is capped at SCALE_GAP. A capped step leaves
    the products without the coarser axes past the end of ADD8, so the cap moves every
    area of the node by one constant and changes no decision.
    """
    exponents = [g.exponent for g in node_grid]
    order = sorted(range(3), key=lambda a: exponents[a])
    scale = [0, 0, 0]
    for low, high in zip(order, order[1:]):
        scale[high] = scale[low] + min(exponents[high] - exponents[low], SCALE_GAP)
    return tuple(scale)


def area(box, scale=UNIT_SCALE):
    """Log of the half surface area of a cell box, None when empty."""
    if box is None or cbox_is_empty(box):
        return None
    lx, ly, lz = (lg(box[1][i] - box[0][i] + 1) + 8 * scale[i] for i in range(3))
    return la(la(lx + ly, ly + lz), lz + lx)


def candidate_cost(left_box, left_count, right_box, right_count, scale=UNIT_SCALE):
    return la(ladd(area(left_box, scale), lg(left_count)),
              ladd(area(right_box, scale), lg(right_count)))


class Candidate(NamedTuple):
    axis: int
    plane: int
    spatial: bool
    left_box: tuple
    right_box: tuple
    left_count: int
    right_count: int
    cost: int
    valid: bool


def candidates(bins, scale=UNIT_SCALE):
    """All 42 candidates, object then spatial for each axis and plane."""
    result = []
    for a in range(3):
        row = bins[a]
        for plane in range(1, 8):
            left = EMPTY_BOX
            right = EMPTY_BOX
            for b in range(plane):
                left = cbox_union(left, row[b]["object_box"])
            for b in range(plane, 8):
                right = cbox_union(right, row[b]["object_box"])
            nl = sum(row[b]["object_count"] for b in range(plane))
            nr = sum(row[b]["object_count"] for b in range(plane, 8))
            result.append(Candidate(a, plane, False, left, right, nl, nr,
                                    candidate_cost(left, nl, right, nr, scale), nl > 0 and nr > 0))

            left = EMPTY_BOX
            right = EMPTY_BOX
            for b in range(plane):
                left = cbox_union(left, row[b]["piece_box"])
            for b in range(plane, 8):
                right = cbox_union(right, row[b]["piece_box"])
            nl = sum(row[b]["entry_count"] for b in range(plane))
            nr = sum(row[b]["exit_count"] for b in range(plane, 8))
            result.append(Candidate(a, plane, True, left, right, nl, nr,
                                    candidate_cost(left, nl, right, nr, scale), nl > 0 and nr > 0))
    return result


class Config(NamedTuple):
    trav_cost: int = TRAV_COST_RESET
    isect_cost: int = ISECT_COST_RESET
    overlap_threshold: int = OVERLAP_RESET
    dup_budget: int = DUP_BUDGET_RESET


class Decision(NamedTuple):
    status: int
    axis: int = 0
    plane: int = 0
    spatial: bool = False
    leaf: bool = False
    left_count: int = 0
    right_count: int = 0
    cost: int = 0
    left_box: tuple = EMPTY_BOX
    right_box: tuple = EMPTY_BOX
    notes: dict = None


def best_candidate(cands, spatial):
    best = None
    for c in cands:
        if c.spatial != spatial or not c.valid:
            continue
        # ties go to the lower axis, then the lower plane, which come first; a cost of
        # None never wins
        if c.cost is None:
            continue
        if best is None or c.cost < best.cost:
            best = c
    return best


def sah_decide(bins, cfg, budget, scale=UNIT_SCALE):
    """Split decision from the bins, the node's configuration and remaining budget."""
    cands = candidates(bins, scale)
    best_object = best_candidate(cands, False)
    best_spatial = best_candidate(cands, True)
    total = sum(bins[0][b]["object_count"] for b in range(8))
    node_box = EMPTY_BOX
    for b in range(8):
        node_box = cbox_union(node_box, bins[0][b]["object_box"])
    node_area = area(node_box, scale)
    notes = {"candidates": cands, "best_object": best_object, "best_spatial": best_spatial,
             "scale": scale, "N": total, "A_P": node_area, "V": None, "rules": {}}

    chosen = best_object
    if best_spatial is not None:
        rules = notes["rules"]
        rules["cheaper"] = best_object is None or best_spatial.cost < best_object.cost
        if best_object is not None:
            overlap = area(cbox_intersect(best_object.left_box, best_object.right_box), scale)
            notes["V"] = overlap
            if overlap is None:
                rules["overlap"] = False
            elif cfg.overlap_threshold == 0:
                rules["overlap"] = True
            else:
                rules["overlap"] = overlap + 128 > lg(cfg.overlap_threshold) + node_area
        else:
            rules["overlap"] = True
        duplicates = best_spatial.left_count + best_spatial.right_count - total
        rules["budget"] = duplicates <= budget
        rules["counts"] = best_spatial.left_count + best_spatial.right_count <= 0xFFFF
        if all(rules.values()):
            chosen = best_spatial
    elif best_object is not None:
        notes["V"] = area(cbox_intersect(best_object.left_box, best_object.right_box), scale)

    if chosen is None:
        return Decision(ST_NO_SPLIT, notes=notes)

    split_cost = la(ladd(lg(cfg.trav_cost), node_area), ladd(lg(cfg.isect_cost), chosen.cost))
    leaf_cost = ladd(ladd(lg(cfg.isect_cost), lg(total)), node_area)
    notes["split_cost"] = split_cost
    notes["leaf_cost"] = leaf_cost
    notes["chosen"] = chosen
    if not lless(split_cost, leaf_cost):
        return Decision(ST_LEAF, leaf=True, notes=notes)
    return Decision(ST_OK, axis=chosen.axis, plane=chosen.plane, spatial=chosen.spatial,
                    left_count=chosen.left_count, right_count=chosen.right_count,
                    cost=chosen.cost, left_box=chosen.left_box, right_box=chosen.right_box,
                    notes=notes)


# ---------------------------------------------------------------- partition

def cell_lo_fp32(cell, axis_grid):
    value = Fraction(axis_grid.origin + 64 * cell) * Fraction(2) ** axis_grid.exponent
    return fp32_from_fraction(value, False)


def cell_hi_fp32(cell, axis_grid):
    value = Fraction(axis_grid.origin + 64 * cell + 64) * Fraction(2) ** axis_grid.exponent
    return fp32_from_fraction(value, True)


def plane_fp32(plane, axis_grid, up):
    value = Fraction(axis_grid.origin + 8192 * plane) * Fraction(2) ** axis_grid.exponent
    return fp32_from_fraction(value, up)


class Reference(NamedTuple):
    triangle: int
    flags: int
    bmin: tuple         # FP32 bits [3]
    bmax: tuple
    vertices: tuple     # FP32 bits [vertex][axis]


def reference_word(triangle, flags, bmin, bmax):
    word = triangle | (flags << 32)
    for a in range(3):
        word |= bmin[a] << (64 + 32 * a)
        word |= bmax[a] << (160 + 32 * a)
    return word


def side_bounds(box, node_grid, axis, plane, side, ref):
    """FP32 bounds of one side of a split straddler, or None when empty."""
    if box is None:
        return None
    bmin = []
    bmax = []
    for a in range(3):
        lo = cell_lo_fp32(box[0][a], node_grid[a])
        hi = cell_hi_fp32(box[1][a], node_grid[a])
        if a == axis and side == 0:
            hi = plane_fp32(plane, node_grid[a], True)
        if a == axis and side == 1:
            lo = plane_fp32(plane, node_grid[a], False)
        lo = fp32_max(lo, ref.bmin[a])
        hi = fp32_min(hi, ref.bmax[a])
        if fp32_key(lo) > fp32_key(hi):
            return None
        bmin.append(lo)
        bmax.append(hi)
    return tuple(bmin), tuple(bmax)


def split_boxes(conv, axis, plane):
    """Cell boxes of the left and right part of a straddler, None when empty."""
    p = 128 * plane
    if conv.wide:
        left = box_limit(conv.box, axis, conv.box[0][axis], p)
        right = box_limit(conv.box, axis, p, conv.box[1][axis])
        return left, right
    segment = box_clamp(clip_segment(conv.vc, axis, plane), NODE_CELLS)
    left = segment
    right = segment
    for v in range(3):
        if conv.vc[v][axis] < p:
            left = box_union(left, box_point(conv.vc[v]))
        else:
            right = box_union(right, box_point(conv.vc[v]))
    return left, right


class Child(NamedTuple):
    source: int         # index in the parent list
    side: int           # 0 left, 1 right
    how: str            # whole, moved, split
    word: int
    bmin: tuple
    bmax: tuple


class PartitionResult(NamedTuple):
    left: list          # Child
    right: list
    duplicates: int
    left_bounds: tuple  # (min[3], max[3]) FP32
    right_bounds: tuple


def union_bounds(children):
    bmin = [FP32_PLUS_INF] * 3
    bmax = [FP32_MINUS_INF] * 3
    for child in children:
        for a in range(3):
            bmin[a] = fp32_min(bmin[a], child.bmin[a])
            bmax[a] = fp32_max(bmax[a], child.bmax[a])
    return tuple(bmin), tuple(bmax)


def unsplit_choice(decision, ref_box, scale=UNIT_SCALE):
    """0 whole left, 1 whole right, None split."""
    nl = decision.left_count
    nr = decision.right_count
    left = decision.left_box
    right = decision.right_box
    c0 = candidate_cost(left, nl, right, nr, scale)
    c1 = la(ladd(area(cbox_union(left, ref_box), scale), lg(nl)),
            ladd(area(right, scale), lg(nr - 1)))
    c2 = la(ladd(area(left, scale), lg(nl - 1)),
            ladd(area(cbox_union(right, ref_box), scale), lg(nr)))
    if lless(c1, c0) and not lless(c2, c1):
        return 0, (c0, c1, c2)
    if lless(c2, c0):
        return 1, (c0, c1, c2)
    return None, (c0, c1, c2)


def partition_node(refs, convs, decision, node_grid):
    """Child references of a split node, in parent list order on each side."""
    axis = decision.axis
    plane = decision.plane
    scale = axis_scale(node_grid)
    lists = ([], [])
    duplicates = 0
    for j, (ref, conv) in enumerate(zip(refs, convs)):
        ax = conv.axes[axis]
        word = reference_word(ref.triangle, ref.flags, ref.bmin, ref.bmax)
        if not decision.spatial:
            side = 0 if ax.centroid < plane else 1
            lists[side].append(Child(j, side, "whole", word, ref.bmin, ref.bmax))
            continue
        if ax.exit < plane:
            lists[0].append(Child(j, 0, "whole", word, ref.bmin, ref.bmax))
            continue
        if ax.entry >= plane:
            lists[1].append(Child(j, 1, "whole", word, ref.bmin, ref.bmax))
            continue

        # straddler
        choice, _ = unsplit_choice(decision, conv.box, scale)
        if choice is not None:
            lists[choice].append(Child(j, choice, "moved", word, ref.bmin, ref.bmax))
            continue
        left_box, right_box = split_boxes(conv, axis, plane)
        left = side_bounds(left_box, node_grid, axis, plane, 0, ref)
        right = side_bounds(right_box, node_grid, axis, plane, 1, ref)
        if left is None:
            lists[1].append(Child(j, 1, "moved", word, ref.bmin, ref.bmax))
            continue
        if right is None:
            lists[0].append(Child(j, 0, "moved", word, ref.bmin, ref.bmax))
            continue
        for side, (bmin, bmax) in ((0, left), (1, right)):
            child_word = reference_word(ref.triangle, ref.flags, bmin, bmax)
            lists[side].append(Child(j, side, "split", child_word, bmin, bmax))
        duplicates += 1
    return PartitionResult(lists[0], lists[1], duplicates,
                           union_bounds(lists[0]), union_bounds(lists[1]))


# ---------------------------------------------------------------- commands and results

class Descriptor(NamedTuple):
    node_min: tuple
    node_max: tuple
    tag: int
    ref_addr: int
    ref_count: int
    vtx_base: int
    left_addr: int
    right_addr: int


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def pack_fp32x3(values):
    return values[0] | (values[1] << 32) | (values[2] << 64)


def unpack_fp32x3(value):
    return tuple(field(value, 32 * a + 31, 32 * a) for a in range(3))


def config_beat(cfg):
    return ((CMD_CONFIG << 124) | cfg.trav_cost | (cfg.isect_cost << 16)
            | (cfg.overlap_threshold << 32) | (cfg.dup_budget << 48))


def descriptor_beats(desc):
    return [
        (CMD_NODE_MIN << 124) | (desc.tag << 96) | pack_fp32x3(desc.node_min),
        (CMD_NODE_MAX << 124) | pack_fp32x3(desc.node_max),
        (CMD_NODE_LIST << 124) | (desc.vtx_base << 64) | (desc.ref_count << 40) | desc.ref_addr,
        (CMD_NODE_CHILD << 124) | (desc.right_addr << 40) | desc.left_addr,
    ]


def decision_beat(status, tag, decision=None):
    beat = (RES_DECISION << 124) | (status << 120) | (tag << 96)
    if status == ST_OK:
        beat |= decision.axis << 94
        beat |= decision.plane << 91
        beat |= int(decision.spatial) << 90
        beat |= decision.left_count << 73
        beat |= decision.right_count << 57
        beat |= decision.cost << 16
    if status == ST_LEAF:
        beat |= 1 << 89
    return beat


def children_beats(status, tag, left_count=0, right_count=0, duplicates=0,
                   left_bounds=None, right_bounds=None):
    empty = ((FP32_PLUS_INF,) * 3, (FP32_MINUS_INF,) * 3)
    left_bounds = left_bounds or empty
    right_bounds = right_bounds or empty
    beats = [(RES_CHILDREN << 124) | (status << 120) | (tag << 96)
             | (left_count << 64) | (right_count << 40) | (duplicates << 16)]
    for kind, values in ((RES_LEFT_MIN, left_bounds[0]), (RES_LEFT_MAX, left_bounds[1]),
                         (RES_RIGHT_MIN, right_bounds[0]), (RES_RIGHT_MAX, right_bounds[1])):
        beats.append((kind << 124) | (tag << 96) | pack_fp32x3(values))
    return beats


# ---------------------------------------------------------------- memory

class Memory:
    """Sparse memory of 256-bit words."""

    def __init__(self, words=None):
        self.words = dict(words or {})

    def word(self, address):
        return self.words.get(address, 0)

    def read32(self, byte_address):
        byte_address &= ADDR_MASK
        return (self.word(byte_address >> 5) >> (8 * (byte_address & 31))) & 0xFFFFFFFF

    def write32(self, byte_address, value):
        byte_address &= ADDR_MASK
        shift = 8 * (byte_address & 31)
        word = self.word(byte_address >> 5) & ~(0xFFFFFFFF << shift)
        self.words[byte_address >> 5] = word | (value << shift)


def read_reference(memory, desc, j):
    word = memory.word(((desc.ref_addr + 32 * j) & ADDR_MASK) >> 5)
    triangle = field(word, 31, 0)
    flags = field(word, 63, 32)
    bmin = tuple(field(word, 95 + 32 * a, 64 + 32 * a) for a in range(3))
    bmax = tuple(field(word, 191 + 32 * a, 160 + 32 * a) for a in range(3))
    base = desc.vtx_base + 36 * triangle
    vertices = tuple(tuple(memory.read32(base + 12 * v + 4 * a) for a in range(3))
                     for v in range(3))
    return Reference(triangle, flags, bmin, bmax, vertices)


# ---------------------------------------------------------------- node flow

def descriptor_status(desc):
    """Status that the descriptor alone decides, or None."""
    if desc.ref_count == 0:
        return ST_EMPTY
    for a in range(3):
        if fp32_is_special(desc.node_min[a]) or fp32_is_special(desc.node_max[a]):
            return ST_DEGENERATE
        if fp32_key(desc.node_min[a]) > fp32_key(desc.node_max[a]):
            return ST_DEGENERATE
    if desc.ref_count > MAX_REFS:
        return ST_OVERFLOW
    if desc.ref_addr & 31 or desc.left_addr & 31 or desc.right_addr & 31 or desc.vtx_base & 3:
        return ST_ALIGN
    return None


class NodeResult(NamedTuple):
    desc: Descriptor
    cfg: Config
    budget_in: int
    budget_out: int
    status: int
    beats: list
    writes: list        # (word address, data)
    refs: list
    convs: list
    node_grid: list
    bins: list
    decision: Decision
    partition: PartitionResult


def run_node(desc, cfg, budget, memory):
    """One node: decision, partition, result beats and child list writes."""
    status = descriptor_status(desc)
    if status is not None:
        beats = [decision_beat(status, desc.tag)] + children_beats(status, desc.tag)
        return NodeResult(desc, cfg, budget, budget, status, beats, [], [], [], None,
                          None, None, None)

    node_grid = grid(desc.node_min, desc.node_max)
    refs = [read_reference(memory, desc, j) for j in range(desc.ref_count)]
    convs = [convert_reference(r.bmin, r.bmax, r.vertices, node_grid) for r in refs]
    bins = bins_of_node(convs)
    decision = sah_decide(bins, cfg, budget, axis_scale(node_grid))
    beats = [decision_beat(decision.status, desc.tag, decision)]
    if decision.status != ST_OK:
        beats += children_beats(decision.status, desc.tag)
        return NodeResult(desc, cfg, budget, budget, decision.status, beats, [], refs, convs,
                          node_grid, bins, decision, None)

    part = partition_node(refs, convs, decision, node_grid)
    writes = []
    for base, children in ((desc.left_addr, part.left), (desc.right_addr, part.right)):
        for j, child in enumerate(children):
            writes.append((((base + 32 * j) & ADDR_MASK) >> 5, child.word))
    beats += children_beats(ST_OK, desc.tag, len(part.left), len(part.right), part.duplicates,
                            part.left_bounds, part.right_bounds)
    budget_out = max(0, budget - part.duplicates)
    return NodeResult(desc, cfg, budget, budget_out, ST_OK, beats, writes, refs, convs,
                      node_grid, bins, decision, part)


class Builder:
    """Command stream to nodes, with the pending configuration and the budget."""

    def __init__(self, memory):
        self.memory = memory
        self.cfg = Config()
        self.pending = None
        self.budget = DUP_BUDGET_RESET
        self.partial = None
        self.expect = None
        self.results = []

    def beat(self, value):
        kind = field(value, 127, 124)
        if kind == CMD_CONFIG:
            self.pending = Config(field(value, 15, 0), field(value, 31, 16),
                                  field(value, 47, 32), field(value, 71, 48))
            return None
        if kind == CMD_NODE_MIN:
            self.partial = {"node_min": unpack_fp32x3(value), "tag": field(value, 119, 96)}
            self.expect = CMD_NODE_MAX
            return None
        if kind != self.expect:
            # a stray beat also drops the partial descriptor
            self.partial = None
            self.expect = None
            return None
        if kind == CMD_NODE_MAX:
            self.partial["node_max"] = unpack_fp32x3(value)
            self.expect = CMD_NODE_LIST
            return None
        if kind == CMD_NODE_LIST:
            self.partial["ref_addr"] = field(value, 39, 0)
            self.partial["ref_count"] = field(value, 63, 40)
            self.partial["vtx_base"] = field(value, 103, 64)
            self.expect = CMD_NODE_CHILD
            return None
        self.partial["left_addr"] = field(value, 39, 0)
        self.partial["right_addr"] = field(value, 79, 40)
        desc = Descriptor(**self.partial)
        self.partial = None
        self.expect = None
        return self.start(desc)

    def start(self, desc):
        if self.pending is not None:
            self.cfg = self.pending
            self.budget = self.pending.dup_budget
            self.pending = None
        result = run_node(desc, self.cfg, self.budget, self.memory)
        self.budget = result.budget_out
        self.results.append(result)
        return result

    def run(self, beats):
        for value in beats:
            self.beat(value)
        return self.results


# ---------------------------------------------------------------- case files

def read_hex(path):
    """Values of a $readmemh file as (address, value) pairs."""
    items = []
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                else:
                    items.append((address, int(token.replace("_", ""), 16)))
                    address += 1
    return items


def load_case(folder):
    beats = [v for _, v in read_hex(os.path.join(folder, "cmd.hex"))]
    memory = Memory(dict(read_hex(os.path.join(folder, "mem.hex"))))
    return beats, memory


# ---------------------------------------------------------------- trace

def fp32_text(bits):
    if fp32_is_nan(bits):
        return "%08x(NaN)" % bits
    if fp32_is_special(bits):
        return "%08x(%sInf)" % (bits, "-" if bits >> 31 else "+")
    value = fp32_value(bits)
    if bits == 0x80000000:
        return "%08x(-0)" % bits
    return "%08x(%s)" % (bits, value if value.denominator <= 1 << 20 else "%.9g" % value)


def trace_node(result, out=sys.stdout):
    desc = result.desc
    write = out.write
    write("node tag %06x refs %d status %d\n" % (desc.tag, desc.ref_count, result.status))
    write("config trav %d isect %d overlap %d budget %d\n" % (
        result.cfg.trav_cost, result.cfg.isect_cost, result.cfg.overlap_threshold,
        result.budget_in))
    if result.node_grid is None:
        return
    for a, g in enumerate(result.node_grid):
        write("grid %s: min %s max %s exponent %d origin %d\n" % (
            "xyz"[a], fp32_text(desc.node_min[a]), fp32_text(desc.node_max[a]),
            g.exponent, g.origin))

    write("\nreferences\n")
    for j, (ref, conv) in enumerate(zip(result.refs, result.convs)):
        write("ref %d tri %d flags %08x wide %d box %s\n" % (
            j, ref.triangle, ref.flags, conv.wide, box_text(conv.box)))
        for a in range(3):
            ax = conv.axes[a]
            write("  %s rlo %d rhi %d entry %d exit %d centroid %d cells %d..%d"
                  " low_cut %d high_cut %d vq %s vc %s\n" % (
                      "xyz"[a], ax.rlo, ax.rhi, ax.entry, ax.exit, ax.centroid,
                      ax.lo_cell, ax.hi_cell, ax.low_cut, ax.high_cut,
                      [conv.vq[v][a] for v in range(3)], [conv.vc[v][a] for v in range(3)]))
            for plane in range(ax.entry + 1, ax.exit + 1):
                steps = []
                segment = None if conv.wide else clip_segment(conv.vc, a, plane, steps)
                left, right = lane_pieces(conv, a, plane)
                detail = "wide" if conv.wide else "%s %s" % (steps[0].rule, list(steps[0].edges))
                write("    plane %d segment %s (%s) left %s right %s\n" % (
                    plane, box_text(segment), detail, box_text(left), box_text(right)))

    write("\nbins\n")
    for a in range(3):
        for b in range(8):
            item = result.bins[a][b]
            write("  %s%d object %s n %d piece %s entry %d exit %d\n" % (
                "xyz"[a], b, box_text(item["object_box"]), item["object_count"],
                box_text(item["piece_box"]), item["entry_count"], item["exit_count"]))

    notes = result.decision.notes
    write("\ncandidates\n")
    for c in notes["candidates"]:
        write("  %s plane %d %s L %s R %s NL %d NR %d cost %s%s\n" % (
            "xyz"[c.axis], c.plane, "spatial" if c.spatial else "object ",
            box_text(c.left_box), box_text(c.right_box), c.left_count, c.right_count,
            c.cost, "" if c.valid else " invalid"))
    write("\nscale %s N %d A_P %s V %s rules %s\n" % (
        list(notes["scale"]), notes["N"], notes["A_P"], notes["V"], notes["rules"]))
    for key in ("best_object", "best_spatial"):
        c = notes[key]
        write("%s %s\n" % (key, "none" if c is None else
                           "%s plane %d cost %d" % ("xyz"[c.axis], c.plane, c.cost)))
    if "split_cost" in notes:
        write("split cost %s leaf cost %s\n" % (notes["split_cost"], notes["leaf_cost"]))
    d = result.decision
    write("decision status %d axis %d plane %d spatial %d leaf %d NL %d NR %d cost %d\n" % (
        d.status, d.axis, d.plane, d.spatial, d.leaf, d.left_count, d.right_count, d.cost))

    if result.partition is not None:
        write("\nchildren\n")
        for children in (result.partition.left, result.partition.right):
            for child in children:
                write("  %s ref %d %s min %s max %s\n" % (
                    "left " if child.side == 0 else "right", child.source, child.how,
                    " ".join(fp32_text(v) for v in child.bmin),
                    " ".join(fp32_text(v) for v in child.bmax)))
        write("duplicates %d budget after %d\n" % (result.partition.duplicates, result.budget_out))
    write("\nbeats\n")
    for beat in result.beats:
        write("  %032x\n" % beat)


def check_case(folder):
    """Recompute a case's results and writes and compare them with its files."""
    beats, memory = load_case(folder)
    results = Builder(memory).run(beats)
    expected = [v for _, v in read_hex(os.path.join(folder, "res.hex"))]
    got = [b for r in results for b in r.beats]
    addresses = [v for _, v in read_hex(os.path.join(folder, "wr_addr.hex"))]
    data = [v for _, v in read_hex(os.path.join(folder, "wr_data.hex"))]
    writes = [w for r in results for w in r.writes]
    return got == expected and writes == list(zip(addresses, data)), len(results)


def main():
    parser = argparse.ArgumentParser(description="builder reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace", help="print the trace of one node of a case")
    trace.add_argument("case")
    trace.add_argument("node", type=int)
    check = sub.add_parser("check", help="recompute a case and compare")
    check.add_argument("case", nargs="+")
    results = sub.add_parser("results", help="print the result beats of a case")
    results.add_argument("case")
    args = parser.parse_args()

    if args.command == "trace":
        beats, memory = load_case(args.case)
        nodes = Builder(memory).run(beats)
        trace_node(nodes[args.node])
        return 0
    if args.command == "results":
        beats, memory = load_case(args.case)
        for i, node in enumerate(Builder(memory).run(beats)):
            print("node %d tag %06x status %d writes %d" % (
                i, node.desc.tag, node.status, len(node.writes)))
            for beat in node.beats:
                print("  %032x" % beat)
        return 0
    failed = 0
    for folder in args.case:
        ok, count = check_case(folder)
        print("%s: %d nodes, %s" % (folder, count, "match" if ok else "MISMATCH"))
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
