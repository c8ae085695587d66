Sign-off of release 2.2 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit 4e2cc89 with an empty build folder. It
rebuilt release 2.1's block to GDS from its sources and proved its netlist, ran the own checks on it,
applied the patches to a copy, synthesized it, ran the metal-only ECO on the routed block and proved the
ECO's netlist (the equivalence check in two steps, both equal), ran the own checks on the ECO's layout,
wrote the hand-off views from the ECO's database and checked the timing models, wrote the ECO's hold and
path reports, and ran both sign-off configurations, each followed by its port window check. It took
58 min 54 s. Both ``6_final.def`` files and the ECO's ``6_final.v`` are byte-identical to the working
build's.

signoff/ventnor_ila_1600.toml (release 2.1's block) gave SIGNOFF PASS, 29 passed, with the figures of
runs/signoff-10-release-2.1.rst unchanged in runs/signoff.csv. signoff/ventnor_ila_1600_eco1.toml (the
ECO)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 57 s
  PASS  structure    6 of 6 items passed, 73 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  crossings    7 of 7 items passed, 127 s
  PASS  bench        16 of 16 items passed, 139 s
  PASS  macros       11 of 11 items passed, 165 s
  PASS  parasitics   3 of 3 items passed, 179 s
  PASS  electrical   13 of 13 items passed, 182 s
  PASS  slack        36 of 36 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  corners      11 of 11 items passed, 205 s
  PASS  design       14 of 14 items passed, 221 s
  PASS  frozen       27 of 27 items passed, 247 s
  PASS  coverage     3 of 3 items passed, 249 s
  PASS  rtl          6 of 6 items passed, 271 s
  PASS  lvs          7 of 7 items passed, 337 s
  PASS  routing      5 of 5 items passed, 498 s
  PASS  gatesim      24 of 24 items passed, 645 s
  PASS  power        4 of 4 items passed, 694 s
  PASS  drc          3 of 3 items passed, 713 s
  PASS  mutants      2 of 2 items passed, 724 s
  PASS  ir           2 of 2 items passed, 807 s
  PASS  constrained  19 of 19 items passed, 866 s
  PASS  clocks       16 of 16 items passed, 866 s
  PASS  exceptions   3 of 3 items passed, 866 s
  PASS  sdc          23 of 23 items passed, 866 s
  PASS  goals        17 of 17 items passed, 0 s
  PASS  faults       22 of 22 items passed, 189 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila_1600_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its goals: 0 cells added, removed, resized and moved, 30 nets rerouted (at most 52), 152.73 mW (at most
153.0). ``frozen`` found 0 changes in ports, pins, pin order, outline, clock tree, placement and base
layers and on every layer outside the 30 excepted nets. Setup +8.66 ps (func, SS, ``peer_tx_ready``),
hold +6.66 ps (FF, ``peer_rx_data[46]``), shift setup +333.7 ps. The faults are the grade's 15, moved to
the patched copy, and 7 of the new logic. The notes of the run are those of release 2.1's: macros with
typical-only views, one set of RC rules, the deck's default draw of windows, no device extraction in LVS.

The own checks on the ECO's layout::

  FIGURE slvt_share_pct 17.94
  FIGURE clock_insertion_ps 294.2
  FIGURE clock_skew_ps 27.3
  FIGURE clock_port_offset_ps -9.5
  rules_report: PASS          (reserved-track wires 0, trunk segments below M6 0, padding 0)
  chain 8: 910 flops on core_clk, inverting, pattern out after 910 edges
  SCAN FLUSH PASS: 16 chains
  RESET X PASS: 485 samples   (the patched RTL)
  82 clusters, 1804 cells, 11 used, 1793 free
  model_check: PASS (slow)    (largest difference 3.97 ps, scan_in[13] setup)
  model_check: PASS (fast)
  port_windows: 571 port ends, 0 under 5 ps   (worst: peer_tx_ready setup +6.6 ps, peer_rx_data[46] hold +5.7 ps)
  RESET core_rst_n arrival 130.2 ps, required 593.5 ps, slack 463.3 ps

The views were read back alone in each of the six hand-off SDC files with no unconstrained endpoint.
Not run here: the ring models (``make model``) and the CI entry point from a new clone.
