Sign-off of release 1.2 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit f00fe2e with an empty build folder. It
rebuilt release 1.1 from its frozen RTL, constraints and layout scripts to GDS and proved its routed
netlist, made the patched copy, synthesized it, ran the ECO stage on the rebuilt routed database and the
finishing stages, proved the ECO's netlist against the patched RTL, wrote the hand-off views from the ECO's
database, checked the timing models, ran the own checks on both layouts and both sign-off configurations,
and wrote runs/signoff.csv. It took 44 min 46 s. The rebuilt ``5_route.odb`` of release 1.1, its
``6_final.def`` and the ECO's ``5_route.odb`` are byte-identical to those of the working build.

Release 1.1, signoff/ventnor_ila.toml::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 43 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  bench        15 of 15 items passed, 119 s
  PASS  design       14 of 14 items passed, 127 s
  PASS  crossings    7 of 7 items passed, 144 s
  PASS  macros       11 of 11 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  parasitics   3 of 3 items passed, 240 s
  PASS  electrical   13 of 13 items passed, 240 s
  PASS  rtl          6 of 6 items passed, 247 s
  PASS  slack        36 of 36 items passed, 247 s
  PASS  corners      11 of 11 items passed, 248 s
  PASS  lvs          7 of 7 items passed, 335 s
  PASS  routing      5 of 5 items passed, 588 s
  PASS  power        4 of 4 items passed, 734 s
  PASS  gatesim      22 of 22 items passed, 759 s
  PASS  drc          3 of 3 items passed, 766 s
  PASS  mutants      2 of 2 items passed, 801 s
  PASS  ir           2 of 2 items passed, 869 s
  PASS  exceptions   3 of 3 items passed, 958 s
  PASS  clocks       16 of 16 items passed, 958 s
  PASS  constrained  19 of 19 items passed, 958 s
  PASS  sdc          23 of 23 items passed, 958 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        12 of 12 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO, signoff/ventnor_ila_eco1.toml::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    6 of 6 items passed, 77 s
  PASS  grid         7 of 7 items passed, 96 s
  PASS  bench        16 of 16 items passed, 145 s
  PASS  crossings    7 of 7 items passed, 161 s
  PASS  macros       11 of 11 items passed, 171 s
  PASS  design       14 of 14 items passed, 208 s
  PASS  parasitics   3 of 3 items passed, 227 s
  PASS  electrical   13 of 13 items passed, 228 s
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  slack        36 of 36 items passed, 239 s
  PASS  corners      11 of 11 items passed, 243 s
  PASS  coverage     3 of 3 items passed, 247 s
  PASS  frozen       7 of 7 items passed, 287 s
  PASS  rtl          6 of 6 items passed, 304 s
  PASS  lvs          7 of 7 items passed, 397 s
  PASS  power        4 of 4 items passed, 641 s
  PASS  routing      5 of 5 items passed, 641 s
  PASS  gatesim      24 of 24 items passed, 754 s
  PASS  drc          3 of 3 items passed, 773 s
  PASS  mutants      2 of 2 items passed, 786 s
  PASS  ir           2 of 2 items passed, 814 s
  PASS  exceptions   3 of 3 items passed, 905 s
  PASS  constrained  19 of 19 items passed, 906 s
  PASS  clocks       16 of 16 items passed, 906 s
  PASS  sdc          23 of 23 items passed, 906 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       6 of 6 items passed, 157 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Both runs also listed ``lock`` as not applicable, with no line quoted above: the clone stood in a folder
without the locked files beside it. The release run below, on the same build, compared the locked files
and passed. ``record`` wrote the figures of both
configurations. Those of release 1.1 equal the earlier record, and those of the ECO were written for the
first time.

The ECO's figures: ``cells_added`` 72, ``cells_removed`` 23, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 156 (goals at most 164, 46 and 440); setup +57.3 ps and hold +7.6 ps (func, SS and FF);
shift setup +388.0 ps; power 141.01 mW (goal at most 142, estimate); drop 0.65% (estimate); lines 99.0%,
branches 98.4%, mutants 27 of 30 and 20 of 20, and the 6 planted faults of the new logic all caught.

The own checks of the same run, on the ECO's layout::

  equivalence of the ECO's netlist with the patched RTL: EQUIVALENT, exit 0 after 18 s
  rules_report: PASS (0 reserved-track wires, 0 trunk segments below M6, 0 padding violations)
  slvt_share: PASS, 19.03%
  clock_report: PASS, insertion 270.8 ps, skew 33.5 ps with macro clock pins, port offset -11.2 ps
  scan_flush: PASS, 16 chains
  reset_x: PASS, on the patched RTL
  reserved_tracks: PASS
  model_check: PASS (slow), PASS (fast), worst 3.35 ps (peer_tx_ready setup)

and on release 1.1's layout the equivalence check (exit 0 after 13 s), the rules report (0, 0, 0), the SLVT
share (19.04%), the clock report, the scan flush and the reset check passed with the figures of
runs/signoff-07-release-1.1.rst.

What went wrong in this run: the hold-class, worst-path and power-group reports that follow the sign-off
ran on release 1.1's database and sign-off folder, because their make targets took the database from the
flow's base variable and ignored the names given. The Makefile now passes the ECO's results folder to
them. They are reports, not checks, and were run again on the ECO's layout after the fix (below).

The reports run again on the ECO's layout (``make hold-classes worst-paths`` and ``make power-groups
power-report`` with the ECO's results and sign-off folder): no hold end under 5 ps in any class in either
mode, with the release's 1,079 hold buffers; the worst setup path at the slow corner is the release's
(``u_regs.timeout[1]`` into ``u_stats.u_slots.sync_expired``, +50.0 ps on the flow's extraction), and the
changed counters enter the ten worst at +63.3 ps, from the core reset synchronizer through the new clear
logic into ``u_regs.timeout_count[5]``. Power by group equals release 1.1's to 0.01 mW: 141.01 mW, of which
75.73 mW in the memories, 31.01 mW in the registers and 20.59 mW in combinational cells (estimates).
