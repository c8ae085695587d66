Release run of 2.1
==================

``signoff run signoff/ventnor_ila_1600.toml --release`` ran on the build of
runs/signoff-10-release-2.1.rst (commit 54f355c, new clone, empty build folder), after that clone took
commit f6a8519 with the recorded figures, from the repository's own folder so that the locked files,
release 2.0's RTL among them, were compared. It took 18 min 49 s::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 36 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  bench        16 of 16 items passed, 107 s
  PASS  macros       11 of 11 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 123 s
  PASS  crossings    7 of 7 items passed, 135 s
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  rtl          6 of 6 items passed, 215 s
  PASS  parasitics   3 of 3 items passed, 226 s
  PASS  electrical   13 of 13 items passed, 226 s
  PASS  slack        36 of 36 items passed, 234 s
  PASS  corners      11 of 11 items passed, 235 s
  PASS  lvs          7 of 7 items passed, 304 s
  PASS  gatesim      24 of 24 items passed, 634 s
  PASS  routing      5 of 5 items passed, 679 s
  PASS  power        4 of 4 items passed, 695 s
  PASS  drc          3 of 3 items passed, 701 s
  PASS  mutants      2 of 2 items passed, 750 s
  PASS  ir           2 of 2 items passed, 819 s
  PASS  constrained  19 of 19 items passed, 936 s
  PASS  clocks       16 of 16 items passed, 936 s
  PASS  exceptions   3 of 3 items passed, 936 s
  PASS  sdc          23 of 23 items passed, 936 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       15 of 15 items passed, 181 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars leave nothing open: no pending row in tb/pending or signoff/pending, every check run,
the lock equal (60 files), and the record of 20 figures equal to the one written by that build.
``rebuilt`` lists no committed view, the kit has no antenna rules, and the configuration freezes
nothing, because release 2.1 is a new layout and not an ECO. The 15 planted faults are release 2.0's.

Release 2.0 against release 2.1
-------------------------------

Each figure is sign-off's, from the release run of each, except the SLVT share, insertion and skew with
the macro clock pins (the own scripts), the hold buffers (flow/hold_classes.tcl), the utilization after
global placement (the floorplan check) and the worst port end of each class, which
``scripts/port_windows.tcl`` read on each release's layout with sign-off's parasitics under the func
constraints (it reads hold up to about 2 ps below sign-off's slack check). Power and drop rest on the
macros' typical-only models and stated power, so they are estimates.

=============================================  =====================  =====================
figure                                         release 2.0            release 2.1
=============================================  =====================  =====================
setup, func, SS                                +1.9 ps                +8.8 ps
setup, func, FF                                +111.9 ps              +115.5 ps
setup, shift, SS                               +303.2 ps              +333.7 ps
setup, shift, FF                               +473.2 ps              +485.1 ps
hold, func, FF                                 +3.9 ps                +6.7 ps
hold, func, SS                                 +23.1 ps               +15.7 ps
hold, shift, FF                                +3.9 ps                +6.7 ps
hold, shift, SS                                +23.1 ps               +15.7 ps
port ends under 5 ps (setup SS or hold FF)     27                     0
samples in, setup / hold                       +127.5 / +8.5 ps       +136.2 / +13.1 ps
strobe in, setup / hold                        +91.8 / +19.7 ps       +107.0 / +10.9 ps
observation in, setup / hold                   +11.7 / +9.9 ps        +9.5 / +9.3 ps
peer links in, setup / hold                    +1.9 / +2.1 ps         +6.6 / +5.7 ps
register port in, setup / hold                 +2826.1 / +10.4 ps     +2832.2 / +9.4 ps
samples out, setup / hold                      +108.9 / +62.9 ps      +152.8 / +52.4 ps
peer links out, setup / hold                   +87.9 / +51.7 ps       +85.3 / +42.1 ps
register port out, setup / hold                +2720.0 / +60.8 ps     +2747.0 / +63.6 ps
farthest port register from its pin            124 um                 9.9 um
workload power (estimate)                      151.2 mW               152.7 mW
  of it registers, clock tree, macros          34.6, 15.6, 77.9 mW    35.1, 16.2, 77.9 mW
static drop, VDD / VSS                         0.77% / 0.63%          0.59% / 0.51%
SLVT share                                     15.2%                  17.9%
insertion, latest pin with macros (SS)         267.6 ps               294.2 ps
skew with macros (SS)                          22.7 ps                27.3 ps
port registers off the mean                    9.8 ps                 9.5 ps
synthesized cells (sign-off's count)           62,219                 62,219
placed cells without taps and fill             70,082                 72,072 (1,804 spares)
spare cells, clusters, share of cell area      none                   1,804, 82, 1.62%
cell area                                      11,014 um2             11,253 um2
hold buffers                                   1,468                  1,238
utilization after global placement             55.9%                  56.0%, 56.4% with spares
=============================================  =====================  =====================

The worst end of every input class is at least 5 ps in both checks, and the peer link inputs, which
bound both releases, gained 4.7 ps of setup and 3.6 ps of hold in this reading. The hold at the slow
corner fell from +23.1 to +15.7 ps (a correlator tile's observation register), and the worst internal
setup end with it; both are inside the block and far from their limits. Release 2.1 carries 230 fewer
hold buffers: with the port registers at their pins the input paths lost their long wires, and the port
step sized delay cells instead of adding them. The power rose by 1.6 mW, 0.5 mW of it in the registers (164 more flops) and 0.6 mW
in the clock tree. The SLVT share rose from 15.2% to 17.9%, within the 35% limit.

Not run here: ``make model`` (the ring models, outside CI, unchanged since release 1.0) and the CI entry
point, whose run on the release commit is runs/ci-04-release-2.1.rst.
