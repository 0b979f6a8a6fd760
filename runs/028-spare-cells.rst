028 Spare cells on the new base layout
======================================

Run 028 builds the new base layout twice from the same RTL (release 1.2's,
now in ``rtl/``): once without spare cells, to have figures to compare
against, and once with the spare groups of the specification (Floorplan,
Spare cells), on commits 2178561 and 4b986d1. Both layouts are the flow's
own, through the ECO stage and the final report, and each took about 5
minutes on 8 threads. The sign-off command then judged slack, electrical
rules and power on the first, and crossings, slack, electrical rules,
clocks, constraints and exceptions on the second.

Plan against layout
-------------------

``flow/spare_cells.tcl`` sampled 11,062 row points outside the macros and
their halos, laid the lattice and added the channel groups::

  spare cells: 45 groups, 40 on the lattice of pitch 32.0 um and 5 added within 34.0 um of every one of 11062 row points
  scan_en tree: 40124 pins, 848 cluster buffers under 16 strip buffers, 867 old repeaters removed

The spare-cell check (``make spare-check``) on the final layout found every
group with its 12 cells, every input tied but the flops' ``CLK`` (on the
clock tree) and ``SE`` (on the ``scan_en`` tree), every output open and
every gate and tie cell kept from repair::

  spare check: 45 groups, 540 spares
  spare check: distance inv 32.3 um against 40 um, from hold16015 at (29.3, 113.0) um to spare_g18_inv0
  spare check: distance and 32.2 um against 40 um, from u_ref_buffer.read_data_q\[156\]$_DFFE_PP_ at (126.2, 88.7) um to spare_g20_and0
  spare check: distance buf 33.0 um against 40 um, from u_ref_buffer.read_data_q\[151\]$_DFFE_PP_ at (123.5, 88.7) um to spare_g19_buf0
  spare check: distance flop 32.8 um against 40 um, from output2082 at (127.0, 88.7) um to spare_g19_flop1
  spare check: distance tie 33.0 um against 40 um, from u_axi_wr.u_elastic.entry\[3\]\[114\]$_DFFE_PP_ at (19.0, 104.1) um to spare_g18_tie
  spare check: area 540 spares of 184345 standard cells, 76.1 of 29425.4 um2 (0.26%), 620722 fill, tap and decap cells left out
  SPARE CHECK PASS

The largest distance of any kind is 33.0 um, against 34 um at the row
points and the bound of 40 um. The cells that set it stand along the
north edge of the macro row, between a lattice row and the top of the
channels. With one region's spares removed by ``scripts/bad_spares.tcl``
(the 12 groups of the core's north-east quarter) the check fails for every
kind::

  bad input: removed 12 of 45 groups (144 cells) north-east of (158.4, 105.6) um: spare_g26 spare_g27 ...
  SPARE CHECK FAIL: distance flop 147.9 um against 40 um, from u_sah_eval.g_cost_type\[1\].g_cost_plane\[5\].u_cost._172_ at (253.8, 208.8) um to spare_g21_flop1
  SPARE CHECK FAIL: 9 problems

Before and after
----------------

========================================= ================ ================
Figure                                    without spares   with spares
========================================= ================ ================
standard cells, final                     183,357          184,345
standard-cell area                        29,274.9 um2     29,425.4 um2
global-route overflow                     0                0
flow setup WNS at SS                      +21.5 ps         +6.5 ps
flow hold WNS at FF, func and shift       +5.8, +3.4 ps    +6.1, +6.1 ps
register clock skew, flow, SS and FF      61.4, 36.5 ps    49.0, 26.7 ps
SLVT share                                11.5%            7.9%
sign-off setup slack, func at SS          +26.2 ps         see run 030
sign-off hold slack, FF, func and shift   +4.9, +3.8 ps    see run 030
sign-off electrical                       FAIL, 2 pins     PASS
power at the workload (sign-off, TT)      73.43 mW         see run 030
========================================= ================ ================

The spares add 540 cells and 0.26% of the standard-cell area, and their 90
flops join the clock tree. Placement moved with them, so the other figures
are those of a different placement rather than costs of the spares: the
layout without spares had the better setup WNS in the flow and the worse
skew and hold, and both met every target that was judged, but for the
electrical rules below.

The layout without spares failed sign-off's slew limit at two clock gate
test-enable pins, both on the ``scan_en`` tree::

  fail slew/func/SS: 2 pins over; worst u_setup.g_raw_vertex[1].u_vertex_gate.u_icg/SE 0.3365 ns (at most 0.32), u_setup.g_raw_vertex[0].u_vertex_gate.u_icg/SE 0.3364 ns (at most 0.32)

The layout with spares passed, and its worst slew is again at a gate's
``SE`` pin, 0.301 ns against 0.32 ns (``u_partition.u_gate_up.u_icg/SE``).
The flow repairs slew on the global routes' estimate, and sign-off's
extraction reads these pins up to 16 ps slower. This margin is a weakness
of the ``scan_en`` tree, listed in the README. It was not mended in this
release, because the released layout meets it.

What went wrong on the way
--------------------------

The first layout with spares (commit 2178561) left all 90 spare flops'
``CLK`` pins open. The flow script tied every input of type signal, and a
flop's ``CLK`` is of type clock, so the loop passed over it. The spare-cell
check failed on it with a line for each flop::

  SPARE CHECK FAIL: spare_g00_flop0/CLK is not connected, so the flop is off the clock

The script now connects inputs of both types, and CI runs the check on the
layout of its flow (design review row T7). The review of the plan (row T2)
then showed that a spare flop used by a fix would be an unscanned register,
so the spare flops became SDFH scan flops on no chain (commit 4b986d1),
with ``SE`` on the ``scan_en`` tree, created ahead of it so that the tree
takes their pins. The second layout is that commit's.
