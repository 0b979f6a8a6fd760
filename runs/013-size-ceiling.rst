013 Size held to the ceiling of the limits
==========================================

Run 012 passed the size check with 175,819 logic cells, because the check
reads the locked ``cells = 170000`` as the planned count and allows 1.5
times it (255,000). The limits' own comment names 170,000 as the ceiling,
twice the planned 85,000, so the limit as the check
reads it allows more than the requirements do. The configuration now sets
``size_ratio = 1.0`` under ``[limits]``, which tightens the bar to 170,000,
and ``signoff/pending`` lists the size with its figure and cause. The
limits file is unchanged.

``signoff run signoff/sbvh_builder.toml -j 8 --record --out
build/signoff/run013`` on commit fcd583c, on the layout of run 012 (the
build folder was not touched in between), 1 hour 24 minutes:

::

  OPEN  size         1 of 2 items passed, 47 s
          fail cells: 1.7582e+05 cells (at most 1.7e+05), buffers and ties aside; 170000 planned [open: ...]
  PASS  ... 26 further checks as in run 012 ...
  PASS  routing      6 of 6 items passed, 5045 s
  SIGNOFF OPEN sbvh_builder (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in report.json equals run 012's, apart from the bench's
simulation time (5.2 s and 6.0 s). ``runs/signoff.csv`` was rewritten by
this run with the same values as run 012.

The size is not mended. ``LANES`` is already 1, the least the range
allows, and the specification's Size section gives the units that the
rates and the 16-cycle decision bound need. A cut of 5,819 cells (3.4%)
would need a change of the arithmetic or of the function, which is for a
later revision under the RTL freeze rules.
