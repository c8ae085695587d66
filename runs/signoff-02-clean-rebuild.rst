Sign-off from a clean rebuild
=============================

``make signoff`` ran from an empty flow folder at commit 8936e73: synthesis,
floorplan with the frozen outline, placement, clock tree, routing, GDS, the
final DEF, the equivalence check of the routed netlist, the hand-off views,
the own checks and then the whole sign-off command. The flow took about
5 minutes on 8 threads and the sign-off run 16 minutes. The layout is the same
as that of the second whole run in the record before this one (the same
figures to the last digit), so ``record`` compared the run with
runs/signoff.csv and passed.

The command's verdict::

  PASS  crossings    7 of 7 items passed, 153 s
  PASS  slack        36 of 36 items passed, 237 s
  PASS  rtl          6 of 6 items passed, 336 s
  PASS  gatesim      22 of 22 items passed, 709 s
  PASS  mutants      2 of 2 items passed, 791 s
  PASS  ir           2 of 2 items passed, 884 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ventnor_ila: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same layout::

  RULE reserved_track_wires 0
  RULE clock_trunk_below_m6 0
  RULE padding_violations 0
  FIGURE slvt_share_pct 16.10
  FIGURE clock_insertion_ps 296.0
  FIGURE clock_skew_ps 37.3
  scan_flush: PASS (16 chains)
  reset_x: PASS
  equivalence of the routed netlist: proved, exit 0 after 26 s

=============================  =================  ====================
figure                         limit              measured
=============================  =================  ====================
setup slack, func SS           0                  +41.6 ps
hold slack, func and shift FF  0                  +13.4 ps
setup slack, shift SS          0                  +409 ps
insertion over registers       380 ps             279 ps
skew over registers            60 ps              28.0 ps
port registers off the mean    35.7 ps            15.8 ps
clock slew at registers (TT)   60 ps              24.1 ps
static IR drop                 3%                 1.29% (9.0 mV)
power on the workload          none               309 mW (241 in macros)
synthesized cells              240,000            62,232
placed cells (no taps, fill)   none               74,497
utilization                    56% at start       58.0% final
wire length                    none               539,255 um
=============================  =================  ====================

Not judged by this run: the ``--release`` bars, faults (none listed in the
configuration), levels (one level), antennas (the kit has no rules) and frozen
(no ECO). Power and IR drop rest on the macros' typical-only models and are
estimates. The deck check judged 80 of the die's 399 windows, as the command
does by default, and left 56,830 markers of the classes that stock blocks break
unjudged.
