Clock trunks on M6 and M7
=========================

The product rules keep the clock nets from the root down to the buffers that drive registers and
macros on M6 and M7, apart from pin access. The kit copy's ``set_routing_layers -clock M6-M7`` reaches
the global router only. The rules report on the first routed block counted 31 trunk wires below M6::

  clock trunk: net clock_h2_3 wire on M4 (129.417 116.784 131.709 116.808)
  clock trunk: net clknet_3_3__f__015301_ wire on M5 (66.192 120.452 66.216 125.304)
  RULE clock_trunk_below_m6 31

Cause
-----

The detailed router took the lower layers near pins and for short jogs, up to 5 um from a pin, where
the report allows 1 um.

Fix
---

A hook before global routing gives every trunk net (traced from the clock ports through buffers,
inverters and clock gates, as the rules report traces them) a per-net layer range of M6 to M7
(the layout tool's own command, in tools/route_layers.tcl), which both routers keep to.

=========================  ======  ==========  ======
figure                     before  after (1)   final
=========================  ======  ==========  ======
trunk wires below M6       31      5           0
router violations          0       0           0
=========================  ======  ==========  ======

The five wires left in the first run after the fix were one M6 net changing tracks through M5 at a
place where M7 was taken. The later layouts had none, but nothing in the flow prevents such a jog, so
the rules report stays in the routed check.
