012 Whole sign-off run on the current layout, and the project's checks
=====================================================================

The layout of commit a79f5cd (RTL unchanged since commit 1cfff77, flow
unchanged since commit 77ef53c), built from an empty build folder with
``make ci-flow views``. The flow check passed (setup +6.8 ps at SS, hold
+6.1 ps at FF in both modes, router violations 0) and the final netlist was
proved equal to the RTL (equivalence exit 0), as in run 011: the flow
repeats exactly at its fixed thread count.

Sign-off
--------

``signoff run signoff/sbvh_builder.toml -j 8 --record --out
build/signoff/run012``, 1 hour 26 minutes. Excerpt of the log (report.json
is not committed):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 98 s
  PASS  structure    7 of 7 items passed, 138 s
  PASS  design       14 of 14 items passed, 140 s
  PASS  placement    4 of 4 items passed, 218 s
  PASS  coverage     3 of 3 items passed, 264 s
  PASS  equiv        6 of 6 items passed, 393 s
  PASS  crossings    3 of 3 items passed, 416 s
  PASS  grid         7 of 7 items passed, 737 s
  PASS  gatesim      24 of 24 items passed, 1261 s
  PASS  lvs          7 of 7 items passed, 1540 s
  PASS  mutants      2 of 2 items passed, 1629 s
  PASS  macros       15 of 15 items passed, 1761 s
  PASS  drc          3 of 3 items passed, 1825 s
  PASS  rtl          7 of 7 items passed, 1857 s
  PASS  electrical   13 of 13 items passed, 2180 s
  PASS  parasitics   3 of 3 items passed, 2183 s
  PASS  slack        36 of 36 items passed, 2192 s
  PASS  corners      11 of 11 items passed, 2192 s
  PASS  power        3 of 3 items passed, 2242 s
  PASS  exceptions   3 of 3 items passed, 4134 s
  PASS  constrained  19 of 19 items passed, 4135 s
  PASS  clocks       10 of 10 items passed, 4135 s
  PASS  sdc          22 of 22 items passed, 4136 s
  PASS  ir           2 of 2 items passed, 4441 s
  PASS  routing      6 of 6 items passed, 5178 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sbvh_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from report.json, against run 010 (the layout before the input
port nets were kept from repair):

=================================== ================ ================
Figure                              Run 010          Run 012
=================================== ================ ================
setup slack, func, SS               +10.7 ps         +8.4 ps
hold slack, FF (both modes)         +6.1 ps          +6.0 ps
placed cells                        205,969          205,586
cell area                           30,568 um2       30,521 um2
die                                 316.76 x 211.14  316.76 x 211.14
                                    um, 66,882 um2   um, 66,882 um2
utilization (cells and macros)      not read         70.8%
power, workload run, TT             110.2 mW         110.0 mW
IR drop (VSS, worst)                1.17%            1.17% (8.16 mV)
clock skew                          26.4 ps          24.4 ps
port registers, func, SS            10.0 ps          7.5 ps (45 allowed)
clock slew                          not read         29.6 ps (60 allowed)
line and branch coverage            99.6%, 99.2%     99.6%, 99.2%
mutants, all and control            93.3%, 95%       93.3%, 95%
rtl points on random cycles         14 of 113,536    11 of 113,536
DRC stock markers, not judged       99,326           99,437
=================================== ================ ================

The worst setup path runs from ``m_axi_arready`` to
``u_axi_rd.u_ar.hold_data[31]``: the port net now reaches its logic only
through the port buffer. The worst hold path is a scan-in pin in
``u_sah_eval`` at FF.

Notes that the run printed and that limit what it shows:

- DRC ran the deck on 141 of the die's 704 windows; 99,437 markers lie in
  14 rules that stock blocks break too and were not judged.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; the macros are black boxes.
- rtl and equiv compare only with ``scan_en`` = 0; 11 of 113,536 rtl
  compare points (in ``u_setup``) rest on 20,000 random cycles.
- Every path through a macro, the macros' power and so the IR drop are
  estimates from their typical-only views; one set of RC rules serves
  both corners.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- Mutants 24, 27 and 108 survive; each is masked by a clear that the
  design applies anyway.
- ``por_n`` and ``rst_n`` are timed by ``set_max_delay`` alone.

The project's checks
--------------------

``make checks`` on the same final layout, then ``make checks-bad``:

::

  RESET CHECK PASS        four states, 300 idle cycles after reset with 0
                          unknown values, two builder resets, result beats
                          match the case
  SCAN CHECK PASS         37,082 scan flops on 16 chains of 2,317 to 2,318;
                          two flushes and a random pattern, 0 wrong bits
  SLVT CHECK PASS         12.9% SLVT of 205,586 logic cells (at most 25%)
  layout report, SS       utilization 70.5%, cell density 61.6%;
                          insertion 330.2 to 355.5 ps, register skew
                          25.3 ps; port registers -7.8 to +4.7 ps from
                          the mean
  layout report, FF       insertion 194.4 to 216.9 ps, register skew
                          22.5 ps; port registers -5.5 to +4.2 ps

  bad input: reset check failed as it must: RESET CHECK FAIL: simulator exit 1
  bad input: scan check failed as it must: SCAN CHECK FAIL: simulator exit 1
  bad input: slvt check failed as it must: SLVT CHECK FAIL: SLVT is 100.0% of the cells, above 25%
  bad input: clock check failed as it must: LAYOUT REPORT FAIL: .../no_clock.sdc defines no clock

On the bad inputs the reset check saw 310 unknown output values after
reset (``res_valid`` reset to x), and the scan check 5,812 wrong bits on
chain 11 (the SE pin of its first flop tied low). The layout report's
utilization (70.5%) leaves out the 574,364 cells without signal pins
(taps and fill among them); sign-off's 70.8% counts by its own rule, and
the difference of 0.3 points was not traced further.

The pictures ``doc/layout.png`` and ``doc/congestion.png`` were drawn from
this layout with ``make pictures``.
