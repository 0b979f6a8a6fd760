014 Sign-off at the corrected planned size
==========================================

The sign-off limits now plan 177,000 cells, the count of the
specification's Size section, and hold the frozen outline as a goal on the
die area (at most 66,882 um2). The configuration's ``size_ratio = 1.0``,
written when the limit was a ceiling of 170,000, is removed, and the flow
takes the die and core from the frozen outline instead of the synthesized
area. The rebuilt layout is the one of run 012: the same 205,586 placed
cells, setup +6.8 ps and hold +6.1 ps by the flow's own report, and the
floorplan check's new item reads::

  ok   frozen_outline         die 0.000 0.000 316.764 211.140, core 2.160 2.160 314.604 208.980 um

``signoff run signoff/sbvh_builder.toml -j 8 --record`` on commit 9a311cd
(RTL of 1cfff77), 1 hour 30 minutes:

::

  FAIL  size         2 of 3 items passed, 49 s
          fail pending/cells: nothing fails under the pending row sbvh_builder:size:cells: remove the row
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL sbvh_builder (not signed off): 27 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check itself passed (``1.7582e+05 cells (at most 2.655e+05),
buffers and ties aside; 177000 planned``), and the goal on the die area
read 66,882 of at most 66,882. The run failed only on the row that
``signoff/pending`` still held for the size, so the row is dropped and the
pending list is empty. Every other figure equals run 012's. The project's
own checks on the same layout (``make checks``) passed as in run 012, and
each failed on its bad input.

The run was not repeated after the row was dropped. Run 016 is the whole
run on the current RTL and flow.
