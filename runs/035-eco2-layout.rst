035 ECO 2: seven outputs gated by por_n, in spare cells
========================================================

Run 035 is ECO 2's layout stage (``make eco2-final``, ``eco/eco2.tcl`` as
the fill step's hook) on release 1.3's routed database, rebuilt in this
build from commit 51bf758's sources, whose final DEF is run 030's
(``make eco2-release-check``: sha256 fe65f782...). The stage took about
45 s and the final report with the GDS about 1.5 minutes. Two runs of it
gave the same final DEF (sha256 d57c9bff0d6d78a6...).

The change
----------

The RTL patch (``eco/eco2-rtl.patch``) drives each of the seven handshake
ports with its register ANDed with ``por_n``. In the routed netlist each
register drives an inverter (SDFH has only ``QN``) and then the port's
BUFx2 buffer. The script finds each port, its buffer, the net that feeds
the buffer and that net's driver by query, and puts a free spare AND2x2
between the net and the buffer, with ``por_n`` on its other input. A gate's
cost is the path from the driver through the gate to the buffer, with the
gate's own wire counted twice, because the AND2x2 is weaker than the
inverter, and the seven outputs share the free gates for the least summed
cost. ``por_n`` is taken behind its input buffer (``input1538``) and carried
to the gates over free spare BUFx8 cells, the farthest gate first, with
stages of at most 60 um beyond the first.

=============== ======================= ================= ================== =====
Output          Spare gate              At (um)           Fed by             Wire
=============== ======================= ================= ================== =====
cmd_ready       ``spare_g29_and1``      (34.6, 149.2)     ``spare_g30_buf0`` 61.0
res_valid       ``spare_g23_and0``      (2.8, 120.8)      ``spare_g18_buf0`` 64.6
m_axi_arvalid   ``spare_g42_and0``      (157.8, 207.0)    ``spare_g20_buf0`` 117.9
m_axi_rready    ``spare_g42_and1``      (158.7, 207.0)    ``spare_g20_buf0`` 118.8
m_axi_awvalid   ``spare_g35_and0``      (62.7, 179.1)     ``spare_g30_buf0`` 61.7
m_axi_wvalid    ``spare_g40_and1``      (34.1, 207.5)     ``spare_g24_buf0`` 115.1
m_axi_bready    ``spare_g40_and0``      (32.3, 207.8)     ``spare_g24_buf0`` 117.1
=============== ======================= ================= ================== =====

The repeaters are ``spare_g25_buf0`` (124.8, 120.8) and ``spare_g20_buf0``
(155.7, 91.1) on the ``por_n`` net behind its buffer, ``spare_g24_buf0``
(63.3, 121.6) and ``spare_g30_buf0`` (95.0, 149.7) behind ``g25``, and
``spare_g18_buf0`` (38.0, 91.4) behind ``g20``. Twelve spares of 540 are
used, in ten groups, and no cell is added, moved, resized or removed.

The wiring
----------

Thirty nets change: the seven nets into the port buffers, the seven gate
outputs, the ``por_n`` net behind its buffer, five repeater nets, and the
tie nets of the ten groups, whose wires ran to the inputs that were taken
off them. The detailed router of an incremental route moves neighbouring
wires and the clock trunks to make way, so the script routes the thirty
nets in a second session, in which every other net is a special net with
its wires as fixed shapes, and copies the new wires back into the database.
It then compares the ECO's DEF with the release's, net by net::

  eco2: 12 spares used, 30 nets to route
  eco2 route: 189840 wired nets held as special shapes, 30 nets to route
  [INFO DRT-0199]   Number of violations = 0.
  eco2: antenna check of the changed nets: 0 nets with violations
  eco2: routing rule check of the whole layout: 0 violations
  eco2: layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  eco2: DEF against the release: 969640 lines outside the nets the same, 190812 nets with the same wiring, 18 changed, 12 new, 0 other nets with other wiring

The masks that the change costs are M1 to M7 and V1 to V6. V0, V7, M8, V8
and M9 and every base layer are unchanged. M1 and V1 change at every pin
that the change reconnects, so a change on spares always costs them. The
router's check of the whole spliced layout took 2 s and was not shown to
catch a planted fault.

Timing
------

From the ECO stage's own extraction, before and after (slack in ps; the
``por_n`` paths are timed in mode ``func`` by the resets' bound of 900 ps
less the output delay, and their hold is false):

=============== ============= ============= ============= ============
Output          Setup SS,     Hold FF,      ``por_n``     ``por_n``
                register      register      to pin, SS    to pin, FF
=============== ============= ============= ============= ============
cmd_ready       288.1 / 265.8 32.2 / 43.2   205.6         328.0
res_valid       279.0 / 216.1 36.2 / 62.8   197.5         322.7
m_axi_arvalid   88.4 / 72.7   40.5 / 47.0   71.9          173.4
m_axi_rready    82.8 / 59.5   44.9 / 53.7   41.9          159.3
m_axi_awvalid   95.9 / 35.3   36.5 / 64.6   16.2          142.8
m_axi_wvalid    85.5 / 62.2   40.1 / 51.3   27.2          142.6
m_axi_bready    120.6 / 87.0  27.4 / 42.7   26.0          142.0
=============== ============= ============= ============= ============

The flow check of the ECO's final report passed (setup +6.1 ps at SS, hold
+6.1 ps at FF and in scan shift, 0 router violations, 189,870 routed nets,
184,345 cells, SLVT 7.9%), against +6.5 ps of setup in release 1.3's
report. ``make eco2-equivalence`` proved the final netlist equal to the
patched RTL (exit 0, 75 s).

The other checks
----------------

The reset check on the ECO's final netlist (``make
eco2-reset-check-netlist``) passes from an all-unknown start and after a
shift of random data::

  reset check: 189 samples with por_n low after the scan shift, 0 handshake output values not low in them
  RESET CHECK PASS

The spare-cell check names the twelve used spares and measures the bound
over the spares left. It fails for two kinds::

  SPARE CHECK FAIL: distance and 60.8 um against 40 um over 83 unused, from sbvh_builder_23 at (158.5, 208.8) um to spare_g37_and0
  SPARE CHECK FAIL: distance buf 61.1 um against 40 um over 40 unused, from u_partition._30231_ at (129.8, 116.0) um to spare_g19_buf0

Both AND gates of g40 and g42 and five of the 45 BUFx8 are used. Only the
groups in the southern macro channels could give up their BUFx8 and keep
the bound, and every repeater that ``por_n`` needs lies north of them. With
one AND gate a group (``ECO2_AND_PER_GROUP`` = 1) the AND bound holds, but
``por_n`` misses its bound to ``m_axi_rready`` (-14.6 ps) and
``m_axi_wvalid`` (-22.0 ps) and the BUFx8 bound still fails. The ECO keeps
timing and lists the spare bound in ``signoff/pending`` (``spare-bound``),
and a later base layout needs more AND2 and BUFx8 spares. The target
``eco2-spare-check`` passes while the check fails on those distances alone
and the row is listed.
