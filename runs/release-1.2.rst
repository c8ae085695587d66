Release run of 1.2
==================

``signoff run signoff/ventnor_ila_eco1.toml --release`` ran on the build of runs/signoff-08-release-1.2.rst
(commit f00fe2e, new clone, empty build folder), from the repository's own folder so that the locked files
were compared. It took 16 min 59 s::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 60 s
  PASS  size         2 of 2 items passed, 76 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  structure    6 of 6 items passed, 96 s
  PASS  bench        16 of 16 items passed, 151 s
  PASS  crossings    7 of 7 items passed, 167 s
  PASS  macros       11 of 11 items passed, 174 s
  PASS  parasitics   3 of 3 items passed, 205 s
  PASS  electrical   13 of 13 items passed, 207 s
  PASS  slack        36 of 36 items passed, 224 s
  PASS  corners      11 of 11 items passed, 230 s
  PASS  equiv        6 of 6 items passed, 245 s
  PASS  design       14 of 14 items passed, 246 s
  PASS  coverage     3 of 3 items passed, 270 s
  PASS  frozen       7 of 7 items passed, 273 s
  PASS  rtl          6 of 6 items passed, 304 s
  PASS  lvs          7 of 7 items passed, 364 s
  PASS  routing      5 of 5 items passed, 600 s
  PASS  gatesim      24 of 24 items passed, 724 s
  PASS  drc          3 of 3 items passed, 731 s
  PASS  power        4 of 4 items passed, 733 s
  PASS  mutants      2 of 2 items passed, 744 s
  PASS  exceptions   3 of 3 items passed, 847 s
  PASS  clocks       16 of 16 items passed, 847 s
  PASS  constrained  19 of 19 items passed, 847 s
  PASS  sdc          23 of 23 items passed, 847 s
  PASS  ir           2 of 2 items passed, 855 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       6 of 6 items passed, 155 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release bars leave nothing open: no pending row, every check run, the lock equal, and the record of
the ECO's 20 figures equal to the one written by that build. ``rebuilt`` lists no committed view, and the
kit has no antenna rules. Release 1.1's configuration was not run with ``--release`` again; its whole run
on the same build passed (runs/signoff-08-release-1.2.rst) and its release run is runs/release-1.1.rst.
