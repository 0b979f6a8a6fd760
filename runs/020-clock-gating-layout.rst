020 Clock gates through synthesis and layout
============================================

Run 019 found 35.87 mW of the release 1.0 figure at the macros' clock pins
and 24.2 mW in flops clocked in every cycle. This record follows the clock
gating of commits d42266d to 3b5fa78 from synthesis to a routed layout,
with the cause behind each change of the flow. The layouts were built in
the project's own build folder with 8 threads. That folder did not survive
a change of machine, so the figures below are those noted in the commit
messages and the specification at the time. The whole clean-checkout run
of the result is run 022.

Synthesis gates (d42266d, 065923e)
----------------------------------

Synthesis was allowed the RTL's clock gate cell (``ICGx2_ASAP7_75t_L``)
for load enables shared by eight bits or more, and none behind a gate of
the RTL (Clocking and reset, Register gates, in the specification). On the
RTL of that commit it put 693 gates over 9,737 bits and removed their
14,300 load multiplexers. The grain of eight rests on the break-even table
of the specification (Power, Where a gate pays).

The design review (finding G2) then showed ``m_axi_arready``,
``m_axi_awready`` and ``m_axi_wready`` reaching the enables of 36 of those
gates, where the port budget had planned a load multiplexer and the gate's
enable setup comes before its early clock. Commit 065923e gives synthesis a
list of registers to leave ungated, and the flow names the AR, AW and W
channel registers in it. Synthesis now puts 657 gates over 9,256 bits, and
481 bits stay on load multiplexers.

Macro gates (d29f02e)
---------------------

Each SRAM wrapper clocks its macro through its own ``clock_gate``, enabled
by the macro's chip enable and opened by ``scan_en``. In the first layout
the flow hung each gate in place of the macro's clock buffer, at the mouth
of the macro's channel, on the tap that keeps the macro's lead of 60 ps at
FF. That layout routed, and the power check on it read 73.25 mW (internal
32.78, switching 14.48, leakage 2.00 mW in the cells; macro 37.81, of which
13.81 mW Liberty and 24.00 mW added; sequential 14.50; clock 8.09;
combinational 12.85 mW). The macros' clock pins drew 11.80 mW, against
35.87 mW in run 017. These figures are the plan's estimate in the
specification (Power).

Causes found in the first layouts (3b5fa78)
-------------------------------------------

================================ ================================================ ==================================================
Seen                             Cause                                            Change
================================ ================================================ ==================================================
macro clock pin slew of 170 to   an ``ICGx2`` at the channel's mouth drives the   ``ICGx5`` for every macro gate, placed beside the
230 ps at SS                     wire down the channel to the macro's pin         macro's clock pin, and kept from repair
                                                                                  (``MACRO_CLOCK_GATE`` in the flow's settings)
macro leads far from the aim     one tap chosen by estimate before the gate's     the flow times each gate on up to ten taps within
                                 own delay was known                              reach (``MACRO_TAP_TRIES``, ``MACRO_TAP_REACH``)
global-route overflow in         the gates and their enable wiring added to the   channel 1 is 2 um wider (``MACRO_CHANNEL_EXTRA``)
channel 1                        channel's cells                                  and global-route repair spreads cells for up to
                                                                                  six rounds, stopping when no cell is left to move
ready inputs at gate enables     G2 above                                         the ungated list of synthesis
================================ ================================================ ==================================================

With these the layout routed with no overflow and no router DRC, setup
+7.9 ps at SS and hold +8.3 ps at FF in the flow check, 657 register
gates over 9,256 bits, the 111 gates of the RTL's units and 12 macro gates.
Two builds from the same commit gave the same DEF. A quick sign-off on it
(clocks, slack, electrical and the constraint checks) passed slack and
electrical.

The layout report of that layout put the registers' mean clock arrival at
205.4 ps at FF with a skew of 23 ps and the widest port register offset at
9.2 ps (16.6 ps at SS). The macros' clock pins arrived 77 to 174 ps after
the clock's source at FF (135 to 291 ps at SS). Three macros
(``u_ref_buffer.u_bank0.u_sram0``, ``u_staging_buffer.u_bank1.u_sram0``
and ``u_vertex_buffer.u_bank0.u_sram1``) land 40 to 70 ps later than the
lead of 60 ps that the flow aims at, because no tap within reach gives an
earlier arrival through the gate. Hold repair covers the paths into them
and sign-off slack passes, but the lead is not met for those three. Run 022
gives the figures of the released layout.

What was not done
-----------------

The 481 channel register bits stay ungated, at about 0.9 mW by the
specification's estimate. Some synthesis gates are open in 80% of the
cycles or more and do not pay for themselves (29 of 693 in the workload on
the d29f02e layout), since synthesis does not know an enable's duty. The
address and write data of a macro are not held steady in cycles without
access: at the timer's figures the bus pins draw no power (run 019), and
the Liberty views' 0.013 pJ a toggle would give at most 5.04 mW over all
macros, which the check does not count.
