Sign-off of release 1.1 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit c4866ce with an empty build folder.
It rebuilt the block from the RTL to GDS, proved the routed netlist, wrote the views, checked the
timing models, ran the own checks and the whole sign-off, and wrote runs/signoff.csv. It took
20 min 15 s and gave SIGNOFF PASS, with the workload power goal in::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 37 s
  PASS  placement    4 of 4 items passed, 37 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  grid         7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 95 s
  PASS  bench        15 of 15 items passed, 98 s
  PASS  crossings    7 of 7 items passed, 114 s
  PASS  macros       11 of 11 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  electrical   13 of 13 items passed, 181 s
  PASS  parasitics   3 of 3 items passed, 186 s
  PASS  corners      11 of 11 items passed, 191 s
  PASS  rtl          6 of 6 items passed, 192 s
  PASS  slack        36 of 36 items passed, 192 s
  PASS  lvs          7 of 7 items passed, 256 s
  PASS  routing      5 of 5 items passed, 541 s
  PASS  gatesim      22 of 22 items passed, 604 s
  PASS  drc          3 of 3 items passed, 611 s
  PASS  power        4 of 4 items passed, 638 s
  PASS  mutants      2 of 2 items passed, 654 s
  PASS  ir           2 of 2 items passed, 757 s
  PASS  clocks       16 of 16 items passed, 802 s
  PASS  constrained  19 of 19 items passed, 802 s
  PASS  exceptions   3 of 3 items passed, 802 s
  PASS  sdc          23 of 23 items passed, 802 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the figures rather than comparing them, because the power, setup slack, cell area and
synthesized cells of release 1.0 no longer apply. Every figure equals that of the same commit's sign-off
in the working build (runs/power-02-memory-gates.rst), so the layout rebuilds exactly.

The own checks of the same run::

  equivalence of the routed netlist: EQUIVALENT, exit 0 after 15 s
  rules_report: PASS (0 reserved-track wires, 0 trunk segments below M6, 0 padding violations)
  slvt_share: PASS, 19.04%
  clock_report: PASS, insertion 270.8 ps, skew 33.5 ps with macro clock pins, port offset -11.2 ps
  scan_flush: PASS, 16 chains
  reset_x: PASS
  reserved_tracks: PASS
  model_check: PASS (slow), PASS (fast), worst 3.36 ps (peer_tx_ready setup)

Power by group (``make power-groups``), from the power check's instances::

  memories by use                     count    clock     data  leakage   stated  total mW
  alignment buffer                        8     7.52     0.07     1.03    16.00     24.63
  reference history                       8     6.25     0.03     1.03    16.00     23.31
  bin tables                              8     1.10     0.01     1.03    12.00     14.14
  peer windows                            8     0.61     0.01     1.03    12.00     13.64
  memories                               32                                         75.73

  cells by group                                    count  internal switching  leakage  total mW
  registers                                         13763     27.56      3.39    0.062     31.01
  combinational                                     53994      7.47     13.00    0.115     20.59
  clock tree: leaf buffers                            600      4.22      5.34    0.002      9.56
  clock tree: upper buffers below taps and gates      116      1.12      1.13    0.001      2.25
  clock tree: tap buffers                              16      0.33      0.28    0.001      0.62
  clock tree: macro buffers                            32      0.34      0.08    0.000      0.42
  clock tree: branch buffers                            4      0.11      0.10    0.000      0.21
  hold buffers                                       1079      0.09      0.10    0.000      0.20
  clock tree: balancing delay cells                    64      0.10      0.09    0.000      0.19
  clock gates                                          56      0.06      0.08    0.002      0.14
  clock tree: entry and root                            2      0.04      0.06    0.000      0.10
  fill, decap and taps                             133256      0.00      0.00    0.000      0.00
  cells                                            202982                                  65.28
  

  block: 141.01 mW (85.01 mW of instances and 56.00 mW of stated macro power)

The flow's own report at the same activity (``make power-report``) reads the instances at 85.63 mW
against sign-off's 85.01 mW, without the stated macro power::

  Sequential            2.755e-02  3.503e-03  6.243e-05  3.112e-02  36.3%
  Combinational         7.582e-03  1.338e-02  1.148e-04  2.107e-02  24.6%
  Clock                 6.319e-03  7.388e-03  7.081e-06  1.371e-02  16.0%
  Macro                 1.558e-02  2.768e-05  4.125e-03  1.973e-02  23.0%
  Total                 5.703e-02  2.430e-02  4.309e-03  8.563e-02 100.0%

The SLVT share rose from 10.4% in release 1.0 to 19.0%, because setup is now repaired to 35 ps, and
stays under the 35% limit. Memory power rests on typical-only models whose clock energy does not depend
on the enable, so the power figures are estimates.
