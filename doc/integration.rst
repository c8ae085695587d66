=============================
Ventnor-ILA integration notes
=============================

Ventnor-ILA is hardened flat on ASAP7 as one block with 32 SRAM macros, for a core clock of 1.4 GHz
(714 ps) and a register clock of 200 MHz. The chip places it as a hard macro, joins its power grid on
M7, drives its clocks and resets, and routes over it on the M6 and M7 tracks that the block leaves
free. What the block does at its ports is specified in *Ventnor-ILA interface*, and how it is built in
*Ventnor-ILA specification*. This document gives what chip integration needs beyond them.

From release 1.2 the hand-off views are written from the routed database of the COUNTERS ECO (section
Release 1.2), which keeps the ports, pin shapes, pin order, outline and clock tree of release 1.1. Every
figure names the run that made it. The runs are ``make views``, ``make model-check`` and the sign-off run
inside ``make signoff`` at commit c4866ce (release 1.1), from an empty build folder, the run recorded in
runs/signoff.csv, and for release 1.2 the runs named in its section.


Release 1.2
===========

Release 1.2 lets the host clear the counters, and reads a new ID. Nothing else changes at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56

   * - Register
     - Address
     - Release 1.2
   * - ID
     - 0x00
     - reads 0x1A11_0002 (0x1A11_0001 in release 1.1)
   * - COUNTERS
     - 0x3C
     - [15:0] dropped frames and [31:16] timed-out windows, each saturating at 65,535. A write clears
       [15:0] when its bit 0 is 1 and [31:16] when its bit 16 is 1, and ignores every other bit.

A clear takes effect in the core cycle in which the write is performed, before the write's reg_ack. An
event in that cycle is counted after the clear, so the field reads 1. A write returns no read data, so
the events counted between the host's last read and the clear are cleared unread. A host that needs every
event takes differences of reads, and clears a field to restart it once it has saturated. A clear that
meets a reset of either domain behaves as any register write under the bridge's reset rules. The full
rules are in *Ventnor-ILA interface*, sections Counters and Resets.

The change was made as a functional ECO on the routed database of release 1.1. It added 72 cells beside
the register file's counters, removed 23, and routed 156 nets again. Clock tree, scan chains, pins and
outline are unchanged, so the LEF, the pins, the reserved tracks and the scan chains of the sections below
hold for both releases.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, func, SS; hold, func, FF
     - +57.1 ps; +7.7 ps
     - +57.3 ps; +7.6 ps
   * - workload power, static drop (estimates)
     - 141.01 mW; 0.65%
     - 141.01 mW; 0.65%
   * - insertion delay, skew with macro clock pins (slow corner)
     - 270.8 ps; 33.5 ps
     - 270.8 ps; 33.5 ps
   * - largest difference of model and block (model check)
     - 3.4 ps
     - 3.35 ps (peer_tx_ready setup)

Runs: for release 1.1 those named in the sections below; for release 1.2 the ECO's sign-off run,
``scripts/clock_report.tcl`` and ``make model-check`` on the ECO's database (runs/eco-01-counters-clear.rst).
The other figures of this document were read on release 1.1's layout and not read again.


Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final routed database. The parasitics,
the timing model and the constraints of each corner come from separate sessions, so that no
corner's libraries reach another corner's views.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - File
     - Content
   * - ventnor_ila.gds
     - layout with the standard cells merged in; the SRAM macros are empty cells
   * - ventnor_ila.lef
     - abstract with the outline, pins and obstructions described below
   * - ventnor_ila.v
     - routed netlist without fill, tap and decap cells
   * - ventnor_ila_slow.lib, _typical.lib, _fast.lib
     - timing models in functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ventnor_ila_slow.spef, _typical.spef, _fast.spef
     - parasitics of the routed block, extracted for the corner of the model of the same name
   * - ventnor_ila_func_CORNER.sdc, ventnor_ila_shift_CORNER.sdc
     - constraints of the functional and the scan shift mode at each corner
   * - ventnor_ila_rules.txt
     - the layout's product-rule counts and, for a nonzero count, every place

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics, with via
resistance. They are written per corner so that each model and its parasitics are read as a pair.
Each constraints file is read back on ``ventnor_ila.v`` with the corner's libraries, and ``make views``
fails on any warning while it is read or on any internal pin, cell or net name in it. The LEF is
checked for the reserved tracks (section Routing over the block).


Outline and pins
================

The die is 209.844 um wide and 187.380 um high, with its origin at the lower left corner and the core
2.160 um inside the die edges. Each signal pin is a rectangle of 0.024 um by 0.192 um that touches the
die edge, at a pitch of 0.480 um along it. Buses run from bit 0 upward, south to north on the west and
east edges and west to east on the north and south edges. Each port lies on the edge that *Ventnor-ILA
interface*, section Ports, gives it.

.. list-table::
   :header-rows: 1
   :widths: 8 7 50 22

   * - Edge
     - Layer
     - Ports, in order
     - Pin centres (um)
   * - west
     - M4
     - in_data[0] to in_data[127], in_update
     - y 5.196 to 66.636
   * - east
     - M4
     - out_data[0] to out_data[127]
     - y 5.436 to 66.396
   * - south
     - M5
     - scan_en, scan_mode, scan_in[0] to scan_in[15], obs_data[0] to obs_data[47]
     - x 73.260 to 104.460
   * - south
     - M5
     - core_clk, core_rst_n
     - x 104.940, 105.420
   * - south
     - M5
     - obs_data[48] to obs_data[95], obs_valid, scan_out[0] to scan_out[15]
     - x 105.900 to 136.620
   * - north
     - M5
     - peer_rx_data[0] to peer_rx_data[63], peer_rx_valid, peer_rx_last, peer_rx_ready
     - x 19.116 to 50.796
   * - north
     - M5
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[0] to reg_addr[15], reg_wdata[0] to
       reg_wdata[31], reg_ack, reg_rdata[0] to reg_rdata[31]
     - x 84.780 to 125.100
   * - north
     - M5
     - peer_tx_data[0] to peer_tx_data[63], peer_tx_valid, peer_tx_last, peer_tx_ready
     - x 159.036 to 190.716

Run: ``make views`` on the routed block at commit c4866ce, read from ``ventnor_ila.lef``.

The block must be placed unmirrored (R0) with its origin on a multiple of 0.192 um in x and y. The
pins then lie on the kit's M4 and M5 tracks (0.012 + 0.048 k um) and the reserved tracks on its M6 and
M7 tracks (0.016 + 0.064 k um). A mirrored placement moves the reserved tracks off the grid.


Routing over the block
======================

The block routes its signals on M1 to M7 and its clock trunks on M6 and M7. M8 and above belong to
the chip, and the abstract has nothing on them. M1 to M5 and the threshold-voltage layers are
obstructed over the whole block.

Every fourth track of M6 and M7 is reserved for the chip across the whole block.

.. list-table::
   :header-rows: 1
   :widths: 10 14 34 12

   * - Layer
     - Direction
     - Reserved tracks (um)
     - Count
   * - M6
     - east to west
     - y = 0.208 + 0.256 k, k = 0 to 731
     - 732
   * - M7
     - north to south
     - x = 0.208 + 0.256 k, k = 0 to 818
     - 819

Run: ``make views`` on the routed block at commit c4866ce (``work/reserved_tracks.txt``
and ``ventnor_ila_rules.txt``: no wire, via, strap or pin on a reserved track).

In the abstract each reserved track is left open over 0.096 um, the track's 0.032 um width plus the
layer's minimum spacing of 0.032 um on each side, and the rest of M6 and M7 is obstructed in strips.
The strips carry ``DESIGNRULEWIDTH 0.032`` because all shapes of the block on M6 and M7 have the
minimum width. Without it a router takes a strip as wide metal, keeps 0.072 um from it, and finds no
reserved track usable. A chip wire on a reserved track must therefore be of minimum width.
``scripts/reserved_tracks.py`` shows from the LEF alone that no pin or obstruction comes within that
spacing of a reserved track, and ``make views`` fails otherwise.


Power
=====

The block has one supply pair, VDD and VSS. Its pins are the M7 straps, on which the chip's M8 grid
lands with V7 vias at each crossing. Each M6 and M7 strap lies on the middle one of the three free
tracks between two reserved tracks, so the two nets alternate every 1.024 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 40

   * - Layer
     - Direction
     - Width (um)
     - Position (um)
   * - M7, pins
     - vertical
     - 0.032
     - VSS at x = 2.384 + 2.048 k (101 straps), VDD at x = 3.408 + 2.048 k (100 straps), y 2.151 to
       185.229
   * - M6
     - horizontal
     - 0.032
     - VSS at y = 2.384 + 2.048 k (90 straps), VDD at y = 3.408 + 2.048 k (89 straps), x 3.381 to
       206.187
   * - M5
     - vertical
     - 0.120
     - one VDD and VSS pair every 2.160 um over the core, and over each macro from its edge
   * - M1, M2
     - horizontal
     - 0.018
     - rails along the cell rows, VDD and VSS alternating every 0.270 um

Run: ``make views`` on the routed block at commit c4866ce (``ventnor_ila.lef``), and the
routed DEF of the same build for M6.

The static drop may be at most 3% on each rail at the typical corner (0.70 V), 21 mV, counted from the
chip's supply to the cells. The chip's drop and the block's add, so the limit is shared out: the block
takes 1.5% (10.5 mV) a rail, measured with ideal supplies on its M7 pins, and the chip may add 1.5%
(10.5 mV) between its supply and those pins. Sign-off checks the block against the whole 3%, so the
block's share is read from its figure, not enforced.

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 18

   * - Rail
     - Block's drop
     - Worst place
     - Drop the chip may add at the M7 pins
   * - VDD
     - 0.65% (4.57 mV)
     - clock_branch_3 at (163.728, 139.590)
     - 1.5% (10.5 mV)
   * - VSS
     - 0.50% (3.48 mV)
     - clock_branch_3 at (163.728, 139.320)
     - 1.5% (10.5 mV)

Run: sign-off ``ir`` on the routed block at commit c4866ce, with the workload's activity (141 mW).
With the memory clocks gated the macros no longer dominate the drop, and the worst place is the
buffer of the H-tree's north-east branch.

The block draws 141.0 mW on the workload at the typical corner (sign-off ``power`` on the same build),
75.7 mW of it in the 32 macros with their stated power of 56 mW, against 304.5 mW in release 1.0. Each
memory clock pin is gated by its port's enable, so the macros' power follows their activity: with an
integer trim of 8 to 15 samples the alignment buffer reads one pair every cycle (about 7.5 mW more),
and from 16 samples on two pairs (about 15.1 mW more). The figure is an estimate (section Estimates).
The figure is an estimate (section Estimates).


Clocks
======

core_clk enters at the middle of the south edge and reg_clk at the west end of the register port on
the north edge. The clocks are asynchronous to each other, and the only paths between them are inside
the register bridge and at the reset synchronizers.

The insertion delay below runs from the clock port, driven by an ideal edge and no driving cell, to
the sinks, with nominal delays (no OCV derate) and the views' parasitics. Skew is the latest minus the
earliest arrival of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 26 9 12 12 12 10

   * - Sinks
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - core_clk, 13,624 registers
     - slow
     - 241.5
     - 253.3
     - 268.3
     - 26.9
   * -
     - typical
     - 191.2
     - 198.4
     - 210.3
     - 19.1
   * -
     - fast
     - 161.5
     - 168.6
     - 185.4
     - 23.8
   * - core_clk, 48 macro clock pins
     - slow
     - 234.3
     - 244.9
     - 252.2
     - 17.9
   * -
     - typical
     - 180.1
     - 190.7
     - 200.4
     - 20.3
   * -
     - fast
     - 150.5
     - 161.1
     - 172.1
     - 21.6
   * - core_clk, all sinks
     - slow
     - 234.3
     -
     - 268.3
     - 34.0
   * -
     - typical
     - 180.1
     -
     - 210.3
     - 30.1
   * -
     - fast
     - 150.5
     -
     - 185.4
     - 34.9
   * - reg_clk, 139 registers
     - slow
     - 52.5
     - 53.2
     - 53.7
     - 1.2
   * -
     - typical
     - 40.3
     - 40.8
     - 41.4
     - 1.1
   * -
     - fast
     - 33.4
     - 33.9
     - 34.5
     - 1.1

Run: ``make views`` on the routed block at commit c4866ce (``work/clocks_CORNER.txt``).

The macro clock pins are clocked about 8 ps ahead of the registers' mean on purpose. The tree gives
the macros 20 ps of advance on the latest register branch, so that the registers that launch into the
macro inputs meet hold without delay buffers. Each macro clock pin is behind its own clock gate, which
passes an edge only when the memory's port is enabled; the table counts the pins' ungated arrival.

Port budgets count from the mean clock arrival at the block's registers. The chip balances the
datapath and serializer trees beside the block so that its registers on those ports see the edge at
the block's mean register arrival. The timing models give the insertion delay as the clock pins'
earliest and latest clock tree paths, for a tree builder that balances macro clock pins, and the
hand-off constraints give the mean as the latency of the virtual clocks that stand for those chip
registers.


Timing models
=============

The models describe the functional mode, with scan_en and scan_mode held low. They are written from
the sign-off functional constraints without the port drivers, and carry the 5% OCV derates of
sign-off (10% on the macros). Their setup and hold arcs already contain the derates. Their
clock-to-output and clock tree path arcs are nominal, so the chip must put the block's derates (0.95
early, 1.05 late) on the delay arcs of the block's instance, as a global ``set_timing_derate`` does,
and no check derate on it. The model does not hold the crossings inside the register bridge, which
start and end inside the block. scan_en and scan_mode have no arcs, and the setup arcs on core_rst_n
and reg_rst_n, which sign-off bounds by a maximum delay alone, are left out of the model check.

``make model-check`` compares each model at the slow and the fast corner with the block's own timing
of its routed netlist and parasitics at the same corner, read with that corner's functional
constraints. Both are taken at a 40 ps transition on all inputs and a 5 fF load on all outputs, with
no clock uncertainty. For an input, setup is how long before the capturing clock edge at the clock
port a port edge must arrive, and hold how long after the edge it must not arrive. For an output, the
late and early clock-to-output are the arrivals at the port after the launching edge. The model's delay arcs take the constraints' derates, and its output arcs the
pin capacitance on top of the load, as a timer counts them. ``scripts/model_check.py`` fails on a
difference over 5 ps, and on a missing file, an unparsed line, an arc on one side only or a port group
with nothing compared.

The tolerance follows from what the two sides share. They are timed by one timer on one netlist and
its parasitics, so they agree to the tables' rounding, except that the model keeps only part of the
RC delay of a long wire between a port and its first cell. That costs up to 3.4 ps of setup here. The
faults the check is for are far larger: a model of another corner (8 ps to 240 ps when the slow model
is offered as the fast one), delay arcs read without their derates (27 ps on out_data at the slow
corner), or a model of an older layout. 5 ps also stays under the 8 ps of hold uncertainty at the
block's ports.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 12 14

   * - Port group
     - Quantity
     - Slow (ps)
     - Fast (ps)
     - Worst at
   * - samples in
     - setup, hold
     - 0.29, 0.01
     - 0.29, 0.01
     - in_data[99]
   * - strobe
     - setup, hold
     - 0.22, 0.00
     - 0.22, 0.00
     - in_update
   * - observation
     - setup, hold
     - 0.89, 0.01
     - 0.90, 0.01
     - obs_valid
   * - samples out
     - late, early clock-to-output
     - 0.79, 0.85
     - 0.26, 0.29
     - out_data
   * - peer links
     - setup, hold
     - 3.34, 0.01
     - 3.36, 0.01
     - peer_tx_ready
   * - peer links
     - late, early clock-to-output
     - 0.54, 0.41
     - 0.29, 0.24
     - peer_tx_data
   * - register port
     - setup, hold
     - 0.20, 0.01
     - 0.20, 0.01
     - reg_wdata[30]
   * - register port
     - late, early clock-to-output
     - 0.30, 0.38
     - 0.18, 0.18
     - reg_rdata
   * - scan
     - setup, hold
     - 2.79, 0.01
     - 2.80, 0.01
     - scan_in[13]
   * - scan
     - late, early clock-to-output
     - 0.60, 0.68
     - 0.32, 0.31
     - scan_out

Run: ``make model-check`` on the routed block at commit c4866ce. The table gives the
largest difference between model and block in each group.


Hand-off constraints
====================

The hand-off constraints keep the clocks, uncertainties, case analysis, derates, loads and exceptions
of the sign-off constraints, and differ from them as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Item
     - Sign-off constraints
     - Hand-off constraints
     - Reason
   * - reference of the port budgets
     - the clock pin of the register nearest the mean arrival, chosen while the file is read
       (``-reference_pin``)
     - virtual clocks core_clk_io and reg_clk_io, of their clock's period and uncertainty, whose
       early and late source latency is the mean early and late arrival at the block's registers
     - A chip cannot name the block's internal pins. The virtual clocks stand for the chip's
       registers beside the block, balanced to the block's.
   * - corners
     - one file for each mode; the reference is measured again at each corner
     - one file for each mode and corner
     - The mean arrival moves by 75 to 90 ps between the slow and the fast corner, so one number
       would misstate hold at the fast corner by that much.
   * - port drivers
     - BUFx4_ASAP7_75t_R on all inputs
     - none
     - The chip's cells drive the ports. The latency that the file states counts from the clock
       port, like the models' arcs.
   * - form
     - sources the sign-off command's budget script and the interface constraints
     - one flat file, written by the layout tool with the ports named one by one
     - A chip session has neither that script nor the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20

   * - Corner
     - core_clk_io early, late (ps)
     - reg_clk_io early, late (ps)
   * - slow
     - 226.05, 265.92
     - 47.19, 55.87
   * - typical
     - 177.77, 208.28
     - 36.35, 42.88
   * - fast
     - 151.63, 177.03
     - 30.47, 35.64

Run: ``make views`` on the routed block at commit c4866ce. The latencies carry the 5%
derates, so the early value lies below and the late value above the nominal mean in section Clocks.

Both sets were compared on the routed netlist and parasitics of the layout at commit 8936e73, without
port drivers, at the slow and the fast corner. The comparison was not repeated on the layout at commit
c4866ce. The hand-off constraints give the core_clk inputs 0.6 to 1.3 ps less setup and hold slack
than the sign-off constraints, which is the offset of sign-off's reference register from the mean, and
the register port's inputs the same slack. Outputs get 2.2 to 11.3 ps less, because sign-off's
reference register shares the block's clock tree with the launching registers and earns common-path
credit that no register of the chip can have. The worst port hold slack at the fast corner is 7.42 ps
(peer_tx_ready) with the hand-off constraints, against 8.02 ps with the sign-off ones.

Run: timing sessions of the layout tool on ``ventnor_ila.v`` and the SPEF of the routed block at
commit 8936e73, one for each set of constraints and corner.

In a chip session the chip's arrival at the block's clock port is the source latency of core_clk, and
is added to that of core_clk_io (reg_clk and reg_clk_io alike).


Resets
======

core_rst_n and reg_rst_n are active low and asynchronous to both clocks. Each is synchronized inside
the block by two flops of its own clock, and is timed to the first of them by a bound of one core
period (714 ps) with no hold check, so the chip needs no synchronizer for them. A domain is in reset
from the second rising edge of its clock that samples the pin low until the second that samples it
high, so a pulse must last at least two cycles of that clock. In scan mode the pins drive the resets
directly.

.. list-table::
   :header-rows: 1
   :widths: 16 40 40

   * - After
     - Ports
     - First access
   * - core_rst_n
     - out_data is zero during the reset and until cycle 520, and carries samples from cycle 521
       (STATUS.filled). peer_rx_ready and peer_tx_valid stay low during the reset, and a frame cut
       off is dropped by the next chip.
     - The first in_data word is taken at the third rising edge of core_clk that samples the pin
       high (cycle 0). The first register access can take up to 5 reg_clk cycles more than the usual
       6, because the core half takes no request for 32 core cycles. A write acknowledged up to 3
       reg_clk cycles after the pin falls is lost, so the host repeats the writes of the last 3
       reg_clk cycles before the reset.
   * - reg_rst_n
     - reg_ack is low and reg_rdata is 0 during the reset. The core keeps running with its
       registers unchanged.
     - A request raised in the first cycle after the reset is served, possibly a few cycles later,
       once the core half has finished an access that was in flight.

After a core reset the first own window is numbered one after the first good frame received, or 0 if
none arrives within TIMEOUT (0.75 ms at its reset value). The full rules are in *Ventnor-ILA
interface*, section Resets.


Scan
====

All flops are scan flops, on 16 chains from scan_in[n] to scan_out[n] on the south edge. Shift runs
both clocks at 10 ns (100 MHz) with scan_en and scan_mode high, and the tester has 3.0 ns of budget on
each port in both directions. The chip must hold scan_en and scan_mode low in functional operation.
The equivalence check proves the final netlist equal to the RTL with scan_en low.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20

   * - Chains
     - Clock
     - Flops per chain
     - Data out of scan_out
   * - 0 to 13
     - core_clk
     - 909
     - inverted
   * - 14
     - core_clk
     - 898
     - not inverted
   * - 15
     - reg_clk
     - 139
     - inverted

Run: ``scripts/scan_flush_chains.py`` on ``ventnor_ila.v`` of the routed block at
commit c4866ce.

The scan flops of ASAP7 have an inverting output only, so a pattern must count the flops between
scan_in and each flop. A load of the longest chain takes 9.09 us. The chains are stitched by location,
so their order changes with each layout, and patterns must be generated from the final netlist.
Clock gates are open while scan_en is high, and no chain ends on the first stage of a synchronizer.


Estimates
=========

These figures rest on models that are not of sign-off quality:

* The static drop and the power behind it use the macros' typical-only Liberty views and the
  requirements' macro power of 2.0 mW for each 128x64 macro and 1.5 mW for each 256x32 macro.
  The macros' clock energy in those views does not depend on the enable, so the saving of the memory
  clock gates rests on the model; a memory that gates its own clock inside would save less.
* Paths into or out of a macro are timed with its typical view, derated by 10% either way at all
  corners. No port path of the models passes through a macro, so the models' arcs, the insertion
  delays and the hand-off latencies do not depend on it.
* The kit has one set of extraction rules, so all corners are timed with the same parasitics and no
  worst or best RC corner exists.
* The GDS holds no layout for the macros, so the block's DRC and LVS judge the standard cells and
  the wiring to the macro pins only.
