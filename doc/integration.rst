=============================
Ventnor-ILA integration notes
=============================

Ventnor-ILA is hardened flat on ASAP7 as one block with 32 SRAM macros. These notes are for the
1.6 GHz grade, which runs the core clock at 625 ps and the register clock at 5.0 ns (200 MHz). The chip
places the block as a hard macro, joins its power grid on M7, drives its clocks and resets, and routes
over it on the M6 and M7 tracks that the block leaves free. What the block does at its ports is
specified in *Ventnor-ILA interface*, and how it is built in *Ventnor-ILA specification*. This document
gives what chip integration needs beyond them.

These notes are for release 2.4, release 2.3's base layout closed at its own targets (section Release
2.4). Its figures were read on the routed block of ``make signoff`` in a new clone of commit ff7c885
with an empty build folder (run record *Sign-off of release 2.4 from a new checkout*, section Layout of
ff7c885). That block supersedes the first release 2.4 on the layout of b3d65b7, whose 17 peer link input
ends kept under 10 ps; it differs from it only in the delay cells on the input port paths. Sections that give a
figure of an earlier release say so. The notes of release 2.3 are this document at commit 06ea645 (tag
v2.3), those of release 2.2 at commit 877d730 (tag v2.2) and those of release 2.1 at v2.1 (commit
516bd37).



Release 3.0, compact outline (not released)
===========================================

Release 3.0 places the design in a smaller outline for the chip's derivative and mends faults of the
peer ring. The block of commit d3b4a38 is signed off (workload power 145.52 mW, standard-cell area
11,164 um2; run record *Sign-off of release 3.0 at the power and area goals*), but release 3.0 is not
released. Until it is, the chip integrates release 2.4 as the rest of these notes describe. What will
change for the chip, as read on that block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0 against release 2.4
   * - peer ring
     - a chip that holds a frame of another chip of a newer window catches up, closing its open window
       as timed out (STATUS.timeout, COUNTERS), a frame 16,384 to 49,152 windows from a chip's number
       counts as newer only from a lower chip number, and a refused header gives way after an idle
       presentation to a frame of an older window (*Peer ring protocol*, sections Window numbers and
       Forwarding and order). Every chip of a ring must carry release 3.0's engine for the recovery
       bound to hold. On a ring in step nothing changes at the ports but the frame timing below
   * - link frame timing
     - word 1 follows the taken header by two cycles, so a frame takes 258 cycles a hop, not 261
   * - netlist
     - new synthesis of the changed RTL at high effort, 62,768 cells (release 2.4: 63,229), without
       the registers that are constant or equal from reset on; no port added
   * - outline
     - die 203.904 x 171.180 um (34,904 um2, 1.191:1) against 209.844 x 187.380 um; core 2.160 um
       inside each edge; the block stays unmirrored (R0) on the same placement grid
   * - pins
     - same sides and order on every side. West (128 samples in, M4) and east (128 samples out, M4)
       keep their 0.48 um pitch along the south band; south (observation, clock, reset, scan; M5)
       narrows to 0.432 um in the gap between the macro groups; north (peer links and register port,
       M5) keeps 0.48 um, each group in its third of the narrower width. Every pin's coordinates
       change, so the chip's routes to the block are made again
   * - LEF
     - written by ``make views`` from the block of d3b4a38; no wire lies on a reserved M6 or M7 track
       (scripts/rules_report.py)
   * - power density, IR drop
     - 0.7 mW less power in 11% less area; static drop 0.63% on the worst rail at sign-off, within
       the block's 1.5% share
   * - timing models
     - written by ``make views`` from the block of d3b4a38, one corner a session, and checked against
       it by ``make model-check``; they will be written again from the released block. The port ends
       keep 10 ps or more at sign-off (worst +15.0 ps of setup, +14.3 ps of hold)
   * - scan
     - 16 chains stitched again by location on the new placement; the scan order changes and the
       patterns must be generated again

Release 2.4
===========

Release 2.4 is the same as release 2.3 at its ports, cycle for cycle: function, register map, ID
0x1A11_0003, latency, rates, outline, pin sides, pin order and LEF pins. It is a new layout on release
2.3's base, so every mask changes and every view is written again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.4 against release 2.3
   * - netlist
     - new synthesis: 63,197 cells, 73,223 placed instances, 1,159 hold buffers; one new module,
       ``ila_count_reached``, in four instances (``u_stats.u_slots.u_window_reached``,
       ``u_sync_reached``, ``u_stats.u_rx.u_stall_reached``, ``u_stats.u_tx.u_wait_reached``); no
       register added or renamed; 115 input port registers in SLVT, and the delay cells on the paths
       of the input ports that the routed port step changed
   * - scan
     - 16 chains stitched again by location: 15 on core_clk of 909 flops at most, 1 on reg_clk; the
       patterns must be generated again from the new netlist
   * - LEF, pins
     - unchanged in place, layer and order; the power grid's pins are unchanged
   * - timing
     - setup +13.5 ps (func, SS; a peer link input end), hold +6.2 ps (FF); every data port end keeps
       the block's own 10 ps on both sides at sign-off (worst +13.9 ps of setup at
       ``peer_rx_data[0]``, +12.3 ps of hold at ``reg_addr[13]``); insertion 271.0 ps and skew 29.0 ps with macro clock
       pins (273.0 and 27.8 ps); port registers within 10.6 ps of the mean, the peer link input
       registers within 1.7 ps
   * - power (estimate)
     - 146.22 mW on the workload (149.27 mW)
   * - timing models
     - within 2.59 ps of the block (``make model-check``)
   * - spare cells
     - 2,268 in 84 clusters of 27 (six NAND2 in place of four, the other kinds as release 2.3), none
       used

The spare pool by region of the die (``make spare-report`` on the release's routed block):

.. list-table::
   :header-rows: 1
   :widths: 20 12 40 14

   * - Region
     - Clusters
     - Extent (um)
     - Cells free
   * - north-west
     - 10
     - x 28.5 to 69.7, y 126.9 to 184.1
     - 270
   * - north-middle
     - 10
     - x 88.6 to 138.7, y 127.2 to 183.9
     - 270
   * - north-east
     - 6
     - x 149.7 to 186.9, y 126.9 to 183.9
     - 162
   * - middle-west
     - 6
     - x 28.4 to 51.5, y 72.6 to 112.6
     - 162
   * - middle-middle
     - 12
     - x 70.1 to 130.7, y 72.1 to 111.8
     - 324
   * - middle-east
     - 11
     - x 148.6 to 202.9, y 71.8 to 112.0
     - 297
   * - south-west
     - 9
     - x 2.3 to 53.7, y 13.5 to 52.6
     - 243
   * - south-middle
     - 13
     - x 74.5 to 128.4, y 8.9 to 55.1
     - 351
   * - south-east
     - 7
     - x 150.3 to 204.8, y 32.1 to 53.7
     - 189

Release 2.3
===========

Release 2.3 is the same as release 2.2 at its ports, cycle for cycle: function, register map, ID
0x1A11_0003, latency, rates, outline, pin sides and pin order. It is a new layout with new base layers,
so every mask changes and every view is written again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.3 against release 2.2
   * - netlist
     - new synthesis: 65,110 cells, 74,930 placed instances, 1,104 hold buffers; three new clock gates
       (``u_correlator.u_writer.u_data_gate``, ``u_stats.u_tx.u_frame_gate``,
       ``u_stats.u_slots.u_header_gate``), all register-group gates ICGx4
   * - scan
     - 16 chains stitched again by location: 15 on core_clk of 909 flops (chain 14: 899), 1 on reg_clk
       of 139; the patterns must be generated again from the new netlist
   * - LEF, pins
     - unchanged in place, layer and order; the power grid's pins are unchanged
   * - timing
     - setup +18.2 ps (func, SS), hold +6.8 ps (FF); insertion 273.0 ps and skew 27.8 ps with macro
       clock pins (294.2 and 27.3 ps); port registers within 11.9 ps of the mean
   * - port ends
     - ten peer link inputs keep 7.3 to 9.6 ps of hold at the fast corner, under the block's own 10 ps
       target; the chip's own budgets are the constraints' and are met
   * - power (estimate)
     - 149.27 mW on the workload (152.73 mW)
   * - timing models
     - within 2.65 ps of the block (``make model-check``)
   * - spare cells
     - 2,050 in 82 clusters of 25 (eight inverters, four NAND2, two NOR2, two AO22, one XOR, one plain
       and one scan flop, one tie-high, five tie-low), none used; ``make spare-report`` lists them by
       region

The spare pool by region of the die (``make spare-report`` on the release's routed block):

.. list-table::
   :header-rows: 1
   :widths: 20 12 40 14

   * - Region
     - Clusters
     - Extent (um)
     - Cells free
   * - north-west
     - 7
     - x 17.8 to 67.9, y 127.4 to 184.9
     - 175
   * - north-middle
     - 12
     - x 70.8 to 135.3, y 128.2 to 184.7
     - 300
   * - north-east
     - 7
     - x 140.2 to 190.0, y 129.1 to 184.7
     - 175
   * - middle-west
     - 9
     - x 14.1 to 53.6, y 72.9 to 113.7
     - 225
   * - middle-middle
     - 12
     - x 70.5 to 132.8, y 72.9 to 113.7
     - 300
   * - middle-east
     - 9
     - x 149.2 to 191.6, y 73.2 to 112.3
     - 225
   * - south-west
     - 7
     - x 3.5 to 55.6, y 15.1 to 53.2
     - 175
   * - south-middle
     - 13
     - x 75.8 to 129.9, y 10.8 to 53.7
     - 325
   * - south-east
     - 6
     - x 152.1 to 205.8, y 17.6 to 60.2
     - 150

Section Spare cells below describes release 2.1's pool, of six inverters and four tie cells a cluster;
its rules are unchanged.

1.6 GHz grade
=============

The grade is release 1.2 at a core clock of 625 ps. Its function, ports, pins, pin order, outline and
register map are those of release 1.2, except the ID and the window start (section Release 2.2). reg_clk
and the shift clocks are unchanged, and every port budget except the scan ports' in func is the same in
picoseconds. The layout was built anew rather than changed by an ECO, so the netlist, the clock tree,
the scan chain order and every timing figure are new. The views of release 1.2 must not be used with the
grade.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Item
     - Release 1.2
     - Release 2.0
     - Release 2.1
   * - core clock
     - 714 ps (1.4 GHz)
     - 625 ps (1.6 GHz)
     - 625 ps (1.6 GHz)
   * - scan port budgets in func
     - 357 ps
     - 312.5 ps
     - 312.5 ps
   * - bound on the resets and the crossings
     - 714 ps
     - 625 ps
     - 625 ps, timed from the reset pins in the func constraints
   * - setup, func, SS; hold, FF
     - +57.3 ps; +7.6 ps
     - +1.9 ps; +3.9 ps
     - +8.8 ps; +6.7 ps
   * - workload power, static drop (estimates)
     - 141.01 mW; 0.65%
     - 151.15 mW; 0.77% (VDD), 0.63% (VSS)
     - 152.73 mW; 0.59% (VDD), 0.51% (VSS)
   * - insertion delay, skew with macro clock pins (slow corner)
     - 270.8 ps; 33.5 ps
     - 267.6 ps; 22.7 ps
     - 294.2 ps; 27.3 ps
   * - largest difference of model and block (model check)
     - 3.35 ps (peer_tx_ready setup)
     - 3.31 ps (scan_in[13] setup)
     - 3.97 ps (scan_in[13] setup)
   * - spare cells
     - none
     - none
     - 1,804 in 82 clusters (section Spare cells)

Run: ``make signoff`` in a new clone of commit 54f355c for release 2.1 and of commit c61326b for release
2.0 (sign-off ``slack``, ``power`` and ``ir``, ``scripts/clock_report.tcl`` and the model check). The
figures of release 1.2 were read on its ECO database.

For the chip, the grade differs from release 1.2 in the core clock, the scan ports' func budgets, the
bound on the reset pins, the timing models, the hand-off constraints with their clock latencies, and the
power. Release 2.1 is a new layout of release 2.0's RTL with the same ports, pins, outline and macro
places, so its LEF pins are release 2.0's, while its netlist, clock tree, scan chain order, views and
timing figures are new. It adds the spare cells, and its func constraints give the reset pins an input
delay. The scan patterns must be generated again from release 2.1's netlist. Release 1.2 stays the
1.4 GHz part, and its integration notes are this document at the commit of its tag (v1.2, commit
df5792a).


Release 2.2
===========

Release 2.2 changes the window start of the pass control (*Ventnor-ILA interface*, section Windows). A
window starts only in a core cycle in which CONTROL.corr_enable holds 1, and takes LAG_BASE, INT_LENGTH
and SCALE as the registers hold them in that cycle. A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE
holds a start back until the third cycle after the write, and a CONTROL write that sets corr_enable
gives a start three cycles later at the earliest, as in release 2.1. ID reads 0x1A11_0003, against
0x1A11_0002 for releases 2.0 and 2.1, so that host software can tell the fixed part. Every other register,
port, latency and rate is release 2.1's.

The change was made in metal alone on release 2.1's routed block, with eleven of its spare cells and
one of its inverters rewired. No cell was added, removed, resized or moved, and the fill is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Release 2.2 against release 2.1
   * - base layers (wells, diffusion, poly, V0)
     - unchanged
   * - M1, M2, M3, M4 and V1, V2, V3
     - changed on 30 nets inside the block, at x = 107 to 123 um and y = 110 to 133 um (the register
       file and the correlator's pass control)
   * - M5 to M9, V4 to V9, Pad
     - unchanged: clock trunks, reserved M6 and M7 tracks, power straps and pins keep every shape

The chip therefore needs new masks for M1 to M4 and V1 to V3 alone. The LEF, the pins and the power
grid's pins are release 2.1's. The netlist, the parasitics, the timing models and the hand-off
constraints are written again from the ECO's database and replace release 2.1's. Scan chain 8 gained the
spare scan flop that the change uses and has 910 flops (section Scan), so the scan patterns must be
generated again from release 2.2's netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Item
     - Release 2.1
     - Release 2.2
   * - setup, func, SS; hold, FF
     - +8.8 ps; +6.7 ps
     - +8.7 ps; +6.7 ps
   * - workload power, static drop (estimates)
     - 152.73 mW; 0.59% (VDD), 0.51% (VSS)
     - 152.73 mW; 0.59% (VDD), 0.51% (VSS)
   * - worst port ends, setup (SS) and hold (FF)
     - +6.6 ps; +5.7 ps
     - +6.6 ps; +5.7 ps
   * - insertion delay, skew with macro clock pins (slow corner)
     - 294.2 ps; 27.3 ps
     - 294.2 ps; 27.3 ps
   * - largest difference of model and block (model check)
     - 3.97 ps (scan_in[13] setup)
     - 3.97 ps (scan_in[13] setup)
   * - spare cells free
     - 1,804
     - 1,793 (section Spare cells)

Run: ``make signoff`` in a new clone of commit 4e2cc89 (sign-off ``slack``, ``power``, ``ir`` and
``frozen`` of signoff/ventnor_ila_1600_eco1.toml, ``make port-windows`` on its parasitics,
``scripts/clock_report.tcl`` and the model check on the ECO's views).


Hand-off views
==============

``make views``, which ``make signoff`` runs, writes the views into ``build/views/`` from the routed
database of the metal-only ECO (``build/flow/results/asap7/ventnor_ila/metal1/6_final.odb``) from release
2.2 on. The parasitics, the
timing model and the constraints of each corner come from separate sessions, so that no corner's
libraries reach another corner's views.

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
     - routed netlist without fill, tap and decap cells (70,082 instances)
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
checked for the reserved tracks (section Routing over the block). In this run sign-off's DRC covered 80
of the die's 399 windows.


Outline and pins
================

The die is 209.844 um wide and 187.380 um high, with its origin at the lower left corner and the core
2.160 um inside the die edges. Each signal pin is a rectangle of 0.024 um by 0.192 um that touches the
die edge, at a pitch of 0.480 um along it. Buses run from bit 0 upward, south to north on the west and
east edges and west to east on the north and south edges. Each port lies on the edge that *Ventnor-ILA
interface*, section Ports, gives it. Outline, pins and pin order are those of release 1.2.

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

Run: ``make signoff`` in a new clone of commit 54f355c, read from ``ventnor_ila.lef``, whose pins equal release 2.0's.

The block must be placed unmirrored (R0) with its origin on a multiple of 0.192 um in x and y. The
pins then lie on the kit's M4 and M5 tracks (0.012 + 0.048 k um) and the reserved tracks on its M6 and
M7 tracks (0.016 + 0.064 k um). A mirrored placement moves the reserved tracks off the grid.


Routing over the block
======================

The block routes its signals on M2 to M7 and its clock trunks on M6 and M7. M8 and above belong to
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

Run: ``make signoff`` in a new clone of commit 54f355c (``work/reserved_tracks.txt``, with no
reserved track blocked, and ``ventnor_ila_rules.txt``, with no wire, via, strap or pin on a reserved
track).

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
     - VSS at y = 2.384 + 2.048 k (90 straps, x 2.357 to 207.211), VDD at y = 3.408 + 2.048 k
       (89 straps, x 3.381 to 206.187)
   * - M5
     - vertical
     - 0.120
     - one VDD and VSS pair every 2.160 um over the core, and over each macro from its edge
   * - M1, M2
     - horizontal
     - 0.018
     - rails along the cell rows, VDD and VSS alternating every 0.270 um

Run: ``make signoff`` in a new clone of commit 54f355c (``ventnor_ila.lef``, and the routed DEF of the
same build for M6 and below).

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
     - 0.59% (4.15 mV)
     - clock_branch_3 at (163.728, 139.590)
     - 1.5% (10.5 mV)
   * - VSS
     - 0.51% (3.55 mV)
     - clock_tap_11 at (70.470, 162.540)
     - 1.5% (10.5 mV)

Run: ``make signoff`` in a new clone of commit 54f355c, sign-off ``ir`` with the workload's activity
(153 mW). VDD is worst at the buffer of the H-tree's north-east branch (clock_branch_3), VSS at the tap
buffer of the north-west quarter (clock_tap_11). Release 2.0 read 0.77% and 0.63%.

The block draws 152.7 mW on the workload at the typical corner (sign-off ``power`` in the same run),
77.9 mW of it in the 32 macros with their stated power of 56 mW, against 151.2 mW for release 2.0 and
141.0 mW for release 1.2 at 714 ps. The spare cells add their leakage and the clock pins of their 164
flops, and no switching. Each memory clock pin is gated by its port's enable and draws 4.31 mW at 1.6 GHz times its
enable rate (*Ventnor-ILA specification*, section Speed grade of 1.6 GHz), so the macros' power follows
their activity: with an integer trim of 8 to 15 samples the alignment buffer reads one pair every cycle
(about 8.6 mW more), and from 16 samples on two pairs (about 17.2 mW more). These two figures are
derived from the pin's power and were not read in a run. The power is an estimate (section
Estimates).


Clocks
======

core_clk enters at the middle of the south edge and reg_clk at the west end of the register port on
the north edge. The clocks are asynchronous to each other, and the only paths between them are inside
the register bridge and at the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20

   * - Clock
     - Period
     - Sinks
   * - core_clk
     - 625 ps (1.6 GHz)
     - 13,788 registers (164 of them spare flops), 48 macro clock pins
   * - reg_clk
     - 5.0 ns (200 MHz)
     - 139 registers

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
   * - core_clk, 13,788 registers
     - slow
     - 270.34
     - 281.17
     - 291.61
     - 21.27
   * -
     - typical
     - 209.60
     - 218.88
     - 226.05
     - 16.45
   * -
     - fast
     - 175.41
     - 184.85
     - 193.34
     - 17.93
   * - core_clk, 48 macro clock pins
     - slow
     - 264.30
     - 268.68
     - 272.86
     - 8.56
   * -
     - typical
     - 202.03
     - 207.07
     - 211.05
     - 9.02
   * -
     - fast
     - 167.66
     - 173.04
     - 178.38
     - 10.72
   * - core_clk, all sinks
     - slow
     - 264.30
     -
     - 291.61
     - 27.31
   * -
     - typical
     - 202.03
     -
     - 226.05
     - 24.02
   * -
     - fast
     - 167.66
     -
     - 193.34
     - 25.68
   * - reg_clk, 139 registers
     - slow
     - 56.41
     - 57.34
     - 58.40
     - 1.99
   * -
     - typical
     - 42.52
     - 43.45
     - 44.35
     - 1.83
   * -
     - fast
     - 34.81
     - 35.81
     - 36.62
     - 1.81

Run: ``make signoff`` in a new clone of commit 54f355c (``work/clocks_CORNER.txt``).
``scripts/clock_report.tcl`` in the same run times the slow corner on the flow's own extraction and
gives 294.2 ps of insertion delay and 27.3 ps of skew with the macro clock pins. The tree is about 26 ps
later than release 2.0's throughout, because its balancing put 133 delay cells on the taps against 85.

The macro clock pins are clocked ahead of the registers on purpose, by 12.5 ps on the mean at the slow
corner and 11.8 ps at the others. The tree is balanced to give the macros 20 ps of advance on the
latest register branch, so that the registers that launch into the macro inputs meet hold without delay
buffers. Each macro clock pin is behind its own clock gate, which passes an edge only when the memory's
port is enabled. The table counts the pins' ungated arrival.

Port budgets count from the mean clock arrival at the block's registers. The registers on the ports lie
within 9.5 ps of that mean at the slow corner (``scripts/clock_report.tcl``), inside the window of 5% of
the period (31.2 ps). The chip balances the datapath and serializer trees beside the block so that its
registers on those ports see the edge at the block's mean register arrival. The timing models give the
insertion delay as the clock pins' earliest and latest clock tree paths, for a tree builder that
balances macro clock pins, and the hand-off constraints give the mean as the latency of the virtual
clocks that stand for those chip registers.


Timing models
=============

The models describe the functional mode at 625 ps, with scan_en and scan_mode held low. They are written
from the sign-off functional constraints without the port drivers, and carry the 5% OCV derates of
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
late and early clock-to-output are the arrivals at the port after the launching edge. The model's delay
arcs take the constraints' derates, and its output arcs the pin capacitance on top of the load, as a
timer counts them. ``scripts/model_check.py`` fails on a difference over 5 ps, and on a missing file, an
unparsed line, an arc on one side only or a port group with nothing compared.

The tolerance follows from what the two sides share. They are timed by one timer on one netlist and
its parasitics, so they agree to the tables' rounding, except that the model keeps only part of the
RC delay of a long wire between a port and its first cell. That costs up to 4.0 ps of setup here
(scan_in[13]). The faults the check is for are far larger. A model of another corner differed by 8 ps
to 240 ps when the slow model was offered as the fast one, and delay arcs read without their derates by
27 ps on out_data at the slow corner. Those two sizes were measured at 714 ps on a layout before
release 1.1's and were not measured again. A model of an older layout is the third such fault. 5 ps
also stays under the 8 ps of hold uncertainty at the block's ports.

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
     - 0.02, 0.01
     - 0.02, 0.01
     - in_data[41]
   * - strobe
     - setup, hold
     - 0.02, 0.00
     - 0.02, 0.00
     - in_update
   * - observation
     - setup, hold
     - 0.05, 0.01
     - 0.05, 0.01
     - obs_data[76]
   * - samples out
     - late, early clock-to-output
     - 0.60, 0.31
     - 0.32, 0.20
     - out_data[32]
   * - peer links
     - setup, hold
     - 0.05, 0.01
     - 0.06, 0.01
     - peer_rx_data[34]
   * - peer links
     - late, early clock-to-output
     - 0.48, 0.27
     - 0.28, 0.13
     - peer_tx_data[53]
   * - register port
     - setup, hold
     - 0.02, 0.01
     - 0.03, 0.01
     - reg_wdata[31]
   * - register port
     - late, early clock-to-output
     - 0.20, 0.14
     - 0.15, 0.10
     - reg_rdata[9]
   * - scan
     - setup, hold
     - 3.97, 0.00
     - 3.97, 0.00
     - scan_in[13]
   * - scan
     - late, early clock-to-output
     - 0.58, 0.58
     - 0.29, 0.28
     - scan_out[9]

Run: ``make signoff`` in a new clone of commit 54f355c (the model check, ``work/ports_CORNER.txt``).
The table gives the largest difference between model and block in each group.


Hand-off constraints
====================

The hand-off constraints give the port budgets of *Ventnor-ILA interface*, section Ports, counted from
the virtual clocks below. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - in_data
     - core_clk_io
     - 250
     -
   * - in_update
     - core_clk_io
     - 320
     -
   * - obs_data, obs_valid
     - core_clk_io
     - 360
     -
   * - peer_rx_data, peer_rx_valid, peer_rx_last, peer_tx_ready (in); peer_rx_ready, peer_tx_data,
       peer_tx_valid, peer_tx_last (out)
     - core_clk_io
     - 390
     - 390
   * - out_data
     - core_clk_io
     -
     - 270
   * - reg_req, reg_we, reg_addr, reg_wdata (in); reg_ack, reg_rdata (out)
     - reg_clk_io
     - 2,000
     - 2,000
   * - scan_in, scan_out
     - core_clk_io, bit 15 reg_clk_io
     - 312.5
     - 312.5

In shift mode every port has 3,000 ps in both directions, the reset pins included. scan_en and scan_mode
are held by case analysis in both modes and have no budget. The paths between the two clocks are bounded
by a maximum delay of 625 ps with no hold check in both modes, and so are the reset pins in func.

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
     - The mean arrival moves by 76 to 91 ps between the slow and the fast corner, so one number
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
     - 252.60, 295.23
     - 50.27, 60.21
   * - typical
     - 197.58, 229.83
     - 38.47, 45.62
   * - fast
     - 167.59, 194.10
     - 31.98, 37.60

Run: ``make signoff`` in a new clone of commit 54f355c (``ventnor_ila_MODE_CORNER.sdc``). The
latencies carry the 5% derates, so the early value lies below and the late value above the nominal mean
in section Clocks. Both modes of a corner state the same latencies.

Each file is read back alone on the netlist when it is written, and the views fail if any endpoint is
left unconstrained (``work/sdc_MODE_CORNER_check.log``). In release 2.1 all six files have none. In
release 2.0 the func files left the first stage of each reset synchronizer unconstrained, because
core_rst_n and reg_rst_n had no input delay, and the same check fails on those files at every corner.

Every input budget assumes a minimum input delay of 0 against the virtual clock's early latency, so an
input may change at the earliest with the block's mean clock edge. The block meets hold at the fast
corner against that, with at least 5 ps on every port end at sign-off. A chip whose data can change
earlier must keep that margin on its own side.

Both sets of constraints were last compared on the layout of commit 8936e73 at 714 ps, without port
drivers, at the slow and the fast corner. The comparison was not repeated for release 1.2 or for the
grade. On that layout the hand-off constraints gave the core_clk inputs 0.6 to 1.3 ps less setup and
hold slack than the sign-off constraints, which is the offset of sign-off's reference register from
the mean, and the register port's inputs the same slack. Outputs got 2.2 to 11.3 ps less, because
sign-off's reference register shares the block's clock tree with the launching registers and earns
common-path credit that no register of the chip can have. Note that release 2.1's worst hold slack at
the fast corner in sign-off is +6.7 ps, on a peer link input (peer_rx_data[46]), so a difference of that
size would take a large part of it.

In a chip session the chip's arrival at the block's clock port is the source latency of core_clk, and
is added to that of core_clk_io (reg_clk and reg_clk_io alike).


Resets
======

core_rst_n and reg_rst_n are active low and asynchronous to both clocks. Each is synchronized inside
the block by two flops of its own clock, and is timed to the first of them by a bound of one core
period (625 ps) with no hold check, so the chip needs no synchronizer for them. The func constraints
give each pin an input delay of 0 on its clock itself (core_clk, reg_clk), so the bound starts at the
pin. At the slow corner the path reaches the first stage of core_rst_n at 130.2 ps against 593.5 ps
required, and that of reg_rst_n at 64.9 ps against 587.9 ps, which leaves the chip 463 ps and 523 ps of
the bound for its own path to the pin (``make port-windows`` on the release's layout, run record *Sign-off
of release 2.1 from a new checkout*). A chip that times that path sets the input delay to its arrival
at the pin. A domain is in reset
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
       6, because the core half takes no request for 32 core cycles (20 ns). A write acknowledged up
       to 3 reg_clk cycles after the pin falls is lost, so the host repeats the writes of the last 3
       reg_clk cycles before the reset.
   * - reg_rst_n
     - reg_ack is low and reg_rdata is 0 during the reset. The core keeps running with its
       registers unchanged.
     - A request raised in the first cycle after the reset is served, possibly a few cycles later,
       once the core half has finished an access that was in flight.

After a core reset the first own window is numbered one after the first good frame received, or 0 if
none arrives within TIMEOUT (1,048,576 core cycles, 0.655 ms, at its reset value). The full rules are in
*Ventnor-ILA interface*, section Resets.


Spare cells
===========

The block carries a pool of spare cells for later fixes in metal alone. The cells are regular
threshold voltage, tied off, and dont_touch. They stand in 82 clusters of 22 cells on a 20 um grid,
more where the block has more registers. Every input of a spare is tied low by a tie-low cell of its
cluster (at most 8 inputs a tie cell), no output is connected, and the flops' clock pins hang on
core_clk leaves of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 10

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - inverter
     - INVx2_ASAP7_75t_R
     - 6
     - 492
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 4
     - 328
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 2
     - 164
   * - AND-OR
     - AO22x1_ASAP7_75t_R
     - 2
     - 164
   * - XOR
     - XOR2x1_ASAP7_75t_R
     - 1
     - 82
   * - plain flop
     - DFFHQNx1_ASAP7_75t_R
     - 1
     - 82
   * - scan flop
     - SDFHx1_ASAP7_75t_R
     - 1
     - 82
   * - tie high
     - TIEHIx1_ASAP7_75t_R
     - 1
     - 82
   * - tie low
     - TIELOx1_ASAP7_75t_R
     - 4
     - 328

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 20 14 12

   * - Region of the die
     - Clusters
     - x of clusters (um)
     - y of clusters (um)
     - Cluster numbers
     - Free cells (2.2)
   * - north-west
     - 7
     - 31.0 to 69.6
     - 128.5 to 184.9
     - 10 to 28
     - 154
   * - north-middle
     - 12
     - 70.8 to 134.5
     - 128.5 to 183.9
     - 26 to 58
     - 262
   * - north-east
     - 8
     - 150.4 to 188.2
     - 126.9 to 184.4
     - 65 to 79
     - 176
   * - middle-west
     - 9
     - 13.5 to 50.9
     - 73.4 to 111.2
     - 3 to 17
     - 198
   * - middle-middle
     - 12
     - 72.0 to 133.2
     - 69.4 to 113.7
     - 23 to 56
     - 255
   * - middle-east
     - 9
     - 149.4 to 190.0
     - 73.7 to 112.6
     - 62 to 78
     - 198
   * - south-west
     - 7
     - 4.3 to 55.4
     - 13.8 to 57.2
     - 0 to 14
     - 154
   * - south-middle
     - 12
     - 76.1 to 129.9
     - 10.3 to 55.9
     - 21 to 53
     - 264
   * - south-east
     - 6
     - 152.1 to 206.1
     - 17.0 to 56.4
     - 59 to 81
     - 132

Run: ``make spare-report`` on the routed block of release 2.1 (run record *Spare cells and port
registers at their pins, release 2.1*, second layout), and for the free cells ``make own-checks-eco`` in
``make signoff`` in a new clone of commit 4e2cc89 (``scripts/spare_report.py`` on the ECO's DEF). A
region is a third of the die's width and height, and a cluster's place is the lower-left corner of its
first cell. Release 2.2 uses 11 spares: two AO22, three NAND2, two NOR2, one inverter and the scan flop
of cluster 46, and a NOR2 and a NAND2 of cluster 47 (run record *Metal-only ECO of release 2.2*). Of 1,804
cells 1,793 are free: 162 AO22, 82 plain flops, 491 inverters, 324 NAND2, 161 NOR2, 81 scan flops, 82
XOR and the 410 tie cells.

A spare is named ``spare_N_KIND_M``: cluster N, kind (``inv``, ``nand``, ``nor``, ``aoi``, ``xor``,
``dff``, ``sdff``, ``tiehi``, ``tielo``) and number M in the cluster. Its tie nets are
``spare_N_low_K``. A change finds the nearest spares of a kind by query on the routed database, for
example every instance matching ``spare_*_nand_*`` ordered by distance from the logic to be changed,
and takes only a spare whose inputs are all still on ``spare_*_low_*`` nets. It then disconnects those
inputs from the tie net, connects them and the output to the logic's nets, and routes only the changed
nets, so the base layers stay as they are. A spare flop keeps its clock leaf. A spare scan flop that
becomes a register is stitched into a chain (scan enable on scan_en, scan input from a chain), and a
spare plain flop stays out of scan and must be listed as such. A spare tie-low or tie-high cell
serves as a constant for the change. A change in the reg_clk domain moves the flop's clock pin to a
reg_clk leaf near the north pins, which changes both clock trees. Release 1.2's counter clear (63
gates and 9 tie cells) maps onto 70 inverters, 44 NAND2, 8 NOR2 and 17 AO22, which the clusters within
40 um of the counter registers hold. Whether such a rebuild meets 625 ps has not been tried
(*Ventnor-ILA specification*, section Release 2.1 layout).


Scan
====

All flops but the 163 unused spare flops are scan flops, on 16 chains from scan_in[n] to scan_out[n] on
the south edge. Shift runs both clocks at 10 ns (100 MHz) with scan_en and scan_mode high, and the tester
has 3.0 ns of budget on each port in both directions. Shift meets setup with +334 ps at the slow corner
and hold with +6.7 ps at the fast one. The chip must hold scan_en and scan_mode low in functional operation. The equivalence
check proves the final netlist equal to the RTL with scan_en low.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20

   * - Chains
     - Clock
     - Flops per chain
     - Data out of scan_out
   * - 0 to 7, 9 to 13
     - core_clk
     - 909
     - inverted
   * - 8
     - core_clk
     - 910
     - inverted
   * - 14
     - core_clk
     - 898
     - not inverted
   * - 15
     - reg_clk
     - 139
     - inverted

Run: ``make signoff`` in a new clone of commit 4e2cc89 (``scripts/scan_flush.sh`` on the ECO's
routed netlist, which traced the chains and flushed a pattern through each of them).

The scan flops of ASAP7 have an inverting output only, so a pattern must count the flops between
scan_in and each flop. A load of the longest chain takes 9.10 us. Release 2.2's ECO stitched the spare
scan flop that it uses into chain 8, between ``u_correlator.u_writer.write_data[19]`` and
``write_data[18]``, with a spare inverter behind it, so chain 8 has one flop more than in release 2.1 and
its data keeps the inversion. The chains are stitched by location,
so their order changes with each layout, and patterns must be generated from the final netlist.
Clock gates are open while scan_en is high, and no chain ends on the first stage of a synchronizer.


Estimates
=========

These figures rest on models that are not of sign-off quality:

* The static drop and the power behind it use the macros' typical-only Liberty views and the
  requirements' macro power of 2.0 mW for each 128x64 macro and 1.5 mW for each 256x32 macro.
  The macros' clock energy in those views does not depend on the enable, so the saving of the memory
  clock gates rests on the model. A memory that gates its own clock inside would save less. The
  activity comes from a simulation without cell delays, so glitch power is left out.
* Paths into or out of a macro are timed with its typical view, derated by 10% either way at all
  corners. No port path of the models passes through a macro, so the models' arcs, the insertion
  delays and the hand-off latencies do not depend on it.
* The kit has one set of extraction rules, so all corners are timed with the same parasitics and no
  worst or best RC corner exists.
* The GDS holds no layout for the macros, so the block's DRC and LVS judge the standard cells and
  the wiring to the macro pins only.
