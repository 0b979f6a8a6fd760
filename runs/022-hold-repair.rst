022 Hold repair kept to the endpoints that miss
===============================================

Run 022 began as ``make signoff`` on a clean clone of commit 84bd00d, the
clock-gated layout of run 020 with the power goal taken off the pending
list. It was stopped by hand after 4,392 s of the sign-off run, before the
routing check had ended, once the hold repair change below had been seen to
halve the hold buffers. Every check that had ended had passed, and the
layout is the one whose flow check figures run 020 gives::

  ok       slack          WNS in ps: setup_slow 7.9, hold_slow 24.9, setup_fast 130.7, hold_fast 8.3, shift_hold_slow 24.9, shift_hold_fast 8.3
  PASS  power        3 of 3 items passed, 2294 s
  PASS  slack        36 of 36 items passed, 2303 s
  PASS  ir           2 of 2 items passed, 4307 s
  PASS  sdc          22 of 22 items passed, 4392 s

Its power check's instance table sums to 49.16 mW, so with the 24 mW that
the check adds for the macros the check read about 73.2 mW. The run wrote
no report, since it was stopped, so that figure is summed from
``power/instances.tsv`` and not read from a report. It had 6,543 hold
buffers in the final netlist (cells named ``hold*``).

The cause
---------

The repair logs of that layout show hold repair going on after every
endpoint had met its margin. On the global routes, with a margin of 5 ps,
the repair started from 282 endpoints below the margin. The worst hold
slack reached +7.7 ps in pass 9, with 1,630 buffers, and passes 10 to 20
added 1,503 more buffers without changing it, 3,133 in all (the log's
figures, described in ``tools/README.rst``). This is the repair of endpoints
that already pass, which run 015 had counted at about 2,000 endpoints. The
layout tool has an option that keeps its hold repair to the endpoints that
miss the margin (``tools/README.rst``). The flow now passes it to the
repairs after the tree, on the global routes and in the ECO.

The tries
---------

Each try rebuilt the layout from the clock tree on the same placement with
8 threads, in the project's own build folder.

========================== ======== ======= ======= ========= ============ ==============================
Try                        hold     setup   hold    scan      hold buffers result
                           margins  SS, ps  FF, ps  shift     (final)
                           (tree,                   hold FF,
                           ECO), ps                 ps
========================== ======== ======= ======= ========= ============ ==============================
run 022's layout, padding  5, 0     +7.9    +8.3    +8.3      6,543        flow check passes
missed only                5, 0     +21.8   +3.1    -0.2      3,276        flow check fails
missed only                5, 4     +21.8   +4.3    +1.1      3,276        passes, scan shift thin
missed only                8, 4                                            2 gcell edges overflow after
                                                                           six rounds of spreading
missed only                5, 6     +21.8   +6.1    +5.6      3,315        passes; kept
========================== ======== ======= ======= ========= ============ ==============================

With the ECO margin at 0, the ECO repaired a scan shift endpoint
(``u_ref_buffer.read_data_q[24]/SI``, -22.5 ps on the routed wires) to
+3.1 ps by its own estimate, and the final extraction read -0.2 ps. The ECO
routes its repaired nets again, and these read up to 3.3 ps less than its
estimate. The ECO therefore now aims 6 ps past zero. A margin of 8 ps in
the earlier repairs added 412 more buffers at the tree and 100 on the
global routes and left two gcell edges above capacity, so it was not kept.

The kept try, against run 022's layout:

================================ ============ ============
Figure, flow                     run 022      kept try
================================ ============ ============
hold buffers after the tree      3,202 + 122  2,118 + 24
hold buffers on global routes    3,133        1,119
hold buffers in the ECO          86           49 + 5
hold buffers, final netlist      6,543        3,315
standard cells, final            186,346      183,396
SLVT share of cells              4.9%         11.7%
setup WNS at SS                  +7.9 ps      +21.8 ps
hold WNS at FF                   +8.3 ps      +6.1 ps
hold WNS in scan shift, FF       +8.3 ps      +5.6 ps
register skew, SS and FF         34.1, 22.5   34.4, 23.2
port register offset, SS and FF  15.5, 8.7    15.9, 8.8
================================ ============ ============

The SLVT share rose because the sizing pass on the global routes turned
fewer cells back to LVT (14,862 threshold changes against 26,821); this was
not traced further. It stays under the limit of 25%.

The other classes of run 015 were not changed here. Scan links across
clock gate branches and flop-to-flop paths across branches still need
buffers, and the many more branches that the synthesis gates add make more
of them. Macro read data at SS still takes buffers because the macro taps
are chosen at FF. The whole sign-off run of the kept try is run 023.
