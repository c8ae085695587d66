=========================
Ventnor-ILA specification
=========================

Ventnor-ILA brings the sample streams of up to eight waveform generator chips
into phase. Each chip carries one block. The trim path delays the chip's
output, 8 samples of 16 bits per core cycle, by an integer and a fractional
trim. The correlator measures where the chip's own output appears in an
observation that all chips share, and the statistics engine exchanges that
measurement with the other chips over a ring of peer links and computes the
trim that aligns every chip with the latest one.

The block is one level, ``ventnor_ila``, hardened flat on ASAP7. Releases 1.0
to 1.2 run the core clock at 1.4 GHz (714 ps). The 1.6 GHz grade (625 ps,
level ``ventnor_ila_1600``) is the same RTL, closed again at the faster clock
(section Speed grade of 1.6 GHz). The block is estimated at 65,000 synthesized
cells and 80,000 placed instances with 32 SRAM macros. A partition boundary
would cost insertion delay and port budget on a clock of 625 to 714 ps, so
none is planned. What the ports and registers
show is specified in *Ventnor-ILA interface*, and the slot and ordering rules
of the ring in *Peer ring protocol*.

Figures marked *estimate* rest on the typical-only macro models, on the
macro power figures of the requirements or on trial numbers that synthesis
and placement will replace.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 40

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 625 ps (1.6 GHz); 714 ps (1.4 GHz) in release 1.2
     - trim path, history, correlator, statistics engine, register file and
       the core half of the bridge
   * - reg_clk
     - 5.0 ns (200 MHz)
     - register port and the reg_clk half of the bridge

The clocks are asynchronous to each other. No clock is divided or generated
inside the block. The core clock is the DAC rate over eight, so one core cycle
carries one cycle-word of 8 samples and the trim path moves 12.8 GS/s
(11.2 GS/s in release 1.2).

Each domain has an active-low reset pin (``core_rst_n``, ``reg_rst_n``),
synchronized by two flops of its own clock in ``ila_reset_sync``. ASAP7 scan
flops have no asynchronous reset, so every flop in a domain takes a
synchronous, active-high reset from that synchronizer. In scan mode the pin
drives the reset directly, so that the tester controls it. A reset of one
domain leaves the other running. The outcome at each port is given in
*Ventnor-ILA interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 30

   * - Mode
     - Name
     - Clocks
     - Held in the sign-off modes
   * - functional
     - func
     - 625 ps and 5.0 ns
     - scan_en = 0, scan_mode = 0
   * - scan shift
     - shift
     - 10 ns on both
     - scan_en = 1, scan_mode = 1

The flow's own constraints leave scan_en and scan_mode free. A clock gate
whose test enable is held at 1 passes no clock edge in the timer, so with the
pins held, chain links between gated branches would never be timed or
repaired. Only the sign-off modes hold them by case analysis.


Crossings
---------

The only functional crossings are inside the register bridge and at the two
reset synchronizers. The request and acknowledge levels cross through
two-flop synchronizers (``ila_sync``). Address, write data and read data
cross as held buses qualified by the synchronized level. The sending half
holds them from before it raises its level until the level has been seen to
fall, which gives at least two cycles of the receiving clock of settling. The
paths into the first synchronizer stage and the held buses are bounded by a
maximum delay of one core period (625 ps) and are not timed as single-cycle
paths. No other path between the clocks exists, and no path is declared false.


Trim path
=========

The trim path (``ila_trim_path``) delays the output by an integer trim D of
0 to 4,095 samples and a fraction f of 0 to 255, in units of 1/256 sample.
Each output sample is the 2-tap interpolation of the input samples
72 + D and 73 + D samples earlier, where 72 samples are the 9 cycles of
latency at zero trim. The exact arithmetic and the update rule are in
*Ventnor-ILA interface*, sections Trim path and Trim update.

Alignment buffer
----------------

The buffer holds 512 cycle-words of 128 bits (4,096 samples) in eight 128x64
1R1W macros used as four pairs. A pair stores one cycle-word per address, and
cycle-word w goes to pair w mod 4 at address (w div 4) mod 128. An output
cycle needs 9 consecutive samples (8 plus the earlier tap), which always lie
in two consecutive cycle-words held by different pairs, so each macro does at
most one read and one write per cycle.

**Reach.** For the output word of cycle t and sample k, the newer tap is
input sample 8t + k - 72 - D. At D = 0 and k = 7 this lies in input word
t - 9. At D = 4,095 and k = 0 the earlier tap is sample 8(t - 9) - 4,096, the
first sample of word t - 9 - 512. One output cycle can therefore reach 513
cycle-words, one more than the macros hold. Written in the usual way, word n
would replace word n - 512 at the edge where trims of 4,088 to 4,095 read it,
and a 1R1W macro returns undefined data for a read of the address written at
the same edge.

Each cycle-word is therefore written one cycle late, from a second write
register. At the edge where the words of an output cycle are read, the macros
write the word before the newest one, into the slot of the word 513 back,
which no trim reaches. The two newest words are taken from the two write
registers and the other 511 from the macros. The macro wrapper asserts that
no read meets a write of the same address.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 60

   * - Stage
     - Work
   * - 1
     - input register at the west edge, strobe register
   * - 2
     - first write register and bypass, read addresses registered
   * - 3
     - macro read (218 ps typical, 240 ps with the 10% derating, estimate),
       second write register writes the macros
   * - 4
     - read data register, bypass select
   * - 5
     - rotate, selecting 9 of the 16 samples read by D mod 8
   * - 6
     - interpolator products (256 - f) x and f x_prev as one carry-save tree
   * - 7
     - carry-propagate add and rounding, history tap
   * - 8
     - transport register
   * - 9
     - output register at the east edge

The zero-trim latency is 9 cycles against the limit of 11, a margin of 2
cycles. It depends on no parameter and no register, so it is the same in
every build. The interpolator was split over stages 6 and 7 because a
subtract, an 8-row product and a 25-bit add in one stage take about 850 ps at
the slow corner, against 605 ps of period left after the setup uncertainty
(694 ps in release 1.2).
The weights (256 - f) and f sum to 256, so an interpolated sample lies
between its two input samples and fits 16 bits without saturation.

A trim taken at a strobe travels with the cycle-word that came with the
strobe, so that word and every later one use the new integer and fraction
together. Until the buffer has been written once in full after reset,
``out_data`` is zero, because the macros power up with unknown contents.


Reference history
=================

The history (``ila_history``) quantizes each trimmed output sample at stage 7
to ternary (+1 above the threshold T, -1 below -T, 0 otherwise), so a cycle
gives 16 bits. Four cycles form one 64-bit word, and eight 128x64 macros hold
4,096 cycles (32,768 samples) as a circular buffer. The history taps the
trimmed output, so a measured position does not depend on the trim in force.
History counts as valid only from the first cycle in which ``out_data``
carries samples, so that no window correlates against the zeros that precede
it.

.. list-table::
   :header-rows: 1
   :widths: 8 60

   * - Stage
     - Work
   * - H1
     - ternary quantizer on the stage 7 word
   * - H2
     - packing register, four cycles to a word
   * - H3
     - write register, macro write
   * - R1
     - read address from ref_lag and the port cycle
   * - R2
     - macro read
   * - R3
     - read data register, bypass of the write registers
   * - R4
     - rotate to sample alignment, ref_window register

The reference reader turns a lag into a 15-sample window in REF_LATENCY = 4
cycles (R1 to R4).

**Reach.** The deepest lag of any window is 31,680 + 1,064 - 1 = 32,743
samples (the largest lag base and the largest span of passes, at LAGS 56),
and the reference window reaches 7 samples beyond it, into the own-output
cycle t - 4,094 for the observation word of port cycle t. That window is read
around cycle t + 5, when the history has already quantized the output of
cycle t + 5, so about 4,100 cycles of history are live against the 4,096 that
the macros hold. The history therefore writes a group of four cycles into the
macros only once the group it replaces lies beyond the deepest lag of any
window, and the reader takes the newer cycles from the write registers. The
macros themselves have no spare capacity.


Correlator
==========

The correlator (``ila_correlator``) sums the observation, 8 samples of 12 bits
per cycle, against the history at LAGS parallel lags. LAGS is the sizing
parameter, 48 as planned, and 16 to 64 in steps of 8 are accepted once trial
synthesis gives the area. A lag's term for one observation word is the sum
over its 8 samples of obs times ref, a select and a conditional inversion for
a ternary reference, with the carry-in of the negation folded into the adder
tree.

Systolic array
--------------

The array is LAGS/8 tiles of 8 lags, stacked so that no wire spans it. The
observation is registered at the pins and reaches tile 0 in OBS_DELAY = 8
cycles. It then advances one tile a cycle, and the reference window advances
one tile every two cycles. Tile g in cycle c thus holds observation word
c - g and the reference that tile 0 held in cycle c - 2g, which is the
reference of that word at a lag 8g larger. Tile g holds the lags
pass base + 8g to pass base + 8g + 7.

.. list-table::
   :header-rows: 1
   :widths: 8 60

   * - Stage
     - Work
   * - O1
     - observation register at the south pins
   * - O2 to O8
     - transport to tile 0, with the pass flags
   * - T1
     - 8 ternary products per lag, carry-save compression, registered in
       carry-save form
   * - T2
     - 40-bit add into the accumulator, or load at a pass start, and at a
       pass end the sum moves to the dump register
   * - W1
     - head of the four dump chains
   * - W2
     - arithmetic shift by SCALE (0 to 8)
   * - W3
     - saturation to 32 bits, four bins written to the bank

Passes and their boundaries
---------------------------

A window is 1,024 bins, bin b being lag B + b for the lag base B. A pass
covers LAGS consecutive bins, so a window takes P = ceil(1024 / LAGS)
passes. The surplus lags of the last pass are computed and dropped.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14

   * - LAGS
     - P
     - P x LAGS
     - dropped lags
   * - 16
     - 64
     - 1,024
     - 0
   * - 24
     - 43
     - 1,032
     - 8
   * - 32
     - 32
     - 1,024
     - 0
   * - 40
     - 26
     - 1,040
     - 16
   * - 48
     - 22
     - 1,056
     - 32
   * - 56
     - 19
     - 1,064
     - 40
   * - 64
     - 16
     - 1,024
     - 0

Every lag of a pass sums the same observation words, the next INT_LENGTH
words with ``obs_valid`` high. The start and end of each pass are flags on the
observation word, and they travel with it through the array, so a tile starts
and ends its pass on the same words as tile 0, g cycles later. The reference
is switched to the next pass's lag base LAGS/8 cycles before the first word
of that pass reaches tile 0. Tile g sees the new reference 2g cycles after
tile 0 and the first word g cycles after it, and g is at most LAGS/8 - 1, so
every tile has the new reference before the first word arrives. The words that
reach tile 0 in those LAGS/8 cycles are summed by no lag. A word with
``obs_valid`` low adds nothing and does not count, while the reference keeps
advancing with the port cycle, so gaps in ``obs_valid`` change no bin.

The switch costs LAGS/8 cycles a pass. At LAGS 48 a window with
``obs_valid`` always high takes 22 x (INT_LENGTH + 6) cycles, 22,660 at the
reset length of 1,024 (14.2 us at 625 ps) and 1,540 at the minimum of 64.

Accumulator width
-----------------

An observation sample is at most 2,048 in magnitude and a reference sample is
-1, 0 or +1, so one lag's term for a word is at most 8 x 2,048 = 2^14 in
magnitude. INT_LENGTH is 24 bits, so a pass sums fewer than 2^24 words and
a sum stays below 2^14 x 2^24 = 2^38 in magnitude. That needs 39 bits with
the sign. The accumulator has 40 bits, one more than needed, so it cannot
wrap at any length. A bin is the sum shifted right by SCALE and saturated to
32 bits. At SCALE 8 a bin cannot saturate
(2^38 / 2^8 = 2^30), and at smaller scales long integrations can.

Dump and minimum integration length
-----------------------------------

At a pass end each lag moves its sum into a dump register. Four dump chains,
each taking two lags of every tile, carry the sums to the bin writer, which
writes four bins a cycle, one into each macro of the bank. A chain holds
LAGS/4 sums. It starts when the pass end has reached the last tile,
LAGS/8 - 1 cycles after tile 0, and W1 to W3 add 3 cycles, so the dump of a
pass is finished at most 3 x LAGS/8 + 2 cycles after tile 0's pass end
(26 at LAGS 64, 20 at 48).

The next pass end reaches tile 0 no sooner than LAGS/8 + INT_LENGTH cycles
later. INT_LENGTH has a floor of 64 (a smaller write stores 64), so the dump
registers are free at least 72 - 26 = 46 cycles before they are needed at
LAGS 64, and more at smaller LAGS. The floor also keeps a window of 64 short
passes well above the time the statistics engine needs for a bank (below).

Bin tables and window start
---------------------------

The bin tables are two banks of 1,024 bins in eight 256x32 macros. Bank k is
macros 4k to 4k + 3, and bin i lies in macro 4k + (i mod 4) at word i div 4.
Windows use the banks in turn from reset (0, 1, 0, 1, ...). A window starts
when CONTROL.corr_enable is high, the next bank is released, and valid
history covers the deepest lag of the window:

    8 x hist_cycles >= B + P x LAGS + 16

hist_cycles counts the cycles written with valid history, saturating at
4,096. At saturation the condition allows B + P x LAGS up to 32,752, so at
the largest span of 1,064 (LAGS 56) the lag base may reach 31,688. LAG_BASE
stores at most 31,680, the next multiple of 64 below, so that every build
takes the same limit.

The pass control takes the enable, the lag base, INT_LENGTH and SCALE through
two register stages, the second with the history check, so the checked copies
are two cycles older than the registers. The register file therefore gives the pass
control ``window_write``, high in the cycle in which it performs a write to
CONTROL, LAG_BASE, INT_LENGTH or SCALE, and the pass control keeps it for one
more cycle. The checked enable is cleared while either is high, so a window
starts only when nothing has been written to the four registers in the two
cycles before, and the checked copies then equal the registers. A start can
wait two cycles for a write, and never starts from an enable that has already
been cleared or takes a value older than the registers (*Ventnor-ILA
interface*, section Windows). Release 2.1 and earlier started from the copies
alone. The write stage has no reset, because the write strobe is low while the
core domain is in reset.

The enable, the lag base, INT_LENGTH and SCALE hold for the whole window. A
window in progress completes. A window whose bank is not yet released waits,
so windows are paced by the statistics engine and the ring, never overrun.


Statistics engine and ring
==========================

The statistics engine (``ila_stats``) works on a full bank. It finds the
peak, refines it, sends its window to the other chips, and computes the trims
once it holds every chip's window.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40

   * - Step
     - Cycles
     - Work
   * - peak search
     - 256 + 4
     - four bins a cycle through the table read port (2 cycles of latency),
       largest signed bin, lowest index on a tie
   * - refinement
     - about 14
     - reads of the bins beside the peak, n and d in 34 bits, sequential
       divider of 8 iterations
   * - window extraction
     - 256
     - 256 bins from clamp(peak - 128, 0, 768) copied into the own slot of the
       peer windows, one bin a cycle, then the bank is released
   * - transmit and forward
     - 258 a frame
     - one 64-bit word every two cycles
   * - solver
     - about 10
     - largest position of the set, the own trim, the range check

The position is (B + peak) x 256 + delta in units of 1/256 sample, where
delta is the parabolic offset of at most 128 in magnitude. A peak of 0 gives
delta 0, and a peak of 1 or more makes (B + peak) x 256 at least 256, so a
position is never negative. The largest is (31,680 + 1,023) x 256 + 128,
below 2^23, which the 24-bit field holds with a bit to spare. The exact peak,
refinement and position rules are in *Ventnor-ILA interface*, section
Correlation results.

Each chip keeps every chip's window, its own included, in the peer window
macro of that chip number, and every chip's header in a register array of
eight entries, because 256 bins fill the 8,192 bits of a macro.

Links and exchange time
-----------------------

The chips form a ring, chip i transmitting to chip (i + 1) mod count. A
256x32 macro takes one bin a cycle and a link word carries two, so a link
carries one word every two cycles, 64 bits at 800 MHz or 51.2 Gb/s at 625 ps.
A frame of 129 words takes 258 cycles (161 ns).

For every window each link carries the frame of every chip but the one it
leads to, count - 1 frames. At 8 chips that is 7 x 258 = 1,806 cycles
(1.13 us) a window, plus a few cycles of pipeline at each of the seven hops.
At the reset length (22,660 cycles a window at LAGS 48) the ring is busy 8% of
the time. At the minimum length a window takes 1,540 cycles, shorter than the
exchange, so at 8 chips the ring sets the pace. A slot is free only once its
frame has been forwarded and read by the solver, so the receiver waits for
it, the bank stays full, and the correlator waits for the bank. At LAGS 48
an INT_LENGTH of about 80 or more (22 x (80 + 6) = 1,892 cycles) keeps the
correlator ahead of an 8-chip ring.

The slot ownership, the order of transmission and the recovery after a
reset are specified in *Peer ring protocol*.

Trims and their arming
----------------------

Every chip computes the same set from the positions in the headers. A chip's
trim is the largest position of the set minus its own position, so the
latest chip gets zero. The trim in force does not enter the sum, because
the history taps the trimmed output and an applied trim already shows in the
own position. A set that needs 4,096 samples or more is rejected on every chip
alike and sets a status bit. A chip count of 1 gives a trim of zero once the
own window is complete.

A solved set carries the number of its window. It is held, and it becomes the
pending trim only when the host arms that window number in the ARM register
(with CONTROL.trim_source = 1). The armed set is applied at the next
``in_update`` strobe. The host arms and strobes all chips together once every
chip shows the same solved window, so all chips change in the same output
cycle. A chip whose window timed out holds no set of that number and never
shows it as solved, so the host does not strobe for that window and no chip
changes alone.

Timeouts, closed windows and window numbers
-------------------------------------------

A window whose set is not complete TIMEOUT cycles after its own frame was
written into the own slot (for the first window after a reset, when it is
numbered) applies no trim and sets a status bit. A frame that waits at the
transmitter past its timeout is discarded (*Peer ring protocol*, section Link
handshake). A chip held in reset can then stall neither the ring nor the live
trims of the others.

A window is closed once it is solved or timed out. A frame of a closed window
that arrives later, for example from a chip that was in reset, is still
forwarded while its hop count allows, and its slot is freed as soon as it has
been forwarded (at once if its hop count ends there), without waiting for
the solver.

Own windows are numbered from 0. After a reset, a chip numbers its first own
window one after the window number of the first complete header that it
receives (the header of a frame that passes every check), so it joins the
window count of the ring. If no header arrives within TIMEOUT cycles of its
first own frame being ready, it numbers that window 0. With a chip count of 1
it numbers from 0 at once.

Chips whose window numbers differ are brought back into step by two rules of
*Peer ring protocol*. A chip that holds a frame of a newer window than its own
closes its open window as timed out and advances its number until it has
caught up, and its own frame takes that number (section Window numbers). A
frame a quarter of the range or more from a chip's number either way is newer
only from a lower chip number, and the own slot neither counts for catching up
nor stays held once forwarded with no window open (section Slots). A
transmitter whose refused header waits in front of a frame of an older window
withdraws it, leaves the link idle for one presentation and sends the older
frame first (section Forwarding and order). Neither rule acts on a ring in
step. Once every chip runs, the chips come back into step at any distance
between their window numbers. Each chip closes at most four windows without a
set when the chips start within eight TIMEOUT periods of one another and their
numbers are less than a quarter of the range apart, and at most six otherwise,
so the ring solves every window again within 4 (or 6) x (TIMEOUT + one window
period) of the last start, plus 5 cycles for each window by which a chip
catches up. The own frame written after catching up comes from the oldest full bank, so a
set of the first two windows after it can hold a position integrated before.

Ring models
-----------

The ring's ordering and slot ownership are a main job of the block, so they
are model-checked in Murphi before the engine's RTL, at three chips and two
windows, the smallest size at which frames of two windows meet in one slot. A
third model adds time at three chips, for the window numbering and the
recovery after chips fall out of step.
The ring message model has one rule per message step, treats a message that a
state does not expect as an error, carries the header in the message, and
includes a chip held in reset and the solver's read as a step of its own. The
ring receive pipeline model follows the receiver cycle by cycle with its
slot table and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock, and ``make model`` runs them outside CI.
The protocol that they check is written out in *Peer ring protocol*, which
also lists each counterexample with its trace and the testbench case made
from it, and what the models leave out.

The models pass (ring message model: 3,049,451 states in about 130 s; ring
receive pipeline model: 300,404 states in 45 s; the timed model's eight
configurations within 20 s each; 4 threads). Their counterexamples fixed these
rules of the specification:

* The transmitter sends the oldest window first, and its own next frame only
  after every frame of the current window that it holds, or the ring
  deadlocks without any fault.
* A frame of a window that is already closed is freed once forwarded, or its
  slot is never freed.
* A receiver abandons a frame after TIMEOUT cycles with no word, or a frame
  cut by the sender's reset holds it forever.
* A held and forwarded slot is free once its window is older than the
  solver's current window, with no separate read flag, because a timeout in
  the cycle of a frame's last word left a flagged slot held forever.
* The receiver raises ready for one cycle at a time, and a header that was not
  taken is presented again or the link stays idle, so that no header is taken
  under a decision made for another.
* TIMEOUT must exceed one window period plus (count - 1)^2 x 258 cycles, or a
  frame can arrive two windows ahead of its receiver.
* A chip that holds a frame of a newer window catches up, or a chip restarted
  alone and chips enabled in turn stay apart and time out every window.
* A transmitter withdraws a refused header when a frame of an older window is
  pending, or a late start can lock two chips into timing out every window.
* A frame a quarter of the number range or more away either way is newer only
  from a lower chip number, or chips about half the range apart chase each
  other's counts and never settle.
* The own slot frees once forwarded while no window is open and does not count
  for catching up, or a chip that has caught up round the range to its own
  held frame's number writes no own frame again.

The models leave out chip counts other than three, window numbers beyond 16
(64 in one run of the timed model), and more than one reset in a run. The untimed models fire a timeout whenever
its condition holds. The timed model has one TIMEOUT, one window period and a
step per hop, and proves both recovery bounds, the second for chips started at any times.
The receive model uses frames of a header and two bin words.


Register port
=============

The register port is a four-phase request and acknowledge on reg_clk
(``ila_reg_bridge``), serving the register file in the core domain
(``ila_regs``). The reg_clk half raises a request level, the core half
performs the access once and raises an acknowledge level, and the reg_clk half
then raises ``reg_ack``, holds ``reg_rdata`` and drops its request level at
once. ``reg_ack`` falls only after ``reg_req`` has fallen and the core
acknowledge is low again.

Each half is reset by its own domain only. Once ``reg_ack`` is high, a
core-domain reset leaves ``reg_ack`` and ``reg_rdata`` as they are until
``reg_req`` falls, and the access is not repeated. A request that is not yet
acknowledged waits through a core-domain reset and is served after it. A
register-domain reset clears the reg_clk half, and the core half sees the
request level fall and completes on its own.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Stage
     - Work
   * - reg_clk 1
     - pin registers for reg_req, reg_we, reg_addr, reg_wdata
   * - reg_clk 2
     - request level raised, address and data held
   * - core 1, 2
     - request level synchronizer
   * - core 3
     - access performed, read data held, acknowledge level raised
   * - reg_clk 3, 4
     - acknowledge level synchronizer
   * - reg_clk 5
     - reg_ack and reg_rdata registers, request level dropped

Reads of the bin tables and peer windows are indirect, through TABLE_ADDR and
TABLE_DATA. A single-port macro serves such a read only in a cycle in which
no engine uses it (the bin writer, the peak search and extraction, the
receiver, the transmitter), and the read waits until then.

The register file counts dropped frames and timed-out windows in two 16-bit
saturating counters (COUNTERS). From release 1.2 a write to COUNTERS clears
either field, selected by data bits 0 and 16. The clear is decoded from the
same ``write`` strobe as every other register write, and the counter's next
state is, in order of priority, the reset, the clear, the increment and the
held value. A cleared field loads its own event of that cycle (0 or 1), so an
event that meets the clear is counted after it. The clear needs no new
register, and the read multiplexer is unchanged apart from the ID constant.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 6 20 12 36

   * - Use
     - Count
     - Macro
     - Size (um)
     - Organization
   * - alignment buffer
     - 8
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - 4 pairs, one 128-bit cycle-word per pair and address, 512 words
   * - reference history
     - 8
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - 4 cycles of 16 ternary bits per word, 4,096 cycles
   * - bin tables
     - 8
     - fakeram7_256x32 (1RW)
     - 8.36 x 42.0
     - 2 banks of 1,024 bins, 4 bins a cycle
   * - peer windows
     - 8
     - fakeram7_256x32 (1RW)
     - 8.36 x 42.0
     - one 256-bin window per chip number

The 1R1W macros tie both clocks to core_clk and their write mask high. The kit
ships no usable simulation model of fakeregfile_128x64, so the project writes
its own. All macros have only a typical timing view (218 ps clock to output),
which is derated by 10%, so every macro path margin is an estimate. Their pins
lie on the left edge in M4, and they obstruct M1 to M4 only, so signals cross
them on M5 to M7. The macros are the only cells named in the RTL apart from
the clock gate, each behind its wrapper.

Every macro clock pin has a clock gate of its own in the wrapper: the read
and write clocks of a 128x64 register file, and the clock of a 256x32 macro.
Its enable is the port enable that the macro samples at the same edge (read
enable, write enable, or chip enable), and its test enable is scan_en. The
gate's latch holds the enable through the high phase, so a gated clock has a
rising edge exactly at the edges where the macro would see its enable high,
and the macro's own enable pins stay connected. No access moves, is lost or is
added: the bin writer's four-bin writes, the peak search's, window
extraction's and indirect reads through the table port, the alignment
buffer's late write, the history's group write and the peer windows' frame
and indirect accesses keep their cycles. Read data is held between enabled reads as before, since the
macro sees no edge at all in place of an edge with its enable low.


Floorplan
=========

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 20

   * - Item
     - Area (um2)
   * - 16 macros 128x64, 280.9 each
     - 4,494
   * - 16 macros 256x32, 351.1 each
     - 5,618
   * - standard cells (estimate)
     - about 10,000
   * - core at 56% starting utilization (estimate)
     - 36,000 to 42,000

The cell area is an estimate of about 12,000 flops, most of them scan flops
of about 0.38 um2 (4,600 um2), and 53,000 other cells of about 0.1 um2. The
correlator holds about two thirds of the flops at LAGS 48, 114 a lag for the
carry-save sum, the accumulator and the dump register. One site of padding on
each side of every cell with five or more signal pins adds about 0.03 um2 a
padded cell to the placement density. Utilization is the cell, tap and macro
area over the core area after global placement. The low end of the range is
the 56% target, and the high end leaves room for the macro channels.

The core is about 200 um square (estimate). The outline is fixed at RTL
freeze from the trial synthesis, as a rectangle of at most 1.2:1.

The RTL is frozen at LAGS 48. The frozen netlist has 62,232 synthesized cells
(13,763 registers), and its outline is fixed at a die of 209.844 x 187.380 um
(39,321 um2, 1.12:1) with a core of 205.524 x 183.060 um inside a 2.16 um
margin, which gives 56% utilization after global placement. Release 3.0 lays
the same netlist out in a die of 203.904 x 171.180 um (section Release 3.0
floorplan). After the freeze
an RTL change needs a reason from a report, a review or a failing test,
given with the change. A row of 16
macros takes 134 um of width plus its channels, which sets the lower bound on
the width.

Regions
-------

The data flow sets the regions. The trim path runs along the south of the
die from west to east, with the buffer macros near the west inputs and the
history macros near the east end, where the output is quantized. The
observation enters on the south edge, is registered at the pins and feeds
tile 0 just north of the trim band. The correlator tiles are stacked from
south to north across the middle, so that the systolic links are short and
the dump chains of the last tile end at the bin tables. The bin tables and
the peer window macros lie along the north, with the statistics engine
between them and the north edge, the link registers at the peer pins and the
bridge at the register pins.

Macros are placed upright (R0 or MY) in pairs whose pin edges face a shared
channel, or face the logic they serve. Channels are sized from the pin counts
(about 210 pins on a 128x64 macro, 75 on a 256x32) with room for the hold
buffers that the macro inputs need. Pins on the west and east edges use M4,
and those on the north and south edges M5. Every macro and pin position is
computed by a script that finds the objects by query.


Clock tree
==========

The core clock enters at the middle of the south edge and drives an H-tree
from the centre of the die on M6 and M7, with the tree builder clustering the
leaves at its 16 taps. Each macro has a clock buffer of its own beside its
clock gates, fed from the branch net of the nearest tap. The targets at the slow
corner are an insertion delay of at most 380 ps and a skew of at most 60 ps
over every register and macro clock pin, which balance the block with the
datapath and serializer trees beside it. Port budgets count from the mean
clock arrival at the port registers, so the registers at the pins are kept
within the sign-off window of that mean.

Eleven register-group clock gates (``ila_clock_gate``, test enable on
scan_en) sit one to a correlator tile and one each for the statistics
engine, the register file, the bin writer, the frame sender and the slot
registers, each at the centre of its registers and fed from the root's net
(section Release 2.3 layout). The other 48 gates are the memory clock gates below. Every branch, the
taps, the gates and the macro buffers, is balanced after the tree is built by
delay cells ahead of the branches that arrive early.

Memory clock gates
------------------

The 48 memory clock gates stand beside their macros' clock pins, one for each
pin. The two gates of a register file share one buffer, and a 256x32 macro's
gate has a buffer of its own, fed from the branch net of the nearest tap like
a tap. A gate drives nothing but its 25 fF macro pin, which the wrapper's
ICGx1 did in 186 ps with a slew of 286 ps at the slow corner, so the flow
sizes the memory gates to ICGx4 (SLVT), which takes 43 to 48 ps. The register
files' enables come straight from registers (the trim control's pair selects,
the history's write select and its reader's read selects). The 256x32 macros'
enables are combinational: a bin table's is its bank's write or an
acknowledged table read, and a peer window's is a frame access or a granted
indirect read. Every enable is set up to the gate's clock pin, which the
gate's own delay puts 33 to 43 ps ahead of the old check at the macro pin.

The macros keep their 20 ps advance over the registers. A macro then sits two
stages below its branch net (buffer and gate) where a register sits three
(tap and two levels of tree). Before balancing a macro pin arrives about 40 ps
before its target (the latest register branch less the advance), so most
macro branches take one delay cell and a few take two. Insertion delay and
skew count the registers' and the macros' clock pins, not the gates' clock
pins, which lie 60 to 70 ps ahead of the latest register branch by design.

Release 1.0 had 126 balancing delay cells: 90 on the 32 macro buffers, 29 on
taps and 7 on clock gates. The macro buffers then hung straight on the branch
net with the macro pins below them, one stage against the registers' three,
and each needed about three delay cells. Inside the gates the macros sit one
stage deeper and need one each. Feeding the macro buffers from the taps'
outputs instead was tried, with LVT gates, and put them 20 to 60 ps after
the latest register branch, because a tap's own delay cells then delay its
macros too. The delay cells on taps and register-group gates have their cause
in the gated branches, whose registers sit two levels below a gate at a
first-level branch point, and they are not changed here.

Register-group gates
--------------------

The workload's activity (below) shows which register groups would pay for a
gate of their own. The trim path, the history, the correlator tiles, the pass
control and the link receiver change in 97% to 100% of cycles, so a gate would
save nothing. The tiles, the statistics bank and the register file's
configuration are gated already. The groups left with a low change rate are
the bin writer (520 bits, 4.5% of cycles), the frame sender (488 bits, 8.1%)
and the slot registers (677 bits, 12.4%). At about 2.6 uW a register clocked
every cycle, with its share of the leaf buffers, each such gate would save
1.2 to 1.5 mW, about 1% of the gated block. Each group's enable would first
have to be written as the exact set of cycles in which any of its registers
loads, which the units' RTL does not have today (the writer's capture register
loads every cycle, for instance), and each gate adds a branch two levels deep
that the balancing must match. Release 2.3 adds those three gates (section Release 2.3 layout).

The macros are balanced to 20 ps before the registers. A macro input needs
50 ps of hold in the memory model, against about 20 ps of clock-to-output and
wire from its launching register at the fast corner, so without the offset
each input took two or more hold buffers. The offset costs the inputs 20 ps
of setup and gives it to the read paths. On the routed block the worst macro
input keeps 125 ps of setup at the slow corner (an address of a peer window)
and the worst read path 75 ps. Skew over every clock pin, macros included,
stays under 40 ps.

reg_clk drives a small tree near the north pins for the reg_clk half of the
bridge.


Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 straps, and narrow M6 and M7 straps placed
between the reserved tracks. Its pins are the M7 straps, on which the chip's
grid lands. The core's M5 straps stop at each macro's grid, and the macros are
fed by M5 straps of their own.

The static drop may be at most 3% on each rail. It is judged at the typical
corner (0.70 V) with the activity of the sustained workload run, so VDD and
VSS may each drop 21 mV in all. The chip's grid feeds the block's M7 straps,
so its drop adds to the block's, and the limit is shared between the two: the
block takes 1.5% (10.5 mV) per rail and the chip 1.5%. Sign-off checks the
block against the whole 3%; the block's share is read from its drop in each
run record. The block has no partition below it, so flat timing across a
hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 40 14

   * - Load (estimate)
     - Power (mW)
   * - 16 macros 128x64 at 2.0 mW
     - 32
   * - 16 macros 256x32 at 1.5 mW
     - 24
   * - standard cells and clock tree
     - 45 to 85
   * - total
     - 101 to 141

The cell figure assumes 3 to 6 uW a flop with its share of the clock tree at
1.4 GHz, and about 10 mW for the correlator's adder trees, which switch with
the observation every cycle. At 141 mW the block draws about 200 mA. The
grid was first sized to spend 5 mV of the 21 mV per rail in the M7 and M6
straps and their vias, 6 mV in the M5 straps, and 10 mV in the rails and the
vias down to them, before the limit was shared with the chip. The routed
block's worst drop of 8.9 mV lies within its 10.5 mV share. The macros, about half of the power in narrow columns, are the hot
spots, so the M5 straps are densest over the two macro
rows.

Each macro has M5 straps of its own, 2.16 um apart and placed from its edge,
with a via at every crossing of a strap and one of the macro's M4 supply pins.
The macro grid reaches 1 um beyond the macro on its west and east sides and
not at all above and below it. The register files stand in pairs 0.192 um
apart, one above the other, and a grid that reached above and below each
macro cut the straps of both 0.9 um short of the gap, which left the pins
along it without a via. Every supply pin shape of every macro now has a via.

The sign-off drop at the workload's activity, by macro row (estimates, since
the macros' power is their stated figure):

.. list-table::
   :header-rows: 1
   :widths: 24 14 14

   * - Macro row
     - VDD (mV)
     - VSS (mV)
   * - alignment buffer
     - 8.9
     - 8.0
   * - reference history
     - 7.7
     - 8.5
   * - correlation tables
     - 4.0
     - 3.9
   * - peer windows
     - 4.0
     - 3.5

The register file rows drop most: each register file draws 2.0 mW from
8.36 x 33.6 um (7.1 uW/um2), against 1.5 mW from 8.36 x 42.0 um (4.3 uW/um2)
for a 256x32 macro, and they stand in abutted pairs. The worst, 8.9 mV
(1.27%), is within the block's share of 1.5%.


Workload power
--------------

Power is judged on the sustained workload run, at the typical corner with
extracted parasitics, and includes the stated macro power of the IR-drop
estimate (2.0 mW a register file and 1.5 mW a 256x32 macro, 56 mW in all).
The memory models charge 1.345 pJ on each rising and each falling edge of
every clock pin, whether or not the port is enabled, which is 3.77 mW a pin
at 1.4 GHz. In release 1.0 every memory clock ran every cycle, so the 48
clock pins drew 181 mW of the block's 304 mW.

With the memory clock gates a pin draws 3.77 mW times its port's enable rate
on the workload. The rates come from the workload's activity at the register
files' and macros' enable pins, over the whole run that the power check
simulates (44,502 core cycles). The workload runs chip 1 of a ring of three,
so only peer windows 0 to 2 are used, at 0.035 to 0.069 each. The standard
cells are taken at release 1.0's 63.39 mW, less 0.75 mW on the macro buffers'
nets, which no longer carry the macro pins every cycle, plus 0.34 mW for the 48
gates, and with 5% added for the changed netlist, whose synthesis gave 3.4%
more cells. The table's rows are rounded, and the block figure is their
unrounded sum.

.. list-table::
   :header-rows: 1
   :widths: 26 22 13 13 13

   * - Group
     - Enable rate, mean over the group's pins
     - Release 1.0 (mW)
     - Expected (mW)
     - Of which clock pins
   * - alignment buffer
     - read 0, write 0.250
     - 77.4
     - 24.6
     - 7.5
   * - reference history
     - read 0.176, write 0.031
     - 77.4
     - 23.3
     - 6.2
   * - bin tables
     - 0.037
     - 43.2
     - 14.1
     - 1.1
   * - peer windows
     - 0.020
     - 43.2
     - 13.6
     - 0.6
   * - standard cells and clock tree
     -
     - 63.4
     - 66.1
     -
   * - block
     -
     - 304.5
     - 141.9
     -

The expected block figure is therefore 142 mW, and the workload power goal is
set to it (at most 142 mW), below the 240 mW that release 1.0's margins would
allow. It is an estimate twice over. The macros have only typical views, and
their clock energy does not depend on the enable, so the whole saving rests
on the model. A real memory that gates its own clock inside would already draw
less with its enable low, and would save less from these gates. The alignment buffer is never read on the workload,
because its integer trim there is 2 samples, below one cycle-word, and the
write registers serve every read. At a trim of 8 to 15 samples one pair is
read every cycle (7.5 mW more), and at 16 or more two pairs are (15.1 mW more).
These are the figures of release 1.1 at 1.4 GHz. The grade's goal is derived
in section Speed grade of 1.6 GHz.


Product rules
=============

The product's yield rules are applied by a script to a run-time copy of the
kit under ``build/``, and they only tighten it:

* Every fourth M6 and M7 track is removed and blocked across the block, for
  the chip's routing over it.
* Every cell with five or more signal pins, found from the Liberty and scan
  flops included, gets one site of padding on each side.
* Clock nets, from the root down to the buffers that drive flops and macros,
  route on M6 and M7 only, apart from pin access.

Signals use M1 to M7. A rules report on each routed database counts wires on
reserved tracks, clock trunk segments below M6 and padding violations, and
all three counts must be zero.


Test
====

The block has full scan with 16 chains, 15 on core_clk (scan_in and scan_out
bits 0 to 14) and 1 on reg_clk (bit 15). Chains are stitched by location
after the first global placement, each core chain up one half of a vertical
strip of the die and down the other. Inside a half strip a chain visits one
clock branch (a tap's sixteenth of the core, or a clock gate) after another,
so that a scan link crosses from one branch's tree to another's once a
branch. A link inside a branch sees only the skew between its leaves. No chain
crosses a clock domain or ends on the first stage of a synchronizer. The scan ports stand in the RTL with
``scan_out`` tied low, and the netlist lists them as inserted. With about
12,000 core flops (estimate) a core chain is about 800 flops long, 8 us of
shift at 100 MHz.

Shift runs both clocks at 10 ns with 3.0 ns of external budget on every port.
Hold in shift mode is checked at the fast corner. It depends on the flow
leaving scan_en and scan_mode free (section Clocks, resets and modes), since
links between gated branches are otherwise never repaired.


Speed grade of 1.6 GHz
======================

The 1.6 GHz grade serves DACs at 12.8 GS/s, so its core clock is 625 ps, the
DAC rate over eight. At its ports it differs from release 1.2 in the ID and
the window start, and is otherwise release 1.2 cycle for cycle: the function,
the ports, the register map, 8 samples a cycle, the zero-trim latency of 9
cycles, the cycle in which a new trim takes effect after the strobe, and the
outline, pin sides and pin order. The port budgets stay the same in
picoseconds, reg_clk and scan shift keep their clocks, the scan ports take
half a core period in func (312.5 ps), and every crossing and asynchronous
input is bounded by one core period. Release 1.2 stays the 1.4 GHz part.

Budgets
-------

A path between two core registers has 625 ps less 20 ps of setup uncertainty
and the capture flop's setup time, about 26 ps for SDFHx1 at the slow corner,
which leaves 579 ps. The 5% late derate then takes its share of the path and
of the clock branches that the launch and capture registers do not share. The
macros are clocked 20 ps ahead of the registers (section Memory clock gates).
The routed figures are sign-off's where it reports the class and the flow's
extraction of the same layout elsewhere (*Release 1.2 at 625 ps, before any
change*, a run record).

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - Class
     - What bounds it
     - Budget
     - Routed slack
   * - macro reads
     - clock to output 218 ps, 240 ps with the 10% derate (estimate), then
       the read multiplexing
     - 579 - 240 + 20 = 359 ps
     - +42.6 ps (history reader)
   * - macro writes
     - setup 50 ps, 55 ps derated (estimate), against a clock 20 ps early
     - 625 - 20 - 55 - 20 = 530 ps
     - more than +60 ps
   * - accumulators
     - the 40-bit add-and-clear: a 20-bit carry-propagate add of the sum and
       the carry-save pair, the select of the incremented upper half and the
       clear, about 17 cells
     - 579 ps
     - +43.6 ps
   * - observation broadcast
     - a tile's product registers drive 8 lags (86 pins), then the ternary
       select and four levels of 3:2 compression
     - 579 ps
     - +48.9 ps
   * - interpolator
     - the carry-save product tree of stage 6
     - 579 ps
     - +48.2 ps
   * - control
     - ring slot timers and compares, counters, pass control
     - 579 ps
     - +44.2 ps (ring slots)
   * - input ports
     - 625 ps less the input delay, 20 ps, the setup time and about 49 ps of
       clock derate and offset, and delay cells for hold at the fast corner
       against a minimum input delay of 0
     - samples 280 ps, strobe 210 ps, observation 170 ps, peer links 140 ps
     - +1.9 ps (peer links), +11.7 ps (observation)
   * - output ports
     - 625 ps less the output delay and 20 ps, then the clock to output and
       the derate
     - samples 335 ps, peer links 215 ps
     - +54.1 ps (peer links)
   * - crossings
     - one core period to the first synchronizer stage and the held buses
     - 625 ps
     - +303 ps

Before any repair, at global placement, the release's RTL missed 625 ps in
five classes: the COUNTERS counters (-49.3 ps), the ring slots' base and
window timer (-41.6 ps), the interpolator's partial sums (-32.0 ps), the pass
length counter (-21.3 ps) and the history's threshold compare (-1.6 ps).
Sizing and threshold voltage close each of them with more than 40 ps in hand
after routing, at an SLVT share of 15.2%, so no internal path calls for a
change of the RTL.

The input ports bind. Each is registered in one flop with nothing but buffers
before it, so no retiming can help them. The budget is counted from the
latest arrival of the mean clock edge, 281 ps at the slow corner, and the
port register is captured by its own branch with the early derate, 232 ps on
the north edge, so the clock takes about 49 ps of the period there, not the
25 ps of the derate alone. Against a minimum input delay of 0 the hold
repair must add delay cells at the fast corner, about 40 ps of path on a peer
link input, and the same cells are about three times slower at the slow
corner. About 20 ps of window is then left on a peer link input to share
between setup and hold, less than one HB1xp67 cell (34 ps at the slow
corner). At 714 ps that window was 89 ps wider. The routed hold repair
therefore keeps 8 ps of setup at the slow corner on the flow's extraction,
and the hold of an end whose window is smaller stops short of its 10 ps
margin. The ports are the class to watch in each layout.

Changes from release 1.2
------------------------

* RTL: no change of logic apart from the window start and the ID (section
  Metal-only ECO of release 2.2), so every other port cycle is release
  1.2's, and the equivalence checks prove the grade's netlists equal to its
  RTL. One comment of the register bridge now gives its reset wait at 625 ps
  (32 cycles, 20 ns, still over three reg_clk periods).
* Constraints: the core clock, the crossing bounds and the scan ports' func
  budgets follow the period.
* Flow: the release's floorplan, macro places, pin order, clock tree scripts
  and repair margins (35 ps of setup at placement and after the tree, 10 ps
  of hold on the routed block), with 8 ps of setup kept by the routed hold
  repair and by the ECO stage's hold repair (section Budgets).
* Registers and cells added: none. Synthesis gives 62,251 cells, 13,763 of
  them registers. The floorplan does not move.

Pass, window and frame lengths are unchanged in cycles and take 12.5% less
time. A window at the reset length (22,660 cycles at LAGS 48) takes 14.2 us
against 16.2 us, a frame of 258 cycles 161 ns, and a link word every two
cycles gives 51.2 Gb/s. TIMEOUT counts core cycles, so its reset value of
1,048,576 cycles is 0.655 ms against 0.749 ms.

Power and clock tree
--------------------

The workload power goal of the grade was set before its first layout from
release 1.2's 141.0 mW scaled by 714 / 625 (161.1 mW), with an allowance of
5 mW for up to 1,000 added registers at 5 uW each with their clock and logic
(166.0 mW). The grade adds none, so the goal was tightened to 161.1 mW. The
scaling also multiplies the 56 mW of stated macro power, which does not
depend on the clock, so the goal holds about 8 mW that no layout can use.
Each memory clock pin draws 4.31 mW at 1.6 GHz times its port's enable rate.
The memory part rests on typical-only models, so the figure is an estimate.
At 161.1 mW the block draws about 230 mA, and the grid's drop at that power
must stay within the block's share of 10.5 mV per rail (section Power grid
and IR drop).

The clock tree is the release's. Its insertion delay does not depend on the
period, and the window for the registers on port paths shrinks to 5% of the
period, 31.2 ps.


Release 2.1 layout
==================

Release 2.1 is a new layout of the grade's RTL at 625 ps, taken into the
chip. Its function, ports, register map, ID (0x1A11_0002), latency, outline,
pin sides, pin order and macro places are release 2.0's. It adds a pool of
spare cells for later changes in metal alone, stands every port register
beside its pin, and times the reset pins in the hand-off constraints.

Port registers
--------------

A port register is the register that an input reaches through buffers and
at most one gate, or the register that drives an output through buffers
alone. Every data port has exactly one, 571 in all. Five of them sit behind
the AND gate of their synchronous reset (``in_update``, ``obs_valid``,
``peer_rx_valid``, ``peer_tx_ready`` and ``reg_req``). The clock pins, the
reset pins and the scan ports have none in this sense. The reset pins enter
synchronizers under a bound of one core period, so their first stages have
no window to protect, and the scan ports run at 10 ns with their chain ends
set by the stitch order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - registers
   * - ``in_data``, ``in_update``
     - west
     - 129
   * - ``out_data``
     - east
     - 128
   * - ``obs_data``, ``obs_valid``
     - south
     - 97
   * - peer links
     - north
     - 134
   * - register port
     - north
     - 83

In release 2.0 the placer put each port register where its logic pulled it.
``ready_pin`` stood 124 um from ``peer_tx_ready``, and its input buffer and
wire took 68 ps at the slow corner (*Setup and hold window of the input
ports at 625 ps*, a run record). Every input keeps its port buffer, an
HB1xp67 of about 32 ps, so the wire took about 36 ps, 0.29 ps a micron. The
output registers stood 111 um from their pins on average, which the output
budgets absorbed.

Every port register is therefore placed at most 12 um from its pin, counted
from the pin's centre to the register's centre along both axes. Within 12 um
the wire costs at most about 4 ps at the slow corner. A script finds the
registers from the pins by query, puts each on the nearest free sites beside
its pin (rows nearest the pin first, nearer pins first), and holds them
there through both global placements. The legalizer then takes them back.
Timing repair may still move a register along its fan-out. In the first
placement of the release it upsized the ``in_update`` register for the
strobe's fan-out and moved it 21 um from its pin, so after each repair
before the clock tree and after the tree's own a register beyond 12 um is
put back beside its pin before legalization.

The wire that the input path loses goes to the register's own fan-out,
which has a whole core period (579 ps after uncertainty and setup) where
the input path has 625 ps less its input delay. ``ready_pin`` now drives the
transmitter's logic 124 um away. The output registers take their data from
the transport register, stage 8 of the trim path, which is there to carry
the word across the die in a cycle of its own. The transport-to-output
stage and the peer link transmit registers are the classes to watch inside
the block.

A shorter input path needs more delay at the fast corner to meet hold
against a minimum input delay of 0, and the hold repair works in whole
delay cells. One HB1xp67 adds about 12 ps of hold at the fast corner and
costs about 32 ps of setup at the slow corner. In the first layout of the
release the routed hold repair therefore stopped with 50 peer link inputs
under 0 ps of hold at sign-off (worst -2.9 ps on ``peer_rx_data[36]``)
although each had 24 to 29 ps of window, because the next cell would have
taken setup under the 8 ps that the repair keeps. Each of those ends is
also clocked 37 ps after the register that the budgets count from, at the
fast corner, so it needs about 48 ps of path for hold.

A last step of the routed hold repair therefore takes every input port end
that is under 8 ps of hold at the fast corner or of setup at the slow
corner, on the flow's own extraction. It tries one more delay cell before
the register (BUFx2, HB1xp67 or HB2xp67, each in the thresholds that the
kit has, the shortest first), and each delay cell of the path in those
masters, and keeps the change that brings the worse of the two slacks
nearest to 8 ps. Sign-off reads these ends up to about 3 ps below the
flow, so 8 ps on the flow keeps the 5 ps of setup at the slow corner and of
hold at the fast corner that every port end must have at sign-off. An end
whose window is under 10 ps cannot have both and is recorded with its
cause. After each sign-off run a script times every data port end on
sign-off's parasitics under the func constraints and fails on an end under
5 ps in either check.

Spare cells
-----------

A pool of spare cells lets a later fix be made in metal alone. The pool is
placed after global placement and stays untouched from then on.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - tied inputs
   * - inverter
     - INVx2_ASAP7_75t_R
     - 6
     - 6
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 4
     - 8
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 2
     - 4
   * - AND-OR
     - AO22x1_ASAP7_75t_R
     - 2
     - 8
   * - XOR
     - XOR2x1_ASAP7_75t_R
     - 1
     - 2
   * - plain flop
     - DFFHQNx1_ASAP7_75t_R
     - 1
     - 1
   * - scan flop
     - SDFHx1_ASAP7_75t_R
     - 1
     - 3
   * - tie high
     - TIEHIx1_ASAP7_75t_R
     - 1
     - 0
   * - tie low
     - TIELOx1_ASAP7_75t_R
     - 4
     - 0

Every spare is a regular-threshold cell, so the pool adds no SLVT cell and
lowers the SLVT share a little. AO22 with one input pair tied serves as
AO21 or AND2, and with an inverter as a multiplexer. The tie-high cell's
output is left open, as a spare constant for a change. The plain flop
serves a register that may stay out of scan, such as a stage of a new
synchronizer, and a change that uses it must list it as a register without
scan. Every other new register is to be a spare scan flop stitched into a
chain.

The clusters stand on a grid of 20 um bins over the core. A bin in which
global placement put at least 40 registers gets one cluster, and one more
for every 400 registers in it, so each unit gets spares in proportion to its
registers and a bin of only buffers or macro edge gets none. The first
cluster of a bin goes to the centre of the bin's registers, the others a
quarter of a bin away from it, and none on a macro. The signed-off layout
of release 2.1 has 82 clusters of 22 cells, 1,804 cells of 179.3 um2, 1.62%
of its 11,104 um2 of standard cells at placement, within the limit of 2%.
Release 2.3 gives each cluster eight inverters in place of six, and five
tie cells in place of four, because its placement left only 57 inverters
within 40 um of the counter registers (below). Its pool is 82 clusters of
25 cells, 2,050 cells of 192.5 um2, 1.70% of 11,314 um2, with 76
inverters within 40 um of the counters. Release 2.4 gives each cluster six
NAND2 in place of four, because the new synthesis's placement left only 33
NAND2 within 40 um of the counters, against 44. That adds 168 cells of
about 14.7 um2, which keeps the pool under 1.9% of the standard cells.

The pool must allow release 1.2's COUNTERS clear to be built again from
spares within 40 um of the counter registers (``dropped_count`` and
``timeout_count`` of the register file). That change added 63 gates and 9
tie cells, rebuilt here from the ECO stage at commit df5792a. Each gate maps
onto the pool's kinds as follows.

.. list-table::
   :header-rows: 1

   * - gate of the change
     - count
     - built from
     - INV
     - NAND2
     - NOR2
     - AO22
   * - INVx1
     - 29
     - an inverter
     - 29
     -
     -
     -
   * - NAND2x1
     - 6
     - a NAND2
     -
     - 6
     -
     -
   * - AND2x2
     - 3
     - NAND2 and inverter
     - 3
     - 3
     -
     -
   * - OR2x2
     - 4
     - NOR2 and inverter
     - 4
     -
     - 4
     -
   * - AO33x2
     - 14
     - AO22 with two AND2 terms
     - 28
     - 28
     -
     - 14
   * - AO32x1
     - 2
     - AO22 with one AND2 term
     - 2
     - 2
     -
     - 2
   * - AO21x1
     - 1
     - AO22 with one input tied high
     -
     -
     -
     - 1
   * - OA21x2
     - 1
     - NOR2 of a NOR2 and an inverter
     - 1
     -
     - 2
     -
   * - AOI21x1
     - 1
     - NOR2 of an AND2 term
     - 1
     - 1
     - 1
     -
   * - AND3x1
     - 1
     - two AND2 terms in a row
     - 2
     - 2
     -
     -
   * - AND4x1
     - 1
     - NOR2 of two NAND2
     -
     - 2
     - 1
     -
   * - total
     - 63
     -
     - 70
     - 44
     - 8
     - 17

The 9 tie cells (5 low, 4 high) come from the pool's tie cells, whose
outputs take further loads. Sharing the terms that several AO33 gates have
in common would save about 8 NAND2 and 8 inverters, which the table does not
count. In the signed-off layout the spares within 40 um of a counter
register are 78 inverters, 53 NAND2, 24 NOR2, 24 AO22, 12 tie-high and 53
tie-low cells. The floorplan check holds each placed layout to the kinds,
the count, the 2% limit, the grid rule and this demand.

The demand counts cells, not time. Rebuilt from spares, each AO33 of the
clear becomes a NAND2, an inverter and an AO22, two more stages, and a
cluster 40 um away adds up to 80 um of wire in and out. That is about 75 to
95 ps at the slow corner (estimate) on the counters' increment path, which
kept +83.7 ps at sign-off in the first layout of the release. A rebuild
that uses the spares nearest the counters (within about 15 um, where release
1.2's change put its cells) keeps the wire short. No trial rebuild has been
made, so whether the farther spares would meet 625 ps is open.

The project's ECO stage (section Functional ECO of release 1.2) places new
cells on filler sites, which changes base layers, and does not use spares.
A change in metal alone takes a spare's inputs off its tie net and wires
them and its output to the logic, as the metal-only stage of release 2.2
does (section Metal-only ECO of release 2.2). The functional ECO stage keeps every unused spare and skips it in its chain comparison, so
``make eco`` with no patch changes no cell of the pool.

A spare is kept inert and unchanged as follows.

- Every input is tied low by a tie cell of its own cluster. A tie cell
  drives at most 8 inputs, 32 in a cluster on four cells, so that the
  flow's repair finds no constant net with too many pins.
- No output is connected.
- The spare scan flop has its scan enable, scan input and data tied low and
  is on no chain. The floorplan check's chain test skips a spare flop only
  while its data pin is on a tie cell, so a spare flop that a change uses is
  checked like any register. The ECO stage skips an unused spare in the same
  way when it compares the chains, and its netlist change keeps every
  unused spare.
- Gates, tie cells and tie nets are dont_touch from their creation, the
  flops once the clock tree is built.
- AO22x1 and SDFHx1 have five signal pins, and every legalization pads
  them by their master, as it does every such cell.
- The pins lie on M1 and the tie nets are signal nets, which the reserved M6
  and M7 tracks keep off as they keep off every net.

A spare flop's clock pin is joined to core_clk when the flop is created,
and the tree builder hangs it on a leaf like any other register. A clock pin
tied to a constant leaves a register without a clock, which sign-off's check
of the constraints (check_setup) rejects. On a leaf the two flops of a
cluster are balanced with their neighbours, so insertion delay and skew are
those of the tree with 164 more sinks among about 14,000. The leaf net lies
below the trunk, so its wire is not held to M6 and M7. A later change
connects only the data pin and the output in metal and adds no clock wire,
so it changes neither the tree nor its trunks. A change in the reg_clk
domain is the exception. It moves the clock pin from its core_clk leaf to a
reg_clk leaf near the north pins, which adds a sink and a wire to that tree
and takes one from a core_clk leaf, and such a change must list the clock
tree among its exceptions. Each clocked spare flop draws about 3 uW at
625 ps, about 0.5 mW in all (estimate).

Equivalence, LVS, simulation, scan and power see the spares as follows.
Equivalence of the routed netlist against the RTL finds no output of the
block that depends on a spare, because no spare drives anything. LVS
compares the spares, their tie cells and tie nets like any other cells and
nets. In gate-level runs the spare flops load 0 from the first clock edge,
and no port reads them. Scan and the scan flush leave them out, as above.
Power counts their leakage and the clock pins of the flops, and their tied
inputs never switch.

Reset pins in the hand-off constraints
--------------------------------------

The func constraints give ``core_rst_n`` an input delay of 0 from core_clk's
mean arrival and ``reg_rst_n`` one from reg_clk's, beside the bound of one
core period (625 ps, ignoring clock latency, no hold check) that they already
had. Read back alone in a chip session, the first stage of each reset
synchronizer is then a constrained endpoint, and the bound is timed from the
pin. In release 2.0 neither pin had an input delay, so that stage was left
unconstrained and the bound untimed. The chip must hold each reset pin low
for at least two cycles of its clock, and may release it at any time. Where
the chip times its own reset path, it sets the input delay to its arrival at
the pin, and the bound then covers that path and the block's own.


Metal-only ECO of release 2.2
=============================

Release 2.1's base layers are in the chip's masks, so the window start rule of
release 2.2 (section Bin tables and window start) is made in metal alone, with
spare cells of release 2.1's pool. The RTL, constraints and layout scripts of
release 2.1 stay as they are, and make still rebuilds its routed database from
them. The RTL change and the test change are patches in ``eco/`` that make
applies to a copy of the sources, and the ECO is a stage on release 2.1's
routed and hold-repaired database. No cell is added, removed, resized or
moved, and the fillers stay. Only nets on M1 to M4 change, with vias V1 to
V3, so M5 and above, with V4 and above, keep every shape: the clock trunks,
the reserved tracks and the power straps among them. The chip then needs new
masks for the lower layers alone.

What the patch changes
----------------------

* The register file gains the output ``window_write``, the write strobe
  decoded for CONTROL, LAG_BASE, INT_LENGTH and SCALE.
* The pass control gains one register, ``window_write_q``, which holds
  ``window_write`` for a cycle, and the checked enable's next state becomes
  ``enable_q & ~window_write & ~window_write_q``.
* The ID constant changes in bit 0, from 0x1A11_0002 to 0x1A11_0003.

Nothing else changes at the block's functional ports. Scan chain 8 grows by
one flop (below).

Gates in the routed netlist
---------------------------

The routed netlist of release 2.1 already holds, as nets, the decoded write
strobes of CONTROL, LAG_BASE and SCALE (``_056935_``, ``_056880_`` and
``_056800_``, each low while its register is written), the access strobe
inverted (``_044307_``, low in the cycle in which an access is performed),
the write enable (``_025854_``), the inverted decode of the INT_LENGTH
address (``_024687_``), and the inverted read of ID (``_044396_``). They were
found by function: ``scripts/net_function.py`` simulates the register file's
cones over random accesses and lists the nets that equal each wanted function
or its inverse. No net holds the decoded write of INT_LENGTH, and the write
strobe itself, like the scan chain link and scan-enable net first chosen, has
wires on M5, so the change builds the INT_LENGTH write from the access strobe,
the write enable and the address, and taps only nets wired on M1 to M4. The
stage stops if a net that it changes has a wire above M4.

The change needs eight gates, one scan flop and one existing inverter
rewired. Pins are named as in the cells' Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 18 26

   * - gate
     - pins and function
     - kind
     - spare
     - distance to the cells on its pins
   * - E1
     - A1 and B1 on the CONTROL strobe, A2 and B2 on the LAG_BASE strobe:
       neither is written
     - AO22
     - ``spare_46_aoi_0``
     - 5 and 17 um from the strobes' gates, 3 um to E5
   * - E2
     - A on the inverted access strobe, B on the inverted INT_LENGTH
       decode: an access to INT_LENGTH
     - NOR2
     - ``spare_46_nor_1``
     - 19 and 11 um, 2 um to E3
   * - E3
     - A on E2, B on the write enable: INT_LENGTH not written
     - NAND2
     - ``spare_46_nand_1``
     - 2 and 21 um, 2 um to E4
   * - E4
     - A1 and B1 on the SCALE strobe, A2 and B2 on E3: neither SCALE nor
       INT_LENGTH written
     - AO22
     - ``spare_46_aoi_1``
     - 13 um from the SCALE strobe, 3 um to E5
   * - E5
     - A on E1, B on E4: ``window_write``
     - NAND2
     - ``spare_46_nand_0``
     - 2 to 3 um to F1 and E7
   * - F1
     - D on E5, SI on the chain link, SE on the scan-enable net, CLK on its
       leaf: ``window_write_q``, output inverted
     - scan flop
     - ``spare_46_sdff_0``
     - 2 um from the chain's flop, 12 um from the scan-enable buffer
   * - S1
     - A on F1's output: the chain's polarity behind F1
     - inverter
     - ``spare_46_inv_3``
     - 2 um to the next flop of the chain
   * - E6
     - A on the old next state of the checked enable (``enable_q`` and not
       reset), B on F1's output
     - NAND2
     - ``spare_46_nand_2``
     - 8 um from the old gate, 1 um from F1
   * - E7
     - A on E5, B on E6: the checked enable's next state
     - NOR2
     - ``spare_46_nor_0``
     - 7 um to the checked enable
   * - G1
     - A on the inverted ID read, B on the core reset: ID read and not reset
     - NOR2
     - ``spare_47_nor_1``
     - 2 and 6 um from their drivers
   * - G2
     - the inverter that drove ``rdata[0]``, its input moved to G1: the
       inverse of G1
     - inverter in place
     - ``_095265_``
     - 6 um from G1
   * - G3
     - A on the read multiplexer's old output, B on G2: ``rdata[0]``'s next
       state
     - NAND2
     - ``spare_47_nand_0``
     - 7 um from both, 7 um to ``rdata[0]``

Each gate takes the nearest free spare of its kind to the register that it
serves (the checked enable or ``rdata[0]``), in the order of the table. That
gives clusters 46 (centre at x = 112.8 um, y = 112.3 um) and 47 (115.2 um,
130.2 um), the two nearest the pass control and the register file, whose
cells for this change lie between x = 107 and 123 um and y = 110 and 133 um.
Every used spare has all its inputs taken off its tie cells, and an AO22
that serves as an AND takes each pair on one net rather than leaving a pair
tied. The tie cells keep their other loads, and a tie cell left with none
stays as a spare constant.

ID is read through ``rdata[0]``'s register, whose next state is the read
multiplexer's output inverted by ``_095265_``. No tie cell drives an ID bit,
because synthesis folds the constant into the multiplexer, so bit 0 is set by
adding the term (ID read and not reset) in front of that register. The
inverter is kept in the path as G2, rather than left open, so no cell of the
routed netlist is left without a load. The other ID bits do not change.

F1 is the spare scan flop of cluster 46. Its clock pin has been on the
``clknet_leaf_7_clock_tap_out_12`` leaf of core_clk since the tree was built,
so no clock wire changes. It is stitched into scan chain 8 in metal, between
``write_data[19]`` and ``write_data[18]`` of the bin writer, the 288th and
289th of the chain's 909 flops: its scan input takes the link from
``write_data[19]``, S1 inverts its output to ``write_data[18]``'s scan input,
and its scan enable joins the scan-enable net of the writer's flops beside
it. Chain 8 grows to 910 flops, and with S1 its data at ``scan_out[8]`` keeps
the inversion of the other 909-flop chains. Full scan holds. The nearest link
of chain 14, the only shorter core chain, lies about 65 um away.

Nets and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - nets
     - count
     - change
   * - new nets of the used spares
     - 11
     - E1 to E7, F1, S1, G1 and G3 outputs
   * - nets that gain or lose a pin
     - 13
     - the six strobe and decode nets, the old next state, the chain link,
       the scan-enable net, the ID read net, the reset net, and the two nets
       of the rewired inverter
   * - tie nets that lose pins
     - 6
     - the tie-low nets of clusters 46 and 47 that served the used inputs
   * - total
     - 30
     - the plan's first estimate was 26, and the ECO's sign-off goal allows
       twice that, 52

Only these nets lose their wires and are routed again, on M1 to M4 with vias
V1 to V3. Every other net keeps its wiring shape for shape, and the router
sees it as a fixed obstacle.

Timing
------

Each spare adds its own stage and the wire to it and back, estimated as in
design review row 47 at about 20 to 25 ps a stage and 0.5 ps an um at the
slow corner, and half of that at the fast corner. The table gives release
2.1's slack on its own extraction (the flow's, func mode), the estimate, and
the ECO's figure on its own extraction. Sign-off's figures are in the ECO's
run record.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - path
     - release 2.1
     - estimate
     - release 2.2
     - added
   * - write decode to the checked enable (setup, SS)
     - +290.2 ps
     - +100 ps
     - +102.2 ps
     - 3 stages, 25 um
   * - write decode to F1 (setup, SS)
     - new path
     - +125 ps
     - +116.0 ps
     - 2 to 4 stages, 20 um
   * - checked enable (hold, FF)
     - +38.3 ps
     - +45 ps
     - +43.2 ps
     - 2 stages, 10 um
   * - LAG_BASE, CONTROL and SCALE strobes to their loads (setup, SS)
     - +126.4, +155.7 and +163.5 ps
     - 3 to 5 ps less
     - +102.2, +121.6 and +131.5 ps
     - one load, up to 17 um
   * - INT_LENGTH decode and ``rdata[0]`` (setup, SS)
     - +101.2 and +112.6 ps
     - 3 to 12 ps less
     - +55.6 ps, both through the decode's OR3x1
     - one load, 11 um, and a NAND2 for the inverter
   * - ``rdata[0]`` (hold, FF)
     - +39.6 ps
     - +43 ps
     - +52.3 ps
     - a NAND2 for the inverter
   * - ID read to ``rdata[0]``, through G1, G2 and G3 (setup, SS)
     - +147.3 ps
     - +115 ps
     - +123.8 ps
     - 3 stages, 20 um
   * - chain link into F1, and F1 to the chain (hold, FF)
     - +20.9 ps
     - about +25 ps
     - +27.9 and +29.2 ps
     - 4 um and S1

The estimate held within 25 ps but for the INT_LENGTH decode, whose OR3x1
drives the inverter (``rebuffer4230``) on the path to ``rdata[0]`` and now
an 11 um branch to E2 as well, which costs that path about 45 ps more than
estimated. It keeps +55.6 ps, above the flow's routed margin. A miss on a
touched path cannot be sized in metal, so it would be fixed by a nearer or
stronger spare, split loads or a shorter route, in that order.

What stays frozen
-----------------

Every cell, its master and its place, fillers included, the ports, pin
shapes and order, the outline, the macros, the clock tree with its cells and
sinks, the power grid, every register but F1's connections, and every wire
and via on M5 and above and V4 and above. Every net not in the table above
keeps its wiring. The ECO's sign-off configuration checks ports, pins, pin
order, outline, clock tree, placement and base layers against the routed
database of release 2.1 that make builds, and freezes every layer from M1 to
M9 with V1 to V9, except the wires and vias of the 30 changed nets, which it
names. Its goals are 0 cells added, removed, resized and moved, at most 52 nets
rerouted, and workload power at most 153.0 mW (release 2.1's 152.73 mW and
the switching of the used spares, whose flops were already clocked).

Procedure
---------

``make eco-metal`` runs the stage, each step on the results of the one before. From release 2.3 on,
the gates, tapped nets and pin moves of a change stand in a change file that ``METAL_CHANGE`` names,
and every target of the stage stops without one; release 2.2's list stays at its commit (4e2cc89).
The steps were:

#. The patches are applied to a copy of ``rtl/`` and ``tb/`` in
   ``build/eco1/src``, which gets its own ``design.json``.
#. The patched RTL is synthesized with the release's script, constraints,
   libraries and thread count, as the reference for the cones and for
   equivalence.
#. The stage reads a copy of release 2.1's routed, hold-repaired database.
   It finds each net above by its name in release 2.1's netlist, which make
   rebuilds exactly, and stops if a net is missing or its driver is not the
   expected cell. It maps each gate by query onto the nearest free spare of
   its kind to the register that it serves, lifts the spare's inputs off
   their tie cells, and connects the gates (``flow/eco_metal.tcl``). It
   removes the wires of the changed nets alone, and stops if one of them has
   a wire above M4. The equivalence checks prove the function of the result.
#. A scratch session reads that layout as DEF, turns the wiring of every
   other net into fixed special wiring, and routes the changed nets alone on
   M1 to M4 (``flow/eco_metal_route.tcl``). The router moves sound regular
   wires to make way, which is why nothing else may stay regular there.
#. The changed nets' new wires are spliced into the connected layout, every
   other line of which is kept (``flow/eco_metal_splice.py``), and the
   spliced layout is read back, checked for opens and for the router's
   rules on the whole block, and written as the database
   (``tools/eco_metal_load.tcl``).
#. The release's finishing stages write the netlist, the parasitics, the
   DEF and the GDS as flow variant ``metal1``, and the hand-off views are
   written from them.

The functional ECO stage (section Functional ECO of release 1.2) stays for a
later change that the spares cannot serve.


Release 2.3 layout
==================

Release 2.3 is a new base layout of the 1.6 GHz grade for the chip's next
stepping, which takes new base layers. Everything at the ports stays as in
release 2.2, cycle for cycle: the function, the register map, ID
0x1A11_0003, the zero-trim latency of 9 cycles, the cycle in which a new
trim takes effect, the window start rule, the outline of 209.844 x
187.380 um, the pin sides and the pin order. Release 2.2's change stands in
the RTL. The release gates the three register groups that were still
clocked every cycle while idle, and fixes the late branch of the clock tree
at its cause. The macro places, the spare pool and the port register rule
are release 2.1's.

The release has its own targets beside the grade's limits. They are
measured by the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 2.2
   * - workload power (estimate)
     - at most 149.5 mW, a goal of the sign-off configuration
     - 152.73 mW
   * - insertion delay, latest, with macro clock pins, SS
     - at most 280 ps
     - 294.2 ps
   * - skew with macro clock pins
     - at most 30 ps
     - 27.3 ps
   * - worst internal setup end (not a port end), SS, routed
     - at least +40 ps
     - about +30 ps
   * - every data port end
     - at least 10 ps of setup at SS and of hold at FF
     - +6.6 ps, +5.7 ps

Clock gates of the idle groups
------------------------------

Three register groups load in few cycles of the workload but are clocked in
every one (section Register-group gates): the bin writer (520 bits, 4.5% of
cycles), the frame sender (488 bits, 8.1%) and the slot registers (677 bits,
12.4%). Each gets one clock gate (``ila_clock_gate``, test enable on
scan_en) inside its unit. A gate clocks only registers without a reset,
whose value is read only under a valid flag or state that the unit already
keeps. Every register with a reset, every valid flag, every state machine
and every port register stays on the unit's free clock. A gated register
then holds its value in a cycle where the ungated design would have loaded
one that nothing reads, so no port and no valid output changes in any
cycle.

Each enable is the exact condition under which a gated register loads,
built from registers that exist, and is held low while the core domain is
in reset. The gate's latch takes the enable during the low phase of the
clock, so an enable that is high in cycle n gives the gated registers the
edge at the end of cycle n, as the ungated design loads them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Enable (all and not ``rst``)
     - Free clock
   * - bin writer (``ila_corr_writer``)
     - ``capture_data``, ``offset_data``, ``offset_word``, ``write_data``,
       ``write_word``: 464 bits
     - ``dump_valid``, ``capture_valid`` or ``offset_valid``
     - the three valid flags, ``offset_final``, ``write_final``, the bin
       address counters, the bank state: 56 bits
   * - frame sender (``ila_stats_tx``)
     - ``words``, ``low_bin``, ``header_word``: 344 bits
     - ``state`` not IDLE, or ``send_valid``
     - the state machine, the macro reader, ``elapsed``, the link pin
       registers ``peer_tx_data``, ``peer_tx_valid``, ``peer_tx_last`` and
       ``ready_pin``: 144 bits
   * - slot registers (``ila_stats_slots``)
     - the header arrays ``hop``, ``window``, ``position``, ``start``:
       424 bits
     - ``take_own`` or ``claim``
     - slot states, window control and timers, the set and ordering logic
       (``at_base``, ``older``, ``age``, which follow the open window
       every cycle): 253 bits

The conditions follow from each unit's loads:

* **Bin writer.** ``capture_data`` is read only in a cycle with
  ``capture_valid``, which follows ``dump_valid`` by one cycle, so it needs
  an edge only after a cycle with ``dump_valid``. ``offset_data`` and
  ``offset_word`` are read only under ``offset_valid``, loaded after a
  cycle with ``capture_valid``, and ``write_data`` and ``write_word`` only
  under ``write_valid``, loaded after a cycle with ``offset_valid``. A pass
  dumps LAGS/4 words on consecutive cycles (12 at 48 lags), so the gate
  opens for that run plus two cycles. The dump of the last group of the last
  pass moves through the three stages like any other, because each stage's
  edge comes from the valid flag of the stage before, not from the pass
  count.
* **Frame sender.** ``header_word`` loads in IDLE with ``send_valid``.
  ``low_bin`` and ``words`` load under ``data_due``, which follows a macro
  read by one cycle. Reads are issued only while ``reading``, which is set
  by ``send_take`` in SEND and cleared by the last address or by a discard.
  A read issued in the cycle of a discard still returns in FINISH. So every
  load falls in a cycle in which the state is not IDLE or ``send_valid`` is
  high. The gate is open from the offer of a frame to its FINISH cycle, 258
  cycles or more a frame.
* **Slot registers.** A slot's header loads only at ``take_own`` (the own
  frame) or ``claim`` (a frame arriving), one cycle each.

While ``rst`` is high the enables are low, so the gated registers keep
their values through a reset and take the first load after it. A load in
the first cycle after a reset (``claim`` or ``take_own`` cannot come
sooner, since the receiver and the bank engine are reset too) opens the
gate in that cycle. A load that the ungated design would make in the
first cycle of a reset, from a ``claim`` or ``take_own`` raised just before
it, fills a slot whose state the reset clears, so it is never read. A dump or a
frame that is under way when the core reset rises is lost, as before,
because its valid flags and state are reset.

Scan
~~~~

In shift mode scan_en holds every gate open, so the chains shift through
the gated registers on every edge. In capture the gates follow their
functional enables. The gated registers stay in their chains, which are
stitched by location after the first global placement as before, and
their count does not change (16 chains, 15 on core_clk). The flow leaves
scan_en free, so shift paths into and out of the gated branches are timed
and repaired like the others.

Enable timing
~~~~~~~~~~~~~

Each enable is set up to the gate's clock pin, which the tree puts ahead of
the registers that it clocks by the gate and the levels below it, about 60
ps (the existing register-group gates lie 60 to 70 ps ahead of the latest
register branch). The enables start at registers at about the mean
arrival. At the slow corner the budget is the period less the setup
uncertainty, the gate's advance, the ICG's setup (36 to 53 ps for ICGx4 in
SLVT over the slews of the tree) and the 5% derate on the launching and the
gate's clock paths (about 18 ps):

  625 - 20 - 60 - 45 - 18 = 480 ps, about

for the launching register's clock-to-output and the logic and wire to the
gate. The longest enable is the slot registers': ``take_own`` is an AND of
``own_ready`` (a compare of the bank engine's state, on the engine's gated
clock), ``slot_free`` of the own chip (a slot state compare and three flags
through an 8 to 1 select on ``chip_number``) and three flags, about six
levels or 120 ps with wire, then the OR with ``claim`` and the AND with the
inverted reset. The writer's enable takes ``dump_valid``, a compare of tile
5's pass timer on that tile's gated clock, across the wire from tile 5,
and two valid flags. The sender's is a state decode and ``send_valid``
(three registers of the slots). The reset reaches the gates through its
buffer tree in about 200 ps at the far end, which leaves that leg about 215
ps in hand. Every enable has more than 200 ps in hand, so the enable logic
needs no pipeline stage. At the fast corner the enables' hold is the gates'
latch hold, which the library gives as negative, and the gate is clocked
ahead of the launching registers.

Saving and cost
~~~~~~~~~~~~~~~

A register clocked every cycle costs about 2.97 uW at 625 ps with its share
of the leaf buffers (section Register-group gates, 2.6 uW at 714 ps, scaled
by 714 / 625), at the typical corner of the power check. A gated register
costs that times its gate's enable rate. The enable rates are read from the
register trace of ``make workload-activity`` on release 2.2's RTL (44,624
core cycles): the writer's three valid flags together, the cycles in which
the sender's state is not IDLE (3,590) with its 11 offers, and the 5 own
frames and 12 claims of the slots.

.. list-table::
   :header-rows: 1

   * - Group
     - Gated bits
     - Enable rate
     - Clock power before (mW)
     - After (mW)
     - Saving (mW)
   * - bin writer
     - 464
     - 0.047
     - 1.38
     - 0.07
     - 1.31
   * - frame sender
     - 344
     - 0.081
     - 1.02
     - 0.08
     - 0.94
   * - slot registers
     - 424
     - 0.0004
     - 1.26
     - 0.00
     - 1.26

Each gate adds one ICG (about 5 uW at its enable rate and the free clock
on its clock pin) and takes its group's leaf buffers below it, so the leaf
buffers stop with the registers. The three gates save about 3.5 mW, which
puts the workload at about 149.2 mW against release 2.2's 152.73 mW. The
goal of 149.5 mW leaves 0.3 mW for the new layout's tree and repair, so a
layout whose clock tree or hold buffers grow can miss it.

The second layout of the release measured 149.67 mW at sign-off's power
check. The gates saved what was estimated (registers 32.92 mW against
35.13 mW, leaf buffers 10.11 mW against 11.47 mW), but the combinational
cells drew 0.77 mW more than in release 2.2 (58,555 cells against 55,958),
from the new synthesis of release 2.2's RTL and the repair, and the upper
levels of the tree in SLVT 0.3 mW more. After routing, every cell that
keeps at least 70 ps of setup at the slow corner therefore goes from SLVT
to LVT, and goes back if it then reads under 50 ps of setup or under the
hold margin on any pin. The flavors share a footprint, so nothing moves.
On that layout 7,528 cells moved and the flow's power report fell by 1.1
mW with the worst setup end unchanged. The swap runs ahead of the routed
hold repair, which mends the few hold ends that the changed pin loads
take under the margin.

Insertion delay
---------------

The tree balances every branch (the 16 taps, the register-group gates and
the 32 macro buffers) to the latest one by delay cells ahead of the early
branches, on placement parasitics after the tree is built (section Clock
tree). The insertion delay of the block is therefore set by its slowest
branch. The two trees compare as follows (slow corner, routed parasitics,
builds of release 2.0's and release 2.1's commits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - latest branch before balancing, at the tree
     - 288.5 ps
     - 309.4 ps (correlator tile 5's gate)
   * - balancing delay cells
     - 70
     - 120
   * - mean delay chain ahead of a tap
     - 40.7 ps
     - 59.0 ps
   * - tile 5's registers, x span
     - 90 to 196 um
     - 2 to 164 um
   * - tile 5's gate
     - x = 163 um, beside the north-east branch point
     - x = 55 um, beside the north-west branch point
   * - first-level wire below tile 5's gate
     - 110 um
     - 163 um
   * - routed insertion, mean and latest with macro pins
     - 257.0 ps, 267.6 ps
     - 283.6 ps, 294.2 ps

Up to the branch heads the two trees are alike (root output at 60.5 and
67.0 ps). The difference lies below the gates. In release 2.1 the placer
spread correlator tiles 3 to 5 over most of the die's width (tile 3 from
x = 41 to 180 um, tile 4 from 12 to 172, tile 5 from 2 to 164), where
release 2.0 kept each tile within about 110 um east of the centre. A gate
was then placed beside the first-level branch point nearest its registers'
centre, which for these tiles was the north-west one, up to 90 um from the
centre of the registers. The tree below an ICGx1 at one end of a 160 um
group took four levels of LVT buffers and a 163 um first-level wire, and
tile 5's branch reached 309.4 ps at the tree. Every other branch was then
delayed to it, which cost 50 more delay cells and raised the whole tree by
about 21 ps.

The worst internal setup end did not fall in the signed-off layout. On the
routed databases rebuilt from both commits, ``make timing-classes`` gives
+42.6 ps for release 2.0 (a history macro read) and +44.3 ps for release
2.1 (the interpolator), with +44.6 ps on tile 4's observation broadcast,
which launches from a gated branch. The +30.4 ps of release 2.1 was its
first layout (*Spare cells and port registers at their pins, release 2.1*, a run
record), which was not signed off. The release keeps the interpolator and
the observation broadcast, the two classes within 5 ps of the worst, above
the target of +40 ps.

The fix acts at the gates and their trees, in the flow's clock tree
script:

* Each register-group gate is placed at the centre of its registers rather
  than beside a branch point, so its tree reaches half as far.
* Each register-group gate is an ICGx4 in SLVT, as the memory gates are,
  in place of the wrapper's ICGx1, which took 26 to 38 ps to drive its
  first buffer.
* The tree builder's buffers are SLVT, like the H-tree's own cells, up to
  the leaves. The leaf buffers go back to LVT once the tree is built,
  because they carry most of the tree's power: with SLVT leaves the trial
  drew 14.3 mW in them on the workload against 11.5 mW in release 2.2.

The three changes were judged on release 2.2's RTL at the tree, each on
the same placement. The gates at their centres gave 293.0 ps, with tile 0's
gate the latest. The ICGx4 added left 293.4 ps, with a tap the latest. With
SLVT buffers the latest branch is at 275.3 ps (a north-west tap), with 64
delay cells. Release 2.1's tree balanced at 309.4 ps at the tree and gave 294.2 ps
routed, so about 260 ps routed is expected, against the target of 280 ps;
that trial gave 258.8 ps routed, with a skew of 24.6 ps.

The first layout of the release, with the three new gates, gave 270.7 ps
and a skew of 31.4 ps with macro clock pins. The gates add three loads to
the root's net. The balancing lines up the branches on placement
estimates, and after routing the sender's and the slots' branches lay 10
ps after the register mean and the north-west tap that clocks the peer
link inputs 10 ps before it. The tree builder holds the leaf spread inside
each branch to 5 ps or less (its bound is 40 ps), so the skew comes from
the branches' drift, not from within a branch. At global routing each
register branch's delay cells and head therefore take the threshold
voltages that bring its registers nearest the register mean, and the macro
branches then take theirs for the mean less their 20 ps advance, as they
did before. The flavors share a footprint, so no cell moves and no net is
routed again. The routed skew with macro clock pins is held against 30 ps
by the own clock report.

That layout, with the trim, read 270.6 ps of insertion and 32.2 ps of skew
routed. The earliest pin was a bin table macro 24.3 ps ahead of the
register mean, where the macros aim at 20 ps, and the latest a slot
register 7.9 ps after it. The macros' advance is therefore 14 ps. Their
inputs need 50 ps of hold in the memory model, so the routed hold repair
gives those inputs a few more delay cells, and the read paths, which kept
75 ps of setup in release 2.1, lose 6 ps.

Peer link input registers
-------------------------

Port budgets count from the clock arrival of a reference register at the
mean. In release 2.1, 66 of the 67 peer link input registers hang on tap
10 (``ready_pin`` on tap 15), two levels below it, and at the slow corner
they arrive 1.6 to 9.5 ps before the mean, with the same derate on both.
The 32 to 37 ps that the hold check sees at the fast corner is their late
arrival against the reference register's early arrival. About 28 ps of it
is the early and late derate, from which the timer removes no common path
for an input delay's reference pin, although both paths share the entry
and root buffers. Only 3 to 8 ps is the tree. The north taps also drift 9
to 14 ps against the mean between the slow and the fast corner, because
their long branch wires do not speed up at the fast corner as the cells do.

Their arrival is kept within 10 ps of the mean at the slow corner by the
branch trim at global routing (section Insertion delay), which takes tap
10 to the register mean with the other branches. The derate part shrinks
with the tree, about 3 ps of window for 20 ps less insertion. The 10 ps
target at every port end comes from the routed repair's port step, which
keeps 13 ps on the flow's extraction, 3 ps above the target for the
difference to sign-off's (section Port registers). An end whose window on
the flow's extraction is under 26 ps cannot keep 13 ps on both sides; the
step then splits its window evenly, and such an end is listed with its
window and cause. ``make port-windows`` judges every end against 10 ps on
sign-off's parasitics.

Spare pool and port registers
-----------------------------

Both keep release 2.1's rules (sections Port registers and Spare cells):
every port register within 12 um of its pin, and the spare pool on the 20
um grid weighted by registers, placed after the first global placement and
kept by every later stage. The macro places are release 2.1's.


Release 2.4 closure
===================

Release 2.4 closes release 2.3's base at the release's own targets before
the stepping is taped out, at the grade's period of 625 ps. Everything at the ports stays as in release 2.3,
cycle for cycle: the function, the register map, ID 0x1A11_0003, the
zero-trim latency of 9 cycles, the outline of 209.844 x 187.380 um, the pin
sides, the pin order and the LEF pins. The targets are release 2.3's, with
the workload power bound at release 2.3's figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 2.3
   * - every data port end, on sign-off's parasitics
     - at least 10 ps of setup at SS and of hold at FF
     - 10 ends under 10 ps, worst hold +7.3 ps
   * - peer link input registers, SS, routed, flow's extraction
     - within 10 ps of the register mean
     - 11.9 ps before it (9.3 ps on sign-off's parasitics)
   * - worst internal setup end, SS, flow's and sign-off's parasitics
     - at least +40 ps
     - +26.6 ps (flow)
   * - workload power (estimate)
     - at most 149.27 mW, a goal of the sign-off configuration
     - 149.27 mW
   * - insertion delay and skew with macro clock pins, SS
     - at most 280 ps and 30 ps
     - 273.0 ps, 27.8 ps

The figures of this section were read on release 2.3's block rebuilt from
its commit, which reproduced release 2.3's figures exactly, and on trial
layouts of the changes below.

Sign of the port register offset
--------------------------------

The clock report gives a port register's offset as its clock arrival less
the register mean, so a negative offset is an early register. An input's
budget counts from the mean, and the input is captured at the register's
own arrival, so an early capture register gives the input more hold and
less setup, by the offset. Moving the peer link registers later, towards
the mean, therefore costs their inputs hold at the fast corner. The hold
miss of release 2.3 does not come from the early registers. It comes from
the two differences below, which hid it from the routed repair.

Port ends
---------

The flow read the ten missing peer link inputs 5 to 6 ps above sign-off at
the fast corner. Both timings of release 2.3's block were repeated end by
end: sign-off's parasitics and the flow's extraction, each under the func
constraints with one timer, and the flow's own session. The difference has
two parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Hold at FF, sign-off less flow
     - Cause
   * - reference register
     - -3.0 ps on every core clock input, -0.5 ps on the register port
     - The constraints pick the budgets' reference register when the
       clock tree is built. After routing that register arrives 3.0 ps
       after the register mean at the fast corner (0.4 ps at the slow
       one), while sign-off measures from the mean of its own layout.
   * - parasitics
     - -2.2 to -3.3 ps on the peer link inputs, -1.6 ps or less on every
       other input group
     - Sign-off's extraction places tap 10's registers about 2.6 ps later
       against the mean than the flow's does (9.3 against 11.9 ps before
       the mean at SS).

Fix. The routed repair reads the constraints again on the routed
parasitics, so that the reference register is chosen there, and the port
step takes off the residual distance of that register from the mean at
each corner. The parasitic part comes from a table by port group, measured
on release 2.3's block (``flow/port_correlation.tcl``, written by
``scripts/port_correlation.py`` from two runs of ``make port-windows``
with ``ENDS_OUT``), and holds each group's worst end. Only differences
that cost slack are applied. The step keeps 12 ps on those slacks, 2 ps
above the target for the spread from one layout to the next. A delay cell
costs about 2 ps of setup at SS for each ps of hold at FF, so an end with
setup s and hold h (sign-off's figures) can keep 10 ps on both sides only
if s + 2h is at least 30 ps; an end short of that keeps its hold margin
and stands in tb/pending with its window. The step repairs inputs only.
The outputs keep 40 ps or more on both sides and are judged by ``make
port-windows`` alone.

After the port step, drivers over the slew limit get a stronger cell
(``repair_design``) and a hold round mends what that takes, up to two
rounds. The first sign-off of release 2.4's block found 14 hold buffers on
the write data that two bin-table macros share at up to 0.44 ns against
0.32 ns. These rounds can move a port end that the step has set, so the
step reads every input port once more after them.

Delay cells by their setup cost. The layout of b3d65b7 left 17 peer link
ends under 10 ps after the step, with windows of 16 to 22 ps, and more
passes of the step did not widen them. The cost of a delay cell in setup
for each ps of hold is the ratio of its delays at SS and FF, and the kit's
tables at 0.7 fF give 2.1 to 2.2 for the RVT buffers and hold cells, 1.9
to 2.0 for LVT and 1.7 to 1.9 for SLVT; the 5% derates add a tenth. The
hold rounds chose RVT and LVT cells. A peer link input needs about 60 ps
of delay at FF under its budget (``peer_rx_data[43]``: 65.3 ps at FF for
159.6 ps at SS in two RVT hold cells and an SLVT input buffer), so the
same delay in SLVT leaves it about 25 ps more window. The step therefore
takes each input port as sign-off's port check does (worst hold against
worst setup), turns every delay cell of those paths into its SLVT flavor,
whose footprint is the same, and tries one more cell change on top. It
keeps the change that leaves the worse slack highest, up to the margin
plus a guard of 8 ps, so that a cell which lands a few ps from its
estimate keeps the margin. Cost: a few hundred more SLVT cells (the share
stays far under its limit) and their leakage, and a step of about ten
minutes on the first pass.

The table is measured on another layout than the one it corrects, and the
new block's draw, tree and trim move the differences. After the routed
block is signed off, ``make port-correlation`` measures the table anew on
it. Where a group's worst difference has moved by more than the guard, the
new table is committed and the routed stage runs again from the same
routed database, and ``make port-windows`` on the new sign-off run judges
every end.

Peer link input registers
-------------------------

The branch trim at global routing takes tap 10 as a whole to the register
mean, and routing moves it again. The peer link registers sit at the near
end of tap 10's branch and came out 11.9 ps before the mean on the flow's
extraction. A routed stage now trims the leaf buffers of every port
register again, before the hold repair and the port step, which then see
the final clock.

Each input port register whose ends have under 70 ps of window (setup at
SS and hold at FF, before the hold repair) first takes the flavor that
widens it. An SLVT register needs much less setup time at the slow corner
and no more hold time at the fast one: on the peer link inputs of a trial
layout it widened the narrowest window from 43.9 to 51.5 ps. The routed
SLVT to LVT recovery leaves these registers alone. The window matters
because each ps of hold that the repair adds costs about 1.2 ps of it.

A leaf that clocks input port registers then takes the flavor that gives
their port ends the widest window. A slower flavor delays the clock more at the
slow corner than at the fast one: on tap 10's leaves in a trial layout, RVT
in place of LVT moved the registers 5.7 ps later at SS and 2.2 ps at FF,
which widens each end's window by 3.5 ps before the hold repair, and
leaves about 1 ps more setup at the same hold after it. Any other leaf is swapped only
if its port registers lie more than 7 ps from the mean, and then takes the
flavor nearest the mean. Every choice must keep the leaf's port registers
within 7 ps of the mean at SS on the flow's extraction, leaving room for
the 2.6 ps by which sign-off's parasitics differed at these registers, and
every register of the leaf inside the tree's earliest and latest arrival.
A swap outside these bounds is not made. The stage reports every swap and
the worst port register offset before and after. A flavor swap moves
nothing and routes no net.

Every register on a swapped leaf moves with it. The hold repair that
follows sees both modes, because the flow's constraints leave scan_en
free, so hold into these registers in func and shift is repaired there.
Setup out of them is judged with every other internal end.

Internal setup
--------------

The worst internal end of release 2.3 is the window time-out compare of
the slot table, ``u_regs.timeout[3]`` into
``u_stats.u_slots.window_expired``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure on the flow's extraction, SS
   * - launch clock at ``u_regs.timeout[3]``, capture clock at ``window_expired``
     - 291.1 ps, 280.0 ps
   * - clock to output of the launching register
     - 67.8 ps
   * - 17 cells, 16 of them SLVT
     - 448.2 ps
   * - wires, 17 um from stage to stage
     - 1.6 ps

The path is neither long nor slow in its cells. It is deep: synthesis built
the 32-bit compare ``window_timer >= timeout`` as a chain of complex gates
that ripples from the low bit to the high bit, 15 to 19 cells deep in each
synthesis since release 2.1. The sync compare of the slot table and the
receiver's compare against TIMEOUT are the next ends (+45.3 and +46.7 ps),
and the sender's compare has the same form. Release 2.1's synthesis built
a chain of 19 cells and its layout kept +44.3 ps; that routed path was not
read again.

The path figures are timed under the func constraints, with their 5% derate
and the ports' driving cell, so its clock arrivals lie above the clock
report's insertion, which is read without derate. ``u_regs.timeout`` is a
core clock register behind the configuration gate.

Fix. One module, ``ila_count_reached``, compares a count with TIMEOUT as
four byte compares merged in two levels, and serves all four compares,
each of which was ``>=`` on two 32-bit operands. With ``g`` and ``e`` the
byte compares (count byte greater, equal), the merge is:

- low half greater: ``g1 | (e1 & g0)``, low half equal: ``e1 & e0``
- high half greater: ``g3 | (e3 & g2)``, high half equal: ``e3 & e2``
- reached: high greater, or high equal and (low greater or low equal)

It computes exactly ``count >= limit``, so nothing changes at any port or
register, and no timing exception is needed. ``make proof-count-reached``
proves this for every pair of 32-bit values, and fails on a copy that
loses the low half's equal term. The synthesized chain of the worst end
falls from 16 to 9 cells (17 cells in release 2.3's routed path, after
repair). The unit benches of the slot table, the sender and the
statistics engine check the exact cycle of every time-out against their
own count, with TIMEOUT written while a window, a wait or an idle count is
open (lowered below and to the count, raised at the old value, values
across byte boundaries), and each such case fails on a copy of the RTL with
``>`` or with TIMEOUT taken one cycle late.

Cells and power
---------------

Synthesis of release 2.1's, 2.2's and 2.3's sources with the same script
gives 62,251, 65,001 and 65,142 cells. With each combinational cell counted
in the unit of the nearest register that it drives
(``scripts/cells_by_unit.py``), 2,255 of release 2.2's 2,749 new
combinational cells (and one register) lie in the correlator tiles, which release 2.2 did not change. Release 2.2's
window start rule adds one register and a few gates. Release 2.3's clock
gates add 141 cells. The rise is therefore the synthesis draw, which any
change of the text renews, and not function. Release 2.2's draw met the
tiles' paths in the estimate with about 2,000 more inverters, mostly SLVT,
where release 2.1's draw missed them by 46 ps and layout closed them.

The draw cannot be held by a setting without a new risk: synthesis for area
on release 2.4's sources kept its balanced build (63,229 cells either way),
and keeping the tiles apart would change the register names that sign-off
and equivalence pair. Release 2.4 takes the
draw of its own text and records its cells by unit against release 2.3's,
and the power goal of 149.27 mW is set before the first layout. The three
gates' enable rates are measured at their ENA pins on sign-off's workload
activity (``scripts/gate_enables.py``). A layout over the goal, after the
routed SLVT to LVT recovery, stands in tb/pending with its figure and
cause.

Cost in the other targets
-------------------------

The comparator adds no register. About 110 input port registers go to
SLVT, a sixth of a percent of the instances. The port register trim changes
only leaf buffers of port registers (11 of them on taps 4 and 10 in a trial layout),
inside the tree's span, so skew and insertion stay within the routed span. The port step's delay cells cost setup only on the port
ends. The new draw moves cells, SLVT and power in either direction, and
these are judged on the routed block against their bounds.


Functional ECO of release 1.2
=============================

Release 1.1 was signed off, so the COUNTERS clear was made as a functional ECO
on its routed database. From the 1.6 GHz grade on, the change is part of the
RTL. The procedure below is kept for a later functional change on a routed
block: it finds the changed cones by function and depends on no name of release
1.1's netlist, but it has not yet been run on the grade's routed block. The RTL, constraints and layout scripts of release 1.1
stay as they are, and make still rebuilds its routed database from them. The
RTL change and the test change are kept as patches that make applies to a copy
of the sources, and the ECO is a flow stage on the routed database.

What changes
------------

The patch changes the register file and the package alone:

* the next state of ``dropped_count`` and ``timeout_count`` takes the clear
  ahead of the increment;
* the write decode gains the COUNTERS address with data bits 0 and 16;
* the ID constant of the read multiplexer changes in bits 1 and 0.

In the netlist this changes the fan-in of 34 registers: the 32 counter bits
and ``rdata`` bits 0 and 1 of the register file. No register, port, macro or
clock gate is added or removed, so the clock tree and the scan chains stay as
they are.

Synthesis of the patched RTL with the release's script and settings is not
stable against the release's netlist. The two netlists differ in about 2,100
cells across the die, because synthesis is timing-driven and the change moves
its slowest path. The changed cones are therefore found by function, not by
structure. The netlist change keeps every cell of the routed database whose
signal it proves equal in the new netlist, copies into the database the gates
of the new netlist that the changed registers need, and removes the gates that
then drive nothing. Register, port and clock gate names pair the two netlists,
while gate and net names do not. Before the netlist is taken in, every
register is given the scan master and scan input of its copy in the database,
and each scan output its chain's last register, or the change would turn the
scan flops back into plain flops and cut the chains.

Estimate
--------

The estimate comes from taking the patched netlist into the routed database of
release 1.1 without placing or routing anything. The ECO's sign-off counts
logic cells and nets. Fillers are not counted there, because every new cell
takes sites that fillers held, and the stage reports them apart.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Estimate
     - Source
   * - cells added
     - 82
     - 63 gates of the new cones, 9 tie cells for their constant inputs, and
       about 10 hold or setup repair cells on the new paths and on the
       unchanged paths whose nets are routed again
   * - cells removed
     - 23
     - old cone gates of the counters and of ``rdata`` that drive nothing
   * - nets rerouted
     - 220
     - the 141 nets whose pins change, the repair cells' nets, and about 40
       neighbours that the detailed router moves
   * - fillers removed and placed
     - 150 and 200
     - for each new cell the fillers under its sites and padding (about
       two), and new fillers in the sites left free by removed gates and by
       partly covered fillers

The ECO's own goals allow twice each counted estimate: 164 cells added, 46
removed and 440 nets rerouted.

Place and route
---------------

The changed cones lie in the register file. Its counter registers stand at
about x = 47 to 78 um and y = 113 to 126 um in the routed layout, on clock
taps 8 and 9, and the bridge registers that feed them (``core_we``,
``core_addr``, ``core_wdata``) on taps 9 and 11, so the launch and capture
clocks part at the second-level branch above the taps. The new paths run up
to about 76 um, from ``core_addr`` to ``dropped_count``, with one to three
gates, and have hundreds of picoseconds of setup in hand. Their hold is set by
the skew below that branch and is repaired like any other.

Each new cell goes to the nearest run of fillers in its own or a nearby row
that is wide enough for it and its padding, and only the fillers under it are
removed. Every unchanged cell is locked while the placement is legalized, and
only the nets whose pins changed lose their wires and are routed again. A
rerouted net keeps its other loads, so unchanged endpoints on those nets are
timed again too. Setup and hold are then repaired on the whole block to the
release's own routed margins (35 ps of setup and 10 ps of hold at the fast
corner, on the flow's extraction), which the release's routed block met with
49.9 ps and 10.1 ps. Fillers are placed again in the sites left free, the
supplies are connected again, and the finishing stages write the database,
the DEF, the netlist, the parasitics and the GDS.

Procedure
---------

``make eco`` runs the procedure, each step on the results of the one before:

#. The patches are applied to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``, and the copy gets
   its own ``design.json``.
#. The patched RTL is synthesized with the release's script, constraints, libraries and thread count.
#. The ECO stage (``flow/eco.tcl``) reads a copy of the release's routed and hold-repaired database,
   gives the new netlist the database's scan flops and chains, and takes it in.
#. The new cells are placed in free sites beside their loads with every other cell locked, and the
   nets whose pins changed are routed again.
#. Setup and hold are repaired to the release's routed margins, fillers are placed in the sites left
   free, the supplies are connected, and the stage checks that every scan chain is the release's.
#. The release's finishing stages write the database, the DEF, the netlist, the parasitics and the
   GDS, and the hand-off views are written from them.

What stays frozen
-----------------

The ports, the pin shapes and their order, the outline, the macros, the power
grid, the clock tree (its cells, places and sinks), the scan chains and every
register stay as they are. Every cell that the ECO neither adds nor removes
keeps its place. The ECO's sign-off configuration checks the ports, pins, pin
order, outline, clock tree and placement against the routed database of
release 1.1, and lists by name each removed gate that its placement check
would otherwise count. The ECO stage compares the scan flop and scan input of
every register, and the source of every scan output, with the release's and
stops on a difference, and the scan flush shifts through every chain of the
ECO's netlist. The grid is judged on the ECO's layout by sign-off's grid and
drop checks.



Release 3.0 floorplan
=====================

Release 3.0 is release 2.4's design in a smaller outline, for the chip's
derivative. The die may cover at most 35,000 um2, a rectangle of at most
1.2:1, against release 2.4's 209.844 x 187.380 um (39,321 um2). At its ports
release 3.0 is release 2.4 apart from the peer ring's catching up, switch
and far window numbers, the own slot's release while no window is open, and
the frame of 258 cycles a hop (*Peer ring protocol*), with the same register
map, ID 0x1A11_0003, zero-trim latency of 9 cycles, 12.8 GS/s, pin sides and
pin order on each side. Its RTL is release 2.4's with those changes. Area
is recovered in the layout alone, from the empty area beside the macro rows
and in the middle of release 2.4's core.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 2.4
   * - die area and aspect
     - at most 35,000 um2 and 1.2:1
     - 39,321 um2, 1.12:1
   * - workload power (estimate), a goal of the sign-off configuration
     - at most 146.22 mW
     - 146.22 mW
   * - standard-cell area, routed, a goal of the sign-off configuration
     - at most 11,304.5 um2
     - 11,304.5 um2
   * - every data port end, on sign-off's parasitics
     - at least 10 ps of setup at SS and of hold at FF
     - 0 of 571 under, worst +12.3 ps
   * - worst internal setup end, SS, flow's and sign-off's parasitics
     - at least +40 ps
     - +44.7 ps, +48.9 ps
   * - peer link input registers after routing
     - within 10 ps of the register mean
     - -0.3 to +1.7 ps, +1.7 to +3.5 ps
   * - port registers
     - within 12 um of their pins
     - 10.6 um
   * - insertion delay and skew, SS, both extractions
     - at most 280 ps and 30 ps
     - 271.0 ps, 29.0 ps (29.5 ps)

Outline and core
----------------

The north row sets the width. Its sixteen 256x32 macros stand as eight
facing pairs, each 2 x 8.36 um of macro and a 7.477 um channel, 193.57 um in
all. It ends 3.0 um inside the core on each side, where only taps and cells
stand, because no pin faces the west and east ends of the north row. The core
is then 199.584 um wide in whole sites, and the die 203.904 um with the
2.16 um margin. The ceiling of 35,000 um2 allows a die 171.65 um tall, which
in whole pairs of rows (0.54 um) gives a core of 166.860 um and a die of
171.180 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.4
     - Release 3.0
   * - die (um)
     - 209.844 x 187.380
     - 203.904 x 171.180
   * - die area (um2), aspect
     - 39,321, 1.120
     - 34,904, 1.191
   * - core (um)
     - 205.524 x 183.060
     - 199.584 x 166.860
   * - core area (um2)
     - 37,623
     - 33,303

A core as square as the ceiling allows (182.95 x 182.52 um) is 10.6 um
narrower than the north row, which must then stand as two rows of eight, 96.7
um wide and 84 um tall, in the middle of the north. That arrangement was
placed as a trial (below) and dropped.

The requirements give a starting utilization of 56%. The same cells and
macros in this core come to 64%, since the smallest core that holds them at
56% is 38,030 um2, larger than the ceiling allows. The outline ceiling wins,
because it is the derivative's reason to exist, and the utilization target
stands in ``tb/pending``, the project's one pending list, which the
sign-off command reads too, as a miss of the floorplan check with its
figure.

Utilization by region
---------------------

The three bands of release 2.4 stay, each as wide as the core. The outline
takes 16.2 um from the height of the correlator band and 5.9 um from the
width of all three. Had every unit kept its release 2.4 band, the correlator
band would hold release 2.4's 5,704 um2 of cells in 9,398 um2, 61%. The
placer moves cells to where area is free instead: in the trial placement at
a target density of 0.70 (below), about 740 um2 of them went to the two macro
bands, most of it registers of tiles 0 and 1 into the south gap and of the
statistics engine into the north band. Cells and macros by band, from
``scripts/region_utilization.py`` on release 2.4's placement and on that
trial:

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Macros (um2)
     - Cells, 2.4 (um2)
     - Cells, 3.0 trial (um2)
     - Utilization, 2.4
     - Utilization, 3.0 trial
   * - south (trim band, history, tile 0)
     - 67.39
     - 4,494
     - 4,110
     - 4,556
     - 62.1%
     - 67.3%
   * - correlator
     - 63.31, then 47.09
     - 0
     - 5,704
     - 4,968
     - 43.8%
     - 52.9%
   * - north (macro row, statistics engine)
     - 52.36, then 52.38
     - 5,618
     - 1,413
     - 1,662
     - 65.3%
     - 69.6%
   * - core
     -
     - 10,112
     - 11,227
     - 11,185
     - 56.7%
     - 64.0%

The cells beside the macros rise from 38% to 45% of the free area there, and
the correlator band from 44% to 53%. At that fill the placer's target density
decides how compact each unit stays. At release 2.4's 0.62 it spread the cells
evenly over the core, and a tile's registers over 120 to 190 um of the width.
At 0.70 each unit keeps a compact region, as in release 2.4, with 17 points
of headroom over the correlator band's fill.

Macro arrangement and channels
------------------------------

The data flow is release 2.4's, so the arrangement is too. The alignment
buffer's eight 128x64 macros stand at the west end of the south band and the
history's eight at its east end, each group as two rows of two facing pairs
6 um from the core edge. The observation pins and tile 0 use the 60.5 um gap
between them. The bin tables stand in the middle of the north row with four
peer windows on either side, so that the dump chains of the last tile reach
the bin tables and the link registers reach their peer windows without
crossing the row.

A channel takes both pin columns of a facing pair. Its width is the routing
of the two macros' signal pins at 24 tracks a micron, and five hold buffers
(BUFx2) for each data input at 60% fill along the macro's height. A 128x64
macro has 146 routed pins and 80 data inputs, which give 15.06 um; a 256x32
macro has 75 and 42, which give 7.477 um. The channels keep release 2.4's
widths, since the pins and the hold buffers are the same.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Span
     - Pitch
   * - west
     - 128 in_data, in_update
     - M4
     - south band, 61.4 um
     - 0.48 um, every tenth M4 track
   * - east
     - 128 out_data
     - M4
     - south band, 61.0 um
     - 0.48 um
   * - south
     - 97 observation, core_clk, core_rst_n, 34 scan
     - M5
     - the gap between the macro groups, 57.0 um
     - 0.432 um, every ninth M5 track
   * - north
     - 67 receive, 85 register port, 67 transmit
     - M5
     - each in its third of the width
     - 0.48 um

Pin pitch is ten tracks where the span allows it. The south gap narrows from
66.4 to 60.5 um, so the south pins step down to nine M5 tracks (0.432 um).
Pin order on every side is release 2.4's, and the west, east and north pins
keep release 2.4's pitch.

Clock tree and trunks
---------------------

The H-tree keeps its 16 taps at the centres of the core's sixteenths, now
49.9 um apart across the width and 41.7 um along the height (51.4 and 45.8 um
in release 2.4). The tree's path from the centre to each tap, three eighths
of the core's width and height, shortens from 145.7 to 137.4 um, and the
farthest corner of a tap's sixteenth from 48.6 to 45.8 um, so insertion
delay should fall by a few picoseconds.

On M6 and M7 one track in four is reserved, and the supply straps take one
of every twelve free tracks, so a cut across the core offers 22 signal tracks
every 2.048 um: 1,792 M6 tracks across the height and 2,144 M7 tracks across
the width. The clock nets from the root to the leaf buffers use one net at
double width and spacing (3 tracks) per H-tree segment and one net from each
tap to each leaf buffer below it. The busiest cut, along the middle of the
die, crosses the two halves of the main trunk and the leaf nets of the taps
beside it, a few dozen tracks, under 3% of what the layer offers there.
Release 2.4's routed block put 114,735 um of wire on M6, all nets, 28% of
that layer's signal track length; the smaller core raises that share to about
30%.

Power grid and IR drop
----------------------

The grid is release 2.4's, laid over the smaller core by the same script: M1
and M2 rails, M5 straps 2.16 um apart, and M6 and M7 straps on every eighth
free track group. The block draws the same 146 mW from 11% less area (4.19
uW/um2 against 3.72). The drop is set by the local current density. Under the
register files, where release 2.4 dropped most, the density stays as it was,
since the macros and their pairs are unchanged. The cells draw about 90 mW of
the 146 mW (the macros' stated 56 mW aside), and their density rises with
their fill: by 19% over the area beside the macros and by up to 38% in the
correlator band, whose accumulators switch every cycle. There the cells reach
about 4.9 uW/um2 at the mean activity, against 7.1 uW/um2 under a register
file, so a correlator rail can become the densest where its activity is 1.5
times the mean. Release 2.4 read 0.61% on VDD and 0.54% on VSS at sign-off;
scaled by 1.38 the worst rail reads about 0.84%, against the block's share of
1.5% and the 3% limit. The M7 straps, on which the chip's grid lands, are
about 3% fewer.

Spare cells and port registers
------------------------------

The spare pool keeps release 2.1's rules: a cluster for each 20 um bin that
holds at least 40 registers after global placement and one more for each 400
registers in it, its cells at the centre of the bin's registers, off the
macros. The core has 90 bins (10 x 9) where release 2.4 had 110, and the
registers gather in fewer bins, so about 80 clusters are expected against
release 2.4's 84, each of 27 cells and 2.52 um2. Eighty clusters take about
202 um2, 1.8% of the cell area against 2%.

Every port register stands within 12 um of its pin. The taps move with the
smaller core (the boundary between the first two tap rows drops from 45.8 to
41.7 um above the core edge), so some west and east port registers take
their clock from another tap than in release 2.4. With a minimum input delay
of 0 and the budget counted from the register mean, an input end loses as
much hold as its register's clock arrives after the mean, and release 2.4's
worst end kept only 2.3 ps over the 10 ps target. The 10 ps bound on the
peer link registers does not protect the ends: the routed stage's port step
reads every input end as sign-off reads it and repairs it, and
``make port-windows`` judges every end on sign-off's parasitics. The west and east pins
keep their pitch and their span along the south band, so their registers
keep release 2.4's columns. The north and south pins move with the narrower
die, the farthest by 5.9 um, and the port registers follow them, since they
are placed at their pins before global placement.

Findings of release 2.4
-----------------------

The port step's last pass after the slew rounds had no check after it, and
on ff7c885 it changed four ports. Every port round is now followed by a
check of setup and hold at each port that it changed, read as the step reads
them on the parasitics extracted after the round. A port that the check
finds under the margin goes into the next round, up to three rounds, and one
still short after them stays in the step's report.

Routed skew kept 1.0 ps to its target on the flow's extraction and 0.5 ps on
sign-off's parasitics, because the branches are trimmed at global routing and
routing then moves them by a few picoseconds. The margin is stated on both
extractions in the run record, and where it is under 2 ps the trim is made
again on the routed block as a scripted stage.

The port step's correlation table was measured on release 2.3's block. Every
port wire changes with the outline, so ``make port-correlation`` is run on the
new block before the step's table is trusted, and the table is recorded.

Power and cell area
-------------------

The peer ring's changes took the netlist from 63,229 to 65,368 cells, 300
of them in the slot table and the rest the synthesis draw, and the compact
core took global routing's repair to more SLVT and larger drives. Three
settings bring the block back under release 2.4's figures:

* Synthesis runs at high effort, and registers that are constant or equal
  to another from reset on are no longer kept, since they serve no
  function (247 bits, mostly in the tiles' adder trees and the
  interpolator). The netlist has 62,768 cells.
* The tree builder's buffers below the taps and gates stop at BUFx12f. A
  leaf cluster holds 20 to 30 registers, which BUFx12f drives within the
  clock slew, and the builder had given 128 of them a BUFx24.
* After routing, cells that keep 70 ps of setup go from LVT to RVT as well
  as from SLVT to LVT, under the same rule of 50 ps kept and the hold
  margin, the clock tree's buffers excepted.

Clock gates inferred by synthesis for the enable words of the free-running
registers are not used. Their gates hang on the H-tree's first level, where
25 of them took the latest clock pin about 60 ps later, and the 64 peer link
output registers among them left port ends short.
