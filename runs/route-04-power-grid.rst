Power grid of the macros and M5 straps
======================================

The grid has M1 and M2 rails, M5 straps, and M6 and M7 straps of minimum width on the middle one of
three free tracks. The M6 and M7 straps cannot be wider: M6 and M7 ask 72 nm next to anything wider
than 32 nm, and the chip's wires on the reserved tracks come within 32 nm.

Cause
-----

pdngen left 110 crossings between an M5 strap and a macro's M4 supply pins without a via, all the
pins of one net on two macros and those of the other net on a third::

  [WARNING PDN-0110] No via inserted between M4 and M5 at (24.0780, 171.5040) - (24.1200, 171.6000) on VSS
  [WARNING PDN-0195] Removing 2 via(s) between M4 and M5 at (89.0440 um, 174.2040 um) for VDD

There the core's M5 strap lay half on the end of the macro's M4 pins. The static drop was estimated
with the layout tool's own drop analysis on the placed block: slow corner, activity 0.1, 2.0 mW for each
fakeregfile_128x64 and 1.5 mW for each fakeram7_256x32, fed at points 4 um apart on every M7 strap.
It was 2.70% on VDD and 2.62% on VSS, under the 3% limit with little to spare. The worst drop was in
the dense trim path logic between the two south macro blocks (81.5, 53.7 um), where the current
passes from the rails to the M5 straps 4.32 um apart.

Fix
---

Each macro has M5 straps of its own, 2.16 um apart from its edge, over its supply pins, and the core's
M5 straps are 2.16 um apart instead of 4.32. The cut script now adds M5 to M6 cuts on the macro
straps too.

========================  =========  ===========  =================  ============
figure                    before     M5 at 2.16   macro straps       final layout
========================  =========  ===========  =================  ============
failed macro vias         110        110          0                  0
drop on VDD (estimate)    2.70%      1.75%        1.75%              1.48%
drop on VSS (estimate)    2.62%      1.61%        1.61%              1.57%
M5 to M6 cuts             8,336      16,648       17,376             15,436
========================  =========  ===========  =================  ============

The last column is the final layout of the record on the reset hold path; the routed block of the
record on the first full pass read 1.59% and 1.50%. These are the layout tool's estimates. The macro
straps use a 1.44 um pitch in the trial column and 2.16 um in the flow.

signoff's ``ir`` check on the final layout, at the workload's power of 307 mW (241 mW of it in the
macros), fed over the M7 straps, read 1.27% on VDD and 1.29% on VSS, both at macros::

  ir drop/VDD 1.2687 % (at most 3), 8.88 mV at u_trim.u_buffer.g_macro[6].u_ram.u_macro (44.252, 52.896)
  ir drop/VSS 1.2914 % (at most 3), 9.04 mV at u_history.u_memory.g_macro[6].u_ram.u_macro (174.236, 52.512)

The M5 to M6 cuts counted in the table were made by the grid script; pdngen itself leaves a crossing
of M5 and a minimum-width M6 strap without a cut.
