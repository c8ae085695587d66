Release 1.2 at 625 ps, before any change
========================================

Release 1.2's RTL went through synthesis, placement, the clock tree, global and detailed routing
with the release's floorplan, settings and repair margins, and only the core clock at 625 ps (commit
9f7ca6f, the same sources as release 1.2). The endpoints were sorted by unit and path class with
``make timing-classes`` at each stage: setup at the slow corner, the functional mode's constraints,
ideal clocks at placement, the built tree from global route on. A class is named by its endpoint's
unit and by where the path starts and ends: ports, crossings (the register bridge and paths between
the clocks), macro reads and writes, accumulators (the 40-bit add-and-clear of a lag), the
observation broadcast (a tile's observation and product registers into its lags' carry-save trees),
the interpolator, and control (counters, compares and state of every other unit).

Synthesis
---------

Synthesis gave 62,251 cells, 13,763 of them registers, and estimated the clock missed by 46 ps on
a tile's product register (``minus_q``) through its 86-pin fan-out into a lag's carry-save tree
(the synthesis note is quoted with the tool notes, section Typical messages).

Before repair
-------------

At global placement, before the placer's repair, five classes failed. Slack in ps, with the ends
within 60 ps of the worst and the SLVT share of the cells on those ends' worst paths:

============  ======================  ======  ========  =======  ==========  ======
unit          class                   ends    failing   worst    within 60   SLVT
============  ======================  ======  ========  =======  ==========  ======
u_regs        control                 13      3         -49.3    4           17%
u_stats       control                 198     3         -41.6    11          59%
u_trim        interpolator            257     32        -32.0    123         16%
u_correlator  control                 29      2         -21.3    11          22%
u_history     control                 55      2         -1.6     55          76%
u_history     macro reads             30      0         3.8      30          23%
u_stats       macro writes            6       0         10.5     6           22%
u_correlator  accumulators            338     0         17.7     338         70%
top           ports                   18      0         19.6     18          29%
u_correlator  observation broadcast   452     0         26.0     452         32%
u_stats       macro reads             6       0         25.7     6           84%
u_regs        crossings               17      0         28.3     17          91%
============  ======================  ======  ========  =======  ==========  ======

The failing ends are the 16-bit saturating counters of COUNTERS (``u_regs.dropped_count``), the slot
base and window timer of the ring slots (``u_stats.u_slots``), the interpolator's partial sums, the
pass length counter (``u_correlator.u_pass.remaining``) and the history's threshold compare. Each is
a single path that sizing and threshold voltage can shorten.

After repair
------------

=====================  ==============  ==============  ============  ==============
stage                  worst setup     failing ends    SLVT share    fast hold
=====================  ==============  ==============  ============  ==============
placement              +12.5 ps        0               12.4%         -7.2 ps
global route           +36.1 ps        0               15.7%         -10.9 ps
routed, hold repaired  +0.2 ps         0               15.2%         +6.6 ps
=====================  ==============  ==============  ============  ==============

The placement and global-route figures are the flow's own; the routed ones are sign-off's (``signoff
run --only slack,clocks,electrical``), which passed 36 of 36 slack items. At global route the
classes stood within 6 ps of one another (accumulators +40.5, observation broadcast +40.9,
control +40.9 to +51.3, interpolator +43.5, macro reads +45.3, ports +42.9 ps). Release 1.2 had
+50.9 ps at global route with 17.0% SLVT.

On the routed block the internal classes keep 42 to 58 ps (history macro reads +42.6, accumulators
+43.6, ring slots +44.2, interpolator +48.2 ps on the block's extraction). Only the input ports
are short: the peer link inputs at +0.2 to +3.8 ps and the observation at +9.8 ps at sign-off.

Diagnosis
---------

No internal path calls for RTL work at 625 ps. Every class that failed before repair closes with
sizing and threshold voltage, with more than 40 ps in hand after routing, and the SLVT share is
15.2% against the limit of 35%.

The input ports bind, and no RTL change can help them: each input is registered in one flop next
to its pin. The peer link inputs arrive 390 ps after the mean clock edge, so at 625 ps a path has
235 ps, less 20 ps of uncertainty, about 26 ps of setup and about 25 ps of the 5% derate on the
clock branches that the port register and the mean arrival do not share. The same path must hold
at the fast corner against a minimum input delay of 0 ps, and the hold repair on the routed block
took 766 buffers to do so (554 on input ports), 138 ps at the slow corner on the worst peer link
input. Before that repair the routed block had +33.7 ps of setup at the slow corner and -13.2 ps of
hold at the fast one. The repair stops at its 10 ps margin only in whole cells, so some ends keep 16
ps of hold and 0.2 ps of setup while others keep 6.6 and 23.6 ps.

The grade's plan therefore keeps the RTL, the outline, the pin sides and order and the macro places
of release 1.2, and takes the port paths as the class to watch (specification, section Speed
grade of 1.6 GHz).

Not checked here
----------------

Power, the clock check's port-register window at every corner, drop, DRC and LVS were left to the
grade's full sign-off runs.
