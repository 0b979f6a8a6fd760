Integration notes
=================

``sbvh_builder`` is a hard block with one clock, two resets, a command and a
result port to the engine's build scheduler, and an AXI4 master to the L2
crossbar. Each of the four build engines instantiates one copy. This page
gives you what you need to place it, connect it and time it at the chip
level. The ports and their behaviour are in the interface specification
(Interface of sbvh_builder).

Views
-----

======================= ====================================================
View                    Made by
======================= ====================================================
GDS                     the flow's final stage, with the kit's cells merged;
                        the SRAM macros are black boxes in it
LEF                     the flow's views stage, pins on M2 to M7, supply
                        pins on M9
Liberty, SS and FF      one timing model per corner, each written alone
netlist, SPEF, SDC      the final stage and the views stage
======================= ====================================================

Every view is rebuilt by ``make`` from the repository. The views are not
committed, and none is signed off yet (see the README's status).

Clock
-----

``core_clk`` enters in the middle of the south edge and runs at 900 ps in
mode ``func`` and 10 ns in mode ``shift``. The block's own tree balances the
port registers to within 45 ps of the mean clock arrival, and every port
budget counts from that mean arrival, so the chip's clock tree only has to
deliver the clock at the pin. Note that the Liberty models carry the
block's insertion delay in every arc.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized
inside the block.

* ``por_n`` is the power-on reset. Hold it low for at least four clock
  cycles after power-up, while the L2 port is idle. It clears everything,
  the AXI port registers and outstanding counts included.
* ``rst_n`` is the builder reset. It can be asserted at any time, also with
  AXI transactions outstanding, because the crossbar is not reset with the
  builder. The block then finishes the write bursts whose address it has
  presented, with ``wstrb`` 0, accepts and discards every R and B beat it is
  owed, and keeps ``cmd_ready`` low until the port is idle.

``cmd_ready`` is first high after rising edge 4 when both resets are
sampled high at rising edge 1 and nothing is outstanding.

Port timing
-----------

============================ =============== ===============
Ports                        Input delay     Output delay
============================ =============== ===============
``m_axi_*``                  585 ps          585 ps
``cmd_*``, ``res_ready``     360 ps          405 ps
``scan_*`` in ``shift``      3 ns            3 ns
============================ =============== ===============

Every output comes from a flop and every data or valid input goes into a
flop. The four ready inputs of the channels that the block sends on
(``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready`` and ``res_ready``)
load their channel's output register in the same cycle, so the chip must
deliver them within the 585 ps or 360 ps that the budget leaves. The
constraints assume a BUFx4 driver and a 4 fF load on every port.

Pins
----

The AXI pins are on the north edge, with AW, W and B over the west half and
AR and R over the east half. The command and result pins are on the west
edge. The clock, both resets and the scan pins are on the south edge. Signal
pins use M2 to M7, and M8 and M9 are left to the chip grid.

Power
-----

The block's supply pins are straps on M9 at the pitch of the chip grid.
The static IR drop limit of 2.5% per rail is the block's share, and assumes
the chip grid feeds the M9 straps. Each SRAM macro is taken as 2 mW at full
clock.

Scan
----

Full scan runs in 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced to within one flop. The chains invert, because the scan flops have
only an inverted output. ``scan_en`` drives every scan flop's SE pin and
every clock gate's SE pin through a buffer tree, and must be 0 in mode
``func``.
