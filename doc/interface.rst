=====================
Ventnor-ILA interface
=====================

At its ports the block takes the chip's output samples on the west edge and
gives them back, delayed by the trim in force, on the east edge. It takes the
shared observation on the south edge, exchanges frames with the neighbouring
chips on two peer links at the north edge, and is configured through a
four-phase register port on its own clock. How the block is built is in
*Ventnor-ILA specification*, and the slot and ordering rules of the ring in
*Peer ring protocol*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 12 26

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (func)
   * - core_clk
     - in
     - 1
     - south
     - 
     - clock, 625 ps period
   * - core_rst_n
     - in
     - 1
     - south
     - asynchronous
     - at most 625 ps to the synchronizer
   * - reg_clk
     - in
     - 1
     - north
     - 
     - clock, 5.0 ns period
   * - reg_rst_n
     - in
     - 1
     - north
     - asynchronous
     - at most 625 ps to the synchronizer
   * - in_data
     - in
     - 128
     - west
     - core_clk
     - input 250 ps
   * - in_update
     - in
     - 1
     - west
     - core_clk
     - input 320 ps
   * - out_data
     - out
     - 128
     - east
     - core_clk
     - output 270 ps
   * - obs_data
     - in
     - 96
     - south
     - core_clk
     - input 360 ps
   * - obs_valid
     - in
     - 1
     - south
     - core_clk
     - input 360 ps
   * - peer_rx_data
     - in
     - 64
     - north
     - core_clk
     - input 390 ps
   * - peer_rx_valid
     - in
     - 1
     - north
     - core_clk
     - input 390 ps
   * - peer_rx_last
     - in
     - 1
     - north
     - core_clk
     - input 390 ps
   * - peer_rx_ready
     - out
     - 1
     - north
     - core_clk
     - output 390 ps
   * - peer_tx_data
     - out
     - 64
     - north
     - core_clk
     - output 390 ps
   * - peer_tx_valid
     - out
     - 1
     - north
     - core_clk
     - output 390 ps
   * - peer_tx_last
     - out
     - 1
     - north
     - core_clk
     - output 390 ps
   * - peer_tx_ready
     - in
     - 1
     - north
     - core_clk
     - input 390 ps
   * - reg_req
     - in
     - 1
     - north
     - reg_clk
     - input 2.0 ns
   * - reg_we
     - in
     - 1
     - north
     - reg_clk
     - input 2.0 ns
   * - reg_addr
     - in
     - 16
     - north
     - reg_clk
     - input 2.0 ns
   * - reg_wdata
     - in
     - 32
     - north
     - reg_clk
     - input 2.0 ns
   * - reg_ack
     - out
     - 1
     - north
     - reg_clk
     - output 2.0 ns
   * - reg_rdata
     - out
     - 32
     - north
     - reg_clk
     - output 2.0 ns
   * - scan_en
     - in
     - 1
     - south
     - both
     - held at 0 in func
   * - scan_mode
     - in
     - 1
     - south
     - both
     - held at 0 in func
   * - scan_in
     - in
     - 16
     - south
     - core_clk, bit 15 reg_clk
     - input 312.5 ps
   * - scan_out
     - out
     - 16
     - south
     - core_clk, bit 15 reg_clk
     - output 312.5 ps

A budget is the external delay, counted from the mean clock arrival at the
block's core_clk or reg_clk registers, and the minimum external delay is zero. Every input and output
is registered, with no logic between the pin and its register other than a
buffer. The register is not always next to its pin: the placement puts some
of them up to 160 um inside the die, nearer their logic, and the wire between
counts in the block's timing models. Every port is driven by a BUFx4_ASAP7_75t_R and
loaded with 5 fF. In shift mode both clocks run at 10 ns and every port has
3.0 ns each way. The scan ports are held at scan_en = 0 and scan_mode = 0 in
functional operation.

These are the ports of the 1.6 GHz grade. Release 1.2, the 1.4 GHz part, has
the same ports, pins and budgets with a core clock of 714 ps, so its reset
bound is 714 ps and its scan ports take 357 ps in func. Everything else in
this document holds for both, counted in core cycles, except the ID (section
Register map) and the window start (section Windows).


Cycles and samples
==================

Sample k (0 = earliest) of a cycle-word is bits [16k+15:16k] of ``in_data``
and ``out_data``, and bits [12k+11:12k] of ``obs_data``. The word at a port in
core cycle t has sample times 8t + k. Samples are signed two's complement, 16
bits on the trim path and 12 bits in the observation.

Cycles are counted from the end of reset. The first ``in_data`` word taken
after a core-domain reset is the one sampled at the third rising edge of
core_clk that samples ``core_rst_n`` high, and that cycle is cycle 0. A port
value "in cycle t" is the value sampled at the rising edge that ends cycle t.


Trim path
=========

The word on ``in_data`` in cycle t leaves on ``out_data`` in cycle t + 9 at
zero trim, at every LAGS value. With integer trim D (0 to 4,095) and fraction
f (0 to 255) in force, the output sample at output sample time s is

    y = floor(((256 - f) x[s - 72 - D] + f x[s - 73 - D] + 128) / 256)

with x the input samples by input sample time. A fraction of 0 gives the
input sample unchanged. After reset the trim in force is 0 with fraction 0.

``out_data`` is zero during a core-domain reset and in cycles 0 to 520 after
it, while the alignment buffer is written for the first time. It carries
samples from cycle 521 on, and STATUS.filled is 1 from then until the next
core-domain reset. The sustained rate is 8 samples every cycle, 12.8 GS/s at 625 ps,
whatever the correlator and the ring do.

Trim update
-----------

``in_update`` is the strobe that applies a pending trim. Let ``in_update`` be
high in cycle u. If a trim is pending in cycle u + 1, it is taken in that
cycle, and ``out_data`` uses the new integer and fraction from cycle u + 9 on,
and the old trim before. The input word of cycle u is thus the first one
trimmed anew. ACTIVE_TRIM shows a taken trim from cycle u + 2. A strobe with
nothing pending in cycle u + 1 changes nothing.
Strobes in consecutive cycles are separate strobes, each taking what is
pending one cycle after it.

A trim is pending as follows.

* With CONTROL.trim_source = 0 (host), a write to TRIM makes its integer and
  fraction pending.
* With CONTROL.trim_source = 1 (solver), the armed set is pending. A solved
  set that is valid and not rejected is armed when it arrives with a window
  number equal to ARM, or when ARM is written with the window number of the
  last solved set while that set is valid and not rejected. Sets are armed
  whatever trim_source is.

A strobe clears the pending flag of the source selected in cycle u + 1 and
leaves the other one. ARM resets to 0, so the set of window 0 is armed on its
arrival unless ARM is written first. Writing ARM again with the number of the
last solved set arms that set again, even after it has been applied. A write
to TRIM or ARM, and the arrival of a solved set, take effect at the end of the
core cycle in which they happen. A strobe in cycle u therefore takes a trim
made pending in cycle u or earlier, and a trim made pending in cycle u + 1
stays pending for the next strobe.

Rejected sets and timed-out windows are never armed. The host applies a set on
all chips together by arming the same window number on each, waiting until
every chip shows STATUS.armed, and strobing them in the same cycle.


Correlation results
===================

Bins
----

A window has 1,024 bins for a lag base B taken from LAG_BASE at the window
start. Bin b is lag L = B + b, and pass p = b div LAGS computes it, with
P = ceil(1024 / LAGS) passes a window. The bin is the 40-bit sum, over the
words of its pass, of the sum over k of obs[8t + k] x ref[8t + k - L], shifted
right arithmetically by SCALE and saturated to a signed 32-bit value. ref is
the ternary code of the chip's own output by ``out_data`` sample time: +1 if
the sample is above THRESHOLD, -1 if it is below -THRESHOLD, 0 otherwise.

A pass sums the first INT_LENGTH words with ``obs_valid`` high that reach
tile 0 (8 cycles after their port cycle) at least LAGS/8 cycles after the
reference of that pass was switched in. The reference of the next pass is
switched in the cycle after the last word of a pass reaches tile 0, and that
of the first pass in cycle s + 6, s being the cycle in which the window
starts. So the words of consecutive passes are separated by at least LAGS/8 port cycles, the
words in that gap count for no bin, and words with ``obs_valid`` low count for
none.

Windows
-------

Windows fill the two banks in turn from reset (0, 1, 0, 1, ...). A window
starts in core cycle s, the first cycle in which all of the following hold:

* no window is in progress;
* CONTROL.corr_enable holds 1;
* no write to CONTROL, LAG_BASE, INT_LENGTH or SCALE was performed in cycle
  s - 1 or s - 2;
* the bank to be filled has been released by the statistics engine;
* valid history covers the deepest lag of the window,
  8 x hist_cycles >= B + P x LAGS + 16, with B the LAG_BASE held in cycle s
  and hist_cycles the number of cycles of valid history (cycles in which
  ``out_data`` carries samples) up to cycle s - 2, saturating at 4,096.

The window takes LAG_BASE, INT_LENGTH and SCALE as the registers hold them in
cycle s. STATUS.window_busy reads 1 from cycle s + 1 until the window is
complete, and a window in progress completes when corr_enable falls. A
THRESHOLD write performed in cycle c applies to the ``out_data`` words of
cycle c + 3 on, so a window in progress when it changes can see both values.

A register write is performed in one core cycle and the register holds the
new value from the next cycle on (section Register port). A write to one of
the four registers therefore holds back a start for two cycles. Let s0 be the
cycle in which a window would start without the write, and c the cycle in
which the write is performed. With every other condition unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - c
     - LAG_BASE, INT_LENGTH or SCALE written
     - CONTROL written
   * - s0 - 3 or earlier
     - The window starts in s0 with the new value.
     - It starts in s0 if the written corr_enable is 1, and no window starts
       if it is 0.
   * - s0 - 2
     - It starts in s0 + 1 with the new value.
     - It starts in s0 + 1 if the written corr_enable is 1, and no window
       starts if it is 0.
   * - s0 - 1
     - It starts in s0 + 2 with the new value.
     - It starts in s0 + 2 if the written corr_enable is 1, and no window
       starts if it is 0.
   * - s0
     - It starts in s0 with the old value, and the next window takes the
       new one.
     - It starts in s0 and completes, whatever the written corr_enable.
   * - s0 + 1 or later
     - The window in progress keeps the old value.
     - The window in progress completes.

A start that is held back is judged again in the next cycle, so the history
condition is judged on the new LAG_BASE. A CONTROL write that sets
corr_enable from 0 in cycle c gives a start in cycle c + 3 at the earliest.
A write to any other register does not hold back a start. In release 2.1 and
earlier a window started from the enable and the three values as they stood
two cycles before its start, and a start did not wait for a write.

Peak and position
-----------------

On a full bank the engine takes the peak as the largest signed bin, the lowest
index on a tie. The window that it sends and keeps is the 256 bins from
start = clamp(peak - 128, 0, 768). The peak is refined with y0 = bin[peak],
ym = bin[peak - 1] and yp = bin[peak + 1], n = yp - ym and d = 2 y0 - ym - yp:

* delta = 0 when the peak is 0 or 1,023, or d = 0,
* otherwise delta = sign(n) x floor(128 abs(n) / d), so abs(delta) <= 128.

The position is (B + peak) x 256 + delta, 24 bits unsigned, in units of 1/256
sample. POSITION shows the position of the last own window.

Trim sets
---------

A window's set is complete when the frames of every configured chip, the own
one included, are held. Each chip's trim is trim = (largest position of the
set) - (own position), integer = trim >> 8 and fraction = trim & 255. A set
whose spread (largest position - smallest position) is 4,096 x 256 or more is
rejected on every chip alike, the latest chip included. It is shown in
SOLVED_TRIM with the rejected bit and with 0 in [11:0] and [23:16], and sets
STATUS.rejected, but it is never armed. A chip count of 1 gives trim 0 as soon
as the own window is complete.

A window whose set is not complete TIMEOUT core cycles after its own frame was
written into the own slot (for the first window after a reset, when it is
numbered) is timed out, and so is an open window that the chip closes on
catching up (section Ring rules). It produces no set, sets STATUS.timeout and
counts in COUNTERS. A window number passed with no own frame written is not
counted. SOLVED_TRIM and WINDOW[31:16] change only for a solved set, rejected
or not. A set of one of the first two windows that a chip numbers after a
reset or after catching up can hold that chip's position from a bank
integrated before them.


Register port
=============

Protocol
--------

The register port is a four-phase handshake on reg_clk.

#. The host drives ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req`` in the same cycle or later.
#. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the
   rise of ``reg_req`` until it sees ``reg_ack`` high, then lowers
   ``reg_req``.
#. The block lowers ``reg_ack``. The host raises the next ``reg_req`` only
   after it has seen ``reg_ack`` low.

While the core domain is out of reset, and for every address except TABLE_DATA,
``reg_ack`` rises at most 6 reg_clk cycles after the first rising edge that
samples ``reg_req`` high. The first access after a core-domain reset can take
up to 5 reg_clk cycles more, because the core half takes no request for 32 core
cycles after its reset ends, to avoid changing read data that the reg_clk half
may still be sampling. A TABLE_DATA read adds the wait of its indirect read
(section Requests that meet). ``reg_ack`` falls at most 4 reg_clk cycles after
the first rising edge that samples ``reg_req`` low. ``reg_rdata`` holds its
value until the next acknowledge and carries no defined value for a write. The
port carries one access at a time, so two register accesses never meet each
other.

Register map
------------

Registers are 32 bits wide at word addresses, and ``reg_addr`` is compared in
full. Any other address, including a word address with bits [1:0] not zero,
reads 0, ignores writes and is acknowledged. Bits not listed read 0 and ignore
writes. Writes to RO registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 7 13 8 52 12

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - identification, 0x1A11_0003
     - 0x1A11_0003
   * - 0x04
     - CONTROL
     - RW
     - [0] corr_enable, [1] link_enable, [2] trim_source (0 host TRIM,
       1 solver)
     - 0
   * - 0x08
     - CHIP
     - RW
     - [2:0] chip_number, [6:4] chip count - 1
     - 0
   * - 0x0C
     - THRESHOLD
     - RW
     - [14:0] ternary threshold T
     - 1,024
   * - 0x10
     - LAG_BASE
     - RW
     - [14:0] lag base B. A value above 31,680 stores 31,680.
     - 0
   * - 0x14
     - INT_LENGTH
     - RW
     - [23:0] valid words a pass. A value below 64 stores 64.
     - 1,024
   * - 0x18
     - SCALE
     - RW
     - [3:0] right shift of a bin. A value above 8 stores 8.
     - 0
   * - 0x1C
     - TIMEOUT
     - RW
     - [31:0] core cycles
     - 1,048,576
   * - 0x20
     - TRIM
     - RW
     - [11:0] integer, [23:16] fraction. A write makes the value pending for
       the host source.
     - 0
   * - 0x24
     - ARM
     - RW
     - [15:0] armed window number
     - 0
   * - 0x28
     - ACTIVE_TRIM
     - RO
     - [11:0] integer, [23:16] fraction of the trim in force
     - 0
   * - 0x2C
     - STATUS
     - RO, [10:8] W1C
     - [0] filled, [1] window_busy, [2] pending (a trim is pending from the
       selected source), [3] armed (an armed set is held), [8] timeout,
       [9] rejected, [10] dropped. Bits [10:8] are sticky and cleared by
       writing 1.
     - 0
   * - 0x30
     - WINDOW
     - RO
     - [15:0] current own window number, [31:16] window number of the last
       solved set
     - 0
   * - 0x34
     - SOLVED_TRIM
     - RO
     - the last solved set, with [11:0] integer, [23:16] fraction,
       [30] rejected, [31] valid
     - 0
   * - 0x38
     - POSITION
     - RO
     - [23:0] own position of the last own window
     - 0
   * - 0x3C
     - COUNTERS
     - RO, clear by write
     - [15:0] dropped frames, [31:16] timed-out windows, both saturating at
       65,535. A write clears [15:0] if its bit 0 is 1 and [31:16] if its
       bit 16 is 1 (section Counters).
     - 0
   * - 0x40
     - TABLE_ADDR
     - RW
     - [9:0] bin, [12] bank, [18:16] chip number, [24] select (0 bin table,
       1 peer window)
     - 0
   * - 0x44
     - TABLE_DATA
     - RO
     - a read returns the 32-bit bin that TABLE_ADDR selects
     - none

A saturating field is judged on its own bits, so a LAG_BASE write of 0xFFFF
stores 31,680 and an INT_LENGTH write of 0 stores 64. TRIM reads back the last
value written. WINDOW[15:0] is the number given to the last own window whose
frame was made, 0 until the first. Window numbers count modulo 2^16.

For a bin-table read, TABLE_ADDR[9:0] is the bin of bank [12] and [18:16] is
ignored. For a peer-window read, [18:16] selects the chip, [7:0] is the bin of
that chip's 256-bin window (window bin i is table bin start + i of that chip),
and [12] and [9:8] are ignored. A bin that was never written since power-up
reads an undefined value, because no reset clears the macros.

Counters
--------

COUNTERS[15:0] counts the pulses of ``frame_dropped`` and COUNTERS[31:16] the
windows that time out, one each a core cycle at most. Each field stops at
65,535. A write to COUNTERS clears [15:0] when ``reg_wdata[0]`` is 1 and
[31:16] when ``reg_wdata[16]`` is 1. The other bits of the written value are
ignored, a write with both bits at 0 changes nothing, and a write never sets a
count. Reads return the counts as before.

A clear takes effect at the end of the core cycle in which the register file
performs the write, the same cycle in which a write to any other register
takes effect. The clear is loaded at the clock edge that ends that cycle, the
core half raises its acknowledge level at the next edge, and ``reg_ack``
follows through the acknowledge synchronizer. A read of COUNTERS that the host
starts after it has seen ``reg_ack`` high for the clear therefore returns no
event counted before the clear. An event in the core cycle in which its field
is cleared is counted after the clear, and the field then reads 1. An event in
the next cycle counts as usual. At the clear no event is lost or counted
twice, and a clear of one field leaves the other field as it is.

There is no read-and-clear in one access, because a write returns no read
data. Events counted between the access of the host's last read and the
access of the clear are cleared without being read. A host that must see
every event reads COUNTERS without clearing and takes the difference of two
reads, and uses the clear to restart a field that has saturated or whose
history no longer matters.

CHIP must be written only while CONTROL.link_enable is 0, and chip_number must
be below the chip count. With link_enable 0 the block sends and accepts no
frame. A frame whose header has been taken is completed. A header not yet
taken is withdrawn while link_enable is 0 and presented again when it is set,
unless its frame is discarded first (*Peer ring protocol*, section Link
handshake). Otherwise ``peer_tx_valid`` and ``peer_rx_ready`` stay low.


Peer links
==========

Signalling
----------

Each link is 64 bits with valid, ready and last. A word is transferred in a
cycle in which valid and ready are both high at the pins. Both ends register
their link pins, so a word is presented for one cycle (``peer_tx_valid`` high
with ``peer_tx_data`` and ``peer_tx_last``) and valid is low in the next cycle,
in which the transmitter learns from its registered ready whether the word was
taken. A word that was not taken is presented again two cycles later, unless
it is a header withdrawn while link_enable is 0 or for a frame of an older
window (*Peer ring protocol*, section Forwarding and order), or its frame is
discarded at the transmitter's timeout. The receiver raises
``peer_rx_ready`` for one cycle at a time, for a presentation that it can take.
A link therefore carries at most one word every two cycles. ``peer_tx_last`` is
high on word 128 of a frame only. The full rules are in *Peer ring protocol*,
section Link handshake.

Frame format
------------

A frame is 129 words. Word 0 is the header, and word j (1 to 128) carries two
bins of the sender's 256-bin window.

.. list-table::
   :header-rows: 1
   :widths: 12 18 46

   * - Word
     - Bits
     - Field
   * - 0
     - [63:61]
     - source chip number
   * - 0
     - [60:58]
     - hop count
   * - 0
     - [57:42]
     - window number
   * - 0
     - [41:18]
     - position of the source chip (24 bits)
   * - 0
     - [17:8]
     - window start, 0 to 768
   * - 0
     - [7:0]
     - zero when sent, ignored when received
   * - 1 to 128
     - [31:0]
     - window bin 2(j - 1)
   * - 1 to 128
     - [63:32]
     - window bin 2(j - 1) + 1

Ring rules
----------

* Chip i transmits to chip (i + 1) mod count.
* A chip sends its own frame with hop count 1.
* A receiver stores a good frame in the slot of its source, and forwards it
  with hop count + 1 while the hop count is below count - 1.
* A frame is bad, and is dropped, if it is not 129 words up to and including
  the first word with ``last``, if its source equals the own chip number or is
  not below the chip count, or if its hop count is 0 or not below the chip
  count. ``frame_dropped`` pulses once for each, COUNTERS[15:0] counts it and
  STATUS.dropped is set.
* A frame that waits at the transmitter past its timeout is discarded (*Peer
  ring protocol*, section Link handshake). If its first word was already
  taken, the next chip sees it short and drops it.
* A frame of a window that is already solved or timed out is forwarded as
  usual and its slot is freed once it has been forwarded (at once if it is not
  forwarded).
* Own windows are numbered from 0. After a core-domain reset, the first own
  window is numbered one after the window number of the first good frame
  received, or 0 if none is received within TIMEOUT cycles of the first own
  frame being ready. With a chip count of 1 numbering starts from 0 at once.
* A chip that holds a frame of another chip of a window newer than its own
  closes its open window as timed out and advances its window number until it
  has caught up (*Peer ring protocol*, section Window numbers). Its next own
  frame takes that number. A frame 16,384 to 49,152 windows from the chip's
  number either way counts as newer only from a lower chip number.

A slot is free only once its frame has been forwarded and read by the solver,
and the receiver holds ``peer_rx_ready`` low while the slot of an arriving
frame is not free. The order of transmission is given in *Peer ring
protocol*.


Resets
======

Each reset pin is synchronized by two flops of its own clock. The domain is in
reset from the second rising edge of its clock that samples the pin low until
the second edge that samples it high, so a reset pulse must be at least two
cycles of its clock long. In scan mode the pin drives the domain reset
directly. No port accepts a transfer while the logic behind it is in reset.
The outputs take their reset values from the third rising edge that samples
the pin low. A link word transferred at that edge is lost with the frame that
the reset cuts off.

.. list-table::
   :header-rows: 1
   :widths: 18 40 40

   * - Port
     - Core-domain reset alone
     - Register-domain reset alone
   * - in_data, in_update
     - not taken, and a strobe is lost
     - unaffected
   * - out_data
     - zero, then zero until cycle 521 after the reset
     - unaffected
   * - obs_data, obs_valid
     - ignored, and the window in progress is lost
     - unaffected
   * - peer_rx_ready
     - low
     - unaffected
   * - peer_tx_valid
     - low, and a frame in progress is cut off
     - unaffected
   * - reg_ack, reg_rdata
     - no new access is acknowledged, and a reg_ack that is high stays high
       with reg_rdata unchanged until reg_req falls
     - reg_ack low and reg_rdata 0 during the reset
   * - registers
     - all return to their reset values
     - keep their values

**Core-domain reset alone.** Every core register, counter, pending trim, armed
set, held header, slot and window number returns to its reset state, and the
trim in force becomes 0 with fraction 0. The macros keep their contents. A
register access whose ``reg_ack`` is already high is complete. ``reg_ack`` and
``reg_rdata`` stay as they are until ``reg_req`` falls, then ``reg_ack`` falls
as usual, and the access is not performed again. A request whose ``reg_ack``
has not risen waits through the reset and is performed once after it, with
the effect of one access made after the reset. The exception is an access that
the core half had already performed when the reset pin fell: its ``reg_ack``
can still rise up to 3 reg_clk cycles after the pin falls, and a write so
acknowledged is cleared by the reset. A host that resets the core should
therefore repeat the writes of the last 3 reg_clk cycles before the reset. A frame cut off by the reset
reaches the next chip short or joined to the next frame sent, and is dropped
there. If the upstream chip was in the middle of a frame, the rest of that
frame is taken after the reset and dropped as a short frame.

**Register-domain reset alone.** The reg_clk half of the bridge is cleared, so
``reg_ack`` and ``reg_rdata`` are 0 and no request is taken. The core keeps
running, with its registers unchanged. An access in flight is performed at
most once, and whether it is performed is free. After the reset a request is
served once the core half has finished the access that was in flight, so a
request raised in the first cycle after the reset is served, possibly a few
cycles later.

**Counter clears and resets.** A core-domain reset clears both COUNTERS
fields. A clear write whose access is performed before the reset pin falls is
overtaken by the reset, with the same result. If its acknowledge is lost to
the reset, the write is performed once more after the reset, which changes
nothing, because no frame is taken and no window runs before CONTROL is
written again. A clear write that waits
through a core-domain reset, including one raised in the first reg_clk cycle
after the reset ends, is performed once after the core half's 32-cycle wait,
and clears the events counted since the reset up to its own cycle. A clear
write in flight when the register domain is reset is performed at most once,
and whether it is performed is free, so each field it names reads either the
count without the clear or the events since the clear. Events are counted
through a register-domain reset as usual. A clear write raised in the first
reg_clk cycle after a register-domain reset is performed once, after the
access that was in flight, and clears as above.

**Window starts and resets.** A core-domain reset loses the window in
progress, and windows fill the banks from bank 0 again.
Through the reset and in the first core cycle after it, no window starts and
STATUS.window_busy reads 0, because CONTROL.corr_enable is 0. The first
window after the reset starts no earlier than three cycles after the CONTROL
write that sets corr_enable, which the core half performs at the earliest 32
cycles after the reset ends, and only once valid history covers its deepest
lag. A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE that waits through a
core-domain reset, including one raised in the first reg_clk cycle after it,
is performed once after the reset and holds back a start like any other
write. A register-domain reset leaves the window in progress and the start
rule as they are. A write in flight through it is performed at most once, and
if performed, it holds back a start in the two cycles after the cycle in which
it is performed, as above.

**Both.** Each half behaves as above. An access in flight is lost or
performed once, and the registers hold their reset values after both resets
have ended.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 60

   * - Case
     - Outcome
   * - TABLE_DATA read of a bin table while the bin writer or the peak search
       and extraction use its macros
     - The read waits until the engine leaves the macro idle. It returns the
       bin as written at the time the read is served, which is the bin of the
       window in progress if its pass has been written, else the earlier
       content of the bank.
   * - TABLE_DATA read of a peer window while a frame arrives into that slot
       or is forwarded from it
     - The read waits while the receiver or transmitter uses the macro and
       returns the bin as stored when it is served, from the old frame or
       the new one. Which of the two it is, is free.
   * - TRIM written while a host trim is pending
     - The later write replaces the pending value.
   * - TRIM written in the cycle of trim_taken (cycle u + 1)
     - The strobe takes the earlier pending value, and the written value stays
       pending for the next strobe.
   * - Strobe while the solver finishes a set that ARM selects
       (trim_source 1)
     - A set that arrives in core cycle v is taken by a strobe in cycle u if
       v <= u, and stays pending for the next strobe if v >= u + 1. A set
       that arrives in cycle u + 1 while an older armed set is pending
       replaces it after the older one has been taken.
   * - ARM written in the cycle in which a set is solved
     - The arriving set counts as the last solved set and is compared with
       the written value. It is armed if its window number equals the written
       value, and not armed if it equals only the old one.
   * - A new set armed while an armed set is held
     - The new set replaces the held one.
   * - CONTROL.trim_source written in the cycle of trim_taken
     - The strobe takes from the source selected before the write and clears
       that source's flag.
   * - W1C write of STATUS[10:8] in the cycle in which the bit is set
     - The set wins and the bit stays 1.
   * - A counter at 65,535 when another event arrives
     - It stays at 65,535.
   * - COUNTERS write that clears a field in the core cycle of an event of
       that field
     - The clear comes first and the event is counted after it, so the field
       reads 1. This holds at 65,535 too.
   * - COUNTERS write that clears one field while the other field counts an
       event
     - The cleared field reads 0, or 1 if it also had an event in that cycle,
       and the other field counts its event as usual.
   * - LAG_BASE, INT_LENGTH or SCALE written during a window
     - The window in progress keeps the values it started with. The next
       window takes the new ones.
   * - CONTROL, LAG_BASE, INT_LENGTH or SCALE written in the two cycles
       before a start
     - The start waits until the third cycle after the write, and the
       window takes the written value (section Windows).
   * - CONTROL, LAG_BASE, INT_LENGTH or SCALE written in the cycle of a start
     - The window starts with the values held before the write.


Unit interfaces
===============

These rules hold inside the block. The unit benches check them, and the
cycle numbers in them are core cycles.

* **Trim path.** In cycle u + 1 after a registered strobe, ``trim_taken``
  pulses for one cycle if ``pend_valid`` is high, and ``pend_int`` and
  ``pend_frac`` of that cycle are taken. ``hist_data`` is the trimmed word at
  stage 7, the value that ``out_data`` shows 2 cycles later, and
  ``hist_valid`` is high exactly for words that will be shown as samples.
* **History.** A code is {nonzero, negative}, so 00 is zero, 10 plus and 11
  minus. ``hist_cycles`` counts cycles written with ``hist_valid`` high,
  saturating at 4,096. ``ref_window`` in cycle n holds, in bits [2i+1:2i],
  the codes of the own-output samples at sample times 8t - L - 7 + i for
  i = 0 to 14, where t = n - OBS_DELAY and L is ``ref_lag`` as given in
  cycle n - REF_LATENCY. OBS_DELAY is 8 and REF_LATENCY is 4. Any L from 0 to
  32,767 whose samples are covered by ``hist_cycles`` is served, the newest
  samples included.
* **Correlator.** The word of port cycle t reaches tile 0 in cycle t + 8.
  Bank k is macros 4k to 4k + 3, with bin i in macro 4k + (i mod 4) at word
  i div 4. ``bank_full[k]`` rises when the last bin of a window is written
  into bank k, with ``bank_lag_base[k]`` the window's B, and a one-cycle
  ``bank_release[k]`` clears it. On the table read port the request is a level
  held with bank and address until ``tbl_rd_ack``, which is high in the cycle
  the macros are read. ``tbl_rd_valid`` is high exactly 2 cycles after
  ``tbl_rd_ack``, with bins 4a to 4a + 3 of address a in ``tbl_rd_data``,
  bin 4a in [31:0]. A read of the bank being written waits while the bin
  writer uses its macros. One clock gate serves each tile, with its test
  enable on scan_en.
* **Memory wrappers.** Each memory clock pin has its own clock gate, whose
  enable is the port enable that the macro samples at that edge (read and
  write enable of a 128x64 register file, chip enable of a 256x32 macro) and
  whose test enable is scan_en. The gated clock rises exactly at the core
  edges where that enable is high, or at every edge while scan_en is high, and
  every access keeps its cycle. The trim path, the history, the correlator and
  the statistics engine each take scan_en as ``test_en`` for their wrappers.
* **Statistics engine.** ``solved_valid`` pulses once a set with
  ``solved_window``, ``solved_int`` and ``solved_frac``, and
  ``solved_rejected`` is high with it for a rejected set.
  ``solved_timed_out`` pulses instead of ``solved_valid`` for a window that
  timed out. The indirect read is a level ``ind_req`` held with ``ind_addr``
  (the TABLE_ADDR layout) until the one-cycle ``ind_ack``, which carries the
  bin in ``ind_data``. Bin-table reads go through the table read port.
* **Register file.** ``pend_valid``, ``pend_int`` and ``pend_frac`` come
  straight from registers. The core half holds ``req`` with ``we``, ``addr``
  and ``wdata`` until ``ack``. The access is performed in the first cycle in
  which ``req`` is high and ``ack`` is low (a TABLE_DATA read then waits for
  ``ind_ack``), and ``ack`` is high for the one cycle after it. A COUNTERS
  field cleared in cycle c reads in cycle c + 1 the number of its events
  (``frame_dropped`` or ``solved_timed_out`` high) in cycle c, 0 or 1.
  ``window_write`` is high in the cycle in which a write to CONTROL, LAG_BASE,
  INT_LENGTH or SCALE is performed, and the correlator's pass control starts
  no window in the two cycles after it (section Windows).
