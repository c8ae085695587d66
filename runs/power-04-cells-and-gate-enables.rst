Cells and power: the rise of release 2.3, and the gates' enable rates
=====================================================================

Release 2.3's synthesis gave 2,891 cells more than release 2.1's (combinational cells, as sign-off counts
them after layout, rose from 55,958 to 58,555), for 0.78 mW more combinational power. The logic that
releases 2.2 and 2.3 added is release 2.2's window start rule and release 2.3's three clock gates. The
sources of releases 2.1 (commit 877d730 unpatched), 2.2 (877d730 with its patch) and 2.3 (a201cae) were
synthesized again with the same script and settings, and each netlist's cells were counted by unit
(``scripts/cells_by_unit.py``: a register in the unit of its name, a combinational cell in the unit of the
nearest register that it drives).

Cause
-----

=========================  ==============  ==============  ==============  ==============
synthesis                  release 2.1     release 2.2     release 2.3     release 2.4
=========================  ==============  ==============  ==============  ==============
cells (synthesis's count)  62,251          65,001          65,142          63,229
combinational cells        48,400          51,149          51,287          49,374
in the correlator tiles    25,416          27,671          28,016          26,203
clock missed, estimate     46 ps, a tile   19 ps, a port   20 ps, a port   31 ps, a port
=========================  ==============  ==============  ==============  ==============

From release 2.1 to 2.2, 2,255 of the 2,749 new combinational cells (and the one new register) lie in the
correlator tiles, which release 2.2 did not change; release 2.2's rule itself is one register and a few
gates in the pass control and the register file. From release 2.2 to 2.3 the cells rose by 141. The rise
is the synthesis draw, which any change of the text renews: release 2.1's draw missed the tiles'
accumulator paths by 46 ps in synthesis's estimate (layout then closed them), and release 2.2's met them
with about 2,000 more inverters and faster adders, 1,418 of the inverters INVx1 in SLVT. None of it is
function.

Synthesis for area (``-goal area``) on release 2.4's sources kept the balanced build, with the same
63,229 cells, and keeping the tiles as separate modules would change the register names that sign-off
and equivalence pair, so no setting holds the draw. Release 2.4's sources (the TIMEOUT compare) gave a new
draw with 1,913 fewer combinational cells than release 2.3's, 1,813 of them in the tiles. This is the
draw again, not a recovery by a setting, and a later change of the text can move it back.

Enable rates at the ENA pins
----------------------------

``make gate-enables`` reads each clock gate's ENA pin on sign-off's workload activity (``+test=workload``,
27.9 us). On release 2.3's rebuilt block, against the rates that the plan took from release 2.2's register
trace:

============================  ===========  =============  ===============
gate                          ENA high     gated edges    plan's estimate
============================  ===========  =============  ===============
bin writer (u_data_gate)      4.141%       4.141%         4.7%
frame sender (u_frame_gate)   8.146%       8.146%         8.1%
slot headers (header gate)    0.038%       0.038%         0.04%
============================  ===========  =============  ===============

The bin writer's gate opens a tenth less often than estimated, so its saving is slightly larger than
planned.
Release 2.4's block, measured the same way in its sign-off run, gives the same three rates, because the
activity comes from the same workload on the same function.

Result
------

Workload power at sign-off's ``power`` check (typical corner, estimate), with ``make power-groups``,
on release 2.3's block rebuilt from a201cae and on release 2.4's from ``make signoff`` at f71ddd6
(runs/signoff-13-release-2.4.rst):

==================================  ==============  ==============
group (mW)                          release 2.3     release 2.4
==================================  ==============  ==============
combinational cells (count)         23.74 (58,943)  22.98 (56,838)
registers                           32.94           33.12
clock tree leaf buffers             10.06           10.03
upper clock buffers below gates     2.38            1.97
macros (stated and modelled)        77.94           77.94
workload power (goal)               149.27 (149.5)  148.23 (149.27)
==================================  ==============  ==============

The new draw gives back 0.76 mW of combinational power, and the registers draw 0.18 mW more, the
110 SLVT input port registers among them. The routed skew stays at 27.8 ps on the flow's extraction (28.8 ps at sign-off), 2.2
ps under its 30 ps target, because the branch trim at global routing still drifts with routing; insertion
is 264.6 ps.

The released layout of b3d65b7, with 168 more spare NAND2, gives 146.25 mW (combinational cells 23.05 mW),
insertion 271.0 ps and skew 29.0 ps, 1.0 ps under its target (runs/signoff-13-release-2.4.rst).
