Clock gates of the idle register groups, release 2.3
====================================================

Release 2.3 gates the clocks of the bin writer's data stages (464 bits), the frame sender's buffer (344
bits) and the slot headers (424 bits). The figures before come from sign-off's power check on release
2.1's block rebuilt at commit 9960da7 (release 2.2's power, 152.73 mW), the figures after from the
release's sign-off run (``make signoff`` in a new clone of commit 0f29126, *Sign-off of release 2.3 from
a new checkout*), each read by ``make power-groups``. All figures are on the workload at the typical
corner, with the macros' stated power, so they are estimates.

Layouts
-------

1. First layout with the gates, SLVT tree buffers down to the leaves: 150.67 mW. The registers fell from
   35.13 to 32.90 mW, but the SLVT leaves drew 11.25 mW where LVT leaves would draw about 9 (a trial of
   release 2.2's RTL with SLVT leaves drew 14.33 mW in them against 11.47 mW).
2. Leaves back to LVT after the tree: 149.67 mW, 0.17 mW over the goal of 149.5 mW. The combinational
   cells drew 23.73 mW against 22.96 mW in release 2.2 (58,555 cells against 55,958), from the new
   synthesis and repair.
3. Threshold voltage recovery after routing (``flow/vt_recovery.tcl``): 7,619 cells with 70 ps of setup
   went from SLVT to LVT ahead of the hold repair. A first clone of this flow gave 148.8 mW; the release
   layout, with the larger spare clusters, gives 149.27 mW.

Before and after
----------------

=================================================  ============  ============
group (mW)                                         release 2.2   release 2.3
=================================================  ============  ============
registers                                          35.13         32.94
combinational                                      22.96         23.74
clock tree: leaf buffers                           11.47         10.06
clock tree: upper buffers below taps and gates     2.85          2.38
clock tree: taps, branches, entry and root         1.06          0.98
clock tree: macro buffers                          0.49          0.49
clock tree: balancing delay cells                  0.34          0.31
hold buffers                                       0.33          0.26
clock gates                                        0.16          0.18
memories (clock, data, leakage, stated)            77.94         77.94
block                                              152.73        149.27
=================================================  ============  ============

The gates took 2.19 mW from the registers and 1.41 mW from the leaf buffers, 3.60 mW against the plan's
3.51 mW, at 0.02 mW for the three ICGs. The new synthesis and repair gave 0.78 mW back in the
combinational cells. The goal of 149.5 mW holds with 0.23 mW in hand.

Not checked
-----------

The power was read at the typical corner only, as the power check does. The gates' enable rates were
read from the register trace of release 2.2's RTL and not measured again at their ENA pins.
