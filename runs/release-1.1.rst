Release 1.1
===========

``signoff run signoff/ventnor_ila.toml --release`` ran on the build of signoff-07 (a new clone of commit
c4866ce with an empty build folder), after that run's ``make signoff SIGNOFF_ARGS=--record`` and with
the runs/signoff.csv that it wrote. It took about 14 minutes. The report marks the run as a release
run, with no check left unrun.

The command's verdict::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 37 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  grid         7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  bench        15 of 15 items passed, 98 s
  PASS  crossings    7 of 7 items passed, 110 s
  PASS  macros       11 of 11 items passed, 111 s
  PASS  coverage     3 of 3 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 138 s
  PASS  rtl          6 of 6 items passed, 185 s
  PASS  electrical   13 of 13 items passed, 188 s
  PASS  parasitics   3 of 3 items passed, 188 s
  PASS  slack        36 of 36 items passed, 193 s
  PASS  corners      11 of 11 items passed, 193 s
  PASS  lvs          7 of 7 items passed, 262 s
  PASS  power        4 of 4 items passed, 637 s
  PASS  routing      5 of 5 items passed, 640 s
  PASS  gatesim      22 of 22 items passed, 648 s
  PASS  drc          3 of 3 items passed, 697 s
  PASS  mutants      2 of 2 items passed, 736 s
  PASS  ir           2 of 2 items passed, 773 s
  PASS  clocks       16 of 16 items passed, 867 s
  PASS  constrained  19 of 19 items passed, 867 s
  PASS  exceptions   3 of 3 items passed, 867 s
  PASS  sdc          23 of 23 items passed, 867 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared every figure with runs/signoff.csv and found them equal, and ``goals`` held the
workload power at 141.01 mW against the goal of 142 mW. Release 1.0 (tag v1.0, commit 77c46d1) stays
buildable from its own commit: its inputs were rebuilt at the start of this work and gave its recorded
power of 304.48 mW (runs/power-01-release-1.0.rst).

The workload power is an estimate. The macros have typical-only models whose clock energy does not
depend on the enable, so the saving of the memory clock gates rests on the model, and a memory that
gates its own clock inside would save less.
