Macro pin columns and back-to-back macros
=========================================

The first detailed route stopped after five rounds with 1,885 violations, almost all on M4 at three x
positions: the pin columns of the R0 register files at 31.6, 63.4 and 161.6 um::

  Violations left: 905 Metal Spacing on M4, 400 Short on M4, 287 Lef58EolKeepOut on M4,
  139 Lef58SpacingEndOfLine on M4, ...
  [WARNING DRT-9910] 1885 violations are left after 5 rounds; this layout does not close.

Cause
-----

Where an M5 track crosses a macro's pin column, the router reaches the pins by vias from M5, and the
via landings of neighbouring pins, 48 nm apart, break the M4 spacing and end-of-line rules. The
register files in MY and those R0 macros whose column fell between two M5 tracks were clean; every
R0 macro with an M5 track over its pins was not.

The second route left 43 violations. Seven were the M4 obstructions of back-to-back fakeram7 pairs,
whose 8 nm gap had become 56 nm, still under the 72 nm that M4 asks next to wide metal. The router
also left 1,540 markers uncounted as violations among cells (DRT-9916), first a Metal Spacing on M4,
which signoff's fresh check would count. The other 36 were Rect Only markers on M5, where the power grid's added M5 to M6 cut sat on the trimmed end of an
M5 strap and its landing stuck out of the strap.

Fix
---

After ``place_macro``, each macro is shifted by under one M5 pitch so that its pin column lies midway
between two M5 tracks, and a macro standing back to back with its neighbour is pushed by whole M5
pitches until the gap is at least 72 nm. The grid script adds no M5 to M6 cut where the cut's landing
would leave the M5 strap.

==========================  =======  ===========  ==========
figure                      first    pin columns  gaps, cuts
==========================  =======  ===========  ==========
router violations           1,885    43           0
uncounted cell violations   1,540    1,540        0
==========================  =======  ===========  ==========
