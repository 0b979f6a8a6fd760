Design review
=============

The plan was reviewed against the requirements before any design work,
by working concrete cases through it. Each row below is a fault that a
case showed, with the fix that the specification now holds and the test or
run that covers it. Rows R1 to R13 come from the review of the plan. Rows
S1 to S5 come from a second review of the plan, whose cases were added to
the specification and the test plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ready input that only reaches a pin flop makes the sender learn of
       each handshake a cycle late. With ``wready`` 1, 1, 0, 1 a W beat is
       lost or sent twice, or W runs at half rate.
     - high
     - ``m_axi_arready``, ``awready``, ``wready`` and ``res_ready`` load
       their channel's output register in the same cycle. Those registers
       are placed at their pins.
     - bench runs ``backpressure`` and ``stall``; setup slack on the ready
       paths
   * - R2
     - Beats in flight had no place to land. A two-entry R skid with a
       two-cycle ``rready`` loop loses a beat per stall. ``wready`` falling
       in mid-burst with staging reads in flight overwrites beats.
     - high
     - R skid of at least three entries plus one per registered stage in
       the ready loop. An elastic buffer ahead of the W register, filled on
       credits.
     - bench runs ``backpressure`` and ``stall``, with every child-list word
       and burst length checked
   * - R3
     - Fetch had no place to hold references while their triangles are
       gathered, so binning ran near a quarter of its rate.
     - high
     - Both buffers are circular over 512 slots. Reads are issued only for
       free slots, and a read waits while its bank is written.
     - ``FIGURE bin_rate_pct`` of run ``workload``; run ``backpressure``
       with L2 latency from 10 to 100 cycles
   * - R4
     - A bin could get a count and no box. Node x 0 to 8, bins 1 wide,
       triangle (0.5,0,0), (2.5,2,0), (0.5,4,0) gave bin 0 no bounds and
       bin 2 a zero-width box, so spatial costs came out too low.
     - high
     - A piece is the box of the segments at the slab's planes and the
       vertices in the slab, clamped to the reference box. Each lane result
       goes to both bins beside its plane.
     - model self-test and the case ``edges``, bit-exact in the bench
   * - R5
     - Fourteen candidates a cycle at full precision needed 84 multipliers,
       about 28,000 cells, against a unit budget of 16,000.
     - high
     - Areas and costs at reduced precision (6-bit extents, 8-bit areas and
       counts), fixed in the model and matched bit for bit.
     - synthesis of ``sah_eval`` alone; ``FIGURE decision_latency_cycles``
   * - R6
     - The unit budget and the flow's additions summed to about 119,000
       cells, above the 110,000 that sign-off fits.
     - high
     - ``LANES`` is set from the first synthesis to come nearest 85,000.
       Macro clock pins take an earlier tap in place of hold buffers.
     - first synthesis count in the run records; sign-off size check
   * - R7
     - A reset in mid-burst dropped ``wvalid``, so the next node's beats
       finished the old burst at the old address. A stale R beat after reset
       was taken as data.
     - high
     - The AXI engines finish every presented burst with ``wstrb`` 0 and
       discard R and B until nothing is owed. ``cmd_ready`` stays low until
       then.
     - bench run ``reset``
   * - R8
     - A synchronous reset never reaches registers whose clock gate is
       closed, so ``res_valid`` could be X after reset.
     - high
     - Every clock gate's enable includes its unit's reset.
     - four-state reset simulation; gate-level runs from random starts
   * - R9
     - ``bin_rate_pct`` on a 512-reference node included the gather's round
       trip and read 89.5% for a design that sustains the rate.
     - medium
     - Measured on a node of at least 4,096 references at a stated L2
       latency of 40 cycles.
     - run ``workload``
   * - R10
     - A fixed pipeline depth misreads the latency when the last reference
       straddles many planes.
     - medium
     - The bench makes each node's last reference straddle nothing and holds
       it back until the pipeline is idle. An RTL assertion checks every
       node.
     - run ``latency``; the RTL assertion
   * - R11
     - The second pass of a large node re-read every triangle, giving 0.33
       children a cycle.
     - medium
     - The second pass gathers triangles only for straddlers of a spatial
       split.
     - case ``edges``, nodes of 600 references with both split kinds
   * - R12
     - An 8-entry plane queue gives 0.945 reference-axes a cycle at
       ``LANES`` = 4.
     - medium
     - 32 planes, with triangles held once in an 8-entry store, sized by the
       cycle model.
     - the cycle model; ``FIGURE bin_rate_pct``
   * - R13
     - Taking all 24 bins at once needs 4,032 wires across the lanes, and
       the bin loop with every writer merged in it used 0.85 of the period.
     - medium
     - One axis per cycle, the SAH evaluator beside the bin file, and a
       registered pre-merge so that the loop holds one combine.
     - placement congestion and timing of the bin registers
   * - S1
     - A triangle cut by an earlier split can have vertices far outside
       the node. Saturated 16-bit coordinates put them at the node's corner
       and the pieces miss the triangle.
     - high
     - Vertices are converted with one node extent of range on each side.
       A triangle with a vertex beyond that is wide, and is binned and
       partitioned from its reference box, which is outward.
     - model self-test; case ``edges``
   * - S2
     - A builder reset withdraws AXI valids that have not been accepted,
       which breaks the AXI rules and leaves orphan W beats in the crossbar.
     - high
     - The AXI port registers are outside the builder reset. A presented
       valid stays until accepted, and every burst whose AW was presented
       is completed.
     - bench run ``reset`` with protocol checks
   * - S3
     - A reference cut by an earlier split gets no box in its entry bin when
       the cut face is not a bin plane.
     - high
     - When the triangle reaches past the reference box on a face, the
       entry or exit bin also gets the reference box limited to that slab.
     - model self-test; case ``edges``
   * - S4
     - One reset pin cannot both keep the outstanding AXI counts through a
       builder reset and clear them at power-up.
     - high
     - A power-on reset input ``por_n`` clears the AXI engines. ``rst_n``
       starts the drain without clearing them.
     - bench run ``reset`` with ``por_n`` and ``rst_n``
   * - S5
     - Crossings computed from rounded vertices are not outward on steep
       edges, and the piece misses about 5% of the node's height.
     - high
     - The clip works on the window of the plane that covers the vertices'
       rounding, so the segment stays outward.
     - model self-test; case ``edges``

Review of the changes
---------------------

The changes that the first synthesis and the second review brought (the
power-on reset, the power-of-two node grid, the clip and bin rules, the
log-domain SAH arithmetic, ``LANES`` = 1, the binning depth, and the
records of converted references) were reviewed in the same way. Rows C1 to
C8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Each axis has its own grid unit, but areas were taken from cell
       extents as if the cells were cubes. Node x 0 to 1024, y 0 to 1, z 0
       to 1024 gives 512 cells on every axis, and two layers of tiles in y
       then choose a y split whose true cost is twice that of the x split.
     - high
     - Add eight times the axis's grid exponent above the node's smallest
       to the log of each extent, which is exact for powers of two.
     - fixed; model tests "axis scale" and "unequal cells", and the edges
       case's node of unequal cells (x or z plane 2 wins over y)
   * - C2
     - After the log-domain SAH and the records, about 171,500 cells remain
       against the 110,000 that the sign-off machine fits in one level.
     - high
     - The planned size is corrected to about 177,000 cells at ``LANES`` =
       1, the least of its range (specification, Size), and the sign-off
       limits now plan that count. No function was cut.
     - sign-off size check, run 014
   * - C3
     - In the second pass of a large node, a fetch write, a setup read and a
       partition read of each reference on two single-port banks allow at
       most 0.67 references a cycle.
     - medium
     - Fetch finds each reference's side as it converts the split axis,
       setup converts only the straddlers and hands every record to
       partition directly, and partition reads each reference once, so
       only a straddler is read twice, which its two gather beats pay for.
     - bench run ``large`` (98.5% for the object split, 97.8% of the
       bound for the spatial split), run 016
   * - C4
     - ``rst_n`` withdraws a result beat that ``res_ready`` has not taken.
     - low
     - The interface now states that the scheduler drops such a beat.
     - interface, Reset
   * - C5
     - Scan shift leaves arbitrary outstanding counts, and a later ``rst_n``
       drain waits for ever.
     - low
     - The interface now requires ``por_n`` after every scan shift.
     - interface, Reset
   * - C6
     - A decision beat queued behind earlier beats that ``res_ready`` holds
       appears more than 16 cycles after the last bin update.
     - low
     - The interface states the bound for a free result port, as the RTL
       assertion checks it.
     - interface, Decision latency
   * - C7
     - The longest drain after ``rst_n`` was not stated.
     - low
     - The interface now bounds it by the owed read and write beats.
     - interface, Reset
   * - C8
     - The log-add table ends at a difference of 31, where its entry is 1,
       while exact rounding gives 0 from 36 up, so la(200, 100) is 201.
     - low
     - Extend the table to 36. This changes SAH quality only.
     - fixed; model test "SAH tables" (la(200, 164) is 200)

Review of the clock gating
--------------------------

The clock gating plan in the specification (Clocking and reset, Power) was
reviewed by working cases through it before the layout was signed off. Rows
G1 to G6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The pre-merge gate opens on ``any_input | rst``. Read as written, a
       hit held in the pre-merge registers while that gate is closed would
       be merged into its bin again in every cycle.
     - high, as written
     - None in the RTL. ``rec_valid_q`` and ``piece_hit_q`` are on the
       ungated clock and are reset and loaded in every cycle, and only
       ``rec_q`` and ``piece_q`` are behind ``u_premerge_gate``, as in
       release 1.0. The specification now says which registers are behind
       which gate.
     - every bench run, with the bins bit-exact against the model
   * - G2
     - ``m_axi_arready``, ``m_axi_awready`` and ``m_axi_wready`` reached the
       enables of 36 register gates, whose setup comes before the gate's
       early clock, while the port budget planned a load multiplexer.
     - medium
     - Synthesis leaves the AR, AW and W channel registers ungated (657
       register gates over 9,256 bits), so those readies end at load
       multiplexers. ``res_ready`` reaches the result interface's RTL gates
       with about 370 ps of its 468 ps left. The port budgets are rewritten.
     - sign-off setup and hold slack on the ready paths
   * - G3
     - The macro models drive ``rd_out`` unknown only on a clock edge
       without a read. With the clock gated, a read register that loads a
       cycle late sees the held data, and fails only where the bank was
       accessed again.
     - medium
     - Open, a limit of detection. The testbench is locked as released, so
       no test was added.
     - mutant check on the gated RTL: 28 of 30 and 19 of 20 control,
       survivors 24, 27 and 109 as in release 1.0
   * - G4
     - The fall of ``scan_en`` before the capture edge is timed in neither
       mode, because functional mode holds it at 0 and shift mode at 1. A
       gate whose ``SE`` is still high passes the capture edge.
     - low
     - Release 1.3: shift mode leaves ``scan_en`` free and times it from
       the tester's 3 ns budget into every ``SE`` pin at the shift period,
       setup at SS and hold at FF (row S2 below). Until then the tester
       gave 10 ns between the last shift edge and the capture edge.
     - sign-off slack in mode ``shift``; ``make scan-enable-report``
       (runs 029 and 030)
   * - G5
     - The reason given for enable hold, a gate clock at or before that of
       the launching registers, does not hold for ``res_ready``, which is
       launched outside the block.
     - low
     - The specification states that this hold rests on the port's minimum
       input delay.
     - sign-off hold timing at SS and FF
   * - G6
     - Slips in the text: every gate given as ICGx2 (the macro gates are
       ICGx5), ``bin_axis`` of 1,312 flops against 8 x 168 bits, break-even
       values of 7.2 and 14.9 at a duty of 0.8 and 0.9, and a macro lead
       said to cover hold without the 5% derates.
     - low
     - Corrected. A bin is 168 bits, and synthesis removes the 32 count
       bits of each axis that the SAH sweep never reads. The break-even
       values are 7.1 and 14.8. The derates take about 6 ps, which the
       launching flop's clock-to-output (about 35 ps at FF) covers.
     - ``bin_t`` and the netlist's register list; the break-even formula

The review also worked these cases and found no fault:

- A write in the first cycle after a gate opens lands, because the enable
  that opens the gate is settled before the edge that loads the register.
- A reset while a gate is closed reaches its registers, because every gate
  whose registers have a reset value opens for the reset.
- A macro read whose clock opens late is guarded by the gate's enable setup
  check and by the macro pin checks at SS and FF.
- Scan shift clocks every flop and macro, because ``scan_en`` opens every
  gate at its ``SE`` pin.
- The bin file loop has no new gate on it, so a bin written in one cycle is
  still seen by every writer in the next.
- Every enable path is timed at SS with the registers' derates and
  uncertainty, less the gate's setup and lead.
- The power arithmetic of the group and unit tables and of the macros'
  clock share adds up.

Review of release 1.1: the ports in reset
-----------------------------------------

Release 1.1's RTL was read against the interface specification for faults
at limits, on errors and at resets, as seen at the ports. Rows E1 to E3 are
its findings. They are fixed by ECO 1 on release 1.1's database, with the
bench change and the RTL change as patches (``eco/``). The corrected
Reset section of the interface specification was then reviewed alone,
against the requirements, by working cases through it edge by edge. Rows
F1 to F9 are that review's findings. E0 is the first rising edge that
samples a reset pin low, and the units' registers clear at E3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A node is in flight with the queue empty and ``cmd_ready`` 1 when
       ``rst_n`` falls and the scheduler presents the next descriptor.
       ``cmd_ready`` is cleared only by the unit's own reset flop, so beats
       transfer at E0 to E3, the last while ``cmd_if`` is in reset.
     - medium
     - ``cmd_if`` clears ``cmd_ready`` with the synchronized reset, one
       edge before its unit reset, so the last beat can transfer at E2.
       Beats taken at E0 to E2 are discarded, as the interface now says.
     - patched bench, run ``reset``, which fails on release 1.1 (run 025)
   * - E2
     - ``rst_n`` falls during a node's closing result beats with
       ``res_ready`` 1. Up to four beats transfer at E0 to E3, the last
       while ``res_if`` is in reset. New AR and AW bursts can start at E0
       to E2, against "no new transaction starts".
     - low to medium
     - ``res_if`` clears ``res_valid`` with the synchronized reset, so no
       result beat transfers from E3. The interface gives by edge that AR
       and AW bursts first presented after E0 to E2 are ordinary bursts,
       completed by the drain, and that none starts from E3.
     - patched bench, run ``reset``
   * - E3
     - At power-up and after a scan shift the AR, AW and W valids are
       undefined until edge 4 of ``por_n``, against the AXI4 rule that a
       master drives them low in reset, and the interface did not say so.
     - medium
     - Stated as an exception with its reason (synchronous resets only),
       and the L2 port and the scheduler must ignore the block while
       ``por_n`` is low. The RTL is unchanged here.
     - patched reset check, from power-up and after a scan shift
   * - F1
     - At power-up ``cmd_ready`` and ``res_valid`` are undefined until E2,
       so a scheduler out of reset can take random result beats. Only the
       L2 port was told to hold off, and the AXI valids were said to hold
       their value although they can change.
     - medium
     - Every output is undefined and may change until it is cleared. The
       scheduler holds ``cmd_valid`` and ``res_ready`` low while ``por_n``
       is low. "Correct beats" applies to ``rst_n`` alone.
     - patched reset check
   * - F2
     - A node of 300 references with ``left_addr`` equal to ``ref_addr``
       is abandoned by ``rst_n`` after its writes completed. Sent again, it
       reads its left children as input.
     - medium
     - The child lists of an abandoned node are undefined, and so is its
       reference list where they overlap. The scheduler restores the list
       before it sends the node again.
     - not tested, stated in the interface specification
   * - F3
     - After ``rst_n`` the active configuration could be read as kept or as
       returned to its values at reset, and the decision differs.
     - medium
     - ``rst_n`` returns the configuration and the remaining duplicate
       budget to their values at reset.
     - not tested apart, stated in the interface specification
   * - F4
     - A W beat loaded at E2 and taken at E5 was said both to keep its
       strobes and to carry ``wstrb`` 0.
     - low
     - A W beat first presented after E3 or later carries ``wstrb`` 0, and
       one presented earlier keeps its data and strobes.
     - bench AXI checker, run ``reset``
   * - F5
     - An integrator who resets the crossbar port with ``rst_n`` drops
       accepted reads, and ``cmd_ready`` never rises.
     - medium
     - The crossbar port must stay out of ``rst_n`` and complete every
       presented burst.
     - stated in the interface specification and the integration notes
   * - F6
     - A scan shift with ``por_n`` high and the crossbar live sends random
       bursts, and shift edges could be counted among the four of
       ``por_n``.
     - low
     - The L2 port and the scheduler ignore the block from the rise of
       ``scan_en``, and only edges with ``scan_en`` low count.
     - patched reset check after a scan shift
   * - F7
     - A reset pin that falls in the synchronizer's setup window and rises
       one period later may not be sampled. E0 was not counted for each
       pin.
     - low
     - Each pin counts its own E0, and a reset pin is held low for at
       least two clock periods.
     - stated in the interface specification
   * - F8
     - With ``rst_n`` low for one edge an AR can still be presented after
       E2, so "nothing outstanding at edge 1" did not decide when
       ``cmd_ready`` rises, and "completed" named no edge.
     - low
     - ``cmd_ready`` is first high after the later of release edge 4 and
       edge X + 3, where X takes the last R or B beat that the block is
       owed, so a command beat can be taken at edge 5 or X + 4.
     - bench, every reset (``cmd_ready`` checked to the edge)
   * - F9
     - "Every node that starts returns exactly six beats" contradicted the
       abandoned nodes of a reset.
     - low
     - "unless a reset abandons it"
     - the interface specification

The review of the corrected Reset section also worked these cases and found
no fault: a command beat at E0 on a descriptor's first beat (its later
beats are dropped as out of order after the reset, so the scheduler starts
the descriptor again with its first beat); configuration beats and last
beats at E0 to E2; a result beat with ``res_ready`` 0 (withdrawn after E2);
``rst_n`` low at exactly one edge and low at none; both resets together;
``por_n`` alone; AR or AW bursts first presented at E0 to E2, which are
counted in the drain; a reset taken again during the drain; and the first
command and the first AXI transaction after each reset.

Review of release 1.2: readiness for late changes
-------------------------------------------------

Release 1.2 was read for what the next base layout needs: whether a late
fix can be made in metal alone, and whether every transition of the test
controls is timed. Rows S1 and S2 are its findings, numbered in that review
and distinct from the plan review's rows S1 to S5 above. The plan that
answers them (the specification's Spare cells and Scan sections and the
shift mode's constraints) was then reviewed on its own, against the
requirements, by working cases through it. Rows T1 to T7 are that review's
findings, each fixed before the release 1.3 layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The routed layout holds no spare cells. ECO 1 needed an inverter and
       an AND gate per register, placed in free sites, so every mask
       changed. After a tape-out the same fix would need a new mask set.
     - medium
     - Groups of spare gates and flops, inputs tied and outputs open, on a
       lattice over the standard-cell area and in the macro channels,
       every standard cell within 40 um of a spare of each kind, kept
       through repair (specification, Spare cells).
     - ``make spare-check`` on the final layout, and its bad input with one
       region's spares removed (runs 028 and 030)
   * - S2
     - Design review G4: shift mode holds ``scan_en`` at 1 and functional
       mode at 0, so its fall before the capture edge, into about 40,000
       scan selects and every clock gate's test enable, is timed in
       neither mode.
     - medium
     - Shift mode leaves ``scan_en`` free and times it from the tester's
       budget of 3 ns into every ``SE`` pin at 10 ns, setup at SS and hold
       at FF, with the capture paths timed at that period too.
     - sign-off slack in mode ``shift``; ``make scan-enable-report``
       (runs 029 and 030)
   * - T1
     - With ``scan_en`` free in shift mode, sign-off's crossing search takes
       the scan paths at ``scan_en`` 0, so ``rst_n`` and ``por_n`` reach
       the synchronizers' first stages in shift mode too. The reset entry
       named mode ``func`` only, and the crossing check failed in mode
       ``shift`` with two unlisted crossings.
     - medium
     - A reset crossing entry for mode ``shift``, with its reason.
     - sign-off crossings in both modes (runs 028 and 030)
   * - T2
     - A spare flop that a fix uses is a register outside every scan
       chain. An ECO that adds one state bit to ``cmd_if`` would leave
       39,255 functional flops with 39,254 on chains, against full scan,
       and no check would report it.
     - medium
     - The spare flops are SDFH scan flops on no chain, with ``SE`` on the
       ``scan_en`` tree and ``SI`` tied low, so that the fix can splice
       the flop into its strip's chain in the same metal change. The
       scan checks count them apart from the chained flops.
     - spare-cell check (SE on the ``scan_en`` tree, SI tied);
       floorplan and scan checks (run 030)
   * - T3
     - The wire figure was wrong: 80 um of M3 is 2.9 kohm, not 1.5 kohm.
       A spare AND2x2 30 um from its register adds about 55 ps at SS, and
       one at 40 um about 67 to 84 ps (estimates from the SS tables). Of
       release 1.1's 39,254 register endpoints, 1,230 have less than 60 ps
       of setup slack at SS.
     - low
     - The specification gives the figure and the added delay, and says
       that a tighter path needs a nearer spare or a base-layer change.
     - the specification (Spare cells)
   * - T4
     - The reason given for the lattice pitch was wrong. A site moves to
       its nearest row point by up to ``p / 2`` (13.7 um seen), not by one
       sampling step, so the lattice alone does not hold the radius.
     - low
     - The specification says that the channel fill (step 3) holds the
       radius at every row point and the lattice sets the base pattern.
     - spare-cell check's distances (runs 028 and 030)
   * - T5
     - The integration notes and row G4 still asked the tester for 10 ns
       before capture because the fall of ``scan_en`` was untimed.
     - low
     - Both now give the timed budget: ``scan_en`` changes 0 to 3 ns after
       a shift edge.
     - the integration notes (Scan), row G4
   * - T6
     - The flow does not time ``scan_en``: its constraints give the port no
       input delay, so repair resizes the tree for slew and load without
       seeing its hold. In release 1.1, 577 of 810 cluster buffers had
       become BUFx12f and repair had added 18 buffers near the root. The
       hold margin at the ``SE`` pins (+59.6 ps at FF) was seen only by
       sign-off.
     - low
     - The tree is recorded as the flow leaves it (buffers by cell and
       level, insertion spread), and its slack is judged by sign-off in
       mode ``shift``.
     - ``make scan-enable-report`` (runs 029 and 030)
   * - T7
     - CI did not run the spare-cell check. A draft of the spare script
       left all 90 spare flops' clock pins open, and the CI checks would
       have passed that layout.
     - low
     - CI runs ``make spare-check`` on the final layout of its flow.
     - ``make ci``

The review of the plan also worked these cases and found no fault: a fix
in the densest logic (the worst register-to-spare distance in the north
half was 30.6 um, on registers with 251 and 255 ps of slack) and deep in a
channel (a spare within 22.9 um in the same channel); routes over the
macros, which obstruct M1 to M4 only, with no cell whose nearest spare
needs a route across a macro; ``scan_en`` hold at FF from a tester input at
0 ns (+59.6 ps at the flops' ``SE`` pins and +150.2 ps at the gates' on
release 1.1's layout); ``scan_en`` setup at SS (+5,946 ps); the capture
paths at 10 ns with the gates' ``ENA`` timed (+64.5 ps hold), and no
exception that hides a real capture path; the resets bounded at 900 ps in
shift mode; the spare flops' clock balance against the registers (mean
arrivals 180.5 ps ungated and 184.8 ps gated); the tie-low cell's fanout
(21 inputs and 15.8 fF with plain spare flops, 23 with the scan flops' ``SI``, and no limit in its Liberty view or the constraints); the
spares' legal placement within 3.1 um of their sites; and ECO 1 replayed on
the plan, whose two registers find groups 22.4 and 11.9 um away.

Review of release 1.3: the ports at power-up
--------------------------------------------

Release 1.3 was read for what the block still asks of its neighbours at
power-up and for whether its spare cells have served a change. Rows U1 to
U3 are its findings. ECO 2 answers them with a metal-only change on
release 1.3's routed layout. Its plan (the specification's Outputs gated by
the power-on reset, the interface specification's Power-on reset, the
patches and the ECO's sign-off configuration) was then reviewed on its own
against the requirements, by working cases through it on release 1.3's
layout. Rows V1 to V9 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - At power-up with ``por_n`` low and ``core_clk`` running,
       ``m_axi_rready``, ``m_axi_bready`` and ``cmd_ready`` are unknown
       until the synchronized reset clears their registers, and the AXI
       valids and ``res_valid`` can present a transfer, so the rule that no
       port accepts a transfer in reset rested on the neighbours. The same
       holds after a scan shift.
     - medium
     - The seven handshake outputs are their registers ANDed with
       ``por_n`` at the pins (ECO 2), and the interface withdraws its
       exception to the AXI4 reset rule.
     - the patched reset check and bench fail on release 1.3's RTL and
       final netlist and pass on the ECO (runs 034 and 035)
   * - U2
     - No metal-only change had been made with the spares.
     - medium
     - ECO 2 uses spare cells alone: no cell added, moved, resized or
       removed, only the changed nets routed, and the changed layers named.
     - the frozen check with base layers kept, and the spare-cell check on
       the ECO's layout (runs 035 and 036)
   * - U3
     - Rows F2, F3 and G3 and degenerate geometry were untested, and the
       reset check after a scan shift ran only on the RTL.
     - medium
     - Bench runs for an abandoned node, the configuration at its reset
       values, strict macro models and degenerate geometry, and the reset
       check on the final netlist from an all-unknown start and after a
       shift of random data.
     - runs 034 to 036
   * - V1
     - The bound of 315 ps from ``por_n`` to an AXI pin in mode ``func``
       looked out of reach: ``por_n`` reaches its port buffer at 104 to
       139 ps, and trial trees of spare BUFx8 cells, priced by placement
       estimates, missed it by up to 129 ps on ``m_axi_wvalid``.
     - high
     - The ECO's tree takes five spare BUFx8 cells chosen by cost along
       the way to the gates, with stages of at most 60 um. On the ECO's
       extraction the worst ``por_n`` path (to ``m_axi_awvalid``) has
       +16.2 ps, and +16.8 ps at sign-off, and the run record gives each
       spare and path.
     - the ECO's flow timing and sign-off slack (runs 035 and 036)
   * - V2
     - The false path from ``por_n`` to the seven pins in mode ``shift``
       removes the bound that the constrained check asks of an
       asynchronous input, and no bound fits under the 3 ns tester budget.
     - high
     - Not seen: the constrained and exceptions checks of the sign-off
       command passed with the false path and its reason, and the paths
       keep the bound in mode ``func``.
     - sign-off's constrained and exceptions checks (run 036)
   * - V3
     - The shift mode's reset entry of the crossing check would take the
       paths from ``por_n`` to the seven gates and fail the reset scheme.
     - medium
     - Not seen: the crossing search ends at registers and takes no path
       to a port, so the reset entries pass, and an entry of their own for
       the seven paths matched nothing and was dropped. They are timed or
       excepted by the constraints and checked by the bench.
     - sign-off's crossings check (run 036)
   * - V4
     - The plan named no spares. Group g40 holds two AND2 gates and three
       north-west outputs need one, so the third comes from 45.6 to 54 um
       away.
     - medium
     - The script chooses gates by the cost of the path through them, and
       the run record names each spare with its slack. ``m_axi_awvalid``
       takes ``spare_g35_and0`` and keeps +35.3 ps of setup.
     - the ECO's flow timing and sign-off slack (runs 035 and 036)
   * - V5
     - The spare-cell check failed every used spare and measured the bound
       over used spares too.
     - medium
     - The check names the used spares and their nets and measures the
       bound over the spares left. On the ECO's layout it misses the bound
       for AND2 (60.8 um) and BUFx8 (61.1 um), which stands in
       ``signoff/pending`` with its figure.
     - ``make eco2-spare-check`` (run 035)
   * - V6
     - The bench patch did not exist, and the reset check changed
       ``por_n`` only at clock edges.
     - medium
     - ``eco/eco2-bench.patch`` checks the seven outputs 10 ps after every
       fall and rise of ``por_n`` and every 100 ps while it is low, from
       the first sample at power-up and after a scan shift, and the reset
       check runs on the final netlist.
     - runs 034 and 035
   * - V7
     - A ``por_n`` fall with a descriptor half sent loses the node once
       the scheduler's held beats are dropped, and the interface said that
       both resets answer as a builder reset.
     - medium
     - The interface asks for the crossbar port and ``cmd_valid`` to be
       reset with a ``por_n`` fall in mid-traffic and for a partly sent
       descriptor to be sent again from its first beat, and names the
       seven outputs as the exception to that sentence.
     - the interface specification, Power-on reset
   * - V8
     - The frozen table named no layers and the goals no count of
       rerouted nets, so a full reroute would pass.
     - low
     - ``layers`` names V0, V7, M8, V8 and M9, and ``nets_rerouted`` is
       held to the plan's 30.
     - sign-off's frozen check and goals (run 036)
   * - V9
     - A ``por_n`` glitch too short for the synchronizer can hold a valid
       low over the crossbar's sampling edge while the builder takes the
       ready, and lose that beat with no reset.
     - low
     - The interface and the integration notes ask for a ``por_n`` free of
       glitches and say what a short pulse does.
     - the interface specification, Power-on reset

The review also worked these cases and found no fault: a release exactly
at E4 and just after E3 (the path from ``por_n`` to the gates is at least
100 ps longer than its path to the synchronizer, which covers clock to
output, the inverter and the port register skew at FF, although no
constraint holds that margin); hold at FF on the seven register-to-pin
paths, which only grows; the internal handshakes that see the ungated
registers while a pin is gated, whose state the reset clears at E3; a scan
shift with ``por_n`` low (pins at 0) and high (pins follow the chains); a
power-up from an all-unknown state; and the RTL patch, which leaves no
internal reader on a gated pin.
