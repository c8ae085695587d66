Release run of 2.0
==================

``signoff run signoff/ventnor_ila_1600.toml --release`` ran on the build of
runs/signoff-09-release-2.0.rst (commit c61326b, new clone, empty build folder), after that clone took
commit 35f6320 with the recorded figures and the emptied tb/pending, from the repository's own folder so
that the locked files were compared. It took 19 min 42 s::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 48 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  bench        16 of 16 items passed, 112 s
  PASS  crossings    7 of 7 items passed, 119 s
  PASS  design       14 of 14 items passed, 121 s
  PASS  macros       11 of 11 items passed, 128 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 137 s
  PASS  electrical   13 of 13 items passed, 199 s
  PASS  parasitics   3 of 3 items passed, 205 s
  PASS  corners      11 of 11 items passed, 212 s
  PASS  slack        36 of 36 items passed, 212 s
  PASS  rtl          6 of 6 items passed, 213 s
  PASS  lvs          7 of 7 items passed, 289 s
  PASS  routing      5 of 5 items passed, 505 s
  PASS  gatesim      24 of 24 items passed, 577 s
  PASS  power        4 of 4 items passed, 618 s
  PASS  drc          3 of 3 items passed, 707 s
  PASS  mutants      2 of 2 items passed, 751 s
  PASS  ir           2 of 2 items passed, 754 s
  PASS  clocks       16 of 16 items passed, 937 s
  PASS  exceptions   3 of 3 items passed, 937 s
  PASS  constrained  19 of 19 items passed, 937 s
  PASS  sdc          23 of 23 items passed, 938 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       15 of 15 items passed, 235 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars leave nothing open: no pending row in tb/pending or signoff/pending, every check run,
the lock equal, and the record of 20 figures equal to the one written by that build. ``rebuilt`` lists
no committed view, the kit has no antenna rules, and the configuration freezes nothing, because the grade
is a new layout and not an ECO. The 15 planted faults are the six of the COUNTERS clear, which the
grade's default mutant draw does not reach either (its two mutants of the register file are in
``last_frac`` and the TABLE_ADDR decode), and the nine survivors of release 1.2's extra draws.

Release 1.2 against release 2.0
-------------------------------

Each figure is sign-off's, from the release run of each, except the SLVT share, insertion and skew
with the macro clock pins (the own scripts), the hold buffers (flow/hold_classes.tcl) and the
utilization after global placement (the floorplan check). Power and drop rest on the macros'
typical-only models and stated power, so they are estimates.

=============================================  =====================  =====================
figure                                         release 1.2 (714 ps)   release 2.0 (625 ps)
=============================================  =====================  =====================
setup, func, SS                                +57.3 ps               +1.9 ps
setup, func, FF                                +200.0 ps              +111.9 ps
setup, shift, SS                               +388.0 ps              +303.2 ps
setup, shift, FF                               +562.9 ps              +473.2 ps
hold, func, FF                                 +7.6 ps                +3.9 ps
hold, func, SS                                 +22.0 ps               +23.1 ps
hold, shift, FF                                +7.6 ps                +3.9 ps
hold, shift, SS                                +22.0 ps               +23.1 ps
workload power (estimate)                      141.0 mW               151.2 mW
  of it registers, clock tree, macros          31.0, 13.5, 75.7 mW    34.6, 15.6, 77.9 mW
static drop, VDD                               0.65%                  0.77% (5.4 mV)
SLVT share                                     19.0%                  15.2%
insertion, latest pin with macros (SS)         270.8 ps               267.6 ps
skew with macros (SS)                          33.5 ps                22.7 ps
port registers off the mean                    16.2 ps                10.6 ps
synthesized cells (sign-off's count)           60,597                 62,219
placed cells without taps and fill             69,775                 70,082
cell area                                      11,051 um2             11,014 um2
hold buffers                                   1,079                  1,468
utilization after global placement             56%                    55.9%
=============================================  =====================  =====================

The grade keeps release 1.2's RTL, outline, pins and macro places. Setup inside the block keeps +42.6 ps
at the slow corner; the worst ends of both checks are input port registers, whose window between setup
and hold is about 20 ps at 625 ps (runs/route-12-port-window.rst). Power rose by 10.1 mW, 7% against
the 14% of the clock, because the 56 mW of stated macro power does not scale. The grade carries 389
more hold buffers, 174 of them on the input ports (554 against 380), where the faster setup repair
shortened the paths that hold needs.

Not run here: ``make model`` (the ring models, outside CI, unchanged since release 1.0) and the CI entry
point, whose run on the release commit is runs/ci-03-release-2.0.rst.
