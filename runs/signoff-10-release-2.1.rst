Sign-off of release 2.1 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit 54f355c with an empty build folder. It
synthesized the RTL at 625 ps, ran the flow to GDS with the port registers at their pins, the spare pool
and the routed hold repair with its port step, proved the routed netlist equal to the RTL, ran the own
checks, wrote the hand-off views and checked the timing models against the block, wrote the hold and path
reports, ran the whole sign-off of signoff/ventnor_ila_1600.toml and wrote runs/signoff.csv. It took 34 min
3 s. Its ``6_final.def`` is byte-identical to the working build's, the second layout of
runs/route-13-spares-port-registers.rst.

Sign-off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 42 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    6 of 6 items passed, 52 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  design       14 of 14 items passed, 83 s
  PASS  bench        16 of 16 items passed, 114 s
  PASS  macros       11 of 11 items passed, 128 s
  PASS  crossings    7 of 7 items passed, 134 s
  PASS  coverage     3 of 3 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 201 s
  PASS  rtl          6 of 6 items passed, 217 s
  PASS  parasitics   3 of 3 items passed, 225 s
  PASS  electrical   13 of 13 items passed, 226 s
  PASS  corners      11 of 11 items passed, 235 s
  PASS  slack        36 of 36 items passed, 236 s
  PASS  lvs          7 of 7 items passed, 296 s
  PASS  routing      5 of 5 items passed, 673 s
  PASS  gatesim      24 of 24 items passed, 734 s
  PASS  drc          3 of 3 items passed, 758 s
  PASS  power        4 of 4 items passed, 798 s
  PASS  mutants      2 of 2 items passed, 812 s
  PASS  ir           2 of 2 items passed, 936 s
  PASS  exceptions   3 of 3 items passed, 1036 s
  PASS  constrained  19 of 19 items passed, 1036 s
  PASS  clocks       16 of 16 items passed, 1037 s
  PASS  sdc          23 of 23 items passed, 1037 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       15 of 15 items passed, 188 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Notes of the run: paths that touch the macros, their power and the drop are estimates, because the
macros have typical-only views and stated power; one set of RC rules serves both corners; glitch
power is left out; the deck ran on 80 of the die's 399 windows, its default draw, and 58,522 markers in
13 rules that stock blocks break too were not judged; LVS traced metal and vias to the cells' pins with
no device extracted, as the kit has no LVS deck. equiv and rtl proved the routed netlist with its 1,804
spare cells equal to the synthesized netlist and to the RTL with scan held off.

The own checks on the same layout::

  FIGURE slvt_share_pct 17.94
  FIGURE clock_insertion_ps 294.2
  FIGURE clock_skew_ps 27.3
  FIGURE clock_mean_arrival_ps 283.6
  FIGURE clock_port_offset_ps -9.5
  rules_report: PASS          (reserved-track wires 0, trunk segments below M6 0, padding 0)
  SCAN FLUSH PASS: 16 chains
  RESET X PASS: 485 samples
  model_check: PASS (slow)    (largest difference 3.97 ps, scan_in[13] setup)
  model_check: PASS (fast)
  views: 0 unconstrained endpoints (each of the six hand-off SDC files read back alone)

The port window check (``scripts/port_windows.tcl``) is not part of commit 54f355c, whose make signoff
ran before it was added, and the release run emptied that clone's sign-off folder before it could read
the parasitics there. It was run at 6849550 on the working build, whose DEF and netlist are
byte-identical, with the parasitics of a sign-off slack run on that layout (``make port-windows
PORT_SIGNOFF=build/signoff-t2``)::

  CLASS peer_rx_data input     setup     7.2 ps (peer_rx_data[1])  hold     5.7 ps (peer_rx_data[46])
  CLASS peer_tx_ready input    setup     6.6 ps (peer_tx_ready)  hold    10.6 ps (peer_tx_ready)
  CLASS obs_data input         setup     9.5 ps (obs_data[7])  hold     9.3 ps (obs_data[4])
  RESET core_rst_n arrival 130.2 ps, required 593.5 ps, slack 463.3 ps
  RESET reg_rst_n arrival 64.9 ps, required 587.9 ps, slack 523.0 ps
  port_windows: 571 port ends, 0 under 5 ps
  port_windows: PASS

No port end has a window under 10 ps. The same script on release 2.0's layout and sign-off parasitics
failed, with 27 ends under 5 ps (``peer_tx_ready`` at +1.9 ps of setup, ``peer_rx_data[14]`` at +2.1 ps
of hold). It reads hold up to about 2 ps below sign-off's slack check, which gave release 2.0 +3.9 ps.

The views' read-back found no unconstrained endpoint in any of the six hand-off SDC files. The same
read-back of release 2.0's files failed in func at every corner, on the first stage of each reset
synchronizer, and passed in shift.

The equivalence check proved the routed netlist equal to the RTL with scan held off. The floorplan check
on the same layout (run on the working build, whose DEFs are the same) passed: 571 port registers, the
farthest 9.9 um from its pin at placement, 82 spare clusters with 0 bins wrong, 1.62% of the cell area,
utilization after global placement 56.0% without the spares and 56.4% with them.

The clock tree's balancing put 133 delay cells on the taps against 85 in release 2.0, which moved every
arrival about 26 ps later (mean 283.6 against 257.0 ps at the slow corner) while the skew stayed at 27.3 ps
with the macro clock pins. The balancing delays every tap and gate to the latest branch, here the clock
gate of correlator tile 5 at 309.4 ps on the flow's estimate (``clock tree: 120 delay buffers, branches
balanced to 309.4 ps``), against 288.5 ps for release 2.0's latest branch (70 delay buffers). Why that
gated branch arrives 21 ps later was not isolated; the tree has 164 more sinks (the spare flops, all on taps) and its port
registers stand at the die's edges.
