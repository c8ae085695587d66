Routed block from the RTL in one pass
=====================================

The flow ran from a clean build folder with ``make flow-ci`` and then ``make finish``: synthesis,
floorplan, placement, the H-tree, global and detailed routing, fill cells, the routed checks in the
three modes, the GDS and ``6_final.def``. It took about 4 minutes on 8 cores, of which detailed
routing took 57 s.

The detailed route left one trunk net changing M6 tracks through M5 next to an M7 strap. The trunk
repair after detailed routing found it, blocked M4 and M5 at the jog and routed the net again; the
second round found none::

  clock trunks: 1 nets with wires below M6 away from their pins
  clock trunks: 0 nets with wires below M6 away from their pins
  [INFO DRT-0199]   Number of violations = 0.

Figures
-------

Slack is in ps, from the layout tool's own timer with the flow constraints: placement estimates after the tree,
global routes after global routing, and the extraction of the routed block after detailed routing.
TNS was 0 for setup and hold at every stage from the tree on.

==============================  ============  ============  ===============
figure                          after CTS     after GRT     after DRT
==============================  ============  ============  ===============
setup WNS, slow / fast          +13.2 / 148   +11.5 / 162   +16.5 / 171
hold WNS, slow / fast           +13.9 / 10.0  +26.5 / 10.0  +26.1 / 9.2
func mode setup / hold (worst)                              +16.5 / +9.2
shift mode setup / hold                                     +444 / +3.4
overflow                                      none (1)      
router violations                                           0
instances (macros aside)        79,783        81,414        81,414
utilization                     57%           58%           58%
insertion, slow corner          267 to 296    268 to 301
skew, slow corner               28.8          33.7
port registers off the mean     +14.0         +16.7
hold buffers added              3,252         1,631
SLVT share                      6.3%          11.7%         13.05%
==============================  ============  ============  ===============

(1) 114 gcell edges went past the adjusted capacity, all with free tracks; the tightest area was
102% of what detailed routing can fill, at (161.9, 25.1) um beside a history macro.

The rules report on ``6_final.def`` counted 0 wires on reserved tracks, 0 trunk wires below M6 and 0
padding violations. The layout tool's drop analysis in the final report (its own sources and the Liberty
power of the macros) read 1.78% on VDD and 2.59% on VSS. With the specification's macro power and
sources on the M7 straps the same layout read 1.59% and 1.50% in the record on the power grid.

Sign-off
--------

``signoff run --only`` on this layout passed placement, grid, macros, routing (the router's checker
afresh, opens and shorts), constrained and sdc; antenna is not applicable on ASAP7. On the layout of
the run before, which differed in the one repaired trunk net, slack (36 items), electrical (13) and
clocks (16) passed, with a setup slack of 17.7 ps and a hold slack of 0.7 ps::

  PASS  slack        36 of 36 items passed, 215 s
  PASS  clocks       16 of 16 items passed, 894 s
  figures: period_ns=0.714 setup_slack_ns=0.017725 hold_slack_ns=0.000682

What failed or went unchecked
-----------------------------

The routed check first failed on two unconstrained endpoints in the flow and func modes, the first
stages of the two reset synchronizers (``u_core_reset.u_sync.stage[0]``, ``u_reg_reset.u_sync.stage[0]``).
Their data comes straight from ``core_rst_n`` and ``reg_rst_n``, which the constraints bound by
``set_max_delay`` without a hold check, and check_setup lists such an endpoint although the path is
timed (567 ps of slack). sign-off's constrained check passes them, so the routed check now counts an
endpoint only if it has no finite setup slack. With the input delays of ``in_data`` taken out of a
copy of the constraints, it counted 128 and failed.

The 0.7 ps of hold is the shift mode's path from ``core_rst_n`` to the first stage of its synchronizer
at the fast corner. The shift constraints time that path against the tester's input delay, while the
flow constraints cut hold from the reset ports, so the flow never repairs it. The worst hold in func
mode was 5.9 ps (FF), against the flow's margin of 10 ps.

signoff's ``ir`` and ``power`` checks were not run on this layout.
