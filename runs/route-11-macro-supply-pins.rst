Macro supply pins at the gap between stacked register files
============================================================

The finishing stage's drop analysis warned on the layout signed off at 8936e73::

  [WARNING PSM-9101] Net VDD: 16 pin(s) of blocks have metal that no wire or via joins to a source,
  most of all u_history.u_memory.g_macro\[0\].u_ram.u_macro/VDD (2.3 % of its area).
  [WARNING PSM-9101] Net VSS: 16 pin(s) of blocks have metal that no wire or via joins to a source,
  most of all u_history.u_memory.g_macro\[4\].u_ram.u_macro/VSS (4.5 % of its area).

Cause
-----

A scratch script listed every M4 supply pin shape of every macro that no M4 to M5 via touches. All 40
were on the 16 register files (fakeregfile_128x64), 16 on VDD and 24 on VSS, and all lay within
0.9 um of the 0.192 um gap between the two register files of a stacked pair (for example
``u_trim.u_buffer.g_macro[0]`` from y = 2.160 to 35.760 um and ``g_macro[4]`` from 35.952 um): the top
stripes of the lower macro and the bottom stripes of the upper one. The macro grid reached 1 um beyond
each macro on all four sides, so each macro's grid overlapped its neighbour's, and pdngen cut the M5
straps of both short of the other's halo. The lower macro's straps ended at 34.880 um (VDD) and
34.512 um (VSS), and the upper one's began at 37.104 and 37.488 um, which left the stripes between
without a crossing strap.

Fix
---

The macro grid's halo now reaches 1 um to the west and east only (``flow/pdn.tcl``). The straps of
each macro run to its top and bottom edges, and every supply pin shape of every macro has a via. The finishing stage no longer warns.

==============================================  ============  ============
figure                                          8936e73       828d24b
==============================================  ============  ============
supply pin shapes without a via                 40            0
macros with such a shape                        16            0
layout tool's warning (PSM-9101)                VDD and VSS   none
==============================================  ============  ============

The sign-off drop by macro row, from sign-off's own IR voltages (``scripts/macro_drop.py``), in mV at
the typical corner on the workload. The macros' power is their stated figure, so these are estimates.

====================  ===========  ===========  ===========  ===========
macro row             VDD before   VDD after    VSS before   VSS after
====================  ===========  ===========  ===========  ===========
alignment buffer      8.88         8.86 8.53         8.02
reference history     7.73         7.71 9.04         8.50
correlation tables    3.99         3.98 3.94         3.94
peer windows          3.97         3.97 3.50         3.50
====================  ===========  ===========  ===========  ===========

The stripes that had no via were 1 or 2 of each macro's 44, so the drop moved little: the worst is
still at the alignment buffer's ``g_macro[6]``, where the current of two 2.0 mW macros runs through
M5 straps 2.16 um apart.
