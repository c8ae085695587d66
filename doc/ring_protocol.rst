Peer ring protocol
==================

The statistics engines of up to eight chips exchange their window frames over a
ring. Chip i transmits to chip (i + 1) mod count on a 64-bit valid/ready link.
A frame is a header word and 128 words of bins (129 words, ``last`` on the final
word), and the link carries one word every two cycles, so a frame takes 258
cycles per hop. The originating chip sends its frame with hop count 1. A
receiver stores the frame and forwards it with hop count + 1 while the hop count
is below count - 1, so every frame reaches every other chip exactly once.

Each chip keeps one slot per chip number, its own included. A slot is the peer
window macro of that chip number for the bins and an entry of the header
register array for the header. The rules below were model-checked in Murphi
before the link RTL was written. The models and what they found are described
after the rules.

Slots
-----

.. list-table::
   :header-rows: 1

   * - field
     - values
     - written by
   * - state
     - free, receiving, held
     - receiver (claim, end of frame, drop), own window writer, reset
   * - forward
     - pending, sending, done
     - receiver at the claim (done when the hop count needs no forwarding),
       transmitter
   * - header
     - window number, hop count, position, window start
     - receiver at the claim, own window writer
   * - bins
     - 256 bins in the peer window macro
     - receiver, one bin a cycle, own window writer

A slot is free when its state is free, or when it is held, its forward field is
done and its window number is older than the solver's current window. The last
condition is evaluated every cycle by comparing window numbers (16-bit serial
comparison), not kept as a flag. A held slot of a closed window is therefore
released as soon as it has been forwarded, whether the window was solved, timed
out or closed before the frame arrived. After a core reset every slot is free.

The own window is written into the own slot only when that slot is free, and it
takes the solver's current window number. The own slot frees only after the own
frame of the previous window has been forwarded and that window has closed.
The own slot is also free when it is held and forwarded while no window is open,
whatever its window number. Its frame is of a window that the chip numbered
itself, and after catching up by a large distance that number can be the
current one or ahead of it.

Receiving
---------

The receiver decides on a frame from its header before taking it. The header
stays on the link with ``peer_rx_ready`` low while the receiver looks at the
source field. A header that fails the checks is taken and the frame is drained
without a slot. A good header is taken once the slot of its source is free.
Taking the header claims the slot (state receiving) and writes the header
registers. Each bin is written into the macro as it arrives, and the last word
makes the slot held. A frame with the wrong length is dropped at its last word
and its slot returns to free.

The receive pipeline works on the word in the pin register:

.. list-table::
   :header-rows: 1

   * - cycle
     - receiver
   * - t
     - word on the link, taken if ``peer_rx_ready`` is high
   * - t + 1
     - word in the pin register: header checks and slot table read decide
       ``peer_rx_ready`` for cycle t + 2; a taken header claims its slot and
       writes the header registers, a taken bin word is written into the macro
   * - t + 2
     - the next presentation of the transmitter

The slot table is read in cycle t + 1 when the header is seen and written two
cycles later when the header is taken. This is safe because only the receiver
turns a free peer slot into a used one, so no other writer can take the slot in
between.

Link handshake
--------------

Both ends register their link pins, so neither end knows in the same cycle
whether a word was taken. The following rules keep a header from being taken
under a decision made for another header:

* The transmitter presents a word for one cycle and holds ``peer_tx_valid`` low
  in the next. In that second cycle its registered ``peer_tx_ready`` tells
  whether the word was taken.
* A word that was not taken is presented again in the next presentation. A
  header is withdrawn instead while ``link_enable`` is 0, and presented again
  once it is set. The frame is discarded, and the link left idle, at the first
  presentation q of a refused word with q - f >= ``TIMEOUT`` for a header
  first presented in cycle f, or q - p >= ``TIMEOUT`` + 3 for a bin word whose
  previous word was taken in cycle p. A withdrawn header counts as refused at
  every presentation that ``link_enable`` 0 holds back, and its f is the cycle
  in which it was, or would have been, first presented with ``link_enable``
  set. A header that was not taken is never replaced by another header in the
  next presentation. When the transmitter gives it up for a frame of an older
  window (section Forwarding and order), the link stays idle at the next
  presentation, so the ready that the receiver raised for the old header
  falls on no word.
* The receiver raises ``peer_rx_ready`` for one cycle at a time: for the
  presentation after a taken word of an unfinished frame, or for the
  presentation after it has seen a word that was presented but not taken and
  that it can take. Between frames ``peer_rx_ready`` is low until a header has
  been seen and accepted.

Forwarding and order
--------------------

The transmitter sends the pending slot with the oldest window number, the
lowest chip number first among equal windows. The transmitter chooses its next
frame by this order among the frames held in the cycle in which it becomes
free, also while ``link_enable`` is 0, and sends that frame next. If a slot was
filled or taken, or the solver's window number changed, in the three cycles
before, the choice waits for three cycles without such a change and is made
among the frames held then. The header is sent from the header registers with
hop count + 1 (hop count 1 for the own frame) and the bins from the macro. The
forward field is set to sending when the header is presented and to done when
the last word is known to be taken, or when the frame is discarded.

Because the own frame of the next window is always the newest frame held, the
transmitter sends it only after every frame of the current window that the chip
holds has been forwarded.

A frame whose header has been presented and refused is withdrawn when a frame
of an older window is pending (held, with its forward field pending). Windows
are compared as the transmit order ranks them, by their serial distance from
the chip's own window number, with every window 15 or more ahead ranked equal
and every window 16 or more behind ranked equal. A far window ranks with those
15 or more ahead when it is newer and with those 16 or more behind when it is
older (section Window numbers). A header that ``link_enable``
0 holds back is not refused, so it is not switched. The choice after a
withdrawal waits for three cycles without a change, like any other, and the
transmitter's timeout starts again for every frame taken, so a frame that is
withdrawn more than once can wait longer than ``TIMEOUT`` in all. The link stays idle at the next presentation,
the macro reads stop, the withdrawn frame's forward field returns to pending,
and the transmitter chooses again by the order above. The withdrawn frame keeps
its slot and is sent later. A frame whose header has been taken is always
completed, and a frame whose wait has reached ``TIMEOUT`` is discarded rather
than withdrawn. On a ring in step no frame older than the one offered becomes
pending while its header waits, because a chip's frames of window w + 1 reach
it only after its frames of w, and its own frame of w + 1 is made only after
it has received every frame of w. The rule acts when the next chip refuses a
newer header because its window is still open, while the frame that it
misses for that window arrives behind the header (Finding 11).

Closing a window
----------------

A window is complete when the own slot and the slot of every configured chip are
held with the solver's current window number. The solver then reads the headers
one per cycle, and only after the last read does it close the window by
advancing its current window number. Closing frees every held slot of that
window once it has been forwarded.

A window whose set is not complete ``TIMEOUT`` cycles after its own frame was
written into the own slot (for the first window after a reset, when it is
numbered) is closed without a read and applies no trim. Frames of that window
that arrive later are forwarded and then freed.

Drops and discards
------------------

.. list-table::
   :header-rows: 1

   * - case
     - action
     - counted in ``frame_dropped``
   * - header with source equal to the own chip number or at least the count,
       or hop count 0 or at least the count
     - taken and drained without a slot
     - yes
   * - ``last`` before word 128, or missing on word 128
     - dropped at its last word, slot returned to free
     - yes
   * - frame cut by the sender's reset
     - joins the sender's next frame, which is dropped with it at its last
       word
     - yes, once
   * - frame under way with no word for ``TIMEOUT`` cycles
     - abandoned by the receiver, slot returned to free
     - yes
   * - frame of a closed window
     - stored, forwarded, then freed
     - no
   * - word waiting at the transmitter past its timeout (section Link
       handshake)
     - frame discarded, forward field done
     - no

A word waits at the transmitter in the middle of a frame only when the receiving
chip is in reset, which has already lost the frame.

Window numbers
--------------

Own windows count up from 0 after a reset of every chip. A chip that leaves a
core reset alone has no window number. It takes the window number of the first
frame that it receives completely and that passes the checks, and numbers its
first own window one after it. That frame counts as a frame of a closed window.
If no such frame arrives within ``TIMEOUT`` cycles of its first own frame
being ready, the chip starts at 0. With a chip count of 1 it numbers from 0 at
once.

Window numbers are compared serially. For a frame of window v from chip s, at
a chip whose current window number is b, let d = (v - b) modulo 65,536. The
frame is far if d is from 16,384 to 49,152. It is newer if d is from 1 to
16,383, or if it is far and s is below the chip's own number. It is older if d
is not 0 and it is not newer. Of two chips whose numbers are far apart, the one
with the higher chip number thus takes the other's frames as newer and the
other takes its frames as older. A chip that has caught up by less than a
quarter of the range takes the frames of the count that it left as older, so
they cannot draw it back.

A chip is behind while it has a window number and holds a frame of another
chip of a newer window (a slot held, so the frame is complete and passed the
checks). The own slot does not count. A chip that is behind takes one step at a
time until it is no longer behind:

* with its own frame written and its solver not started, it closes its window
  at once as a timed-out window if the set is not complete;
* with no own frame written, it advances its window number by one, and
  reports nothing.

A step takes four or five cycles, so a chip catches up about 200 windows in a
thousand cycles, and d windows in at most 5d cycles.

The own frame is written only while no slot of another chip that is receiving
or held has a newer window, so it takes the number that the ring has reached. It comes from the oldest full bank of the correlator, which can have
been integrated before the chip caught up, as after a reset. A chip that
started at 0 joins the ring's count once a frame of the ring reaches it, and
until then its peers treat its frames as frames of a closed window. That holds
while the ring's number is 1 to 16,383 above the chip's. From 16,384 to 49,152
above, the chips with higher chip numbers than the restarted chip catch up to
its count and it catches up to the count of lower ones, so the ring settles on
the count of its lowest chip number. From 49,153 above, the restarted chip's
frames are the newer ones, and the ring catches up to its count.

After a reset of every chip, the chips whose own frames are ready first number
their windows 0 after ``TIMEOUT``. A chip that receives one of their frames
before its own wait ends numbers its first window 1, and the chips at 0 then
catch up, closing window 0 as timed out.

On a ring in step the rule never acts. A chip's frame of window w + 1 can be
claimed only once the slot of that chip is free, and its frame of w, which
travels ahead of it on every link, keeps that slot held until w closes. A
window that the rule closes could only have timed out, because the slot of the
newer frame's source is held until the window closes. The rule acts after a
reset, a cleared ``link_enable``, a timeout or a lost frame.

Once every chip runs with its correlator and links enabled and ``TIMEOUT`` set
as section Timeout setting asks, the ring comes back into step at any distance
between the chips' window numbers. Counted as ``ring_step`` counts them, where
catching up takes no time, each chip closes at most four windows without a set
when the chips start within eight ``TIMEOUT`` periods of one another and their
numbers are less than a quarter of the range apart, and at most six at any
start times and distances. The ring then solves every window. Each of those
windows closes at the latest ``TIMEOUT`` cycles after its own frame is written,
so the ring solves again within 4 x (``TIMEOUT`` + one window period) of the
last start, or 6 x in the second case, plus 5 cycles for each window by which a
chip catches up. While a chip steps, the frames that made it catch up hold
their slots, so the next frames of those chips wait, and the other chips can
time out one more window for every ``TIMEOUT`` cycles of stepping. A far
catch-up steps up to 49,152 windows, and a frame of a lower chip left from a
count that it has left can make a higher chip catch up once more, by up to a
whole turn of the range in all (Finding 13). ``ring_step`` proves both counts
at three chips (section Model checking). The ring unit bench (section
Testbench cases) measured one window closed without a set per chip at most,
and every chip solving 4,765 cycles after the last start at three chips and
9,319 cycles after it at five.

While the core domain is in reset, ``peer_rx_ready`` and ``peer_tx_valid`` are
low.

Timeout setting
---------------

``TIMEOUT`` must be longer than the time from the own frame being ready to the
arrival of the last frame of its window at a live ring. That time is at most
the spread of the chips' own frames (one window period when the correlators are
started together) plus (count - 1)\ :sup:`2` x 258 cycles, since each of the
count - 1 links carries count - 1 frames of a window, plus a few cycles of
pipeline at each hop. The window period is the correlator's (22 x 70 = 1,540
cycles at length 64 and 48 lags) or, where it is longer, the ring's
(count - 1) x 258 cycles. At eight chips, length 64 and 48 lags this is 1,806 +
12,642 = 14,448 cycles and the hops' pipeline, far below the reset value of
1,048,576. With a shorter setting a chip can receive a frame two windows
ahead of its own (Finding 4 below), which makes it catch up (section Window
numbers).

Model checking
--------------

Three models in ``model/ring`` are checked with rumur. ``make -C model/ring``
builds and runs them in twelve configurations, with a limit of 300 seconds a
run. ``make -C model/ring broken`` runs ten deliberately broken variants and
passes only if each fails with its own error.

.. list-table::
   :header-rows: 1

   * - model
     - contents
   * - ``ring_frames.m``
     - three chips and two windows; one message per frame; slots with their
       header fields; links as one-frame channels (header offered, frame under
       way, cut by the sender's reset, rest of a frame arriving at a receiver
       that was reset); oldest-first transmitter; the solver's read; window
       timeout, transmitter timeout, receiver abandon and the wait for a first
       header after a reset as events; one core reset of any chip, held for any
       time; catching up, and the switch to an older frame as an event while a
       header is offered
   * - ``ring_receive.m``
     - chip 1 of three, one rule firing per core cycle; pin registers and
       registered ready on both links; slot table, header registers and bin
       tags per slot; receiver, transmitter, solver reading one header per
       cycle, timeout and own window writer; frames of a header and two bin
       words; chip 0 transmitter and chip 2 receiver as free environments; one
       core reset of chip 1 and one bad frame; catching up; chip 1's switch,
       decided in the cycle after a presentation, with the next presentation
       idle; chip 2's receiver records the header for which it raised ready
   * - ``ring_step.m``
     - three chips in time, a step per hop; own frame ready 3 steps after the
       previous one was taken, ``TIMEOUT`` 8 steps (the least above one window
       period plus (count - 1)\ :sup:`2` hops) for the window, the wait for a
       first header and the transmitter; window numbers modulo 16 (64 in
       ``ring_step_spread``) with the serial comparison, far from a quarter to
       three quarters of the range; events due in a step fire before
       it ends, in any order; catching up and the switch; chips start as the
       constant ``START`` selects: at any steps (within 64 steps of the first
       in ``ring_step_spread``), together, one restarting
       alone while its upstream neighbour is silent, the same with the
       running chip one below half the range from the restarting chip's
       first number, in turn, half the range apart, or with chip 1 starting
       33 steps after chips 0 and 2

The checks are:

* ownership: a slot is claimed only when free, and a frame is not overwritten
  before it has been forwarded and read by the solver or its window has closed;
* data: the solver reads only headers of its current window from held slots,
  every held slot's bins carry its header's source and window, and a forwarded
  frame carries the bins of its header;
* order: the solver reads each chip's windows in increasing order, and the
  transmitter forwards each source in increasing window order (restarting after
  the chip's own reset);
* a message that a state does not expect is an error: a frame back at its
  source, a hop count out of range, a frame of a window that the receiver
  cannot have reached, and a transfer that ends on a slot that was not sending;
* deadlock (stuttering), and in ``ring_frames`` and ``ring_receive`` the
  liveness property that every window of every chip can still close;
* without faults, every chip solves both windows, no chip catches up and no
  transmitter switches;
* in ``ring_receive``, a header is taken only under a ready raised for that
  header;
* in ``ring_step``, recovery: from the step at which every chip runs, each chip
  closes at most 4 windows without a set (``BOUND``), 6 with the chips started
  at any steps (``ring_step_any_time``, where 5 fails), and with the chips
  started together none.

``ring_frames`` and ``ring_receive`` keep window numbers within two of each
other, so they compare them as the block does below a quarter of the range.
They take a window as open while the own slot holds a frame of the current
number, so the own slot's release with no window open has nothing to act on
there.

Each model also runs without faults (no reset, no timeout, no bad frame), where
any lost frame or circular wait shows as a deadlock.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``ring_frames``
     - 3,049,451
     - 17,107,232
     - 135 s
   * - ``ring_frames_nofault``
     - 1,154
     - 2,770
     - below 1 s
   * - ``ring_receive``
     - 300,404
     - 1,685,701
     - 45 s
   * - ``ring_receive_nofault``
     - 2,833
     - 6,907
     - 1 s
   * - ``ring_step_together``
     - 1,586
     - 3,410
     - below 1 s
   * - ``ring_step_restart_alone``
     - 306,247
     - 612,863
     - 2 s
   * - ``ring_step_in_turn``
     - 423,806
     - 815,663
     - 3 s
   * - ``ring_step_half_range``
     - 13,586
     - 32,490
     - below 1 s
   * - ``ring_step_phase_lock``
     - 3,843
     - 7,720
     - below 1 s
   * - ``ring_step_half_range_restart``
     - 165,215
     - 326,666
     - 1 s
   * - ``ring_step_any_time``
     - 2,281,666
     - 4,574,237
     - 16 s
   * - ``ring_step_spread``
     - 2,738,464
     - 5,273,029
     - 17 s

Times are for 4 verifier threads on a machine shared with other runs.
``ring_frames`` needs about 250 MB.

.. list-table::
   :header-rows: 1

   * - broken variant
     - error found
   * - ``ring_frames_free_before_read`` (a peer slot is freed once forwarded)
     - slot written before the solver read it
   * - ``ring_receive_early_close`` (the solver closes the window when it
       starts reading)
     - solver read a header of another window
   * - ``ring_receive_level_ready`` (ready held high from an acceptance until
       a word is taken)
     - slot written while not free
   * - ``ring_step_restart_alone_no_catch_up`` (one chip restarting alone,
       without catching up)
     - a window closed without its set after the faults ended
   * - ``ring_step_in_turn_no_catch_up`` (chips started in turn, without
       catching up)
     - a window closed without its set after the faults ended
   * - ``ring_step_phase_lock_no_switch`` (chip 1 starting late, without the
       switch)
     - a window closed without its set after the faults ended
   * - ``ring_step_half_range_restart_old`` (chip 1 restarting alone with
       chip 2 one below half the range, under the rules before Finding 13)
     - a window closed without its set after the faults ended
   * - ``ring_step_any_time_old`` (chips started at any steps, under the
       rules before Finding 13)
     - a window closed without its set after the faults ended
   * - ``ring_step_any_time_own_until_older`` (chips started at any steps,
       with the own slot counting for catching up and freed only once older)
     - a window closed without its set after the faults ended
   * - ``ring_step_half_range_restart_tie_only`` (chip 1 restarting alone
       with chip 2 one below half the range, with only a frame exactly half
       the range away ranked by chip number)
     - a window closed without its set after the faults ended

The first three fail within about 20 steps, the ``ring_step`` variants within
about 100 to 360 rule firings. The trace length varies from run to run,
because the verifier's threads reach the error along different paths.

Findings
--------

**1. Own frame ahead of forwarded frames.** In a first transmitter that sent its
own frame before frames held for forwarding, the run without faults deadlocked.
Chip i had solved window 0 and presented its own window 1 frame to chip i + 1,
while it still held chip i - 1's window 0 frame for chip i + 1. Chip i + 1
could not take the offered frame, because its slot i held chip i's window 0
frame, unread until chip i - 1's window 0 frame arrived, and that frame waited
in chip i behind the offered one. The next chip round the ring waited in the
same way. Sending in order of arrival deadlocked alike. Fixed by the oldest
window first rule, which also holds the own next frame back.

**2. Frame of a closed window never freed.** With a slot freed only by the
solver's read, chip 1 timed out window 0 while chip 0's window 0 frame was
under way to it. The frame was stored, nothing was left to read it, and its slot
would have blocked chip 0's frames for good. Fixed by freeing frames of a closed
window once forwarded.

**3. Receiver left inside a cut frame.** Chip 1 entered reset while chip 2 was
taking its frame. Chip 2 stayed inside the frame, waiting for words that a chip
in reset does not send. In the model the restarted chip had nothing left to
send, so the ring deadlocked. In the hardware the restarted chip's first frame
would complete the cut one and both would be dropped. Fixed by the receiver
abandoning a frame after ``TIMEOUT`` cycles without a word.

**4. Frame two windows ahead.** A run with three windows (``WINDOWS`` set to 3
in ``ring_frames.m``, not part of ``make``) fails at once. Chip 0 timed out
windows 0 and 1 and discarded both frames at its transmitter before chip 1 took
them, then sent window 2 to chip 1, which was still at window 0. This needs a
timeout shorter than one exchange, since the frames were discarded while chip 1
was live with free slots. Fixed by the constraint in section Timeout setting.
Both models keep a frame more than one window ahead as an error.

**5. Timeout in the cycle a frame ends.** The first receive pipeline kept a read
flag per slot. The solver and the timeout set it on the held slots of their
window, and the receiver set it at the last word when the window was already
closed. Chip 1 held its own window 0 frame, and chip 2's window 0 frame ended in
the cycle in which window 0 timed out. The timeout skipped the slot because it
was still receiving, the receiver compared with the old window number, and the
slot stayed held and unread with window 0 closed. Fixed by dropping the flag and
comparing the slot's window with the solver's window every cycle (section
Slots).

**6. Window numbers repeated after a restart.** Chip 1 was forwarding its own
window 0 frame when it was reset, no header arrived, and it started again at 0,
so chip 2 received window 0 from chip 1 twice. This follows from the start at
0 and is harmless under the closed-window rule, so the order check restarts
with the chip's reset (section Window numbers).

**7. Header replaced after acceptance.** With a transmitter that presented a
different header in the presentation after one was not taken, chip 1 raised
``peer_rx_ready`` for chip 2's window 1 header, and chip 0 replaced it by its
own window 1 header. That header was taken while slot 0 still held window 0.
Fixed by the rule that a header not taken is presented again or the link is
left idle. The broken variant ``ring_receive_level_ready`` shows the same
failure on the receiver side, with ready held high after a withdrawn header.

**8. Window closed before the solver's read.** The broken variant
``ring_receive_early_close`` closes the window when the solver starts reading.
A slot of the window being read was then freed after forwarding and cleared
before the solver reached it. The rule is that the window closes after the last
header read.

**9. A chip restarted alone.** In ``ring_step_restart_alone_no_catch_up`` chip 1
restarts while chip 0 is silent, receives no header and numbers from 0. Chip 0
takes its number from chip 2's frame, so chips 0 and 2 run two to three windows
ahead of chip 1. Chip 1 holds their frames as frames of windows ahead, they
free chip 1's as frames of closed windows, and every chip times out every
window for good. Fixed by catching up (section Window numbers). The ring then
agrees with at most 4 windows closed without a set per chip.

**10. Chips enabled in turn.** In ``ring_step_in_turn_no_catch_up`` chip 0
numbers from 0 after its wait for a header, and chips 1 and 2 number one after
the frames of chip 0 that reach them while chip 0 still waits on that window.
The chips settle one window apart and time out every window. Fixed by catching
up, after which at most 2 windows per chip close without a set.

**11. Phase lock after a late start.** In ``ring_step_phase_lock_no_switch``
chip 2 times out window w - 1 and at once offers its own frame of w to chip 0.
Chip 0 still has w - 1 open and its slot 2 holds chip 2's frame of w - 1, so
the header waits. Chip 1's frame of w - 1 then reaches chip 2 and queues behind
that header, and it is the frame that chip 0 misses. Chip 0 times out w - 1,
and the same happens in every window. No held frame is newer than the
receiver's window, so catching up does not act. Fixed by the switch (section
Forwarding and order): chip 2 withdraws its own frame of w and sends chip 1's
frame of w - 1 first, and at most 1 window per chip closes without a set. A
first fix that made a refused header of a newer window count for catching up
also broke the lock, but it closed windows that the top-level testbench expects
to wait for their timeout. A switch that presents the new header at the next
presentation, with no idle one between, fails in ``ring_receive`` within 15
steps with a header taken under a decision made for another header.

**12. Half the number range.** With a distance of exactly half the range taken
as older from both sides, two chips half the range apart never catch up
(``ring_step_half_range`` fails). Fixed by deciding far frames by chip number
(Finding 13).

**13. Own frame held after catching up half the range.** Under a rule that
decided only a frame exactly half the range away by chip number, and freed the
own slot only once older, ``ring_step_half_range_restart_old`` and
``ring_step_any_time_old`` fail. Chip 2 holds its own frame of window 7,
offered to chip 0, which is not running. Chip 1 numbers from 0, and its frame
of window 0 reaches chip 2 as an older frame, so chip 2 switches to it. Chip 2
times out window 7, after which chip 1's frame is exactly half the range away
and newer. Chip 2 advances to window 0, where its own frame of window 7 is
newer in turn, so it advances to window 7 with that frame still held. Its own
slot is then held at its current window number with no window open. Once the
frame is forwarded the slot never becomes older, so no own frame is written and
nothing times out, and chips 0 and 1 time out every window. In the block this
lasts until the other chips' numbers pass the held one, about 32,767 windows.

Freeing the own slot once forwarded with no window open, and not counting it
for catching up, removes that state, but chips about half the range apart then
chase each other (``ring_step_half_range_restart_tie_only``). A chip that has
caught up by almost half the range receives frames of the count that it left,
which are now less than half the range ahead of it, and catches up again, and
every chip times out every window. Fixed by taking every far frame (a quarter
of the range or more away either way) as newer only from a lower chip number.
A chip that has caught up by less than a quarter then takes the count that it
left as older, and chips farther apart settle on the count of the lowest chip
number among them. ``ring_step_any_time_own_until_older`` shows that the own
slot's release is still needed with that rule. With both, ``ring_step_any_time``
passes with at most 6 windows per chip closed without a set, and
``ring_step_half_range_restart`` with at most 4.

Far frames are ranked by chip number whichever way they lie, so a frame of a
lower chip left from a count that it has left (its own frame held while it
caught up, or a frame from before a restart) is newer at a higher chip far
from it. That chip catches up to the old count and then back to the lower
chip's new one, up to a whole turn of the range in all, while the other chips
time out windows. The lowest chip number moves only to frames less than a
quarter of the range ahead, so such frames run out and the ring settles, and
no model shows a state that stays out of step. The old own frame can also
reach the next chips after its chip has caught up round to the same number, so
a set there can hold a position integrated before that catching up. Neither
effect is in the models' step time, which has catching up take no time.

Decisions
---------

The rules in the specification left the following open, and the models fix
them as stated above:

* the receiver looks at a header before taking it, and claims the slot when it
  takes it;
* a slot's closed state comes from comparing window numbers, not from a flag;
* the first frame after a reset must be complete and pass the checks before the
  chip takes its window number from it;
* frames of windows numbered again after a restart at 0 are not errors;
* ties in the transmitter's order go to the lowest chip number;
* the one-cycle ready and the present-again-or-idle rule of the link;
* the transmitter's timeout also ends a frame whose receiver is in reset, and
  the receiver abandons a frame that stops;
* a frame more than one window ahead is excluded by the timeout setting on a
  ring in step, and makes its receiver catch up otherwise;
* a window closed by catching up counts as timed out, and a window passed with
  no own frame written is not counted;
* the own slot does not count for catching up, and it frees once forwarded
  while no window is open;
* frames a quarter of the range or more away either way are ranked by chip
  number, so that of two chips that far apart exactly one catches up;
* the transmit order and the switch rank windows by their serial distance,
  with far windows by chip number, 15 or more ahead and 16 or more behind
  ranked equal;
* a withdrawn frame starts its transmitter timeout again when it is presented
  again, and when the switch and the discard fall on the same presentation the
  frame is discarded.

The models take the window numbered one after the received one, as decided.
They pass as well when it takes the received number itself, since they have no
notion of time. The choice rests on the first own window after a reset taking
about one window period to integrate.

What the models leave out
-------------------------

* Chip counts other than three. ``ring_frames`` and ``ring_receive`` have two
  windows per chip, and ``ring_step`` 16 window numbers, so the 16-bit
  comparison is covered only as its form at 16.
* One reset per run, and in ``ring_receive`` only of the modelled chip and at
  most one bad frame.
* Time, in ``ring_frames`` and ``ring_receive``. Their timeouts are events that
  may fire whenever their condition holds. ``ring_step`` has time, but one
  ``TIMEOUT`` and one window period only, a frame takes one step a hop, and a
  late start stands in for a core reset or a cleared ``link_enable``
  (``RESTARTS`` is 0 in every run). Catching up takes no time there, while
  the block takes 4 or 5 cycles a window. Its runs with chips starting at any
  step within a spread, not part of ``make`` but ``ring_step_spread``, recover
  within 1 window closed without a set per chip for starts up to 16 steps
  apart. With 64 window numbers they recover within 4 for starts up to 128
  steps apart, and need 6 at any start times. With 16 numbers, starts 64 steps
  apart already reach far distances and need 6.
* Frame length. ``ring_frames`` moves a frame as one message. ``ring_receive``
  uses two bin words, and a bin word read as a header decodes to a fixed source
  for each word.
* Chips 0 and 2 in ``ring_receive``, which follow only the link rules and the
  oldest-first order.
* Positions, trims and rejection, ``link_enable``, and the indirect read of the
  peer window macros.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - run
     - case
     - from
   * - ``+test=ring8``
     - Length 64, 48 lags, windows offset by 0.9 window, ``TIMEOUT`` 32,768.
       A chip whose own frame of window w + 1 is ready while it holds peer
       frames of window w sends those first. Every chip solves every window,
       with no timeout and no dropped frame.
     - Finding 1, timeout setting
   * - ``+test=ring8``
     - Length 64, every bench peer presents its next frame as soon as the slot
       can be free. Each solved set is compared with the reference positions of
       its window.
     - Finding 8
   * - ``+test=ring3``
     - Chip 1 enters core reset while it sends a frame to chip 2 and stays in
       reset for three windows. Chip 2 counts the cut frame once, no slot stays
       claimed, and chip 1's frames are solved again from the second window
       after the release.
     - Finding 3
   * - ``+test=frames``
     - ``TIMEOUT`` is set so that window w closes at the DUT before a bench
       peer's frame of w arrives. The frame is forwarded with its header and
       length intact, not counted as dropped, and the peer's frame of w + 1 is
       taken and solved.
     - Finding 2
   * - ``+test=frames``
     - A peer frame of window w is sent so that its last word reaches the pin
       register in the cycle in which w times out, repeated with ``TIMEOUT``
       over eight consecutive values around that cycle. In every run the slot
       frees after forwarding and window w + 1 solves.
     - Finding 5
   * - ``+test=frames``
     - A bench peer restarts, receives no header and numbers from 0 while the
       DUT is at a higher window. Its frames are forwarded and freed, not
       solved and not counted.
     - Finding 6
   * - ``+test=frames``
     - The bench peer withdraws a header in the presentation in which
       ``peer_rx_ready`` is high, and presents in its next presentation a header
       whose slot is held. That header is not taken until its slot is free. A
       monitor on the DUT's transmit port checks that a header not taken is
       followed in the next presentation by the same header or by
       ``peer_tx_valid`` low.
     - Finding 7
   * - ring unit bench, ``+case=reset``
     - Three engines, length 64 at 48 lags, ``TIMEOUT`` 8,128. The ring solves
       to window 40, chip 0 is held in core reset, chip 1 is reset, configured
       and enabled alone and numbers three windows by timeouts, then chip 0
       returns. Each chip closes at most 2 windows without a set from the last
       start, then all chips solve the same 11 windows in a row with the trims
       of the known peaks, and every frame taken on a link ends 256 cycles
       after its header.
     - Findings 9 and 11
   * - ring unit bench, ``+case=link``
     - The same with chip 0's ``link_enable`` cleared instead of its reset.
     - Finding 9
   * - ring unit bench, ``+case=staggered``
     - Five engines, ``TIMEOUT`` 11,272, correlators and links enabled 22,120
       cycles apart. The same checks.
     - Findings 10 and 11
   * - slot table unit bench
     - Catching up with and without an open window, no early close of a
       complete set, the tie at half the range from a lower and a higher chip
       number, and the switch's request and return to pending. Far frames at
       the edges of the far span (16,383, 16,384, 49,152 and 49,153 windows
       ahead) from a lower and a higher chip number. The own frame held under
       way while a far frame of the lower chip makes the chip catch up by
       32,769 windows, and while two far catch-ups carry the number round to
       the own frame's window or 1,000 windows short of it: the window closes
       at once, the own slot frees in the cycle after the frame is forwarded,
       and the next own frame takes the chip's number.
     - Findings 9, 11, 12 and 13
   * - sender unit bench
     - A refused header with an older frame pending is followed by an idle
       presentation and a new header; a frame whose header was taken is
       completed; the discard wins over the switch. Every word follows a taken
       word by two cycles.
     - Finding 11
