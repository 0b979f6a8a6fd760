Integration notes
=================

``sbvh_builder`` is a hard block with one clock, two resets, a command and a
result port to the engine's build scheduler, and an AXI4 master to the L2
crossbar. It is hardened once and placed four times, once in each build
engine. This page gives you what you need to place, connect, power and time
the four copies at the chip level from the views, without the RTL. The
ports and their behaviour are in the interface specification (Interface of
sbvh_builder). The figures come from run 030, ``make signoff`` on a clean
checkout of release 1.3 (the README names the commit). Run 032 rebuilt the
same layout byte for byte on a new machine, and the release sign-off (run
033) passed on its build. Release 1.3 has
release 1.2's function and ports, on a new layout with spare cells and the
scan enable timed in shift mode.

Release 1.4 is release 1.3 with ECO 2, a change in metal alone that holds
the seven handshake outputs low whenever ``por_n`` is low (Reset, below).
Its whole sign-off run (run 036) gave the same clock figures, since the
change adds no cell and leaves the clock tree's wires as they were, and
the figures that moved are given here as run 036's. Its views are written
by ``make eco2-views`` under ``build/eco2/views``. Release 1.4 has not yet
had ``make signoff`` on a clean checkout or its release sign-off.

Views
-----

``make signoff`` writes the views under ``build/views`` (``make views``
alone, after ``make ci-flow``). Nothing under ``build/`` is committed, so
you rebuild them from the release commit.

=============================== ============================================
File                            Content
=============================== ============================================
``sbvh_builder.gds``            the signed-off layout, with the kit's cells
                                merged; the SRAM macros are the kit's black
                                boxes
``sbvh_builder.lef``            abstract: the frozen die of 316.764 x
                                211.14 um, every pin on its side and layer,
                                the supply pins on M9, M1 to M7 obstructed
                                over the die, and the block's own M8 straps
                                as obstructions
``sbvh_builder_slow.lib``       timing model at SS (0.63 V, 100 C)
``sbvh_builder_fast.lib``       timing model at FF
``sbvh_builder_slow.clock``,    the reference register and its early and late
``sbvh_builder_fast.clock``     clock arrival at each corner
``sbvh_builder.v``              the final netlist, without physical-only
                                cells
``sbvh_builder_slow.spef``,     parasitics of the final layout
``sbvh_builder_fast.spef``
``sbvh_builder.func.sdc``,      the block's constraints of modes ``func`` and
``sbvh_builder.shift.sdc``      ``shift``, with every port budget resolved
                                against its reference register at SS
=============================== ============================================

Each timing model is written in a session that loads only its own corner,
so the fast model never carries slow delays. The models are written from the
constraints without their ``set_driving_cell`` lines, so that no arc counts
the driver of ``core_clk``, and with no source latency. Every arc holds the
block's own clock tree, from the ``core_clk`` pin to the registers, and the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk`` give
its insertion delay to a chip clock tree builder. Note that one set of RC
rules serves both corners.

Clock
-----

``core_clk`` enters on the south edge, in the channel nearest the middle,
and runs at 900 ps in mode ``func`` and 10 ns in mode ``shift``. The
block's tree is built from the pin, and every port budget counts from the
mean clock arrival at the registers, represented by one reference register.

==================================== ================ ================
Figure, run 030                      SS               FF
==================================== ================ ================
register insertion delay, min to max 330.1 to 382.5   193.8 to 222.0
                                     ps               ps
mean register insertion delay        357.0 ps         208.6 ps
reference register, early to late    321.3 to 373.8   188.8 to 219.2
                                     ps               ps
register skew                        52.4 ps          28.2 ps
port registers against the mean      -16.9 to +13.6   -10.3 to +5.0 ps
                                     ps
macro clock pins against the mean    145.8 ps earlier 83.6 ps earlier
==================================== ================ ================

Sign-off gives 49.0 ps of clock skew and 25.1 ps of port register offset in
the same run (release 1.2: 33.5 ps and 15.2 ps). The registers include the
90 spare flops, which hang on the same tree. The macro clock pins are
the outputs of the macros' clock gates, and their arrival is inside the
block. The chip's tree has to deliver ``core_clk`` to the pin and
clock the chip's registers on these ports at the block's mean register
arrival, which sign-off puts at 350.4 ps after the clock source at SS and
206.5 ps at FF. A tree builder that reads the clock tree path arcs does
this when it treats the pin as a sink with that insertion delay. Every
budget below assumes it.

Clock gating
------------

Inside the block ``core_clk`` reaches most registers through clock gates
(the specification, Clocking and reset): 111 gates of the RTL in the units,
657 gates that synthesis added on shared load enables, and one gate in front
of each of the twelve SRAM macros, enabled by that macro's chip enable.
Nothing of this shows at the pins. The timing models and the insertion
delay above already hold the gates. Two rules reach the chip:

* ``scan_en`` opens every gate through its ``SE`` pin, so that shift clocks
  every flop and every macro. Mode ``shift`` times it like any input with
  the tester's budget (Scan below), so its fall before the capture edge is
  timed.
* An idle copy (clock running, no node in flight) keeps its macros' and most
  registers' clocks stopped, so gating ``core_clk`` at the chip saves less
  than it did in release 1.0 (Power below).

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized
inside the block by two flops each. The interface specification (Reset)
gives each port's behaviour by edge, counted from E0, the first rising edge
that samples the pin low.

* ``rst_n`` is the builder reset. It can be asserted at any time, also with
  AXI transactions outstanding, because the crossbar is not reset with the
  builder. ``cmd_ready`` and ``res_valid`` are low after E2, so the last
  command or result beat can transfer at E2, and the units are cleared at
  E3. The block then finishes the write bursts whose address it has
  presented, with ``wstrb`` 0 on the beats that it first presents from E3
  on, accepts and discards every R and B beat it is owed, and keeps
  ``cmd_ready`` low until the port is idle. Do not reset the crossbar port
  that serves the block with ``rst_n``, because the drain waits for every
  response that the block is owed.
* Command beats taken at E0 to E2 are discarded, and so are a queued or
  partial descriptor and a pending configuration. The configuration returns
  to its values at reset, so send it again after every reset. Result beats
  taken at E0 to E2 are correct beats of their node, and every node whose
  result is not complete by E2 is abandoned, with its child lists
  undefined.
* ``por_n`` is the power-on reset. Hold it low for at least four rising
  edges after power-up, and again after every scan shift, counting only
  edges with ``scan_en`` low. It clears everything, the AXI port registers
  and outstanding counts included. From release 1.4 the AXI valids and
  readies, ``cmd_ready`` and ``res_valid`` are low whenever ``por_n`` is
  low, from the first instant and with no clock edge, so the crossbar port
  and the scheduler need not be held in reset at power-up or after a scan
  shift. The payloads (``m_axi_*addr``, ``m_axi_wdata``, ``res_data`` and
  the rest) stay undefined until E2 or E3, with their valids low.
* A ``por_n`` fall abandons every AXI transaction in flight: a presented
  valid falls without its handshake, and the outstanding counts are
  cleared. If you assert ``por_n`` while the block may have transactions
  outstanding, reset the crossbar port that serves it with ``por_n``, or
  R and B beats that arrive after the release are taken for new ones, and
  take ``cmd_valid`` low at the same instant. A partly sent or queued
  descriptor is discarded, so send it again from its first beat.
* Keep ``por_n`` free of glitches. A pulse too short for the synchronizer
  to sample can hold a valid low across the crossbar's sampling edge while
  the block takes the ready as a transfer, and the beat is then lost with
  no reset.
* While ``scan_en`` is high the port registers shift with the chains, and
  with ``por_n`` high the seven handshake outputs follow them. Hold
  ``por_n`` low through the shift unless the crossbar and the scheduler are
  in test mode too.
* Hold each reset pin low for at least two clock periods, so that the
  synchronizer samples it low whatever the phase of its fall.

``cmd_ready`` is first high after rising edge 4 when both resets are
sampled high at rising edge 1 and the block is owed no R or B beat, and
otherwise after edge X + 3, where X is the edge that takes the last R or B
beat that it is owed (an R beat taken at edge 2 counts as taken at edge 1),
if that is later. Each reset wire has a bound of 900 ps from the pin to
its first synchronizer stage, and no hold check. In mode ``func`` the same bound, less the output delay, times
``por_n`` to the seven gated outputs, so ``por_n`` reaches an AXI pin
within 315 ps and ``cmd_ready`` or ``res_valid`` within 495 ps of its own
pin at SS. In mode ``shift`` those paths are false.

Port timing
-----------

Every output comes from a flop and every data or valid input goes into a
flop. The four ready inputs of the channels that the block sends on
(``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready`` and ``res_ready``)
load their channel's output register in the same cycle, so you must
deliver them within the budget. The budgets assume a BUFx4 driver and a
4 fF load on every port. The worst slack of each interface is given flat,
as sign-off timed it, and with the timing model in a small top whose
registers are clocked at the reference register's arrival (``make
views-check``).

================= ========== ========== ============ ============ ============ ============
Ports             Input      Output     Setup at SS, Setup at SS, Hold at FF,  Hold at FF,
                  delay      delay      sign-off     model        sign-off     model
================= ========== ========== ============ ============ ============ ============
AXI inputs        585 ps                9.7 ps       8.9 ps       7.3 ps       6.5 ps
AXI outputs                  585 ps     94.0 ps      70.6 ps      43.0 ps      25.3 ps
command, result              405 ps     296.6 ps     265.7 ps     39.1 ps      21.7 ps
outputs
command, result   360 ps                144.8 ps     140.4 ps     13.9 ps      11.8 ps
inputs
================= ========== ========== ============ ============ ============ ============

The AXI address-write ready input is the tightest port for setup, and the
AXI read data inputs for hold at FF. The models agree with the flat timing
on inputs to within 6.7 ps. On outputs they read 11.7 to 39.7 ps less
slack, because sign-off credits each output path with the part of the
tree that its register shares with the reference register, and a chip
register shares none of it. Use the models' figures. In mode ``shift``
every port has a tester budget of 3 ns, ``scan_en`` included, and
sign-off's worst slack over all paths is 799.9 ps for setup at SS (the
bound on the reset wires) and 4.4 ps for hold at FF.

Pins and keep-outs
------------------

=========== ======= ====== ==================================================
Edge        Layer   Pins   Ports
=========== ======= ====== ==================================================
north       M5      706    AXI, with AW, W and B over the west half and AR
                           and R over the east half
west        M4      260    ``cmd_*`` and ``res_*``
south       M5      36     ``core_clk``, ``por_n``, ``rst_n``, ``scan_en``,
                           ``scan_in[15:0]``, ``scan_out[15:0]``
=========== ======= ====== ==================================================

The block uses M1 to M7 everywhere inside its outline, and the LEF
obstructs those layers over the whole die. M8 carries the block's own 20
horizontal straps, which the LEF gives as obstructions, and M9 carries only
the supply pins, so the chip's M9 straps can run over the block. The AXI
pins are on a tight pitch along the north edge, so leave a routing channel
north of each copy for the wires to its 706 AXI pins.

Power
-----

The supply pins ``VDD`` and ``VSS`` are 15 straps each on M9, 1.6 um wide
and 206.8 um long, every 21.6 um, with VDD starting at x = 7.96 um and VSS at
x = 5.36 um from the block's origin. Connect the chip's M9 grid to every
strap. Place each copy so that its straps fall on the chip's M9 straps of
the same net, which means an x origin on the chip's 21.6 um strap pitch.
The views were built and checked at R0 only. A copy mirrored about the
vertical axis (MY) has its command and result pins on the east edge and its
straps and M5 pins at 316.764 um less their x, so check those against the
chip's strap pitch and M5 tracks before you mirror a copy.

========================================= ============ =============
Figure, run 030, TT and 0.7 V              Per copy     Four copies
========================================= ============ =============
power at the workload (goal 90 mW a copy) 73.5 mW      294.0 mW
macros: Liberty power and 2 mW a macro    37.8 mW      151.2 mW
sequential                                14.7 mW      58.8 mW
clock tree and clock gates                8.6 mW       34.5 mW
combinational                             12.4 mW      49.4 mW
of all cells: leakage                     1.9 mW       7.7 mW
idle copy, release 1.1 estimate: cells    10.5 mW      42.0 mW
idle, same estimate, with 2 mW a macro    34.5 mW      138.0 mW
static IR drop, block's own               6.2 mV       in each copy
IR drop, share of 0.7 V (limit 2.5%)      0.88%        in each copy
========================================= ============ =============

In release 1.4 (run 036) the power at the workload reads 74.2 mW a copy
(296.7 mW for four) and the IR drop 6.2 mV (0.89%). The bench of release
1.4 uses strict macro models, whose read data turns random in cycles
without a read, which is the likely cause of the rise.

Release 1.0 drew 111.8 mW per copy (447 mW for four) with an IR drop of
8.1 mV. The power check takes its figures from the typical libraries at TT
and 0.7 V, and the IR check takes its drop at the same corner and supply,
with the workload's power. At the hand-off sheet's slow corner (SS,
0.63 V) neither was measured. The power comes from the bench's workload run
(``+test=workload``) at 900 ps, with activity from a simulation without cell
delays, so glitch power is left out. The four groups sum to the figure per
copy. The limits add 2 mW for each of the twelve SRAM macros to their
Liberty power; the macros' own Liberty power is 13.8 mW, of which 11.8 mW at
their clock pins, which the gates stop in cycles without access. A compiled
SRAM stops its own clock with its chip enable, so the saving against release
1.0 rests on the macro model and is smaller on such a macro.

The idle figures estimate a copy with the clock running and no node in
flight: the final netlist simulated without delays through reset and 2,000
idle cycles, with the command port empty, every ready input high and no
response, and that activity read in the power check's own timer set-up
(``make idle-power``). The cells draw 10.5 mW, most of it in the clock tree
and at the clock pins of flops that idle leaves clocked; with the limits'
2 mW a macro, which the power check would add whatever the macro's clock
does, 34.5 mW. Stopping ``core_clk`` at the chip would save about that
much in an idle copy. The IR drop is the block's own, from its M9 straps
down, with each SRAM macro taken as 2 mW at full clock. The chip's drop to the M9
straps adds to it, so the chip grid must hold its own share to what is left
of the chip's budget.

Scan
----

Full scan runs in 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of
2,453 to 2,454 flops each, 39,254 in all. The chains invert, because the
scan flops have only an inverted output. ``scan_en`` drives every scan
flop's SE pin and every clock gate's SE pin through a buffer tree, and must
be 0 in mode ``func``. In mode ``shift`` the clock runs at 10 ns and every
port has a tester budget of 3 ns, ``scan_en`` included. The tester must
change ``scan_en`` between 0 and 3 ns after a shift edge, as any other
input. Its rise then reaches every ``SE`` pin before the next edge, which
is the first to shift, and its fall reaches them before the next edge,
which is the first to capture. Sign-off times both at SS for setup and at
FF for hold, with the capture paths at the shift period. The 10 ns between
the last shift edge and the capture edge that release 1.2 asked for is no
longer a separate rule: it is the shift period itself. The chip's own
``scan_en`` tree to the four copies must deliver the pin within that 3 ns
budget and no earlier than the clock edge. The port registers are scan flops too, so
the AXI, command and result outputs toggle while the chains shift, and the
chip must keep the crossbar and the scheduler from taking them as
transfers. The project's scan check shifts a pattern through every chain of
the final netlist.

Spare cells
-----------

The layout holds 45 groups of spare cells for metal-only changes, spread
over the standard-cell area on a staggered lattice of about 30 by 62 um,
with groups added in the macro channels. Every standard cell lies within
40 um, Manhattan, of a spare of each kind. Each group holds two INVx2, two
AND2x2, a NAND2x1, a NOR2x1, an AO22x1, an AOI22x1, a BUFx8, two SDFHx1
flops and a TIELOx1. The cells are named ``spare_gNN_KIND`` with a number
(``spare_g07_and1``), and the tie net ``spare_gNN_tie_lo``. Every input is
on the group's tie net but the flops' ``CLK``, which is on the clock tree,
and their ``SE``, which is on the ``scan_en`` tree. Every output is open.

A metal-only change uses them as follows. Find the nearest group of the
kind you need (``make spare-check`` prints every group's centre), take its
inputs off the tie net and onto the signals of the fix, connect its output,
and route only the touched nets again in a scripted stage on the final
database. A flop that a fix uses is already clocked and balanced. To keep
full scan, splice it into a nearby chain of 2,453 flops, so that the chains
stay balanced within one flop: connect the previous flop's ``QN`` to its
``SI`` and its ``QN`` to the next flop's ``SI``, and give the tester the
chain's new length. The gates and the
tie cells are kept from every repair step. Nothing of this shows at the
pins, and the spares draw only their leakage and the flops' clock power.

SRAM macros
-----------

The twelve macros (eight of 256 x 128, two of 256 x 32 and two of 64 x 256)
have typical-only timing views, which the constraints derate by 10% each
way, and the Liberty power of that one view. Every figure on this page that
rests on them (timing through a macro, macro power and the IR drop) is
therefore an estimate. The GDS holds them as the kit's black boxes.

Four copies
-----------

Four copies take four die outlines of 316.764 x 211.14 um (267,528 um2 in
all), plus the routing channels north and west of each copy. The chip's
floorplan must put each copy's origin on the chip's M9 strap pitch of
21.6 um and its pins on the chip's M4 and M5 tracks. The chip's grid must bring M9 straps of both nets over each copy at
the block's strap positions, leave M8 over the block to the block's own
straps, and keep its own drop so that the sum with the block's 0.88% (6.2 mV at TT and
0.7 V) stays within the chip's budget. Each copy draws about 74 mW at the
workload (294 mW for four) and, by release 1.1's estimate, about 11 mW in
its cells when idle, and the chip's clock tree must balance four
``core_clk`` pins as sinks of about 350 ps (SS) insertion delay against the
registers that talk to them.
