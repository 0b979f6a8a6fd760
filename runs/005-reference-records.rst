005 Partition from reference records
====================================

Run 001 put partition at about 62,000 cells against a plan of 12,000. It
converted every reference and triangle with 15 grid converters (about
16,500 cells) and carried the 256-bit reference and the 288-bit FP32
triangle through its pipeline.

Setup already converts every reference during binning, so it now writes a
196-bit record of each (vertex cells, wide, the reference box in cells and
the bins of every axis) into the vertex buffer slot it has just read, behind
fetch's writes. Partition reads the record early and the reference late, and
needs no grid converter and no FP32 triangle. For a node of more than 512
references, setup converts again in the partition pass, one cycle for a
reference that straddles nothing on the split axis and three for one whose
triangle was gathered.

=================================== ============ ============
Unit alone, SS, 900 ps              Before       After
=================================== ============ ============
partition                           59,753       31,876
partition registers                 9,532        5,825
setup                               10,900       11,426
=================================== ============ ============

The partition figure is after the merge with the log-domain SAH (run 004).
The fixed parts alone (clip segment 6,416, six FP32 converters 6,690, two
area units and the unsplit test) are about 17,000 cells, so further cuts need
a cheaper FP32 conversion or fewer converters.

Every bench run passes with the same figures. Two costs remain:

* In the second pass of a large node, setup and partition now both read each
  reference through the reference buffer's one read port, so that pass is
  slower: the workload's 4,200-reference node takes 9,471 cycles against
  7,878 before, and a 600-reference object split 1,303 against 963. The
  partition rate goal is measured on a node that fits the buffers and is not
  affected, but the requirement of one child reference per cycle is not met
  on large nodes (design review finding C3).
* None of the 1,007 straddlers in the committed cases is placed whole by the
  unsplit test, so a broken whole placement passes the bench. A case built
  for it is to be added.
