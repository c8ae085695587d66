Spare cells and port registers at their pins, release 2.1
=========================================================

Release 2.1 adds a pool of spare cells after global placement and stands every port register beside
its pin (specification, section Release 2.1 layout). Two layouts were built from release 2.0's RTL at
625 ps and judged by sign-off's slack, clock and electrical checks (``signoff run --only
slack,clocks,electrical``, and ``sdc`` on the second).

First layout
------------

The first layout (the scripts of commit 1227381 before the fixes below, 12 loads a tie cell) placed
571 port registers at most 3.3 um from their pins before legalization and 82 spare clusters of 21
cells (1,722 cells, 175.7 um2, 1.58% of the cells). Placement and global routing gave the same setup
as release 2.0 (+12.3 against +12.5 ps placed, +35.6 against +36.1 ps at global routing, on the
flow's estimates). Sign-off then failed hold::

  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.002892 ns (at least 0), peer_rx_data[36] to u_stats.u_rx.pin_data[36]$_DFF_P_/D;
        50 of 29378 endpoints miss, by 0.05877 ns in all

All 50 ends were peer link inputs, each with 24 to 29 ps of window between setup at the slow corner
and hold at the fast one. Their registers are clocked from tap 10, 37 ps after the register that the
budgets count from at the fast corner, so each needs about 48 ps of path for hold. The routed hold
repair stopped at -3.1 ps on the flow's extraction and reported ``RSZ-0064`` in each round, because the
next HB1xp67 (12 ps at the fast corner, 32 ps at the slow one) would have taken setup under the 8 ps
that it keeps::

  Startpoint: peer_rx_data[36] (input port clocked by core_clk)
     0.1750 v peer_rx_data[36] (in)
     0.1868 v hold12520/Y (HB1xp67_ASAP7_75t_R)
     0.1986 v input1512/Y (HB1xp67_ASAP7_75t_R)
     0.2195 v hold10548/Y (HB2xp67_ASAP7_75t_R)
     0.2224   data required time
    -0.0029   slack (VIOLATED)

The floorplan check also failed: placement repair had upsized the ``in_update`` register to SDFHx4
for the strobe's fan-out and moved it 21 um from its pin. A review of the layout and of the
specification's section found both, and five more faults (design review rows 43 to 49).

Fixes
-----

- The routed hold repair ends with a step on every input port end under 8 ps of hold or setup on the
  flow's extraction (``flow/port_window.tcl``, ``PORT_WINDOW_MARGIN``). It tries one more BUFx2,
  HB1xp67 or HB2xp67 before the register, in the kit's thresholds, and each delay cell of the path in
  those masters, and keeps the change that brings the worse of the two slacks nearest to 8 ps.
- A port register that timing repair moves beyond 12 um is put back beside its pin before the next
  legalization, after the repair before the clock tree and after the tree's own.
- Four tie-low cells of 8 loads a cluster in place of three of 12, so that the flow's repair no longer
  reports 164 constant nets with too many pins.

Second layout
-------------

The second layout (commit af0e550) put the ``in_update`` register back from 29.9 um to 3.1 um. After
the three rounds of the routed hold repair the worst hold was +1.4 ps at the fast corner on the flow's
extraction. The port step then resized 65 delay cells and inserted 4, and a second pass 4 more, with
2 ends left 0.1 and 0.6 ps short of 8 ps. The flow read +8.2 ps of setup and +7.4 ps of hold.

==============================================  ==============  ==============  ==============
figure                                          release 2.0     first layout    second layout
==============================================  ==============  ==============  ==============
setup, func, SS (sign-off)                      +1.9 ps         +8.8 ps         +8.8 ps
worst setup end                                 ready_pin       not read        ready_pin
hold, func and shift, FF (sign-off)             +3.9 ps         -2.9 ps         +6.7 ps
ends missing hold (sign-off)                    0               50              0
farthest port register from its pin, routed     124 um          21.0 um         10.8 um
spare cells, area share                         none            1,722, 1.58%    1,804, 1.62%
utilization after global placement, no spares   55.9%           56.0%           56.0%
utilization after global placement, spares      none            56.4%           56.4%
hold buffers after the routed repair            1,468           1,383           1,238
global routing overflow (last pass)             129             102             99
==============================================  ==============  ==============  ==============

The farthest port register is measured to its placed origin on the routed layout. The worst setup end
is still ``ready_pin``, now within the 12 um of its pin ``peer_tx_ready`` instead of 124 um away. Both layouts
passed the clock check (16 of 16 items) and the electrical check (13 of 13 items).

Not checked
-----------

No layout was made with the port step but without the port registers at their pins, so the share of
each change in the hold result is not separated. The worst internal setup end fell from +44.7 ps in
release 2.0 to +30.4 ps in the first layout (a correlator tile's observation register into its adder
tree); its cause was not isolated.
