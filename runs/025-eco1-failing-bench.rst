025 The patched bench on release 1.1
====================================

Before the RTL change of ECO 1 was written, the bench change
(``eco/eco1-bench.patch``) was run on release 1.1 as it stands: its RTL,
its synthesized netlist and its final netlist. The patched bench checks
``cmd_ready`` and ``res_valid`` low after E2 of every reset, with no grace
past it, the AXI outputs from E3, and no AR or AW burst first presented
from E3 until ``cmd_ready`` rises (interface specification, Reset). Its
reset run adds resets on a middle and a last command beat with
``cmd_ready`` 1, on a node's closing result beats with ``res_ready`` 1, a
reset low for two edges, new AR and AW bursts at E0, and both resets
together. The patched four-state reset check starts at E3 from power-up and
after a scan shift.

The layout of release 1.1 was first rebuilt from its commit (``make
ci-flow`` on commit a1c9ff9, whose flow is release 1.1's): its final DEF is
byte for byte run 023's (sha256
cb23da0c37a158739ecca5726f6e81755d5c308db1d94f34c487989ada8f5bd4), and the
equivalence tool proved its final netlist equal to the RTL.

The bench on the RTL
--------------------

``make eco1-on-release`` (the ECO's sign-off configuration pointed at
release 1.1's RTL with the patched bench, and at release 1.1's netlists)
ran the design, bench and gate simulation checks. Two of the twelve runs
fail, both on the rule of E2, and the ten others pass::

  PASS  design       14 of 14 items passed, 69 s
  FAIL  bench        13 of 15 items passed, 71 s
    fail run/test=reset: BENCH FAIL: 6 errors, after: ERROR: cycle 24: cmd_ready 1 at E3 of the builder reset (E0 at edge 21), must be low after E2 (cmd_valid 1)
    fail run/test=edges,case=budget,store: BENCH FAIL: 1 errors, after: ERROR: cycle 2661: cmd_ready 1 at E3 of the power-on reset (E0 at edge 2658), must be low after E2 (cmd_valid 0)

The six errors of the reset run, one for each reset::

  ERROR: cycle 24: cmd_ready 1 at E3 of the builder reset (E0 at edge 21), must be low after E2 (cmd_valid 1)
  ERROR: cycle 190: res_valid 1 at E3 of the builder reset (E0 at edge 187), must be low after E2 (res_ready 1)
  ERROR: cycle 205: cmd_ready 1 at E3 of the builder reset (E0 at edge 202), must be low after E2 (cmd_valid 1)
  ERROR: cycle 2854: cmd_ready 1 at E3 of the builder reset (E0 at edge 2851), must be low after E2 (cmd_valid 1)
  ERROR: cycle 5953: res_valid 1 at E3 of the builder reset (E0 at edge 5950), must be low after E2 (res_ready 0)
  ERROR: cycle 6236: cmd_ready 1 at E3 of the power-on and builder reset (E0 at edge 6233), must be low after E2 (cmd_valid 0)

With ``cmd_valid`` or ``res_ready`` at 1 these are the transfers at E3 of
design review rows E1 and E2: a command beat taken while ``cmd_if`` is in
reset, and a result beat given while ``res_if`` is. The run ``budget,store``
fails at the power-on reset between its two cases, where ``cmd_ready`` is
also still high at E3. No AXI check failed in any run, so release 1.1
already keeps the AXI rules of the corrected Reset section.

The bench on the netlists
-------------------------

The same configuration's gate simulation runs every bench run on release
1.1's synthesized and final netlists, from three random starts and from all
ones. On the final netlist the reset run fails from every start, with the
same errors as on the RTL, and from two starts (``ones``, ``seed2``) also at
the power-up reset, whose E3 it reaches with ``cmd_ready`` still at its
start value::

  run.test=reset.ones.log:
  ERROR: cycle 3: cmd_ready 1 at E3 of the power-on reset (E0 at edge 0), must be low after E2 (cmd_valid 0)
  ERROR: cycle 24: cmd_ready 1 at E3 of the builder reset (E0 at edge 21), must be low after E2 (cmd_valid 1)
  ERROR: cycle 190: res_valid 1 at E3 of the builder reset (E0 at edge 187), must be low after E2 (res_ready 1)
  run.test=reset.seed1.log:
  ERROR: cycle 24: cmd_ready 1 at E3 of the builder reset (E0 at edge 21), must be low after E2 (cmd_valid 1)
  ERROR: cycle 190: res_valid 1 at E3 of the builder reset (E0 at edge 187), must be low after E2 (res_ready 1)
  ERROR: cycle 205: cmd_ready 1 at E3 of the builder reset (E0 at edge 202), must be low after E2 (cmd_valid 1)
  run.test=edges,case=budget,store.seed1.log:
  ERROR: cycle 2661: cmd_ready 1 at E3 of the power-on reset (E0 at edge 2658), must be low after E2 (cmd_valid 0)
  BENCH FAIL: 1 errors

The reset check
---------------

``tools/reset_sim.sh`` with the patched bench folder, on release 1.1's RTL,
in the four-state simulator::

  RESET CHECK FAIL: cmd_ready is x at E3 of the power-on reset (cycle 3), must be known and low from E3
  RESET CHECK FAIL: res_valid is x at E3 of the power-on reset (cycle 3), must be known and low from E3
  RESET CHECK FAIL: cmd_ready is 1 at E3 of the builder reset (cycle 643), must be known and low from E3
  RESET CHECK FAIL: cmd_ready is 1 at E3 of the builder reset (cycle 894), must be known and low from E3
  RESET CHECK FAIL: cmd_ready is 1 at E3 of the power-on reset (cycle 1258), must be known and low from E3
  RESET CHECK FAIL: 5 unknown values or errors at cycle 1822

The last of these comes after the scan shift. The AXI outputs were known
and low from E3 at power-up and after the shift.

What was not checked
--------------------

Whether a reset returns the configuration and the remaining duplicate
budget to their values at reset (design review row F3) is not tested
apart: every pass of the bench sends its configuration again. The bench
was also run on a stand-in that closes the two ports from E3 around release
1.1's RTL, in a scratch folder: every run and the reset check passed on it,
and four faults planted in the stand-in (beats kept across the reset, the
reset one edge late, an AR lost in the reset, drain strobes set) were each
caught. The stand-in is not part of the project.
