Sign-off of release 3.0 at the power and area goals
===================================================

The flow of *Workload power and cell area of release 3.0's block* (synthesis at high effort with the
constant and equal registers let go, the routed LVT to RVT step, the tree builder's buffers up to
BUFx12f) was laid out once from synthesis under the grade's locked limits, with no ECO. ``make signoff
SIGNOFF_ARGS=--record`` ran in a new clone of d3b4a38 with an empty build folder, at the flow's pinned 8
threads on cores 0 to 7, beside scratch layouts on cores 8 to 14, in 32 min 44 s. It built the block to
GDS, proved the routed netlist equal to the RTL, passed the own checks, wrote the views and ran the model
check, and then the sign-off ended SIGNOFF FAIL on one check::

  FAIL  goals        8 of 10 items passed, 0 s
          fail pending/power_mw: nothing fails under the pending row ventnor_ila_1600:goals:power_mw: remove the row
          fail pending/cell_area_um2: nothing fails under the pending row ventnor_ila_1600:goals:cell_area_um2: remove the row

Both goals were met, and tb/pending still listed them. The rows were removed in 1868225, which changes
no input of the layout, and ``make signoff SIGNOFF_ARGS=--record`` ran again in the same clone at
1868225. Every layout stage was up to date, so the block is the one laid out at d3b4a38; the equivalence
proof, own checks, views, model check, sign-off, power groups and port window check ran again, in 31 min
58 s. runs/signoff.csv holds this run's record. Excerpt of the summary (10 of its 35 lines)::

  PASS  bench        16 of 16 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  slack        36 of 36 items passed, 283 s
  PASS  power        4 of 4 items passed, 750 s
  PASS  rtl          6 of 6 items passed, 920 s
  PASS  drc          3 of 3 items passed, 927 s
  PASS  clocks       16 of 16 items passed, 1157 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       36 of 36 items passed, 224 s
  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  port_windows: 571 port ends, 0 under 10 ps

Figures
-------

============================================  ==========================  ==========================
figure                                        ee24b50                     d3b4a38 (run at 1868225)
============================================  ==========================  ==========================
synthesized netlist (synthesis log)           65,368 cells                62,768 cells
sign-off verdict                              OPEN (goals)                PASS
workload power (goal 146.22 mW)               148.27 mW                   145.52 mW
standard-cell area (goal 11,304.5 um2)        11,474 um2                  11,164 um2
setup func SS, hold FF (sign-off)             +13.3 ps, +6.4 ps           +14.4 ps, +7.2 ps
port ends under 10 ps (sign-off)              none                        none
worst port end setup, hold (sign-off)         +14.4 ps, +12.4 ps          +15.0 ps, +14.3 ps
worst internal end, flow and sign-off         +45.2 ps, +49.4 ps          +45.4 ps, +45.0 ps
insertion, skew (flow)                        254.9 ps, 24.8 ps           273.2 ps, 27.7 ps
insertion, skew (sign-off parasitics)         not read                    275.1 ps, 26.9 ps
sign-off's own skew figure (limit 60 ps)      22.2 ps                     32.2 ps
port registers off the mean (flow)            6.5 ps                      5.1 ps
clock tree power                              14.39 mW                    11.70 mW
SLVT share                                    8.18%                       11.01%
static IR drop (sign-off, worst rail)         0.87%                       0.63%
wire length                                   545,552 um                  540,404 um
utilization after global placement            63.9% (64.5% with spares)   63.0% (63.6% with spares)
spare cells                                   2,241 in 83 clusters        2,106 in 78 clusters, 1.78%
mutants caught, all and control               90%, 100%                   90%, 100%
planted faults                                36 of 36                    36 of 36
============================================  ==========================  ==========================

Sources: the sign-off summary and its figures; ``make port-windows`` (worst setup at ``obs_data[24]``,
worst hold at ``obs_data[31]``); ``make timing-classes`` at the routed stage with the flow's extraction
(worst: the correlator's control) and with sign-off's SS parasitics (the statistics engine's macro
reads); ``scripts/clock_report.tcl`` on the flow's SPEF and on sign-off's SS parasitics; ``make own-checks``
(rules 0, 0, 0); ``make check-floorplan``. The ee24b50 column is from *Sign-off of release 3.0 with far
window numbers and the own slot's release*.

The synthesized count is synthesis's own; sign-off counts 62,736 cells in the same netlist. The release's
skew target of 30 ps is read by ``scripts/clock_report.tcl`` on both extractions, 27.7 and 26.9 ps. The
sign-off command's own skew figure, judged against the specification's 60 ps, rose from 22.2 to 32.2 ps
with the smaller leaf buffers. A trial that let the tree builder use BUFx16f as well read 25.1 ps on the
flow's extraction but 146.87 mW, over the power goal, so it was not kept.

Utilization after global placement stays a pending miss against the requirements' 56% (tb/pending,
floorplan_utilization), as the specification's outline ceiling leaves no room for it. No release run was
made. Not checked: the peer link registers' offsets on sign-off's parasitics; the views' timing against a
chip top.
