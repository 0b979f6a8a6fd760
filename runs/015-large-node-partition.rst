015 Partition of large nodes, hold buffers and the global route
===============================================================

Three changes, each judged before the whole run 016: the second pass of a
large node (design review row C3, an RTL change under the freeze rules),
the scan chain order that caused most hold buffers, and the macro channel
and global-route clean-up that the larger netlist needed.

Partition rate of large nodes
-----------------------------

The bench's new run ``+test=large`` measures a case of two 1,600-reference
nodes, one with an object split and one with a spatial split. On the
frozen RTL it printed::

  FIGURE part_rate_large_pct 51.0
  FIGURE part_rate_large_spatial_pct 54.8
  FIGURE part_rate_large_bound_pct 83.3

so the object split ran at half rate and the spatial split at 65.8% of
what its R beats allow. In the second pass setup read every reference to
convert its split axis, and partition read it again. The reference buffer
has one read port over its two banks, and fetch writes one bank on every
list beat. Once that was removed, three more limits showed: every list
beat in flight held one of fetch's 48 gather entries (R at about 77%),
fetch's window of 64 pending references (R at about 86%), and setup's two
entries for references in flight, which turn over in three cycles.

The fix reads each reference without a triangle once. Fetch, which
converts the split axis of every list beat to choose the gathers, also
finds the side on which partition will place the reference and passes it
with the gather flag. Setup reads and converts only the straddlers, and
sends every record straight to partition instead of through the vertex
buffer. Partition reads each reference once, as soon as its record
arrives, into a queue of 8. Fetch holds no gather entry for the list beats
of an object split, reads a spatial split's list in bursts of 8, and keeps
128 references pending in the second pass. A straddler is read twice
(setup, then partition), which its two gather beats pay for. The
specification's sections Reference records, Bank schedule, Slot credits and
Unit interfaces give the schedule. The reference model is unchanged, since
no result changes. The cycle model covers the binning pass only and is
unchanged.

An earlier attempt, in which setup wrote a copy of each reference back into
the vertex buffer for partition, reached 98.0% on the object split but 88%
to 89% of the bound on the spatial split, where the vertex buffer was 93%
busy. It was dropped.

============================================ ========== ==========
Figure                                       Frozen RTL This change
============================================ ========== ==========
``part_rate_large_pct`` (object split)       51.0       98.5
``part_rate_large_spatial_pct``              54.8       81.5
``part_rate_large_bound_pct``                83.3       83.3
spatial split, share of its bound            65.8%      97.8%
600-reference object node of case mixed      53.8       98.5
synthesized cells                            176,893    184,632
============================================ ========== ==========

Fetch, setup and partition grew by 5,167 cells. The other 2,572 are in
units whose RTL did not change (the AXI engines took 1,544), sized anew by
synthesis once fetch's conversion was no longer its worst path. Fetch
registers the split axis's grid for the pass, which moved its worst path in
synthesis's estimate from -160 ps back to the port paths. The bench's other
figures are unchanged (97.1, 98.7 and 15), every run passes, and coverage
is 99.6% of lines and 99.2% of branches. A queue of 4 in partition would
save 1,870 cells but gave 93.1% of the bound on a spatial node with 8%
straddlers.

Hold buffers
------------

Hold repair added 18,966 buffers at the tree and global route of run 012's
layout. Each endpoint below the 5 ps margin after the tree was sorted by
the clock gate branch of its launch and capture registers (fast corner,
median arrivals in ps):

============================================ ========= ======= ====== ======= =======
Class                                        Endpoints Worst   Launch Capture Buffers
============================================ ========= ======= ====== ======= =======
scan SI, across clock gate branches          7,311     -17.8   203.7  235.3   12,796
scan SI, within one branch                   222       -9.2    203.1  234.8   516
flop to flop, across branches                106       -5.5    202.5  238.4   969
flop to flop, within one branch              2         +1.2    201.4  241.6   43
macro inputs                                 0         +67     -      -       0
ports (slow corner)                          223       -45.1   -      382.0   626
macro read data (slow corner)                145       -24.3   -      388.8   310
============================================ ========= ======= ====== ======= =======

::

  u_partition.vertex2[73] (branch u_partition.u_gate_up) CLK 202.0  QN 231.3
    -> u_partition.g_rec_entry[0].entry[124]/SI (branch g_rec_entry[0].u_entry_gate)
    capture CLK 245.1  uncertainty 8.0  CRPR -10.3  hold 6.4  slack -17.8

Two branches share only the first level of the tree, so the 5% derates act
on 120 to 160 ps of each clock path, while a scan link has only its
clock-to-QN (about 29 ps at FF). The chains were stitched by location
alone, and 13,926 of the 36,398 links crossed branches. On one clock leaf
no link fell below the margin.

The stitch now orders each strip's flops branch by branch (452 links
between branches remain), and after the tree each chain is reordered so
that neighbours share a clock leaf (3,603 links between leaves, from
12,255). Chain membership, balance and the synchronizer rule are unchanged.
On the same netlist and floorplan:

============================================ =========== ===========
Figure                                       Before      After
============================================ =========== ===========
hold buffers, tree and global route          18,966      5,486
setup WNS after global route, SS             +10.5 ps    +13.6 ps
hold WNS after global route, FF              +7.7 ps     +7.5 ps
standard cells at global route               204,293     191,588
global-route wire length                     1,733,834   1,739,689
port register window, global route           12.8 ps     14.4 ps
register skew, global route, SS              31.9 ps     43.7 ps
============================================ =========== ===========

The largest class left is flop to flop across branches (bin gates to the
bin file's read gate, the read gate to the SAH evaluator), about 2,300
buffers, because the tree hangs the gates at 116 to 192 ps with one to four
levels below them. A skew bound of 25 ps in the tree builder made it worse
(8,864 buffers, port window 24.8 ps) and was not kept. Macro read data at
the slow corner takes about 900 buffers, because the macro taps are chosen
at FF. Repair also buffers endpoints that pass the margin (2,000 endpoints
at global route for 226 below it). These remain open.

Global route
------------

With the new RTL the starting utilization in the frozen core is 64.1%,
against 62.4% at the freeze, and the global route no longer ended clean:

============================================ ============ ========= ======================
Layout                                       Edges over   Cells at  Where
                                             capacity     global
                                                          route
============================================ ============ ========= ======================
new RTL, chains by location                  3            221,999   not read
new RTL, chains by branch                    2            201,026   channel 4, logic
channel 1 at 22 um                           2            -         staging pin edge
channel 1 at 26 um                           1            201,667   SAH evaluator logic
channel 1 at 26 um, placement density 0.64   1            -         same route, no effect
channel 1 at 26 um, spreading after repair   0            201,667   -
============================================ ============ ========= ======================

Each edge was one track above the adjusted capacity, with free tracks
left. The router's first pass put most of them at the pin edge of the upper
staging macro, whose column carries about three times the pins of a 256x128
macro, and widening channel 1 from 18 to 26 um (taken from channel 4, now
74.7 um) removed those. The single edge then left lay in the densest logic. The
route stage now pads the cells within 3 um of each such edge, legalizes
them and routes their nets again, and stops only if an edge is still
over. A lower placement density gave the same route and was not kept.

With the stop turned into a warning for one diagnostic run, the layout of
the fourth row routed with no violation (setup +9.8 ps, hold +9.1 ps,
equivalence proved), and with the spreading the route ended clean and
detailed routing had no violation. Both were run at 4 threads on a build
folder of their own. Run 016 is the whole flow and sign-off.
