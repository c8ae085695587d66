Memory clock gates, from the RTL to sign-off
============================================

Each memory clock pin was put behind its own clock gate in the memory wrapper (f3fd621), the gates
were placed beside their macros and balanced like a tap (b55841c onwards), and the layout was closed
again to release 1.0's margins. The figures after the change come from the whole sign-off run on the
build of c4866ce, and the figures before from release 1.0 (runs/power-01-release-1.0.rst and
runs/signoff-04-hold-closure.rst). Memory power rests on typical-only models whose clock energy does
not depend on the enable, so the saving is an estimate: a real memory that gates its own clock inside
would save less.

Runs
----

1. First layout with the gates (RTL of f3fd621). The wrapper's ICGx1 drove each 25 fF macro clock pin
   in 186 ps with a slew of 286 ps, so the macros arrived far behind the registers and the tree was
   balanced to 421 ps with 169 delay cells. The gates were sized to ICGx4. Feeding each macro's buffer
   from the output of its tap, with LVT gates, put the macros 20 to 60 ps after the latest register
   branch; fed from the tap's branch net with SLVT gates they arrived about 40 ps before their target,
   and the tree balanced to 286.9 ps with 62 delay cells. That layout routed clean and its whole
   sign-off run passed every check but two: ``crossings`` (1,799 crossings from core_rst_n) and
   ``record``. Power was 138.76 mW, setup +18.1 ps and hold +3.3 ps.
2. Crossings. Timing repair had remapped the reset synchronizer's instantiated AO22 into an OA21 whose
   consensus term passed the reset pin to every register with scan_mode at 0::

     OA21x2_ASAP7_75t_SL remap6598 (.A1(net6557), .A2(_019631_), .B(net6558), .Y(_020504_));

   where ``_019631_`` is the inverted core_rst_n. The bypass cells are now dont_touch in every stage.
3. Setup. The flow repaired setup to 0 and read +5.3 ps on the routed block (sign-off +18.1), under
   release 1.0's +33.0. The worst paths were new (``u_regs.timeout`` into ``u_stats.u_slots``), from
   the changed synthesis. Setup is now repaired to 35 ps; the routed block reads +50 ps by the flow
   and +57.1 ps by sign-off. With that margin the detailed router left 15 markers at alignment buffer
   pins beside the macros' supply pins (``Lef58SpacingEndOfLine`` and ``Metal Spacing`` on M4), and the
   extraction of the hold repair refused the touching metal (``RCX-0577``). The hold repair stage now
   routes the marked nets again first, which took the 15 markers to 0; the later builds had no
   markers to route.
4. Hold. Sign-off read +4.6 ps (a tile's dump chain into the bin writer's capture register) where the
   flow's repair had kept +7.1, under release 1.0's +5.8. The routed repair now keeps 10 ps and
   repeats while an end is under it: in one round the new buffers' wires took a register port input
   from 10.0 back to 5.2 ps, and a second round of 3 to 4 buffers restored it. Sign-off then read
   +8.0 ps.
5. Skew with macro clock pins. The macros arrived 2 to 21 ps earlier than their target on global-route
   parasitics, and the routed skew with macro pins was 43.6 ps against release 1.0's 34.9. Each macro
   branch's delay cells and buffer now take the threshold voltages that land nearest the target at
   global route (-18.5 to +0.9 ps before, -11.6 to +1.7 ps after), and the routed skew with macros is
   33.5 ps.

Before and after
----------------

====================================================  ====================  ====================
figure                                                release 1.0           c4866ce
====================================================  ====================  ====================
power on the workload (sign-off ``power``)            304.48 mW             141.01 mW
memories: alignment buffer                            77.38 mW              24.63 mW
memories: reference history                           77.35 mW              23.31 mW
memories: bin tables                                  43.18 mW              14.14 mW
memories: peer windows                                43.18 mW              13.64 mW
memories: of which clock pins                         180.84 mW             15.48 mW
registers                                             29.54 mW              31.01 mW
combinational                                         19.26 mW              20.59 mW
clock tree and gates                                  14.42 mW              13.49 mW
hold buffers                                          0.17 mW               0.20 mW
cell area, macros aside                               10,809 um2            11,048 um2
placed cells (no taps, fill)                          67,345                69,726
synthesized cells                                     60,597                62,682
clock tree: entry, root, branch, tap buffers          2, 4, 16              2, 4, 16
clock tree: buffers below taps and gates              102 upper, 557 leaf   116 upper, 600 leaf
clock tree: macro buffers                             32                    32
clock tree: clock gates                               8                     56 (8 groups, 48 memory)
clock tree: balancing delay cells                     126                   64
hold buffers                                          884                   1,079
setup WNS at SS, func / shift                         +33.0 / +306 ps       +57.1 / +388 ps
hold at FF, func / shift                              +5.8 / +5.8 ps        +7.7 / +7.7 ps
insertion delay, registers (mean)                     270 ps                257.1 ps
skew, registers                                       23.2 ps               25.3 ps
insertion delay with macro clock pins (latest)        278.4 ps              270.8 ps
skew with macro clock pins                            34.9 ps               33.5 ps
port registers off the mean                           11.4 ps               16.2 ps
static IR drop, VDD                                   1.27%                 0.65%
====================================================  ====================  ====================

The memory clock pins now draw 15.48 mW, exactly the enable rates times the clock energy that the
specification's table expected, and the block's 141.01 mW is within the goal of 142 mW set from that
table. The cells draw 1.9 mW more than in release 1.0 (65.28 against 63.39 mW), inside the 5%
allowance of the estimate: the registers and combinational cells carry more SLVT and larger cells from
the 35 ps setup repair, and 195 more hold buffers. Two release 1.0 figures are not kept: the registers'
own skew rose from 23.2 to 25.3 ps, and the port registers lie up to 16.2 ps off the mean instead of
11.4 (limit 35.7 ps), both from the new placement and tree, and both within their limits.

The 64 delay cells stand 37 on the 32 macro branches (27 with one, 5 with two), 23 on taps and 4 on
register-group gates.

What was not checked
--------------------

One mutant in the new enable logic survives sign-off's draw: ``rtl/ila_clock_gate.sv:8``, the history
read enable stuck at 1 at the ENA pin of ``u_history.u_memory.g_macro[4].u_ram.u_read_gate``. It gives the
macro a read clock edge at every cycle with its read enable low, which changes power and no port. The
memories unit bench catches that mutant when it is applied to a copy of the wrapper
(``scripts/run_unit_bench.sh --memory-rtl``)::

  checks: 20260 cycles of rclk, 20260 of wclk, 20260 of the 256x32 clock, 4513 of them in scan
  10827 undefined words skipped, 1450 changes of test_en in traffic, 8022 errors
  BENCH FAIL
  memories: FAIL in 147 ms

Sign-off's mutant check runs only the top-level bench, which is locked and cannot see power, so the
mutant stays a survivor there (27 of 30 caught, 20 of 20 in control logic).
