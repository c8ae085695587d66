=============================
Ventnor-ILA integration notes
=============================

Ventnor-ILA is hardened flat on ASAP7 as one block with 32 SRAM macros, for a
core clock of 1.4 GHz (714 ps) and a register clock of 200 MHz. The chip
places it as a hard macro, joins its power grid on M7, drives its clocks and
resets, and routes over it on the tracks that the block leaves free. What the
block does at its ports is specified in *Ventnor-ILA interface*, and how it is
built in *Ventnor-ILA specification*. This document covers what chip
integration needs beyond them.


Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final database
of the flow. Every view comes from the same routed database, and the Liberty
models are written in one session per corner.

.. list-table::
   :header-rows: 1
   :widths: 26 50

   * - File
     - Content
   * - ventnor_ila.gds
     - layout of the block with the standard cells merged in; the SRAM
       macros are abstract cells without layout
   * - ventnor_ila.lef
     - abstract: outline, signal pins, VDD and VSS pins on the M7 straps,
       M1 to M5 and the threshold-voltage layers obstructed over the whole
       block, and M6 and M7 obstructed between the reserved tracks
   * - ventnor_ila_slow.lib
     - timing model at SS, 0.63 V, 100 C
   * - ventnor_ila_fast.lib
     - timing model at FF
   * - ventnor_ila_typical.lib
     - timing model at TT
   * - ventnor_ila.v
     - final netlist, without fill, tap and decap cells
   * - ventnor_ila.spef
     - extracted parasitics of the routed block
   * - ventnor_ila.sdc
     - functional constraints as the block was closed, without port drivers

The kit has a single set of extraction rules, so the one SPEF serves the slow
and the fast corner alike. The timing models carry the clock tree's insertion
delay in their arcs, measured with zero source latency, so the chip balances
its own tree against the latency that the models give. The models describe
functional mode, with scan_en and scan_mode held low. Scan shift is timed in
the block alone, with the budgets of *Ventnor-ILA interface*, section Ports.
The bounds on the crossings inside the register bridge do not appear in the
models, which does not matter because those paths start and end inside the
block.

The constraints behind the models contain no ``set_driving_cell``. A driving
cell taken from the slow library would add its delay to every arc of every
corner, and the fast model would then hide hold misses at the chip. The chip's
own drivers take its place. Outputs were closed with a load of 5 fF.


Outline and pins
================

The die is 209.844 um wide and 186.840 um high (an aspect ratio of 1.12),
with the core 2.16 um inside it on every side. The outline is fixed at RTL
freeze, and the figures in this document are read from the routed layout.

Every signal pin is a rectangle of 0.024 um by 0.192 um that touches the die
edge, on the 0.48 um pin pitch (10 tracks of M4 or M5). Buses run from bit 0
upward, west to east on the north and south edges and south to north on the
west and east edges. Coordinates below are pin centres along the edge,
measured from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 8 8 46 20

   * - Edge
     - Layer
     - Ports, in order
     - Span (um)
   * - west
     - M4
     - in_data, in_update
     - y 5.196 to 66.636
   * - east
     - M4
     - out_data
     - y 5.436 to 66.396
   * - south
     - M5
     - scan_en, scan_mode, scan_in, obs_data[0] to obs_data[47], core_clk,
       core_rst_n, obs_data[48] to obs_data[95], obs_valid, scan_out
     - x 73.26 to 136.62
   * - north
     - M5
     - peer_rx_data, peer_rx_valid, peer_rx_last, peer_rx_ready
     - x 19.116 to 50.796
   * - north
     - M5
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack,
       reg_rdata
     - x 84.78 to 125.10
   * - north
     - M5
     - peer_tx_data, peer_tx_valid, peer_tx_last, peer_tx_ready
     - x 159.036 to 190.716

The exact position of every pin is in the LEF. The core clock enters at the
middle of the south edge, between the two halves of the observation bus, and
the register clock at the west end of the register port.


Power
=====

The block has one supply pair, VDD and VSS. Their pins are the block's M7
straps, 0.032 um wide and running north to south over the whole core height
(y 2.151 um to 184.689 um). VSS straps are centred at x = 2.384 + 2.048 k um
(101 straps) and VDD straps at x = 3.408 + 2.048 k um (100 straps), so the two
nets alternate every 1.024 um. Each strap lies on the middle one of three M7
tracks between two reserved tracks. The chip's grid lands on these straps
from M8.

Inside the block the straps feed M6 straps of the same width, M5 straps and the
M1 and M2 rails. Each macro is fed by M5 straps over its M4 supply pins. The
block's static drop is judged against the limit of 3% per rail with the supply
applied at its M7 straps. The drop in the chip's grid adds to the block's, so
at the chip the limit must be shared out between the two levels.


Routing over the block
======================

The block routes its signals on M1 to M7 and its clock trunks on M6 and M7. M8
and above belong to the chip.

Every fourth track of M6 and M7 is reserved for the chip across the whole
block. The reserved M6 tracks run east to west at y = 0.208 + 0.256 k um (729
tracks), and the reserved M7 tracks run north to south at x = 0.208 + 0.256 k
um (819 tracks), on the 0.064 um pitch of both layers. The block has no wire
or via on them, which the rules report checks on every routed database.

In the LEF abstract each reserved track is left open over a band of 0.096 um,
the track's 0.032 um width plus the layer's minimum spacing of 0.032 um on
each side, and the rest of M6 and M7 is obstructed. A wire of minimum width
on a reserved track therefore keeps its spacing to the block's wires on the
neighbouring tracks, and a wider wire does not fit.


Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 40

   * - Clock
     - Edge
     - Period
     - Registers
   * - core_clk
     - south
     - 714 ps
     - everything but the reg_clk half of the register bridge
   * - reg_clk
     - north
     - 5.0 ns
     - the reg_clk half of the register bridge

The clocks are asynchronous to each other, and the only crossings are inside
the register bridge and at the reset synchronizers. Port budgets, counted from
the mean clock arrival at the port registers, are given in *Ventnor-ILA
interface*, section Ports. Every input and output is registered next to its
pin, so a budget is the whole external delay that the chip may spend. The
timing models place these registers at the clock latency that the routed tree
gives, so the chip times its paths to the block from the models alone.


Resets and scan
===============

core_rst_n and reg_rst_n are active low and asynchronous to both clocks. Each
is synchronized inside the block by two flops of its own clock, so the chip
needs no synchronizer of its own. A reset pulse must last at least two cycles
of the domain's clock, and what each port does while one domain is in reset is
given in *Ventnor-ILA interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 36

   * - Mode
     - scan_en, scan_mode
     - Clocks
     - Resets
   * - functional
     - 0, 0
     - 714 ps and 5.0 ns
     - synchronized inside the block
   * - scan shift
     - 1, 1
     - 10 ns on both
     - the reset pins drive the resets directly

The chip must hold scan_en and scan_mode low in functional operation. The
equivalence check proves the final netlist equal to the RTL with scan_en held
low, so that is the only state in which the netlist is known to behave as
specified.

Every flop is a scan flop. The sixteen chains start at scan_in[n] and end at
scan_out[n] on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 13
     - core_clk
     - 909
   * - 14
     - core_clk
     - 898
   * - 15
     - reg_clk
     - 139

The scan flops of ASAP7 have an inverting output only, so every flop inverts
the data that it passes on along a chain. A pattern must take the number of
flops between scan_in and each flop into account. The chains are stitched by
location after placement, so their order changes with every layout, and the
test patterns must be generated from the final netlist. Clock gates open while
scan_en is high, and no chain ends on the first stage of a synchronizer.


Estimates
=========

The following figures in the views rest on models that are not of sign-off
quality, and they must be treated as estimates:

* The SRAM macros have a typical timing view only. Every path into or out of a
  macro is timed with that view, derated by 10% either way, at all three
  corners.
* The SPEF and every arc in the timing models use the kit's single set of
  extraction rules, with no separate worst or best RC corner.
* The static IR drop rests on the requirements' macro power figures of 2.0 mW
  per 128x64 macro and 1.5 mW per 256x32 macro.
* The GDS holds no layout for the SRAM macros, so the block's own DRC and LVS
  judge only the standard cells and the wiring to the macro pins.
