Compact outline of release 3.0
==============================

Release 3.0 places release 2.4's netlist in an outline of at most 35,000 um2 and at most 1.2:1, against
release 2.4's 209.844 x 187.380 um (39,321 um2). The specification's section *Release 3.0 floorplan*
derives the outline, the bands, the channels, the pins, the clock taps, the grid and the spares. This
record gives the arrangements that were placed and routed globally, how each was judged, and why one was
kept.

Netlist
-------

Synthesis of the unchanged RTL with the unchanged synthesis script gave release 2.4's netlist byte for
byte: 63,229 cells by synthesis's count, the same SHA-256 as release 2.4's netlist. Nothing of the
outline reaches synthesis, which reads neither the floorplan nor the pins. Every difference between the
two releases below therefore comes from the layout.

How the arrangements were judged
--------------------------------

Each arrangement ran the flow from the floorplan through global routing on the same netlist, with
eight threads pinned to eight cores. It was judged on:

- global routing's congestion: the edges over capacity in its report;
- setup at SS after global routing, on the flow's estimate, with its worst paths read by unit;
- utilization by band, from ``scripts/region_utilization.py`` on the placed layout, and where each
  unit's registers lay;
- the clock tree's insertion and skew after the branch trim at global routing.

Detailed routing started only on the arrangement kept.

Arrangements
------------

=====  ============================================  ==========  ===========  ===========================
name   outline and rows                              density     setup, grt   edges over capacity
=====  ============================================  ==========  ===========  ===========================
A0     203.904 x 171.180 um, one north row of 16     0.62        -46.0 ps     550, then 377
A1     the same                                      0.70        +42.6 ps     205
A2     the same                                      0.76        +31.4 ps     265
B      187.272 x 186.840 um, two north rows of 8     0.70        +32.8 ps     1,325
=====  ============================================  ==========  ===========  ===========================

The last column is the count of congested edges in global routing's report; for A0 both its first figure
and that at the end of its repair were noted. The pictures of the dropped arrangements were kept in a
scratch folder that did not outlive the machine, so this record gives their figures only.

A0 kept release 2.4's placement density of 0.62. In the smaller core the placer spread the cells evenly
over all the free area, and each correlator tile's registers over 120 to 190 um of the width. Setup
missed by 46.0 ps at global routing (total -473.1 ps), worst on the statistics engine's slot table (its
age counters into the sender's chip index), and the router left 377 edges over capacity. Dropped.

A1 raised the density to 0.70. Each unit kept a compact region as in release 2.4, setup kept +42.6 ps
at global routing, and global routing reported 205 congested edges. Clock
clock arrivals 255.7 to 283.9 ps at global routing, 28.2 ps apart. Kept.

A2 raised the density to 0.76. Setup fell to +31.4 ps and global routing reported 265 congested edges against
A1's 205: both worse than A1. Dropped.

B was the most nearly square outline that the ceiling allows, with the north row as two stacked rows of
eight in the middle of the north. The core is 10.6 um narrower than one row of sixteen. The correlator
split into two lobes on either side of the stacked rows, setup kept +32.8 ps, and global routing
reported 1,325 congested edges. Dropped.

A1 is the outline and density that the flow's configuration now holds, with the outline frozen there
(``DIE_AREA`` and ``CORE_AREA``, commit ad040f6) after its placement met global routing with no edge
short of tracks and detailed routing with no violation.

Utilization by band
-------------------

``scripts/region_utilization.py`` on release 2.4's placement and on A1's:

================================================  ==============  ==============
band                                              release 2.4     A1
================================================  ==============  ==============
south (trim band, history, alignment buffer)      62.1%           67.3%
correlator                                        43.8%           52.9%
north (macro row, statistics engine)              65.3%           69.6%
core, spares counted                              56.7%           64.0%
================================================  ==============  ==============

About 740 um2 of cells moved into the two macro bands, most of them registers of tiles 0 and 1 into the
south gap and of the statistics engine into the north band. The correlator band holds 53%, where the
units kept in release 2.4's bands would have filled it to 61% (*Design review*, row 74).

Utilization against the requirements
------------------------------------

The requirements give a starting utilization of 56%. The same cells and macros need a core of 38,030 um2
at 56%, and the specification's ceiling of 35,000 um2 on the die leaves a core of 33,303 um2, so the
floorplan check reads 63.3% after global placement (64.0% with the spares) and reports it as a miss.
The ceiling wins, because the derivative needs the outline. The miss stands in tb/pending with its
figure and cause.

Committed layout
----------------

``make signoff`` in a new clone of ad040f6 (*Sign-off of release 3.0 from a new checkout*) built A1 from
the frozen outline. Its placement gave the same band table as the trial above. Global routing left no
edge short of tracks: 266 gcell edges went past the router's adjusted capacity, all with free tracks,
251 of them on M6, and the tightest area was 107% of what detailed routing can fill, at (45.6, 4.6) um
beside an alignment buffer macro. Detailed routing ended with no violation in 35 s. The layout picture
of that block is in the README.

Two targets of the release were missed on that block: workload power (147.73 mW against 146.22 mW) and
standard-cell area (11,346 um2 against 11,304.5 um2). Their cause lies in global routing's setup repair,
which on the more crowded statistics engine had 46 ends under its margin against 9 in release 2.4
(*Sign-off of release 3.0 from a new checkout*). No other arrangement was tried against them.
