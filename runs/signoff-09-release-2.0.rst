Sign-off of release 2.0 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit c61326b with an empty build folder. It
synthesized the RTL at 625 ps, ran the flow to GDS with the routed hold repair, proved the routed netlist
equal to the RTL, ran the own checks, wrote the hand-off views and checked the timing models against the
block, wrote the hold and path reports, ran the whole sign-off of signoff/ventnor_ila_1600.toml and wrote
runs/signoff.csv. It took 25 min 12 s. Its ``6_final.def`` is byte-identical to the working build's, the
layout of runs/route-12-port-window.rst with 8 ps of setup kept by the hold repair.

Sign-off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  bench        16 of 16 items passed, 101 s
  PASS  macros       11 of 11 items passed, 101 s
  PASS  crossings    7 of 7 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  rtl          6 of 6 items passed, 185 s
  PASS  electrical   13 of 13 items passed, 187 s
  PASS  parasitics   3 of 3 items passed, 189 s
  PASS  slack        36 of 36 items passed, 196 s
  PASS  corners      11 of 11 items passed, 197 s
  PASS  lvs          7 of 7 items passed, 254 s
  PASS  power        4 of 4 items passed, 483 s
  PASS  routing      5 of 5 items passed, 506 s
  PASS  gatesim      24 of 24 items passed, 599 s
  PASS  drc          3 of 3 items passed, 634 s
  PASS  ir           2 of 2 items passed, 640 s
  PASS  mutants      2 of 2 items passed, 696 s
  PASS  constrained  19 of 19 items passed, 891 s
  PASS  clocks       16 of 16 items passed, 891 s
  PASS  exceptions   3 of 3 items passed, 891 s
  PASS  sdc          23 of 23 items passed, 892 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       15 of 15 items passed, 202 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Notes of the run: paths that touch the macros, their power and the drop are estimates, because the
macros have typical-only views and stated power; one set of RC rules serves both corners; glitch
power is left out; the deck ran on 80 of the die's 399 windows, its default draw, and 58,371 markers in
11 rules that stock blocks break too were not judged; LVS traced metal and vias to the cells' pins with
no device extracted, as the kit has no LVS deck.

The own checks on the same layout::

  FIGURE slvt_share_pct 15.22
  FIGURE clock_insertion_ps 267.6
  FIGURE clock_skew_ps 22.7
  FIGURE clock_mean_arrival_ps 257.0
  FIGURE clock_port_offset_ps -9.8
  rules_report: PASS          (reserved-track wires 0, trunk segments below M6 0, padding 0)
  SCAN FLUSH PASS: 16 chains
  RESET X PASS: 485 samples
  model_check: PASS (slow)    (largest difference 3.29 ps, scan_in[13] setup)
  model_check: PASS (fast)    (largest difference 3.31 ps)

The equivalence check proved the routed netlist equal to the RTL with scan held off.

==========================================  ==================  ==================
figure                                      release 1.2         release 2.0
==========================================  ==================  ==================
core clock                                  714 ps              625 ps
setup, func, SS / TT / FF                   +57.3 / 158.3 /     +1.9 / 73.4 /
                                            200.0 ps            111.9 ps
hold, func and shift, FF / TT / SS          +7.6 / 13.7 /       +3.9 / 14.6 /
                                            22.0 ps             23.1 ps
setup, shift, SS                            +388.0 ps           +303.2 ps
port registers off the mean                 16.2 ps             10.6 ps
workload power (estimate)                   141.0 mW            151.2 mW
coverage, lines and branches                99.0%, 98.4%        99.0%, 98.4%
mutants, all and control                    27/30, 20/20        27/30, 20/20
planted faults                              6 of 6              15 of 15
==========================================  ==================  ==================

The worst setup end is ``u_stats.u_tx.ready_pin`` from ``peer_tx_ready`` and the worst hold end
``u_stats.u_rx.pin_data[14]`` from ``peer_rx_data[14]``; both are input port registers
(runs/route-12-port-window.rst). Inside the block the worst setup end keeps +42.6 ps.

The record check had no row to compare against on this first run of the grade, and wrote its 18
figures. The three surviving mutants of the default draw are those of release 1.2 (an indirect read
that waits longer, an extra alignment-buffer read, a history read gate's enable stuck at 1).
