019 Power of release 1.0 by group, unit and cause
=================================================

The locked goal of at most 90 mW at the workload was added after release
1.0, whose sign-off run (run 017, ``make signoff`` on a clean checkout of
commit 782d221) judged 111.8 mW. About 22 mW has to go. This run changes
nothing in the design. It takes run 017's sign-off output folder and final
netlist apart to show where the 111.8 mW is drawn and what each cause
would give back.

Every figure that rests on the macros' Liberty power (the macro group, the
buffers' totals, the macro makeup, the savings from gating the macro clocks
and every total that holds them) is an estimate, because the three SRAM
macros have typical-only views with constant energy tables.

How it was measured
-------------------

``scripts/power_breakdown.py`` reads the sign-off folder (``report.json``,
``power/instances.tsv``, ``power/power.tcl`` for the Liberty list,
``power/macro*.lib`` and ``activity/activity.tcl``) and the final netlist,
and prints the tables below. It traces the clock network from
``core_clk`` through buffers, inverters and clock gates, and sorts every
cell by its Liberty view (macro, flop, clock gate) or by the clock trace
(clock tree). The macro makeup is computed from the Liberty tables and
the workload's activity, and checked against the timer's own figure in
``instances.tsv``. With ``--clock-session`` it also runs the timer
(OpenROAD, 4 threads, about 5 minutes) on the same layout, parasitics,
constraints and Liberty, with the workload's duties but every pin off the
clock nets held still. That session gives each flop's clock pin power.
With ``build/`` holding run 017's output, the run was::

  scripts/power_breakdown.py build/signoff/sbvh_builder build/flow/results/final.v \
      --clock-session build/power_breakdown > breakdown.rst

The run takes about 6 minutes, or 25 seconds with ``--reuse`` once the
session's table exists. The script exits 1 with a message on a missing
file, an unparsed line or a missing figure. It was seen to do so on an
``instances.tsv`` cut in mid-line (``instances.tsv:392425: unparsed line``),
on one cut at a line end (``5 netlist instances are not in
instances.tsv``), on an ``activity.tcl`` cut short, on a missing
``activity.tcl``, on a ``report.json`` without ``clock_power_mw`` and on a
cut netlist.

Lines from the reports
----------------------

``report.json`` of run 017, the power check's items as the script prints
them, its figures and one of its notes::

  pass  total: 111.8 mW on the run test=workload, mode func, corner TT
  pass  annotated: 100 % (at least 95), of 845399 pins
  "power_mw": 111.75012385756375,
  "macro_power_mw": 62.20192092098297,
  "sequential_power_mw": 25.463220232846638,
  "clock_power_mw": 11.067042348682499,
  "activity comes from a run without cell delays, so glitch power is left out",

``power/macro0.lib`` (``fakeram_256x128``, and the other two macro cells
have the same clock table), the clock pin, with no ``when`` condition::

  pin(clk)   {
      clock : true;
      internal_power(){
          rise_power(fakeram_256x128_energy_template_clkslew) {
              values ("1.345, 1.345")
  cell_leakage_power : 128.900;

``activity/activity.tcl``, toggles per second and duty of three ``ce_in``
pins, and ``activity/run.log``::

  set "::so::activity(u_ref_buffer.u_bank0.u_sram0.u_macro.ce_in)" {4.7752e+08 0.430526}
  set "::so::activity(u_vertex_buffer.u_bank0.u_sram0.u_macro.ce_in)" {4.70318e+08 0.289767}
  set "::so::activity(u_staging_buffer.u_bank0.u_sram0.u_macro.ce_in)" {3.43291e+07 0.248853}
  SIGNOFF clock core_clk 0.900000 23756

The clock-only session's ``report_power``::

  Sequential             2.10e-02   0.00e+00   1.09e-04   2.11e-02  30.2%
  Macro                  3.59e-02   0.00e+00   1.55e-03   3.74e-02  53.5%
  Total                  6.08e-02   7.12e-03   2.04e-03   7.00e-02 100.0%

Groups
------

The check's total is ``instances.tsv`` (87.75 mW, the sum of internal,
switching and leakage) plus 24.00 mW that it adds in the macro group. That
is 2.000 mW for each of the twelve macros, the locked limits' figure for a
macro at full clock. It is read here as ``macro_power_mw`` less the macros'
own 38.20 mW in ``instances.tsv``, which is their Liberty internal and
leakage power (37.52 mW) and the switching of their output nets (0.68 mW). The groups match the cell kinds exactly. The
sequential group holds the flops alone, and the clock group holds the clock
tree and the 111 clock gates.

================ ====== =========================================== =============
group            mW     cells by this breakdown                     mW
================ ====== =========================================== =============
total, as judged 111.75 ``instances.tsv`` and the added figure      87.75 + 24.00
internal          68.21
switching         17.50
leakage            2.04
macro             62.20 12 SRAM macros, and 12 x 2 mW added         38.20 + 24.00
sequential        25.46 39,254 flops                                25.46
clock             11.07 2,358 clock tree buffers, 111 clock gates   10.99 + 0.08
combinational     13.02 other logic                                 13.02
================ ====== =========================================== =============

Units
-----

Each row sums ``instances.tsv`` over a top-level instance, or over the
cells at the top level of one kind. Clock tree cells are the buffers and
inverters on nets reached from ``core_clk``. All 2,358 of them are also
named ``clkbuf_*`` or ``macro_clock_buf_*``, and no other cell is. Hold,
repair, remapped, port and scan enable cells are told by the names that the
layout tool gives them. The macro column leaves out the check's 2 mW per
macro, which the last two rows add.

=================================== ====== =========== ===== =========== ========== =========== ======
unit                                cells  SRAM macros flops clock gates clock tree other logic total
=================================== ====== =========== ===== =========== ========== =========== ======
u_vertex_buffer                       1213       19.01  0.46        0.00       0.00        0.46  19.93
u_ref_buffer                           839       12.86  0.46        0.00       0.00        0.16  13.47
(top) clock tree from core_clk         762        0.00  0.00        0.00       8.31        0.00   8.31
u_staging_buffer                       861        6.34  0.40        0.00       0.00        0.11   6.84
u_fetch                              18013        0.00  5.46        0.00       0.00        0.95   6.41
u_setup                              11739        0.00  2.61        0.01       0.00        1.83   4.45
u_partition                          34506        0.00  2.56        0.01       0.00        1.38   3.95
(top) repair buffers                  9040        0.00  0.00        0.00       0.00        3.79   3.79
g_lane[0].u_lane                      9819        0.00  1.63        0.00       0.00        1.55   3.18
u_axi_wr                              7227        0.00  2.94        0.00       0.00        0.14   3.08
u_axi_rd                              3861        0.00  2.87        0.00       0.00        0.18   3.05
u_bin_file                           29266        0.00  2.20        0.02       0.00        0.67   2.90
(top) clock tree behind clock gates   1596        0.00  0.00        0.00       2.69        0.00   2.69
u_node_ctrl                           4003        0.00  1.77        0.00       0.00        0.00   1.77
u_cmd_if                              2384        0.00  1.38        0.00       0.00        0.00   1.39
u_plane_dispatch                      3639        0.00  0.62        0.02       0.00        0.15   0.79
(top) logic from synthesis            4579        0.00  0.00        0.00       0.00        0.54   0.54
(top) hold buffers                    6931        0.00  0.00        0.00       0.00        0.52   0.52
(top) port buffers                     939        0.00  0.00        0.00       0.00        0.28   0.28
(top) logic remapped by repair        2083        0.00  0.00        0.00       0.00        0.21   0.21
u_sah_eval                           45974        0.00  0.06        0.00       0.00        0.10   0.15
(top) reset pipeline flops              17        0.00  0.02        0.00       0.00        0.00   0.02
u_res_if                              1625        0.00  0.02        0.00       0.00        0.00   0.02
(top) scan enable tree                 775        0.00  0.00        0.00       0.00        0.01   0.01
u_por_sync                               3        0.00  0.00        0.00       0.00        0.00   0.00
u_rst_sync                               3        0.00  0.00        0.00       0.00        0.00   0.00
(top) tie cells                         42        0.00  0.00        0.00       0.00        0.00   0.00
(top) fill, tap and decap cells     565052        0.00  0.00        0.00       0.00        0.00   0.00
sum of instances.tsv                766791       38.20 25.46        0.08      10.99       13.02  87.75
added for the macros                    12       24.00                                           24.00
power_mw, as judged                              62.20 25.46        0.08      10.99       13.02 111.75
=================================== ====== =========== ===== =========== ========== =========== ======

Macro power
-----------

Each macro's Liberty power is almost all clock. The clock pin takes
1.345 pJ on every rise and every fall edge, with no ``when`` condition, so
it does not depend on ``ce_in``. At 900 ps that is 2.989 mW for each macro
in every cycle, whether it is accessed or not. The clock pin, ``ce_in``,
``we_in`` and leakage were computed from the Liberty tables and
``activity.tcl``, and equal the timer's internal and leakage power in
``instances.tsv`` within 0.2%. The clock-only session gives the same clock
pin power within 0.2%. The output nets column is the switching power of the
``rd_out`` nets, which the timer charges to the macro.

Liberty also gives 0.013 pJ a toggle on every address and write-data bit,
but the timer did not count these bus pins for any macro (last column,
5.04 mW in all). The judged figure is therefore lower than the Liberty
views imply, by about 5 mW.

================================ =============== ========= ============ ======= =========== ============= ==================
macro                            cell            clock pin ce_in, we_in leakage output nets instances.tsv address, data pins
================================ =============== ========= ============ ======= =========== ============= ==================
u_ref_buffer.u_bank0.u_sram0     fakeram_256x128     2.989        0.012   0.129       0.095         3.225              0.463
u_ref_buffer.u_bank0.u_sram1     fakeram_256x128     2.989        0.012   0.129       0.070         3.199              0.470
u_ref_buffer.u_bank1.u_sram0     fakeram_256x128     2.989        0.012   0.129       0.093         3.222              0.464
u_ref_buffer.u_bank1.u_sram1     fakeram_256x128     2.989        0.012   0.129       0.081         3.210              0.470
u_staging_buffer.u_bank0.u_sram0 fakeram7_64x256     2.989        0.001   0.129       0.061         3.180              0.334
u_staging_buffer.u_bank1.u_sram0 fakeram7_64x256     2.989        0.001   0.129       0.037         3.156              0.334
u_vertex_buffer.u_bank0.u_sram0  fakeram_256x128     2.989        0.010   0.129       0.054         3.182              0.601
u_vertex_buffer.u_bank0.u_sram1  fakeram_256x128     2.989        0.010   0.129       0.028         3.156              0.535
u_vertex_buffer.u_bank0.u_sram2  fakeram7_256x32     2.989        0.010   0.129       0.014         3.142              0.113
u_vertex_buffer.u_bank1.u_sram0  fakeram_256x128     2.989        0.010   0.129       0.045         3.173              0.602
u_vertex_buffer.u_bank1.u_sram1  fakeram_256x128     2.989        0.010   0.129       0.083         3.211              0.536
u_vertex_buffer.u_bank1.u_sram2  fakeram7_256x32     2.989        0.010   0.129       0.019         3.146              0.115
all macros                                          35.867        0.109   1.547       0.680        38.202              5.035
================================ =============== ========= ============ ======= =========== ============= ==================

Macro access
------------

The access share of a macro is the duty of its ``ce_in`` net, that is the
cycles with ``ce_in`` high over the run's 23,757 cycles of 0.9 ns. Toggles
per cycle are the pins' toggle rates times the period, summed over the
bus. The staging macros' ``ce_in`` toggles about once every 32 cycles,
so they are accessed in bursts of about 16 cycles, while the reference and
vertex macros' ``ce_in`` changes every two to three cycles.

================================ ========== ====== ========== ================= ==============
macro                            ce_in high cycles we_in high address toggles   data toggles
                                                              per cycle         per cycle
================================ ========== ====== ========== ================= ==============
u_ref_buffer.u_bank0.u_sram0          43.1%  10228      19.7%              1.89           30.2
u_ref_buffer.u_bank0.u_sram1          43.1%  10228      19.7%              1.89           30.6
u_ref_buffer.u_bank1.u_sram0          43.0%  10207      19.7%              1.89           30.2
u_ref_buffer.u_bank1.u_sram1          43.0%  10207      19.7%              1.89           30.6
u_staging_buffer.u_bank0.u_sram0      24.9%   5912      12.4%              0.68           22.4
u_staging_buffer.u_bank1.u_sram0      24.7%   5870      12.4%              0.66           22.4
u_vertex_buffer.u_bank0.u_sram0       29.0%   6884      14.5%              1.18           40.4
u_vertex_buffer.u_bank0.u_sram1       29.0%   6884      14.5%              1.18           35.9
u_vertex_buffer.u_bank0.u_sram2       29.0%   6884      14.5%              1.18            6.7
u_vertex_buffer.u_bank1.u_sram0       28.8%   6842      14.4%              1.26           40.4
u_vertex_buffer.u_bank1.u_sram1       28.8%   6842      14.4%              1.26           35.9
u_vertex_buffer.u_bank1.u_sram2       28.8%   6842      14.4%              1.26            6.7
================================ ========== ====== ========== ================= ==============

Flops and clock gates
---------------------

Every flop's clock pin was traced back through buffers and inverters to
``core_clk`` or to a clock gate's output. No clock gate hangs behind
another, no pin other than a clock pin sits on a clock net, and all twelve
macro clock pins reach ``core_clk`` through their own ``macro_clock_buf_*``
with no gate. Of 39,254 flops, 12,092 are behind no gate. Fetch, both AXI
engines, the command interface, the node control and the buffers have no
clock gate at all, and setup has 1,056 flops outside its gates.

The share of cycles with a new value is each ungated flop's output toggle
rate times the period, averaged over the unit. It is the least enable that
a gate of the flop's own could have. A unit-wide enable is at least as
high. The clock pin power of a flop is its internal power in the
clock-only session. A clock buffer's power is shared out over the flop,
gate and macro clock pins below it, one share per pin.

================ ===== ====== ================ ======== ============= ========= ======== ==========
unit             gates flops  mean enable high flops    cycles with a their     their    clock tree
                       behind weighted by      on       new value     power, mW clock    share, mW
                       gates  flops            core_clk                         pins, mW
================ ===== ====== ================ ======== ============= ========= ======== ==========
u_fetch              0      0 no gate              3858          3.5%     5.459    5.111      2.456
u_axi_wr             0      0 no gate              2112          2.2%     2.943    2.819      1.318
u_axi_rd             0      0 no gate              1680         11.0%     2.868    2.283      1.040
u_setup             19   2356             9.1%     1056         13.4%     1.850    1.424      0.717
u_node_ctrl          0      0 no gate              1286          0.0%     1.767    1.763      0.844
u_cmd_if             0      0 no gate               997          0.0%     1.384    1.382      0.649
u_vertex_buffer      0      0 no gate               294         10.8%     0.457    0.381      0.238
u_ref_buffer         0      0 no gate               262         16.9%     0.456    0.341      0.241
u_staging_buffer     0      0 no gate               259          8.5%     0.399    0.345      0.159
u_plane_dispatch    40   1864             2.5%      220          9.9%     0.352    0.286      0.207
u_bin_file          26   6759            20.4%       31          7.5%     0.049    0.042      0.029
(top)                0      0 no gate                17          0.0%     0.024    0.024      0.011
u_res_if             8   1024             0.0%       11          0.0%     0.015    0.015      0.007
u_sah_eval           1   6887             0.3%        5          0.1%     0.009    0.009      0.004
u_por_sync           0      0 no gate                 2          0.0%     0.003    0.003      0.002
u_rst_sync           0      0 no gate                 2          0.0%     0.003    0.003      0.002
g_lane[0].u_lane     1   1269            59.2%        0 none              0.000    0.000      0.000
u_partition         16   7003            17.0%        0 none              0.000    0.000      0.000
all units          111  27162            13.2%    12092          5.2%    18.038   16.232      7.925
================ ===== ====== ================ ======== ============= ========= ======== ==========

The 111 clock gates by instance family, with the duty of each gate's
``ENA`` pin in ``activity.tcl`` (the script also lists every gate):

================================================= ===== ===== ================== ===== ===== ==============
gates                                             count flops enable high, least mean  most  gate power, mW
================================================= ===== ===== ================== ===== ===== ==============
g_lane[*].u_lane.u_clock_gate.u_icg                   1  1269              59.2% 59.2% 59.2%          0.002
u_bin_file.g_axis[*].g_bin[*].u_gate.u_icg           24  3936               4.8%  9.2% 12.2%          0.019
u_bin_file.u_premerge_gate.u_icg                      1  1511              66.8% 66.8% 66.8%          0.002
u_bin_file.u_read_gate.u_icg                          1  1312               0.2%  0.2%  0.2%          0.000
u_partition.g_rec_entry[*].u_entry_gate.u_icg         4   684               5.5%  5.5%  5.5%          0.003
u_partition.g_ref_entry[*].u_entry_gate.u_icg         8  2048               2.8%  2.8%  2.8%          0.005
u_partition.u_gate_down.u_icg                         1  1071              29.0% 29.0% 29.0%          0.001
u_partition.u_gate_node.u_icg                         1   341               0.1%  0.1%  0.1%          0.000
u_partition.u_gate_unit.u_icg                         1  1120              29.8% 29.8% 29.8%          0.001
u_partition.u_gate_up.u_icg                           1  1739              26.0% 26.0% 26.0%          0.001
u_plane_dispatch.g_queue[*].u_queue_gate.u_icg       32   512               1.8%  1.8%  1.8%          0.016
u_plane_dispatch.g_store[*].u_store_gate.u_icg        8  1352               2.8%  2.8%  2.8%          0.004
u_res_if.g_entry[*].u_gate.u_icg                      7   896               0.0%  0.0%  0.0%          0.003
u_res_if.u_data_gate.u_icg                            1   128               0.1%  0.1%  0.1%          0.000
u_sah_eval.u_gate.u_icg                               1  6887               0.3%  0.3%  0.3%          0.000
u_setup.g_raw_bounds[*].u_bounds_gate.u_icg           4   768               6.2%  6.3%  6.3%          0.003
u_setup.g_raw_vertex[*].u_vertex_gate.u_icg           2   576              12.4% 12.4% 12.5%          0.002
u_setup.g_record[*].g_axis[*].u_record_gate.u_icg    12   816               0.8%  7.5% 11.7%          0.009
u_setup.u_push_gate.u_icg                             1   196              17.7% 17.7% 17.7%          0.001
================================================= ===== ===== ================== ===== ===== ==============

Flop clock pins draw 21.03 mW at the workload's clocks, of which 16.23 mW
are on ``core_clk`` and 4.80 mW behind gates. The gated trees draw 2.69 mW
more.

With only the clock nets toggling, the timer gives 69.99 mW, and the check
would add its 24 mW to that. Clocks alone would therefore be judged at
94.0 mW, above the goal even if no data changed in any cycle.

=========== ======== ================
cell kind   workload clock nets alone
=========== ======== ================
SRAM macros    38.20            37.41
flops          25.46            21.14
clock gates     0.08             0.07
clock tree     10.99            10.99
other logic    13.02             0.38
sum            87.75            69.99
=========== ======== ================

A first breakdown of this run
-----------------------------

A first breakdown of run 017, taken by hand before this script, agrees by
unit and by access share. Its groups come out lower, and its total is
87.2 mW, not 111.75 mW.

============================== ============= =========== ======================================
figure                         first reading this run    cause of the difference
============================== ============= =========== ======================================
SRAM macros                    38.2          38.20       same, Liberty only, while the check
                                                         judges 62.20 with its 24.00 mW
flops and clock gates          25.5          25.46       the flops alone, since the gates'
                                                         0.08 mW are in the clock group
clock tree buffers             10.8          10.99       10.79 for ``clkbuf_*`` names alone,
                                                         without the 12 macro clock buffers
                                                         (0.20 mW)
other logic                    12.7          13.02       12.73 without the port buffers
                                                         (0.28 mW)
vertex buffer                  19.9          19.93       same, without the check's 12.00 mW
reference buffer               13.5          13.47       same, without the check's 8.00 mW
staging buffer                 6.8           6.84        same, without the check's 4.00 mW
fetch                          6.4           6.41        same
setup                          4.5           4.45        same
partition                      4.0           3.95        same
lane                           3.2           3.18        same
each AXI engine                3.1           3.08, 3.05  same
bin file                       2.9           2.90        same
``ce_in`` high, reference      43%           43.0-43.1%  same
``ce_in`` high, vertex         29%           28.8-29.0%  same
``ce_in`` high, staging        25%           24.7-24.9%  same
============================== ============= =========== ======================================

The unit figures are sums over each top-level instance's own cells. They
leave out the 16.4 mW of top-level cells (clock trees, repair, hold and port
buffers), which serve the units but are placed at the top. The first
reading's clock tree and other logic are reproduced exactly when the macro
clock buffers and the port buffers are left out, so that is the likely
cause, though its method was not recorded.

What was not measured
---------------------

The activity comes from a run without cell delays, so glitch power is
left out, as the check itself notes. Power was read at the typical corner
only, as the check reads it. The macros' power rests on typical-only views
with constant energy tables, and their bus pins' Liberty energy (5.04 mW)
is not counted by the timer. The clock tree share is divided per clock
pin, not by each pin's capacitance or wire. The savings below are first
order. They leave out the new clock gates' own power (about 0.002 mW each
here), the change in the clock tree, hold buffers that a changed tree may
need, and timing. No design change was made or run through sign-off. The
enables that would gate the flops now on ``core_clk`` are not known, so
their saving is given only as what they draw.

Causes, largest first
---------------------

By this estimate the check would judge about 87.7 mW once the macros'
clocks are gated by their access, 2.3 mW inside the goal. The
flops behind no gate are the next cause and would widen that margin.

========================================== ======== ==============================
part                                       draws mW can be saved, mW
========================================== ======== ==============================
macro clock pins                           35.87    24.06 by gating each macro's
                                                    clock by its ``ce_in``
figure added for the macros (limits)       24.00    none, it is added whatever
                                                    the clock does
flops on ``core_clk``, clock pins          16.23    the share of cycles that a
                                                    unit's gate would be closed
other logic                                13.02    not studied here
flops on ``core_clk``, clock tree share     7.93    as above, in part
gated flops, clock pins and trees           7.49    already gated
macro clock buffers, clock tree share       0.20    with the macro clocks
========================================== ======== ==============================

Gating each macro's clock by its access saves its clock pin power times
the share of cycles without access:

================ ====== =============== =============== ==============================
buffer           macros mean ce_in high clock pin power clock pin power without access
================ ====== =============== =============== ==============================
u_vertex_buffer       6           28.9%           17.93                          12.75
u_ref_buffer          4           43.0%           11.96                           6.81
u_staging_buffer      2           24.8%            5.98                           4.50
all macros           12           32.9%           35.87                          24.06
================ ====== =============== =============== ==============================

The flops behind no gate draw 18.04 mW in all, of which 16.23 mW is at
their clock pins, and 7.93 mW of the ``core_clk`` tree is theirs. That is
24.2 mW that runs in every cycle. Fetch (7.6 mW with its tree share), the
write engine (4.1 mW), the read engine (3.3 mW), the node control
(2.6 mW), setup's ungated flops (2.1 mW) and the command interface
(2.0 mW) hold most of it. Their flops take a new value in 5.2% of cycles
on average, and the command interface and the node control in almost
none. Gates enabled by each unit's own activity could therefore remove much
of it, but those enables have not been designed or measured.
