027 The release sign-off of release 1.2
=======================================

``make release`` ran ``signoff run signoff/sbvh_builder_eco1.toml -j 8
--release`` on run 026's build, with its own output folder, in 1 hour 29
minutes. The build was moved first to a folder where the locked files are
found, so the lock check, which had nothing to compare in run 026, was
judged here and passed. Nothing was rebuilt::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        15 of 15 items passed, 134 s
  PASS  frozen       6 of 6 items passed, 794 s
  PASS  mutants      2 of 2 items passed, 1334 s
  PASS  gatesim      24 of 24 items passed, 1478 s
  PASS  rtl          7 of 7 items passed, 2030 s
  PASS  drc          3 of 3 items passed, 2201 s
  PASS  power        3 of 3 items passed, 2340 s
  PASS  slack        36 of 36 items passed, 2347 s
  PASS  ir           2 of 2 items passed, 4556 s
  PASS  routing      6 of 6 items passed, 5322 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS sbvh_builder_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing left out. Every figure
equals run 026's apart from the bench's own simulation time
(``rtl_simulation_s`` 6.5 against 5.2). The record check passed against the
``runs/signoff.csv`` that run 026 wrote. The other 17 checks, not listed
above, passed as in run 026.
