ECO stage on release 2.1's routed block, with no change
=======================================================

``make eco`` ran with no patch in ``eco/`` on the routed block of release 2.1 (the second layout of
runs/route-13-spares-port-registers.rst), to see that the stage keeps the spare pool and changes
nothing on an unchanged block.

The first attempts stopped or changed cells:

1. On the first layout the chain comparison stopped at ``eco: scan net net2054 is driven by
   CKINVDCx14_ASAP7_75t_L rebuffer2070``, a clock inverter that the repair had used on a scan link. The
   stage now follows CKINV cells like any inverter.
2. It then stopped at ``eco: scan net spare_0_low_2 is driven by TIELOx1_ASAP7_75t_R spare_0_tielo_2``,
   the tied scan input of a spare scan flop (design review row 45). The stage now skips an unused spare
   (every input but the clock on a spare tie cell, no output loaded) in both chain comparisons. The
   netlist change itself kept every spare: 0 cells came or went of 205,356.
3. On the second layout the stage's hold repair resized 2 cells, because its margin was the routed
   repair's 10 ps, while the routed block's port step leaves input port ends between 7.4 and 10 ps by
   design. The stage's margins are now the block's, or the worst slack that the block had before the
   change where that is less.

With these fixes the stage reported::

  eco: repair margins 8.0 ps of setup and 7.4 ps of hold
  eco: update_netlist changed the pins of 0 nets
  eco: netlist change adds 0 cells, removes 0, and touches 0 nets
  eco repair round 1: worst setup 8.2 ps, worst hold 7.4 ps
  eco: 13779 scan flops and outputs on the release's chains
  eco: 0 fillers removed in all

and the finishing stages wrote a DEF and a netlist byte-identical to the block's own (``cmp``), with
its 1,804 spare cells. A change that adds cells or uses a spare was not tried on release 2.1.
