016 Whole sign-off run from a clean checkout
============================================

``make signoff`` on a fresh clone of commit ad8e8e2 (RTL of c315d07, flow
of ad8e8e2), with ``build/`` linked to an empty folder: synthesis through
the ECO and final stages, the views, the whole ``signoff run
signoff/sbvh_builder.toml -j 8 --record`` and the project's own checks, in
1 hour 36 minutes. The flow check passed (setup +11.3 ps, hold +8.6 ps,
0 router violations), the global route ended with no edge over its
adjusted capacity after spreading 195 cells around one, and the final
netlist was proved equal to the RTL.

::

  PASS  size         2 of 2 items passed, 51 s
  PASS  bench        15 of 15 items passed, 90 s
  PASS  mutants      2 of 2 items passed, 1608 s
          note: survivor 24 (all): rtl/ref_buffer.sv:90: bit 0 of a constant inverted in 'if (rst) begin' ...
          note: survivor 27 (all): rtl/sbvh_builder.sv:119: rst_vertex_buffer stuck at 0
          note: survivor 109 (control): rtl/setup.sv:450: u_setup.conv_axis[1] stuck at 0 ...
  PASS  slack        36 of 36 items passed, 2218 s
  PASS  routing      6 of 6 items passed, 5279 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own
folder, because the locked copy is not beside it. It passed in the
project's checkout on the same files (``signoff run --only
lock,design,bench``: ``PASS lock 2 of 2 items passed``).

The project's checks on that layout::

  RESET CHECK PASS
  scan trace: 39254 of 39254 scan flops on 16 chains of 2453 to 2454
  SCAN CHECK PASS
  SLVT CHECK PASS: 12.4% SLVT, at most 25%
  layout report: insertion delay 342.2 ps min, 356.9 ps mean, 372.1 ps max
  layout report: register skew 29.9 ps (3.3% of the period)
  layout report: widest port register offset 10.6 ps (1.2% of the period)

and each failed on its bad input (``make checks-bad``).

========================================= ============ ============
Figure                                    Run 012      Run 016
========================================= ============ ============
synthesized cells                         176,881      184,620
placed cells                              205,586      201,727
hold buffers in the final layout          20,259       6,931
cell area                                 30,521 um2   30,838 um2
setup slack, sign-off                     +8.4 ps      +13.9 ps
hold slack, sign-off (FF)                 +6.0 ps      +8.0 ps
port registers against the mean           7.5 ps       10.0 ps
clock skew, sign-off                      24.4 ps      30.3 ps
power, workload run                       110.0 mW     111.8 mW
IR drop                                   1.17%        1.16%
``part_rate_large_pct``                   51.0         98.5
spatial split, share of its bound         65.8%        97.8%
========================================= ============ ============

What the run did not show: DRC ran the deck on 141 of the 704 windows, and
99,286 markers in 14 rules that stock blocks break too were not judged.
LVS traced metal only, since the kit has no LVS deck. The RTL comparison
holds ``scan_en`` at 0 and rests 106 of 120,052 compare points on 20,000
random cycles (in the SAH evaluator's count registers), against 11 in run
012. Macro timing and power rest on typical-only views. The three mutant
survivors are the same mutants as in run 012 (108 is now numbered 109).
