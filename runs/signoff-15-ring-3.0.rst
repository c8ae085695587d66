Sign-off of release 3.0 with the ring's catching up and switch
==============================================================

The statistics engine's catching up, switch and read start (runs/ring-01-window-numbers.rst) change the
RTL of a block that had been laid out, so the compact outline was laid out again from synthesis under the
grade's locked limits, with no ECO. ``make signoff SIGNOFF_ARGS=--record`` ran twice, each in a new clone
with an empty build folder, alone on the machine apart from short bench and model runs on other cores, with
the flow pinned to eight threads on eight cores. The ECO stages in the tree (``make eco``, ``make
eco-metal``) are not used by this layout; they ran at df5792a (release 1.2) and 877d730 (release 2.2).

First block: e322611
--------------------

The changed RTL synthesized to 64,519 cells (release 2.4: 63,229; the same netlist twice, sha f9465fa1).
``make signoff`` took 38 min 31 s and ended with SIGNOFF OPEN: 28 checks passed and the goals check stayed
open on the two goals listed in tb/pending. The port window check passed (none of 571 ends under 10 ps).
``make timing-classes`` on the routed block then found an internal end under the release's target of
+40 ps::

  u_correlator|control
     36.9  u_correlator.u_pass.window_scale[3]$_SDFFE_PP0P_/QN -> u_correlator.u_writer.write_data[73]$_DFF_P_/D (10 cells, 0 SLVT)

The routed stage's flavor rounds had run before its port, slew and skew rounds, and left 1 internal end
under 45 ps then; the later rounds move arrivals and resize cells, and nothing read the internal ends
again. On sign-off's parasitics the end read +38.5 ps. The flavor rounds now run once more at the end of
the stage (commit 1ef1e82): 43 internal ends under 45 ps, 123 cells to SLVT, 22 of them back for hold.

Second block: 1ef1e82
---------------------

``make signoff`` in a new clone of 1ef1e82 took 38 min 47 s and ended with SIGNOFF OPEN, the same 28
checks passed and the goals check open on the two goals in tb/pending. It then wrote the views, ran the
model check and the port window check (none of 571 ends under 10 ps). The synthesized netlist, placement
and global route are those of e322611; only the routed stage's last flavor rounds differ. Excerpt of the
summary (12 of its 33 lines)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 121 s
  PASS  bench        16 of 16 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 163 s
  PASS  slack        36 of 36 items passed, 257 s
  PASS  routing      5 of 5 items passed, 523 s
  PASS  mutants      2 of 2 items passed, 808 s
  PASS  ir           2 of 2 items passed, 818 s
  PASS  clocks       16 of 16 items passed, 1037 s
  OPEN  goals        6 of 8 items passed, 0 s
  PASS  faults       33 of 33 items passed, 254 s
  SIGNOFF OPEN ventnor_ila_1600 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The worst internal end is +45.8 ps on the flow's extraction (statistics engine control) and +45.9 ps on
sign-off's (history control); the correlator's control class, which held e322611's worst end, reads +48.9
ps and +51.6 ps at worst.

Figures
-------

============================================  ==========================  ==========================  ==========================
figure                                        release 3.0 of ad040f6      e322611                     1ef1e82
============================================  ==========================  ==========================  ==========================
synthesized netlist (synthesis log)           63,229 cells                64,519 cells                64,519 cells
sign-off verdict                              FAIL (goals)                OPEN (goals)                OPEN (goals)
setup func SS, hold FF (sign-off)             +19.5 ps, +5.7 ps           +14.3 ps, +7.5 ps           +14.1 ps, +5.9 ps
port ends under 10 ps (sign-off)              none                        none                        none
worst internal end, flow and sign-off         +42.0 ps, +45.8 ps          +36.9 ps, +38.5 ps          +45.8 ps, +45.9 ps
insertion, skew (flow)                        258.4 ps, 25.1 ps           268.3 ps, 22.7 ps           268.3 ps, 22.7 ps
port registers off the mean (flow)            9.0 ps                      8.0 ps                      8.0 ps
workload power (goal 146.22 mW)               147.73 mW                   146.87 mW                   146.87 mW
standard-cell area (goal 11,304.5 um2)        11,346 um2                  11,397 um2                  11,397 um2
SLVT share                                    7.23%                       7.70%                       7.84%
static IR drop (sign-off, worst rail)         0.62%                       0.77%                       0.77%
wire length                                   532,368 um                  538,380 um                  538,380 um
utilization after global placement            63.3%                       63.7%                       63.7%
mutants caught, all and control               not recorded                90%, 100%                   90%, 100%
planted faults                                29 of 29                    33 of 33                    33 of 33
============================================  ==========================  ==========================  ==========================

The goals stay missed: more cells from the changed RTL's synthesis, and global routing's repair still
sizing up where the compact north band holds the statistics engine (1,920 cells up on e322611, 3,188 on
ad040f6). The figures of each run were written to runs/signoff.csv in its clone and are not committed,
because the block is not signed off. No release run was made.

Not checked: the peer link registers' offsets on sign-off's parasitics; the views' timing against a chip
top.
