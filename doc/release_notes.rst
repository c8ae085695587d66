=========================
Ventnor-ILA release notes
=========================

Ventnor-ILA is built in two speed grades of the same RTL. Releases 1.0 to 1.2 are the 1.4 GHz part
(714 ps, 11.2 GS/s, level ``ventnor_ila``), and release 2.0 and later the 1.6 GHz grade (625 ps,
12.8 GS/s, level ``ventnor_ila_1600``). Releases 2.0 and 2.1 are the same as release 1.2 at their ports
cycle for cycle, and from release 2.2 the grade differs from it there in the ID and the window start. Each
release is rebuilt and signed off from its own commit (README, section Releases).

Each release below is given with what it changed and its figures. Every figure names the run record that
it comes from, and the README's targets table gives the check or script that measures it. Power and IR
drop rest on the macros' typical-only models and stated power, so they are estimates.



Release 3.0 (in progress)
=========================

Release 3.0 is release 2.4's design in a compact outline of at most 35,000 um2 and 1.2:1 for the chip's
derivative, with changes of the statistics engine at the peer ring. Chips whose window numbers differ
come back into step at any distance between their numbers: a chip that holds a frame of another chip of a
newer window closes its open window as timed out and catches up, a frame 16,384 to 49,152 windows away
counts as newer only from a lower chip number, the own slot frees once forwarded while no window is open,
and a transmitter gives a refused header up, after an idle presentation, for a frame of an older window
(*Peer ring protocol*, sections Slots, Window numbers and Forwarding and order;
runs/ring-01-window-numbers.rst, runs/ring-02-far-window-numbers.rst). The first bin word of a frame
follows the taken header by two cycles, so a frame takes 258 cycles a hop as specified, not 261. On a
ring in step the block is release 2.4 at its ports apart from that frame timing. The outline (203.904 x
171.180 um, 34,904 um2) is frozen in the flow's configuration (runs/floorplan-01-compact-outline.rst),
and the routed stage checks every port that the port step changes (runs/route-16-compact-routed-stage.rst).
Synthesis runs at high effort and lets registers that are constant or equal from reset on go, cells with
ample setup go from LVT to RVT after routing as well as from SLVT to LVT, and the clock tree's buffers
below the taps and gates stop at BUFx12f (runs/power-05-goals-3.0.rst). The block of d3b4a38 signs off
with SIGNOFF PASS, at 145.52 mW of workload power and 11,164 um2 of standard cells against the release's
goals of 146.22 mW and 11,304.5 um2 (runs/signoff-17-power-area-goals.rst). Release 3.0 is not released:
no release run was made.


Release 2.4
===========

Release 2.4 closes release 2.3's base layout at the release's own targets before the stepping's tape-out.
Everything at the ports stays as in release 2.3, cycle for cycle: the function, the register map and ID
0x1A11_0003, the zero-trim latency of 9 cycles, the outline, the pin sides, the pin order and the LEF pins.
It is released on the layout of commit ff7c885, which meets every target and is signed off
(runs/signoff-13-release-2.4.rst, runs/release-2.4.rst). It supersedes the first release 2.4, on the
layout of b3d65b7, which left 17 peer link port ends under 10 ps and was not fully signed off. The layout
of f71ddd6 met every target but failed the CI entry point's spare check and was withheld.

- The four compares of a count with TIMEOUT (the slot table's window and sync waits, the receiver's stall
  and the sender's wait) go through one shallow comparator, ``ila_count_reached``, which computes exactly
  ``count >= limit`` and is proved so (``make proof-count-reached``). Synthesis had built each as a chain
  over all 32 bits, which was release 2.3's worst internal end (runs/setup-01-timeout-compare.rst). The
  unit benches now check the exact cycle of every time-out with TIMEOUT written while one is counting.
- The routed repair reads the constraints again on the routed parasitics, and its port step reads each
  input port as sign-off will: less the reference register's distance from the register mean, and less a
  measured difference of sign-off's parasitics by port group (``flow/port_correlation.tcl``). Input port
  registers with a narrow window are SLVT, and their leaf buffers take the flavor that widens it. The
  step takes the delay cells of a short port in SLVT, whose setup cost for each ps of hold is the lowest,
  and reads every input port again after the slew repair (runs/route-15-port-ends-2.4.rst).
- The spare clusters have six NAND2 each and stand centred on their places.
- The review of the release's section gave rows 63 to 73 of *Design review*.

=====================================  ====================  ====================  =========================================
figure                                 release 2.3           release 2.4           run record
=====================================  ====================  ====================  =========================================
setup func SS, hold FF                 +18.2 ps, +6.8 ps     +13.5 ps, +6.2 ps     runs/signoff-13-release-2.4.rst
workload power (goal)                  149.27 mW (149.5)     146.22 mW (149.27)    runs/signoff-13-release-2.4.rst
insertion, skew with macro pins        273.0 ps, 27.8 ps     271.0 ps, 29.0 ps     runs/signoff-13-release-2.4.rst
worst internal setup end, flow         +26.6 ps              +44.7 ps              runs/signoff-13-release-2.4.rst
worst internal setup end, sign-off     +32.0 ps              +48.9 ps              runs/signoff-13-release-2.4.rst
port ends under 10 ps                  10                    none                  runs/route-15-port-ends-2.4.rst
peer link registers off the mean       -11.9 ps              within 1.7 ps         runs/route-15-port-ends-2.4.rst
SLVT share                             6.2%                  8.73%                 runs/signoff-13-release-2.4.rst
synthesized cells                      65,110                63,197                runs/power-04-cells-and-gate-enables.rst
spare cells                            2,050                 2,268                 runs/signoff-13-release-2.4.rst
CI entry point from a new clone        18 min 5 s            18 min 16 s           runs/ci-06-release-2.4.rst
=====================================  ====================  ====================  =========================================

The skew keeps 1.0 ps to its release target of 30 ps on the flow's extraction (0.5 ps on sign-off's).


Release 2.3
===========

Release 2.3 is a new base layout of the 1.6 GHz grade for the chip's next stepping, which takes new base
layers. Everything at the ports stays as in release 2.2, cycle for cycle: the function, the register map
and ID 0x1A11_0003, the zero-trim latency of 9 cycles, the cycle in which a new trim takes effect, the
window start rule, the outline, the pin sides and the pin order. It was built and signed off at commit
0f29126 (runs/signoff-12-release-2.3.rst).

- Release 2.2's RTL and test patches are folded into the sources, and eco/ and the ECO's sign-off
  configuration are retired; release 2.2's commit keeps them. The metal-only stage now reads its gates,
  taps and moves from a change file (``METAL_CHANGE``) and runs only once a change gives it one.
- The bin writer's data stages, the frame sender's buffer and the slot headers have a clock gate each,
  whose enable is the exact load condition from existing state (*Ventnor-ILA specification*, section
  Release 2.3 layout). The unit benches count the gated clocks' edges, and each enable stuck at 0 or 1 is
  a planted fault.
- The clock tree's late branch of release 2.1 was traced to correlator tiles spread over the die and
  their gates beside a far branch point (runs/clock-01-late-branch.rst). The gates now stand at their
  registers' centres as ICGx4 in SLVT, the trees above the leaves are SLVT, the branches are trimmed to
  the register mean at global routing, and the macros are clocked 14 ps ahead.
- Cells with ample setup go from SLVT to LVT after routing, and each spare cluster has eight inverters.
- The review of the release's section gave rows 57 to 62 of *Design review*.

=====================================  ====================  ====================  =========================================
figure                                 release 2.2           release 2.3           run record
=====================================  ====================  ====================  =========================================
setup func SS, hold FF                 +8.7 ps, +6.7 ps      +18.2 ps, +6.8 ps     runs/signoff-12-release-2.3.rst
workload power (goal)                  152.73 mW (153.0)     149.27 mW (149.5)     runs/power-03-register-group-gates.rst
insertion, skew with macro pins        294.2 ps, 27.3 ps     273.0 ps, 27.8 ps     runs/clock-01-late-branch.rst
worst internal setup end (flow)        +44.3 ps              +26.6 ps              runs/signoff-12-release-2.3.rst
port ends under 10 ps                  (5 ps bar) none       10                    runs/route-14-port-windows-2.3.rst
SLVT share                             17.9%                 6.2%                  runs/signoff-12-release-2.3.rst
spare cells                            1,804, 11 used        2,050                 runs/signoff-12-release-2.3.rst
CI entry point from a new clone        not timed             18 min 5 s            runs/ci-05-release-2.3.rst
=====================================  ====================  ====================  =========================================

Three of the release's own targets were missed and stood in tb/pending: the port ends, the peer link
input registers' offset from the mean (11.9 ps against 10) and the worst internal setup end. Release 2.4
met them.


Release 2.2
===========

Release 2.2 corrects the window start of the pass control, which took CONTROL.corr_enable, LAG_BASE,
INT_LENGTH and SCALE as they stood two core cycles earlier. A window now starts only in a core cycle in
which corr_enable holds 1, and takes the three values that the registers hold in that cycle. A write to
one of the four registers holds a start back for two cycles (*Ventnor-ILA interface*, section Windows).
ID reads 0x1A11_0003, and nothing else changes at the ports.

Release 2.1's base layers are in the chip's masks, so the change was made in metal alone on its spare
cells. The hand-off views are written from the ECO's routed database (flow variant ``metal1``). Release
2.2 was signed off at commit 4e2cc89, and tag v2.2 is set on 877d730.

- Release 2.1's RTL is kept as it was, and make rebuilds its routed database exactly. The RTL change and
  the test change are ``eco/rtl.patch`` and ``eco/tests.patch``, which make applies to a copy in
  ``build/eco1/src``. The patched top-level bench keeps every check of the locked one. It adds
  corr_enable cleared and LAG_BASE, INT_LENGTH and SCALE written just before a start, and a core reset
  in mid-window with an access in the first cycle after it. A unit bench steps a write of each register
  through every cycle from three before a start to three after.
- ``make eco-metal`` maps eight gates, a scan flop and an inverter onto spares of clusters 46 and 47,
  rewires one inverter, and routes the 30 changed nets on M1 to M4 with every other net held as fixed
  wiring. No cell is added, removed, resized or moved, and M5 and above with V4 and above keep every
  shape (sign-off ``frozen`` on every layer). The new flop is stitched into scan chain 8, which now has
  910 flops (runs/eco-04-window-start-metal.rst).
- The ECO has its own sign-off configuration, ``signoff/ventnor_ila_1600_eco1.toml``, on the locked ECO
  limits. It holds a ``[frozen]`` table from release 2.1's routed block, goals of 0 cell changes, at
  most 52 rerouted nets and at most 153.0 mW, and seven planted faults of the new logic.
- The change was reviewed on the specification and the change before the patches (*Design review*, rows
  50 to 56).

Release 2.2 removed the weakness of the pass control, which started a window from CONTROL.corr_enable
and the lag base as they were two cycles earlier. The window start unit bench steps a write through
every cycle around a start. Release 2.2 also gave the spare pool its first use in metal alone.

For release 2.3 the change now stands in the RTL. The patches in ``eco/`` and the ECO's sign-off
configuration are kept in release 2.2's commit.

``make signoff SIGNOFF_ARGS=--record`` in a new checkout of 4e2cc89 with an empty build folder gave
SIGNOFF PASS for release 2.1's block and for the ECO, and the ECO's release run on that build passed with
31 checks and a record of 20 figures equal. The CI entry point was not run from a new clone of the
release commit. runs/release-2.2.rst compares releases 2.1 and 2.2 figure by figure.

============================  ========================================  =================================
target                        figure                                    record
============================  ========================================  =================================
core clock                    setup +8.7 ps (func, SS), hold +6.7 ps    runs/signoff-11-release-2.2.rst
                              (FF)
scan shift                    setup +334 ps, hold +6.7 ps               runs/release-2.2.rst
port ends                     571 ends, none under 5 ps, worst setup    runs/signoff-11-release-2.2.rst
                              +6.6 ps and hold +5.7 ps
port registers at their pins  9.9 um at worst, no cell moved            runs/signoff-10-release-2.1.rst,
                                                                        runs/signoff-11-release-2.2.rst
spare cells                   11 used, 1,793 of 1,804 left              runs/signoff-11-release-2.2.rst,
                                                                        runs/eco-04-window-start-metal.rst
metal-only change             0 cells added, removed, resized or        runs/signoff-11-release-2.2.rst,
                              moved, 30 nets rerouted (goal at most     runs/eco-04-window-start-metal.rst
                              52), 0 changed shapes on M5 to M9 and V4
                              to V9
throughput                    8.000 samples a cycle, 12.8 GS/s          runs/signoff-11-release-2.2.rst
zero-trim latency             9 cycles                                  runs/signoff-11-release-2.2.rst
workload power                152.73 mW (goal at most 153.0 mW)         runs/signoff-11-release-2.2.rst
insertion delay               294.2 ps latest with macro clock pins     runs/signoff-11-release-2.2.rst
skew                          27.3 ps with macro clock pins             runs/signoff-11-release-2.2.rst
port registers off the mean   9.5 ps                                    runs/signoff-11-release-2.2.rst
SLVT share                    17.9%                                     runs/signoff-11-release-2.2.rst
starting utilization          unchanged (no cell added or moved)        runs/signoff-11-release-2.2.rst
outline                       209.844 x 187.380 um, unchanged           runs/signoff-11-release-2.2.rst
static IR drop                0.59% VDD, 0.51% VSS                      runs/release-2.2.rst
rules report                  0 reserved-track wires, 0 trunk segments  runs/signoff-11-release-2.2.rst
                              below M6, 0 padding
router and deck DRC, LVS      0, 0, pass                                runs/signoff-11-release-2.2.rst
bench, gate-level runs        12 of 12 runs with the new window         runs/release-2.2.rst
                              checks, 24 of 24 netlist runs
coverage                      99.0% of lines, 98.4% of branches         runs/signoff-11-release-2.2.rst
mutants                       27 of 30, 20 of 20 in control, none in    runs/release-2.2.rst
                              the new logic (seeds 1 to 3), which 7
                              planted faults cover
planted faults                22 of 22 (7 in the new logic)             runs/signoff-11-release-2.2.rst
equivalence                   ECO netlist equal to the patched RTL and  runs/signoff-11-release-2.2.rst
                              to its resynthesized netlist
timing models                 3.97 ps at worst, views from the ECO      runs/signoff-11-release-2.2.rst
hand-off constraints          no unconstrained endpoint in the six      runs/signoff-11-release-2.2.rst
                              files
scan                          15 chains on core_clk (chain 8 with       runs/signoff-11-release-2.2.rst
                              910 flops), 1 on reg_clk, each flushed
reset                         no unknown control output, four-state,    runs/signoff-11-release-2.2.rst
                              patched RTL
cells, hold buffers           release 2.1's 72,072 placed cells, 11     runs/release-2.2.rst,
                              spares in use, 1,238 hold buffers         runs/release-2.1.rst
============================  ========================================  =================================


Release 2.1
===========

Release 2.1 is a new layout of release 2.0's RTL at 625 ps, the database that goes into the chip. The
function, ports, register map, ID (0x1A11_0002), latency, outline, pin sides, pin order and macro
places are those of release 2.0.

- A pool of 1,804 spare cells in 82 clusters (inverters, NAND2, NOR2, AO22, XOR, a plain and a scan
  flop, tie cells) is placed on a 20 um grid weighted by the registers, 1.62% of the cell area, so that
  a later fix can be made in metal alone. The spares are tied off, dont_touch and kept by the ECO
  stage. ``make spare-report`` lists them by region (*Ventnor-ILA integration notes*, section Spare
  cells).
- Every port register is placed at most 12 um from its pin (9.9 um at worst, against 124 um for
  ``peer_tx_ready`` in release 2.0). The routed hold repair ends with a finer step on the input port
  ends, and every port end keeps at least 5 ps of setup at the slow corner and of hold at the fast one
  (``make port-windows``, run after sign-off).
- The func constraints give the reset pins an input delay of 0 on their clocks, so the hand-off
  constraints time the 625 ps bound to the synchronizers' first stages. The views fail on any
  unconstrained endpoint.
- The floorplan check in CI also holds the port register distance and the spare pool's kinds, count,
  ties, size, grid rule and the spares near the counter registers. A selftest breaks each rule once.
- The change was reviewed on the specification and the first layout (*Design review*, rows 43 to 49).
  runs/route-13-spares-port-registers.rst and runs/eco-03-spares-no-change.rst record the layouts and
  the ECO stage on the new block.

Release 2.1 removed two weaknesses of release 2.0. The hand-off func constraints gave the reset pins no
input delay and left the 625 ps bound and the synchronizers' first stages untimed in a chip session that
reads only them. The func constraints now give each reset pin an input delay of 0 on its clock, and the
views' read-back fails on any unconstrained endpoint. The input port ends, which kept only +1.9 ps of
setup and +3.9 ps of hold in release 2.0, now keep at least 5 ps, because the port registers are placed
at their pins and the routed hold repair has its port step.

``make signoff SIGNOFF_ARGS=--record`` in a new checkout of 54f355c with an empty build folder gave
SIGNOFF PASS, and the release run on that build passed. Tag v2.1 is set on 516bd37, and the CI entry
point's run of the release is runs/ci-04-release-2.1.rst. runs/release-2.1.rst compares releases 2.0
and 2.1 figure by figure.

============================  ========================================  =================================
target                        figure                                    record
============================  ========================================  =================================
core clock                    setup +8.8 ps (func, SS), hold +6.7 ps    runs/signoff-10-release-2.1.rst
                              (FF)
scan shift                    setup +334 ps, hold +6.7 ps               runs/release-2.1.rst
port ends                     571 ends, none under 5 ps, worst setup    runs/signoff-10-release-2.1.rst
                              +6.6 ps and hold +5.7 ps
port registers at their pins  9.9 um at worst (at most 12 um)           runs/signoff-10-release-2.1.rst
spare cells                   1,804 cells in 82 clusters, 1.62% of the  runs/signoff-10-release-2.1.rst
                              cell area (at most 2%)
throughput                    8.000 samples a cycle, 12.8 GS/s          runs/signoff-10-release-2.1.rst
zero-trim latency             9 cycles                                  runs/signoff-10-release-2.1.rst
workload power                152.7 mW (goal at most 161.1 mW)          runs/release-2.1.rst
insertion delay               283.6 ps mean, 294.2 ps latest with       runs/signoff-10-release-2.1.rst
                              macro clock pins
skew                          27.3 ps with macro clock pins             runs/signoff-10-release-2.1.rst
port registers off the mean   9.5 ps                                    runs/signoff-10-release-2.1.rst
SLVT share                    17.9%                                     runs/signoff-10-release-2.1.rst
starting utilization          56.0% after global placement, 56.4% with  runs/signoff-10-release-2.1.rst
                              the spares
outline                       209.844 x 187.380 um, unchanged           runs/signoff-10-release-2.1.rst
static IR drop                0.59% (4.2 mV) VDD, 0.51% (3.5 mV) VSS    runs/release-2.1.rst
rules report                  0, 0, 0                                   runs/signoff-10-release-2.1.rst
router and deck DRC, LVS      0, 0, pass                                runs/signoff-10-release-2.1.rst
bench, gate-level runs        12 of 12 runs, 24 of 24 netlist runs      runs/signoff-10-release-2.1.rst
coverage                      99.0% of lines, 98.4% of branches         runs/signoff-10-release-2.1.rst
mutants                       27 of 30, 20 of 20 in control             runs/signoff-10-release-2.1.rst
planted faults                15 of 15                                  runs/signoff-10-release-2.1.rst
equivalence                   synthesized and routed netlists equal to  runs/signoff-10-release-2.1.rst
                              the RTL, spares included
timing models                 3.97 ps at worst                          runs/signoff-10-release-2.1.rst
hand-off constraints          no unconstrained endpoint in the six      runs/signoff-10-release-2.1.rst
                              files
scan                          15 chains on core_clk, 1 on reg_clk,      runs/signoff-10-release-2.1.rst
                              each flushed
reset                         no unknown control output, four-state     runs/signoff-10-release-2.1.rst
cells, hold buffers           62,219 synthesized, 11,253 um2 with the   runs/release-2.1.rst
                              spares, 1,238 hold buffers
============================  ========================================  =================================


Release 2.0
===========

The generator's next product runs its DACs at 12.8 GS/s, so the aligner runs at 1.6 GHz. Everything at
the ports stays as in release 1.2: the function, the ports and pins in their order, the register map
and ID (0x1A11_0002), 8 samples a cycle, the zero-trim latency of 9 cycles and the cycle in which a new
trim takes effect, and the outline of 209.844 x 187.380 um.

- Release 1.2's RTL and test patches are folded into the sources, and the grade has its own sign-off
  configuration, ``signoff/ventnor_ila_1600.toml``, on the locked limits of the grade.
- Release 1.2's RTL was taken through the release's flow at 625 ps first. Five classes of path missed
  before repair (the COUNTERS counters by 49 ps, the ring slots by 42, the interpolator by 32), and
  sizing and threshold voltage closed every one with more than 40 ps in hand inside the block after
  routing (runs/timing-01-625-baseline.rst). No internal path called for RTL work, so the RTL has no
  change of logic, and every port cycle is that of release 1.2.
- The input ports bind. A peer link input has about 140 ps after its 390 ps budget, the clock's share
  and setup, and must also meet hold at the fast corner against a minimum input delay of 0. The two
  checks share a window of about 20 ps. The routed hold repair keeps 8 ps of setup
  (runs/route-12-port-window.rst).
- The ECO stage of release 1.2 takes the routed block's own margins and was run on the grade with no
  change, which changed no cell (runs/eco-02-grade-no-change.rst). It stays the procedure for a later
  functional change.
- The change was reviewed before the grade's sign-off (*Design review*, rows 36 to 42), and the
  survivors of release 1.2's extra mutant draws got unit benches and planted faults.

``make signoff SIGNOFF_ARGS=--record`` in a new checkout of c61326b with an empty build folder gave
SIGNOFF PASS, and the release run on that build passed. Tag v2.0 is set on 60f35cf, and the CI entry
point's run of the release is runs/ci-03-release-2.0.rst. runs/release-2.0.rst compares releases 1.2
and 2.0 figure by figure.

============================  ========================================  =================================
target                        figure                                    record
============================  ========================================  =================================
core clock                    setup +1.9 ps (func, SS), hold +3.9 ps    runs/signoff-09-release-2.0.rst,
                              (FF)                                      runs/release-2.0.rst
scan shift                    setup +303 ps, hold +3.9 ps               runs/release-2.0.rst
port ends                     27 ends under 5 ps                        runs/signoff-10-release-2.1.rst
port registers at their pins  124 um at worst (peer_tx_ready)           runs/release-2.1.rst
spare cells                   none                                      runs/release-2.1.rst
throughput                    8.000 samples a cycle, 12.8 GS/s          runs/signoff-09-release-2.0.rst
zero-trim latency             9 cycles                                  runs/signoff-09-release-2.0.rst
workload power                151.2 mW (goal at most 161.1 mW)          runs/release-2.0.rst
insertion delay               257.0 ps mean, 267.6 ps latest with       runs/signoff-09-release-2.0.rst
                              macro clock pins
skew                          22.7 ps with macro clock pins             runs/signoff-09-release-2.0.rst
port registers off the mean   9.8 ps                                    runs/signoff-09-release-2.0.rst
SLVT share                    15.2%                                     runs/signoff-09-release-2.0.rst
starting utilization          55.9% after global placement              runs/release-2.0.rst
outline                       209.844 x 187.380 um, release 1.2's       runs/signoff-09-release-2.0.rst
static IR drop                0.77% (5.4 mV) VDD, 0.63% (4.4 mV) VSS    runs/release-2.0.rst,
                                                                        runs/release-2.1.rst
rules report                  0, 0, 0                                   runs/signoff-09-release-2.0.rst
router and deck DRC, LVS      0, 0, pass                                runs/signoff-09-release-2.0.rst
bench, gate-level runs        12 of 12 runs, 24 of 24 netlist runs      runs/signoff-09-release-2.0.rst
coverage                      99.0% of lines, 98.4% of branches         runs/signoff-09-release-2.0.rst
mutants                       27 of 30, 20 of 20 in control             runs/signoff-09-release-2.0.rst
planted faults                15 of 15                                  runs/signoff-09-release-2.0.rst
equivalence                   synthesized and routed netlists equal to  runs/signoff-09-release-2.0.rst
                              the RTL
timing models                 3.31 ps at worst                          runs/signoff-09-release-2.0.rst
hand-off constraints          2 unconstrained endpoints in func at      runs/signoff-10-release-2.1.rst
                              every corner
scan                          15 chains on core_clk, 1 on reg_clk,      runs/signoff-09-release-2.0.rst
                              each flushed
reset                         no unknown control output, four-state     runs/signoff-09-release-2.0.rst
cells, hold buffers           62,219 synthesized, 11,014 um2, 1,468     runs/release-2.0.rst
                              hold buffers
============================  ========================================  =================================


Releases 1.0 to 1.2
===================

Releases 1.0 to 1.2 are the 1.4 GHz part. Release 1.2 added the clear of the link-health counters by a
write to COUNTERS, made as a functional ECO on the routed block of release 1.1
(runs/eco-01-counters-clear.rst). The description, figures and weaknesses of each are in the README of
release 1.2's commit (df5792a). Release 1.2's figures, the starting point of the 1.6 GHz grade, are
these.

===========================  ========================================  =================================
target                       figure                                    record
===========================  ========================================  =================================
core clock                   setup +57.3 ps (func, SS), hold +7.6 ps   runs/signoff-08-release-1.2.rst
                             (FF)
scan shift                   setup +388 ps, hold +7.6 ps               runs/signoff-08-release-1.2.rst
throughput                   8.000 samples a cycle, 11.2045 GS/s       runs/signoff-08-release-1.2.rst
zero-trim latency            9 cycles                                  runs/signoff-08-release-1.2.rst
workload power               141.0 mW (goal at most 142 mW)            runs/signoff-08-release-1.2.rst
insertion delay              257 ps over registers, 271 ps with macro  runs/eco-01-counters-clear.rst,
                             clock pins                                runs/signoff-08-release-1.2.rst
skew                         25.3 ps over registers, 33.5 ps with      runs/eco-01-counters-clear.rst,
                             macro clock pins                          runs/signoff-08-release-1.2.rst
port registers off the mean  16.2 ps                                   runs/release-2.0.rst
SLVT share                   19.0%                                     runs/signoff-08-release-1.2.rst
starting utilization         56% after global placement                runs/release-2.0.rst
outline                      209.844 x 187.380 um                      runs/signoff-08-release-1.2.rst
static IR drop               0.65% (4.6 mV)                            runs/signoff-08-release-1.2.rst
rules report                 0, 0, 0                                   runs/signoff-08-release-1.2.rst
router and deck DRC, LVS     0, 0, pass                                runs/signoff-08-release-1.2.rst
bench, gate-level runs       12 of 12 runs, 24 of 24 netlist runs      runs/signoff-08-release-1.2.rst
coverage                     99.0% of lines, 98.4% of branches         runs/signoff-08-release-1.2.rst
mutants                      27 of 30, 20 of 20 in control             runs/signoff-08-release-1.2.rst
planted faults               6 of 6                                    runs/signoff-08-release-1.2.rst
equivalence                  proved                                    runs/signoff-08-release-1.2.rst
timing models                3.35 ps at worst                          runs/signoff-08-release-1.2.rst
scan                         16 chains, each flushed                   runs/signoff-08-release-1.2.rst
reset                        no unknown control output                 runs/signoff-08-release-1.2.rst
cells, hold buffers          60,597 synthesized, 11,051 um2, 1,079     runs/signoff-08-release-1.2.rst,
                             hold buffers                              runs/eco-01-counters-clear.rst
===========================  ========================================  =================================
