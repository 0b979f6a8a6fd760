003 First placement at full size
================================

Synthesis, floorplan and placement of commit e773764's RTL at ``LANES`` = 1
took about two minutes on 8 threads.

The netlist has 232,723 cells (41,273 registers), 31,935 um2 of cells and
15,050 um2 of macros. At 62% starting utilization the core is 337.18 x
223.56 um and the die 341.50 x 227.88 um, against the plan's 270 x 180 um,
which assumed half the cell area.

Placed timing, slow corner, mode ``func``:

::

  setup WNS at slow: -44.3 ps
  setup TNS at slow: -1293.9 ps
  -44.3  u_partition.vertex0[57]   -> u_partition.vertex1[0][1][8]
  -42.8  u_setup.u_grid.low_q4[5]  -> u_setup.u_grid.grid[52]
  -20.3  u_sah_eval...u_right_area.shift_q[0] -> ...u_right_area.area[4]
  -15.8  u_bin_file.bin_axis[305]  -> u_sah_eval.left_count_q[223]
  -15.0  u_plane_dispatch.lane_in[181] -> g_lane[0].u_lane.u_segment.edge_q1[117]
  standard cells: 244868, SLVT 38311 (15.6%), scan flops 41273
  scan_en tree: 8 levels of buffers, widest net 55 pins

The worst path, -44.3 ps, is within 5% of the period. The two worst are
a grid conversion in partition and the grid computation in setup, both
single stages of a subtract and a saturation.

The plan's second macro arrangement was placed from the same netlist:

========================================= ======== ========= ==================
Arrangement                               WNS ps   TNS ps    Trial GR overflow
========================================= ======== ========= ==================
south row, staging column at the west end -44.3    -1,294    0
staging pair in the north-west corner     -64.7    -12,678   45
========================================= ======== ========= ==================

The south row is kept. In the north-west arrangement the staging macros
sit in the logic band and push fetch and the SAH evaluator apart. The
stacked staging column (93.6 um) does not fit above the 84 um row in this
die, so that arrangement puts the two staging macros side by side.

The floorplan and scan check passes on the placed design. It was seen to
fail (exit 1, ``MISS macro_orientation``) on a DEF with one reference
macro rotated.
