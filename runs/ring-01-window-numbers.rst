Ring: window numbers back in step, and 258 cycles a hop
=======================================================

Two faults of the statistics engine were seen at the block's ports. Chips whose window numbers differ
never came back into step: a chip restarted while its upstream neighbour was silent, or correlators
enabled one after another, left every window of every chip timing out for good. And the first bin word of
every frame was presented one cycle late, so a frame took 261 cycles a hop instead of the specification's
258. Both were reproduced with a new unit bench of statistics engines wired in a ring
(``tb/ila_stats_ring_tb.sv``, cases ``reset``, ``link`` and ``staggered``) and the sender's unit bench,
and the rules were model-checked before the RTL changed (*Peer ring protocol*, Findings 9 to 13).

Causes
------

The slot table took a received window number only while it was not yet numbered after its own reset.
After that its open window number moved only by its own solve or timeout, and a held slot was freed only
when its window was older. Frames of windows ahead were held until the chip's own count reached them,
frames of windows behind never joined a set, and nothing brought the numbers together again. In the
``reset`` case chip 1 restarted at window 0 while chips 0 and 2 ran at 44 and beyond; in ``staggered``
each chip numbered one after the first frame that reached it while its sender still waited on that window.

The sender started the peer window reads on ``send_take``, a cycle after it took the frame, so word 1
reached the word buffer one cycle after the load that presents it two cycles after the taken header.

Fixes and the attempts before them
----------------------------------

The sender now starts the reads in the cycle in which it takes the frame.

A first form of catching up acted only on a held frame of a newer window. It passed ``link`` but left
``reset`` and ``staggered`` at 3 and 4 windows without a set per chip: a transmitter's own frame of window
w + 1, offered and refused because the next chip's window w was still open, held back at the transmitter
the very frame of w that the next chip missed. The timed model showed the same as a phase lock that
repeats every window (Finding 11). A second form that also counted a refused header of a newer window
passed the ring bench, but two runs of the locked top-level testbench failed::

  frames: header for a held slot taken in cycle 85980, before window 38 could close
  ring3:  first own window after reset is numbered 6, the first header received was window 4
  ring3:  own frame of window 8, expected window 7

It was dropped. The change keeps catching up on held frames, with the tie at half the range, and adds
the switch: a refused header gives way, after an idle presentation, to a pending frame of an older window
(*Peer ring protocol*, sections Window numbers and Forwarding and order).

Results
-------

Unit benches with ``BENCH_SEED`` 1, 2 and 3 (figures of seed 1; the others differ by a few cycles). The
ring bench requires at most 2 windows without a set per chip after the last start, then the same 11
windows solved in a row by every chip, and 256 cycles from each taken header to its last word.

==========================  ===============================  ===============================  ===============================
case                        before (6bb3f61)                 held frames only                 catching up and switch (a535d54)
==========================  ===============================  ===============================  ===============================
reset (3 chips)             fails: 6, 10, 10 windows         fails: chip 1 3 windows,         passes: chip 1 1 window,
                            without a set, chip 1 at 3-12    all solve 12,542 cycles after    all solve 4,765 cycles after
                            while the others are past 44     the last start                   the last start
link (3 chips)              fails as reset                   passes: 2,137 cycles             passes: 1,351 cycles, chip 1
                                                                                              1 window
staggered (5 chips)         fails: 9, 9, 10, 9, 7 windows    fails: 3, 3, 4, 3, 1 windows,    passes: chips 0 and 2 1 window
                                                             38,662 cycles                    each, 9,319 cycles
header to last word         259 cycles (261 a hop)           256 cycles (258 a hop)           256 cycles (258 a hop)
==========================  ===============================  ===============================  ===============================

In the final form the ring bench counted, after the last start, 1 switch at chip 2 in ``reset`` and 5 at
chip 0 and 1 at chip 2 in ``staggered``, and 39 to 42 catch-up steps at the chips that had restarted or
were passed. While the ring ran in step before each fault, no chip switched or caught up.

All 12 runs of the top-level testbench pass, with logs and port traces equal to those of the sources with
the sender's read start alone, and probes count no catch-up step and no switch in them. Every new check of
the slot table, sender and ring benches failed on a copy of the RTL with its rule broken (the tie
reversed, ``send_older`` stuck at 0 or not strict, the withdrawal ignored, ``behind`` stuck at 0, the
advance removed, the own frame not held back, the close ignoring a solving set, the sender ignoring
``send_older``, withdrawing bin words or beating the discard). Four planted faults in the sign-off
configuration hold the read start, catching up, the switch and the tie to these benches.

``make -C model/ring``: nine runs pass, the largest ``ring_frames`` with 3,049,451 states in 128 s;
``make -C model/ring broken``: six variants fail with their own error, among them the restart-alone and
in-turn starts without catching up and the late start without the switch.

Not checked
-----------

* Chips whose window numbers are about half the range apart can still stay out of step (Finding 13); the
  slot table bench covers the tie itself, where catching up half the range takes 131,076 cycles.
* The ring bench covers three and five chips, one ``TIMEOUT`` per case and a correlator of exactly 1,408
  cycles a window; ``ring_step`` covers three chips.
* A switch while ``link_enable`` is 0 is not tested. The slot table and sender benches do not run in
  Verilator, as before.
