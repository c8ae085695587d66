=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a fault that the review showed with a failing case,
the fix that the specification now carries, and the run that covers it. Rows
12 to 15 are further faults of the plan, found after the first eleven were
fixed. A status gives the result of the runs at the time of the RTL freeze; the
timing rows come from the whole sign-off run recorded in runs/signoff.csv.
Rows 19 to 26 come from the review of the memory clock gates of release 1.1,
which worked cases through the specification and the change alone; their
status is that of the sign-off run recorded in runs/power-02-memory-gates.rst.
That review also worked accesses at every gate (back-to-back, the first cycle
after reset, the alignment buffer's late write, the history's group write,
the table and indirect reads), the enable's setup and hold at the gate's
latch, scan shift and capture, and a core reset in mid-traffic, and found no
fault in them.
Rows 27 to 35 come from the review of the COUNTERS clear of release 1.2, made
on the specification, the RTL patch and the ECO's sign-off configuration
before the patch was committed. That review also worked events in the cycles
before, of and after a clear, a clear at 65,535, each bit alone and both
together, a clear across either reset and in the first cycle after each,
scan capture through the new cone, and the ID change, in the register file
alone and with the bridge and both reset synchronizers, and found no fault in
them. Their status is that of the ECO's sign-off in
runs/signoff-08-release-1.2.rst.
Rows 36 to 42 come from the review of the 1.6 GHz grade, made on the
specification, the constraint change and the run record of release 1.2 at
625 ps alone, before the grade's sign-off. That review also worked a retimed
or precomputed path (the grade has none), a reset across a pipeline stage,
scan and gating of new registers (none are added), hold inside the block at
the fast corner (+8.4 ps), the insertion delay and skew, the port registers'
window, the crossings at 625 ps, the scan and register ports, and TIMEOUT and
the exchange time in nanoseconds, and found no fault in them. Their status is
that of the grade's sign-off in runs/signoff-09-release-2.0.rst.
Rows 43 to 49 come from the review of the release 2.1 layout, made on the
specification's section Release 2.1 layout and on the release's first
layout (runs/route-13-spares-port-registers.rst), before the layout that
was signed off. That review also worked the count of port registers, the
pool's size against the 2% limit, the mapping of the counter clear, the
spares near the counters, padding, the reserved tracks, utilization, the
spare flops' clock leaves, equivalence and power, and found no fault in
them. Their status is that of release 2.1's sign-off in
runs/signoff-10-release-2.1.rst.
Rows 50 to 56 come from the review of release 2.2's window start rule and its
metal-only ECO, made on the specification and the change alone (the RTL
patch, the plan's gate mapping and release 2.1's routed netlist) before the
patches were committed. That review also worked corr_enable cleared in the
cycle before a start, a LAG_BASE write one cycle before a start and in the
cycle in which the history condition becomes true, a core reset in
mid-window and the first cycle after it, the new register's unknown value at
power-up, each row of the interface's table of write cycles against the
patched RTL, the function of every tapped net over all values of the address,
request, write enable, acknowledge and busy bits, the gates' next states
against the patched RTL, the drive of the x1 spares, the clock leaf of the
spare flop, hold on the new paths at the fast corner and the spare flop's
name in equivalence, and found no fault in them. Their status is that of the
ECO's sign-off in runs/eco-04-window-start-metal.rst.
Rows 57 to 62 come from the review of release 2.3, made on the requirements
and the specification's section Release 2.3 layout alone, before the RTL and
the flow changes were committed. That review also worked a dump in the last
cycle of a pass and of the last pass of a window, a frame leaving while the
core reset rises and falls, a discarded frame whose read returns in FINISH,
a slot load in the first cycle after a reset, scan shift and capture through
the new gates, the enables' hold at the fast corner, the register counts,
the power estimate and the SLVT share, and ran an equivalence simulation of
the three gated units against the ungated ones (four seeds of 200,000
cycles, resets and discards included, no mismatch, and thousands of
mismatches with a term taken out of an enable), and found no fault in them.
Their status is that of release 2.3's sign-off in runs/release-2.3.rst.
Rows 63 to 73 come from the review of release 2.4's closure, made on the
requirements and the specification's section Release 2.4 closure alone,
before the flow changes of the port ends were committed. That review also
worked the sign of the port register offset, the sum of the two parts of
the flow's difference at the peer link inputs (5.2 to 6.3 ps against the
5 to 6 ps seen), the 7 ps register bound against sign-off's 2.6 ps, the
reference register chosen on the routed parasitics, the comparator's
merge on 200,000 random pairs and every byte boundary, a TIMEOUT write
while a window is open (the time-out follows the new value in the same
cycle as before), the comparator's timing, and scan, latency and register
names through the new cells, and found no fault in them. Their status is
that of release 2.4's sign-off in runs/release-2.4.rst.
Rows 74 to 79 come from the review of release 3.0's floorplan, made on the
requirements and the specification's section Release 3.0 floorplan alone,
after the first trial placements and before the flow changes were committed.
That review also worked the die and core figures against the ceiling, the
row count and band heights, the pin counts on every side against the port
list (609 pins, 571 data port ends) and their spans at the stated pitch, the
M6 and M7 tracks left by the reserved tracks and the straps, the H-tree's
distances, and the setup budgets of the sample and peer link inputs, and
found no fault in them. Their status is that of the sign-off of the compact
block of ad040f6 (*Sign-off of release 3.0 from a new checkout*).
Rows 80 to 86 come from the review of the ring's catching up and switch, made
on the requirements, the specification and *Peer ring protocol* alone, after
the models passed and before the documents were final. It worked rings of 2, 3
and 8 chips through restarts, a cleared link_enable, two pending frames on
both sides of the open window, the switch against the discard and
link_enable, and window numbers through 0 and half the range. Their status is
that of the documents and the unit benches of release 3.0.
Rows 87 to 93 come from the review of the far window numbers and the own
slot's release, made on the RTL change, *Peer ring protocol*, the timed model
and the slot table bench after the block of ee24b50 was laid out. It ran the
models' twelve checks and ten broken variants and the slot table bench on four
changed copies of the RTL, and reasoned about rings of more than three chips.
Its four-chip model runs did not finish within 240 s, which decides nothing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two chips at positions 100 and 103 start with trims 0. Adding the
       applied trim to latest minus own gives (3, 0), then (6, 0), then
       (9, 0) until the 12-bit trim wraps, since the history already sees the
       applied trim, and adding the window start to a peak counted from bin 0
       counts it twice.
     - high
     - Position is lag base + peak bin + fraction, and trim is the latest
       position minus the own one, with no applied-trim term. A set needing
       4,096 samples or more is rejected on every chip with a status bit.
     - +test=solver (five windows with a fixed 3-sample skew and a nonzero
       starting trim, trims stay (3, 0), and a set needing 4,200)
     - passed (+test=solver)
   * - 2
     - At LAGS 48 and length 64, with the pass control moving one tile a cycle
       and the reference one tile every two, tile 5 spends the first 5 cycles
       of each pass on the previous pass's reference, so 7.8% of its terms
       come from lags 48 lower.
     - high
     - The start and end of a pass travel with the observation word, and the
       reference is switched LAGS/8 cycles before the pass's first word, so
       every tile holds the new reference before the pass reaches it. The
       first fix, control travelling with the reference, fails on gaps
       (row 14).
     - correlator unit bench at LAGS 16 and 64, and +test=window at LAGS 48
       (bin-exact against the direct sum, peak in the last tile)
     - passed (unit bench at 16 and 64, +test=window)
   * - 3
     - Trims of 4,088 to 4,095 read the buffer word 512 cycles back at the
       edge where the newest word is written to the same pair and address,
       and the 1R1W macro's read during that write is undefined.
     - high
     - Each cycle-word is written one cycle late from a second write
       register, and the two newest words are served from the write
       registers.
     - +test=trims (trims 4,088 to 4,095 with fraction 128, with a macro
       model that returns X on a same-address read and write, and the
       wrapper's assertion)
     - passed (+test=trims)
   * - 4
     - Delays of 500 and 2,500 samples need lag bases 0 and 2,000, so both
       peaks fall at bin 500. Each chip adds its own lag base to both peaks
       and both compute trims (0, 0).
     - medium
     - The header carries the sender's full position.
     - +test=solver (two chips with different lag bases give the same set)
     - passed (+test=solver)
   * - 5
     - The host reads bin 5 of the bank being filled in the cycle in which the
       bin writer writes bins 4 to 7, and the single-port macro gets a read
       and a write together.
     - medium
     - An indirect read is served only in a cycle in which no engine uses the
       macro, and waits otherwise. The value returned is stated in the
       interface.
     - +test=registers (table and peer-window reads that meet the engine,
       each value checked)
     - passed (+test=registers, +test=ring1, unit bench)
   * - 6
     - In a ring of chips 0, 1 and 2 with chip 1's core held in reset,
       chip 0 waits to transmit for ever and chip 2 receives nothing. Both
       time out, solve alone and drop their live trims to zero, and their
       window numbers never match again after the release.
     - high
     - A timed-out window applies no trim and sets a status bit. A frame
       waiting past TIMEOUT is discarded at the transmitter. A chip leaving
       reset takes its window number from the first complete header.
     - +test=ring3 (chip 1 in core reset for three windows from mid-frame,
       live trims unchanged, all chips agree within two windows of the
       release), +test=frames (missing peer), ring message model
     - passed (+test=ring3; +test=core_reset allows four windows after the DUT's own reset)
   * - 7
     - At 8 chips, LAGS 48 and length 64 a window takes 1,408 cycles while
       each link needs 1,806 cycles for its frames, so the next frame from
       chip i - 1 overwrites its slot at chip i before chip i has solved, and
       every chip mixes windows.
     - high
     - A slot is free only once forwarded and read by the local solver, and
       the receiver waits otherwise. The transmitter sends the oldest
       window's frames first, and its own next frame only after forwarding
       every frame of the current window.
     - ring message model, ring receive pipeline model, +test=ring8 (length
       64, windows aligned and offset by 0.9 window)
     - passed (both models, +test=ring8)
   * - 8
     - ``out_data`` is zero for about 520 cycles after reset while the
       history covers the deepest lag by about cycle 140, so the first window
       correlates its early passes against zeros and misses a true position
       of 100.
     - medium
     - History counts as valid from the first cycle of real output, and a
       window starts only once valid history covers its deepest lag.
     - +test=window (first window from reset, true position 100)
     - passed (+test=window)
   * - 9
     - With scan_en held at 1 in the flow, the timer passes no edge through
       the clock gates, so chain links between gated branches are never
       repaired. One arrives at about 42 ps at the fast corner against a 48 ps
       hold requirement.
     - high
     - The flow's constraints leave scan_en and scan_mode free, and only the
       sign-off modes hold them.
     - shift-mode hold at the fast corner in the sign-off timing check,
       compared with the flow's own report
     - passed: shift hold +5.8 ps at FF in sign-off at 828d24b, +6.4 ps in the flow's routed check, with hold repaired again on the routed block
   * - 10
     - A 17-bit subtract, an 8-row product and a 25-bit add in one stage take
       about 850 ps at the slow corner with SLVT cells, against a 714 ps
       period.
     - medium
     - Both products form one carry-save tree in stage 6, and the add and
       rounding follow in stage 7. The latency stays 9.
     - placed slow-corner timing (trim path)
     - passed: func setup +41.6 ps at SS in sign-off
   * - 11
     - The 256 bins fill the 8,192-bit peer window macro, so a stored frame
       has no room for its header, and at three chips the second hop leaves
       without one and is dropped.
     - medium
     - Every chip's header is kept in a register array of eight entries, read
       by the forwarder and the solver.
     - +test=ring3 and +test=ring8 (header and length of every forwarded
       frame), ring message model (header in the message)
     - passed (+test=ring3, +test=ring8, ring message model)
   * - 12
     - In a ring of three chips, chip 2 times out on window 5 while chips 0
       and 1 solve it, and a common strobe applies new trims on chips 0 and 1
       only, so the chips stay misaligned until a later window.
     - high
     - A solved set is tagged with its window number and held until the host
       arms that number in ARM. The armed set is applied at the strobe, and
       the host strobes all chips once all show the same solved window, so a
       chip without that set changes nothing.
     - +test=solver (armed window numbers), +test=ring3 (trims unchanged
       while a chip is in reset)
     - passed (+test=solver)
   * - 13
     - A chip released from reset sends a frame of a window that the others
       have already timed out. Held for a solver that never reads it, the
       frame keeps its slot, and the ring stalls. The chip, numbering from 0,
       also never matches the ring's window count.
     - high
     - Frames of a closed window (solved or timed out) are freed once
       forwarded. After a reset the first own window is numbered one after
       the first complete header received, or 0 if none arrives within the
       timeout.
     - +test=frames (restarted peer sending a window already closed),
       +test=ring3, ring message model
     - passed (+test=frames, ring message model)
   * - 14
     - At LAGS 48 with ``obs_valid`` high for words 0 to 63 and low after,
       pass boundaries travelling with the reference start tile 5's pass 5
       words after tile 0's, so tile 5 sums only 59 valid words.
     - high
     - The start and end of each pass travel with the observation through
       the array, and the reference is switched LAGS/8 cycles before each
       pass. The words in between are summed by no lag, so gaps in
       ``obs_valid`` change no bin.
     - +test=window (obs_valid gaps), correlator unit bench at LAGS 16 and 64
     - passed (+test=window, unit bench)
   * - 15
     - A core-domain reset while ``reg_ack`` is high and ``reg_req`` still
       held drops the core acknowledge. A bridge that follows it lowers
       ``reg_ack`` under a held request and performs the access a second time
       after the reset.
     - high
     - Once ``reg_ack`` is high, a core-domain reset leaves ``reg_ack`` and
       ``reg_rdata`` unchanged until ``reg_req`` falls, and the access is not
       repeated. A request not yet acknowledged waits through the reset and is
       served after it.
     - +test=core_reset (reset while reg_ack is high and reg_req held, and an
       access in the first cycle after the reset), +test=reg_reset
     - passed (+test=core_reset, +test=reg_reset)
   * - 16
     - The plan gave the block the whole 3% drop limit (21 mV a rail) and then
       said that its 8.9 mV left 1.73% to the chip. The chip's drop adds to
       the block's, so a block that later drops 18 mV still passes its own
       check and leaves the chip 3 mV.
     - medium
     - The limit is shared: the block takes 1.5% (10.5 mV) a rail and the
       chip 1.5%. Sign-off still checks the whole 3%, since the locked limit
       cannot be tightened in the configuration, and each run record reads
       the block's drop against its share.
     - sign-off ``ir``, read against 1.5% in the run record
     - open: checked by reading, not by a check that fails
   * - 17
     - The plan said that the macros are fed by the core's M5 straps that
       cross them, and also that each macro has M5 straps of its own, placed
       from its edge. A macro whose edge is not on the core's strap pitch
       would then carry two sets of straps within spacing of each other.
     - low
     - The core's M5 straps stop at each macro's grid, so the macro's own
       straps are the only M5 over it; the plan says so.
     - sign-off ``drc`` and ``grid``
     - passed (0 judged DRC markers)
   * - 18
     - The plan put the register files' larger drop down to narrower
       columns, but both macro kinds are 8.36 um wide.
     - low
     - The reason is power density: 2.0 mW on 8.36 x 33.6 um (7.1 uW/um2)
       against 1.5 mW on 8.36 x 42.0 um (4.3 uW/um2), in abutted pairs.
     - sign-off ``ir`` by macro row (scripts/macro_drop.py)
     - passed
   * - 19
     - The expected workload power adds up to 141.8 to 142.0 mW, and the goal
       is at most 142 mW, so any error above 0.2 mW fails it. The estimate
       holds a 5% allowance (about 3 mW) on the standard cells, and the
       table's rounded rows add up to 141.7 mW against the 141.9 mW given.
     - medium
     - None for the goal, which was set from the specification's figure
       before the changed layout was read and is not moved. The text now gives
       the cell figures to two decimals and says that the block figure is the
       sum of unrounded rows.
     - sign-off ``goals`` (power_mw)
     - passed (141.0 mW)
   * - 20
     - The specification put the alignment buffer's unused reads down to
       trims below two cycle-words. At a trim of 8 to 15 samples one pair is
       read every cycle, which adds 7.5 mW, and at 16 or more two pairs are
       read, which adds 15.1 mW.
     - medium
     - The reads stop only below one cycle-word (the workload's trim is 2
       samples). The specification gives the power at larger trims, and the
       goal holds for the workload alone.
     - reading of ``ila_trim_address``; sign-off ``power`` on the workload
     - fixed in the text
   * - 21
     - The power table called the peer windows' 0.020 a rate of each pin, but
       the workload's chip is one of a ring of three, and five of the eight
       windows are never enabled.
     - low
     - The column gives the mean over a group's pins, and the text says that
       windows 0 to 2 run at 0.035 to 0.069.
     - ``make workload-activity``
     - fixed in the text
   * - 22
     - The specification named a read-modify-write of the bin writer, which
       has none: it only writes four bins a cycle.
     - low
     - The text names the accesses that exist: the writer's four-bin writes,
       and the peak search's, extraction's and indirect reads through the
       table port.
     - memories unit bench; top-level bench
     - fixed in the text
   * - 23
     - The specification said that every gate's enable comes from a register,
       but the 256x32 macros' enables are combinational (bank write or
       acknowledged read, frame access or granted indirect read). These paths
       lose 33 to 43 ps of setup against the old check at the macro pin.
     - low
     - The text says which enables are combinational. Their setup to the
       gate's clock pin is timed in every mode.
     - sign-off ``slack``
     - passed (setup +57.5 ps at SS)
   * - 24
     - The specification expected one delay cell on each macro branch and
       about 40 ps in the gate. From release 1.0's 90 cells on 32 branches and
       the gate's 43 to 48 ps at 25 fF, one to three cells are to be expected.
     - low
     - The text gives 43 to 48 ps and the counts of the run: 37 delay cells
       on 32 macro branches (27 with one, 5 with two), and says what "early"
       is measured against.
     - flow clock tree log (``4_1_cts.log``)
     - fixed in the text
   * - 25
     - The clock tree text still gave each macro a buffer beside its clock
       pin and counted every clock gate at the branch points, and did not say
       whether skew counts the gates' clock pins, which lie 60 to 70 ps ahead
       of the latest register branch by design. The interface's unit
       interfaces did not name the test enable of the wrappers.
     - low
     - The text places the macro buffers beside the gates, counts 8 register
       gates and 48 memory gates, and counts insertion and skew at the
       registers' and macros' clock pins only. The interface has a rule for
       the memory wrappers.
     - sign-off ``clocks``; scripts/clock_report.tcl
     - fixed in the text
   * - 26
     - A power check that gave every clock-network pin two transitions a
       period, whatever the activity file says, would still charge the gated
       macro pins 181 mW, and the goal would fail.
     - low
     - None needed: the power check annotated 100% of the pins from the
       workload, and its macro clock part fell from 180.8 to 15.5 mW, equal to
       the enable rates' prediction.
     - sign-off ``power``; scripts/power_groups.py
     - passed
   * - 27
     - The ECO's placement check counts every removed start cell, and the
       ECO removes the 23 gates of the old counter and ``rdata`` cones by
       design, but the configuration listed none of them.
     - high
     - ``[frozen]`` lists the 23 gates under ``except`` with their reason.
     - sign-off ``frozen`` of the ECO
     - passed (``frozen``: 23 changes, all listed)
   * - 28
     - Fillers within 2 um of a new cell were to give way: about 1,150 fill
       cells around the changed registers, far over the estimate of 150
       removed and 60 placed, and so over the cell goals.
     - high
     - Each new cell takes the nearest run of fillers wide enough for it and
       its padding, and only the fillers under it give way. The estimate was
       derived again. Sign-off's figures count no fillers, so the cell goals
       were tightened to twice the estimate without them (164 added, 46
       removed).
     - ECO stage log; sign-off ``frozen`` and ``goals`` of the ECO
     - passed (95 fill cells freed, 195 placed; 72 added, 23 removed)
   * - 29
     - The ECO stage took fill to be the FILLER cells alone, but half the fill
       cells of the block are DECAP cells, which were then locked like logic.
     - medium
     - Fill is every master of the kit's fill list.
     - ECO stage log
     - fixed in the stage
   * - 30
     - A host that reads COUNTERS and then clears it loses the events counted
       between the two accesses, although the interface said that no event is
       lost (read 3, one event, clear, read 0).
     - medium
     - No change to the RTL, which keeps the port otherwise as it was. The
       interface says that there is no read-and-clear, that the events between
       the last read and the clear are cleared unread, and how a host that
       needs every event counts by differences.
     - ``+test=counters`` (read, event, clear, read)
     - passed
   * - 31
     - No check of the ECO covered the scan chains, which the netlist change
       rebuilds on all 13,763 registers: equivalence holds scan_en at 0 and
       leaves scan_out out.
     - medium
     - The ECO stage compares every register's scan flop and scan source and
       every scan output's source with the release's and stops on a
       difference, and the scan flush runs on the ECO's netlist.
     - ECO stage log; ``scripts/scan_flush.sh`` on the ECO's netlist
     - passed (13,779 chain entries equal; 16 chains flushed)
   * - 32
     - No test of the clear existed, and the ECO's configuration named a
       bench run that was not yet written.
     - medium
     - The test patch adds ``+test=counters`` to the top-level testbench and
       a unit bench of the register file.
     - ``+test=counters``; ``make eco-unit-bench``
     - passed (12 of 12 runs; register file bench)
   * - 33
     - The interface put the core half's acknowledge two core cycles after
       the clear. It rises at the edge after the one that loads the clear.
     - low
     - The text gives the edges.
     - unit bench of the register file
     - fixed in the text
   * - 34
     - The plan had the bridge registers and the counters on one clock
       branch and the new paths short. They are on taps 8, 9 and 11, which
       part at the second-level branch, and run up to 76 um.
     - low
     - The text gives the taps, the lengths and the registers' area, and hold
       on the new paths is repaired like any other.
     - sign-off ``slack`` of the ECO at the fast corner
     - passed (hold +7.6 ps at FF, no repair needed)
   * - 35
     - The plan said that only paths through the changed cones could fall
       under the repair margins, but a rerouted net keeps its other loads, and
       the release's worst hold was 10.1 ps against the 10 ps margin.
     - low
     - The text says that repair works on the whole block, as the stage does,
       and the estimate allows for repair on rerouted nets.
     - ECO stage log (slack before and after); sign-off ``slack``
     - passed (no repair round; setup +50.0, hold +10.1 ps on the flow's extraction)
   * - 36
     - A peer link input (``peer_rx_data[41]``) had 625 - 390 - 20 - 26.1 =
       188.9 ps less the clock's share, which the plan put at 25 ps of
       derate. On the layout the late mean arrival (281.0 ps) and the port
       register's early arrival (232.2 ps) take 48.8 ps, and the path used
       139.9 of the 140.1 ps left: +0.2 ps of setup. Hold at the fast corner
       needs 39.5 ps of path, and the same cells are 3.03 times slower at the
       slow corner, so the window is 20.3 ps, less than one HB1xp67 cell.
     - medium
     - The budgets give the measured clock share, the routed hold repair
       keeps 8 ps of setup, and the ports are named as the class to watch.
     - sign-off ``slack``, setup at SS and hold at FF in both modes;
       runs/route-12-port-window.rst
     - passed (+1.9 ps setup, +3.9 ps hold)
   * - 37
     - The plan kept the release's repair margins (35 ps of setup, 10 ps of
       hold), which need about 65 ps of window on the ports that have 20 ps.
       The ECO stage assumed the routed block met both, so a later ECO would
       repair untouched port paths, and its hold repair kept no setup (about
       -10 to -34 ps on the peer links).
     - medium
     - The plan states the 8 ps of setup that the routed hold repair keeps.
       The ECO stage takes the routed block's own margins, its hold repair
       keeps the setup margin, and a round that changes nothing ends it.
     - ``make eco`` on the grade's routed block with no patch
     - see runs/eco-02-grade-no-change.rst
   * - 38
     - The power goal of 166.0 mW added 5 mW for registers that the grade
       does not add, and the scaling by 714 / 625 also multiplies the 56 mW of
       stated macro power, which does not depend on the clock.
     - medium
     - The goal is tightened to 161.1 mW, the release's figure scaled. The
       scaled macro power stays in it, as the goal's rule takes the release's
       figure whole, and the plan states the 8 mW that it holds.
     - sign-off ``power`` and ``goals``
     - passed (151.2 mW, estimate)
   * - 39
     - The block's share of the drop limit (10.5 mV a rail) was not derived
       again: the release's drop scaled to the grade's power nears it, and
       sign-off judges only the whole 3%.
     - medium
     - The plan gives the current at the goal, and each record reads the
       drop against the share.
     - sign-off ``ir``
     - passed (5.4 mV VDD, 4.4 mV VSS)
   * - 40
     - The output budgets of the plan (samples 355 ps, peer links 235 ps)
       left out the 20 ps of setup uncertainty.
     - low
     - 335 ps and 215 ps.
     - sign-off ``slack``
     - fixed in the text (+54.1 ps)
   * - 41
     - Figures of 1.4 GHz stood in the grade's specification (694 ps left for
       the interpolator, 16.2 us a window, the link rate, 184 ns a frame,
       1.29 us an exchange, 3.77 mW a memory clock pin) and in a comment of
       the register bridge (23 ns of reset wait).
     - low
     - The figures at 625 ps are given, and the comment gives 20 ns, still
       over three reg_clk periods.
     - reading
     - fixed in the text
   * - 42
     - The interface counted the budgets from the mean clock arrival at the
       port registers. The constraints and sign-off use the mean of all the
       clock's registers, 0.6 ps away at the slow corner and 4.4 ps at the
       fast one.
     - low
     - The interface names the block's registers.
     - sign-off ``sdc``
     - fixed in the text
   * - 43
     - In the first layout 50 peer link inputs missed hold at the fast
       corner at sign-off (worst -2.9 ps on peer_rx_data[36]) with 24 to
       29 ps of window each. One more HB1xp67 adds 12 ps of hold and costs
       32 ps of setup, which the routed hold repair's 8 ps of setup did not
       allow. The plan's 0.55 ps a micron also counted the port buffer.
     - high
     - The routed hold repair ends with a step on every input port end under
       8 ps of hold or setup that inserts or swaps one finer delay cell
       (BUFx2, HB1xp67, HB2xp67 in three thresholds). The plan gives 0.29 ps
       a micron of wire.
     - sign-off ``slack``, hold at FF and setup at SS in both modes;
       ``make port-windows``
     - passed (+8.8 ps setup, +6.7 ps hold; no port end under 5 ps)
   * - 44
     - Placement repair upsized the in_update register for the strobe's
       fan-out and moved it 21 um from its pin, so the floorplan check
       failed on the 12 um rule. Nothing held a port register after it was
       released to the legalizer.
     - high
     - After the repair before the clock tree and after the tree's own, a
       port register beyond 12 um is put back beside its pin before
       legalization (29.9 um to 3.1 um in the signed-off layout).
     - floorplan check in CI; the distance on the routed layout
     - passed (9.9 um at worst)
   * - 45
     - The ECO stage stopped on a database with spares. Its chain
       comparison met a spare scan flop whose scan input is a tie net, and
       its netlist change pairs registers by name, so the spare flops and
       gates could be removed. It also places new cells on filler sites,
       so no step of the project makes a change in metal alone.
     - high
     - The ECO stage skips an unused spare (every input but the clock on a
       spare tie cell, no output loaded) in its chain comparisons, and the
       netlist change kept every spare (0 cells come or go). A change in
       metal alone is described in the integration notes and has no scripted
       stage.
     - ``make eco`` with no patch on the routed block
     - passed (0 cells, 0 nets, runs/eco-03-spares-no-change.rst); the metal-only stage of release
       2.2 (runs/eco-04-window-start-metal.rst)
   * - 46
     - The reset pins' input delay was taken from the mean clock arrival,
       whose reference pin adds 307 ps before the pin under a bound that
       ignores clock latency. The pin had about 287 ps of the 625 ps, and a
       chip reset path of 372 ps would read as a 45 ps miss.
     - medium
     - The func constraints give each reset pin an input delay of 0 on the
       clock itself, so the bound starts at the pin (+469 ps at the slow
       corner). The flow's constraints keep the mean arrival for the shift
       mode's hold check.
     - the views' read-back check at each corner; sign-off ``slack``
     - passed (no unconstrained endpoint in the six files)
   * - 47
     - The pool's demand for the counter clear counts cells, not time. A
       rebuild from spares adds two gate stages to each AO33 and up to 80 um
       of wire, about 75 to 95 ps (estimate), against +83.7 ps on the
       counters' increment path.
     - medium
     - The plan states the estimate and that a rebuild should use the
       spares nearest the counters. No trial rebuild was made. Release
       2.2's metal-only ECO measured spare stages on the flow's extraction
       at the slow corner: 32.9 ps for a NAND2 and 31.6 ps for a NOR2 with
       2 to 7 um of wire, 38.5 ps for a NAND2 driving 7 um, and 72.0 ps for
       an AO22 at the end of a 17 um branch from a loaded OR2x2 (input slew
       79 ps), against the estimate of 20 to 25 ps a stage and 0.5 ps an um.
       A stage with a long input wire costs about three times the estimate.
     - none; release 2.2's ECO for the stage delays
     - open
   * - 48
     - The scan checks skipped every cell named spare_*, so a spare flop that
       a change uses would stay off every chain unseen. The plan's reg_clk
       use contradicted its own statement that a later change adds no clock
       wire.
     - medium
     - The floorplan check's chain test skips a spare flop only while its
       data pin is tied. The plan gives the plain flop's use, a register out
       of scan that must be listed, and states that a reg_clk use changes
       both trees and is an exception of the change.
     - floorplan check and its selftest
     - fixed
   * - 49
     - Two of the three tie-low cells of each cluster drove 12 inputs, which
       the flow's repair reported at every stage as constant nets with too
       many pins.
     - low
     - Four tie-low cells of 8 loads each, 3.6 um2 more (1.62% of the cells).
     - floorplan check (at most 8 loads)
     - fixed
   * - 50
     - Three nets that the plan routed again (the chain link ahead of the
       checked enable, the inverted write strobe and the scan-enable net)
       have wires on M5 and VIA45, one on M6. Removing their wires either
       changes masks above M4 or fails the frozen check.
     - high
     - The change taps only nets wired on M1 to M4: the access strobe, the
       write enable and the INT_LENGTH decode in place of the write strobe,
       a chain link of chain 8 and the scan-enable net beside it. The stage
       stops on a changed net with a wire above M4.
     - the stage's check; sign-off ``frozen`` on every layer
     - passed (0 changes on M5 to M9 and V4 to V9)
   * - 51
     - The plan's release 2.1 slack came from parasitics of another layout
       (338,101 warnings when read on release 2.1's netlist), so
       ``rdata[0]`` read +35.5 ps where release 2.1 has +112.6 ps.
     - medium
     - The plan gives release 2.1's slack on its own extraction, and the
       ECO's beside it. Sign-off's figures are in the run record.
     - sign-off ``slack`` on the ECO's layout
     - passed
   * - 52
     - Adding the spare flop to chain 7 makes it 910 flops and turns the
       data at its scan output from inverted to not inverted, which the
       integration notes did not say.
     - medium
     - The flop joins chain 8 with a spare inverter behind it, so the
       chain's data keeps its inversion. The integration notes give chain
       8's 910 flops and the load time of 9.10 us.
     - the scan flush through every chain of the ECO's netlist
     - passed
   * - 53
     - The frozen table froze only M5 and above, so a change to the grid or
       to any other net on M1 to M4 would pass.
     - low
     - Every layer from M1 to M9 and V1 to V9 is frozen, with the 30 changed
       nets named under except.
     - sign-off ``frozen``
     - passed
   * - 54
     - The net finder evaluated Liberty's ``!`` after ``*``, so a NOR2 read
       as XNOR, and it exited 0 with a wanted function missing.
     - low
     - It evaluates ``!`` first and exits 1 when a wanted function has no
       net. The nets it gave were correct, as the review's exact check
       showed.
     - the finder on release 2.1's netlist and on a copy with the ID read's
       gate changed, where it fails
     - passed
   * - 55
     - The plan's "each input pair on the same net" for E1 can be read as
       A1 and A2 on the CONTROL strobe, which makes E1 constant and lets a
       LAG_BASE write in s0 - 1 start in s0 with the old value.
     - low
     - The plan names every pin of every gate.
     - equivalence of the ECO's netlist with the patched RTL
     - passed
   * - 56
     - One row of the interface's requests that meet said that a start
       waits until two cycles after the write, against c + 3 in the table
       and the RTL.
     - low
     - The row says the third cycle after the write.
     - the window start unit bench (writes from s0 - 3 to s0 + 3)
     - passed
   * - 57
     - The tree builder's skew bound is 40 ps and the balancing lines up
       each branch's mean only, on placement estimates, so the skew target
       of 30 ps with macro clock pins has nothing that holds it. The first
       layout with the three gates read 31.4 ps routed, with the sender's
       and the slots' branches 10 ps after the register mean.
     - medium
     - At global routing every register branch's delay cells and head take
       the threshold voltages that bring it nearest the register mean, and
       the macro branches follow to the mean less their advance. The own
       clock report holds the routed skew against 30 ps. The leaf spread
       inside a branch stays at 5 ps or less under the builder's bound.
     - scripts/clock_report.tcl on the routed block, sign-off ``clocks``
     - passed: 27.8 ps routed
   * - 58
     - An input end with a window of 22 ps on the flow's extraction kept
       13 ps of setup and 9 ps of hold, which sign-off reads up to 3 ps
       lower. Every end whose window is 20 to 26 ps on the flow then misses
       10 ps at sign-off, and the plan recorded only ends under 20 ps.
     - medium
     - The port step splits a window under 26 ps evenly, and every end
       under 26 ps on the flow's extraction is listed with its window and
       cause. The port window check at 10 ps judges every end at sign-off.
     - ``make port-windows`` after sign-off, the port step's report
     - open in release 2.3 (10 ends under 10 ps); passed in release 2.4, none under 10 ps
   * - 59
     - The plan put 28 ps of the peer link inputs' 32 to 37 ps down to 5%
       OCV on 190 ps of tree at both ends, which is 19 ps, and gave 1 ps of
       window per 20 ps of tree where both paths are derated.
     - low
     - Restated from the fast corner's hold report: about 28 ps is the
       early and late derate, from which the timer removes no common path
       for an input delay's reference pin, and 3 to 8 ps is the tree. The
       registers arrive 1.6 to 9.5 ps before the mean at the slow corner.
     - the run record's peer link figures at both corners
     - passed (restated)
   * - 60
     - The insertion estimate of about 255 ps came from a trial without the
       three new gates, which add three loads to the root's net, and used
       release 2.0's drift from the tree to routing, where release 2.1's
       gives 260 ps.
     - low
     - The first layout with the gates was measured (270.7 ps routed, skew
       31.4 ps) and the branch trim of row 57 added; the expectation is
       quoted on release 2.1's drift.
     - scripts/clock_report.tcl on the routed block
     - passed: 273.0 ps routed
   * - 61
     - The enable budget took 30 ps of ICG setup and no OCV. The library
       gives 36 to 53 ps for ICGx4 in SLVT at the slow corner, and the
       derate takes about 18 ps, so about 480 ps remain and the reset leg
       keeps about 215 ps, not more than 250. ``dump_valid`` is a compare on
       tile 5's gated clock and ``own_ready`` runs on the engine's gated
       clock, not the free clock.
     - low
     - The budget and the sources are restated. The slack stays positive,
       so no pipeline stage is added.
     - sign-off ``slack`` (clock gating checks at the three enables, SS and
       FF)
     - passed: sign-off ``slack`` 36 of 36
   * - 62
     - The plan claimed the spread gate trees took the worst internal setup
       end to about +30 ps, and did not estimate how much of the 10 ps
       shortfall to +40 ps the fix wins back.
     - low
     - Measured on the rebuilt routed databases: +42.6 ps in release 2.0
       and +44.3 ps in release 2.1. The +30.4 ps was release 2.1's first
       layout, which was not signed off, so the target asks the release to
       keep what the signed-off block had.
     - ``make timing-classes`` on the routed block
     - open in release 2.3 (+26.6 ps); passed in release 2.4, +43.0 ps
   * - 63
     - The port step's correlation table is measured on release 2.3's block
       and applied to a new layout. The peer link group already spreads
       1.1 ps, and a leaf swap can move the difference by about 1 ps more,
       so an end driven to exactly 12 ps on the corrected slacks can read
       9.9 ps of hold at sign-off.
     - high
     - The table holds each group's worst end. ``make port-correlation``
       measures it anew on the signed-off block, and where a group has
       moved by more than the guard the table is committed again and the
       routed stage rerun. ``make port-windows`` on sign-off's parasitics
       judges every end.
     - ``make port-correlation`` and ``make port-windows`` on the release's
       sign-off run
     - passed at ff7c885: 0 of 571 ends under 10 ps (worst +12.3 ps); the
       table moved by 0.9 ps at most (b3d65b7 and ff7c885; 0.5 ps at f71ddd6)
   * - 64
     - The claim that 12 ps on both sides fits used 1 ps of setup for each
       ps of hold. With 2 ps a ps the condition is s + 2h of at least 30 ps
       at sign-off, and moving tap 10 to the mean costs hold at FF in a
       ratio the plan did not give. The register target did not name its
       parasitics, and sign-off already read the registers inside 10 ps.
     - medium
     - The condition is stated, and an end short of it stands in
       tb/pending with its window. The register target is read on the
       flow's extraction, with sign-off's figure recorded. Input port
       registers with under 70 ps of window take SLVT (43.9 to 51.5 ps in a
       trial), and their leaves the flavor with the widest window (RVT
       moved them 5.7 ps at SS and 2.2 ps at FF), within 7 ps of the mean.
     - ``make port-windows``; scripts/clock_report.tcl on both parasitics
     - passed at ff7c885, whose port step takes the delay cells of a short
       port in SLVT: worst peer link end +13.9 ps setup, +12.5 ps hold;
       registers +1.7 to +3.5 ps (sign-off). At b3d65b7, with RVT and LVT
       delay cells, 17 ends missed
   * - 65
     - A swapped leaf moves every register on it, which costs setup on the
       paths they launch and hold on the paths they capture, scan shift
       included.
     - medium
     - The trim runs before the routed hold repair, which sees func and
       shift paths because the flow's constraints leave scan_en free.
       Setup out of those registers is judged with every internal end.
     - sign-off ``slack`` in both modes; ``make timing-classes``
     - passed: sign-off ``slack`` 36 of 36, hold +7.1 ps in both modes
   * - 66
     - The correction covers inputs only, while the target covers every data
       port end, and for outputs the reference register's residual acts
       with the opposite sign. A group missing from the table would read 0.
     - medium
     - The step repairs inputs only, and states so. Outputs keep 40 ps or
       more on both sides and are judged by ``make port-windows``. A group
       missing from the table stops the step with an error.
     - ``make port-windows``
     - passed: outputs keep +72.9 ps of setup and +44.6 ps of hold at least
   * - 67
     - The comparator's merge was not written out, and the bench cases
       (counting up to a fixed or raised TIMEOUT, the > and one-cycle-late
       mutants) do not pin down its terms. A merge that drops the high
       half's greater term never times out until the count wraps.
     - medium
     - The merge equations are in the plan. ``make proof-count-reached``
       proves the module equal to count >= limit for every pair of 32-bit
       values and fails on a copy without a term; the planted fault
       count_reached_strict fails the slot table's bench.
     - ``make proof-count-reached``; sign-off ``faults``
     - passed: proved, the copy fails; ``faults`` 29 of 29
   * - 68
     - "Nothing changes" rested on all four old compares being >= on 32-bit
       operands, which the plan stated for two of them.
     - low
     - Stated for all four (window, sync, receiver stall, sender wait). The
       proof covers the module, and sign-off's equivalence check proves the
       routed netlist equal to the new RTL.
     - ``make proof-count-reached``; sign-off ``equiv``
     - passed: ``equiv`` 6 of 6
   * - 69
     - The power goal of 149.27 mW has no margin, the fixes add cells, and
       the plan gave no action on a miss.
     - medium
     - A layout over the goal after the routed SLVT to LVT recovery stands
       in tb/pending with its figure and cause, and the release goes on.
     - sign-off ``goals``
     - passed: 148.23 mW
   * - 70
     - The +40 ps internal target rests on the comparator alone, while a
       new draw can move the tiles' paths by tens of ps.
     - medium
     - The worst internal ends are read on both parasitics after the first
       layout of the new draw, before the release run.
     - ``make timing-classes``; scripts/path_stages on sign-off's SPEF
     - passed: +43.0 ps (flow), +47.9 ps (sign-off)
   * - 71
     - The trim rule had no result check: "nearest the mean" can overshoot
       to the late side, where sign-off adds 2.6 ps, and a refused swap was
       not reported.
     - low
     - A swap is made only if every port register of the leaf ends within
       7 ps of the mean and every register inside the tree's span; the
       stage reports every swap and the worst offset before and after.
     - the routed stage's log; scripts/clock_report.tcl
     - passed: 10 leaves swapped, worst offset +7.0 ps on the stage, 9.2 ps by the clock report
   * - 72
     - The path's clock arrivals (291.1 and 280.0 ps) lie above the
       release's insertion of 273.0 ps without a stated basis.
     - low
     - The basis is stated: the path is timed under the func constraints
       with their derate and driving cell, the clock report without; the
       launching register is a core clock register behind the
       configuration gate.
     - ``flow/path_stages.tcl`` and scripts/clock_report.tcl
     - passed (restated)
   * - 73
     - 65,001 less 62,251 is 2,750 cells, not 2,749, and the chain is 17
       cells in one place and 16 in another.
     - low
     - 2,749 combinational cells and one register; 16 cells synthesized,
       17 routed after repair.
     - none needed
     - passed (restated)
   * - 74
     - Kept in their release 2.4 bands, the units fill the shortened
       correlator band to 61%, not 52%, and the band table's units add up
       to 11,811 um2 against 11,078 um2 in all.
     - high
     - The table now gives cells by band as measured on release 2.4's
       placement and on the trial at 0.70, where about 740 um2 moved into
       the macro bands (52.9% in the correlator band), and states the 61%
       that keeping the bands would give.
     - ``scripts/region_utilization.py`` on the placed block;
       runs/floorplan-01-compact-outline.rst
     - passed: 52.9% in the correlator band on the block of ad040f6
   * - 75
     - With a minimum input delay of 0, an input end loses as much hold as
       its register's clock arrives after the mean. A peer link register
       allowed 10 ps from the mean against release 2.4's 2.3 ps of margin
       can leave an end at about 4 ps, and the new taps change which tap
       clocks some west and east port registers.
     - medium
     - The section states that the register bound does not protect the
       ends; every input end is read as sign-off reads it by the routed
       port step and judged on sign-off's parasitics.
     - the routed stage's port step and its check; ``make port-windows``
     - passed: none of 571 ends under 10 ps on the block of ad040f6
   * - 76
     - The IR estimate scales the cells' density by the core area (13%),
       where it rises 19% beside the macros and 38% in the correlator band,
       which can become the densest rail.
     - medium
     - The estimate is made for the correlator band: about 0.84% on the
       worst rail, within the block's 1.5% share.
     - sign-off ``ir``; the run record's drop by rail
     - passed: sign-off ``ir``, 0.56% on VDD and 0.62% on VSS
   * - 77
     - The cells beside the macros fill 42% to 44% by the table's own
       figures, not 48%.
     - low
     - Restated from the measured placement: 38% in release 2.4 and 45% in
       the trial.
     - ``scripts/region_utilization.py``
     - passed (restated)
   * - 78
     - Eight pairs at a 7.48 um channel make 193.60 um, which with 3.0 um
       at each end is wider than the 199.584 um core.
     - low
     - The channel is 7.477 um (7.48 was rounded), so the row is 193.57 um
       and its ends 3.0 um; stated to three decimals.
     - the floorplan log's channel widths; the floorplan check's macro
       rules
     - passed (restated)
   * - 79
     - The utilization miss is filed in tb/pending, where the requirements
       keep misses in signoff/pending.
     - low
     - None: the sign-off command accepts one pending list, the locked
       tb/pending, which bounds the project's own, so the project keeps its
       rows there.
     - ``signoff lock`` (pending rows against the locked list)
     - passed: ``signoff lock`` LOCK PASS with the project's rows
   * - 80
     - The recovery bound counts no time for catching up: a chip 20,000
       windows behind steps for 80,000 to 100,000 cycles, while the frames
       that made it catch up hold their slots and the other chips time out
       8 to 10 windows.
     - medium
     - The bound adds 5 cycles for each window caught up and says that the
       others can time out a window for every TIMEOUT cycles of it. A jump
       to the newer number in one step is not made.
     - slot table unit bench (32,768 windows caught up in 131,076 cycles)
     - open: bound restated; no ring-level test of a large gap
   * - 81
     - A chip restarted at 0 while the ring is 32,768 or more windows on
       sends frames that its peers read as newer, so the ring catches up to
       its count, against the statement that they are frames of a closed
       window.
     - medium
     - Stated in *Peer ring protocol*, section Window numbers. From 16,384
       to 49,152 windows on, the ring settles on the count of the lower chip
       numbers, and from 49,153 on it catches up to the restarted chip's.
     - slot table unit bench (far frames from a lower and a higher chip)
     - passed (restated)
   * - 82
     - The own frame written after catching up comes from a bank integrated
       before it, so a solved set can mix integration periods across a
       strobe, and the host can arm it.
     - medium
     - Stated in the interface (Trim sets) and the specification for the
       first two windows after a reset or a catch-up. The banks are not
       dropped on catching up.
     - none
     - open: stated, not changed
   * - 83
     - The TIMEOUT example took a window of 1,408 cycles. At length 64 it
       is 22 x 70 = 1,540, and at eight chips the ring's 1,806.
     - medium
     - Restated as 1,806 + 12,642 = 14,448 cycles and the hops' pipeline.
     - ``+test=ring8`` (TIMEOUT 32,768)
     - passed (restated)
   * - 84
     - A ring left half the range apart (Finding 13) times out every window
       with no sign but the timeout status.
     - low
     - Fixed: a frame a quarter of the range or more away either way is
       newer only from a lower chip number, and the own slot frees once
       forwarded with no window open and does not count for catching up
       (*Peer ring protocol*, Finding 13).
     - ``ring_step_any_time`` and ``ring_step_half_range_restart``; slot
       table unit bench (own frame held while catching up round the range)
     - passed
   * - 85
     - After a reset of every chip, chips whose own frames are ready more
       than a frame apart number 0 and 1, and the chips at 0 close window 0
       as timed out.
     - low
     - Stated in *Peer ring protocol*, section Window numbers. Window 0
       timed out before the change too, after TIMEOUT.
     - ``+test=ring8`` starts with no timeout
     - passed (restated)
   * - 86
     - Counting of passed windows, the saturation of the transmit order,
       whether a receiving slot makes a chip behind, whether a held-back
       header can switch, and the timer after a withdrawal were open to two
       readings.
     - low
     - Each stated in *Peer ring protocol* and the interface as the block
       does it.
     - sender and slot table unit benches
     - passed (restated)
   * - 87
     - The windows closed without a set are counted at three chips with
       catching up in no time, yet the bound of six read as one for the
       block, against the sentence that stepping costs the others a window
       for every TIMEOUT cycles.
     - medium
     - Restated as the model's count, with the cost of stepping beside it
       (*Peer ring protocol*, section Window numbers).
     - ``ring_step_any_time``, ``ring_step_spread``
     - open: restated; no model of more than three chips or of step time
   * - 88
     - A frame of a lower chip left from a count that it has left is newer
       at a higher chip far from it, which catches up to the old count and
       back, up to a whole turn of the range.
     - medium
     - Stated in *Peer ring protocol*, section Window numbers and Finding
       13. The lowest chip number moves only to frames less than a quarter
       ahead, so no state stays out of step.
     - none
     - open: stated, not changed
   * - 89
     - An own frame held while its chip catches up round to the same number
       reaches the next chips as a frame of that number, so their set can
       hold a position integrated before the catching up.
     - low
     - Stated in *Peer ring protocol*, Finding 13, beside row 82.
     - none
     - open: stated, not changed
   * - 90
     - The own slot's release waits for the cycle after a change of the
       number, which changes nothing but that cycle.
     - low
     - Kept, so that the release falls in the cycle in which an own frame
       that is older frees. The slot table bench checks that the own slot is
       not free in the cycle in which a window's close is reported.
     - slot table unit bench (fails with the wait removed)
     - passed
   * - 91
     - Leaving the own slot out of the own frame's hold-back was untested:
       with it counted, the own frame is written a cycle later.
     - low
     - The slot table bench checks the cycle of the next own frame exactly,
       also with the held own frame's window ahead of the number.
     - slot table unit bench (fails with the own slot counted)
     - passed
   * - 92
     - The bench's far cases give chip 0's frames the last hop, and the case
       of a far frame from the lower chip frees the own slot by the older
       rule, not by the release with no window open.
     - low
     - Listed in the README. The two catch-ups round the range exercise the
       release.
     - slot table unit bench
     - open: listed
   * - 93
     - The checks gave every model the liveness property that every window
       can still close; ``ring_step`` has none, only its bound and deadlock.
     - low
     - Restated in *Peer ring protocol*, section Model checking.
     - ``model/ring/ring_step.m``
     - passed (restated)
