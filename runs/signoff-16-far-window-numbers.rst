Sign-off of release 3.0 with far window numbers and the own slot's release
==========================================================================

The slot table's far window numbers and own slot release (runs/ring-02-far-window-numbers.rst) change the
RTL of a block that had been laid out, so the compact outline was laid out again from synthesis under the
grade's locked limits, with no ECO. ``make signoff SIGNOFF_ARGS=--record`` ran once, in a new clone of
ee24b50 with an empty build folder, with the flow pinned to eight threads on eight cores. During its first
20 minutes, runs of the timed ring model shared the other cores, so its time of 36 min 56 s is not the
run's own. The ECO stages in the tree (``make eco``, ``make eco-metal``) are not used by this layout; they
ran at df5792a (release 1.2) and 877d730 (release 2.2).

Result
------

The changed RTL synthesized to 65,368 cells (1ef1e82: 64,519). Of the 849 more cells, 300 are in the slot
table, which the change touched; the correlator tiles (+246), the bank engine (+233) and the bin writer
(+91) are the synthesis draw, since their RTL did not change (``scripts/cells_by_unit.py`` on the two
netlists). ``make signoff`` ended with SIGNOFF OPEN: 28 checks passed and the goals check stayed open on
the two goals listed in tb/pending. It then wrote the views, ran the model check (slow and fast passed) and
the port window check (none of 571 ends under 10 ps). Excerpt of the summary (12 of its 35 lines)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  equiv        6 of 6 items passed, 184 s
  PASS  slack        36 of 36 items passed, 208 s
  PASS  routing      5 of 5 items passed, 463 s
  PASS  mutants      2 of 2 items passed, 784 s
  PASS  ir           2 of 2 items passed, 861 s
  PASS  clocks       16 of 16 items passed, 915 s
  OPEN  goals        6 of 8 items passed, 0 s
  PASS  faults       36 of 36 items passed, 237 s
  SIGNOFF OPEN ventnor_ila_1600 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

============================================  ==========================  ==========================
figure                                        1ef1e82                     ee24b50
============================================  ==========================  ==========================
synthesized netlist (synthesis log)           64,519 cells                65,368 cells
sign-off verdict                              OPEN (goals)                OPEN (goals)
setup func SS, hold FF (sign-off)             +14.1 ps, +5.9 ps           +13.3 ps, +6.4 ps
port ends under 10 ps (sign-off)              none                        none
worst port end setup, hold (sign-off)         +13.4 ps, +11.0 ps          +14.4 ps, +12.4 ps
worst internal end, flow and sign-off         +45.8 ps, +45.9 ps          +45.2 ps, +49.4 ps
insertion, skew (flow)                        268.3 ps, 22.7 ps           254.9 ps, 24.8 ps
port registers off the mean (flow)            8.0 ps                      6.5 ps
workload power (goal 146.22 mW)               146.87 mW                   148.27 mW
standard-cell area (goal 11,304.5 um2)        11,397 um2                  11,474 um2
SLVT share                                    7.84%                       8.18%
static IR drop (sign-off, worst rail)         0.77%                       0.87%
wire length                                   538,380 um                  545,552 um
utilization after global placement            63.7%                       63.9% (64.5% with spares)
spare cells                                   2,133 in 79 clusters        2,241 in 83 clusters, 1.83%
cells sized up by global routing's repair     not recorded                1,465
mutants caught, all and control               90%, 100%                   90%, 100%
planted faults                                33 of 33                    36 of 36
============================================  ==========================  ==========================

Sources: the sign-off summary and its figures; ``make port-windows`` (worst setup at
``peer_rx_data[44]``, worst hold at ``peer_rx_data[14]``); ``make timing-classes`` at the routed stage
with the flow's extraction (worst internal class: the correlator's accumulators) and with sign-off's SS
parasitics (the statistics engine's control); ``make own-checks`` (``scripts/clock_report.tcl``,
``scripts/slvt_share.py``); ``make check-floorplan`` and ``make spare-report``; the global route log.
The 1ef1e82 column is from *Sign-off of release 3.0 with the ring's catching up and switch*.

The goals are missed by more than before: 2.05 mW of power and 169.5 um2 of cell area, against 0.65 mW
and 92.5 um2 at 1ef1e82, with the larger netlist. No attempt at the goals was made on this block. The
figures were written to runs/signoff.csv in the clone and are not committed, because the block is not
signed off. No release run was made.

Not checked: the peer link registers' offsets on sign-off's parasitics; the views' timing against a chip
top.
