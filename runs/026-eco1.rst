026 ECO 1 on release 1.1: ports closed by the synchronized reset
=================================================================

Run 026 is ``make signoff`` on a clean checkout of commit 0b728ba. It
rebuilt release 1.1's layout, checked it against run 023, applied ECO 1 to
it, built the views of the ECO's layout and ran the ECO's whole sign-off
configuration (``signoff/sbvh_builder_eco1.toml``) and the project's
checks on that layout.

The change
----------

Release 1.1 cleared ``cmd_ready`` and ``res_valid`` with the reset flops of
``cmd_if`` and ``res_if``, at the same edge E3 as the rest of those units,
so a command or result beat could transfer at E3 while the unit behind the
port was being cleared (design review rows E1 and E2, run 025). The RTL
patch (``eco/eco1-rtl.patch``) clears both registers also with the
synchronized reset ``builder_reset``, which the unit reset flops take at
their D pins a cycle earlier, so both ports close after E2. Nothing else in
the RTL changes.

In gates, the next state of each register is ANDed with the inverse of
``builder_reset``. ``eco/eco1.tcl`` finds each register and the D net of its
unit's reset flop by name, adds an INVx1 on that net and an AND2x2 in front
of the register's D pin, and places both beside the register. Every start
cell is locked while the legalizer places the four new cells, and the wires
of the seven nets whose pins changed are destroyed and routed again
incrementally. The router reported no violation::

  eco1: u_cmd_if.cmd_ready$_DFF_P_ D on u_cmd_if._1128_, reset from net13183 at rst_cmd_if$_DFF_P_
  eco1: u_res_if.res_valid$_DFF_P_ D on net19919, reset from net13183 at rst_res_if$_DFF_P_
  eco1: eco1_cmd_ready_open_inv INVx1_ASAP7_75t_L at 43416 164160
  eco1: eco1_cmd_ready_gate AND2x2_ASAP7_75t_L at 40716 164430
  eco1: eco1_res_valid_open_inv INVx1_ASAP7_75t_L at 8748 167670
  eco1: eco1_res_valid_gate AND2x2_ASAP7_75t_L at 2862 168210
  eco1: 4 cells added, 7 nets to route: u_cmd_if._1128_ net13183 eco1_cmd_ready_open eco1_cmd_ready_next net19919 eco1_res_valid_open eco1_res_valid_next
  [INFO DRT-0199]   Number of violations = 0.

The touched paths kept their slack, so the ECO repaired nothing. From the
layout report (``make checks``) on the final extraction, before and after:

=========================== ========== ========== ========== ==========
Endpoint                    Setup SS   Hold SS    Setup FF   Hold FF
=========================== ========== ========== ========== ==========
``cmd_ready`` D, release    393.7 ps   87.2 ps    623.6 ps   40.4 ps
``cmd_ready`` D, ECO        370.9 ps   112.1 ps   611.2 ps   53.3 ps
``res_valid`` D, release    322.0 ps   89.9 ps    411.4 ps   44.3 ps
``res_valid`` D, ECO        301.2 ps   112.0 ps   399.9 ps   55.8 ps
=========================== ========== ========== ========== ==========

The flow check of the ECO's final report gives the same worst slacks as
release 1.1's (setup +21.8 ps at SS, hold +6.1 ps at FF and +5.6 ps in scan
shift), 189,367 routed nets against 189,363, and 183,400 cells against
183,396.

The rebuilt release
-------------------

The clean checkout rebuilt release 1.1's layout from its RTL, and its final
DEF was run 023's byte for byte::

  eco1: release 1.1's final DEF is run 023's (sha256 cb23da0c37a158739ecca5726f6e81755d5c308db1d94f34c487989ada8f5bd4)

The ECO's final DEF (sha256 01ec04b9...) was the same in the clean checkout
as in the project's own build, from which the README's picture was drawn.
A first try of this run, on commit f7b2174, stopped at release 1.1's
equivalence check: on a checkout without ``build/``, the real path of the
build folder came out empty when make read the equivalence rules. Commit
0b728ba makes the folder first.

The sign-off lines
------------------

The whole sign-off run of ``signoff/sbvh_builder_eco1.toml`` took 1 hour
41 minutes with the flow, the ECO and the project's checks. Its lines, with
the notes that say what was left out::

  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 141 s
  PASS  bench        15 of 15 items passed, 142 s
  PASS  grid         7 of 7 items passed, 309 s
  PASS  design       14 of 14 items passed, 342 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  coverage     3 of 3 items passed, 508 s
  PASS  frozen       6 of 6 items passed, 611 s
  PASS  placement    4 of 4 items passed, 933 s
  PASS  gatesim      24 of 24 items passed, 1235 s
  PASS  rtl          7 of 7 items passed, 1664 s
          note: not a full proof: 127 of 120064 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1715 s
          note: survivor 24 (all): build/eco1/src/rtl/ref_buffer.sv:93: bit 0 of a constant inverted in 'if (rst) begin'
          note: survivor 27 (all): build/eco1/src/rtl/sbvh_builder.sv:119: rst_vertex_buffer stuck at 0
          note: survivor 109 (control): build/eco1/src/rtl/setup.sv:450: u_setup.conv_axis[1] stuck at 0
  PASS  drc          3 of 3 items passed, 1883 s
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
  PASS  power        3 of 3 items passed, 1977 s
  PASS  lvs          7 of 7 items passed, 2036 s
  PASS  macros       15 of 15 items passed, 2047 s
  PASS  crossings    3 of 3 items passed, 2130 s
  PASS  ir           2 of 2 items passed, 2330 s
  PASS  electrical   13 of 13 items passed, 2562 s
  PASS  parasitics   3 of 3 items passed, 2566 s
  PASS  slack        36 of 36 items passed, 2576 s
  PASS  corners      11 of 11 items passed, 2576 s
  PASS  exceptions   3 of 3 items passed, 4732 s
  PASS  clocks       10 of 10 items passed, 4734 s
  PASS  constrained  19 of 19 items passed, 4734 s
  PASS  sdc          22 of 22 items passed, 4735 s
  PASS  routing      6 of 6 items passed, 5431 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sbvh_builder_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clean checkout stood in a folder where the locked files could not be
found, so the lock check had nothing to compare and was not applicable. The release run (run
027) ran on the same build from a folder where the lock was found, and its
lock check passed. The frozen check compared the ECO's layout with release
1.1's rebuilt final DEF and kept ports, pins, pin order, outline, clock tree
and placement. Its figures, with the goals of the change:

=============== ======= =====
Figure          Run 026 Goal
=============== ======= =====
cells_added     4       4
cells_moved     0       0
cells_resized   0       0
cells_removed   0       none
nets_rerouted   7       7
=============== ======= =====

Every figure of the record is release 1.1's (run 023) but the synthesized
cells, which come from the patched RTL's own synthesis (171,427 against
171,857): setup slack +26.7 ps at SS, hold slack +5.1 ps at FF, power 72.90
mW at the workload, IR drop 0.80%, clock skew 33.5 ps and port register
offset 15.2 ps. The RTL comparison rests on random cycles at 127 of its
120,064 points, against 122 in run 023, and the same three mutants survive.

The project's checks
--------------------

``make eco1-checks`` ran the project's checks on the ECO's layout with the
patched RTL and bench, and each failed on its bad input::

  RESET CHECK PASS
  scan trace: 39254 of 39254 scan flops on 16 chains of 2453 to 2454
  SCAN CHECK PASS
  SLVT CHECK PASS: 11.7% SLVT, at most 25%
  layout report: widest port register offset 16.9 ps (1.9% of the period)
  VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top is within 18 ps of sign-off's at SS and FF, outputs also within the reference register's clock spread below it
  bad input: reset check failed as it must: RESET CHECK FAIL: simulator exit 1
  bad input: scan check failed as it must: SCAN CHECK FAIL: simulator exit 1
  bad input: slvt check failed as it must: SLVT CHECK FAIL: SLVT is 100.0% of the cells, above 25%
  bad input: clock check failed as it must: LAYOUT REPORT FAIL: .../no_clock.sdc defines no clock
  bad input: views check failed as it must: VIEWS CHECK FAIL: 3 problems, tolerance 18 ps (outputs also the reference register's clock spread below)

The release check of the rebuilt DEF (``make eco1-release-check``) was
seen to fail once with a wrong reference sum in place of run 023's.

What was not checked
--------------------

The idle power estimate (``make idle-power``) was not repeated on the ECO's
layout. The peak memory of the run was not recorded. The notes of the
sign-off lines above say what each check left out, as in run 023.
