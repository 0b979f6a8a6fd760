001 First synthesis at full size
================================

The whole RTL was synthesized at the slow corner, 900 ps, LVT with
registers kept, at the planned ``LANES`` = 4, from the working tree that
became commit 8613240.

=================== ========== =========== ===============
Unit                Cells      Plan        Ratio
=================== ========== =========== ===============
u_sah_eval          75,886     18,000      4.2
u_partition         62,355     12,000      5.2
u_bin_file          50,802     42,000      1.2
g_lane (4 lanes)    41,017     20,000      2.1
u_fetch             17,746     4,000       4.4
u_setup             12,702     10,000      1.3
u_plane_dispatch    9,758      3,000       3.3
other units         23,671     12,000      2.0
total               293,937    124,000     2.4
=================== ========== =========== ===============

The plan's estimates were low by a factor of 2.4. The SAH evaluator holds
28 area units and 14 cost units with 6 by 6 and 8 by 8 multiplies, about
1,350 and 1,240 cells each, because the 16-cycle decision bound makes it
take one axis per cycle. Partition converts every reference and triangle
with 15 grid converters and carries the 256-bit reference and the 288-bit
triangle through ten stages. Fetch keeps a 48-entry gather index queue,
which in-order responses at 40 cycles of latency need.

Decisions:

* ``LANES`` = 1, the nearest to 85,000. It gives 232,723 cells (run 003),
  still far above 85,000 and above the 110,000 cells that the sign-off
  machine fits in one level. No function is cut.
* The SAH arithmetic moves to a log domain (8 steps per octave, table
  lookups for the log and the log-add), so an area unit becomes a few
  hundred cells. This changes the specification and the model.
* Setup writes a converted record of each reference into the vertex buffer,
  so partition needs no grid converter and carries no FP32 triangle.

Both reductions are in progress on their own branches and are not in this
run's figures.
