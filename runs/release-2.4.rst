Release 2.4
===========

Release 2.4 closes release 2.3's base layout at the release's own targets for the stepping's tape-out.
Its released layout is that of ff7c885, which meets every target, and this record opens with it and its
table. Two superseded layouts follow: that of b3d65b7, released first without the port ends, and that of
f71ddd6, whose release run is kept because that build was withheld.

Released layout of ff7c885
--------------------------

The routed port step takes the delay cells of each short input port in SLVT and reads every input port
again after the slew rounds (runs/route-15-port-ends-2.4.rst). ``signoff run signoff/ventnor_ila_1600.toml
--release`` ran on the build of ``make signoff`` in a new clone of ff7c885 (runs/signoff-13-release-2.4.rst,
section Layout of ff7c885), with the checkout brought to commit 035d541, which holds that run's record
(committed in 93e1b79) and the empty tb/pending, and with the lock beside it. It took 22 min 46 s::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  lvs          7 of 7 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 928 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       29 of 29 items passed, 253 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=========================================  =========================  =========================
figure                                     release 2.3                release 2.4 (ff7c885)
=========================================  =========================  =========================
ports, function, register map, ID          0x1A11_0003                unchanged
latency, throughput                        9 cycles, 12.8 GS/s        9 cycles, 12.8 GS/s
sign-off                                   PASS, 30 checks            PASS, 30 checks
setup func SS, hold FF                     +18.2 ps, +6.8 ps          +13.5 ps, +6.2 ps
workload power (goal)                      149.27 mW (149.5)          146.22 mW (149.27)
insertion, skew with macro pins (flow)     273.0 ps, 27.8 ps          271.0 ps, 29.0 ps
worst internal setup end, flow             +26.6 ps                   +44.7 ps
worst internal setup end, sign-off         +32.0 ps                   +48.9 ps
port ends under 10 ps (sign-off)           10                         none
peer link registers off the mean (flow)    -11.9 ps                   -0.3 to +1.7 ps
port registers off the mean (flow)         11.9 ps                    10.6 ps
SLVT share                                 6.2%                       8.73%
synthesized cells, placed instances        65,110, 74,930             63,197, 73,223
hold buffers                               1,104                      1,159
spare cells                                2,050                      2,268
model check, worst difference              2.65 ps                    2.59 ps
planted faults                             28                         29
items in tb/pending                        3                          none
CI entry point from a new clone            18 min 5 s                 18 min 16 s (alone)
=========================================  =========================  =========================

Every target of the release is met on this build and tb/pending lists nothing, so release 2.4 is fully
signed off on the layout of ff7c885. The hand-off views were written from this block by its ``make
signoff``. The weaknesses that no check fails on are listed in the README; the nearest to a bar is the
skew, 1.0 ps under its release target of 30 ps.

Superseded: first released layout of b3d65b7
--------------------------------------------

``signoff run signoff/ventnor_ila_1600.toml --release`` ran on the build of ``make signoff`` in a new
clone of b3d65b7, with the checkout brought to commit ed64ad6, which holds that run's record and
tb/pending with the port ends, and with the lock beside it. It took 20 min 12 s::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  faults       29 of 29 items passed, 216 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The port ends stand in tb/pending after three different attempts (release 2.3's 13 ps margin on the
flow's slacks, release 2.4's corrected step with SLVT port registers and leaf flavors, and a step
repeated up to four passes in a trial), with their best figure (none under 10 ps, on the layout of
f71ddd6) and their cause (runs/route-15-port-ends-2.4.rst). The release is therefore not fully signed
off. Its figures against release 2.3: SIGNOFF PASS with 30 checks, setup +2.3 ps and hold +6.2 ps,
146.25 mW, insertion 271.0 ps and skew 29.0 ps, worst internal setup end +44.7 ps (flow) and +48.9 ps
(sign-off), peer link registers within 1.7 ps of the mean, 17 port ends under 10 ps (release 2.3: 10),
timing models within 2.60 ps, CI passed (runs/ci-06-release-2.4.rst).

Superseded: withheld layout of f71ddd6
--------------------------------------

``signoff run signoff/ventnor_ila_1600.toml --release`` ran on the build of ``make signoff`` in a new
clone of commit f71ddd6 (*Sign-off of release 2.4 from a new checkout*), with the checkout brought to
commit e5eb946, which holds that run's record and the empty tb/pending, and with the lock beside it. It
took 18 min 17 s::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  faults       29 of 29 items passed, 205 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.3 against the layout of f71ddd6:

=========================================  =========================  =========================
figure                                     release 2.3                release 2.4 (f71ddd6)
=========================================  =========================  =========================
ports, function, register map, ID          0x1A11_0003                unchanged
latency, throughput                        9 cycles, 12.8 GS/s        9 cycles, 12.8 GS/s
sign-off                                   PASS, 30 checks            PASS, 30 checks
setup func SS, hold FF                     +18.2 ps, +6.8 ps          +10.6 ps, +7.1 ps
workload power (goal)                      149.27 mW (149.5)          148.23 mW (149.27)
insertion, skew with macro pins (flow)     273.0 ps, 27.8 ps          264.6 ps, 27.8 ps
worst internal setup end, flow             +26.6 ps                   +43.0 ps
worst internal setup end, sign-off         +32.0 ps                   +47.9 ps
port ends under 10 ps (sign-off)           10                         none
peer link registers off the mean (flow)    -11.9 ps                   -0.3 to +1.3 ps
port registers off the mean (flow)         11.9 ps                    9.2 ps
SLVT share                                 6.2%                       6.3%
synthesized cells, placed instances        65,110, 74,930             63,197, 72,734
hold buffers                               1,104                      1,150
spare cells                                2,050                      2,100
model check, worst difference              2.65 ps                    2.93 ps
planted faults                             28                         29
items in tb/pending                        3                          none
CI entry point from a new clone            18 min 5 s                 see runs/ci-06-release-2.4.rst
=========================================  =========================  =========================

Every target of the release was met on that build, and tb/pending listed nothing. The release was then
withheld, because the CI entry point failed on that commit's placement at the floorplan check (33 NAND2
spares within 40 um of the counters, against 44; runs/ci-06-release-2.4.rst). The layout with the
corrected spare clusters (b3d65b7) left 17 port ends under 10 ps (runs/signoff-13-release-2.4.rst), and no
release run was made on it. The hand-off views of f71ddd6's build were written by its ``make signoff``
(timing models within 2.93 ps of the block). The weaknesses that no check fails on are listed in the README; the
nearest to a bar is the peer link end with 0.2 ps of setup over 10 ps.
