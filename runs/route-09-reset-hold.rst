Reset pins in shift mode and finer balancing
============================================

After the nets of the tree had been renamed (a net and a cell of one name confuse the parasitics
file's readers), sign-off failed one item::

  FAIL  slack        35 of 36 items passed, 187 s
        fail hold/shift/FF: -0.000743 ns (at least 0), core_rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D

Cause
-----

The shift constraints time hold from ``core_rst_n`` and ``reg_rst_n`` against the tester's input delay,
because in test mode the reset pins drive the resets past their synchronizers. The interface
constraints, which the flow reads too, cut hold from the reset pins for the functional mode. The flow
therefore never saw these two paths, and their slack at the fast corner moved between -0.7 and +0.7 ps
from one layout to the next.

The same run showed the balancing overshoot a branch: the gate of tile 1 was 18.2 ps early, the first
BUFx2 in front of a clock gate adds 41.5 ps, and the skew of the extracted block came to 57.9 ps
against the limit of 60.

Fix
---

The flow constraints undo the hold exception on the two reset pins and give them the shift mode's
minimum input delay, so that hold repair covers the paths (``constraints/ventnor_ila_flow.sdc``; the
func and shift constraints are unchanged). Synthesis reads the flow constraints too, so the flow ran
again from synthesis, which gave 61,739 cells, 101 fewer than before.

The balancing tries BUFx2 in all three threshold voltages for each new stage, keeps the one that lands
nearest the target, and takes the stage out again if it lands further off than the branch was; it
stops within 5 ps.

=====================================  ===========  ===========
figure                                 before       after
=====================================  ===========  ===========
sign-off hold, shift FF                -0.7 ps      +11.1 ps
sign-off hold, func FF                 5.0 ps       11.1 ps
skew after CTS (estimate)              55.9 ps      24.8 ps
insertion, extracted, slow corner      234 to 292   248 to 275
skew, extracted, slow corner           57.9 ps      27.1 ps
port registers off the mean            -23.7 ps     -12.1 ps
delay cells in the tree                128          156
hold buffers, tree + global route      not read     4,614 + 1,684
=====================================  ===========  ===========

The sign-off hold in the "after" column is from the layout with the constraint fix and the old
balancing; sign-off on the final layout is given below. The extracted clock figures are from the
project's clock report on ``6_final.v`` and ``6_final.spef``.

Final layout
------------

The final layout was made by ``make flow-ci`` from the tree on, with the stages before it kept, and
passed every routed check. A whole pass from synthesis took 2 min 56 s on 8 cores just before (placement
23 s, tree 26 s, global routing 10 s, detailed routing with the trunk repair 41 s, checks about 45 s),
and ``make finish`` adds 25 s. Slack is in ps, TNS was 0 everywhere.

==============================  =============  =============  ===============
figure                          after CTS      after GRT      after DRT
==============================  =============  =============  ===============
setup WNS, slow / fast          +13.0 / 156    +11.1 / 158    +12.8 / 175
hold WNS, slow / fast           +30.7 / 15.0   +33.9 / 15.0   +33.6 / 11.3
shift mode setup / hold                                       +403 / +11.3
overflow                                       none (1)
router violations                                             0
instances (macros aside)        81,365         83,052         83,052
utilization                     58%            58%            58%
insertion (estimate)            275 to 300     278 to 303     248 to 275 (2)
skew                            24.8           24.6           27.1 (2)
SLVT share                      9.0%           9.5%           10.64%
==============================  =============  =============  ===============

(1) 155 gcell edges past the adjusted capacity, all with free tracks; the tightest area, 104% of what
detailed routing can fill, at (45.6, 18.2) um between the alignment buffer macros.
(2) Extracted, from the clock report.

The rules report on ``6_final.def`` counted 0, 0 and 0. The drop estimate of the record on the power
grid read 1.48% on VDD and 1.57% on VSS.

Sign-off on the final layout (``signoff run --only``), worst slack in ps:

=============  =====  =====  =====
mode, corner   SS     TT     FF
=============  =====  =====  =====
func setup     26.6   130    178
func hold      33.3   19.3   11.7
shift setup    410    519    576
shift hold     33.3   19.3   11.7
=============  =====  =====  =====

slack, electrical, parasitics, clocks, placement, grid, macros, routing, constrained, sdc, power and ir
passed; the drop was 1.27% on VDD and 1.29% on VSS at 307 mW.
The clocks check put the registers on core_clk's port paths at most 11.2 ps off the mean (limit 35.7),
and the clock slew at the registers at 24.4 ps at the typical corner (limit 60)::

  figures: period_ns=0.714 setup_slack_ns=0.026596 hold_slack_ns=0.011735
  port_skew/func/SS/core_clk 0.011161 ns (at most 0.0357), ... 0 of 505 port registers over
