010 First whole sign-off run
============================

The whole sign-off configuration, ``signoff run signoff/sbvh_builder.toml
-j 6 --record``, on the layout that the flow of commit 6aa5273 built from a
clean build folder (RTL unchanged since run 009, bench of commit 87f395e).
The run took 3 hours 13 minutes on 6 cores, within 16 GB.

Before it, two partial runs (``--only structure,crossings,electrical``) on
the same flow without the port-buffer hook failed three checks:

- structure: 42 constant outputs and 14 unread inputs were not listed. They
  are the AXI fields that the interface specification fixes (ID 0, INCR
  bursts of 32-byte beats, cache 4'b0011, protection, lock and QoS 0),
  command bits 123 to 120 (reserved), the response IDs (every transaction
  uses ID 0) and bit 0 of ``bresp`` and ``rresp`` (an error is bit 1). They
  are now listed under ``[[allow]]`` with these reasons; structure passes.
- crossings: the entry for the resets in mode ``shift`` matched nothing,
  since the check does not search the shift mode. It is removed; crossings
  passes.
- electrical, port_buffers: ``m_axi_arready`` met two gates of the read
  engine with no buffer. The flow's port buffering had buffered it, and
  timing-driven global placement had removed the buffer. A hook after global
  placement (``flow/port_buffers.tcl``) now buffers every input port left
  bare.

Result of the whole run (excerpt of the log; report.json is not committed):

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 104 s
  PASS  design       14 of 14 items passed, 135 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 168 s
  PASS  structure    7 of 7 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 368 s
  PASS  placement    4 of 4 items passed, 407 s
  PASS  grid         7 of 7 items passed, 459 s
  PASS  equiv        6 of 6 items passed, 706 s
  PASS  lvs          7 of 7 items passed, 2845 s
  PASS  gatesim      24 of 24 items passed, 2846 s
  PASS  rtl          7 of 7 items passed, 3414 s
  FAIL  electrical   12 of 13 items passed, 3753 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_arready
  PASS  parasitics   3 of 3 items passed, 3774 s
  PASS  slack        36 of 36 items passed, 3787 s
  PASS  corners      11 of 11 items passed, 3787 s
  PASS  crossings    3 of 3 items passed, 3858 s
  PASS  mutants      2 of 2 items passed, 3890 s
  PASS  macros       15 of 15 items passed, 4567 s
  PASS  drc          3 of 3 items passed, 4810 s
  PASS  exceptions   3 of 3 items passed, 9076 s
  PASS  constrained  19 of 19 items passed, 9078 s
  PASS  clocks       10 of 10 items passed, 9079 s
  PASS  sdc          22 of 22 items passed, 9081 s
  PASS  power        3 of 3 items passed, 9424 s
  PASS  ir           2 of 2 items passed, 10545 s
  PASS  routing      6 of 6 items passed, 11583 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sbvh_builder (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (runs/signoff.csv, written by this run): setup slack +10.7 ps
(func, SS), hold slack +6.1 ps (FF), 205,969 placed cells, 30,568 um2 of
cells, die 316.76 x 211.14 um (66,882 um2), power 110.2 mW on the workload
run (62.3 mW of it the macros, from their Liberty and the limits' per-macro
figure), IR drop 1.17% (8.2 mV) fed at the 15 M9 supply pin shapes, router
violations 0, clock skew 26.4 ps, port registers within 10.0 ps of the mean
arrival, line and branch coverage 99.6% and 99.2%, mutants 93.3% (all) and
95% (control).

The one miss, electrical port_buffers, remained: timing repair after the
clock tree had reconnected one of the two gates to the pin past the new
buffer, and hold repair had put a hold buffer on the port net for the other.
The flow of commit 77ef53c keeps every input port's own net (scan_en
aside, whose tree is built by location) from repair, so that setup and hold
buffers go behind the port buffer. On that flow ``m_axi_arready`` drives only
its port buffer; the flow check passes with setup +6.8 ps (SS) and hold
+6.1 ps (FF, both modes), router violations 0, and the equivalence checker proves the final
netlist equal to the RTL (exit 0).

Run 011, ``signoff run --only electrical,slack -j 6`` on the layout of the
flow of commit 77ef53c (40 minutes):

::

  PASS  electrical   13 of 13 items passed, 2381 s
  PASS  slack        36 of 36 items passed, 2387 s
  figures: period_ns=0.9 setup_slack_ns=0.008378 hold_slack_ns=0.005988

Not done on the layout of commit 77ef53c: a whole sign-off run. The checks
of run 010 other than electrical were run on the earlier layout, which
differs from it in the port nets' repair. Notes that the run printed and
that limit what it shows:

- DRC ran the deck on 141 of the die's 704 windows; 99,326 markers lie in
  14 rules that stock blocks break too and were not judged.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; the macros are black boxes.
- rtl: 14 of 113,536 compare points (in ``u_setup``) rest on 20,000 random
  cycles rather than a proof.
- Every path through a macro, the macros' power and so the IR drop are
  estimates from their typical-only views.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- Three mutants survive (24, 27 and 108); each is masked by a clear that the
  design applies anyway (see the model notes and the bench's mutant runs).
