ECO stage on the grade's routed block, with no change
=====================================================

The ECO stage was written for the routed block of release 1.1. To see whether it still serves the
grade, ``make eco`` ran with no patch in ``eco/`` on the grade's routed block (the layout of
runs/route-12-port-window.rst, 8 ps of setup kept by the routed hold repair). The copy of the
sources was synthesized with the block's script and settings, and the stage took its netlist into a
copy of the routed database. The stage reported::

  eco: update_netlist changed the pins of 0 nets
  eco: netlist change adds 0 cells, removes 0, and touches 0 nets
  eco repair round 1: worst setup 9.1 ps, worst hold 3.0 ps
  eco repair round 1: 0 new, resized or moved cells on 0 nets
  eco: 13779 scan flops and outputs on the release's chains

Before the fix of design review finding 37 the stage asked for the release's margins of 35 ps of
setup and 10 ps of hold, which the grade's input ports cannot have together, and its hold repair kept
no setup. It now takes the routed block's own margins (``ECO_SETUP_MARGIN`` is the routed hold
repair's 8 ps, ``ECO_HOLD_MARGIN`` its 10 ps), its hold repair keeps the setup margin, and a round
that changes nothing ends the repair. On the unchanged block the round found nothing to do.

The finishing stages then wrote a DEF whose components and nets equal the block's own, line for
line. The ECO stage is therefore kept as the block's procedure for a later functional change on the
grade's routed block. A change that adds cells was not tried on the grade; the release 1.2 ECO
(runs/eco-01-counters-clear.rst) is the only one that did.
