Ring: window numbers far apart, and the own slot held round the range
=====================================================================

A chip could stop for good with its current window number equal to the window of its own frame held in
the own slot, no window open and the slot held. The case: a chip numbered 32,767 holds its own frame,
unforwarded because the next chip is in reset, when its restarted upstream neighbour's frame of window 0
arrives (32,769 away, older). Once window 32,767 times out, that frame is exactly half the range away and
newer by the tie, so the chip catches up to 0, and its own held frame is then 32,767 ahead and newer, so
it catches up again to 32,767. A held slot was freed only once its window was older, which the own
frame's window never became, so after the frame was forwarded the chip wrote no own frame, timed out
nothing, and its peers timed out every window for about 32,767 windows. *Peer ring protocol* listed the
state as its Finding 13 and did not fix it.

Fix and the attempt before it
-----------------------------

The first rule tried in the timed model (``ring_step``) freed the own slot once forwarded while no window
is open, and left the own slot out of catching up. It removed the state, but the new start case, chip 2
one below half the range from the number at which its restarted upstream chip starts
(``ring_step_half_range_restart``), still failed: chips about half the range apart caught up to each
other's counts in turn. A chip that had caught up by almost half the range received frames of the count
that it had left, now less than half the range ahead, and caught up again, and every chip timed out every
window.

The rule that passes adds a far span. A frame 16,384 to 49,152 windows from the chip's number either way
is newer only from a lower chip number, so of two chips that far apart exactly one catches up, and a chip
that has caught up by less than a quarter of the range takes the count that it left as older. The
transmit order ranks a far window with the windows 15 or more ahead when it is newer and with those 16 or
more behind when it is older. The protocol and the models changed first (c48e8f6), then the slot table
(42ffa0a), then its bench (ee24b50).

Model results
-------------

``make -C model/ring``: twelve runs pass, with ``ring_step_any_time`` (chips started at any steps) at 6
windows per chip at most and ``ring_step_spread`` (64 window numbers, starts within 64 steps) at 4.
``make -C model/ring broken``: ten variants fail with their own error.

=========================================  ===================================  ===================================
run                                        rules before                         rules after
=========================================  ===================================  ===================================
restart one below half the range           fails (166 firings)                  passes, 165,215 states, bound 4
any start times, bound 6                   fails (292 firings)                  passes, 2,281,666 states
any start times, old own slot, far span    fails (255 firings)                  not applicable
restart, own slot rule, tie only           fails (chase, 125 firings)           not applicable
=========================================  ===================================  ===================================

Runs outside ``make``, with the new rules: 16 window numbers and starts within 16 steps pass at a bound of
1 and fail at 0; 16 numbers within 64 steps fail at 4 and 5 (far distances are reached); 64 numbers pass
at 4 within 64, 96 and 128 steps; 64 numbers at any start times fail at 4 and 5 and pass at 6. The rules
before fail at 4 with 64 numbers and any start times too. The bound of four that the specification gave
was proved for starts within eight ``TIMEOUT`` periods, and it is now stated for that case with numbers
less than a quarter of the range apart; at any start times and distances it is six.

Tests
-----

The slot table bench's model takes the new rule, and four cases were added from the protocol's text:
the own frame held while a far frame of the lower chip arrives (window closed 5 cycles after the store,
own slot free in the cycle after its forward, next own frame at the caught-up number), two far catch-ups
carrying the number round to the own frame's window and to 1,000 short of it, and the edges of the far
span from both neighbours. The bench passes on the RTL for seeds 1 to 3 (about 1.42 million cycles, 1.0
to 1.1 s) and fails on the RTL before the change::

  window 2000 not closed 5 cycles after a newer frame was stored
  own slot not freed once its frame was forwarded
  own window numbered 34771, expected 33771

It also fails on each of the planted faults ``far_to_higher_chip``, ``far_tie_only``,
``own_slot_until_older`` and ``own_slot_catches_up`` in the sign-off configuration. The 12 runs of the
locked top-level bench pass with logs equal to those of the RTL before the change, and the other unit
benches pass, the ring bench with the same 4,765 and 9,319 cycles of recovery.

Not checked
-----------

* The ring bench has no case with chips a quarter of the range or more apart, since reaching such a
  distance takes about 32,000 windows of running; the far rule is tested in the slot table bench and the
  timed model.
* The slot table bench's far cases give chip 0's frames the last hop and chip 2's the first, which a ring
  of three never sends, so that the transmitter held by the own frame need not forward them.
* The timed model covers three chips and lets catching up take no time.
* A frame of a lower chip left from a count that it has left can make a higher chip far from it catch up
  to that count and back, up to a whole turn of the range, and an own frame held round the range can join
  the next chips' set of the same number. Both were found by reasoning in the review after the layout
  (*Design review*, rows 88 and 89) and are stated, not changed or tested.
* Four-chip runs of the timed model did not finish within 240 s.
