Macro pin access
================

Global routing stopped before it began, because the router found no access point on any signal pin of
16 of the 32 macros::

  [ERROR DRT-0073] No access point for u_stats.g_window\[0\].u_window.u_macro/rd_out[0] (fakeram7_256x32).
  2880 pins have none ... 2880 pins of blocks lie on no track of their layer

Cause
-----

The macros' pins are 24 nm squares on M4 at the macro edge, at the M4 pitch of 48 nm. The floorplan
placed the macros on row boundaries (multiples of 0.27 um), and only the rows at multiples of 2.16 um
also put the pins on the M4 tracks: the south row of register files at 2.16 um was clean, the second
row at 35.91 um and the north row at 132.3 um were not.

Fix
---

The floorplan places each macro with ``place_macro``, which moves it by under one track so that its
pins lie on the M4 tracks. Global routing then ran, and detailed routing was reached.

=====================  ==========  =========
figure                 before      after
=====================  ==========  =========
pins without access    2,880       0
=====================  ==========  =========
