006 Placement after the area reductions
=======================================

Synthesis and placement of commit 1cfff77 (log-domain SAH scaled by each
axis's grid unit, partition from reference records, ``LANES`` = 1) in a
build folder of its own, 1 minute 24 seconds from RTL to the placed design.

===================== ========== ==========
Unit                  Run 003    Run 006
===================== ========== ==========
u_sah_eval            76,707     46,331
u_partition           60,853     33,871
u_bin_file            29,502     29,611
u_fetch               17,924     17,640
u_setup               10,521     10,946
g_lane                9,914      10,258
total                 232,723    176,893
===================== ========== ==========

Placed timing, slow corner, mode ``func``, with ``scan_en`` free as the
placement stage times it:

::

  setup WNS at slow: -32.4 ps
  setup TNS at slow: -73.5 ps
  -32.4  u_setup.u_grid.grid[52]  -> u_sah_eval.highest_q[0]
  -21.5  u_setup.u_grid.grid[52]  -> u_sah_eval.highest_q[1]
  -15.7  u_setup.u_grid.grid[4]   -> u_setup.scaled_s1[43]

The worst paths now carry the node grid from setup to the axis-scale
registers of the SAH evaluator, which sit far apart. The grid is constant
for a node, so these paths are real single-cycle paths only in the cycle
after the grid is written, and a register stage on the evaluator's side
would remove them.

The block is still at 177,000 cells, twice the plan and above the 110,000
cells that the sign-off machine fits in one level.
