029 The scan enable timed in shift mode
=======================================

Up to release 1.2, shift mode held ``scan_en`` at 1 by case analysis and
functional mode at 0, so no path from ``scan_en`` was timed in either mode
(design review G4 and S2). From commit 53ea8f6 shift mode leaves it free,
and it is timed like any input with the tester's budget of 3 ns from the
mean register clock edge (at least 0 ns) into every ``SE`` pin at the
10 ns shift period. Run 029 measures it with ``make scan-enable-report``
(``scripts/scan_enable_report.tcl``) on two layouts: release 1.2's, read
with the new constraints, as the figure before, and the new base layout of
run 028 with its spare cells, which is the layout that run 030 rebuilt byte
for byte, as the figure after. Both read the flow's own extraction, one set
of RC rules for both corners. The report agrees with sign-off's own timing
of the same paths within 12 ps.

Before and after
----------------

============================================= ====================== ======================
Figure                                        release 1.2 (untimed)  release 1.3
============================================= ====================== ======================
``SE`` pins on the tree, flops and gates      39,254 and 780         39,344 and 780
buffers in the tree, levels                   843, 11                829, 11
of them BUFx12f, BUFx4, smaller               592, 233, 18           586, 224, 19
``scan_en`` setup slack at SS                 +5,945.5 ps            +6,019.1 ps
``scan_en`` setup slack at FF                 +6,399.4 ps            +6,428.6 ps
``scan_en`` hold slack at SS                  +80.5 ps               +90.2 ps
``scan_en`` hold slack at FF                  +60.0 ps               +64.0 ps
worst hold at a gate's ``SE``, FF             +150.6 ps              +140.7 ps
insertion delay at SS, least to most          180.6 to 799.9 ps      200.6 to 806.6 ps
insertion delay at FF, least to most          111.0 to 468.1 ps      120.2 to 464.6 ps
spread at SS and FF                           619.3 and 357.1 ps     606.0 and 344.4 ps
shift mode worst setup, SS (reset bound)      +809.6 ps              +801.0 ps
shift mode worst hold, FF                     +6.1 ps                +6.1 ps
============================================= ====================== ======================

The 90 more ``SE`` pins are the spare flops'. In release 1.2 none of these
slacks was judged, since the case analysis held the pin constant in both
modes. Sign-off's slack check on release 1.2's layout with the new shift
constraints passed all 36 items, with shift hold at +5.1 ps at FF on a scan
link, not on ``scan_en``.

The worst paths of release 1.3, from the report (times in ps, the port's
arrival includes the 3 ns budget for setup and 0 ns for hold, both from the
mean register clock arrival)::

  scan enable report: scan_en setup slack 6019.1 ps at u_staging_buffer.u_bank0.u_sram0.u_clock_gate.u_icg/SE (clock gate SE), arrival 3944.9 ps, required 9963.9 ps
  scan enable report:      3392.7  scan_en (port)
  scan enable report:      3492.0  load_slew12968/Y (BUFx5_ASAP7_75t_L)
  scan enable report:      3599.5  load_slew12971/Y (BUFx2_ASAP7_75t_L)
  scan enable report:      3667.7  scan_en_trunk_2/Y (BUFx12f_ASAP7_75t_L)
  scan enable report:      3725.2  scan_en_leaf_2_8/Y (BUFx12f_ASAP7_75t_L)
  scan enable report:      3781.2  scan_en_leaf_2_4/Y (BUFx12f_ASAP7_75t_L)
  scan enable report:      3919.2  scan_en_leaf_2_0/Y (BUFx4_ASAP7_75t_L)
  scan enable report:      3944.9  u_staging_buffer.u_bank0.u_sram0.u_clock_gate.u_icg/SE (ICGx5_ASAP7_75t_L)

  scan enable report: scan_en hold slack 64.0 ps at u_node_ctrl.node[248]$_DFFE_PP_/SE (flop SE), arrival 297.6 ps, required 233.6 ps
  scan enable report:       194.0  scan_en (port)
  scan enable report:       246.3  load_slew12968/Y (BUFx5_ASAP7_75t_L)
  scan enable report:       289.5  scan_en_trunk_4/Y (BUFx12f_ASAP7_75t_L)
  scan enable report:       297.6  u_node_ctrl.node[248]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)

Hold is the side that matters: a tester that changes ``scan_en`` right at
the clock edge must not reach an ``SE`` pin before that edge's hold window
has closed. The shortest branch (port buffer, one strip buffer) gives 64 ps
of margin at FF, and a clock gate's ``SE``, whose clock comes earlier on
the tree, 140.7 ps. Setup leaves about 6 ns at the shift period, so the
fall of ``scan_en`` before the capture edge is not near a limit.

The crossing check
------------------

With ``scan_en`` free, sign-off's crossing search takes the scan paths at
``scan_en`` 0 in every mode, so in shift mode the resets reach the
synchronizers' first stages through the scan flops' data inputs, as in
functional mode. On release 1.2's layout with the new constraints it failed::

  fail unlisted/shift: 2 crossings with no [[crossing]] entry: por_n (asynchronous) to u_por_sync.meta (core_clk), rst_n (asynchronous) to u_rst_sync.meta (core_clk)

The configuration now lists the reset crossing for mode ``shift`` too
(design review T1), and the check passed 6 of 6 items on release 1.2's
layout and on the new one. The check does not search the scan paths, so a
synchronizer's first stage that feeds a chain neighbour's ``SI`` is not
judged. In the netlist, ``u_por_sync.meta`` feeds ``u_rst_sync.q``'s
``SI`` and ``u_rst_sync.meta`` feeds ``u_setup.scaled_s1[146]``'s ``SI``,
neither at a chain's end. The stitching keeps every chain from ending on a
first stage, as before: in run 030's scan trace the last flop of each of
the 16 chains is a data register of ``fetch``, ``bin_file`` or
``sah_eval``, and none is a stage of ``u_por_sync`` or ``u_rst_sync``.

The tree as the flow leaves it
------------------------------

``flow/scan_enable_tree.tcl`` builds two levels by location after global
placement: a BUFx12f for each of 16 strips and a BUFx4 for each cluster of
at most 48 ``SE`` pins. The flow does not time ``scan_en`` (its functional
constraints give the port no input delay), so the later repairs treat the
tree as any other net and fix its slew and load. The final tree has 11
levels: repair put buffers (``load_slew*``) between the port buffer and the
strip buffers, resized most cluster buffers to BUFx12f, and chained cluster
buffers one behind another along the long strips. That chaining is what
spreads the insertion delay over about 600 ps at SS. The spread costs
nothing at the shift period, and the hold margin comes from the short
branches, but the tree is not the two-level tree that the script builds.
Its slew margin is thin: sign-off's worst slew in the whole design is at a
clock gate's ``SE`` pin, 0.301 ns against 0.32 ns, and the layout of run
028 without spares failed by 16 ps at two such pins. Both are listed in the
README as weaknesses of this release.
