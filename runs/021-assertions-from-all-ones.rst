021 Decision assertions from an all-ones start
==============================================

The RTL's two decision assertions failed in every bench run that started
the design with every register at one: ``decision_bound`` in
``sbvh_builder`` (the 16-cycle bound at the result port) and the 12-cycle
check at the end of ``sah_eval``. Both looked back over cycles from before
the reset acted. The sign-off runs start from zeros and leave assertions
out of gate and mutant runs, so they did not show it (README of release
1.0). This run mends both and shows that the netlist does not change.

Cause
-----

``rst_n`` and ``por_n`` each pass a two-flop synchronizer without a clear.
From an all-ones start both read as released, so the unit resets are low
at the first two edges and the reset that the bench holds from time 0
reaches the units only at the third. At edge 15 ``decision_bound`` is
enabled again after the reset, and ``$past(bin_done, 15)`` reads edge 0,
where ``bin_done`` is still its start value of one. No decision follows, so
the assertion fails once in each run. The check in ``sah_eval`` fails the
same way at edge 12. A test of ``rst_node_ctrl`` 15 cycles back alone would
not mend it, because the unit reset is also low at edges 1 and 2.

Before the change, on commit b552784, in the simulator with every register
of the design started at one (``--two-state=1``)::

  ERROR: rtl/sbvh_builder.sv:659: [ProcAssertFail] concurrent assertion failed
         Time: 13950  Scope: sbvh_builder_tb.dut.decision_bound
  ERROR: rtl/sah_eval.sv:622 ... Time: 11250  Scope: sbvh_builder_tb.dut.u_sah_eval

and in Verilator with ``+verilator+rand+reset+1``::

  [14000] %Error: sbvh_builder.sv:659: Assertion failed in sbvh_builder_tb.dut.decision_bound: 'assert' failed.

Fix
---

Each assertion now also requires its unit's reset to have been low in every
cycle that it looks back at (``!$past(rst_node_ctrl, k)`` for k = 1 to 15,
and ``!$past(rst, k)`` for k = 1 to 12 in ``sah_eval``). The consequent and
the ``disable iff`` are as before, so every node after a reset is checked
against the same bound. Nothing outside the two assertions changed.

Results
-------

================================ =========================== ===========================
Run, all twelve bench runs       Before                      After
================================ =========================== ===========================
Verilator, all ones              12 fail                     12 pass
Verilator, zeros                 12 pass                     12 pass
Verilator, random (seed 7)       12 fail                     12 pass
simulator, zeros and four-state  12 pass                     12 pass
simulator, all ones              12 exit 1 (both assertions) 12 pass
simulator, random 1 and 3        12 exit 1                   12 pass
================================ =========================== ===========================

The bench figures are unchanged (``bin_rate_pct`` 97.1, ``part_rate_pct``
98.7, ``decision_latency_cycles`` 15).

The mended ``decision_bound`` still fails on a real delay. With the
decision held back by two flops in a scratch copy of the RTL, the latency
rises to 17 cycles and the assertion fires on every node, 382 times over
the twelve runs, at the same times as the original assertion on the same
fault. A delay of one flop gives 16 cycles, inside the bound, and passes.

Synthesis of the RTL before and after gave byte-identical netlists
(sha256 0f9466f9...3ba7, 171,025 cells), with identical register records,
cell usage, area and path reports.

Left open
---------

- ``assert (!tag_empty)`` in ``fetch`` fails at edge 1 in the simulator
  from the random start with seed 2, before the reset reaches ``rst_fetch``.
  It is an immediate assertion, which a look-back can't qualify without a
  register, so it stays as it is and is listed in the README.
- The same synchronizer gap is a power-up fact of the design. For the
  first two edges after power-up the units run from their start state
  while ``rst_n`` is already low. Whether an AXI valid can rise in those
  edges was not traced. The bench judges nothing before the reset has
  acted, so no run checks this.
