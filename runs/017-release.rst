017 and 018 Release 1.0
=======================

Release 1.0 is commit 782d221, which adds the hand-off views and their
check to the signed-off design of run 016 and changes nothing that the
layout is built from. Both runs started from a clean clone of it beside the
project's own checkout, with ``build/`` linked to an empty folder.

Run 017: make signoff
---------------------

``make signoff`` rebuilt synthesis, the layout through the ECO and final
stages, and every view, ran ``signoff run signoff/sbvh_builder.toml -j 8
--record`` and then the project's checks, in 1 hour 37 minutes with a peak
of 19 GB. The flow check passed and the final netlist was proved equal to
the RTL::

  ok       slack          WNS in ps: setup_slow 11.3, hold_slow 26.2, setup_fast 132.3, hold_fast 8.6, ...
  ok       router_drc     0 violations in 5_4_eco_drc.rpt
  flow check: passed

The sign-off run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1536 s
  PASS  slack        36 of 36 items passed, 2139 s
  PASS  routing      6 of 6 items passed, 5286 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals run 016's, apart from the bench's own
simulation time, and the final DEF and both timing models are the same
files byte for byte, so ``runs/signoff.csv`` did not change. The lock check
ran here, since the clone lies beside the locked copy, and passed.

The project's checks::

  RESET CHECK PASS
  scan trace: 39254 of 39254 scan flops on 16 chains of 2453 to 2454
  SCAN CHECK PASS
  SLVT CHECK PASS: 12.4% SLVT, at most 25%
  layout report: widest port register offset 10.6 ps (1.2% of the period)
  views lef: obstructions M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 20
  views timing: slow setup: 910 ports compared, largest difference -35.7 ps at m_axi_araddr[11] (model 126.7, sign-off 162.4); worst port slack in the top 12.8 ps
  views timing: fast hold: 910 ports compared, largest difference -19.8 ps at m_axi_wdata[33] (model 58.4, sign-off 78.2); worst port slack in the top 13.5 ps
  VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top is within 18 ps of sign-off's at SS and FF, outputs also within the reference register's clock spread below it
  bad input: views check failed as it must: VIEWS CHECK FAIL: 3 problems, tolerance 18 ps (outputs also the reference register's clock spread below)

The other four checks failed on their bad inputs as well.

The views check
---------------

The first comparisons of the models with sign-off, on run 016's layout,
put the chip's registers at sign-off's mean arrival with the 5% derates,
and failed by up to 35 ps. The flat paths showed three causes. A budget's
launch uses the reference register's late arrival and its capture the early
one, and the first try had the outputs' capture on the late one. The spread
between early and late at SS is 53 ps, not the 10% that the derates give,
because the early and late pin capacitances differ too. And the arrival has
to count from the driver of ``core_clk``, as the budgets do, while the
model is written without it. Each views session now writes the reference
register's early and late arrival with the driver in place, and the small
top launches and captures on them.

After that the inputs agree within 11 ps at both corners, and the outputs
read 12 to 36 ps less slack than sign-off. A flat report of
``m_axi_araddr[11]`` shows why: sign-off credits 30 ps of clock
reconvergence pessimism for the tree that the output register shares with
the reference register, which no chip register shares. The check therefore
allows an output to lie lower by the reference register's early-to-late
spread, and holds every port to 18 ps (2% of the period) otherwise.

========================================= ============= =============
Difference, model less sign-off           SS            FF
========================================= ============= =============
inputs, setup                             -7.7 to +10.5 -6.1 to +9.2
inputs, hold                              -7.4 to +11.4 -7.5 to +7.7
outputs, setup                            -35.7 to -21.5 -20.8 to -12.3
outputs, hold                             -33.5 to -24.4 -19.8 to -14.4
========================================= ============= =============

Run 018: the release sign-off
-----------------------------

``make release`` ran ``signoff run signoff/sbvh_builder.toml -j 8
--release`` on run 017's build, with its own output folder, in 1 hour 38
minutes with a peak of 20 GB::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  bench        15 of 15 items passed, 103 s
  PASS  mutants      2 of 2 items passed, 1743 s
  PASS  drc          3 of 3 items passed, 2076 s
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 2628 s
  PASS  routing      6 of 6 items passed, 5885 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing left out, and every
figure equals run 017's apart from the bench's simulation time. The record
check, which run 017 could not judge because it wrote the record, passed
here against ``runs/signoff.csv``.

What neither run shows is listed in the README: DRC on 141 of 704 windows,
LVS of metal only, 106 RTL compare points on random cycles, typical-only
macro views, no glitch power, one RC rule set, the three surviving mutants
and the decision-bound assertion from an all-ones start. The views check
does not compare the reset, clock and scan ports, and reads the models at
R0 only.
