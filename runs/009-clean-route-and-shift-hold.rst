009 Clean global route and hold in scan shift
=============================================

Run 007's floorplan routed, but its widened channel gave 24,612 hold
buffers at the clock tree, and run 008 found hold misses in scan shift. This
run keeps the spare width between the two vertex banks, widens channel 1
(staging to reference macros) from 12 to 18 um, where the staging macros'
dense pins were the next tightest spot, and adds hold timing in scan shift
to the flow. The functional constraints false-path ``scan_in``, so the flow
now lifts that false path and frees ``scan_en`` while it repairs hold after
the clock tree and in the ECO stage. This cost 678 hold buffers at the tree
and 884 in the ECO.

============================== ============ ============
Figure                         Run 006      Run 009
============================== ============ ============
global-route overflow          46 edges     0
setup at global route, SS      +10.5 ps     +13.7 ps
cells at global route          206,180      202,728
wire length                    1,762,613 um 1,731,215 um
hold buffers at the tree       15,499       13,609
============================== ============ ============

=============== ======== ======== ======== ======== ========= ======= ===========
Stage           Setup SS Setup FF Hold SS  Hold FF  Cells     SLVT    Skew SS/FF
=============== ======== ======== ======== ======== ========= ======= ===========
clock tree      +2.2     +119.4   +13.6    +5.7     199,979   10.8%   29.1 / 33.1
global route    +13.7    +130.3   +15.3    +7.7     202,728   9.7%    43.7 / 43.9
routed          +11.6    +130.4   +13.4    +5.4     202,728   9.7%    30.0 / 28.2
final, ECO      +11.5    +129.1   +19.0    +7.7     203,612   9.7%    30.0 / 28.2
=============== ======== ======== ======== ======== ========= ======= ===========

Hold in scan shift at the end is +7.7 ps. Insertion delay is 335 ps at SS
and 200 ps at FF, and port registers lie within 10.8 ps (SS) and 11.3 ps
(FF) of the mean arrival. The router reports 0 violations, the flow check
passes, and the final netlist is proved equal to the RTL (exit 0). The run
took 7 minutes 6 seconds from the floorplan on 8 threads.

``signoff run --only slack`` on this layout:

::

  PASS  slack        36 of 36 items passed, 1600 s
        note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  figures: period_ns=0.9 setup_slack_ns=0.016039 hold_slack_ns=0.007291

Not run on this layout: the rest of the sign-off configuration (a whole run
needs more memory than the machine has at this size, by the machine notes),
KLayout DRC and LVS, and the sign-off IR check. The flow's own IR report,
fed at its default points, shows a worst drop of 96 mV, which is not the
sign-off figure. The hold-buffer count moves between 13,000 and 25,000 with
the floorplan, for reasons not yet understood beyond the scan shift paths.
