023 and 024 Release 1.1
=======================

Release 1.1 is commit c7dd4a2: the SRAM macros and the register groups
clocked through clock gates (runs 019 to 021), hold repair kept to the
endpoints that miss its margin (run 022), and the idle power estimate.
Both runs started from a clean clone of it beside the project's own
checkout, with ``build/`` linked to an empty folder.

Run 023: make signoff
---------------------

``make signoff`` rebuilt synthesis, the layout through the ECO and final
stages, and every view, ran ``signoff run signoff/sbvh_builder.toml -j 8
--record`` and then the project's checks, in 1 hour 45 minutes with a peak
of 19.6 GB. Synthesis put 657 clock gates over 9,256 register bits (its
log line is quoted in ``tools/README.rst``). The flow check passed and the
final netlist was proved equal to the RTL (the equivalence tool's exit 0)::

  ok       slack          WNS in ps: setup_slow 21.8, hold_slow 10.6, setup_fast 134.4, hold_fast 6.1, shift_hold_slow 10.6, shift_hold_fast 5.6
  ok       router_drc     0 violations in 5_4_eco_drc.rpt
  flow check: passed

The sign-off run::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 1771 s
  PASS  power        3 of 3 items passed, 2113 s
  PASS  slack        36 of 36 items passed, 2012 s
  PASS  ir           2 of 2 items passed, 5069 s
  PASS  routing      6 of 6 items passed, 5822 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with these figures from its ``report.json``::

  "power_mw": 72.89601190612781,
  "setup_slack_ns": 0.026744,  "hold_slack_ns": 0.005079,
  "clock_skew_ns": 0.033523,   "port_skew_ns": 0.01515486821725176,
  "ir_drop_mv": 5.605,         "ir_drop_pct": 0.8007,
  "synth_cells": 171857,       "placed_cells": 183396,

The goals check now holds ``power_mw`` at most 90, and it passed with
``signoff/pending`` empty. ``runs/signoff.csv`` was rewritten by
``--record``. The lock check ran, since the clone lies beside the locked
copy, and passed. The mutants check kept the survivors of release 1.0
(24, 27 and 109) and no other.

The project's checks::

  RESET CHECK PASS
  scan trace: 39254 of 39254 scan flops on 16 chains of 2453 to 2454
  SCAN CHECK PASS
  SLVT CHECK PASS: 11.7% SLVT, at most 25%
  layout report: register skew 35.8 ps (4.0% of the period)          (SS)
  layout report: widest port register offset 16.9 ps (1.9% of the period)  (SS)
  layout report: register skew 23.7 ps (2.6% of the period)          (FF)
  layout report: widest port register offset 9.3 ps (1.0% of the period)   (FF)
  views timing: slow setup: 910 ports compared, largest difference -42.3 ps at m_axi_araddr[33] (model 96.6, sign-off 138.9); worst port slack in the top 23.1 ps
  views timing: fast hold: 910 ports compared, largest difference -18.2 ps at m_axi_wdata[88] (model 48.4, sign-off 66.6); worst port slack in the top 6.5 ps
  VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top is within 18 ps of sign-off's at SS and FF, outputs also within the reference register's clock spread below it
  bad input: views check failed as it must: VIEWS CHECK FAIL: 3 problems, tolerance 18 ps (outputs also the reference register's clock spread below)

The other four checks failed on their bad inputs as well.

Power against release 1.0
-------------------------

``scripts/power_breakdown.py`` took run 023's sign-off folder and final
netlist apart as run 019 did for run 017. Every figure that holds the
macros' Liberty power is an estimate (run 019).

=============================== ============ ============
Group, mW                       run 017      run 023
=============================== ============ ============
total per copy (goal 90)        111.75       72.90
total for four copies           447.0        291.6
macro: Liberty power and        62.20        37.82
2 mW a macro                    (38.20 +     (13.82 +
                                24.00)       24.00)
sequential                      25.46        14.47
clock tree and clock gates      11.07        7.71
combinational                   13.02        12.91
internal, cells only            68.21        32.29
switching, cells only           17.50        14.61
leakage, cells only             2.04         2.00
=============================== ============ ============

By unit, with each macro at its Liberty power alone and the top-level
cells in rows of their own:

=============================== ============ ============
Unit, mW                        run 017      run 023
=============================== ============ ============
vertex buffer                   19.93        6.87
reference buffer                13.47        6.42
staging buffer                  6.84         2.09
fetch                           6.41         2.86
setup                           4.45         4.19
partition                       3.95         4.00
lane                            3.18         3.19
bin file                        2.90         2.92
read engine                     3.05         1.88
write engine                    3.08         1.18
plane dispatcher                0.79         0.81
node control                    1.77         0.08
command interface               1.39         0.21
clock tree from ``core_clk``    8.31         4.00
clock tree behind gates         2.69         3.10
repair buffers                  3.79         3.40
hold buffers                    0.52         0.61
others, each under 0.6          1.23         1.09
sum of the cells                87.75        48.90
added for the macros            24.00        24.00
=============================== ============ ============

The macros' clock pins draw 11.80 mW, from 35.87 mW, which is their mean
access share of 32.9% of the ungated figure. This saving comes from the
macro model's clock pin, which takes its energy on every edge whatever
``ce_in`` is. A compiled SRAM stops its own clock with its chip enable, so
on such a macro the gates would save less. Of the 39,254 flops, 36,418 are
behind 780 gates (111 of the units, 657 from synthesis, 12 in front of the
macros) and 2,836 stay on ``core_clk``, against 12,092 in run 017. Flop
clock pins draw 9.59 mW, from 21.03 mW. In the workload, by the mean enable
duty of each gate family, 632 of the 780 gates are open in at most 20% of
the cycles, and one family, of one gate, in 80% or more.

Hold buffers fell from 6,931 (run 017) and 6,543 (run 022's layout) to
3,315, while their power rose from 0.52 to 0.61 mW; the buffers left carry
more of the workload's toggles, which was not traced further. Leakage is about the same, since the SLVT
share rose from 4.9% to 11.7% while the cell count fell (run 022).

An idle copy
------------

``make idle-power`` estimates the power of a copy whose clock runs with no
node in flight. ``tools/idle_sim.sh`` simulated run 023's final netlist,
without delays and from a random start, through 16 cycles of both resets
and 200 cycles after them, and dumped every net over the next 2,000 cycles
with the command port empty, every ready input high and no response.
``scripts/idle_power.py`` then read that dump in the power check's own timer
set-up (its Liberty, layout, parasitics and port constraints, at TT and
0.7 V). With random starts 1 and 2 it gave the same figures::

  100.1% of 775766 pins annotated
  Sequential           4.01         0.01       0.11     4.13
  Clock                1.72         2.64       0.02     4.38
  Macro                0.00         0.00       1.55     1.55
  Total                5.75         2.68       2.09    10.50
  cells at the idle activity: 10.50 mW; the limits' figure for 12 macros adds 24.00 mW, as the power check adds it: 34.50 mW per copy, 138.0 mW for four

The cells draw 10.50 mW idle, of which 4.38 mW in the clock tree and 4.13
mW at the clock pins of the flops that stay on ``core_clk`` or behind gates
that idle leaves open. With the locked limits' 2 mW for each macro, which
the power check adds whatever the macro's clock does, the figure is
34.5 mW per copy. The macros' own clocks are stopped in idle, so the 24 mW
overstates an idle copy by as much as that figure stands for clock power.
The script fails on a dump that annotates under 95% of the pins; on a dump
cut to 20 MB it annotated none and exited 1.

Clock arrival and gates
-----------------------

The layout report of the checks, at each corner, without derates:

==================================== ================ ================
Figure, run 023                      SS               FF
==================================== ================ ================
register insertion delay, min to max 326.3 to 362.2   192.9 to 216.7
mean register insertion delay        344.9 ps         204.6 ps
register skew                        35.8 ps          23.7 ps
port registers against the mean      -16.9 to +11.4   -9.3 to +7.2
macro clock pins                     134.6 to 290.3   76.9 to 173.1
macro lead on the register mean      54.6 to 210.3,   31.5 to 127.7,
                                     mean 153.2       mean 88.3
==================================== ================ ================

Release 1.0 had the macros 149 to 229 ps (mean 175 ps) ahead at SS and 89
to 142 ps (mean 103 ps) at FF. At FF nine macros now lead by 87 to 128 ps
and three lead by less than the aim of 60 ps:
``u_ref_buffer.u_bank0.u_sram0`` (31.5 ps),
``u_staging_buffer.u_bank1.u_sram0`` (35.2 ps) and
``u_vertex_buffer.u_bank0.u_sram1`` (54.8 ps). No tap within reach gave
those gates an earlier arrival (run 020). Hold repair covers the paths into
them, and sign-off hold passes, but their lead is short of the aim.

The register skew at SS (35.8 ps) and the widest port register offset at
SS (16.9 ps) are wider than release 1.0's 29.9 ps and 10.6 ps, and
sign-off's clock skew (33.5 ps) and port register offset (15.2 ps) are
wider than its 30.3 ps and 10.0 ps. They stay within the limit of 45 ps
(5% of the period) for the port registers, which the clocks check judges,
but not within release 1.0's figures.

The worst enable slack of each kind of gate, with the constraints' derates
and uncertainty, from the layout report of commit 137d722, run on a layout
whose final DEF is byte for byte run 023's (sha256 cb23da0c...):

=============== ============ ============ ============ ============
Gates           Setup at SS  Hold at SS   Setup at FF  Hold at FF
=============== ============ ============ ============ ============
unit, 111       87.9 ps      128.4 ps     293.6 ps     66.9 ps
macro, 12       89.0 ps      322.1 ps     421.0 ps     172.8 ps
register, 657   86.0 ps      125.4 ps     421.8 ps     64.5 ps
=============== ============ ============ ============ ============

Run 024: the release sign-off
-----------------------------

``make release`` ran ``signoff run signoff/sbvh_builder.toml -j 8
--release`` on run 023's build, with its own output folder, in 1 hour 38
minutes with a peak of 18.5 GB::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        15 of 15 items passed, 100 s
  PASS  mutants      2 of 2 items passed, 1811 s
  PASS  drc          3 of 3 items passed, 2087 s
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
  PASS  power        3 of 3 items passed, 2160 s
  PASS  slack        36 of 36 items passed, 2563 s
  PASS  routing      6 of 6 items passed, 5835 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sbvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing left out, and every
figure equals run 023's apart from the bench's own simulation time
(``rtl_simulation_s`` 8.455 against 4.264). The record check passed against
the ``runs/signoff.csv`` that run 023 wrote.

What neither run shows
----------------------

The README lists the limits of the runs. Those that this release adds or
changes: the savings rest on the macro model's clock pin; the idle figure
is an estimate from a simulation without delays; three macros lead by less
than the aim at FF; the register skew and port register offset are wider
than release 1.0's; the AXI channel registers (481 bits) stay ungated; and
the address and write data of a macro are not held in cycles without
access, since the timer counts no power at those pins.
