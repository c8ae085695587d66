Sign-off of release 2.4 from a new checkout
===========================================

Three commits were signed off from new clones. The first, f71ddd6, passed every check and its port
window check, and is described first. Its placement then failed the CI entry point's floorplan check on
the spares near the counters (runs/ci-06-release-2.4.rst), so the spare clusters changed (b3d65b7), and
that layout left 17 port ends under 10 ps. The port step then changed (ff7c885), whose layout is the
released one; both are given at the end.

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit f71ddd6 with an empty build folder,
at the flow's pinned 8 threads on cores 8 to 14. It rebuilt the block from its sources to GDS, proved the
routed netlist equal to the RTL, ran the own checks, wrote the views, checked the timing models, ran the
whole sign-off of signoff/ventnor_ila_1600.toml, the power reports, the gates' enable rates and the port
window check, in 45 min 16 s. The record is in runs/signoff.csv (row set ``ventnor_ila_1600``, committed
in e5eb946)::

  PASS  electrical   13 of 13 items passed, 205 s
  PASS  slack        36 of 36 items passed, 212 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       29 of 29 items passed, 251 s
  figures: ... synth_cells=63197 ... power_mw=148.23 period_ns=0.625 setup_slack_ns=0.010594 hold_slack_ns=0.007053 ...
  SIGNOFF PASS ventnor_ila_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  port_windows: 571 port ends, 0 under 10 ps
  port_windows: PASS

The clone had no lock beside it, so the lock was not compared in this run; ``signoff lock`` passed in the
project's checkout at e5eb946, and the release run compared it (runs/release-2.4.rst).

The first clone, of commit e8166bd, failed ``electrical`` on 14 hold buffers at the slow corner, up to
0.44 ns of slew against 0.32 ns::

  FAIL  electrical   11 of 13 items passed, 225 s
        fail slew/func/SS: 14 pins over; worst hold11722/Y 0.4434 ns (at most 0.32), hold11733/Y 0.437 ns (at most 0.32)

Each drove the write data that two bin-table macros share, one pin on each macro (``hold11722`` on
``wd_in[16]`` of macros 3 and 7). The routed repair now runs ``repair_design`` on the drivers over the
limit after the port step, then a hold round (commit f71ddd6); in the second clone the first such round
changed 14 cells, its hold round 15, and the second round found nothing. Every other check of that first
run passed, with 148.23 mW and no port end under 10 ps.

=======================================  ======================  ======================
check                                    release 2.3             release 2.4
=======================================  ======================  ======================
sign-off                                 PASS, 29                PASS, 28 (lock not in
                                                                 this run)
setup func SS, hold FF                   +18.2 ps, +6.8 ps       +10.6 ps, +7.1 ps
setup shift SS                           +321.2 ps               +262.3 ps
workload power (goal)                    149.27 mW (149.5)       148.23 mW (149.27)
insertion, skew with macro pins (flow)   273.0 ps, 27.8 ps       264.6 ps, 27.8 ps
skew at sign-off                         25.1 ps                 28.8 ps
port registers off the mean (flow)       11.9 ps                 9.2 ps
peer link registers off the mean (flow)  -11.9 to -10.6 ps       -0.3 to +1.3 ps
worst internal setup end, flow           +26.6 ps                +43.0 ps
worst internal setup end, sign-off       +32.0 ps                +47.9 ps
port ends under 10 ps                    10                      0
SLVT share                               6.2%                    6.3%
synthesized cells, placed instances      65,110, 74,930          63,197, 72,734
hold buffers                             1,104                   1,150
faults caught                            28 of 28                29 of 29
timing models, worst difference          2.65 ps                 2.93 ps
scan                                     16 chains, 909 at most  16 chains, 909 at most
IR drop (estimate)                       0.60%                   0.63%
rule counts                              0, 0, 0                 0, 0, 0
=======================================  ======================  ======================

The worst setup end of the block is now a port end (``peer_rx_data[14]``, +10.2 ps at sign-off), where
release 2.3's was internal. Release 2.3's column comes from runs/signoff-12-release-2.3.rst and from its
block rebuilt at a201cae, whose sign-off figures came out equal.

Layout of b3d65b7
-----------------

``make signoff SIGNOFF_ARGS=--record`` in a new clone of b3d65b7, beside the CI run of the same commit,
took 61 min 50 s. Its sign-off passed, with the lock beside the clone, and its port window check failed::

  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  CLASS peer_rx_data input     setup     2.7 ps (peer_rx_data[43])  hold     8.5 ps (peer_rx_data[46])
  CLASS peer_rx_last input     setup    21.9 ps (peer_rx_last)  hold     7.9 ps (peer_rx_last)
  port_windows: 571 port ends, 17 under 10 ps
  port_windows: FAIL

The new spare places moved the placement, and in this layout the hold rounds left the peer link inputs
with up to 0.8 ps of hold on the flow's view, so the port step had to add more hold. Its first pass left
``pin_data[43]`` at -0.3 ps of hold and 31.8 ps of setup with a resized hold buffer (estimated shortfall
3.8 ps), and after legalizing and routing again the second pass read it at 9.6 and 6.3 ps and could not
bring both sides back. The step has only two passes. Other figures of this layout: power 146.25 mW,
setup +2.3 ps (the port end) and hold +6.2 ps, insertion 271.0 ps and skew 29.0 ps (29.5 ps at
sign-off), peer link registers -0.3 to +1.7 ps from the mean (+1.6 to +3.4 ps on sign-off's
parasitics), worst internal setup end +44.7 ps on the flow's extraction and +48.9 ps on sign-off's, the
TIMEOUT compare's end +59.3 and +69.5 ps. The port window item stands in tb/pending. runs/signoff.csv now holds
this run's record, in place of f71ddd6's, because b3d65b7 is the layout that the sources build.

Layout of ff7c885
-----------------

The routed port step now takes the delay cells of each short input port in SLVT and reads every input
port again after the slew rounds (runs/route-15-port-ends-2.4.rst, section Delay cells by their setup
cost). ``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of ff7c885 with an empty build folder
and the lock beside it, at the flow's pinned 8 threads on cores 0 to 7, and took 37 min 55 s; for its
first 10 minutes a trial of the routed stage ran on cores 8 to 14. The record is in runs/signoff.csv
(committed in 93e1b79)::

  PASS  electrical   13 of 13 items passed, 220 s
  PASS  slack        36 of 36 items passed, 226 s
  PASS  routing      5 of 5 items passed, 617 s
  PASS  lvs          7 of 7 items passed, 301 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       29 of 29 items passed, 218 s
  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  CLASS peer_rx_data input     setup    13.9 ps (peer_rx_data[0])  hold    12.5 ps (peer_rx_data[50])
  CLASS peer_rx_valid input    setup    14.1 ps (peer_rx_valid)  hold    19.5 ps (peer_rx_valid)
  CLASS reg_addr input         setup  2834.1 ps (reg_addr[7])  hold    12.3 ps (reg_addr[13])
  port_windows: 571 port ends, 0 under 10 ps
  port_windows: PASS

=======================================  ======================  ======================
figure                                   b3d65b7                 ff7c885
=======================================  ======================  ======================
sign-off                                 PASS, 29                PASS, 29
port ends under 10 ps                    17                      0
worst port setup SS, hold FF             +2.7 ps, +7.9 ps        +13.9 ps, +12.3 ps
setup func SS (sign-off ``slack``)       +2.3 ps                 +13.5 ps (peer_rx_data[0])
hold func FF                             +6.2 ps                 +6.2 ps
setup shift SS                           +261.7 ps               +261.7 ps
workload power (goal 149.27 mW)          146.25 mW               146.22 mW
insertion, skew (clock report, flow)     271.0 ps, 29.0 ps       271.0 ps, 29.0 ps
skew at sign-off                         29.5 ps                 29.5 ps
peer link registers off the mean, flow   -0.3 to +1.7 ps         -0.3 to +1.7 ps
peer link registers, sign-off            +1.6 to +3.4 ps         +1.7 to +3.5 ps
port registers off the mean (flow)       10.6 ps                 10.6 ps
worst internal setup end, flow           +44.7 ps                +44.7 ps
worst internal setup end, sign-off       +48.9 ps                +48.9 ps
SLVT share                               8.31%                   8.73%
synthesized cells, placed instances      63,197, 73,188          63,197, 73,223
hold buffers (func, by class)            1,159                   1,159
spare cells                              2,268 in 84 clusters    2,268 in 84 clusters
timing models, worst difference          2.60 ps                 2.59 ps
IR drop (estimate)                       0.61%                   0.61%
=======================================  ======================  ======================

The block is b3d65b7's up to the routed stage; only that stage's port step changed, so the clock, the
internal ends, the hold buffers of the hold rounds and the spares are the same. The 35 more instances
are the step's inserted cells, and the SLVT share rose by about 0.4 points with the flavor changes.
The port correlation measured anew on this block (``make port-correlation``) grew no applied difference
by more than 0.9 ps against the committed table (reg_addr hold -0.8 to -1.7 ps), under the step's 2 ps
guard, so the table stands.

Two scripts that use the router's own commands, the port step and the metal-only ECO's load step, then
moved from flow/ to tools/ with only a header comment added (a24ccea, 5ee1933). The routed stage run again
from ff7c885's filled database at that commit wrote byte-identical final parasitics
(``5_4_hold_after.spef``) and the same port step report and slacks, so the released block is the one
that the sources build.
