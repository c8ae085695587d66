Routed stage of release 3.0
===========================

Release 2.4's review left three findings on the routed stage: the port step's last pass was followed by
no check, the routed skew kept 1.0 ps to its target, and the port step's correlation table came from
release 2.3's block. The compact outline also moved every port wire and left one internal end under
+40 ps. This record gives the changes and what they gave on the compact block. Figures are from the
routed stage of ``make signoff`` in a new clone of ad040f6 with an empty build folder (flow log
``5_4_hold_eco.log``), unless a line names another block. The stage repeats exactly: the earlier build of
the same flow at 6c572bb printed the same figures.

A check after every port round
------------------------------

Every round of the port step now ends with a check of setup at SS and hold at FF at each port that it
changed, read as the step reads them: on the parasitics extracted after the round, less the reference
register's distance from the register mean and the correlation table's difference for the port's group.
A port still short of the margin goes into the next round, up to ``PORT_WINDOW_ROUNDS`` (3), and one
short after them stays in the step's report. The rounds on the compact block:

=====================  ===============  ==================
round                  ports changed    short after it
=====================  ===============  ==================
port_1                 128              16
port_2                 17               0
slew_1, port_final_1   0                0
port_skew_1            13               0
=====================  ===============  ==================

No change of the port step now stands unchecked. Release 2.4's last pass, after the slew rounds, changed
4 ports with no check after it. After the stage the flow reads +13.4 ps of setup and +10.1 ps of hold at
its worst end.

The check is seen to fail on the block itself: after port_1 it found 16 of the 128 changed ports still
short, and they went into port_2, after which none was short.

Routed skew and the trim on the routed block
--------------------------------------------

The branch and macro trim of the global routing stage is now made again on the routed block, at the start
of the routed stage and again after the port rounds, where the skew keeps less than
``CLOCK_SKEW_GUARD`` (2 ps) to ``CLOCK_SKEW_TARGET`` (30 ps), as the scripted stage
``flow/routed_skew.tcl``. A hold round and a port round follow each trim. On the flow's extraction:

=============================================  ===============  ===============  ===============
point                                          clock pins       skew             to the target
=============================================  ===============  ===============  ===============
routed block, before the rounds                252.6 to 280.7   28.2 ps          1.8 ps
after the trim (branches -4.8 to +1.3 ps)      253.1 to 276.2   23.0 ps          7.0 ps
after the hold, flavor and port rounds         253.1 to 281.9   28.8 ps          1.2 ps
after the second trim (branches -2.2 to +4.9)  253.7 to 280.0   26.4 ps          3.6 ps
end of the stage                               253.7 to 280.0   26.4 ps          3.6 ps
=============================================  ===============  ===============  ===============

These are all 13,817 clock pins with the macros'. On the finished block ``scripts/clock_report.tcl`` reads
insertion 258.4 ps and skew 25.1 ps on the flow's extraction (4.9 ps to the target) and 260.8 ps and
25.6 ps on sign-off's parasitics (4.4 ps to the target); release 2.4 kept 1.0 and 0.5 ps.

Setup flavor of internal ends
-----------------------------

In the compact block the hold rounds put a delay cell on a bin-table address path that left +37.4 ps of
setup at SS on the flow's extraction, against the release's +40 ps. After the hold rounds,
``flow/setup_flavor.tcl`` takes the cells of each internal path under ``SETUP_FLAVOR_MARGIN`` (45 ps) in
SLVT, and puts back any whose change costs hold below the margin. On the compact block: 3 internal ends
under 45 ps, 19 cells to SLVT, none back for hold; a second pass found none. The worst internal end then
keeps +42.0 ps on the flow's extraction (``make timing-classes`` on the routed block of 6c572bb's flow).

Correlation table
-----------------

``make port-correlation`` on the first routed block of the compact outline (commit f7ec613), before the
port step used the table, moved it from release 2.3's by up to 2.5 ps:

==================  ==========================  ==========================
port group          release 2.3's block         compact block (f7ec613)
==================  ==========================  ==========================
obs_data setup      -1.5 ps                     +1.0 ps
obs_valid hold      -1.6 ps                     +0.4 ps
peer_rx_last hold   -3.0 ps                     -0.8 ps
peer_rx_data hold   -3.3 ps                     -2.3 ps
out_data hold       -0.5 ps                     -1.9 ps
in_update setup     +0.6 ps                     +1.6 ps
==================  ==========================  ==========================

That is beyond the step's 2 ps guard, so ``flow/port_correlation.tcl`` was generated anew from that block
(the other groups in the file), and the step has read that table since.

``make port-correlation`` on the routed block of ad040f6's ``make signoff`` measured the table again: no
group moved by more than 0.2 ps from the committed one (peer_rx_data setup +2.1 to +2.0 ps and hold -2.3
to -2.2 ps, peer_rx_last setup +2.9 to +3.0 ps, peer_rx_ready hold -0.7 to -0.8 ps, reg_req setup +2.6 to
+2.4 ps and hold -1.0 to -0.9 ps), within the step's 2 ps guard, so the committed table stands. On that
block ``make port-windows`` found none of the 571 data port ends under 10 ps on sign-off's parasitics.
