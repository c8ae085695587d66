Sign-off rebuilt on a replaced machine
======================================

``make signoff`` ran at commit 62209e1 in a new checkout with an empty build folder, on a machine that
replaced the one of signoff-04. The layout inputs are those of commit 828d24b. The run rebuilt
synthesis, the flow with the routed hold repair, GDS, the final DEF, the equivalence check of the
routed netlist, the hand-off views, the model check, the own checks, the hold and path reports, the
whole sign-off command and the drop by macro row. It took 34 min 46 s, 23 min of it in the sign-off
command.

The command's verdict, with ``record`` compared against runs/signoff.csv as written by signoff-04::

  PASS  slack        36 of 36 items passed, 331 s
  PASS  gatesim      22 of 22 items passed, 991 s
  PASS  drc          3 of 3 items passed, 1080 s
  PASS  ir           2 of 2 items passed, 1293 s
  PASS  clocks       16 of 16 items passed, 1398 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure came out equal: setup +33.0 ps at SS, hold +5.8 ps at FF, 60,597 synthesized
and 67,345 placed cells, 10,809 um2 of cell area, 527,857 um of wire, 304.5 mW, IR drop 1.27% on VDD
(8.86 mV) and 1.21% on VSS (8.50 mV). The flow repeats exactly with its pinned thread counts on the new
machine.

The own checks of the same run::

  RULE reserved_track_wires 0
  RULE clock_trunk_below_m6 0
  RULE padding_violations 0
  FIGURE slvt_share_pct 10.40
  FIGURE clock_insertion_ps 278.4
  FIGURE clock_skew_ps 34.9
  scan_flush: PASS
  reset_x: PASS
  model_check: PASS (slow), model_check: PASS (fast), 2.86 ps at worst (scan_in[15] setup, fast)
  reserved_tracks: PASS
  equivalence of the routed netlist: EQUIVALENT, exit 0

Drop by macro row (``scripts/macro_drop.py``)::

  row                  net  macros  worst mV  worst %  at
  alignment buffer     VDD       8      8.86    1.266  u_trim.u_buffer.g_macro[6].u_ram.u_macro
  reference history    VDD       8      7.71    1.102  u_history.u_memory.g_macro[6].u_ram.u_macro
  correlation tables   VDD       8      3.98    0.569  u_correlator.u_tables.g_macro[0].u_ram.u_macro
  peer windows         VDD       8      3.97    0.567  u_stats.g_window[6].u_window.u_macro
  alignment buffer     VSS       8      8.02    1.146  u_trim.u_buffer.g_macro[6].u_ram.u_macro
  reference history    VSS       8      8.50    1.214  u_history.u_memory.g_macro[6].u_ram.u_macro
  correlation tables   VSS       8      3.94    0.563  u_correlator.u_tables.g_macro[4].u_ram.u_macro
  peer windows         VSS       8      3.50    0.500  u_stats.g_window[4].u_window.u_macro

Both rails stay within the block's 1.5% share of the drop limit, which is read here, not checked by
the command. The views of this run are the source of the figures in the integration notes.
