034 ECO 2's bench on release 1.3: the power-on gating fails, the open checks pass
==================================================================================

Run 034 takes ECO 2's bench change (``eco/eco2-bench.patch``) to release
1.3's RTL and netlists, before any layout change, for design review rows U1
and U3. The U1 checks must fail there, and the open checks of U3 are run
first so that a failure found by them can join the same change.

What the patch checks
---------------------

* The four-state reset check samples the seven handshake outputs
  (``cmd_ready``, ``res_valid``, the AR, AW and W valids and the R and B
  readies) every 100 ps while ``por_n`` is low, the first sample at 10 ps,
  before any clock edge, at power-up and again when ``scan_en`` and
  ``por_n`` fall together after a shift. On a netlist
  (``tools/reset_sim.sh -n``) the shift is 2,475 cycles of random data
  through the 16 chains. The RTL has no chains, so there the shift's stand-in
  is a state with an AR presented and reads outstanding, in which the
  registers behind ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_bready`` and
  ``cmd_ready`` are 1 when ``por_n`` falls.
* The bench checks the seven outputs at every edge while ``por_n`` is low,
  where the AXI outputs were free until E4 before, and 10 ps after every
  fall and every rise of ``por_n``, through the ports alone, so that the
  same checks run on netlists.
* New runs: ``+test=reset_state`` (F2, a node abandoned twice with a child
  list on its own reference list, then sent again after the reference list
  is restored; F3, nodes sent with no configuration from power-on and after
  a builder reset, whose decisions change at the reset values), and the case
  ``degenerate`` after ``counts`` (seven nodes of zero-area triangles,
  repeated and collinear vertices and zero extent on one axis, in the
  specification's Degenerate geometry). Sign-off takes twelve bench runs, so
  ``+test=edges`` and ``+test=edges +case=sweep`` became one run,
  ``+test=edges +case=edges,sweep``, with the same stimulus.
* Strict macro models (``tb/macros/strict/``, G3): read data is valid for
  the one edge after a read and unknown (random in two states) 1.5 periods
  later unless the macro's clock had another edge. ECO 2's sign-off
  configuration names them, and release 1.3's keeps ``tb/macros/``.

Results on release 1.3
----------------------

``make eco2-on-release`` (the patched bench on release 1.3's RTL in the
sign-off command) and the reset check on the RTL and the final netlist
(``build/flow/results/final.v``) fail on the U1 checks, as they must::

  RESET CHECK FAIL: cmd_ready is x at 0.010 ns with por_n low at power-up, before E0 (cycle 0), must be low at every sample
  RESET CHECK FAIL: m_axi_arvalid is 1 at 1489.010 ns with por_n low after the scan shift, before E0 (cycle 1255), must be low at every sample
  reset check: 144 samples with por_n low at power-up, 206 handshake output values not low in them
  seed 3: RESET CHECK FAIL: cmd_ready is 1 at 25839.010 ns with por_n low after the scan shift, before E0 (cycle 3690), must be low at every sample
  ERROR: cycle 1: cmd_ready 0 res_valid 0 arvalid 0 awvalid 0 wvalid 0 rready 1 bready 1 at E1 of the power-on reset (E0 at edge 0), must be low while por_n is low
  ERROR: cycle 6225: cmd_ready 0 res_valid 0 arvalid 1 awvalid 0 wvalid 0 rready 1 bready 1 just after por_n fell, before edge 6225, must be 0

=========================================== ======================= =====================
Run                                         Release 1.3             ECO 2's RTL
=========================================== ======================= =====================
reset check, RTL                            fail, 505 errors        pass
reset check, final netlist, seeds 1 to 4    fail, 215 to 492 errors run 035
bench, RTL, 12 runs (Verilator)             fail in 12              pass in 12
F2, F3, degenerate, strict models, RTL      pass                    pass
F2, F3, degenerate, gate simulation of      pass from seeds 1 to 3  run 036
synthesized and final netlists              and all ones
=========================================== ======================= =====================

Apart from the seven outputs the release netlist kept every check of the
reset run, and the node matched after each reset and after the shift. The
new open checks pass on release 1.3, so none of them needs a fix, and the
ECO carries none. The bench's figures are unchanged (97.1, 98.7 and 15).

What was not run or not shown
-----------------------------

* The check at the rise of ``por_n`` cannot fail on release 1.3, where
  every register is cleared before ``por_n`` rises. It fails on its bad
  input, a gated register that ``por_n`` does not clear
  (``eco/bad-eco2-por-rise.patch``), with one error at each rise of
  ``por_n``::

    ERROR: cycle 10: cmd_ready 0 res_valid 0 arvalid 0 awvalid 0 wvalid 0 rready 1 bready 0 just after por_n rose, before edge 10, must be 0

* The strict macro models catch a staging read register that loads a cycle
  late when its bank is idle (``eco/bad-eco2-late-read.patch``): the bench
  fails all 12 runs with them (``memory: 5891 child-list words compared,
  93 wrong, 0 missing``) and passes 15 of 15 with the standard models,
  whose gated macro holds ``rd_out``. ``make eco2-bench-bad`` runs both. A
  delayed read register in the reference buffer hung every run with both
  models, so it did not tell them apart.
* F3 does not reach the overlap threshold, which at the reset budget of 0
  decides only a node whose reference bounds are looser than its
  triangles, and no case holds one.
* On the netlists, only the new runs and ``+test=latency`` were simulated
  from the four starts, not the other nine runs.
* A scan shift with ``por_n`` held low through it is not simulated.
