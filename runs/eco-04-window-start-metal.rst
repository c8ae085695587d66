Metal-only ECO of release 2.2: the window start rule on release 2.1's spares
============================================================================

``make eco-metal`` applied ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy of the sources,
synthesized the copy, and ran the metal-only stage on release 2.1's routed, hold-repaired database as
make rebuilds it (commit 4e2cc89 and earlier on the working build; the figures below are from that
build, whose layout the clean rebuild of runs/signoff-11-release-2.2.rst reproduced byte for byte).
The stage mapped the change of the specification's section Metal-only ECO of release 2.2 onto eleven
spares and one rewired inverter, routed 30 nets on M1 to M4 and left every other shape as it was.

Attempts
--------

1. The first gate mapping tapped the write strobe, a chain link of chain 7 and that chain's scan-enable
   net, which have wires on M5 and VIA45 (the write strobe and the chain link) and on M6 (the
   scan-enable net). Removing their wires would have changed masks above M4. The design review found
   the same (row 50). The stage now stops on a changed net with a wire above M4, and the mapping takes
   the access strobe, the write enable and the INT_LENGTH decode, a chain 8 link and its scan-enable
   net, all wired on M1 to M4.
2. The review also asked for the chain's polarity: a spare inverter (S1) behind the new flop keeps
   chain 8's data inverted at ``scan_out[8]``, as on the other 909-flop chains.
3. With every net that did not change held as fixed special wiring in the scratch session (78,070 nets,
   2.9 million shapes), the router routed the 30 nets in 5 s with 0 violations on the first try, and
   the spliced layout read back with 0 wiring faults and 0 rule violations on the whole block.
4. The equivalence check of the ECO's netlist against the patched RTL gave no verdict twice (the search
   found no relation between the registers in 2,346 s with the patched synthesis's stages, and in
   1,099 s with release 2.1's). The proof now runs in two steps, the resynthesized netlist against the
   RTL and the ECO's netlist against the resynthesized one gate for gate, and each step proved its pair
   equal in 10 s. The second step gave no verdict with release 2.1's netlist in place of the ECO's. The
   checker and its two runs are described in tools/README.rst.

Spares used
-----------

From ``eco_spares.txt`` of the stage and ``make spare-report`` on the ECO's DEF. Distances are between
cell origins, to the cells on the gate's pins.

=====  =========  ==================  ========================================
gate   kind       spare               distance to the cells on its pins
=====  =========  ==================  ========================================
E1     AO22       spare_46_aoi_0      4.9 and 17.1 um in, 2.8 um out
E2     NOR2       spare_46_nor_1      19.0 and 11.3 um in, 1.9 um out
E3     NAND2      spare_46_nand_1     1.9 and 21.0 um in, 2.3 um out
E4     AO22       spare_46_aoi_1      13.3 and 2.3 um in, 2.6 um out
E5     NAND2      spare_46_nand_0     2.8 and 2.6 um in, 1.7 to 2.1 um out
F1     scan flop  spare_46_sdff_0     1.7 um from the chain, 12.4 um from the scan-enable buffer
S1     inverter   spare_46_inv_3      2.4 um to ``write_data[18]``
E6     NAND2      spare_46_nand_2     8.4 um from the old next state's gate
E7     NOR2       spare_46_nor_0      7.1 um to the checked enable
G1     NOR2       spare_47_nor_1      2.3 and 5.6 um in, 5.6 um out
G3     NAND2      spare_47_nand_0     7.3 and 6.6 um in, 7.2 um to ``rdata[0]``
=====  =========  ==================  ========================================

Cluster 46 keeps 13 of its 22 cells and cluster 47 keeps 20. Of the pool 1,793 cells are left free:
162 AO22, 82 plain flops, 491 inverters, 324 NAND2, 161 NOR2, 81 scan flops, 82 XOR and the 410 tie
cells. The middle-middle region (clusters 23 to 56) keeps 255 free cells and the north-middle region
(clusters 26 to 58) 262; the other seven regions keep all theirs.

Nets and wire
-------------

================================================  ===================  ===================
30 changed nets (``scripts/net_wire_length.py``)  release 2.1          release 2.2
================================================  ===================  ===================
M1                                                0                    0.3 um
M2                                                38.5 um              86.0 um
M3                                                32.8 um              105.5 um
M4                                                21.1 um              34.3 um
M5 to M9                                          0                    0
vias                                              247                  367
================================================  ===================  ===================

Eleven of the 30 nets are new (the spares' outputs), thirteen gained or lost a pin, and six are tie nets
of clusters 46 and 47 that lost pins. Sign-off's ``frozen`` check passed 27 of 27 items: ports, pins,
pin order, outline, clock tree, placement and base layers with 0 changes, and every layer from M1 to
M9 and V1 to V9 with 0 changes outside the excepted nets (28 on M1, 30 on M2, 28 on M3, 14 on M4, 28 on
V1, 28 on V2, 14 on V3). Its figures: 0 cells added, removed, resized or moved, 30 nets rerouted
against the goal of 52.

Timing and power
----------------

Sign-off's figures on each release's layout, and ``scripts/port_windows.tcl`` on sign-off's parasitics
for the port classes.

=============================================  =====================  =====================
figure                                         release 2.1            release 2.2
=============================================  =====================  =====================
setup, func, SS                                +8.8 ps                +8.7 ps
setup, func, FF                                +115.5 ps              +115.5 ps
setup, shift, SS                               +333.7 ps              +333.7 ps
hold, func, FF                                 +6.7 ps                +6.7 ps
hold, func, SS                                 +15.7 ps               +15.7 ps
hold, shift, FF                                +6.7 ps                +6.7 ps
samples in, setup / hold                       +136.2 / +13.1 ps      +136.2 / +13.1 ps
strobe in, setup / hold                        +107.0 / +10.9 ps      +106.9 / +10.9 ps
observation in, setup / hold                   +9.5 / +9.3 ps         +9.5 / +9.3 ps
peer links in, setup / hold                    +6.6 / +5.7 ps         +6.6 / +5.7 ps
register port in, setup / hold                 +2832.2 / +9.4 ps      +2832.2 / +9.4 ps
samples out, setup / hold                      +152.8 / +52.4 ps      +152.8 / +52.4 ps
peer links out, setup / hold                   +85.3 / +42.1 ps       +85.3 / +42.1 ps
register port out, setup / hold                +2747.0 / +63.6 ps     +2747.0 / +63.6 ps
workload power (estimate)                      152.73 mW              152.73 mW
static drop, VDD / VSS                         0.59% / 0.51%          0.59% / 0.51%
=============================================  =====================  =====================

Setup at SS changed by 0.1 ps at its worst end (``peer_tx_ready``, +8.66 ps against +8.8 ps rounded in
release 2.1's record), which no touched net reaches. The touched paths themselves, on the flow's
extraction (func, setup at SS, hold at FF), are in the specification's table: the checked enable +102.2
ps (+290.2 ps before), ``rdata[0]`` +55.6 ps (+112.6 ps), F1's data +116.0 ps, the new scan links +27.9
and +29.2 ps of hold. ``rdata[0]`` lost 57 ps, 45 ps more than estimated, because the INT_LENGTH decode's
OR3x1 also drives the inverter on its path and now an 11 um branch to E2. The workload does not write the
four registers while a window starts, so the power is unchanged to 0.01 mW.

Not run here: the ring models (``make model``, outside CI). The scan flush passed on the ECO's netlist
(chain 8: 910 flops, inverting), and the four-state reset check passed on the patched RTL.
