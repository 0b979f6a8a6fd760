Runs
====

Each row is a run that decided something. The record beside it gives the
reports' lines, the diagnosis and the fix that followed. Slack is at the
slow corner in mode ``func``, hold at the fast corner. Figures from a run
that stopped before a stage are left blank.

``signoff.csv`` is generated: the sign-off command's ``--record`` option
wrote it in run 016, run 017 rewrote it unchanged, run 023 rewrote it for
release 1.1, run 026 added the rows of ECO 1's configuration
(``sbvh_builder_eco1``) for release 1.2, run 030 rewrote the rows of
``sbvh_builder`` for release 1.3, and run 036 added the rows of ECO 2's
configuration (``sbvh_builder_eco2``) for release 1.4. The rows of ECO 1
are run 026's, as that run wrote them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 10 10 8 16

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
   * - 001
     - synthesis, ``LANES`` = 4
     - 8613240 tree
     -
     -
     -
     -
     -
     - 293,937, 54,321 incl. macros
   * - 002
     - bench, eight runs
     - 2f13229
     -
     -
     -
     -
     -
     -
   * - 003
     - placement, ``LANES`` = 1
     - e773764
     - -44.3
     - -1,294
     - 0.1 (before the tree)
     - 0 (trial global route)
     -
     - 244,868 placed; 31,935 cells + 15,050 macros
   * - 006
     - placement, log SAH and records, ``LANES`` = 1
     - 1cfff77
     - -32.4
     - -73.5
     - 0.5 (before the tree)
     -
     -
     - 176,893 synthesized; 40,341 incl. macros
   * - 007
     - final, first routed layout
     - 1cfff77 RTL, 892853f flow
     - +3.2
     - 0
     - +4.1
     - 46 at global route
     - 0
     - 213,988 placed; 31,230 cells
   * - 008
     - sign-off slack on 007
     - same
     - +9.0
     -
     - -52.1 (shift)
     -
     -
     -
   * - 009
     - final and sign-off slack
     - 1cfff77 RTL, 09b0be1 flow
     - +11.5 (sign-off +16.0)
     - 0
     - +7.7 (sign-off +7.3)
     - 0
     - 0
     - 203,612 placed; 30,424 cells

   * - 010
     - whole sign-off run
     - 1cfff77 RTL, 6aa5273 flow
     - sign-off +10.7
     - 0
     - sign-off +6.1
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 205,969 placed; 30,568 cells
   * - 011
     - final, input port nets kept from repair; sign-off electrical and slack
     - 1cfff77 RTL, 77ef53c flow
     - +6.8 (sign-off +8.4)
     - 0
     - +6.1 (sign-off +6.0)
     - 0
     - 0
     -
   * - 012
     - whole sign-off run: SIGNOFF PASS; the project's checks
     - 1cfff77 RTL, 77ef53c flow (checkout a79f5cd)
     - +6.8 (sign-off +8.4)
     - 0
     - +6.1 (sign-off +6.0)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 205,586 placed; 30,521 cells
   * - 013
     - whole sign-off run, size held to 170,000: SIGNOFF OPEN (size)
     - fcd583c, layout of 012
     - sign-off +8.4
     - 0
     - sign-off +6.0
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 175,819 logic cells against 170,000
   * - 014
     - whole sign-off run at the planned size of 177,000: SIGNOFF FAIL
       (a stale pending row); size passes
     - 9a311cd, layout of 012 rebuilt in the frozen outline
     - +6.8 (sign-off +8.4)
     - 0
     - +6.1 (sign-off +6.0)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 175,819 logic cells against 265,500
   * - 015
     - detailed route; second pass of large nodes, scan chains by clock
       branch, channel 1 at 26 um, spreading after global route
     - ad8e8e2, 4 threads
     - +9.0 at global route
     - 0
     - +7.9 at global route
     - 1 edge, then 0 after spreading
     - 0 (router)
     - 201,667 at global route; 30,838 cells
   * - 016
     - ``make signoff`` from a clean checkout: SIGNOFF PASS; the project's
       checks
     - c315d07 RTL, ad8e8e2 flow
     - +11.3 (sign-off +13.9)
     - 0
     - +8.6 (sign-off +8.0)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 201,727 placed; 30,838 cells
   * - 017
     - ``make signoff`` from a clean checkout of release 1.0: SIGNOFF PASS;
       the project's checks with the views check
     - 782d221
     - +11.3 (sign-off +13.9)
     - 0
     - +8.6 (sign-off +8.0)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 201,727 placed; 30,838 cells
   * - 018
     - release sign-off (``make release``) on run 017's build: SIGNOFF PASS
     - 782d221
     - sign-off +13.9
     -
     - sign-off +8.0
     -
     - DRC deck 0 on 141 windows
     - as run 017
   * - 019
     - power of run 017 by group, unit and cause; no design change
     - 782d221 layout
     -
     -
     -
     -
     -
     - 111.75 mW judged
   * - 020
     - clock gates through synthesis and layout (development layouts)
     - d42266d to 3b5fa78
     - +7.9
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 657 register, 111 unit and 12 macro gates; 73.25 mW on the d29f02e
       layout
   * - 021
     - assertions from an all-ones start; bench and synthesis only
     - f47a935
     -
     -
     -
     -
     -
     - netlist byte-identical
   * - 022
     - ``make signoff`` of 84bd00d, stopped before the routing check; hold
       repair tries
     - 84bd00d, then 1e384b3 and 1baed78
     - +7.9, kept try +21.8
     - 0
     - +8.3, kept try +6.1
     - 0, one try 2 edges
     - 0 (router)
     - hold buffers 6,543, kept try 3,315
   * - 023
     - ``make signoff`` from a clean checkout of release 1.1: SIGNOFF PASS;
       the project's checks
     - c7dd4a2
     - +21.8 (sign-off +26.7)
     - 0
     - +6.1 (sign-off +5.1)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 183,396 placed; 29,321 cells area; 72.90 mW judged
   * - 024
     - release sign-off (``make release``) on run 023's build: SIGNOFF PASS
     - c7dd4a2
     - sign-off +26.7
     -
     - sign-off +5.1
     -
     - DRC deck 0 on 141 windows
     - as run 023
   * - 025
     - release 1.1 rebuilt (final DEF equal to run 023's); the patched
       bench and reset check on its RTL and netlists: FAIL as intended
     - 163dadc and the bench patch
     - +21.8
     - 0
     - +6.1
     - 0
     - 0 (router)
     - 183,396 placed, as run 023
   * - 026
     - ``make signoff`` from a clean checkout of release 1.2 (ECO 1 on
       release 1.1's database): SIGNOFF PASS; the project's checks
     - 0b728ba
     - +21.8 (sign-off +26.7)
     - 0
     - +6.1 (sign-off +5.1)
     - 0 (release 1.1's global route)
     - 0 (router); DRC deck 0 on 141 windows
     - 183,400 placed (4 added, 0 moved); 29,321 cells area; 72.90 mW
   * - 027
     - release sign-off (``make release``) on run 026's build: SIGNOFF PASS
     - 0b728ba
     - sign-off +26.7
     -
     - sign-off +5.1
     -
     - DRC deck 0 on 141 windows
     - as run 026
   * - 028
     - new base layout from release 1.2's RTL, without and with spare
       cells, through the final report; sign-off slack, electrical, power,
       crossings, clocks and constraints on the pair
     - 2178561, 4b986d1
     - +21.5, with spares +6.5 (sign-off +26.2 without)
     - 0
     - +5.8, with spares +6.1
     - 0
     - 0 (router)
     - 183,357 and 184,345 placed; spares 540 cells, 76.1 um2
   * - 029
     - ``scan_en`` timed in shift mode, release 1.2's layout and the new
       one (``make scan-enable-report``)
     - 53ea8f6
     - ``scan_en`` setup +6,019 (SS)
     -
     - ``scan_en`` hold +64.0 (FF)
     -
     -
     - 829 tree buffers, 11 levels, spread 606 ps at SS
   * - 030
     - ``make signoff`` from a clean checkout of release 1.3: SIGNOFF PASS;
       the project's checks
     - 51bf758
     - +6.5 (sign-off +9.7)
     - 0
     - +6.1 (sign-off +4.4)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - 184,345 placed; 29,425 cells area; 73.50 mW
   * - 031
     - ``make release`` on run 030's build: cut off when the machine was shut
       down during the routing check; no verdict, build lost
     - eeed957
     -
     -
     -
     -
     -
     -
   * - 032
     - ``make signoff`` from a clean checkout of release 1.3 on a new machine:
       SIGNOFF PASS; final DEF byte for byte run 030's; the project's checks
     - 51bf758
     - +6.5 (sign-off +9.7)
     - 0
     - +6.1 (sign-off +4.4)
     - 0
     - 0 (router); DRC deck 0 on 141 windows
     - as run 030
   * - 033
     - release sign-off (``make release``) on run 032's build: SIGNOFF PASS
     - abb1136
     - sign-off +9.7
     -
     - sign-off +4.4
     -
     - DRC deck 0 on 141 windows
     - as run 030
   * - 034
     - ECO 2's bench and reset check on release 1.3's RTL and final netlist:
       the power-on gating checks fail, the open checks pass
     - 80a4e6c
     -
     -
     -
     -
     -
     - as run 030
   * - 035
     - ECO 2 on release 1.3's routed database: 12 spares connected, 30 nets
       routed with every other wire held, flow check passed, spare bound
       missed
     - 80a4e6c
     - flow +6.1
     - 0
     - flow +6.1
     -
     - 0 (router)
     - 184,345, 29,425.4
   * - 036
     - whole sign-off of ECO 2's configuration on run 035's build: SIGNOFF
       PASS; the project's checks pass but the spare bound
     - 80a4e6c
     - sign-off +8.8
     -
     - sign-off +4.4
     -
     - 0 (router); DRC deck 0 on 141 windows
     - 184,345, 29,425.4
