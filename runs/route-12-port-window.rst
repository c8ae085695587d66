Setup and hold window of the input ports at 625 ps
==================================================

The first routed layout of the grade (commit 9f7ca6f, the release's flow at 625 ps) passed sign-off's
slack, clock and electrical checks (``signoff run --only slack,clocks,electrical``), but with
+0.2 ps of setup at the slow corner on a peer link input::

  func SS setup: 0.000248  u_stats.u_rx.pin_data[41]$_DFF_P_/D  peer_rx_data[41]
  func FF hold:  0.006605  u_stats.u_rx.pin_data[49]$_DFF_P_/D  peer_rx_data[49]

Every end within 10 ps of setup was an input port register: 30 peer link data bits, ``pin_last``,
``ready_pin`` and the observation. Inside the block the worst end kept +44.7 ps.

Cause
-----

Before the routed hold repair the block had +33.7 ps of setup at the slow corner and -13.2 ps of
hold at the fast one, 758 ends under the 10 ps margin and 67 under zero, all of those at input
ports. The repair inserted 766 buffers, 554 of them on input ports, and setup fell to -0.4 ps on
the flow's own extraction. The worst peer link input carried three delay cells, 138 ps at the slow
corner::

  0.6728 v peer_rx_data[41] (in)
  0.7233 v hold12037/Y (HB2xp67_ASAP7_75t_R)
  0.7572 v input1518/Y (HB1xp67_ASAP7_75t_R)
  0.8108 v hold10084/Y (HB2xp67_ASAP7_75t_R)
  0.0002   slack (MET)

A peer link input has 625 - 390 = 235 ps after its external delay, less 20 ps of uncertainty,
about 26 ps of setup and about 25 ps of the 5% derate on the clock branches that the port
register and the mean arrival do not share. Against a minimum input delay of 0, the same path must
meet hold at the fast corner, where a delay cell is 2 to 2.5 times faster than at the slow corner.
The window left to share between the two checks was 15 to 30 ps per end (the sum of its slow-corner
setup and fast-corner hold slack). The repair works in whole cells towards 10 ps of hold and keeps
no setup in hand, so it took the whole window on some ends (+0.2 ps of setup with +15.9 ps of hold on
``pin_data[41]``).

Fix
---

The routed hold repair now keeps 8 ps of setup on the flow's extraction (``HOLD_ECO_SETUP_MARGIN``
in ``flow/config.mk``, about half the narrowest window), and the hold of an end whose window is
smaller stops short of the 10 ps margin. The stage also kept a wrong input for a second run: its
rounds write the router's marker report again, so a rerun read no markers, and the extraction
refused 11 nets that touched another net. It now reads a copy of the router's own report.

=============================================  ==============  ==============
figure (sign-off, slow setup, fast hold)       first layout    8 ps kept
=============================================  ==============  ==============
worst setup, func, slow corner                 +0.2 ps         +1.9 ps
worst hold, func and shift, fast corner        +6.6 ps         +3.9 ps
worst setup end                                pin_data[41]    ready_pin
hold buffers in the block                      1,468           1,468
flow: setup / hold after the hold repair       -0.4 / +5.3 ps  +9.1 / +3.0 ps
ends under 10 ps of hold (flow, input ports)   36              65
=============================================  ==============  ==============

The new worst end, ``u_stats.u_tx.ready_pin`` from ``peer_tx_ready``, was not touched by the routed
repair. Its register stands at x = 67 um and its pin at x = 190.7 um on the north edge, 124 um
away, because the placer pulls it towards the transmitter's logic. Its 68 ps input buffer and wire
then take most of the window, which is the remaining cause on the port class. Both layouts passed
the clock check (16 of 16 items, port skew 10.6 ps) and the electrical check.

Not checked
-----------

Placing the port registers next to their pins was not tried.
