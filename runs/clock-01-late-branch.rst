Clock tree: the late branch of release 2.1 and its fix in release 2.3
=====================================================================

Release 2.1 raised the insertion delay of release 2.0 from 267.6 to 294.2 ps (latest, with macro clock
pins, slow corner) with the same tree scripts. Both releases were rebuilt from their commits (60f35cf and
516bd37's block, rebuilt at 9960da7) and timed with OpenSTA at the slow corner on their routed parasitics,
with the loading of ``scripts/clock_report.tcl``. Release 2.3's figures come from ``make signoff`` in a new
clone of commit 226c2af (*Sign-off of release 2.3 from a new checkout*).

Cause
-----

The balancing step of ``flow/cts_post.tcl`` delays every branch (taps, register-group gates, macro
buffers) up to the latest one on placement estimates. In both releases the latest branch was the clock
gate of correlator tile 5, so that gate's tree set the insertion of the whole block.

=======================================  ================  ================
figure (SS)                              release 2.0       release 2.1
=======================================  ================  ================
balance target at the tree (estimates)   288.5 ps          309.4 ps
balancing delay cells                    70                120
tile 5's registers, box                  106 x 35 um       161 x 48 um
tile 5's registers, x span               90 to 196 um      2 to 164 um
tile 5's gate                            x 163 um, NE      x 55 um, NW
gate to its registers, mean              41 um             78 um
routed mean, latest, skew with macros    257.0, 267.6,     283.6, 294.2,
                                         22.7 ps           27.3 ps
=======================================  ================  ================

In release 2.1 global placement spread correlator tiles 3 to 5 over most of the die's width, while the
port registers were held at their pins. The gate, placed beside the first-level branch point nearest its
registers' centre, then stood at one end of a 160 um group, and the tree builder (same settings in both
releases) answered with a weaker first buffer, a 163 um second level and 25-load leaves. Stage by stage, to
the median register of tile 5:

==================  ===========================  ===========================  =======
stage               release 2.0                  release 2.1                  change
==================  ===========================  ===========================  =======
clock_entry         BUFx24 SL, 21.6 ps           BUFx24 SL, 22.3 ps           +0.7
spine, clock_root   8.1 + 30.5 ps                11.3 + 33.2 ps               +5.9
root wire, ICGx1    25.4 + 37.7 ps               21.4 + 34.1 ps               -7.6
first buffer        BUFx6f, 24.1 ps              BUFx4, 35.4 ps               +11.3
second level        BUFx16f, 7 loads, 110 um     BUFx24, 4 loads, 163 um      +4.2
third level         53 um                        84 um                        +2.7
leaf                BUFx24, 22 loads, 31.7 ps    BUFx8, 25 loads, 38.3 ps     +6.2
register pin        256.9 ps                     280.0 ps                     +23.1
==================  ===========================  ===========================  =======

Of the 26.6 ps rise of the mean, 21.7 ps were already on the estimates after the tree and 4.9 ps came
with routing, nearly all of it on the spine, whose extracted load rose from 10.0 to 16.4 fF with the
signal routes beside it. No detour, density change (0.49 against 0.51 in the leaves' bins) or spare cell
share (0.5%) explains the slower leaves.

The worst internal setup end did not fall: ``make timing-classes`` on the two routed databases gives
+42.6 ps for release 2.0 (a history macro read) and +44.3 ps for release 2.1 (the interpolator). The
+30.4 ps quoted for release 2.1 was its first layout.

Fix
---

The fix in ``flow/clock_tree.tcl``, ``flow/cts_post.tcl`` and ``flow/macro_trim.tcl``: every register-group
gate stands at the centre of its registers as an ICGx4 in SLVT, the tree builder's buffers are SLVT with
the leaves put back to LVT, each register branch is trimmed to the register mean at global routing by the
threshold voltages of its delay cells and head, and the macros follow 14 ps ahead. The ideas were judged at
the tree on release 2.2's RTL, on one placement:

================================================  =====================  ==========
trial at the tree                                 latest branch          delay cells
================================================  =====================  ==========
release 2.1's scripts (release 2.1's build)       309.4 ps (tile 5)      120
gates at their registers' centre                  293.0 ps (tile 0)      79
and ICGx4 in SLVT                                 293.4 ps (a tap)       88
and SLVT tree buffers                             275.3 ps (tap 10)      64
================================================  =====================  ==========

The last trial, routed, read 258.8 ps latest and 24.6 ps of skew, but drew 155.94 mW on the workload
(SLVT leaves 14.33 mW against 11.47 mW), so the leaves went back to LVT. The first layout with the three
new gates read 270.7 ps and 31.4 ps of skew, with the sender's and the slots' branches 10 ps late and tap
10 (the peer link inputs) 10 ps early after routing; the branch trim at global routing took the branches
from -10.3..+8.6 ps to -1.9..+3.3 ps of the register mean. The second read 270.6 ps and 32.2 ps, with a bin
table macro 24.3 ps ahead of the mean, so the macros' advance went from 20 to 14 ps.

Release 2.3
-----------

Release 2.3's routed block (``make signoff`` in a new clone of commit 0f29126), at the slow corner on its
routed parasitics:

=======================================  ================  ================  ================
figure (SS)                              release 2.0       release 2.1       release 2.3
=======================================  ================  ================  ================
balance target at the tree (estimates)   288.5 ps          309.4 ps          292.5 ps
balancing delay cells                    70                120               107
branches from the register mean at       (none)            (none)            -8.9..+8.6 ps
global routing, before and after trim                                        -2.7..+1.6 ps
routed mean, latest, skew with macros    257.0, 267.6,     283.6, 294.2,     263.0, 273.0,
                                         22.7 ps           27.3 ps           27.8 ps
tile 5's branch, routed                  255.8..258.8 ps   273.3..282.1 ps   259.3..263.8 ps
peer link inputs from the mean at SS      -9.8..-1.8 ps     -9.5..-1.6 ps     -11.9..-11.3 ps
=======================================  ================  ================  ================

Stage by stage, to the median register of tile 5 in release 2.3: clock_entry 22.6 ps, spine and
clock_root (15 loads, 439 um) 68.8 ps, two balancing cells 144.1 ps, the ICGx4 in SLVT at the centre of the
tile 164.4 ps (20.2 ps, against 34.1 to 37.7 ps for the ICGx1), BUFx16f SLVT with 159 um 186.7 ps,
BUFx24 SLVT 224.8 ps, a BUFx12f LVT leaf of 39 loads 260.0 ps, pin 261.9 ps. The gate's own tree now
takes 97.5 ps from the gate's output to the pin, against 157.5 ps in release 2.1. The latest pin of the
block is a register of tile 1 at 273.0 ps and the earliest a macro clock pin at 245.2 ps.

The root net now carries 15 loads and 439 um of wire (12 and 309 um), because the eleven register-group
gates stand at their registers' centres; its output arrives at 68.8 ps, 1.8 ps later than in release
2.1. The trim at global routing holds the branches within 3 ps of the register mean, but routing moves
them again by a few picoseconds, so the skew with macro pins keeps 2.2 ps to its target of 30 ps.

Not checked
-----------

The share of the port registers held at their pins in the spread of release 2.1's tiles was not
separated, because it needs a build without them. The first-buffer sizing and the leaf clustering that
the analysis also proposed were not tried. The tree at the fast corner was not balanced on its own.
