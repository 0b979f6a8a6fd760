004 SAH evaluator in the log domain
===================================

Run 001 put ``sah_eval`` at about 76,700 cells against a plan of 18,000.
One axis per cycle within the 12-cycle bound needs 28 area units and 14
cost units at once, and with 6 by 6 and 8 by 8 multiplies an area unit was
about 1,350 cells and a cost unit about 1,240.

The arithmetic moved to 1/8-octave logarithms: the log of an integer is a
leading-one position and a three-bit table, a product is an addition, and a
sum is a maximum plus a 32-entry table. The model, the specification, the
evaluator and the unsplit test changed together, and the cases were
generated again.

=============================== ============ ============
``sah_eval`` alone, SS, 900 ps  Before       After
=============================== ============ ============
cells                           72,960       40,945
registers                       7,410        6,501
area unit                       about 1,350  420 to 500
=============================== ============ ============

The evaluator now reads each axis a second time for the winners' boxes and
counts, so that these are not carried down the pipeline. After the merge the
bench failed on the ``mixed`` case:

::

  ERROR: cycle 38164: node 6 beat 0 (result beat 36) differs
    expected ... decision status 0 tag 030006 axis 2 plane 3 spatial 0 left 3 right 5 cost 185
    got      ... decision status 0 tag 030006 axis 2 plane 3 spatial 0 left 2 right 6 cost 185

The bin file follows ``bin_read_axis`` for only 8 cycles after ``bin_done``,
and the second read of axis z comes in the ninth, so the z winner took the
counts of axis y at the same plane (left 2, right 6). The window is now 10
cycles, and all eight runs pass with the same figures as before
(``bin_rate_pct`` 97.1, ``part_rate_pct`` 98.7, latency 15).

The 36 area units at 420 to 500 cells, the sweeps (about 6,800) and the
registers (6,500) keep the unit near 41,000, and a review of the change then
found that the areas take each axis's cells as if they were cubes (finding
C1 in the design review), which is being corrected.
