First H-tree clock
==================

The core clock was built as a two-level H-tree from the die centre: a buffer at the south pin, a root
at the centre, four branch buffers at the quadrant centres and sixteen taps at the centres of their
quarters. Registers went to their nearest tap, each clock gate sat beside the tap nearest its
registers on that tap's branch net, and the tree builder was given the sixteen tap nets and the eight
gated nets (``clock_tree_synthesis -clk_nets``).

Cause
-----

The tree builder balances each listed net on its own. Taps with a few dozen registers came out at
38 ps, the large ones at 98 ps, and the gated trees, which span the full width of a correlator tile,
at 128 to 194 ps below their gate. The builder also chose RVT buffers, at 48 to 60 ps a level::

  [INFO CTS-0901]  Latency 41.7 - 42.9 ps, skew 1.2 ps ... (clock_tap_6, 11 sinks)
  [INFO CTS-0901]  Latency 188.5 - 194.3 ps, skew 5.8 ps ... (gated net of tile 0, 1106 sinks)
  [WARNING CTS-0928] By the timer the registers of core_clk lie 196.3 ps apart

Fix
---

The tree cells are LVT (``CLOCK_BUFFERS``), the H-tree cells SLVT. After the tree is built, every tap
and gate whose registers arrive early gets a chain of ``BUFx2`` delay cells ahead of it, up to the
latest branch. Each macro got a buffer of its own beside its clock pins.

=====================  ==============  ================
figure (slow corner)   first H-tree    balanced (LVT)
=====================  ==============  ================
insertion              212 to 379 ps   305 to 355 ps
skew                   166.5 ps        50.2 ps
port registers out     469 of 488      0 of 488
setup WNS after CTS    +6.7 ps         +4.3 ps
=====================  ==============  ================

The insertion stayed close to the 380 ps limit, because the gated trees set the latest branch. That
was taken up again in the run record on the gates at the root.
