007 Global-route overflow and the first layout to the end
=========================================================

On the netlist of run 006 the flow stopped at global route:

::

  [INFO GRT-9010] 59 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
  [ERROR FLW-0050] global route overflows on 46 gcell edges

43 of the 46 edges lay at x 190 to 218 um, y 86 to 107 um, between the
mouths of channels 4 and 5, just above the macro tops, where M2 and M4 are
obstructed. Two causes met there:

* The core is 312 um wide and the macro row 236 um, so a pocket of 77 x 84
  um stood east of the 256x32 column. It filled with 29,635 cells (fetch,
  partition and buffers), and 510 nets from it crossed the column east-west,
  where only M6 runs.
* The vertex buffer's two banks share each 128-bit slice's write data and
  read multiplexer, and the row puts the two banks' copies of a slice in
  channel mouths 45 um apart, so each slice runs as a bus of about 256 wires
  along the top of the row.

The spare width now goes into the channel between the two vertex banks: bank
1 and the 256x32 column move east, the column ends the row at the core's east
edge, and the widened channel (89 um) holds the vertex buffer's multiplexers
and the logic beside them at macro height, where M2 to M7 are free. Each
trial went from the same netlist to global route:

=========================================================== ========= ========
Trial                                                       Overflow  Setup SS
=========================================================== ========= ========
none (run 006 repeated)                                     46        +10.5
50% band over the row's top, dropped after global placement 173       +11.4
whole row moved to the east edge                            58        +5.0
spare width into the channel east of the vertex macros      5         +13.6
the same, with 12 um strips clear in front of the pins      1         +11.4
spare width between the two vertex banks (kept)             0         -1.4
=========================================================== ========= ========

The flow then ran to the end from the floorplan in 7 minutes 39 seconds on 8
threads (functional mode, ``scan_en`` held at 0, ps):

=============== ======== ======== ======== ======== ========= ======= =========
Stage           Setup SS Setup FF Hold SS  Hold FF  Cells     SLVT    Skew SS
=============== ======== ======== ======== ======== ========= ======= =========
clock tree      -3.3     +112.9   +14.8    +5.8     210,546   9.9%    43.0
global route    -1.4     +114.7   +18.2    +8.1     213,988   13.4%   45.8
routed          +3.2     +119.1   +16.1    +5.4     213,988   13.4%   38.9
final           +3.2     +120.3   +16.1    +4.1     213,988   13.4%   38.9
=============== ======== ======== ======== ======== ========= ======= =========

Global route has no edge over capacity, the router reports 0 violations,
the ECO stage found nothing to repair, and the final netlist is proved equal
to the RTL (exit 0, 50 s). Port registers lie within 12.3 ps of the mean
clock arrival at SS. The cost of the new floorplan is 24,612 hold buffers at
the clock tree against 15,499 before, mostly on scan shift paths, which is
not yet understood, and setup margin is thin (+3.2 ps, bin file to the SAH
evaluator).

The flow's own check (``make flow-check``) reads the final reports and fails
on negative slack, router violations, unrouted nets, unconstrained
endpoints, constraints that match nothing, illegal macros, illegal placement
and unconnected supplies, unless ``signoff/pending`` lists them. It was seen
to fail on a copy of the reports with a setup slack of -2.4 ps and two router
violations, and on a constraint file with a misspelt port.
