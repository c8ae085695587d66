Sign-off after the hold closure
===============================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 828d24b with an empty build
folder: synthesis, the flow with the routed hold repair, GDS, the final DEF, the equivalence check of
the routed netlist, the hand-off views, the model check, the own checks, the hold and path reports,
the whole sign-off command and the drop by macro row. It took 20 min 50 s, 14 min of it in the
sign-off command. The layout is the one of route-10 and route-11, with the same figures to the last
digit as the run in the working tree before it.

The command's verdict::

  PASS  slack        36 of 36 items passed, 200 s
  PASS  gatesim      22 of 22 items passed, 632 s
  PASS  drc          3 of 3 items passed, 656 s
  PASS  ir           2 of 2 items passed, 673 s
  PASS  mutants      2 of 2 items passed, 683 s
  PASS  clocks       16 of 16 items passed, 832 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ventnor_ila: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv anew. A run of the same layout
without ``--record`` before it failed only that check, on the figures that the closure moved on
purpose::

  FAIL  record       17 of 20 items passed, 0 s
        fail cell_area_um2: 10796, recorded as 11451 (within 229)
        fail synth_cells: 60597, recorded as 62232 (within 1.24e+03)
        fail wire_length_um: 5.2778e+05, recorded as 5.3926e+05 (within 1.08e+04)

The own checks and reports of the same run::

  RULE reserved_track_wires 0
  RULE clock_trunk_below_m6 0
  RULE padding_violations 0
  FIGURE slvt_share_pct 10.40
  FIGURE clock_insertion_ps 278.4
  FIGURE clock_skew_ps 34.9
  scan_flush: PASS (16 chains)
  reset_x: PASS
  model_check: PASS (slow), PASS (fast)
  reserved_tracks: PASS
  equivalence of the routed netlist: EQUIVALENT, exit 0 after 16 s

=============================  =================  ====================  ====================
figure                         limit              8936e73               828d24b
=============================  =================  ====================  ====================
setup slack, func SS           0                  +41.6 ps              +33.0 ps
hold slack, func and shift FF  0                  +13.4 ps              +5.8 ps
setup slack, shift SS          0                  +409 ps               +306 ps
insertion over registers       380 ps             279 ps                270 ps
skew over registers            60 ps              28.0 ps               23.2 ps
insertion and skew, macros in  380 ps, 60 ps      296, 37.3 ps          278, 34.9 ps
port registers off the mean    35.7 ps            15.8 ps               11.4 ps
clock slew at registers (TT)   60 ps              24.1 ps               26.6 ps
static IR drop                 3%                 1.29% (9.0 mV)        1.27% (8.9 mV)
power on the workload          none               309 mW                304 mW (241 macros)
synthesized cells              240,000            62,232                60,597
placed cells (no taps, fill)   none               74,497                67,345
cell area, macros aside        none               11,451 um2            10,809 um2
wire length                    none               539,255 um            527,857 um
SLVT share                     35%                16.1%                 10.4%
=============================  =================  ====================  ====================

Worst paths
-----------

``make worst-paths`` on the same layout, one corner a session, with the flow's own extraction. The
launch column is the arrival at the start point: clock insertion plus clock-to-output.

Setup at the slow corner, func mode::

  slack  launch stages  cell   wire  start -> end
   26.2   335.0    11  575.2    3.2  u_trim.u_interpolator.tree_fraction[6] -> partial_sum[13]
   27.8   351.3    12  550.9    4.2  u_trim.u_interpolator.tree_fraction[5] -> partial_sum[10]
   28.5   376.7    12  533.5    3.1  u_trim.u_interpolator.tree_fraction[53] -> partial_sum[143]
   28.6   389.0    19  507.9    2.8  u_stats.u_slots.sync_timer[2] -> sync_timer[28]
   28.7   371.6    11  543.0    4.3  u_trim.u_interpolator.tree_fraction[57] -> partial_sum[159]
   30.1   350.3    12  560.3    1.3  u_trim.u_interpolator.tree_fraction[43] -> partial_sum[118]
   32.0   430.0     8  469.4    3.0  u_correlator.g_tile[4].u_tile.obs_q[5] -> g_lag[4].u_lag.tree_sum[5]
   34.2   374.0    11  539.0    2.0  u_trim.u_rotator.taps[132] -> u_trim.u_interpolator.partial_sum[161]
   35.0   413.0    18  510.0    3.2  u_stats.u_slots.eligible[3] -> send_chip[1]
   35.9   347.9    11  546.4    4.6  u_trim.u_rotator.taps[45] -> u_trim.u_interpolator.partial_sum[37]

Hold at the fast corner, func mode (shift mode gives the same ten)::

  slack  launch stages  cell   wire  start -> end
    6.4   202.2     1   17.6    5.7  u_trim.u_buffer.write_word[95] -> g_macro[1].u_ram.u_macro/wdata_in[31]
    7.5   202.3     1   16.3    8.1  u_trim.u_buffer.write_word[91] -> g_macro[1].u_ram.u_macro/wdata_in[27]
    7.6   202.0     1   16.3    8.5  u_trim.u_buffer.write_word[81] -> g_macro[1].u_ram.u_macro/wdata_in[17]
    8.1   189.7     0    0.0    0.2  u_correlator.g_tile[1].u_tile.g_lag[7].u_lag.sum[4] -> chain_high[46]/SI
    8.1   196.3     1    6.2    0.1  u_correlator.g_tile[5].u_tile.chain_high[84] -> u_writer.capture_data[84]
    8.1   197.1     1    7.8    0.6  u_correlator.g_tile[3].u_tile.chain_high[150] -> g_tile[4].chain_low[150]
    8.1   202.5     0    0.0    0.2  u_trim.u_control.delay_zero -> u_interpolator.partial_carry[154]/SI
    8.2   196.0     1    8.0    0.3  u_correlator.g_tile[3].u_tile.chain_high[15] -> g_tile[4].chain_low[15]
    8.2   196.8     1    7.7    0.4  u_correlator.g_tile[3].u_tile.chain_high[156] -> g_tile[4].chain_low[156]
    8.2   196.7     1    7.8    0.6  u_correlator.g_tile[3].u_tile.chain_high[149] -> g_tile[4].chain_low[149]

What bounds each group:

- The interpolator's product trees (seven of the ten setup paths) are bound by logic depth: 11 or 12
  cells of an 8-row carry-save product, 535 to 575 ps of cell delay against 3 to 5 ps of wire.
- The statistics engine's sync timer and its pick of the next chip to send are bound by logic depth
  too: 19 cells of a 32-bit increment, and 18 of the pick.
- The correlator tile path from ``obs_q`` is bound by its launch: the observation register drives
  every lag of its tile, and its clock-to-output under that load brings its arrival to 430 ps, about
  65 ps later than the other starts, ahead of 8 cells.
- The worst hold paths run into the alignment buffer macro's write data. They are bound by the
  macro's 50 ps hold time, which the 20 ps clock advance and one delay cell meet with 6 to 8 ps over.
  The rest are links between correlator tiles on two clock gates' trees, and scan links.

What would be tried next on the worst setup group: the product trees have 26 ps and only 10.4% of the
block is SLVT against 35% allowed, so the first step is a timing-driven threshold and size swap on the
tree cells alone, and the second useful skew that clocks the ``partial_sum`` registers later from
their own leaf buffers, since the next stage (the carry-propagate add into ``trimmed``) keeps 42 ps of
setup. A change of the trees themselves would need an RTL change, which the freeze allows only with a
failing report.

Not judged by this run: the ``--release`` bars, faults (none listed), levels (one level), antennas
(the kit has no rules) and frozen (no ECO). Power and IR drop rest on the macros' typical-only models
and are estimates. The deck check judged 80 of the die's 399 windows, the command's default draw, and
left 59,733 markers of the classes that stock blocks break unjudged.
