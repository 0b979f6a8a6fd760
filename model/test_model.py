#!/usr/bin/env python3
# Reference model self-checks

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sbvh_model as m  # noqa: E402
from geometry import exact_part  # noqa: E402

TWO = Fraction(2)


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# ---------------------------------------------------------------- exact geometry

def fp(value, up=False):
    return m.fp32_from_fraction(Fraction(value), up)


def exact_fp(value):
    bits = fp(value)
    expect(m.fp32_value(bits) == Fraction(value), "%s is not an FP32 value" % value)
    return bits


def grid_coordinate(value, axis_grid):
    return value / TWO ** axis_grid.exponent - axis_grid.origin


def plane_value(plane, axis_grid):
    return Fraction(axis_grid.origin + 8192 * plane) * TWO ** axis_grid.exponent


def cells_contain(cell_box, part, node_grid):
    """Closed grid extent of a cell box covers the exact part."""
    if cell_box is None or m.cbox_is_empty(cell_box):
        return False
    for a in range(3):
        low = grid_coordinate(part[0][a], node_grid[a])
        high = grid_coordinate(part[1][a], node_grid[a])
        if low < 64 * cell_box[0][a] or high > 64 * (cell_box[1][a] + 1):
            return False
    return True


def fp32_bounds_contain(bmin, bmax, part):
    for a in range(3):
        if m.fp32_value(bmin[a]) > part[0][a] or m.fp32_value(bmax[a]) < part[1][a]:
            return False
    return True


class Setup:
    """A node and one reference built from exact coordinates."""

    def __init__(self, node_low, node_high, triangle, ref_low=None, ref_high=None):
        self.node_min = tuple(fp(v) for v in node_low)
        self.node_max = tuple(fp(v, True) for v in node_high)
        self.grid = m.grid(self.node_min, self.node_max)
        self.vertices = tuple(tuple(fp(c) for c in v) for v in triangle)
        self.triangle = [tuple(m.fp32_value(c) for c in v) for v in self.vertices]
        if ref_low is None:
            ref_low = [min(v[a] for v in self.triangle) for a in range(3)]
            ref_high = [max(v[a] for v in self.triangle) for a in range(3)]
        self.ref_min = tuple(fp(v) for v in ref_low)
        self.ref_max = tuple(fp(v, True) for v in ref_high)
        self.ref = m.Reference(7, 0x5A5A0001, self.ref_min, self.ref_max, self.vertices)
        self.conv = m.convert_reference(self.ref_min, self.ref_max, self.vertices, self.grid)
        self.bins = m.bins_of_node([self.conv])

    def ref_value(self):
        return ([m.fp32_value(v) for v in self.ref_min], [m.fp32_value(v) for v in self.ref_max])

    def slab_part(self, axis, b):
        low, high = self.ref_value()
        low = list(low)
        high = list(high)
        low[axis] = max(low[axis], plane_value(b, self.grid[axis]))
        high[axis] = min(high[axis], plane_value(b + 1, self.grid[axis]))
        if low[axis] > high[axis]:
            return None
        part = exact_part(self.triangle, low, high)

        # a part that only touches the upper plane belongs to the next bin
        if part is not None and b < 7 and part[0][axis] == plane_value(b + 1, self.grid[axis]):
            return None
        return part

    def side_part(self, axis, plane, side):
        low, high = self.ref_value()
        low = list(low)
        high = list(high)
        if side == 0:
            high[axis] = min(high[axis], plane_value(plane, self.grid[axis]))
        else:
            low[axis] = max(low[axis], plane_value(plane, self.grid[axis]))
        if low[axis] > high[axis]:
            return None
        return exact_part(self.triangle, low, high)

    def check_pieces(self, name):
        """Every bin piece box covers the exact piece of its slab."""
        checked = 0
        for a in range(3):
            for b in range(8):
                part = self.slab_part(a, b)
                if part is None:
                    continue
                piece = self.bins[a][b]["piece_box"]
                expect(cells_contain(piece, part, self.grid),
                       "%s: bin %s%d piece %s misses the exact piece %s" % (
                           name, "xyz"[a], b, m.box_text(piece), grid_text(part, self.grid)))
                checked += 1
        return checked

    def check_children(self, name):
        """Both sides of every straddled plane cover the exact part of the reference."""
        checked = 0
        for a in range(3):
            ax = self.conv.axes[a]
            for plane in range(ax.entry + 1, ax.exit + 1):
                left_box, right_box = m.split_boxes(self.conv, a, plane)
                sides = [m.side_bounds(left_box, self.grid, a, plane, 0, self.ref),
                         m.side_bounds(right_box, self.grid, a, plane, 1, self.ref)]
                if sides[0] is None or sides[1] is None:
                    continue
                for side in (0, 1):
                    part = self.side_part(a, plane, side)
                    if part is None:
                        continue
                    expect(fp32_bounds_contain(sides[side][0], sides[side][1], part),
                           "%s: %s child at %s plane %d misses the exact part" % (
                               name, "left" if side == 0 else "right", "xyz"[a], plane))
                    checked += 1
        return checked


def grid_text(part, node_grid):
    return "[" + " ".join("%.2f..%.2f" % (grid_coordinate(part[0][a], node_grid[a]) / 64,
                                          grid_coordinate(part[1][a], node_grid[a]) / 64)
                          for a in range(3)) + "] cells"


# ---------------------------------------------------------------- tests

def test_fp32_rounding():
    rng = random.Random(11)
    cases = [Fraction(0), Fraction(1, 3), Fraction(-1, 3), TWO ** -150, -TWO ** -150,
             TWO ** -149, TWO ** 128, -TWO ** 128, TWO ** 127 * 3, Fraction(16777217)]
    for _ in range(3000):
        numerator = rng.randrange(1, 1 << rng.randrange(1, 60))
        value = Fraction(numerator, 1 << rng.randrange(0, 60)) * TWO ** rng.randrange(-160, 110)
        cases.append(-value if rng.random() < 0.5 else value)
    for x in cases:
        down = m.fp32_from_fraction(x, False)
        up = m.fp32_from_fraction(x, True)
        for bits, is_up in ((down, False), (up, True)):
            if m.fp32_is_special(bits):
                expect(bits == (m.FP32_PLUS_INF if is_up else m.FP32_MINUS_INF),
                       "%s rounds to NaN or the wrong infinity" % x)
                expect(abs(x) > m.fp32_value(m.FP32_MAX_FINITE), "%s overflows" % x)
                continue
            value = m.fp32_value(bits)
            if is_up:
                expect(value >= x, "round up of %s is below it" % x)
                if value != x and bits != (m.FP32_MAX_FINITE | 0x80000000):
                    neighbour = m.fp32_next_down(bits)
                    expect(m.fp32_value(neighbour) < x, "round up of %s is not tightest" % x)
            else:
                expect(value <= x, "round down of %s is above it" % x)
                if value != x and bits != m.FP32_MAX_FINITE:
                    neighbour = m.fp32_next_up(bits)
                    expect(m.fp32_value(neighbour) > x, "round down of %s is not tightest" % x)
    expect(m.fp32_from_fraction(0, True) == 0, "zero gives +0")
    expect(m.fp32_from_fraction(-TWO ** -160, True) == 0x80000000, "tiny negative up gives -0")
    expect(m.fp32_from_fraction(TWO ** -160, False) == 0, "tiny positive down gives +0")
    return "%d values" % len(cases)


def test_grid():
    # node 0..8 needs the 2^-12 grid, one unit less gets 2^-13
    g = m.grid_axis(exact_fp(0), exact_fp(8))
    expect(g == m.GridAxis(-12, 0), "grid of 0..8 is %s" % (g,))
    g = m.grid_axis(exact_fp(0), exact_fp(Fraction(8) - TWO ** -13))
    expect(g == m.GridAxis(-13, 0), "grid of 0..8-2^-13 is %s" % (g,))
    # node 20..30 has e0 = -35, s = 23 and origin 20 * 4096
    g = m.grid_axis(exact_fp(20), exact_fp(30))
    expect(g == m.GridAxis(-12, 81920), "grid of 20..30 is %s" % (g,))
    # -3..5: e0 = -36, D = 8 * 2^36, s1 = 24 fits
    g = m.grid_axis(exact_fp(-3), exact_fp(5))
    expect(g == m.GridAxis(-12, -12288), "grid of -3..5 is %s" % (g,))
    # 1..65536.5 spans 65535.5 units at 2^0, so the shift goes up by one
    g = m.grid_axis(exact_fp(1), exact_fp(Fraction(131073, 2)))
    expect(g == m.GridAxis(1, 0), "grid of 1..65536.5 is %s" % (g,))
    # flat axis and saturation
    g = m.grid_axis(exact_fp(3), exact_fp(3))
    expect(g.exponent == 128 - 166 and m.to_grid(exact_fp(3), g, False) == g.origin, "flat grid")
    expect(m.to_grid(m.FP32_PLUS_INF, g, False) == m.SAT_MAX, "+Inf saturates")
    expect(m.to_grid(0xFFC00000, g, True) == m.SAT_MIN, "-NaN saturates")
    expect(m.to_grid(exact_fp(2 ** 100), g, True) == m.SAT_MAX, "large value saturates")
    return "7 grids"


def test_r4_triangle():
    top = Fraction(8) - TWO ** -13
    s = Setup((0, 0, 0), (top, top, top),
              [(Fraction(1, 2), 0, 0), (Fraction(5, 2), 2, 0), (Fraction(1, 2), 4, 0)])
    expect([s.grid[a].exponent for a in range(3)] == [-13, -13, -13], "bins are 1 wide")
    checked = s.check_pieces("R4")
    row = s.bins[0]
    expect(not m.cbox_is_empty(row[0]["piece_box"]), "bin 0 has no piece")
    expect(row[2]["piece_box"][1][0] > row[2]["piece_box"][0][0], "bin 2 piece has no width")
    return "%d pieces" % checked


def test_review_case1():
    s = Setup((0, 20, 0), (10, 30, 0), [(0, 20, 0), (100, 40, 0), (100, 41, 0)],
              (0, 20, 0), (10, Fraction(221, 10), 0))
    expect(s.conv.wide, "triangle is not wide")
    checked = s.check_pieces("case 1")
    expect(checked >= 6, "too few pieces checked")
    checked += s.check_children("case 1")
    return "%d pieces and children" % checked


def test_review_case3():
    top = Fraction(16) - TWO ** -13
    triangle = [(0, 0, 0), (16, 0, 0), (0, 16, 0)]
    s = Setup((8, 0, 0), (top, 8, 0), triangle, (8, 0, 0), (16, 8, 0))
    expect(s.grid[0].exponent == -13, "bins are 1 wide")
    expect(not s.conv.wide and s.conv.axes[0].low_cut, "narrow triangle with a low cut")
    checked = s.check_pieces("case 3")
    piece = s.bins[0][0]["piece_box"]
    y_top = grid_coordinate(Fraction(8), s.grid[1])
    expect(piece[0][1] == 0 and 64 * (piece[1][1] + 1) >= y_top and piece[0][0] == 0,
           "bin 0 piece %s does not cover y 0..8" % m.box_text(piece))
    checked += s.check_children("case 3")

    # reference in one x bin, cut on y, every vertex in other bins
    s = Setup((8, 0, 0), (top, 8, 0), triangle,
              (Fraction(51, 5), Fraction(3, 2), 0), (Fraction(54, 5), Fraction(9, 2), 0))
    ax = s.conv.axes
    expect(ax[0].entry == ax[0].exit and ax[1].exit > ax[1].entry, "cut reference layout")
    expect(all(m.vertex_bin(s.conv.vc[v][0]) != ax[0].entry for v in range(3)), "vertex in bin")
    checked += s.check_pieces("case 3 cut")
    checked += s.check_children("case 3 cut")
    return "%d pieces and children" % checked


def test_review_case5():
    top = 65535
    triangle = [(Fraction(81914, 10), 0, 0), (Fraction(81936, 10), 60000, 0),
                (Fraction(81936, 10), 59000, 0)]
    s = Setup((0, 0, 0), (top, top, 0), triangle)
    expect(s.grid[0] == m.GridAxis(0, 0) and s.grid[1] == m.GridAxis(0, 0), "unit grid")
    checked = s.check_pieces("case 5")
    piece = s.bins[0][1]["piece_box"]
    expect(64 * piece[0][1] <= 16091, "right piece starts at y %d" % (64 * piece[0][1]))
    checked += s.check_children("case 5")
    return "%d pieces and children" % checked


def random_setup(rng):
    scale = TWO ** rng.randrange(-24, 24)
    if rng.random() < 0.2:
        # far from the origin, a few hundred FP32 steps wide, so planes are inexact
        low = [Fraction(rng.randrange(1 << 23, 1 << 24)) * scale for _ in range(3)]
        high = [low[a] + rng.randrange(2, 400) * scale for a in range(3)]
    else:
        low = [Fraction(rng.randrange(-4000, 4000), 16) * scale for _ in range(3)]
        high = [low[a] + Fraction(rng.randrange(1, 6000), 64) * scale for a in range(3)]
    if rng.random() < 0.1:
        high[2] = low[2]
    shape = rng.random()

    def inside(a, margin=Fraction(0)):
        extent = high[a] - low[a]
        return low[a] - margin * extent + Fraction(rng.randrange(0, 1 << 20), 1 << 20) * \
            extent * (1 + 2 * margin)

    if shape < 0.5:
        triangle = [[inside(a) for a in range(3)] for _ in range(3)]
    elif shape < 0.8:
        # steep sliver across a bin plane
        triangle = [[inside(a) for a in range(3)] for _ in range(3)]
        axis = rng.randrange(3)
        plane = low[axis] + (high[axis] - low[axis]) * rng.randrange(1, 8) / 8
        jitter = (high[axis] - low[axis]) * Fraction(rng.randrange(-400, 400), 65536 * 16)
        for v in range(3):
            triangle[v][axis] = plane + jitter * (v - 1)
        triangle[0][axis] = plane - abs(jitter) - (high[axis] - low[axis]) * Fraction(1, 70000)
    elif shape < 0.95:
        triangle = [[inside(a, Fraction(1, 2)) for a in range(3)] for _ in range(3)]
    else:
        triangle = [[inside(a, Fraction(3)) for a in range(3)] for _ in range(3)]

    vertices = [[m.fp32_value(fp(c)) for c in v] for v in triangle]
    node_low = [m.fp32_value(fp(v)) for v in low]
    node_high = [m.fp32_value(fp(v, True)) for v in high]

    # reference inside the node, clipped by a random box in half of the cases
    box_low = list(node_low)
    box_high = list(node_high)
    if rng.random() < 0.5:
        for a in range(3):
            t0 = Fraction(rng.randrange(0, 256), 256)
            t1 = Fraction(rng.randrange(0, 256), 256)
            t0, t1 = min(t0, t1), max(t0, t1)
            extent = node_high[a] - node_low[a]
            box_low[a] = node_low[a] + t0 * extent
            box_high[a] = node_low[a] + t1 * extent
    part = exact_part(vertices, box_low, box_high)
    if part is None:
        return None
    return Setup(node_low, node_high, vertices, part[0], part[1])


def test_random_properties():
    rng = random.Random(1234)
    triangles = 0
    pieces = 0
    children = 0
    wide = 0
    while triangles < 400:
        s = random_setup(rng)
        if s is None:
            continue
        triangles += 1
        wide += s.conv.wide
        name = "random %d" % triangles
        pieces += s.check_pieces(name)
        children += s.check_children(name)
        if triangles % 100 == 0:
            print("    %d triangles, %d pieces, %d children" % (triangles, pieces, children))
    return "%d triangles (%d wide), %d pieces, %d children" % (triangles, wide, pieces, children)


def hand_bins(x_bins, yz_bin):
    bins = [[m.empty_bin() for _ in range(8)] for _ in range(3)]
    for b, item in x_bins.items():
        bins[0][b] = dict(item)
    bins[1][0] = dict(yz_bin)
    bins[2][0] = dict(yz_bin)
    return bins


def make_bin(object_box, object_count, piece_box, entry, exit_count):
    return {"object_box": object_box, "object_count": object_count, "piece_box": piece_box,
            "entry_count": entry, "exit_count": exit_count}


def test_sah_tables():
    expect(m.LOG8 == [0, 1, 3, 4, 5, 6, 6, 7], "LOG8 %s" % m.LOG8)
    expect(m.ADD8 == [8, 8, 7, 7, 6, 6, 5, 5, 5, 4, 4, 4, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2,
                      1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0], "ADD8 %s" % m.ADD8)
    expect([m.lg(x) for x in (1, 2, 3, 5, 8, 15, 1024, 65535)] == [0, 8, 13, 19, 24, 31, 80, 127],
           "lg of small values")
    expect(m.lg(0) is None and m.la(None, 7) == 7 and m.la(7, None) == 7, "None drops out")
    expect(m.la(10, 10) == 18 and m.la(100, 40) == 100 and m.la(40, 69) == 70, "la")
    expect(m.la(200, 165) == 201 and m.la(200, 164) == 200 and m.la(200, 100) == 200,
           "la past the end of the table")
    return "2 tables"


def test_axis_scale():
    # cells of 2^-5 on x and z against 2^-15 on y give 10 bits on x and z
    node_grid = [m.GridAxis(-5, 0), m.GridAxis(-15, 0), m.GridAxis(-5, 0)]
    expect(m.axis_scale(node_grid) == (10, 0, 10), "scale %s" % (m.axis_scale(node_grid),))
    node_grid = [m.GridAxis(70, 0), m.GridAxis(-100, 0), m.GridAxis(-90, 0)]
    expect(m.axis_scale(node_grid) == (26, 0, 10), "capped scale %s" % (m.axis_scale(node_grid),))

    # Capping the steps between the exponents must shift every area of a node by one
    # constant, so that no decision changes.
    rng = random.Random(5)
    steps = [(0, 0), (16, 16), (17, 3), (3, 17), (15, 40), (40, 15), (16, 100), (100, 100),
             (12, 14), (30, 1)]
    boxes = [((0, 0, 0), (hx, hy, hz)) for hx in (0, 1023) for hy in (0, 1023) for hz in (0, 1023)]
    for _ in range(3000):
        lo = [rng.randrange(1024) for _ in range(3)]
        hi = [min(1023, v + rng.choice([0, 1, 7, 100, 1023]) * rng.random()) for v in lo]
        boxes.append((tuple(lo), tuple(int(v) for v in hi)))
    checked = 0
    for low_step, high_step in steps:
        for order in ((0, 1, 2), (2, 0, 1), (1, 2, 0)):
            exponents = [0, 0, 0]
            exponents[order[1]] = low_step
            exponents[order[2]] = low_step + high_step
            node_grid = [m.GridAxis(e - 50, 0) for e in exponents]
            scale = m.axis_scale(node_grid)
            shifts = set(m.area(box, exponents) - m.area(box, scale) for box in boxes)
            expect(len(shifts) == 1, "exponents %s scale %s: area shifts %s" % (
                exponents, scale, sorted(shifts)[:6]))
            checked += 1
    return "%d exponent sets" % checked


def tile_node():
    """Two layers of 64 tiles 128 x 128 in x and z, in a node 1024 x 1 x 1024."""
    memory = m.Memory()
    vtx_base = 0x40000
    triangles = []
    for low, high in ((Fraction(0), Fraction(1, 64)), (Fraction(63, 64), Fraction(1))):
        for i in range(8):
            for k in range(8):
                x, z = 128 * i, 128 * k
                triangles.append([(x, low, z), (x + 128, high, z), (x, low, z + 128)])
    for j, tri in enumerate(triangles):
        for v in range(3):
            for a in range(3):
                memory.write32(vtx_base + 36 * j + 12 * v + 4 * a, exact_fp(tri[v][a]))
        bmin = tuple(exact_fp(min(p[a] for p in tri)) for a in range(3))
        bmax = tuple(exact_fp(max(p[a] for p in tri)) for a in range(3))
        memory.words[j] = m.reference_word(j, 0, bmin, bmax)
    desc = m.Descriptor(node_min=(exact_fp(0),) * 3,
                        node_max=(exact_fp(1024), exact_fp(1), exact_fp(1024)), tag=0x11,
                        ref_addr=0, ref_count=len(triangles), vtx_base=vtx_base,
                        left_addr=0x100000, right_addr=0x200000)
    return memory, desc


def test_unequal_cells():
    # The node has 512 cells on every axis, but a y cell is 1/1024 of an x or z cell. The
    # y split makes two children of nearly the whole node's area, and x or z plane 2 makes
    # two of half of it, so their costs differ by one bit (8).
    memory, desc = tile_node()
    result = m.Builder(memory).run(m.descriptor_beats(desc))[0]
    grid_exponents = [g.exponent for g in result.node_grid]
    expect(grid_exponents == [-5, -15, -5], "grid exponents %s" % grid_exponents)
    costs = {}
    for c in result.decision.notes["candidates"]:
        if c.valid and not c.spatial:
            costs[("xyz"[c.axis], c.plane)] = c.cost
    expect(costs[("y", 1)] == costs[("x", 2)] + 8, "y split %s against x plane 2 %s" % (
        costs[("y", 1)], costs[("x", 2)]))
    d = result.decision
    expect((d.status, d.axis, d.plane, d.spatial, d.left_count, d.right_count)
           == (m.ST_OK, 0, 2, False, 64, 64), "decision %s" % (d[:8],))
    return "x plane 2 at cost %d, y at %d" % (costs[("x", 2)], costs[("y", 1)])


def test_sah_hand_example():
    # Two references apart on x: R1 x 0..100 y 0..36 z 0..4, R2 x 400..499 y 0..70 z 0..4.
    # lg(d) = 8 p + LOG8[f] with p the leading one and f the three bits below it:
    #   R1 extents 101, 37, 5:  lg 48+5 = 53, 40+1 = 41, 16+3 = 19
    #      P = 53+41, 41+19, 19+53 = 94, 60, 72;  la(94, 60) = 94 + ADD8[34] = 95
    #      la(95, 72) = 95 + ADD8[23] = 96 = A(R1)
    #   R2 extents 100, 71, 5:  lg 53, 48, 19;  P = 101, 67, 72
    #      la(101, 67) = 102;  la(102, 72) = 103 = A(R2)
    #   node extents 500, 71, 5: lg 64+7 = 71, 48, 19;  P = 119, 67, 90
    #      la(119, 67) = 119 + ADD8[36] = 119;  la(119, 90) = 120 = A_P
    # Every valid candidate has R1 on one side and R2 on the other, one reference each, and
    # lg(1) = 0, so C = la(96, 103) = 103 + ADD8[7] = 108 for all six. The first, object
    # plane 1 on x, wins, and the spatial one is not cheaper.
    # Split cost la(lg(301) + 120, lg(1001) + 108) = la(65 + 120, 79 + 108) = 187 + ADD8[2] = 194
    # Leaf cost lg(1001) + lg(2) + 120 = 79 + 8 + 120 = 207, so the node is split.
    r1 = ((0, 0, 0), (100, 36, 4))
    r2 = ((400, 0, 0), (499, 70, 4))
    both = ((0, 0, 0), (499, 70, 4))
    bins = hand_bins({0: make_bin(r1, 1, r1, 1, 1), 3: make_bin(r2, 1, r2, 1, 1)},
                     make_bin(both, 2, both, 2, 2))
    expect(m.area(r1) == 96, "A(R1) %s, by hand 96" % m.area(r1))
    expect(m.area(r2) == 103, "A(R2) %s, by hand 103" % m.area(r2))
    expect(m.area(both) == 120, "A_P %s, by hand 120" % m.area(both))
    d = m.sah_decide(bins, m.Config(301, 1001, 655, 0), 0)
    expect(d.notes["split_cost"] == 194, "split cost %s" % d.notes["split_cost"])
    expect(d.notes["leaf_cost"] == 207, "leaf cost %s" % d.notes["leaf_cost"])
    expect((d.status, d.axis, d.plane, d.spatial, d.left_count, d.right_count, d.cost)
           == (m.ST_OK, 0, 1, False, 1, 1, 108), "decision %s" % (d[:8],))
    valid = [c for c in d.notes["candidates"] if c.valid]
    expect(len(valid) == 6, "%d valid candidates, by hand 6" % len(valid))

    # Ten small references in bin 0, ten in bin 7, four across the node.
    #   object plane 1: L 128 x 8 x 8 gives lg 56, 24, 24, P = 80, 48, 80,
    #      la(80, 48) = 81, la(81, 80) = 89;  R 1024 x 8 x 8 gives lg 80, 24, 24,
    #      la(104, 48) = 104, la(104, 104) = 112;  C = la(89 + lg(10), 112 + lg(14))
    #      = la(116, 142) = 142 + ADD8[26] = 143
    #   spatial plane 1: L 129 x 8 x 8 is 89 again, R 896 x 8 x 8 gives lg 72+6 = 78,
    #      la(102, 48) = 102, la(102, 102) = 110;  C = la(89 + 30, 110 + 30) = 140 + ADD8[21] = 142
    #   V = A(L) = 89, A_P = 112: 89 + 128 = 217 > lg(655) + 112 = 187, duplicates 4
    #   split la(64 + 112, 64 + 142) = 206 + ADD8[30] = 207, leaf 64 + lg(24) + 112 = 213
    small0 = ((0, 0, 0), (127, 7, 7))
    small7 = ((896, 0, 0), (1023, 7, 7))
    full = ((0, 0, 0), (1023, 7, 7))
    x_bins = {}
    for b in range(8):
        x_bins[b] = make_bin(m.EMPTY_BOX, 0, ((128 * b, 0, 0), (min(128 * b + 128, 1023), 7, 7)),
                             0, 0)
    x_bins[0].update(object_box=small0, object_count=10, entry_count=14, exit_count=10)
    x_bins[3].update(object_box=full, object_count=4)
    x_bins[7].update(object_box=small7, object_count=10, entry_count=10, exit_count=14)
    bins = hand_bins(x_bins, make_bin(full, 24, full, 24, 24))
    d = m.sah_decide(bins, m.Config(256, 256, 655, 0), 4)
    expect(d.notes["best_object"].cost == 143, "object cost %s" % d.notes["best_object"].cost)
    expect(d.notes["V"] == 89 and d.notes["A_P"] == 112, "overlap terms")
    expect(d.notes["split_cost"] == 207 and d.notes["leaf_cost"] == 213,
           "split %s leaf %s" % (d.notes["split_cost"], d.notes["leaf_cost"]))
    expect((d.status, d.axis, d.plane, d.spatial, d.left_count, d.right_count, d.cost)
           == (m.ST_OK, 0, 1, True, 14, 14, 142), "spatial decision %s" % (d[:8],))
    d = m.sah_decide(bins, m.Config(256, 256, 655, 0), 3)
    expect(not d.spatial and d.cost == 143, "budget of 3 must give the object split")
    d = m.sah_decide(bins, m.Config(256, 256, 65535, 0), 100)
    expect(not d.spatial and (d.left_count, d.right_count) == (10, 14),
           "threshold 65535 must give the object split")
    d = m.sah_decide(bins, m.Config(65535, 256, 655, 0), 100)
    expect(d.status == m.ST_LEAF and d.leaf, "large traversal cost must give a leaf")
    d = m.sah_decide(bins, m.Config(256, 0, 655, 0), 100)
    expect(d.status == m.ST_LEAF, "a zero intersection cost must give a leaf")
    d = m.sah_decide(bins, m.Config(0, 256, 655, 0), 100)
    expect(d.status == m.ST_OK and d.spatial, "a zero traversal cost must split")
    return "3 boxes, 7 decisions"


def small_memory():
    """Two references apart on x at words 0 and 1, triangles from byte 1028."""
    memory = m.Memory()
    vtx_base = 1028
    triangles = [[(1, 1, 1), (2, 1, 1), (1, 2, 1)], [(12, 1, 1), (13, 1, 1), (12, 2, 1)]]
    for i, tri in enumerate(triangles):
        for v in range(3):
            for a in range(3):
                memory.write32(vtx_base + 36 * i + 12 * v + 4 * a, exact_fp(tri[v][a]))
        bmin = tuple(exact_fp(min(p[a] for p in tri)) for a in range(3))
        bmax = tuple(exact_fp(max(p[a] for p in tri)) for a in range(3))
        memory.words[i] = m.reference_word(i, 0x100 + i, bmin, bmax)
    return memory, vtx_base


def test_command_stream():
    memory, vtx_base = small_memory()
    node = dict(node_min=tuple(exact_fp(0) for _ in range(3)),
                node_max=tuple(exact_fp(16) for _ in range(3)),
                ref_addr=0, ref_count=2, vtx_base=vtx_base, left_addr=0x10000,
                right_addr=0x20000)
    leafy = m.Config(65535, 256, 655, 0)
    cheap = m.Config(0, 256, 655, 0)
    d1 = m.descriptor_beats(m.Descriptor(tag=1, **node))
    d2 = m.descriptor_beats(m.Descriptor(tag=2, **node))
    d3 = m.descriptor_beats(m.Descriptor(tag=3, **node))
    stray = (m.CMD_NODE_LIST << 124)
    beats = ([m.config_beat(leafy)] + d1
             + d2[:2] + [m.config_beat(cheap)] + d2[2:]
             + [stray] + d3[:1] + [stray] + d3[1:]
             + [(7 << 124)] + d3)
    results = m.Builder(memory).run(beats)
    expect([r.desc.tag for r in results] == [1, 2, 3], "nodes %s started, expected 1, 2, 3"
           % [r.desc.tag for r in results])
    expect(results[0].status == m.ST_LEAF, "configuration before node 1 not applied")
    expect(results[1].status == m.ST_OK, "configuration inside descriptor 2 not applied")
    expect(results[2].cfg == cheap and results[2].status == m.ST_OK, "configuration not kept")
    beat = results[0].beats[0]
    expect(beat == (8 << 124) | (1 << 120) | (1 << 96) | (1 << 89), "LEAF beat %032x" % beat)
    left = results[1].partition.left
    expect(len(left) == 1 and results[1].writes[0] == (0x10000 >> 5, left[0].word),
           "child list write")

    # statuses that the descriptor decides, lowest code first
    bad = dict(node)
    bad.update(ref_count=0, left_addr=4)
    expect(m.descriptor_status(m.Descriptor(tag=0, **bad)) == m.ST_EMPTY, "EMPTY before ALIGN")
    bad.update(ref_count=70000)
    expect(m.descriptor_status(m.Descriptor(tag=0, **bad)) == m.ST_OVERFLOW, "OVERFLOW")
    bad.update(ref_count=5)
    expect(m.descriptor_status(m.Descriptor(tag=0, **bad)) == m.ST_ALIGN, "ALIGN")
    bad.update(node_max=(exact_fp(16), 0x80000000, exact_fp(16)),
               node_min=(exact_fp(0), 0, exact_fp(0)))
    expect(m.descriptor_status(m.Descriptor(tag=0, **bad)) == m.ST_DEGENERATE, "+0 above -0")
    return "%d beats, 3 nodes" % len(beats)


TESTS = [
    ("fp32 rounding", test_fp32_rounding),
    ("node grid", test_grid),
    ("R4 triangle", test_r4_triangle),
    ("review case 1", test_review_case1),
    ("review case 3", test_review_case3),
    ("review case 5", test_review_case5),
    ("random properties", test_random_properties),
    ("SAH tables", test_sah_tables),
    ("axis scale", test_axis_scale),
    ("unequal cells", test_unequal_cells),
    ("SAH hand example", test_sah_hand_example),
    ("command stream", test_command_stream),
]


def main():
    passed = 0
    failed = 0
    for name, function in TESTS:
        print("test %s" % name, flush=True)
        try:
            detail = function()
            print("  PASS %s (%s)" % (name, detail), flush=True)
            passed += 1
        except CheckFailed as error:
            print("  FAIL %s: %s" % (name, error), flush=True)
            failed += 1
        except Exception as error:  # a crash counts as a failure
            print("  FAIL %s: %s: %s" % (name, type(error).__name__, error), flush=True)
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
