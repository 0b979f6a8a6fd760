030 Release 1.3: the new base layout signed off
===============================================

Run 030 is ``make signoff`` on a clean checkout of commit 51bf758, made
beside the locked files so that the lock was checked. It rebuilt the block
from the RTL to GDS and every hand-off view, ran the whole sign-off
configuration (``signoff/sbvh_builder.toml``) with ``--record`` at 8 cores,
and then ``make checks``. It took 1 hour 43 minutes and ended with exit 0.
Run 031 was ``make release`` on that build; the machine was shut down
before it ended, and the build went with it. Run 032 is ``make signoff``
again, on a clean checkout of the same commit on a new machine, and run 033
is ``make release`` on run 032's build. Their lines are at the end.

The layout is run 028's with spares: the final DEF of the clean checkout
was byte for byte the one that run 028 built in the project's own folder
(sha256 fe65f782...), so the trial figures of runs 028 and 029 hold for the
release.

The sign-off lines
------------------

The whole run passed every check that applies, with ``signoff/pending``
empty. The lines, with the notes that say what was left out or estimated::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  design       14 of 14 items passed, 54 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 89 s
  PASS  structure    7 of 7 items passed, 125 s
  PASS  grid         7 of 7 items passed, 217 s
  PASS  coverage     3 of 3 items passed, 239 s
  PASS  equiv        6 of 6 items passed, 383 s
          note: compared only with scan_en = 0
  PASS  crossings    6 of 6 items passed, 819 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
  PASS  gatesim      24 of 24 items passed, 1388 s
  PASS  placement    4 of 4 items passed, 1430 s
  PASS  rtl          7 of 7 items passed, 1725 s
          note: not a full proof: 124 of 120064 compare points rest on 20000 random cycles (u_sah_eval.count_q[100], u_sah_eval.count_q[101], u_sah_eval.count_q[102] and 121 more)
  PASS  mutants      2 of 2 items passed, 1836 s
          note: survivor 24 (all): rtl/ref_buffer.sv:93: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_ref_buffer.rd_data_valid (Yosys's $mux, pin B, bit 0 of 2)
          note: survivor 27 (all): rtl/sbvh_builder.sv:119: rst_vertex_buffer stuck at 0
          note: survivor 109 (control): rtl/setup.sv:450: u_setup.conv_axis[1] stuck at 0 in 'end else if (conv_valid) begin', in the logic of u_setup.conv_axis (Yosys's $mux, pin A, bit 1 of 2)
  PASS  drc          3 of 3 items passed, 2000 s
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
          note: 98529 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  electrical   13 of 13 items passed, 2097 s
  PASS  parasitics   3 of 3 items passed, 2100 s
  PASS  slack        36 of 36 items passed, 2123 s
          note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 2123 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  lvs          7 of 7 items passed, 2196 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  power        3 of 3 items passed, 2422 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  macros       15 of 15 items passed, 4496 s
  PASS  exceptions   3 of 3 items passed, 4665 s
  PASS  constrained  19 of 19 items passed, 4667 s
          note: timed by set_max_delay alone, with no port budget: por_n, rst_n
  PASS  clocks       10 of 10 items passed, 4667 s
  PASS  sdc          22 of 22 items passed, 4668 s
  PASS  ir           2 of 2 items passed, 4792 s
  PASS  routing      6 of 6 items passed, 5607 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_bin_rate_pct=97.1 bench_part_rate_pct=98.7 bench_decision_latency_cycles=15 bench_part_rate_large_pct=98.5 bench_part_rate_large_spatial_pct=81.5 bench_part_rate_large_bound_pct=83.3 synth_cells=1.7143e+05 die_area_um2=66882 core_area_um2=64620 cell_area_um2=29425 wire_length_um=1.3131e+06 power_mw=73.503 period_ns=0.9 setup_slack_ns=0.00966 hold_slack_ns=0.004448 timed_endpoints=2.0294e+05 exceptions=7 excepted_endpoints=40 max_delays_ns=0.9
  SIGNOFF PASS sbvh_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare cells needed no entry in any check: structure, equivalence and
the RTL comparison took their 540 cells and 90 flops as they are, and
electrical found nothing at them. Shift mode now times 202,940 endpoints
against release 1.2's 162,816, because ``scan_en`` is free there, and the
exceptions fell from 8 to 7 with its case analysis gone.

The project's checks
--------------------

``make checks`` on the same layout passed every check, and each failed on
its bad input::

  RESET CHECK PASS
  scan trace: 39254 scan flops, and 90 spare flops that join no chain
  scan trace: 39254 of 39254 scan flops on 16 chains of 2453 to 2454
  SCAN CHECK PASS
  SLVT CHECK PASS: 7.9% SLVT, at most 25%
  layout report: register skew 52.4 ps (5.8% of the period)
  layout report: widest port register offset 16.9 ps (1.9% of the period)
  spare check: 45 groups, 540 spares
  spare check: area 540 spares of 184345 standard cells, 76.1 of 29425.4 um2 (0.26%), 620722 fill, tap and decap cells left out
  SPARE CHECK PASS
  VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top is within 18 ps of sign-off's at SS and FF, outputs also within the reference register's clock spread below it
  bad input: reset check failed as it must: RESET CHECK FAIL: simulator exit 1
  bad input: scan check failed as it must: SCAN CHECK FAIL: simulator exit 1
  bad input: slvt check failed as it must: SLVT CHECK FAIL: SLVT is 100.0% of the cells, above 25%
  bad input: clock check failed as it must: LAYOUT REPORT FAIL: /work/r13/build/checks/bad/inputs/no_clock.sdc defines no clock
  bad input: spares check failed as it must: SPARE CHECK FAIL: distance tie 148.8 um against 40 um, from u_sah_eval.g_cost_type\[1\].g_cost_plane\[5\].u_cost._217_ at (251.6, 208.8) um to spare_g21_tie
  bad input: views check failed as it must: VIEWS CHECK FAIL: 3 problems, tolerance 18 ps (outputs also the reference register's clock spread below)

Against release 1.2
-------------------

=============================== ================= =================
Figure                          release 1.2 (026) release 1.3 (030)
=============================== ================= =================
synthesized cells               171,427           171,427
placed cells                    183,400           184,345
standard-cell area              29,321 um2        29,425 um2
setup slack, func, SS           +26.7 ps          +9.7 ps
hold slack, FF                  +5.1 ps           +4.4 ps
shift mode setup, SS            +810.7 ps         +799.9 ps
hold buffers                    3,315             3,819
clock skew, sign-off            33.5 ps           49.0 ps
port register offset, sign-off  15.2 ps           25.1 ps
SLVT share                      11.7%             7.9%
power at the workload           72.90 mW          73.50 mW
IR drop                         0.80%             0.88%
wire length                     1.351 m           1.313 m
=============================== ================= =================

The setup slack, hold buffers, skew and port offset are those of a new
placement and tree. The worst setup path runs from ``m_axi_awready`` into
``u_axi_wr.u_aw.out_data[38]`` through three hold buffers (``hold18835``,
``hold21232``, ``hold21233``, 74 ps together), which hold repair put on the
ready input's path against its 0 ps minimum input delay. Run 028's layout
of the same RTL without spares read +26.2 ps and 4,080 hold buffers, so
neither figure is a cost of the spares' cells. The power rose by 0.60 mW,
of which the clock tree took 0.94 mW more (8.64 against 7.7 mW), with 90
more flops on it, and the cells' leakage 0.07 mW less.

Not run or not judged
---------------------

The scan enable report (``make scan-enable-report``) is not part of ``make
checks``. Its figures in run 029 come from the same layout. The idle power
estimate was not run again. No metal-only change was tried on the spares.

Run 031, cut off
----------------

Run 031 was ``make release`` on run 030's build, from the same checkout
moved to commit eeed957, which holds run 030's ``runs/signoff.csv``. Every
check up to and including ``ir`` had passed when the machine was shut down
during the routing check, more than an hour in. It gave no verdict, and the
build, its log and its output folder were lost with the machine, so no
figure is taken from it.

Run 032, the build again
------------------------

Run 032 is ``make signoff`` on a clean checkout of commit 51bf758 on the new
machine, beside the locked files, with the same command and 8 cores as run
030. It took 1 hour 25 minutes, with a peak of 20.9 GB, and ended with exit
0. The final DEF is run 030's byte for byte (sha256 fe65f782...), and the
figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed
ones of run 030, so the file was not changed. The sign-off ended::

  PASS  equiv        6 of 6 items passed, 354 s
  PASS  rtl          7 of 7 items passed, 1479 s
          note: not a full proof: 124 of 120064 compare points rest on 20000 random cycles (u_sah_eval.count_q[100], u_sah_eval.count_q[101], u_sah_eval.count_q[102] and 121 more)
  PASS  mutants      2 of 2 items passed, 1633 s
  PASS  drc          3 of 3 items passed, 1761 s
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 1893 s
  PASS  exceptions   3 of 3 items passed, 3740 s
  PASS  ir           2 of 2 items passed, 3827 s
  PASS  routing      6 of 6 items passed, 4564 s
  figures: bench_bin_rate_pct=97.1 bench_part_rate_pct=98.7 bench_decision_latency_cycles=15 bench_part_rate_large_pct=98.5 bench_part_rate_large_spatial_pct=81.5 bench_part_rate_large_bound_pct=83.3 synth_cells=1.7143e+05 die_area_um2=66882 core_area_um2=64620 cell_area_um2=29425 wire_length_um=1.3131e+06 power_mw=73.503 period_ns=0.9 setup_slack_ns=0.00966 hold_slack_ns=0.004448 timed_endpoints=2.0294e+05 exceptions=7 excepted_endpoints=40 max_delays_ns=0.9
  SIGNOFF PASS sbvh_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks' lines and notes are those of run 030 above, with the
times of this machine. ``make checks`` then printed the same lines as in
run 030: the reset and scan checks passed (39,254 scan flops on 16 chains,
90 spare flops on none), SLVT 7.9%, register skew 52.4 ps and port register
offset 16.9 ps in the layout report at SS, 45 groups and 540 spares with
33.0 um at worst, the views check passed, and each check failed on its bad
input.

Run 033, the release sign-off
-----------------------------

Run 033 is ``make release`` on run 032's build, from the same checkout moved
to commit abb1136, whose ``runs/signoff.csv`` is run 030's record.
It took 1 hour 27 minutes, with a peak of 19.3 GB, and ended with exit 0.
With ``--release`` the record check compared the run's figures with the
committed ones, and nothing was open::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  bench        15 of 15 items passed, 83 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 118 s
  PASS  design       14 of 14 items passed, 136 s
  PASS  grid         7 of 7 items passed, 217 s
  PASS  coverage     3 of 3 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 368 s
  PASS  gatesim      24 of 24 items passed, 1395 s
  PASS  placement    4 of 4 items passed, 1525 s
  PASS  lvs          7 of 7 items passed, 1607 s
  PASS  rtl          7 of 7 items passed, 1792 s
  PASS  crossings    6 of 6 items passed, 1832 s
  PASS  mutants      2 of 2 items passed, 1880 s
  PASS  drc          3 of 3 items passed, 1894 s
  PASS  power        3 of 3 items passed, 2242 s
  PASS  macros       15 of 15 items passed, 2244 s
  PASS  electrical   13 of 13 items passed, 2270 s
  PASS  parasitics   3 of 3 items passed, 2274 s
  PASS  slack        36 of 36 items passed, 2282 s
  PASS  corners      11 of 11 items passed, 2282 s
  PASS  ir           2 of 2 items passed, 4362 s
  PASS  exceptions   3 of 3 items passed, 4393 s
  PASS  constrained  19 of 19 items passed, 4395 s
  PASS  clocks       10 of 10 items passed, 4395 s
  PASS  sdc          22 of 22 items passed, 4396 s
  PASS  routing      6 of 6 items passed, 5198 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are those of run 032, and its figures line is run 032's.
