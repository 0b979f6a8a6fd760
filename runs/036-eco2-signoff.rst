036 ECO 2's whole sign-off run
==============================

Run 036 is the whole sign-off run of ECO 2's configuration
(``signoff run signoff/sbvh_builder_eco2.toml -j 8 --record``) on the
build of run 035, followed by the project's checks on the ECO's layout
(``make eco2-checks``' steps). The build rebuilt release 1.3's layout to
run 030's final DEF byte for byte and applied ECO 2 from the committed
script. It is not a ``make signoff`` on a clean checkout: a CI run on a
clean checkout of commit b712891 rebuilt the same two final DEFs
(release 1.3's sha256 fe65f782..., the ECO's d57c9bff...) and passed, but
did not run the whole sign-off.

The sign-off lines
------------------

The run took 1 hour 48 minutes at 8 jobs, with a peak of 22 GB. Its
lines, and the notes that say what was left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 68 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 158 s
  PASS  structure    7 of 7 items passed, 175 s
  PASS  placement    4 of 4 items passed, 321 s
  PASS  grid         7 of 7 items passed, 331 s
  PASS  design       14 of 14 items passed, 392 s
  PASS  coverage     3 of 3 items passed, 608 s
  PASS  crossings    6 of 6 items passed, 678 s
  PASS  equiv        6 of 6 items passed, 716 s
  PASS  frozen       12 of 12 items passed, 900 s
  PASS  lvs          7 of 7 items passed, 1243 s
  PASS  mutants      2 of 2 items passed, 1591 s
  PASS  gatesim      24 of 24 items passed, 1832 s
  PASS  rtl          7 of 7 items passed, 2253 s
  PASS  electrical   13 of 13 items passed, 2380 s
  PASS  parasitics   3 of 3 items passed, 2388 s
  PASS  macros       15 of 15 items passed, 2398 s
  PASS  slack        36 of 36 items passed, 2401 s
  PASS  corners      11 of 11 items passed, 2401 s
  PASS  drc          3 of 3 items passed, 2417 s
  PASS  exceptions   3 of 3 items passed, 5160 s
  PASS  constrained  19 of 19 items passed, 5163 s
  PASS  clocks       10 of 10 items passed, 5163 s
  PASS  sdc          22 of 22 items passed, 5164 s
  PASS  power        3 of 3 items passed, 5282 s
  PASS  ir           2 of 2 items passed, 5763 s
  PASS  routing      6 of 6 items passed, 6461 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sbvh_builder_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: survivor 24 (all): ../../var/cache/sbvh/main/eco2/src/rtl/ref_buffer.sv:93: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_ref_buffer
          note: survivor 27 (all): ../../var/cache/sbvh/main/eco2/src/rtl/sbvh_builder.sv:140: rst_vertex_buffer stuck at 0
          note: survivor 109 (control): ../../var/cache/sbvh/main/eco2/src/rtl/setup.sv:450: u_setup.conv_axis[1] stuck at 0 in 'end else if (conv_valid) begin', in the l
          note: not a full proof: 121 of 120064 compare points rest on 20000 random cycles (u_sah_eval.count_q[100], u_sah_eval.count_q[101], u_sah_eval.count_q[102] and 
          note: the deck ran on 141 of the die's 704 windows; --seed draws others
          note: 98545 markers lie in 15 rules that stock blocks break too, and are not judged

The shift mode's false path from ``por_n`` to the seven pins passed the
constrained and exceptions checks, so design review row V2 did not occur.
The crossing check takes no path that ends at a port, so it has no entry
for those paths (an entry for them matched nothing in a trial run), and
the reset entries passed with the raw ``por_n`` reaching the gates (row
V3 did not occur either).

The frozen check compared the ECO's layout with release 1.3's rebuilt final
DEF and kept ports, pins, pin order, outline, clock tree, placement and
base layers, and every shape on V0, V7, M8, V8 and M9:

=============== ======= =====
Figure          Run 036 Goal
=============== ======= =====
cells_added     0       0
cells_moved     0       0
cells_removed   0       0
cells_resized   0       0
nets_rerouted   30      30
=============== ======= =====

The new timing paths
--------------------

From sign-off's own extraction at SS in mode ``func``, the paths from
``por_n`` to the pins (required time 900 ps less the output delay)::

  Startpoint: por_n (input port)
  Endpoint: m_axi_awvalid (output port clocked by core_clk)
     1   12.3212    0.0483    0.0269    0.0269 ^ por_n (in)
     3   12.6258    0.0824    0.0612    0.0881 ^ input1538/Y (BUFx2_ASAP7_75t_L)
     2   19.0801    0.0445    0.0573    0.1455 ^ spare_g25_buf0/Y (BUFx8_ASAP7_75t_L)
     2   16.8588    0.0391    0.0573    0.2028 ^ spare_g30_buf0/Y (BUFx8_ASAP7_75t_L)
     1    5.6337    0.0420    0.0541    0.2569 ^ spare_g35_and0/Y (AND2x2_ASAP7_75t_L)
     1    4.2612    0.0310    0.0407    0.2976 ^ output1656/Y (BUFx2_ASAP7_75t_L)
                                        0.3150   data required time
                                        0.0168   slack (MET)

The next are ``m_axi_bready`` (+26.7 ps), ``m_axi_wvalid`` (+27.7 ps),
``m_axi_rready`` (+40.8 ps) and ``m_axi_arvalid`` (+74.4 ps). The worst
clocked path is release 1.3's, from ``m_axi_awready`` into
``u_axi_wr.u_aw.out_data[38]``, at +8.8 ps, against +9.7 ps in release 1.3; that path was not changed, and the difference was not traced.

The project's checks
--------------------

On the ECO's layout, with the patched RTL and bench::

  RESET CHECK PASS
  SCAN CHECK PASS
  SLVT CHECK PASS: 7.9% SLVT, at most 25%
  VIEWS CHECK PASS: LEF matches the DEF, and every budgeted port's slack in the small top is within 18 ps of sign-off's at SS and FF
  RESET CHECK PASS                      (final netlist, all-unknown start and random shift)
  eco2: the spare check misses only the distance bound, which signoff/pending lists (spare-bound)
  eco2-bad: por-rise failed on the rise check, as it must
  eco2-bad: late-read failed with the strict models and passed with the standard ones, as it must

Each of the release's checks failed on its bad input (``checks-bad``), and
the layout report gives the widest port register offset as 16.4 ps at SS.
The spare-cell check fails on the ECO's layout for AND2 (60.8 um) and
BUFx8 (61.1 um), as run 035 says.

The views check first failed on the seven gated outputs (up to +71.2 ps
between model and sign-off at ``m_axi_bready``), because its small top did
not bound the resets, so the models' paths from ``por_n`` went untimed
there while sign-off took them as the ports' worst. The small top now
bounds them as the block's constraints do, short by the early arrival like
its output delays, and the check passes (largest difference -40.5 ps at
``m_axi_araddr[6]``, an input within the clock spread) and still fails on
its bad input.

The figures of the record (``runs/signoff.csv``, rows ``sbvh_builder_eco2``)
are release 1.3's but for setup slack (+8.8 ps from +9.7 ps), power
(74.17 mW from 73.50 mW), the IR drop (0.89% from 0.88%), the synthesized
cells of the patched RTL (171,038) and the exceptions (8 from 7, the shift
mode's false path). The power comes from the bench's workload run, in which
``por_n`` stays high and no new cell switches. The likely cause is the
strict macro models, whose read data turns random in a cycle that follows
no read; a run with the standard models was not made.

What was not run
----------------

``make signoff`` on a clean checkout and ``make release`` were not run for
release 1.4. The ``scan_en`` report and the idle power estimate were not
made again.
