Sign-off of release 3.0 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit ad040f6 (the compact outline frozen in
the flow's configuration) with an empty build folder, alone on the machine, with the flow pinned to eight
threads on eight cores. It took 24 min 17 s and ended with SIGNOFF FAIL: 28 checks passed and the goals
check failed on the two goals that release 3.0 added before its first layout. Because ``signoff run``
failed, ``make signoff`` stopped before its last steps; ``make port-windows`` was then run by hand on that
build. Excerpt of the sign-off's summary (16 of its 30 lines)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  bench        16 of 16 items passed, 112 s
  PASS  electrical   13 of 13 items passed, 171 s
  PASS  slack        36 of 36 items passed, 177 s
  PASS  lvs          7 of 7 items passed, 220 s
  PASS  power        4 of 4 items passed, 425 s
  PASS  routing      5 of 5 items passed, 435 s
  PASS  drc          3 of 3 items passed, 590 s
  PASS  ir           2 of 2 items passed, 594 s
  PASS  mutants      2 of 2 items passed, 639 s
  PASS  clocks       16 of 16 items passed, 745 s
  FAIL  goals        6 of 8 items passed, 0 s
  PASS  faults       29 of 29 items passed, 181 s
  SIGNOFF FAIL ventnor_ila_1600 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The two goals::

  fail power_mw: 147.73 (at most 146.22)
  fail cell_area_um2: 11346 (at most 11304)

The run wrote its 18 figures to runs/signoff.csv in the clone. They are not committed, because the block
is not signed off: runs/signoff.csv keeps release 2.4's figures, and no release run was made.

Figures of the block
--------------------

============================================  ==========================  ==========================
figure                                        release 2.4 (ff7c885)       release 3.0 trial (ad040f6)
============================================  ==========================  ==========================
die                                           209.844 x 187.380 um        203.904 x 171.180 um
die area, aspect                              39,321 um2, 1.120           34,904 um2, 1.191
synthesized netlist                           63,229 cells (synthesis)    the same, byte for byte
setup func SS, hold FF (sign-off)             +13.5 ps, +6.2 ps           +19.5 ps, +5.7 ps
port ends under 10 ps (sign-off)              none                        none
worst port setup, hold (sign-off)             +13.9 ps, +12.3 ps          +18.6 ps, +12.3 ps
worst internal end, flow and sign-off         +44.7 ps, +48.9 ps          +42.0 ps, +45.8 ps
insertion, skew (flow)                        271.0 ps, 29.0 ps           258.4 ps, 25.1 ps
insertion, skew (sign-off parasitics)         29.5 ps skew                260.8 ps, 25.6 ps
port registers off the mean (flow)            10.6 ps                     9.0 ps (9.3 ps sign-off)
workload power (goal 146.22 mW)               146.22 mW                   147.73 mW, fails
standard-cell area (goal 11,304.5 um2)        11,304.5 um2                11,346 um2, fails
SLVT share                                    8.73%                       7.23%
static IR drop VDD, VSS                       0.61%, 0.54%                0.56%, 0.62%
wire length                                   544,914 um                  532,368 um
spare cells                                   2,268 in 84 clusters        2,160 in 80 clusters
============================================  ==========================  ==========================

Sources: the sign-off summary and its power, ir and slack checks; ``make port-windows`` (571 ends, 0
under 10 ps: worst setup +18.6 ps at ``peer_rx_data[55]``, worst hold +12.3 ps at ``in_data[112]``);
``scripts/clock_report.tcl`` on the flow's SPEF and on sign-off's SS parasitics; ``make timing-classes``
on the routed block with the flow's extraction and with sign-off's SS parasitics (worst internal class:
the interpolator); ``scripts/slvt_share.py``; ``make spare-report``. The release 2.4 column is from
*Sign-off of release 2.4 from a new checkout*. The peer link registers' offsets were not read on this
block.

Cause of the two goal misses
----------------------------

Release 2.4's block was rebuilt from ff7c885 in a new clone to the routed block (standard-cell area
11,304.5 um2 again, power 146.22 mW again on ``signoff run --only power``), and both blocks were compared
cell by cell and by power group from sign-off's power table.

- The cells grew by 41.8 um2: buffers +29.1 um2 (same count, larger drives), scan flops +24.1 um2 (335
  SDFHx4 LVT against 77), inverters +14.2 um2, AO22 +9.4 um2; delay cells -34 um2 and spares -10 um2.
- Counting each stage's database, the larger cells come from global routing's setup repair: 151 SDFHx4
  after the clock tree and 417 after global routing (release 2.4: 106 and 171). Its sizing pass resized
  12,495 cells, 3,188 up (release 2.4: 12,084, 2,315 up), because 46 ends stood under its 35 ps margin
  on the global routes against 9 in release 2.4. The worst, ``u_stats.u_tx.header_word[40]`` at +22.1
  ps, is in the statistics engine, which the compact north band holds at 69.6% against 65.3%.
- Power rose by 1.51 mW: clock +1.05 mW (LVT clock buffers +0.73 mW), registers +0.22 mW (LVT +3.53,
  RVT -0.89, SLVT -2.41 mW), logic +0.26 mW, buffers +0.11 mW. The wires are 2.3% shorter.

One attempt was made: a flow step that gave back one drive size (two steps) after global routing's
repair, and LVT to RVT on the routed block, on every cell whose pins kept 70 ps of setup, putting back
those under 50 ps, under the hold margin or over 250 ps of transition. On the same placement it gave back
113.5 um2 at global routing, and the routed block read 11,227.5 um2 and 147.14 mW (sign-off ``power``),
but an internal end fell to +38.9 ps on the flow's extraction (``u_core_reset.u_sync.stage[1]`` into the
statistics engine's clock gate enable), because fewer SLVT cells could return to LVT and the setup flavor
step found no cell to change on that path. A first form of that trial, which re-routed every changed
cell on the routed block, left router shorts and was stopped. Neither form was committed; the flow is
that of ad040f6. Both goals stand in tb/pending with their figures and cause, after one attempt, not
three: the session's time ran out.
