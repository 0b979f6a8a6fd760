sbvh_builder specification
==========================

``sbvh_builder`` is the spatial-split BVH builder of one build engine. It
takes one BVH node at a time from the build scheduler, bins the node's
references into 3 x 8 object and spatial bins, chooses the cheapest of 42
split candidates by the surface area heuristic (SAH), and writes the left
and right child reference lists back to memory. It is hardened once as a
flat ASAP7 block, closed at 900 ps, and instantiated four times. The ports,
packets and AXI use are in the interface specification (Interface of
sbvh_builder). The bit-exact reference model in ``model/`` implements every
rule of this page, and the RTL matches it bit for bit.

Node flow
---------

1. The command interface assembles a node descriptor. The node controller
   takes it, applies a pending configuration, checks the statuses that a
   descriptor alone decides (``EMPTY``, ``DEGENERATE``, ``OVERFLOW``,
   ``ALIGN``) and starts the binning pass.
2. Setup computes the node grid from the node bounds (a few cycles).
3. Fetch reads the reference list into the reference buffer and gathers
   each triangle into the vertex buffer. Setup reads both back in reference
   order, converts the reference and its triangle to the node grid, and
   emits one reference-axis per cycle. The plane dispatcher queues the
   straddled planes and hands them to the clip lanes. Setup and the lanes
   send their contributions to the bin file.
4. The cycle after the last bin update, the SAH evaluator takes the bins one
   axis per cycle and makes the decision. The decision beat is sent.
5. The partition unit reads every reference back, classifies it, re-clips
   the straddlers of a spatial split, and writes one child reference per
   cycle into the output staging buffers. The AXI write engine drains them
   to the child lists. After the last write response the result interface
   sends the children and bounds beats.
6. A node of more than 512 references recycles the buffer slots during
   binning. In the partition pass fetch reads the reference list again,
   finds the side of each reference on the split axis and gathers only the
   triangles of straddlers of a spatial split. Setup converts only the
   gathered references and sends partition every record directly.

Node grid
---------

Each axis ``a`` of the node gets its own power-of-two grid. A grid unit is
``2^e_a``, and grid coordinate ``q`` of a value ``v`` is
``floor(v / 2^e_a) - o_a`` (or ``ceil`` for an upper bound). The grid is
the smallest power-of-two grid on which the node spans at most 65535 units.

FP32 values are read exactly, denormals included. Let ``bexp(v)`` be the
biased exponent field, with ``max(bexp, 1)`` used for a denormal.

1. ``E_a = max(bexp(node_min_a), bexp(node_max_a))`` and
   ``e0 = E_a - 166``. Every value of the node then gives
   ``|v / 2^e0| < 2^40``.
2. ``A = floor(node_min_a / 2^e0)``, ``B = ceil(node_max_a / 2^e0)`` and
   ``D = B - A``.
3. ``s1 = max(0, bitlength(D) - 16)``. The shift ``s`` is ``s1`` if
   ``ceil(B / 2^s1) - floor(A / 2^s1) <= 65535``, else ``s1 + 1``.
4. ``e_a = e0 + s`` and ``o_a = floor(A / 2^s)``.

For any FP32 value ``v``, ``F(v) = floor(v / 2^e_a)`` and
``C(v) = ceil(v / 2^e_a)``, saturated to the 42-bit signed range. An Inf or
NaN gives the saturated value of its sign. The grid
takes the node to ``q`` from 0 to at most 65535, in 1024 cells of 64 units.
The cell of ``q`` is ``q >> 6``, and the bin of ``q`` is ``q >> 13``. Bin
plane ``k`` (1 to 7) lies at ``q = 8192 k``, which is cell ``128 k``.

The grid has 4 to 8 bins across the node on each axis, because the node can
cover as little as half of the power-of-two range. This loses some SAH
resolution and makes the conversion a shift and a subtraction, with no
divider or multiplier.

Reference conversion
~~~~~~~~~~~~~~~~~~~~

For reference bounds ``rmin``, ``rmax`` and triangle vertices ``v0``, ``v1``,
``v2``, on each axis:

* ``rlo = clamp(F(rmin) - o, 0, 65535)``, ``rhi = clamp(C(rmax) - o, 0, 65535)``,
  and ``rhi = rlo`` where ``rhi < rlo``.
* ``entry = rlo >> 13``, ``exit = rhi >> 13``, centroid bin
  ``((rlo + rhi) >> 1) >> 13``. The reference straddles planes
  ``entry + 1`` to ``exit``.
* The reference box in cells is ``[rlo >> 6, rhi >> 6]``.
* Vertex ``vq = F(v) - o``. If any ``vq`` of the triangle lies outside
  ``[-2^17, 2^17 - 1]`` on any axis, the triangle is *wide*. A vertex cell
  is ``vc = clamp(vq, -2^17, 2^17 - 1) >>> 6`` (12 bits, signed). A true
  vertex lies in ``[vc, vc + 1)`` cells.
* ``low_cut = min(vq) < rlo`` and ``high_cut = max(vq) >= rhi``, on the
  axis in question. A cut face means that the triangle may reach past the
  reference box there, because an earlier split has cut the reference.

A wide triangle has a vertex more than one node extent outside the node. It
is binned and partitioned from its reference box alone, which is outward
but loose.

Boxes in cells
~~~~~~~~~~~~~~

A cell box holds ``lo`` and ``hi`` (10 bits) on each axis. The empty box is
``lo = 1023`` and ``hi = 0`` on every axis, so that the union by minimum
and maximum leaves any box unchanged. A box with ``lo > hi`` on any axis is
empty.

Bin contents
------------

Each of the 24 bins (axis, bin index 0 to 7) holds:

============== ====== =====================================================
Field          Bits   Content
============== ====== =====================================================
object box     60     union of the boxes of references whose centroid bin
                      is this bin
object count   16     number of those references
piece box      60     union of the clipped pieces of all references in this
                      bin's slab
entry count    16     references whose entry bin is this bin
exit count     16     references whose exit bin is this bin
============== ====== =====================================================

For every reference-axis, setup adds the reference box to its centroid bin,
counts the entry and exit bins, and, when ``entry = exit``, adds the
reference box as the piece of that one bin.

For every straddled plane ``k`` a clip lane computes the segment where the
triangle crosses the plane, and returns a left piece for bin ``k - 1`` and a
right piece for bin ``k``:

* left piece: the segment, the vertices whose bin on this axis is ``k - 1``,
  and, when ``k - 1 = entry`` and ``low_cut``, the low face, which is the
  reference box with this axis limited to ``[rlo >> 6, min(rhi >> 6, 128 entry + 128)]``,
* right piece: the segment, the vertices whose bin is ``k``, and, when
  ``k = exit`` and ``high_cut``, the high face, which is the reference box
  with this axis limited to ``[max(rlo >> 6, 128 exit), rhi >> 6]``,
* both pieces clamped to the reference box: ``lo`` and ``hi`` of each axis
  are each limited to the reference box's range on that axis, so a piece
  beside the box becomes a face of it. A piece to which nothing contributes
  stays empty.

A vertex's bin is ``vc >> 7`` when ``0 <= vc <= 1023``, and it has none
otherwise. For a wide triangle the left piece is the reference box with this
axis limited to ``[max(rlo >> 6, 128 k - 128), 128 k]``, and the right piece
is the reference box limited to ``[128 k, min(rhi >> 6, 128 k + 128)]``.

Each slab's piece is then the box of the triangle's part in the slab,
clamped to the reference box, and is outward.

Clipping
~~~~~~~~

A lane works in cells with 5 fraction bits. The clip axis is ``a`` and the
plane is at ``P = 128 k``. Because a true vertex lies in
``[vc, vc + 1)``, the triangle's true crossing lies where the edges through
the vertex cells have ``x`` in the window ``(P - 1, P]``.

1. Sort the vertices by their cell on axis ``a``, ties by vertex number:
   ``u0 <= u1 <= u2``.
2. If ``u2 <= P - 1`` or ``u0 > P``, the segment is empty.
3. If ``P - 1 < u1 <= P``, the segment's box on the other two axes is the
   box of the three vertex cells.
4. Otherwise the two edges are ``(u0, u2)`` and, if ``u1 > P``, ``(u0, u1)``,
   else ``(u1, u2)``. Each edge runs from its lower end ``A`` to its upper
   end ``B`` on axis ``a``. Five times, ``M = (A + B) / 2`` exactly; if
   ``M.a <= P - 1`` then ``A = M``, else if ``M.a > P`` then ``B = M``, else
   both stay. The segment's box on the other two axes is the box of the four
   end points, with ``lo`` rounded down to a cell and ``hi`` rounded up.
5. The segment's range on axis ``a`` is ``[P, P]``.

The window is what makes the crossing outward on steep edges, where a
vertex's rounding moves the crossing along the other axes by far more than
a cell. When the midpoint falls inside the window the edge stops shrinking.
Because vertex cells and planes are integers, a midpoint often lands on the
plane within the first two steps, and the segment is then much looser than
five steps would give (in the R4 triangle, y 0 to 4 against a true 0.5 to
3.5). This costs SAH quality only. Bisecting each edge twice, against
``P - 1`` and against ``P``, would be tighter at twice the lane's bisection
logic.

SAH evaluation
--------------

The evaluator works on logarithms, so that every product of the surface area
heuristic becomes an addition and every sum becomes a small table look-up.
A value ``x`` stands as ``lg(x)``, its base-2 logarithm in eighths of a bit,
and the value 0 stands as *none*. All values are exact integers, and the
RTL matches the model bit for bit.

For an integer ``x >= 1``, let ``p = floor(log2 x)`` and let ``f`` be the
three bits just below the leading one (zero-padded when ``p < 3``). Then
``lg(x) = 8 p + LOG8[f]``, where ``LOG8[f] = round(8 log2(1 + f/8))``:

===== === === === === === === === ===
f      0   1   2   3   4   5   6   7
LOG8   0   1   3   4   5   6   6   7
===== === === === === === === === ===

The log of a product is the sum of the logs, and a sum with none is none.
The log of a sum of two values ``a`` and ``b`` is

``la(a, b) = max(a, b) + ADD8[min(|a - b|, 36)]``,

with ``ADD8[d] = round(8 log2(1 + 2^(-d/8)))``. A none operand drops out, so
``la`` returns the other one. The table is computed once with exact rounding,
and no entry lies near a half. It is 0 from ``d = 36`` on, so a value 36 or
more below the other drops out exactly:

===== === === === === === === === === === === === === === === === ===
d      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
ADD8   8   8   7   7   6   6   5   5   5   4   4   4   3   3   3   3
d     16  17  18  19  20  21  22  23  24  25  26  27  28  29  30  31
ADD8   3   2   2   2   2   2   2   1   1   1   1   1   1   1   1   1
d     32  33  34  35  36
ADD8   1   1   1   1   0
===== === === === === === === === === === === === === === === === ===

Areas and costs
~~~~~~~~~~~~~~~

The extent of a box on an axis is ``d = hi - lo + 1`` cells (1 to 1024). A
cell of axis ``a`` is ``64 x 2^e_a`` long, so the extents are measured in the
node's smallest cell by adding ``8 s_a`` to their logs, where ``s_a`` is the
scale of the axis. With ``lx``, ``ly`` and ``lz`` the scaled logs
``lg(d_a) + 8 s_a`` of the three extents, the log area of the box is

``lgA = la(la(lx + ly, ly + lz), lz + lx)``,

and none for an empty box. This is half the surface area in the node's
smallest cell, since the factor two and the smallest cell's area are common
to every candidate. The same scales apply to every area of the node: the
candidates, ``lgA_P``, ``lgV`` and the unsplit test of the partition unit.

The scale of an axis is its grid exponent above the least of the node's
three, except that each step between the exponents in increasing order counts
at most 16. For exponents ``e1 <= e2 <= e3`` on axes ``a1``, ``a2`` and
``a3``:

========= ======================================
Axis      Scale
========= ======================================
``a1``    0
``a2``    ``min(e2 - e1, 16)``
``a3``    ``min(e2 - e1, 16) + min(e3 - e2, 16)``
========= ======================================

A scale is therefore 0 to 32. A step of 16 adds 128 to the log, which puts
every product without the coarser axes at least 48 below the products with
them, past the end of ``ADD8`` even after one log sum. The cap thus moves all
areas of a node by one constant and changes no decision, while the areas and
costs stay within 10 bits. For example, a node 1024 x 1 x 1024 in size has
exponents -5, -15 and -5 and scales 10, 0 and 10.

For plane ``k`` on axis ``a``, the object candidate has ``L`` the union of
the object boxes of bins 0 to ``k - 1``, ``R`` that of bins ``k`` to 7, and
``NL`` and ``NR`` the sums of the object counts. The spatial candidate has
``L`` and ``R`` from the piece boxes, ``NL`` the sum of entry counts of bins
0 to ``k - 1`` and ``NR`` the sum of exit counts of bins ``k`` to 7. The log
cost of a candidate is

``lgC = la(lgA(L) + lg(NL), lgA(R) + lg(NR))``.

A candidate is valid when ``NL > 0`` and ``NR > 0``. A cost of none never
wins a compare. The best object candidate and the best spatial candidate are
the valid ones with the least ``lgC``, ties to the lower axis and then the
lower plane.

Rules
~~~~~

``N`` is the sum of the object counts, ``lgA_P`` the log area of the union
of all object boxes, and ``lgV`` the log area of ``L`` intersected with
``R`` for the best object candidate, all from the bins of axis x. The
spatial split is taken when all of these hold:

* a valid spatial candidate exists and, if a valid object candidate exists,
  its cost is lower,
* if a valid object candidate exists, its overlap passes the threshold, which
  is ``lgV + 128 > lg(overlap_threshold) + lgA_P`` (128 stands for the factor
  65536). An empty overlap never passes, and any overlap that is not empty
  passes a threshold of 0,
* its duplicates ``NL + NR - N`` fit the remaining duplicate budget,
* ``NL + NR <= 65535``, because child counts are 16 bits.

Otherwise the best object candidate is taken. With no valid candidate the
status is ``NO_SPLIT``. With ``lgC*`` the log cost of the chosen candidate,
the node is a leaf when the split cost

``la(lg(trav_cost) + lgA_P, lg(isect_cost) + lgC*)``

is not below the leaf cost ``lg(isect_cost) + lg(N) + lgA_P``. A none term
drops out of the split cost, and none counts as below every value, so that a
zero cost in the configuration behaves as zero: an ``isect_cost`` of 0 always
gives ``LEAF``, and a ``trav_cost`` of 0 leaves only the intersection term.

The ``cost`` field of the decision beat carries ``lgC*``, zero-extended.

The eighth-bit steps are about 9% apart, so two candidates whose real costs
differ by less than that often get the same ``lgC``. The tie then goes to the
object candidate, because the spatial one must be strictly cheaper.

Degenerate geometry
~~~~~~~~~~~~~~~~~~~

No rule above treats a triangle without area or a node without extent as a
special case, and the RTL must not either. A zero-area triangle (collinear
or repeated vertices, a single point) is converted, binned, clipped and
partitioned like any other. Its reference box can be a single cell on some
axes, and a clip lane gives it a segment box at each plane that it
straddles, so it can be split in two by a spatial split. A reference whose
``rlo`` and ``rhi`` both lie on plane ``k`` (a point or a flat triangle in
that plane) straddles nothing on that axis and is counted in bin ``k``,
on the right side of the plane.

A node bound with ``node_min`` equal to ``node_max`` on an axis is not
``DEGENERATE``. Step 3 of the node grid gives that axis ``D`` = 0 and the
shift 0, so its grid unit is ``2^(E - 166)`` and every reference lies in
cell 0 and bin 0 there, with an extent of one cell. That axis has no valid
candidate, and its scale is capped as for any other step, so the areas of
the other two axes decide. Every reference the same point gives one object
bin on every axis, no valid candidate and ``NO_SPLIT``.

The case ``degenerate`` of ``model/gen_cases.py`` holds these nodes,
traced through the model at ``LANES`` = 1. Its configuration has
``overlap_threshold`` 0 and the largest duplicate budget, so that a
spatial split is taken wherever it is strictly cheaper.

============================== ==== ==================================================================
Node                           Refs Model result
============================== ==== ==================================================================
collinear vertices             24   12 zero-area triangles across 33 x planes in all, with 12 small
                                    ones near both x ends. All 42 candidates are valid. The best
                                    object split (x plane 5) and spatial split (x plane 2) both cost
                                    203, so the object split is taken: ``OK``, 15 + 9, no duplicate.
repeated vertices              31   8 triangles with two equal vertices, 6 single points and 7
                                    single points on bin planes 1 to 7, with 10 small ones. Object
                                    split x plane 2 against spatial x plane 3, both 206: ``OK``,
                                    12 + 19, no duplicate.
zero-area needle across x      17   One collinear triangle from x = 5 to 65530 between two clusters
                                    in x bins 0 and 7, the only reference with x planes (7). The
                                    needle's centroid is in bin 3. Spatial x plane 7 (173) beats
                                    object x plane 4 (174): ``OK`` spatial, 9 + 9, 1 duplicate, the
                                    needle split at the plane.
triangles in x planes          13   5 flat triangles on x planes 2, 2, 4, 6 and 6 (counted in bins
                                    2, 4 and 6) and 8 flat ones inside bins 0 and 7. No reference
                                    straddles an x plane. Object and spatial x plane 3 both cost 193,
                                    and the object split's overlap is empty: ``OK`` object, 6 + 7.
identical points               12   One point in x bin 2, y bin 3 (on plane 3) and z bin 6. No valid
                                    candidate: ``NO_SPLIT``, nothing written.
zero extent on x               22   Node x from 4 to 4, y and z over 16 units. 10 flat triangles, 6
                                    collinear ones and 6 single points, all in x bin 0. Scales 0,
                                    16 and 16. Spatial y plane 4 (445) beats object y plane 3
                                    (446): ``OK`` spatial, 18 + 16, 12 duplicates.
zero extent on x and y         12   Node x 4 to 4 and y -2 to -2, a line along z, with 12 collinear
                                    triangles on it. Scales 1, 0 and 17. Only the 14 z candidates
                                    can be valid. Spatial z plane 5 (252) beats object z plane 4
                                    (253): ``OK`` spatial, 6 + 11, 5 duplicates.
============================== ==== ==================================================================

The children counts are left + right, and the costs are ``lgC``. The
bench runs the case with ``+test=edges +case=counts,degenerate`` and checks
every result beat and child-list word against the model.

Decision pipeline
~~~~~~~~~~~~~~~~~

The bins of one axis (8 x 168 bits = 1,344 bits) are taken per cycle, so the
three axes enter on successive cycles. Each axis is read twice. The first
read feeds the cost pipeline. The second comes when the axis's candidates
have been compared, and gives the boxes and counts of a new best, so these
never travel down the pipeline.

====== ====================================================================
Cycle  Step
====== ====================================================================
0      last bin update, ``bin_done``
1      axis x taken (y at 2, z at 3), prefix and suffix sweeps, axis
       scales from the grid (steps at 0 and 1)
2      extents of the 28 candidate boxes, the node box and the 7 overlaps,
       logs of the counts
3      logs of the extents and their pairwise sums
4      first log sum of each area, with the count log added
5      second log sum: ``lgA + lg(N)`` of each candidate side, ``lgA_P``,
       ``lgV``
6      14 candidate costs, overlap tests of the 7 object candidates
7      running best of each type against the 7 new candidates (y at 8, z
       at 9); axis x read again
8      boxes and counts of a new best, duplicate budget and count tests
       (y at 9, z at 10)
10     split costs of both best candidates, cost compare
11     threshold, budget, overflow and leaf rules, decision formed
12     ``decision_valid``
====== ====================================================================

``decision_valid`` comes exactly 12 cycles after ``bin_done``. The node
controller's result register and the port register add one cycle each, so
the decision beat is valid at the 15th edge after the last bin update,
against the 16 that the interface allows. An assertion in
the RTL checks the bound on every node. The overlap extent of an object
candidate needs no second sweep. Because ``L`` and ``R`` together cover the
node box, the overlap extent on each axis is ``dL + dR - dP``, with ``dP``
the node extent, and the overlap is empty when that is not positive on some
axis.

Partition
---------

The partition unit works from the reference records that setup makes (see
Reference records) and converts no FP32 value to the grid. It classifies
every reference on the split axis from the bins of its record. For an
object split a reference goes left when its centroid bin is below the plane.
For a spatial split it goes left when its exit bin is below the plane, right
when its entry bin is at or above the plane, and otherwise it straddles.

A straddler is placed whole on one side when that costs less. With ``B``
the reference box in cells, and ``L``, ``R``, ``NL`` and ``NR`` of the chosen
spatial candidate, the three log costs are:

* ``C0 = la(lgA(L) + lg(NL), lgA(R) + lg(NR))``, the split, which is the
  ``lgC*`` of the decision,
* ``C1 = la(lgA(L + B) + lg(NL), lgA(R) + lg(NR - 1))``, the reference whole
  on the left,
* ``C2 = la(lgA(L) + lg(NL - 1), lgA(R + B) + lg(NR))``, the reference whole
  on the right.

A count of 0 gives a none term, which drops out. If ``C1 < C0`` and
``C1 <= C2`` the reference goes whole to the left, else if ``C2 < C0`` whole
to the right, else it is split. ``NL`` and ``NR`` stay as the bins gave them
for the whole node. The partition unit takes ``C0`` from the decision and
forms the two terms with ``NL - 1`` and ``NR - 1`` from a start-up item at the
beginning of the pass, so each straddler needs only two log areas and two log
sums.

A split straddler gives two child references. The left box in cells is the
union of the segment at the plane (as a lane computes it, with ``lo`` and
``hi`` on each axis clamped to cells 0 to 1023) and the vertices with
``vc < P`` on the split axis; the right one the segment and the vertices
with ``vc >= P``. These boxes stay in signed 12-bit cells and are not
clamped before the conversion. For a wide triangle each side is the
reference box limited at the plane. Each box is converted to FP32, rounded outward: a ``lo`` cell
``c`` gives ``(o + 64 c) 2^e`` rounded down, a ``hi`` cell ``c`` gives
``(o + 64 c + 64) 2^e`` rounded up, and on the split axis the plane gives
``(o + 8192 k) 2^e``, rounded up as the left maximum and down as the right
minimum. Each child's FP32 box is then intersected with the reference's
bounds. If the left box is empty the reference goes whole to the right,
otherwise if the right box is empty it goes whole to the left, and it
counts as placed whole.

A reference placed whole keeps its bounds. A child reference keeps the
triangle index and flags. Minimum and maximum of FP32 values use the order
of the bit patterns read as sign and magnitude, so -0 is below +0 and a NaN
lies beyond the Inf of its sign. The outward conversion rounds as IEEE 754
rounds toward +Inf or -Inf, and an exact zero gives +0.
The child bounds in the result are the union of the child references on
each side. The duplicates are the straddlers that were split, and they are
taken from the remaining duplicate budget, which stops at zero. A node
whose children beat has a status other than ``OK`` leaves the budget
unchanged.

Partition writes one child reference per cycle into one of the two staging
buffers, the left children from entry 0 upwards and the right children from
entry 63 downwards. When a buffer is full or the node ends, the write engine
drains it as at most two runs of bursts while partition fills the other.

Partition takes each record a few references ahead of its pipeline, from
the vertex buffer for a node that fits the buffers and from setup in the
second pass of a large node (see Reference records). It reads the reference
itself from the reference buffer, into a queue in front of the stage that
intersects the child box with the reference bounds and forms the child
reference, so the 256-bit reference is not carried down the pipeline. For a
node that fits, the read goes once the record has entered the pipeline, and
the queue holds four references. In the second pass the read goes as soon
as the record has arrived, and the queue holds eight. There the reads share
the banks with fetch's list writes and with setup's reads of straddlers,
and reading further ahead lets them make up the cycles that they lose to
those. A split straddler uses its reference for both children, in
consecutive cycles. The pipeline waits at that stage when the reference has
not yet arrived.

Buffers
-------

============== ============================ ================================================
Buffer         Macros                       Organisation
============== ============================ ================================================
reference      4 x fakeram_256x128          2 banks by slot bit 0, each two macros wide
vertex         4 x fakeram_256x128,         2 banks by slot bit 0, each 128 + 128 + 32 bits
               2 x fakeram7_256x32
staging        2 x fakeram7_64x256          ping-pong, 64 child references each
============== ============================ ================================================

Reference ``j`` of a node uses slot ``j mod 512`` of both the reference and
the vertex buffer. The address of a slot in its bank is ``slot[8:1]``. The
read data of every macro is registered beside the macro.

Reference records
~~~~~~~~~~~~~~~~~

For a node that fits the buffers, the vertex buffer holds the triangle of a
reference only until setup has converted it. Setup then writes the
reference's record into the same slot, and partition reads the record in
place of the triangle. The record holds the results of the reference
conversion that partition needs:

=========== ================ ===============================================================
Bits        Field            Content
=========== ================ ===============================================================
[107:0]     ``vertex``       vertex cells ``vc``, 12 bits signed, vertex ``v`` on axis ``a``
                             at bit ``12 (3 v + a)``
[108]       ``wide``         the triangle is wide
[138:109]   ``box_lo``       ``lo`` cell of the reference box, axis ``a`` at bit ``109 + 10 a``
[168:139]   ``box_hi``       ``hi`` cell of the reference box, axis ``a`` at bit ``139 + 10 a``
[177:169]   ``centroid``     centroid bin, axis ``a`` at bit ``169 + 3 a``
[186:178]   ``entry``        entry bin, axis ``a`` at bit ``178 + 3 a``
[195:187]   ``exit``         exit bin, axis ``a`` at bit ``187 + 3 a``
[287:196]                    zero
=========== ================ ===============================================================

Setup writes a record for every reference in the binning pass of a node of
up to 512 references. In the binning pass of a larger node it writes none,
because the slots are reused before partition starts, and it makes them in
the second pass instead.

In the second pass fetch reads the reference list again and converts the
split axis of every list beat with the same conversion as setup. From the
bins it finds the side on which partition would place the reference. For
an object split that is the side of the centroid bin. For a spatial split
the reference is right when its entry bin is at or above the plane, left
when its exit bin is below it, and a straddler otherwise. Fetch gathers the
triangle of a straddler only. It passes setup, in reference order, a flag
that tells whether the triangle was gathered, and the side of a reference
without one.

Setup reads and converts only a reference with a gathered triangle, on all
three axes in three cycles. A reference without one is neither read nor
converted. It still passes setup's pipeline in one cycle, in order, and its
record carries only its side. Every bin of that record is 0 for the left
side and 7 for the right, which partition classifies as that side whatever
the plane. The other fields of such a record are undefined, because
partition places the reference whole and uses no other field.

In the second pass setup sends each record straight to partition
(``pass_rec``), in reference order, in the cycle that completes it or
later, and writes none into the vertex buffer. Partition takes a sent
record into its record queue of four entries the next cycle. Setup sends a
record only while fewer than four of the records it has sent are still
outside partition's pipeline, counting from ``pass_rec_taken``, which it
registers before use.

Partition reads every reference of the second pass from the reference
buffer. So the reference buffer is read once for a reference without a
triangle and twice, by setup and by partition, for a straddler. A straddler
brings two more R beats than the others (its triangle), so its second read
fits in the cycles that its R beats take.

Bank schedule
~~~~~~~~~~~~~

Fetch writes both buffers straight from the read data and never waits, so
its write always goes ahead. Setup writes a record in a cycle in which fetch
does not write the vertex buffer. Until then the record waits in its entry
of setup's record store, and setup stops converting while no entry is free.
The store has three entries in the binning pass and four in the second
pass, in which a record waits there for partition's credit instead. A read
is granted in a cycle in which its bank is not written, and waits
otherwise. When setup and partition both have a read that can go, the one
that was not granted last goes first. Because consecutive slots alternate
between the banks, a waiting read is granted within a few cycles.

Per reference the binning pass makes one write and one read of the
reference buffer and, with the record, two writes and one read of the
vertex buffer, against three cycles of setup time. The second pass makes one
write and one read of the reference buffer per reference, and for a
straddler one more read of the reference buffer and one write and one read
of the vertex buffer, against one R beat per reference and two more per
straddler.

Slot credits
~~~~~~~~~~~~

Fetch counts the references that are in the buffers (reference and, where
gathered, triangle), and setup takes reference ``j`` (reads it, or in the
second pass takes its flag) only when ``j`` is below that count. For a node
that fits the buffers setup counts the records it has written, and
partition reads record ``j`` only when ``j`` is below that count. In the
second pass setup sends the records within partition's credit instead.
Partition reads reference ``j`` only after record ``j``.

The reader that finishes with the slots counts them back to fetch. In the
binning pass that is setup, which counts a reference when it starts to
convert it. In the partition pass it is partition, which counts a reference
when it has read it. By then setup has read every slot of that reference,
because it sent the record afterwards. Fetch issues the read of reference
``j`` only when ``j`` is less than 512 plus that count, so a slot is never
overwritten before it is read, and R data never has to wait. Setup counts a
reference before its record is written. This is safe because setup writes
records in the binning pass only for a node whose slots are not reused, and
in the second pass partition is the one that counts.

R data never waits, so fetch also holds credits for what its list beats
may bring. Every list beat in flight holds an entry of the 48-entry gather
queue, because it may need a gather, and every reference from its list read
until it is counted holds a place in the pending window. In the second
pass of an object split no list beat needs a gather, so those beats hold
no gather entry. In the second pass of a spatial split the list is read in
bursts of 8 beats, so that the gather entries are taken in smaller steps.
The pending window is 64 references in the binning pass and 128 in the
second pass, in which a reference also waits behind the gathered triangles
ahead of it and until setup takes its flag. Fetch registers the grid of
the split axis for its conversion, because the decision and the grid do
not change during the pass.

Plane queue
~~~~~~~~~~~

The dispatcher holds the triangles of the references in flight once, in a
store of 8 entries, and queues up to 32 planes, each a store index, an axis
and a plane. It hands up to ``LANES`` planes per cycle to the lanes, in
order. Setup waits when the queue or the store cannot take the next
reference-axis. A record's planes reach the lanes at the earliest in the
cycle after the record is taken. A reference holds a store entry from its
first reference-axis record until its last plane has been handed to a lane.

The cycle model (``model/cycle_model.py``) gives the binning rate against
the queue and store depths. With planes uniform from 1 to 7 at ``LANES`` = 4
it gives 0.886, 0.961 and 0.983 reference-axes per cycle at 8, 16 and 32
queue entries. With the workload's spread (binomial over 0 to 7, averaging
``LANES``) and 32 entries it gives 0.98 or more for every ``LANES`` from 1
to 6.

Size
----

``LANES`` sets the number of clip lanes (1 to 6). The plan's unit estimates
summed to about 124,000 cells at ``LANES`` = 4 and aimed at 85,000 after
sizing. The first synthesis gave 293,937 cells at ``LANES`` = 4, so
``LANES`` is 1, the least the range allows. Two changes of the arithmetic
and of where values are computed (the SAH in a log domain, and partition
working from records that setup writes) then brought the block to the
counts below, with no function cut.

============== ======================================= ========== ==========
Unit           Function                                Plan       Synthesis
============== ======================================= ========== ==========
sah_eval       sweeps, 36 log areas, costs, rules      18,000     46,672
partition      classify, re-clip, unsplit, FP32        12,000     36,746
bin_file       24 bins, pre-merge, combine (1 lane)    27,000     29,499
fetch          list reads, gathers, credits            4,000      18,722
setup          grid, conversion, records               10,000     12,156
clip_lane      one lane                                5,000      10,160
axi_rd, axi_wr port flops, skid and elastic buffers    7,000      11,174
cmd_if, res_if port flops, packets, configuration      3,000      4,020
node_ctrl      node sequencing, status, budget         2,000      4,024
plane_dispatch plane queue, triangle store             3,000      3,671
other          buffers, reset flops, top               none       7,788
total                                                  91,000     184,632
============== ======================================= ========== ==========

The synthesis column is the RTL with the second pass of large nodes that
Reference records describes, at ``LANES`` = 1. That second pass added 7,739
cells to the 176,893 of run 006. About 5,200 of them are in fetch, setup and
partition (the sides and flags, the straight record path and partition's
deeper reference queue). The rest are in units whose RTL did not change,
because synthesis sizes them differently once fetch's conversion is no
longer the worst path. The planned size is
therefore corrected to about 177,000 cells, because the function that the
hand-off sheet asks for does not fit 85,000 at the rates and the 16-cycle
decision bound that it sets. The SAH evaluator must take one axis per cycle
and so needs 36 area units, fetch needs a 48-entry gather queue to keep R at
full rate across 40 cycles of latency, and partition keeps its re-clip and
FP32 conversion for one child reference per cycle. The sign-off limits
take 177,000 cells as the planned size, and the size check allows the usual
spread of synthesis settings above it. The whole sign-off run takes the
block flat at this size.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers. The
time left for the logic inside the block is the period less the outside
delay, the setup uncertainty (27 ps) and the allowance of 45 ps (5% of the
period) by which a port register's clock may differ from the mean. The 5%
derates and the flop's own setup or clock-to-output come out of what is
left.

=================== ============= ============= =========================================
Port group          Outside delay Inside, ps    Use of the inside time
=================== ============= ============= =========================================
AXI inputs          585 ps        243           input buffer, about 20 um of wire, flop
AXI outputs         585 ps        243           clock-to-output, buffer, wire to the pin
AXI sender readies  585 ps        243           load multiplexers of the channel's output
                                                registers through a split buffer tree,
                                                about 200 ps
command inputs      360 ps        468           port flop
result outputs      405 ps        423           port flop
result ready        360 ps        468           ``res_valid``, the queue pointers and the
                                                enables of the result interface's gates,
                                                about 370 ps after the gates' lead and
                                                setup
=================== ============= ============= =========================================

So every AXI port flop is placed within about 20 um of its pin. The AR, AW
and W readies drive only the load multiplexers of their channel's registers
and never a clock gate, because synthesis leaves those registers ungated
(Clocking and reset, Register gates). ``res_ready`` reaches the enables of
the result interface's RTL gates, as in release 1.0. Sign-off's setup and
hold slack on these paths covers both.

Floorplan
---------

The outline is a 3:2 rectangle, long edge north, sized for 62% starting
utilization of cells and macros over the core. The macros stand in one row
along the south edge, from west to east the staging column (both
fakeram7_64x256 stacked, 93.6 um), the four reference macros, the four
vertex macros and the column of both fakeram7_256x32. Each pair of pin edges
faces a channel (MY, channel, R0), and every channel opens north into the
logic. The macros obstruct M1 to M4 only, so signals cross them on M5 to
M7. The AXI pins are on the north edge (AW, W and B over the west half, AR
and R over the east half), the command and result pins on the west edge, and
the clock, resets and scan pins on the south edge, with ``core_clk`` in the
channel nearest the middle.

The core is wider than the macro row, and the spare width goes into the
channel between the two vertex banks. The banks share each 128-bit slice's
write data and read multiplexer, so that channel holds those buses at macro
height, where M2 to M7 are free, and the 256x32 column ends the row at the
core's east edge with no logic behind it (run 007 shows the overflow that
the other placements gave).

========================================= ==============================
Quantity                                  Value (run 016, ``LANES`` = 1)
========================================= ==============================
standard cells after synthesis            184,632 cells
core, frozen                              312.444 x 206.82 um
die, with a 2.16 um margin                316.764 x 211.14 um
starting utilization                      64.1% (62.4% at the freeze)
macro row                                 from the west core edge to the
                                          east core edge
channel 1 (staging to reference)          28 um (26 um in run 016)
channels 2, 3 and 5                       12 um
channel 4 (between the vertex banks)      72.7 um (74.7 um in run 016)
========================================= ==============================

The outline was set by the utilization, not by the macro row, and was
frozen with the RTL of commit 1cfff77 at 316.764 x 211.14 um (66,882 um2)
for the die and 312.444 x 206.82 um (64,620 um2) for the core. The flow
settings hold these numbers (``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk``), so an RTL change can't move the outline, and the
floorplan check fails when the placed die or core differs from them. The
floorplan step reports the starting utilization that the synthesized area
reaches in the frozen core.

Spare cells
~~~~~~~~~~~

Groups of spare gates and flops are spread over the standard-cell area, so
that a late fix of the control logic can be made in metal alone. A group
holds the cells below. ECO 1 needed an inverter and an AND gate for each of
two registers, so a group holds two of each, and the other gates cover the
two-input functions, a multiplexer and a long wire.

============= ===== ===========================================================
Cell          Count Use in a fix
============= ===== ===========================================================
INVx2         2     inverted select, reset or enable
AND2x2        2     gated next state or enable
NAND2x1       1     two-input function, with the inverters
NOR2x1        1     two-input function, with the inverters
AO22x1        1     2:1 multiplexer (with one inverter on the select), AND-OR
AOI22x1       1     inverting multiplexer or AND-OR
BUFx8         1     a long wire or a new high fanout
SDFHx1        2     a new state bit or pipeline stage
TIELOx1       1     ties every input of the group low
============= ===== ===========================================================

A group is 12 cells and 1.69 um2. Its leakage is 9.6 nW at TT and 94 nW at
SS, from the LVT Liberty views averaged over the input states. The flops
take ``core_clk`` and join the clock tree, so that a fix that needs a
register changes no clock wiring and gets a clock that is balanced with the
registers around it. They are scan flops like every other register, with
``SE`` on the ``scan_en`` tree, and join no chain. A fix that uses one
keeps full scan by splicing it into a chain in metal as well: the previous
flop's ``QN`` to its ``SI`` and its ``QN`` to the next flop's ``SI``. Every
other input is on the group's tie-low net, so the spares do not switch, and
every output is left open. The gates and the tie cell are kept from every
repair step (dont_touch). The flops are not, because the tree builder stops on a flop
that is, and no repair step touches them since they start and end no timed
path. Cells are named ``spare_gNN_KIND`` with a number (``spare_g07_and1``),
and the tie net ``spare_gNN_tie_lo``, so that an ECO script and a frozen
check's exception can match them.

Any standard cell must lie within 40 um, Manhattan, of a spare of each kind.
40 um keeps the new wires of a fix short: a gate 40 um away adds at most
80 um of wire to the path, about 12 fF and 2.9 kohm on M3 (0.154 fF and
36.3 ohm per um). From the SS Liberty tables and that wire, a spare AND2x2
at 30 um adds about 55 ps to a path and one at 40 um about 67 to 84 ps
(estimates without derates). A path with less slack than that, such as
many in the write engine, the SAH evaluator and the partition unit at SS,
needs a nearer spare or a base-layer change. The groups are placed after
global placement, from that placement's rows and macros, by
``flow/spare_cells.tcl``:

1. Sample the rows every 2 um, across and along, outside the macros and
   their halos. These row points include the macro channels, which hold the
   macros' read registers, clock gates and repair buffers.
2. Lay a staggered lattice over the core from edge to edge: rows of groups
   at most ``p`` apart, each row's groups at most ``2p`` apart and every
   other row shifted by half of that. Every point of the plane is then
   within ``p`` of a lattice site, Manhattan. Each site moves to the nearest
   row point, and a site with no row point within ``p / 2`` (inside a macro)
   is dropped.
3. Add a group for each row point that is still more than ``r`` from every
   group, south to north, half a radius north-east of that point, where the
   channels need it.

``r`` is 34 um (``SPARE_RADIUS``), and ``p`` is 32 um, one sampling step
less. A site can move by up to ``p / 2`` to its row point, so the lattice
alone does not hold every row point within ``r``. Step 3 does, and the
lattice only sets the base pattern that keeps step 3's additions few. The
6 um left of the bound cover the spread of a group's own cells (placed
within 1.5 um and two rows of its site) and their legalization. On the core
of 312.444 x 206.82 um the lattice has seven row spacings of 29.5 um and
five column spacings of 62.5 um. On release 1.3's global placement (run
030) it gives 45 groups, 40 from the lattice and 5 for the channels, which
is 540 cells, 76.1 um2 (0.26% of the standard-cell area) and 0.4 uW of
leakage at TT, and the final layout has every standard cell within 33.0 um
of a spare of each kind. The flops' clock pins add their share of the clock
power, which the power check counts.

The project's spare-cell check (``make spare-check``) reads the final layout
and prints the groups, the cells by kind, each spare's connections, the
largest distance from any standard cell to the nearest spare of each kind
against the 40 um bound, and the spares' share of the standard-cell area.

A spare that a change has used (an input off its tie net or its output on
a net) is named with its pins and nets, and the bound is measured over the
spares left unused, since only those can serve the next change. ECO 2 took both AND gates of groups g40 and
g42 beside the AXI pins and five of the 45 BUFx8 for its ``por_n``
repeaters, so on its layout the nearest unused AND2 is up to 60.8 um and
the nearest unused BUFx8 up to 61.1 um from a standard cell (run 035).
That miss is listed in ``signoff/pending``. A later base layout needs more
AND2 and BUFx8 spares, most of all under the north edge.

Clocking and reset
------------------

There is one clock, ``core_clk``, at 900 ps. Every clock gate in the block
is an integrated clock gate of the kit, a latch that is transparent while
the clock is low, followed by an AND with the clock. The unit and register
gates are ICGx2_ASAP7_75t_L, and the macro gates the stronger
ICGx5_ASAP7_75t_L (Macro gates). ``ENA`` is the functional enable and ``SE``
the test enable, and the gate passes a rising edge when either was high just
before it. The gates are of three kinds.

========= ===== ================================ ===================================== ============
Kind      Gates Made by                          Enable                                Serves
========= ===== ================================ ===================================== ============
unit      111   the RTL, wrapper ``clock_gate``  the unit's work or its reset          27,162 flops
macro     12    the RTL, each SRAM wrapper       the macro's chip enable ``ce``        one macro
register  657   synthesis                        the load condition of its registers   9,256 flops
========= ===== ================================ ===================================== ============

The remaining 2,836 of the netlist's 39,254 flops are clocked by
``core_clk`` directly. The grain at which a gate pays for itself is derived
in Power (Where a gate pays).

Unit gates
~~~~~~~~~~

The RTL gates whole units, or groups of registers within a unit, through the
wrapper ``clock_gate``. Each gate below is named within its unit's instance,
and the flop counts are those of the netlist, the same in release 1.0 and in
the current layout.

==================== ======================================= ============================== ============================================
Unit                 Gate                                    Registers (flops)              Enable
==================== ======================================= ============================== ============================================
``g_lane[i].u_lane`` ``u_clock_gate``                        the lane's pipeline (1,269)    ``lane_valid``, or a plane in any stage, or
                                                                                            ``rst``
``u_bin_file``       ``u_premerge_gate``                     pre-merge data ``rec_q`` and   a setup record or a lane piece, or ``rst``
                                                             ``piece_q`` (1,511)
``u_bin_file``       ``g_axis[a].g_bin[b].u_gate``           one bin, 24 gates (3,936)      a hit on the bin in the pre-merge registers,
                                                                                            or ``rst`` or ``bin_clear``
``u_bin_file``       ``u_read_gate``                         ``bin_axis`` (1,312)           ``bin_done`` and the 9 cycles after it, or
                                                                                            ``rst``
``u_sah_eval``       ``u_gate``                              the decision pipeline (6,887)  ``bin_done`` or a step under way, or ``rst``
``u_partition``      ``u_gate_unit``                         pass control, queue pointers   ``part_start``, ``part_done``, ``seg_free``
                                                             and staging writes (1,120)     or an active pass, or ``rst`` or
                                                                                            ``part_abort``
``u_partition``      ``u_gate_up``                           stages 1 to 5 (1,739)          stages 1 to 5 advance, or ``rst`` or
                                                                                            ``part_abort``
``u_partition``      ``u_gate_down``                         stages 6 to 8 (1,071)          stages 6 to 8 advance, or ``rst`` or
                                                                                            ``part_abort``
``u_partition``      ``u_gate_node``                         node constants (341)           ``part_start`` or ``rst``
``u_partition``      ``g_rec_entry[i].u_entry_gate``         one record queue entry, 4      a record arrives for the entry, or ``rst``
                                                             gates (684)
``u_partition``      ``g_ref_entry[i].u_entry_gate``         one reference queue entry, 8   read data arrives for the entry, or ``rst``
                                                             gates (2,048)
``u_setup``          ``g_raw_bounds[e].u_bounds_gate``       raw bounds of one entry, 4     read data for the entry, ``grid_start``
                                                             gates (768)                    (entry 0), or ``rst``
``u_setup``          ``g_raw_vertex[e].u_vertex_gate``       raw triangle of one entry, 2   vertex read data for the entry, or ``rst``
                                                             gates (576)
``u_setup``          ``g_record[r].g_axis[a].u_record_gate`` one axis of one record store   that axis of the entry is converted, or
                                                             entry, 12 gates (816)          ``rst``
``u_setup``          ``u_push_gate``                         ``pass_rec`` (196)             ``push`` or ``rst``
``u_plane_dispatch`` ``g_store[s].u_store_gate``             one triangle store entry, 8    a new reference is taken into the entry, or
                                                             gates (1,352)                  ``rst``
``u_plane_dispatch`` ``g_queue[s].u_queue_gate``             one plane queue slot, 32 gates a plane is written into the slot, or ``rst``
                                                             (512)
``u_res_if``         ``g_entry[i].u_gate``                   one result queue entry, 7      the beat is written into the entry
                                                             gates (896)
``u_res_if``         ``u_data_gate``                         ``res_data`` (128)             the output register loads
==================== ======================================= ============================== ============================================

Every unit gate whose registers have a reset value has the unit's
synchronous reset in its enable, so the reset reaches those registers while
the gate would otherwise be closed (design review, R8). The result
interface's gates serve only the queue entries and ``res_data``, which have
no reset and are not used while the queue is empty and ``res_valid`` is
low, so their enables leave the reset out.

A bin holds 168 bits (Bin contents), but the SAH sweep never reads the
entry count of bin 7 or the exit count of bin 0, so synthesis removes those
32 bits of each axis from the bins and from ``bin_axis``. That leaves 3,936
flops in the 24 bins and 1,312 in ``bin_axis``.

The bin file's read-modify-write loop runs through the bins' gates. The
pre-merge stage is split between two clocks. Its valid bits, ``rec_valid_q``
and ``piece_hit_q`` (25 flops), are on ``core_clk`` directly and are reset
and loaded in every cycle, so they are 0 in the cycle after one without
input. Only its data, ``rec_q`` and ``piece_q``, is behind
``u_premerge_gate`` and holds its value while that gate is closed. A bin's
gate opens on a hit, which needs ``rec_valid_q`` or the bin's bit of
``piece_hit_q``, or on ``rst`` or ``bin_clear``, so held data is never
merged a second time. A bin written in one cycle is seen by every writer in
the next, as in release 1.0, and the loop has no multicycle or false path.
Synthesis adds no gate behind an RTL gate, and therefore none in the loop.

Macro gates
~~~~~~~~~~~

Each SRAM wrapper (``sram_256x128``, ``sram_256x32`` and ``sram_64x256``)
clocks its macro through its own gate, ``u_clock_gate``, enabled by the
macro's chip enable ``ce`` and opened by ``scan_en`` at ``SE``. ``ce`` is
high in a cycle with a write of the macro's bank or a granted read of it
(Bank schedule). It still drives the macro's ``ce_in``, and a macro is
clocked exactly in the cycles that access it. The layout gives each macro
gate the stronger ICGx5_ASAP7_75t_L (``MACRO_CLOCK_GATE`` in the flow
settings), because the macro's clock pin is a 25 fF load. It has the same
pins as the RTL's ICGx2_ASAP7_75t_L on a footprint three sites wider.

The macros have no reset. The readers' requests and the writers' enables
come from registers that the reset clears at the end of its first cycle. An
access already issued therefore completes in that cycle. After it ``ce``
stays low, and the macros are not clocked until the reset ends. The buffers'
contents carry no meaning after a reset, because a slot is read only after
it has been written in the current node (Slot credits), and the write
engine reads a staging entry only after partition has written it.

The testbench's macro models (``tb/macros``) drive ``rd_out`` unknown after
every clock edge without a read. With the clock gated, a cycle without an
access has no edge, and ``rd_out`` keeps the value of the last access, which
is the data of the last read or unknown after a write. The RTL registers
read data only in the cycle after a granted read, so its function is
unchanged. Note, however, that a read register that loaded a cycle late
would now see the held read data, which is still correct unless the bank
was accessed again in the cycle after the read. The testbench catches such a
fault only in that case. This limit of detection stays open (design review,
G3), because the testbench is locked as released. The mutant check on the
gated RTL catches the same mutants as on release 1.0.

Register gates
~~~~~~~~~~~~~~

Synthesis puts an ICGx2_ASAP7_75t_L gate on every load enable that 8 or
more register bits share outside an RTL gate, in place of the load
multiplexer on each bit, and puts none behind an RTL gate. A gate's enable
is the load condition of its registers. A synchronous reset is a load, so
the condition includes the reset, and a reset reaches registers behind a
closed gate as it does for the unit gates.

Synthesis leaves ungated the channel registers that an AXI ready input
loads: the AR register ``u_axi_rd.u_ar``, the AW register ``u_axi_wr.u_aw``
and the W output registers of ``u_axi_wr`` (``m_axi_w*`` and ``w_beat``).
The flow settings list them in ``SYNTH_CLOCK_GATE_EXCEPT``. Their 481 bits
keep their load multiplexers, so that ``m_axi_arready``, ``m_axi_awready``
and ``m_axi_wready`` end at flops (Port budgets). A gate there would need
the ready settled before the gate's early clock, which the time left after
the ready's input delay does not allow. The exception removes 36 gates, and
they are exactly those that the three readies reached (8 for
``m_axi_arready``, 8 for ``m_axi_awready`` and 20 for ``m_axi_wready``).

On the current RTL synthesis makes 657 gates over 9,256 bits, of 8 to 15
bits each: 247 in fetch, 114 in the write engine, 87 in node control, 72 in
the read engine, 59 in the command interface and 78 in setup and the
buffers. In a netlist a register gate is named ``clockgate$_N`` after the
instance path of the module whose registers it serves, for example
``u_axi_rd.u_skid.u_spill.clockgate$_3``.

Macro clock taps
~~~~~~~~~~~~~~~~

The macros' inputs have a hold time of 50 ps, so a macro clocked with the
registers would need hold buffers on every input. Before the clock tree is
built, the flow takes each macro gate's ``CLK`` pin off the clock, so the
tree balances the registers alone. After the tree is built, each gate is
placed beside its macro's clock pin, so that the gated clock wire is short
and the tap sees one small load. A gate at the mouth of the channel was
tried and given up, because its long gated clock wire, down the channel to
the lower macro of a stacked column, brought that macro's pin 50 to 90 ps
after its aim at FF.

The flow then hangs each gate on a tap of the register tree. The aim is to
bring the macro's clock pin ``MACRO_CLOCK_LEAD`` (60 ps) ahead of the
earliest register that launches into the macro, at the fast corner. The
flow tries each gate on up to ``MACRO_TAP_TRIES`` (10) taps and times each
try with its own wire, starting from the latest tap that should meet the
aim. It keeps the first tap that meets the aim, or else the one that gives
the earliest pin arrival. Taps farther than ``MACRO_TAP_REACH`` (60 um) from
the gate are tried only where none lies within that reach, because a long
wire on a trunk net slows every register below it. The gate's cell and tap are then kept from repair.

Hold at a macro input needs the 50 ps input hold, the 8 ps hold
uncertainty and about 6 ps for the 5% derates. The 60 ps lead covers the
hold and the uncertainty, and the launching flop's clock-to-output (about
35 ps at FF) covers the derates with room to spare. Note that the lead is an
aim and not a guarantee. Where a macro's pin arrives later than its aim, hold repair
buffers that macro's inputs. The project's layout report (``make
clock-report``) prints every macro's clock arrival at both corners, and the
run record of each layout gives the arrivals that it achieved.

Enable timing
~~~~~~~~~~~~~

A gate needs its enable settled before the rising edge at its ``CLK`` pin.
The timer checks this as a clock gating setup check, which sign-off times at
SS with the same derates and uncertainty as the registers. A register gate's
enable comes from the same logic as the select of the load multiplexer that
it replaces, and a unit gate's from its unit's control registers. Both kinds
sit on the register tree ahead of the registers they serve, by the gate's
delay and the branch behind it. An enable therefore has the period less the
gate's setup and less that lead. No AXI ready reaches a gate (Register
gates). ``res_ready`` reaches the enables of the result interface's gates
(``u_res_if.g_entry[*].u_gate`` and ``u_res_if.u_data_gate``), as in
release 1.0, and about 370 ps of its 468 ps inside time remain after the
gate's lead and setup (Port budgets).

A macro gate's ``CLK`` pin is early. It leads the registers that launch into
the macro by the macro's lead plus the gate's own delay and its wire down
the channel to the macro's pin. Its enable is the same net as ``ce_in`` and
is launched by the same registers. It has the period less that lead and less
the gate's setup, which makes its check tighter than that of ``ce_in``.

An enable launched by registers meets hold because a gate's ``CLK`` is at
or before the clock of those registers. ``res_ready`` is launched
outside the block, so the hold of its paths into the result interface's
gates rests on the port's minimum input delay (0 ps from the mean clock
arrival), and sign-off's hold timing at SS and FF checks it.

The routed layout of commit d29f02e, a layout under development and not the
sign-off run, gave the worst enable slacks below, with the sign-off
constraints, derates and extracted parasitics. Its macro gates still had
the RTL's ICGx2_ASAP7_75t_L, and its AXI channel registers still had
register gates. The record of release 1.1 (run 023) gives the slacks of the
signed-off layout at SS and FF, which the layout report prints (``make
clock-report``): 86.0 ps or more for setup at SS and 64.5 ps or more for
hold at FF over all 780 gates.

=============== ============ ============ ============ ============
Gates           Setup at SS  Hold at SS   Setup at FF  Hold at FF
=============== ============ ============ ============ ============
unit            102.3 ps     150.6 ps     294.7 ps     75.9 ps
macro           86.7 ps      376.2 ps     424.2 ps     198.1 ps
register        24.7 ps      57.3 ps      142.2 ps     23.0 ps
=============== ============ ============ ============ ============

In that layout the worst register gate paths started at ``m_axi_arready``
(setup) and ``m_axi_awready`` (hold). Synthesis now leaves those registers
ungated, so those paths now end at flops and the register row no longer
describes the current netlist. The enables of the macro gates have 42 to 118 ps less
setup slack at SS than the same macros' ``ce_in``.

Resets
~~~~~~

``por_n`` and ``rst_n`` each pass a two-flop synchronizer (wrapper
``sync_2ff``). ``por_n`` low also holds the builder reset. The synchronized
resets are replicated by one flop per unit and applied synchronously. The
AXI port registers and outstanding counts are reset by the power-on reset
alone, so that a builder reset drains the port (interface specification,
Reset). The command and result interfaces also take the synchronized reset
itself (``port_rst``), one edge ahead of their unit reset flop, and clear
``cmd_ready`` and ``res_valid`` with it. The ports therefore close at E2,
the edge before the units are cleared at E3, and no beat transfers at an
edge that clears the logic behind its port. Release 1.2 added this as
ECO 1 on release 1.1's layout, and from release 1.3 it is in the RTL. A
reset reaches every register that has a reset value, gated or not, because
the unit and register gates open for it. The macros have no reset.

Outputs gated by the power-on reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 gates the seven handshake outputs (``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``,
``cmd_ready`` and ``res_valid``) by ``por_n`` at the pins, so that each is
low whenever ``por_n`` is low, with no clock edge (interface
specification, Power-on reset). The registers behind them are unchanged and
still drive the units' own handshakes. The change is ECO 2, made in metal
on release 1.3's routed layout, with the RTL change as a patch:

* Each output's register drives an inverter (the SDFH flop has only
  ``QN``) and then the output port buffer. A spare AND2x2 goes between the
  two, with ``por_n`` on its other input, and the port buffer keeps driving
  the pin.
* ``por_n`` is taken behind its input port buffer, in the middle of the
  south half, and carried to the seven gates, the five AXI gates under the
  north edge and the two command and result gates at the west edge, with
  spare BUFx8 cells as repeaters where the slew and load limits or the
  timing need them.
* Only spare cells are used. No cell is added, moved, resized or removed,
  and only the changed nets are routed again, with every other wire held.
  The run record names the spares, the nets and the layers whose shapes
  changed.

Each register-to-pin path keeps its port budget. In mode ``func`` the
paths from ``por_n`` to the seven pins are timed by the resets' bound of
900 ps less the output delay, so ``por_n`` must reach an AXI pin within
315 ps and ``cmd_ready`` or ``res_valid`` within 495 ps at SS. In mode
``shift`` the tester budget of 3 ns leaves no room under that bound, and
those paths are false. That is safe because every gated register is 0 when
``por_n`` rises, so the outputs change only on its fall, which acts without
a clock by design. The bench asserts at every rise of ``por_n`` that the
seven outputs are 0 just after it. The raw ``por_n`` now reaches gates
outside its synchronizer. The crossing check takes no path that ends at a
port, so these seven paths are covered by the resets' bound in mode
``func``, by the false path and its reason in mode ``shift``, and by the
testbench's checks at each edge of ``por_n``.

Scan
~~~~

Scan uses the SDFH flop, which has only an inverted output, in 16 chains
balanced to within one flop and stitched by placement. Each chain takes the
flops of one strip of the die, clock gate branch by branch, and is
reordered after the clock tree so that neighbours share a clock leaf,
because a link between branches needs hold buffers at the fast corner. The
scan ports stand in the RTL, with the outputs tied low, and the chains are
inserted after placement.

``scan_en`` drives the ``SE`` pin of every gate, unit, macro and register
gates alike, because the flow's scan swap connects the ``SE`` pin of each
ICG to ``scan_en``. In shift every flop and every macro is therefore clocked
in every cycle. In capture (``scan_en`` 0) each gate follows its functional
enable. In shift the macros may also be written, as in release 1.0, since
their chip and write enables come from scan flops.

``scan_en`` must have settled at every flop's and every gate's ``SE`` pin
before the next clock edge. A gate that still sees ``SE`` high at the
capture edge passes that edge whatever its enable, and a flop still in
shift takes its neighbour's value. Shift mode therefore times ``scan_en``
as a data input. It comes from the tester within 3 ns of the mean register
clock edge (at least 0 ns, at most 3 ns), and it must reach every ``SE`` pin
with setup before the next edge at the 10 ns shift period at SS, and with
hold after the same edge at FF. One check covers its rise, which starts a
shift, and its fall, which ends it before capture. With ``scan_en`` free,
shift mode also times the capture paths (``scan_en`` low) at the shift
period. Functional mode holds ``scan_en`` at 0 and times the same paths at
900 ps.

``scan_en`` enters at its south pin through a port buffer, which drives one
strip buffer (BUFx12f) for each of 16 strips of the die, west to east. Each
strip buffer drives cluster buffers (BUFx4) of at most 48 ``SE`` pins each,
stacked south to north, and every buffer stands at the middle of its loads.
The flow builds the tree by location after global placement
(``flow/scan_enable_tree.tcl``), because timing-driven placement removes
the buffers of a tree built before it. The tester changes ``scan_en`` between 0 and 3 ns after a shift edge, and
the next edge, one shift period later, is the first to capture.

Power
-----

The block must draw at most 90 mW at the workload, which is 360 mW for four
copies. The power check takes its figure from the typical libraries (TT,
0.7 V), with the activity of the bench's workload run at
the 900 ps clock, and adds 2 mW for each of the twelve macros to their
Liberty power, as the sign-off limits state. The hand-off sheet's targets
are at SS (0.63 V), so the figure is a typical-corner estimate. Every figure
that holds the macros' Liberty power rests on their typical-only views and
is an estimate too.

Release 1.0 drew 111.8 mW (run 017, broken down in run 019). Most of it ran
in every cycle. The macros' clock pins take 1.345 pJ on each edge whether a
macro is accessed or not (35.87 mW in all), and 12,092 flops were clocked
by ``core_clk`` directly. The plan gates each macro by its access and lets
synthesis gate registers by their load enables (Clocking and reset). The
estimate that the plan rested on was the power check of the routed layout
of commit d29f02e, a development layout, on the same workload: 73.25 mW
per copy (run 020). Release 1.1 (run 023) draws 72.90 mW per copy, 17.10 mW
within the goal, and the macros' clock pins draw 11.80 mW of it, in line
with their mean access share of 32.9%. The 481 bits of AXI channel
registers that synthesis leaves ungated (Register gates) are clocked in
every cycle. Note that the macro saving comes from the macro model's clock
pin; a compiled SRAM stops its own clock with its chip enable, and gating it
would save less.

========================================== =========== ===========
Group, mW                                  Release 1.0 Release 1.1
========================================== =========== ===========
macro: Liberty power, and 2 mW per macro   62.20       37.82
                                           (38.20 +    (13.82 +
                                           24.00)      24.00)
sequential                                 25.46       14.47
clock tree and clock gates                 11.07       7.71
combinational                              13.02       12.91
total per copy (goal 90)                   111.75      72.90
total for four copies (goal 360)           447.0       291.6
internal, cells only                       68.21       32.29
switching, cells only                      17.50       14.61
leakage, cells only                        2.04        2.00
========================================== =========== ===========

The last three rows sum the cells without the 24 mW added for the macros.
By unit, with each macro at its Liberty power alone and the top-level cells
in rows of their own:

========================================== =========== ===========
Unit, mW                                   Release 1.0 Release 1.1
========================================== =========== ===========
vertex buffer                              19.93       6.87
reference buffer                           13.47       6.42
staging buffer                             6.84        2.09
setup                                      4.45        4.19
partition                                  3.95        4.00
lane                                       3.18        3.19
bin file                                   2.90        2.92
fetch                                      6.41        2.86
read engine                                3.05        1.88
write engine                               3.08        1.18
plane dispatcher                           0.79        0.81
node control                               1.77        0.08
command interface                          1.39        0.21
clock tree from ``core_clk``               8.31        4.00
clock tree behind gates                    2.69        3.10
repair buffers                             3.79        3.40
hold buffers                               0.52        0.61
others, each under 0.6                     1.23        1.09
sum of the cells                           87.75       48.90
added for the macros                       24.00       24.00
========================================== =========== ===========

An idle copy (clock running, no node in flight) draws about 10.5 mW in its
cells, by the estimate of run 023 (``make idle-power``), or 34.5 mW with
the limits' 24 mW for the macros, which the power check would add to it.

Where a gate pays
~~~~~~~~~~~~~~~~~

A gate costs its own clock pin in every cycle. Each flop behind a closed
gate saves its clock pin and its share of the leaf wiring. The typical
Liberty of the sequential cells (LVT, TT, 0.7 V) gives these energies per
cycle at a clock slew of 20 ps, with the 0.23 fF of leaf wire per clock sink
of the development layout:

============================ ========== =========== ========== ============
Clock pin                    Internal   Pin         Wire       Total
============================ ========== =========== ========== ============
ICGx2, gate closed           0.38 fJ    2.27 fF,    0.11 fJ    1.60 fJ
                                        1.11 fJ
ICGx2, gate open             1.29 fJ    1.11 fJ     0.11 fJ    2.51 fJ
SDFHx1                       1.28 fJ    0.49 fF,    0.11 fJ    1.63 fJ
                                        0.24 fJ
============================ ========== =========== ========== ============

A gate whose enable is high in a share ``d`` of the cycles pays for itself
over ``N`` flops when ``1.63 N (1 - d) > 1.60 + 0.91 d``, so it breaks even at

``N = (1.60 + 0.91 d) / (1.63 (1 - d))``.

========================= ===== ===== ===== ===== ===== =====
Enable high, ``d``        0     0.2   0.5   0.7   0.8   0.9
Flops to break even       1.0   1.4   2.5   4.6   7.1   14.8
========================= ===== ===== ===== ===== ===== =====

Synthesis does not know an enable's duty, so the grain of 8 bits is chosen
to pay up to a duty of about 0.8. Smaller groups would save at most a few
microwatts each, and every gate adds an enable check and a sink to the
tree. In the workload on the layout of commit d29f02e, 534 of its 693
register gates were open in at most 20% of the cycles, and 29 in 80% or
more. In release 1.1 (run 023), with the AXI channel registers left
ungated, 526 of the 657 register gates are open in at most 20% of the
cycles and one in 80% or more. A gate also removes the load
multiplexer of each bit, which this balance leaves out.

For a macro the balance is far larger. Its clock pin takes 1.345 pJ on each
edge whatever ``ce_in`` is, which is 2.99 mW per macro at 1.11 GHz, against
about 2 fJ a cycle for one gate's clock pin. Note that this saving comes
from the macro model's clock pin. A compiled SRAM stops its internal clock
with its chip enable, and gating it would save less.

Unit interfaces
---------------

The units talk through the records of ``rtl/sbvh_pkg.sv``. A pair
``x_valid``/``x_ready`` is a valid/ready handshake, and a signal without
ready is a one-cycle valid that the receiver always takes. Every unit has
``clk`` and an active-high synchronous reset ``rst`` from its own reset flop.
The AXI engines also get ``por``, the power-on reset, and the command and
result interfaces ``port_rst``, the synchronized reset a cycle ahead of
``rst``.

============================ ======================== =================================================================
From, to                     Signals                  Meaning
============================ ======================== =================================================================
cmd_if to node_ctrl          ``desc_valid/ready``,    queued descriptor
                             ``desc`` (``desc_t``)
cmd_if to node_ctrl          ``cfg`` (``cfg_t``),     pending configuration; ``cfg_take`` from node_ctrl applies it
                             ``cfg_pending``,
                             ``cfg_take``
node_ctrl to setup           ``grid_start``,          compute the grid of ``node_min``/``node_max``; ``grid_done`` pulses
                             ``grid_done``, ``grid``  with ``grid`` (``grid_t``) valid until the next start
node_ctrl to fetch           ``fetch_start``,         pass 0 binning, 1 partition of a large node; ``fetch_done`` when every
                             ``fetch_pass``,          read of the pass has returned; ``fetch_error`` with it on SLVERR or
                             ``fetch_done``,          DECERR
                             ``fetch_error``
fetch to setup               ``avail_count[23:0]``    references of the pass that are in the buffers
fetch to setup               ``gathered``,            in the second pass, whether the triangle of the next reference
                             ``gathered_side``,       was gathered and, if not, its side (1 for right);
                             ``gathered_take``        ``gathered_take`` from setup takes both as setup takes the
                                                      reference
setup to partition           ``record_count[23:0]``   reference records that setup has written into the vertex buffer
setup to partition           ``pass_rec_valid``,      in the second pass, one record (``ref_rec_t`` layout), always
                             ``pass_rec[195:0]``      taken into the record queue
partition to setup           ``pass_rec_taken[23:0]`` records that partition has taken into its pipeline in the pass;
                                                      setup sends record ``j`` only while ``j`` is below this plus 4
reader to fetch              ``used_count[23:0]``     references of the pass that the reader has finished with
fetch to axi_rd              ``ar_valid/ready``,      read burst
                             ``ar_addr[39:0]``,
                             ``ar_len[7:0]``
axi_rd to fetch              ``r_valid``, ``r_data``, read beat, always taken
                             ``r_last``, ``r_resp``
fetch to buffers             ``ref_wr_en``,           write of a slot; writes always go ahead
                             ``ref_wr_slot[8:0]``,
                             ``ref_wr_data[255:0]``,
                             ``vtx_wr_en``,
                             ``vtx_wr_slot[8:0]``,
                             ``vtx_wr_data[287:0]``
setup to vertex buffer       ``rec_wr_req``,          write of a reference record of a node that fits the buffers,
                             ``rec_wr_slot[8:0]``,    ``rec_wr_gnt`` in the same cycle when fetch does not write
                             ``rec_wr_data[195:0]``,
                             ``rec_wr_gnt``
reader to buffers            ``rd_req``, ``rd_slot``, read by setup (reader 0) or partition (reader 1); ``rd_gnt`` in the
                             ``rd_gnt``,              same cycle when the bank is free; ``rd_data_valid`` two cycles
                             ``rd_data_valid``,       after the grant; partition's read of the vertex buffer returns
                             ``rd_data``              the record
node_ctrl to setup           ``split_axis``,          axis of the split for the second pass; ``part_abort`` ends the
                             ``part_abort``           second pass after a read error, as for partition
setup to bin_file            ``bin_valid``,           reference-axis record, taken every cycle it is valid
                             ``bin_rec``
setup to plane_dispatch      ``plane_valid/ready``,   reference-axis record; setup sends ``bin_rec`` only in the cycle
                             ``plane_rec``            that the dispatcher takes ``plane_rec``
                             (``plane_rec_t``)
plane_dispatch to lane i     ``lane_valid[i]``,       one plane per lane per cycle
                             ``lane_in[i]``
                             (``lane_in_t``)
lane i to bin_file           ``piece_valid[i]``,      left and right pieces, ``CLIP_LATENCY`` = 4 cycles after the input
                             ``piece[i]``
                             (``lane_out_t``)
setup, dispatcher, lanes     ``setup_done``,          setup has emitted the node's last reference-axis; the dispatcher
to bin_file                  ``dispatch_idle``,       and the lanes hold nothing
                             ``lanes_idle``
bin_file to sah_eval         ``bin_done``             pulse in the cycle after the last bin update
sah_eval to bin_file         ``bin_read_axis[1:0]``   axis whose bins ``bin_axis`` (``bin_axis_t``) gives in the next
                             ``bin_axis``             cycle, from a register
node_ctrl to sah_eval        ``cfg``,                 the node's configuration and remaining duplicate budget
                             ``budget[23:0]``
sah_eval to node_ctrl        ``decision_valid``,      pulse with the decision, at most 12 cycles after ``bin_done``
                             ``decision``
                             (``decision_t``)
node_ctrl to partition       ``part_start``,          start the partition pass with the decision and grid; ``part_done``
                             ``part_done``,           after the last staging segment is handed over
                             ``left_count``,
                             ``right_count``,
                             ``duplicates``,
                             ``child_min/max[1:0]``
partition to staging         ``stg_wr_en``,           write of one child reference
                             ``stg_wr_buf``,
                             ``stg_wr_index[5:0]``,
                             ``stg_wr_data[255:0]``
partition to axi_wr          ``seg_valid/ready``,     drain staging buffer ``seg_buf``: ``seg_left`` entries from 0
                             ``seg_buf``,             up to ``seg_left_addr``, ``seg_right`` entries from 63 down to
                             ``seg_left[6:0]``,       ``seg_right_addr``; ``seg_free[1:0]`` pulses when a buffer has been
                             ``seg_right[6:0]``,      read out
                             ``seg_left_addr``,
                             ``seg_right_addr``,
                             ``seg_free``
axi_wr to node_ctrl          ``wr_idle``,             every burst written and its B received; ``wr_error`` sticky for the
                             ``wr_error``             node, cleared by ``part_start``
node_ctrl to res_if          ``res_push``,            one result beat into the result queue of 8 beats, at ``res_valid``
                             ``res_beat[127:0]``,     the next cycle when the queue is empty; ``res_space`` when 6 fit
                             ``res_space``
axi engines to cmd_if        ``axi_idle``             nothing outstanding; ``cmd_ready`` stays low until it is high
node_ctrl to partition       ``part_abort``           ends the pass after a second-pass read error; partition drops its
                                                      partly filled buffer and any segment not yet taken
node_ctrl to the top         ``binning_flush``        after a binning-pass error, held into the reset flops of setup, the
                                                      dispatcher, the lanes and the bin file while the result beats go out
============================ ======================== =================================================================
