Release 1.0
===========

``signoff run signoff/ventnor_ila.toml --release --out build/signoff-release`` ran on the build of
signoff-05 (commit 62209e1, layout inputs of commit 828d24b), after that run's ``make signoff``. It
took 27 min 40 s. The report marks the run as a release run, with no check left unrun.

The command's verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 63 s
  PASS  size         2 of 2 items passed, 66 s
  PASS  structure    6 of 6 items passed, 75 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 118 s
  PASS  bench        15 of 15 items passed, 137 s
  PASS  macros       11 of 11 items passed, 152 s
  PASS  crossings    7 of 7 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  electrical   13 of 13 items passed, 330 s
  PASS  parasitics   3 of 3 items passed, 332 s
  PASS  rtl          6 of 6 items passed, 333 s
  PASS  slack        36 of 36 items passed, 345 s
  PASS  corners      11 of 11 items passed, 354 s
  PASS  lvs          7 of 7 items passed, 462 s
  PASS  routing      5 of 5 items passed, 941 s
  PASS  gatesim      22 of 22 items passed, 1144 s
  PASS  drc          3 of 3 items passed, 1216 s
  PASS  power        4 of 4 items passed, 1226 s
  PASS  mutants      2 of 2 items passed, 1301 s
  PASS  ir           2 of 2 items passed, 1552 s
  PASS  exceptions   3 of 3 items passed, 1641 s
  PASS  clocks       16 of 16 items passed, 1642 s
  PASS  constrained  19 of 19 items passed, 1642 s
  PASS  sdc          23 of 23 items passed, 1643 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS ventnor_ila: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff-05 and signoff-04 (setup +33.0 ps at SS, hold +5.8 ps at FF,
304.48 mW, 527,860 um of wire). No release bar failed, and signoff/pending stays empty.

``make signoff`` from a fresh clone of the tagged release commit, run after this record was written,
is in signoff-06.
