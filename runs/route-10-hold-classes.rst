Hold repair by class
====================

The layout signed off at 8936e73 carried 6,144 hold buffers: 4,614 inserted after the tree and 1,684
at global routing (route-09), about 8% of its instances, and it kept 15 ps of hold margin before
routing because routing took 5 to 10 ps from the worst paths (route-08). This record takes the hold
repair apart by class, fixes the large classes at their cause, adds a hold repair on the routed
block, and sets the margins from what that repair needs.

Classes
-------

``flow/hold_classes.tcl`` sorts each hold endpoint by its start and end: a scan link (Q to SI) inside
one clock branch or between two branches (a branch is an H-tree tap, a clock gate or a macro buffer),
a macro input, an input port, a scan input port, a synchronizer or bridge crossing, and the rest as
functional. Each hold buffer is counted under the class of the worst hold path through it. The flow
writes the table before and after each repair, and ``make hold-classes`` writes it for a database in
the func and shift modes.

The tree-only database (``4_1_cts_tree.odb``, written before any hold repair) of the old flow,
rebuilt at 5481a4f with only the reports added, read at the fast corner in func mode, placement
estimates (shift mode differs by one or two input port endpoints):

==========================  ==========  ============  ===========
class                       under 0 ps  under 15 ps   worst (ps)
==========================  ==========  ============  ===========
scan link across branches   291         1,544         -13.5
scan link in a branch       0           455           4.1
macro input                 215         511           -19.0
input port                  325         340           -32.8
scan input port             13          14            -31.2
functional                  0           256           5.3
synchronizers, bridge       0           2             1.1
==========================  ==========  ============  ===========

Causes and fixes
----------------

Scan links across branches. The chains went up one half of a vertical strip and down the other in
order of height alone, so neighbouring flops of a correlator tile, of its clock gate's tree, and of a
tap's tree alternated along the chain, and each change crossed between two trees balanced only on
their means. The chains now visit one branch after another inside each half strip
(``flow/scan_stitch.tcl``), so a link crosses between branches once a branch.

Macro inputs. The memories need 50 ps of hold at every corner (their only view is typical), against
about 20 ps of clock-to-output and wire from the launching register at the fast corner, and the
macros were balanced to the registers' arrival. They are now balanced 20 ps ahead of the registers
(``CLOCK_MACRO_ADVANCE`` in ``flow/config.mk``). The worst macro input keeps 125 ps of setup, and the
worst read path 75 ps, on the routed block.

Input ports. The specification's minimum input delay is zero, counted from the mean arrival at the
registers, so an input reaches its register with only the port buffer and the wire ahead of the hold
time and the 8 ps of uncertainty. That delay has to be in the block. The HB delay cells, which the
platform's ``*xp*`` pattern had barred, are now free for hold repair, and one delay cell takes the
place of three or four BUFx2.

Repair past the margin. On the routed block the layout tool's hold repair inserted 206 buffers where
3 ends were under the margin, because it also pads ends that meet it. The flow now has it keep to the
ends under the margin (tools/README.rst), so that the margin alone is what is kept in hand.

Routed repair. ``flow/hold_eco.tcl`` runs after detailed routing and fill: parasitics extracted from
the routed block, hold repair at the fast corner with the flow constraints (scan_en and scan_mode free,
so both modes' paths), legalization of the new and changed cells alone, global and detailed routing of
their nets alone, fill, and the same reports again. With it, the margin before routing fell from 15 to
5 ps. Routing took up to 12 ps from a few ends (the worst routed end before the repair read -7.2 ps, an
input port), but left only 31 ends under 5 ps. The routed repair keeps 8 ps, because with 5 ps sign-off
read the worst register port input 2 ps below the flow's own extraction (3.0 against 5.1 ps).

The tree-only database of the new flow, same conditions as the table above:

==========================  ==========  ============  ===========
class                       under 0 ps  under 15 ps   worst (ps)
==========================  ==========  ============  ===========
scan link across branches   19          232           -11.6
scan link in a branch       0           414           3.8
macro input                 13          246           -2.5
input port                  320         341           -31.6
scan input port             12          12            -27.6
functional                  3           365           -1.2
synchronizers, bridge       0           3             8.8
==========================  ==========  ============  ===========

The functional class grew under 15 ps because the netlist and placement changed with the RTL change of
3fc821c; none of its ends is under 0 by more than 1.2 ps.

Before and after
----------------

Hold buffers by class on the final block (``make hold-classes``, each buffer under the class of the
worst path through it). Before is the layout signed off at 8936e73, after the layout of the sign-off
record at 828d24b.

==========================  ===========  ==========
hold buffers                8936e73      828d24b
==========================  ===========  ==========
scan link across branches   2,384        129
scan link in a branch       498          15
macro input                 1,003        159
input port                  1,178        400
scan input port             55           24
functional                  1,023        157
synchronizers               3            0
total                       6,144        884
buffer area (um2)           510.0        63.5
==========================  ===========  ==========

Hold buffers by stage, from the repair logs:

==========================  ===============  ==========
stage                       5481a4f rebuild  828d24b
==========================  ===============  ==========
after placement             4                10
after the tree              3,981            532
global routing              2,159            90
routed block                none             252
total                       6,144            884
hold margin before routing  15 ps            5 ps
==========================  ===============  ==========

The old flow's repair counted 2,931 ends after the tree and 822 at global routing; the new one 507,
83 and, on the routed block, 242. The rebuild of the old flow at 5481a4f has the same total as the
layout signed off at 8936e73, whose record gave 4,614 and 1,684 by stage; that split was not read
again.

Sign-off figures, from the sign-off runs at 8936e73 and 828d24b:

===================================  ===========  ==========
figure                               8936e73      828d24b
===================================  ===========  ==========
placed cells (taps and fill aside)   74,497       67,345
cell area (um2, macros aside)        11,451       10,809
power on the workload (mW)           309.2        304.5
hold at FF, func and shift (ps)      +13.4        +5.8
hold at FF, flow's routed check      +12.8        +6.4
setup at SS, func (ps)               +41.6        +33.0
setup at SS, flow's routed check     +12.8        +26.2
router violations                    0            0
rules report                         0, 0, 0      0, 0, 0
===================================  ===========  ==========

Hold at sign-off fell from 13.4 to 5.8 ps because the margin is now kept by the routed repair at
8 ps, not paid on every path at 15 ps before routing. Setup fell from 41.6 to 33.0 ps on another
netlist (the RTL change of 3fc821c gave 60,597 cells in place of 62,232); its worst paths are listed in
the sign-off record of 828d24b.

What was not done: the input port class is not moved by clocking the input registers early, which
the port skew window (35.7 ps) would allow in part; the hold buffers there are delay cells, one to three
a pin. The flow's margins are set from this one layout.
