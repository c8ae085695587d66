COUNTERS clear, functional ECO on the routed block of release 1.1
=================================================================

The RTL patch of release 1.2 (eco/rtl.patch) was synthesized with the release's script and settings and
taken into the routed, hold-repaired database of release 1.1 by the ECO stage (``make eco``,
flow/eco.tcl). The start is ``5_route.odb`` of the release's layout, rebuilt from the frozen inputs of
a76dbb0. The figures after the change come from the ECO stage's log and reports and from the ECO's sign-off
run on its layout (``signoff run signoff/ventnor_ila_eco1.toml --only logic,layout,timing,decks`` at
e95bb4d, then ``--only lock,design,bench,coverage,mutants``); the figures before from the whole sign-off run
of release 1.1 on the same start (runs/release-1.1.rst). Power and drop rest on typical-only macro models
and are estimates.

Runs
----

1. Synthesis of the patched RTL gave 60,629 cells against the release's 62,714, from the same script,
   constraints and thread count, and a netlist that differs across the die. The synthesis is
   timing-driven, and the change moved its slowest path from a correlator tile to the statistics bank.
   The changed cones therefore had to be found by function.
2. The netlist change, given the synthesized netlist as it is, turned all 13,763 scan flops back into
   plain flops, removed 1,183 cells of the chains and their hold buffers and tied the scan inputs. The
   stage now first gives every register of the new netlist its scan master and scan input from the
   database (flow/eco_netlist.py). With that, the change paired every register, clock gate and port by
   name, gave 17 register inputs another signal and 32 inputs of kept gates another net, and proved
   7,411 nets of the database equal. That all 34 changed registers got their new function rests on the
   equivalence checks of the result (below). Of
   the database's 203,014 cells 23 went and 72 came, 35 pins of cells that stay changed nets, and 141
   nets got other pins. The synthesis tool's and the router's own messages for these steps are quoted in
   tools/README.rst.

3. Placement. Freeing every filler within 2 um of a new cell, with only the FILLER masters taken as fill,
   left 17 new cells without a legal site (``DPL-0036``); the review then counted about 1,150 fill cells in
   such windows around the changed registers (design review rows 28 and 29). The stage now puts each new
   cell on the nearest run of fill cells, DECAP included, that is wide enough for it and its padding, and
   frees only those. 95 fill cells gave way to the 72 cells, the largest move of the legalizer was
   1.1 um, and 195 fill cells were placed again in the sites left free.
4. Routing and repair. The 141 nets were routed again: 18 router markers in the first round, none after
   the third. The flow's extraction read setup +50.0 ps and hold +10.1 ps at the fast corner, at the
   release's own margins of 35 and 10 ps, so no repair round ran. The scan flop and scan source of every
   register and the source of every scan output equal the release's (13,779 entries).

Frozen items and counts
-----------------------

==========================  ============================================================================
item                        result (sign-off ``frozen``)
==========================  ============================================================================
ports, pins, pin_order      0 changes
outline, clock_tree         0 changes
placement                   23 changes, each a removed gate listed under ``except``; no cell moved
cells_added                 72 (goal at most 164): 63 gates of the new cones and 9 tie cells
cells_removed               23 (goal at most 46)
cells_resized, cells_moved  0, 0
nets_rerouted               156 (goal at most 440); the netlist change gave 141 nets other pins
fill cells                  95 removed and 195 placed (not counted by sign-off)
==========================  ============================================================================

The new cells lie at x = 49.4 to 64.8 um and y = 113.4 to 126.9 um, beside the counters' registers.

Before and after
----------------

=================================================  ====================  ====================
figure                                             release 1.1           ECO (e95bb4d)
=================================================  ====================  ====================
setup, func, SS                                    +57.1 ps              +57.3 ps
setup, func, FF                                    +200.0 ps             +200.0 ps
hold, func, FF                                     +7.7 ps               +7.6 ps
hold, func, SS                                     +22.0 ps              +22.0 ps
setup, shift, SS                                   +388.0 ps             +388.0 ps
setup, shift, FF                                   +562.9 ps             +562.9 ps
hold, shift, FF                                    +7.7 ps               +7.6 ps
hold, shift, SS                                    +22.0 ps              +22.0 ps
workload power (estimate)                          141.01 mW             141.01 mW
static drop (estimate)                             0.65%                 0.65%
cell area                                          11,048 um2            11,051 um2
insertion delay, skew over registers               257.1 ps, 25.3 ps     257.1 ps, 25.3 ps
insertion delay, skew with macro clock pins        270.8 ps, 33.5 ps     270.8 ps, 33.5 ps
SLVT share                                         19.04%                19.03%
rules report (reserved tracks, trunks, padding)    0, 0, 0               0, 0, 0
router markers, DRC, LVS                           0, clean, pass        0, clean, pass
=================================================  ====================  ====================

The worst hold path is the same in both, from tile 5's dump chain into the bin writer
(``u_correlator.u_writer.capture_data[42]``), 0.1 ps lower after the change, which routed no net of that
path; the new cells and their nets are far from it. The new paths into the counters met both corners
without repair.

Other checks
------------

The equivalence check proved the ECO's netlist equal to the patched RTL in 16 s (``make eco-eq``), and sign-off's
``equiv`` and ``rtl`` proved it against the patched netlist and RTL. The routed checks of the ECO's
database passed (``make eco-route-check``), as did the own checks on its layout (``make own-checks-eco``:
scan flush of all 16 chains, four-state reset check on the patched RTL, clock report, SLVT share, rules
report) and the timing models written from it (``make model-check``, worst difference 3.35 ps). The
patched testbench passed its 12 runs, the register file bench its 394,222 checks, and sign-off's coverage
and mutant checks passed with the same three survivors as release 1.1. The default mutant draw held no
mutant of the new logic, so six faults of it are planted by the ECO's configuration.

Not checked here: the ECO on a freshly rebuilt start from an empty build folder, which ``make signoff``
does (runs/signoff-08-release-1.2.rst).
