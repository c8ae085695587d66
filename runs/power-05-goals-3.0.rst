Workload power and cell area of release 3.0's block
===================================================

The block of ee24b50 missed the release's two goals: workload power 148.27 mW against 146.22 mW and
standard-cell area 11,474 um2 against 11,304.5 um2 (*Sign-off of release 3.0 with far window numbers and
the own slot's release*). Eight layouts of the same RTL were made in scratch clones, each with one change
or one change on top of the one before, and each was judged on the routed block. Power is sign-off's
``power`` check run alone into its own folder on the routed block (typical corner, workload activity of
that netlist, an estimate). Cell area is the routed DEF's standard cells and spares, without taps and
fill, which is the figure that sign-off's goals check reads (11,474.1 um2 on ee24b50's block by this sum).
Insertion and skew are ``scripts/clock_report.tcl`` on the flow's extraction, internal ends ``make
timing-classes`` at the routed stage.

Attempts
--------

==  ===========================================================  ============  ==========  ==================
id  change                                                       power (mW)    cells       insertion, skew
==  ===========================================================  ============  ==========  ==================
--  ee24b50's block                                              148.27        11,474 um2  254.9, 24.8 ps
A   synthesis at high effort, constant and equal registers go    148.44        11,228.0    260.9, 23.6 ps
B   A, and routed LVT to RVT on cells with 70 ps of setup        148.17        11,226.9    260.9, 23.6 ps
C   B, with synthesis weighing power on drawn activity           148.97        11,220.7    not read
D   B, with clock gates inferred for 16-bit enable words         145.40        11,200.7    322.7, 40.4 ps
E   D without the peer link output registers                     147.72        11,283.6    299.5, 27.4 ps
F   E, small gates hung on the nearest branch                    not read      11,267.0    270.1, 30.5 ps
G   B, tree builder's buffers up to BUFx12f                      145.52        11,163.7    273.2, 27.7 ps
H   B, tree builder's buffers up to BUFx8                        not read      11,160.7    269.2, 28.3 ps
==  ===========================================================  ============  ==========  ==================

A synthesized 62,768 cells (65,368 at medium effort with every register kept): high effort alone gave
63,040 cells and 19,251 um2 of synthesis area, letting the 247 constant and equal register bits go gave
19,159 um2 at high effort. Sign-off's ``rtl``, ``equiv``, ``design`` and ``structure`` checks passed on
B's routed block. The area goal was met from A on, but the power rose: global routing's repair sized up
2,578 cells (1,465 on ee24b50) and took 1,219 more combinational cells to SLVT, whose power rose by 0.93
mW, so the fewer cells drew 0.32 mW more.

B's second flavor step moved 6,593 cells to RVT and took 0.27 mW off, with the worst internal end at
+45.5 ps. The power recovery of ``repair_timing -recover_power`` after global routing's repair, with the
repair's own 35 ps setup margin, was tried in the same run and changed no cell, so it was left out.

C's weight on power, with activity drawn at random, gave 63,063 cells and more power in the clock tree
(+0.53 mW) and the logic (+0.32 mW). It was not kept.

D gated 335 bits of the receiver, the register bridge's core half, the solver and the 64 peer link output
registers, with 25 gates. The clock tree then drew 11.97 mW against 14.33 mW in B, but each gate hangs on
the H-tree's first level, and the latest clock pin came out 62 ps later with 40.4 ps of skew, and 4 port
ends stayed short after the port step's rounds. E kept the output registers ungated: 147.72 mW, and the
latest pin still at 299.5 ps. F put the gates of under 100 registers on the nearest branch instead, which
left the insertion at 270.1 ps but the skew at 30.5 ps, over the 30 ps target. None was kept.

D's power table showed where its clock power went: its tree builder had chosen BUFx8 for 226 leaves and
BUFx24 for only 30, where B's had 128 BUFx24 leaves of 23 registers on average (12.1 uW of internal power
each, against 8.8 uW for a BUFx12f with 30 registers). G keeps B and gives the tree builder buffers up to
BUFx12f only. Its clock tree drew 11.45 mW (B: 14.33 mW) and the block 145.52 mW, with insertion 273.2
ps and skew 27.7 ps, the worst internal end +45.4 ps on the flow's extraction and SLVT at 11.0%. H, up
to BUFx8, left 1.7 ps to the skew target, and its power was not read.

==============================  =============  =============
group (mW)                      B              G
==============================  =============  =============
clock tree buffers              14.33          11.45
registers                       31.87          32.03
combinational cells             23.53          23.59
hold buffers                    0.30           0.34
macros (modelled part)          21.94          21.94
==============================  =============  =============

Result
------

The flow of G (synthesis of A, the flavor step of B, the buffer list of G) was committed in 30a75d0,
f129ccf and d3b4a38 and laid out once more from synthesis for sign-off: 145.52 mW and 11,164 um2,
SIGNOFF PASS (*Sign-off of release 3.0 at the power and area goals*). A trial on that block's placement
that let the tree builder use BUFx16f as well read 146.87 mW, with skew 25.1 ps on the flow's
extraction, and was not kept; one with the tree builder's skew bound at 25 ps in place of 40 built the
same tree and was stopped.

Not checked: the power of F and H; port windows on sign-off's parasitics for A to H (the flow's own
reading of the worst port setup end was 9.0 to 18.3 ps); synthesis weighing power on the workload's own
activity.
