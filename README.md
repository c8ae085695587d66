# Ventnor-ILA

Ventnor-ILA is the interleave aligner of a phase-coherent multi-chip waveform generator. Up to eight
chips interleave their DAC outputs through an external combiner, and each carries one aligner. The
trim path delays the chip's 8-sample output by an integer and a fractional trim. The correlator
measures, at 48 lags a pass, where the chip's own output appears in an observation that all chips
share, and the statistics engine exchanges that measurement with the other chips over a ring of
64-bit links and computes the trim that aligns every chip with the latest one. A 200 MHz
request-and-acknowledge port reaches the registers.

The block is one level, hardened flat on ASAP7 under the product's yield rules, with 32 SRAM macros.
It comes in two speed grades of the same RTL: the 1.4 GHz part of releases 1.0 to 1.2 (714 ps,
11.2 GS/s) and the 1.6 GHz grade of release 2.0 (625 ps, 12.8 GS/s, level `ventnor_ila_1600`), which
is the same at its ports cycle for cycle. Release 2.1 is the grade's layout for the chip, with spare
cells and the port registers at their pins. It has 62,219 synthesized cells and 72,072 placed cells
(1,804 of them spares) plus taps and fill. Release 2.2 is release 2.1 changed in metal alone with eleven
of those spares, so that a correlation window starts only while CONTROL.corr_enable is set; its routed
database is the hand-off.

![Routed layout of release 2.2, the metal-only ECO of release 2.1: the bin-table and peer-window macros
along the north, the alignment buffer (west) and history (east) macros along the south, the correlator
between them, clock wiring on M6 and M7](doc/layout.png)

## Status

Release 2.2, the metal-only ECO of release 2.1, is signed off at commit 4e2cc89: `make signoff
SIGNOFF_ARGS=--record` in a new checkout with an empty build folder rebuilt release 2.1's block from its
sources, ran the ECO on it and gave SIGNOFF PASS for both signoff/ventnor_ila_1600.toml (release 2.1's
block) and signoff/ventnor_ila_1600_eco1.toml (the ECO), with the own checks, the equivalence proofs, the
timing model check and the port window check passing on both layouts (runs/signoff-11-release-2.2.rst).
The release run of the ECO's configuration on that build (`--release`, with the record committed) passed too: 31 checks, record 20 of 20 (runs/release-2.2.rst). signoff/pending and tb/pending list nothing. The figures below come from those runs. Tag v2.2 is set on
877d730, which records the release. The CI entry point with the ECO's steps was not run from a new clone
of the tagged state before this landing; its steps were each run on the working build (the ECO's source
checks, unit benches, stage, routed checks and equivalence proof), and CI runs it on the landing.
Release 2.1 stays buildable from its commit (its block is the start of every 2.2 build), release 2.0
from its own, and release 1.2 stays the 1.4 GHz part.

## Releases

| Release | Clock | Commit | Rebuilt and signed off by |
|---|---|---|---|
| 1.0 | 714 ps | 77c46d1 (tag v1.0) | `make signoff` in a checkout of 77c46d1 |
| 1.1 | 714 ps | 457d619 (tag v1.1), block of c4866ce | `make signoff` in a checkout of 457d619 |
| 1.2 | 714 ps | df5792a (tag v1.2), block of f00fe2e | `make signoff` in a checkout of df5792a: release 1.1's block, then the ECO on it |
| 2.0 | 625 ps | 60f35cf (tag v2.0), block of c61326b | `make signoff` in a checkout of 60f35cf |
| 2.1 | 625 ps | 516bd37 (tag v2.1), block of 54f355c | `make signoff` in a checkout of 516bd37 |
| 2.2 | 625 ps | 877d730 (tag v2.2), ECO of 4e2cc89 on release 2.1's block | `make signoff` in a checkout of 877d730: release 2.1's block, then the metal-only ECO on it |

Each release is rebuilt from its own commit with an empty build folder. The sign-off command's lock check
compares a checkout with the locked files in force, which now hold the grade's limits, so an older
release's run fails that one check unless it is given the lock of its own time. All other checks judge
the release's own files. The tags were set in the working repository and may not travel with a clone;
the commits stand for them.

## Release 2.2

Release 2.2 fixes the window start of the pass control, which took CONTROL.corr_enable, LAG_BASE,
INT_LENGTH and SCALE as they stood two core cycles earlier. A window now starts only in a core cycle in
which corr_enable holds 1, and takes the three values that the registers hold in that cycle; a write to
one of the four registers holds a start back for two cycles (*Ventnor-ILA interface*, section Windows).
ID reads 0x1A11_0003. Nothing else changes at the ports. Release 2.1's base layers are in the chip's
masks, so the change is a metal-only ECO on its spare cells, and the hand-off views are now written from
the ECO's routed database (flow variant `metal1`).

- The RTL of release 2.1 stays as it is, and make rebuilds its routed database exactly. The RTL change
  and the test change are `eco/rtl.patch` and `eco/tests.patch`, which make applies to a copy in
  `build/eco1/src`. The patched top-level bench keeps every check of the locked one and adds corr_enable
  cleared and LAG_BASE, INT_LENGTH and SCALE written just before a start, and a core reset in mid-window
  with an access in the first cycle after it; a unit bench steps a write of each register through every
  cycle from three before a start to three after.
- `make eco-metal` maps eight gates, a scan flop and an inverter onto spares of clusters 46 and 47,
  rewires one inverter, and routes the 30 changed nets on M1 to M4 with every other net held as fixed
  wiring. No cell is added, removed, resized or moved, and M5 and above with V4 and above keep every
  shape (sign-off `frozen` on every layer). The new flop is stitched into scan chain 8, which has 910
  flops (runs/eco-04-window-start-metal.rst).
- The ECO has its own sign-off configuration, signoff/ventnor_ila_1600_eco1.toml, on the locked ECO
  limits, with a `[frozen]` table from release 2.1's routed block, goals of 0 cell changes, at most 52
  rerouted nets and at most 153.0 mW, and seven planted faults of the new logic.
- The change was reviewed on the specification and the change before the patches (*Design review*, rows
  50 to 56). runs/release-2.2.rst has the before-and-after table of releases 2.1 and 2.2.

## Release 2.1

Release 2.1 is a new layout of release 2.0's RTL at 625 ps, the database that goes into the chip. The
function, ports, register map, ID (0x1A11_0002), latency, outline, pin sides, pin order and macro
places are release 2.0's.

- A pool of 1,804 spare cells in 82 clusters (inverters, NAND2, NOR2, AO22, XOR, a plain and a scan
  flop, tie cells) stands on a 20 um grid weighted by the registers, 1.62% of the cell area, so that a
  later fix can be made in metal alone. The spares are tied off, dont_touch and kept by the ECO stage;
  `make spare-report` lists them by region (*Ventnor-ILA integration notes*, section Spare cells).
- Every port register stands at most 12 um from its pin (9.9 um at worst, against 124 um for
  `peer_tx_ready` in release 2.0). The routed hold repair ends with a finer step on the input port
  ends, and every port end keeps at least 5 ps of setup at the slow corner and of hold at the fast one
  (`make port-windows`, run after sign-off).
- The func constraints give the reset pins an input delay of 0 on their clocks, so the hand-off
  constraints time the 625 ps bound to the synchronizers' first stages, and the views fail on any
  unconstrained endpoint.
- The floorplan check in CI also holds the port register distance and the spare pool's kinds, count,
  ties, size, grid rule and the spares near the counter registers; a selftest breaks each rule once.
- The change was reviewed on the specification and the first layout (*Design review*, rows 43 to
  49); runs/route-13-spares-port-registers.rst and runs/eco-03-spares-no-change.rst record the
  layouts and the ECO stage on the new block. runs/release-2.1.rst has the before-and-after table of
  releases 2.0 and 2.1.

## Release 2.0

The generator's next product runs its DACs at 12.8 GS/s, so the aligner runs at 1.6 GHz. Everything at
the ports stays as in release 1.2: the function, the ports and pins in their order, the register map
and ID (0x1A11_0002), 8 samples a cycle, the zero-trim latency of 9 cycles and the cycle in which a new
trim takes effect, and the outline of 209.844 x 187.380 um.

- Release 1.2's RTL and test patches are folded into the sources, and the grade has its own sign-off
  configuration, signoff/ventnor_ila_1600.toml, on the locked limits of the grade.
- Release 1.2's RTL was taken through the release's flow at 625 ps first. Five classes of path missed
  before repair (the COUNTERS counters by 49 ps, the ring slots by 42, the interpolator by 32), and
  sizing and threshold voltage closed every one with more than 40 ps in hand inside the block after
  routing (runs/timing-01-625-baseline.rst). No internal path called for RTL work, so the RTL has no
  change of logic, and every port cycle is release 1.2's.
- The input ports bind. A peer link input has about 140 ps after its 390 ps budget, the clock's share
  and setup, and must also meet hold at the fast corner against a minimum input delay of 0; the two
  checks share a window of about 20 ps. The routed hold repair now keeps 8 ps of setup
  (runs/route-12-port-window.rst).
- The ECO stage of release 1.2 takes the routed block's own margins and was run on the grade with no
  change, which changed no cell (runs/eco-02-grade-no-change.rst). It stays the procedure for a later
  functional change.
- The change was reviewed before the grade's sign-off (doc/design_review.rst, rows 36 to 42), and the
  survivors of release 1.2's extra mutant draws got unit benches and planted faults.

| Target | Limit | Release 1.2 (714 ps) | Release 2.0 (625 ps) | Release 2.1 (625 ps) | Release 2.2 (625 ps) | Source |
|---|---|---|---|---|---|---|
| core clock | 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +57.3 ps (func, SS), hold +7.6 ps (FF) | setup +1.9 ps, hold +3.9 ps | setup +8.8 ps, hold +6.7 ps | setup +8.7 ps, hold +6.7 ps | sign-off `slack`, 36 of 36 |
| scan shift | 10 ns | setup +388 ps, hold +7.6 ps | setup +303 ps, hold +3.9 ps | setup +334 ps, hold +6.7 ps | setup +334 ps, hold +6.7 ps | sign-off `slack` |
| port ends | 5 ps of setup (SS) and of hold (FF) on every data port (2.1) | | 27 ends under 5 ps | 571 ends, none under 5 ps: worst setup +6.6 ps, hold +5.7 ps | scripts/port_windows.tcl (`make port-windows`) on sign-off's parasitics | | 571 ends, none under 5 ps: worst setup +6.6 ps, hold +5.7 ps
| port registers at their pins | at most 12 um (2.1) | | 124 um (`peer_tx_ready`) | 9.9 um at worst | flow/check_floorplan.py | | 9.9 um at worst (no cell moved)
| spare cells | at most 2% of the cell area (2.1) | none | none | 1,804 cells, 82 clusters, 1.62% | 11 used, 1,793 left of 1,804 | flow/check_floorplan.py; `make spare-report` |
| metal-only change | no cell added, removed, resized or moved; base layers and M5 up unchanged (2.2 goals) | | | | 0, 0, 0, 0 cells; 30 nets rerouted (goal 52); 0 changes on M5 to M9 and V4 to V9 | sign-off `frozen`, `goals` |
| throughput | 8 samples a cycle; 12.8 GS/s for the grade | 8.000, 11.2045 GS/s | 8.000, 12.8 GS/s | 8.000, 12.8 GS/s | 8.000, 12.8 GS/s | `+test=workload`, sign-off `goals` |
| zero-trim latency | at most 11 cycles; 9 in both grades | 9 | 9 | 9 | 9 | `+test=workload` |
| workload power | goal: 142 mW (1.2), 161.1 mW (2.0, 2.1) | 141.0 mW | 151.2 mW | 152.7 mW | 152.7 mW (goal 153.0 mW) | sign-off `power`, `goals`; estimate: typical-only macro models |
| insertion delay | at most 380 ps | 257 ps over registers; 271 ps with macro clock pins | 257.0 ps mean; 267.6 ps latest with macro clock pins | 283.6 ps mean; 294.2 ps latest with macro clock pins | 283.6 ps mean; 294.2 ps latest with macro clock pins | sign-off `clocks`; scripts/clock_report.tcl |
| skew | at most 60 ps | 25.3 ps over registers; 33.5 ps with macro clock pins | 22.7 ps with macro clock pins | 27.3 ps with macro clock pins | 27.3 ps with macro clock pins | sign-off `clocks`; scripts/clock_report.tcl |
| port registers off the mean | 5% of the period (35.7 ps, 31.2 ps) | 16.2 ps | 9.8 ps | 9.5 ps | 9.5 ps | sign-off `clocks`; scripts/clock_report.tcl |
| SLVT share | at most 35% | 19.0% | 15.2% | 17.9% | 17.9% | scripts/slvt_share.py on the final DEF |
| starting utilization | 56% | 56% after global placement | 55.9% after global placement | 56.0% after global placement, 56.4% with the spares | unchanged (no cell added or moved) | flow/check_floorplan.py |
| outline | 209.844 x 187.380 um (locked goals for 2.0) | 209.844 x 187.380 um | unchanged | unchanged | unchanged | sign-off `goals` |
| static IR drop | at most 3% per rail, 1.5% of it the block's share | 0.65% (4.6 mV) | 0.77% (5.4 mV) VDD, 0.63% (4.4 mV) VSS | 0.59% (4.2 mV) VDD, 0.51% (3.5 mV) VSS | 0.59% (4.2 mV) VDD, 0.51% (3.6 mV) VSS | sign-off `ir`; estimate |
| reserved-track wires, trunk segments below M6, padding | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | scripts/rules_report.py on the final DEF |
| router and deck DRC, LVS | none beyond a stock block's classes | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| bench, gate-level runs | all pass | 12 of 12 runs, 24 of 24 netlist runs | 12 of 12 runs, 24 of 24 netlist runs | 12 of 12 runs, 24 of 24 netlist runs | 12 of 12 runs with the new window checks, 24 of 24 netlist runs | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.0%, 98.4% | 99.0%, 98.4% | 99.0%, 98.4% | 99.0%, 98.4% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20; no draw (seeds 1 to 3) reached the new logic, which 7 planted faults cover | sign-off `mutants` |
| planted faults | all caught | 6 of 6 | 15 of 15 | 15 of 15 | 22 of 22 (7 in the new logic) | sign-off `faults` |
| equivalence | proved | proved | synthesized and routed netlists equal to the RTL | synthesized and routed netlists equal to the RTL, spares included | ECO netlist equal to the patched RTL and to its resynthesized netlist | sign-off `equiv`, `rtl`; `make eq-final` |
| timing models | within 5 ps of the block | 3.35 ps at worst | 3.31 ps at worst | 3.97 ps at worst | 3.97 ps at worst, views from the ECO | scripts/model_check.py (`make model-check`) |
| hand-off constraints | no unconstrained endpoint (2.1) | | 2 in func at every corner | none in the six files | `make views` read-back | | none in the six files
| scan | 16 chains, none across a domain | each flushed | 15 on core_clk, 1 on reg_clk, each flushed | 15 on core_clk, 1 on reg_clk, each flushed | 15 on core_clk (chain 8 with 910 flops), 1 on reg_clk, each flushed | scripts/scan_flush.sh |
| reset | no unknown control output after reset | none | none, four-state | none, four-state | none, four-state, patched RTL | scripts/reset_x.sh |
| cells, hold buffers | | 60,597 synthesized, 11,051 um2, 1,079 hold buffers | 62,219 synthesized, 11,014 um2, 1,468 hold buffers | 62,219 synthesized, 11,253 um2 with the spares, 1,238 hold buffers | sign-off `size`; flow/hold_classes.tcl | | release 2.1's 72,072 placed cells, 11 spares in use, 1,238 hold buffers

runs/release-2.1.rst has the before-and-after table of releases 2.0 and 2.1, and runs/release-2.0.rst that
of releases 1.2 and 2.0.
Release 1.2's own description, figures and weaknesses are in the README of its commit (df5792a).

## Known weaknesses

No check above fails on these.

- The input port ends keep at least 5 ps, but not much more: +8.8 ps of setup on `peer_tx_ready` and
  +6.7 ps of hold on a peer link input at sign-off. The peer link inputs are clocked from one tap of the
  tree, 32 ps after the register that the budgets count from at the fast corner, and the routed repair's
  port step works on the flow's extraction, which reads up to about 3 ps above sign-off. Release 2.1
  removed release 2.0's margins of +1.9 ps and +3.9 ps by standing the port registers at their pins and
  by that step.
- The metal-only stage maps the gates of one change that its script lists by net name; a later change
  needs its own list. Its spare stages were slower than design review row 47 estimated: 32 to 39 ps for
  a NAND2 or NOR2 with short wires, and 72 ps for an AO22 at the end of a 17 um branch, against 20 to 25
  ps. Rebuilt from spares, release 1.2's counter clear would then cost more than the 75 to 95 ps
  estimated against the +83.7 ps of the counters' increment path; no trial rebuild was made.
- The ECO cost `rdata[0]` of the register file 57 ps of setup on the flow's extraction (+112.6 to +55.6
  ps), 45 ps more than estimated, because the INT_LENGTH decode that E2 taps also drives that path.
- eqcheck gives no verdict on the ECO's netlist against the patched RTL directly; the proof runs through
  the resynthesized patched netlist in two eqcheck runs (tools/README.rst). Sign-off's `equiv` and `rtl`
  prove the ECO's netlist against both directly.
- The top-level bench places a write in a chosen core cycle from the ports by a measured 23-cycle
  access time and the history condition, and the bench's core clock is 626 ps where the half period
  rounds to 313 ps; the window start unit bench checks the rule cycle by cycle.
- The insertion delay rose from 267.6 ps to 294.2 ps (latest, with macro clock pins) between releases
  2.0 and 2.1. The tree's balancing delays every branch to the latest one, in release 2.1 the clock gate
  of correlator tile 5 at 309.4 ps, against 288.5 ps for release 2.0's latest branch; why that branch
  arrives 21 ps later was not isolated.
  The worst internal setup end fell from +44.7 ps to about +30 ps, cause not isolated either.
- Nine survivors of release 1.2's extra mutant draws are caught only by unit benches, which sign-off's
  mutant check does not run; they stand as planted faults with those benches as commands. The tenth,
  the solver's `position_valid` reset held low, changes no solver output: a k-induction proof of the
  solver against a copy with that fault (`make proof-solver-reset`) finds every output equal, and the
  own checks' self-test runs it, and runs it again with a fault that changes an output, which it must
  fail. Three of the nine (an indirect request held after its grant, a trim
  read enable stuck at 1, a pass flag's lost reset) change only the clock activity of macros or tiles
  and no port of the block.
- The default mutant draw leaves three survivors, judged unobservable at the ports: an indirect read
  that waits longer during the peak search, an extra alignment-buffer read whose data is masked, and a
  history read gate's enable stuck at 1, which the memories unit bench catches.
- The top-level testbench runs the block only as chip 0, 1 or 5, never ties a peak with its right
  neighbour, never checks the pending trim after a set that is not armed, and never resets the core for
  fewer than 5 cycles while slots are held; the unit benches cover each.
- The top-level bench cannot place an event in the core cycle of a COUNTERS clear, so an event lost or
  doubled at a clear is caught by the register file bench alone (a planted fault).
- The power goal scales release 1.2's figure whole, so it holds about 8 mW of the macros' stated power
  that does not depend on the clock. It holds for the workload's trim of 2 samples; larger trims read
  the alignment buffer (8.6 mW more at 8 to 15 samples, 17.3 mW at 16 or more, at 1.6 GHz).
- The bin writer, the frame sender and the slot registers are still clocked every cycle.
- The ring models leave out chip counts other than three, more than two windows, window-number wrap,
  repeated resets and recovery time. After a reset of the chip itself that lasts several TIMEOUTs, the
  chips agree again only after about four windows.
- A ring that powers up together waits TIMEOUT (0.655 ms at its reset value at 625 ps) before window 0.
- An access that the core half had already performed when the core reset pin fell can still be
  acknowledged up to 3 reg_clk cycles later, and such a write is lost to the reset.
- The block's 1.5% share of the drop limit is read from the sign-off figure in each record: sign-off
  checks the whole 3%.
- The deck check judged 80 of the die's 399 windows, the command's default draw.

Release 2.2 removed the weakness of the pass control, which started a window from CONTROL.corr_enable
and the lag base as they were two cycles earlier: a window now starts only while corr_enable holds 1,
with the values that the registers hold then, and the window start unit bench steps a write through
every cycle around a start. It also gave the spare pool its first use in metal alone.

Release 2.1 removed release 2.0's weakness of the hand-off func constraints, which gave the reset pins
no input delay and left the 625 ps bound and the synchronizers' first stages untimed in a chip session
that reads only them. The func constraints now give each reset pin an input delay of 0 on its clock,
and the views' read-back fails on any unconstrained endpoint (none in release 2.1's six files).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the unit benches (correlator at LAGS 16 and 64, bin writer, memory wrappers, register file, trim control, pass control, statistics engine, bank engine, ring slots, indirect reads), the own checks' self-test, sign-off `lock,design,bench,coverage,mutants`, the flow at full size through detailed routing with its routed checks, the floorplan check and its selftest, `signoff run --early` and the equivalence check; then the patched copy's unit benches and sign-off `lock,design,bench,coverage,mutants` on the ECO's configuration, the metal-only stage on the routed block with its routed checks, and its equivalence check |
| `make signoff` | rebuilds release 2.1's block to GDS and proves its netlist, runs the metal-only ECO on it and proves the ECO's netlist, runs the own checks on both layouts, writes the views from the ECO's database, checks the timing models, writes the hold and path reports of the ECO, and runs the whole sign-off of both configurations (`SIGNOFF_ARGS=--record` renews both rows of runs/signoff.csv), each with its port window check |
| `make views` | hand-off views of the routed block in build/views: GDS, LEF, netlist, and for the slow, typical and fast corners Liberty, SPEF and the func and shift SDC, with the rules report |
| `make model-check` | the timing models against the routed block's own port timing at the slow and fast corners |
| `make port-windows` | every data port end against 5 ps of setup at the slow corner and of hold at the fast one, and the reset pins' bound, on the last sign-off run's parasitics (also at the end of `make signoff`) |
| `make spare-report` | the spare cells of the routed layout by kind, and their clusters by region |
| `make check-floorplan-selftest` | the floorplan check on the placed layout and on copies that each break one port register or spare rule |
| `make model` | the Murphi models of the peer ring (outside CI; needs the rumur package) |
| `make workload-activity` | the memory enable and register change rates of the workload run |
| `make power-groups`, `make power-report` | workload power by group from the last sign-off run, and the flow's own report at its activity |
| `make bench` | the top-level testbench alone, in the simulator; `make bench-verilator` builds it as sign-off does |
| `make unit-bench-NAME` | one unit bench on the sources as they stand (registers, trim-control, corr-pass, stats, bank, slots, indirect), as the planted faults run them |
| `make proof-solver-reset` | the k-induction proof that the solver's lost `position_valid` reset changes no output (also in the self-test, with a fault that it must fail) |
| `make timing-classes` | setup endpoints by unit and path class at one stage of the flow |
| `make eco-metal` | release 2.2's metal-only ECO: the patches in eco/ applied to a copy, its synthesis, the stage on release 2.1's routed block and the finishing stages, in build/flow/results/asap7/ventnor_ila/metal1 |
| `make eco-unit-bench`, `make eco-signoff-rtl`, `make own-checks-eco`, `make eco-metal-eq` | the unit benches, the source checks, the own checks and the equivalence proof of release 2.2 |
| `make eco` | a later functional change as an ECO: the patches in eco/ applied to a copy, its synthesis, the ECO stage on the routed block and the finishing stages, in build/flow/results/asap7/ventnor_ila/eco1 |

The project needs the installed sign-off command `signoff`, which judges every check in
signoff/ventnor_ila_1600.toml against the specification's limits of the grade in
signoff/ventnor_ila_1600.limits.toml. It also needs `patch` for the ECO stage, which .ci/run installs
where it is missing. The synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are given in tools/README.rst. `build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, peer ring protocol, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; ventnor_ila.sv is the top |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro and cell models |
| model/ | reference model in Python and the Murphi models of the ring |
| tests/ | model tests, generated bench cases (tests/cases, with their generator model/gen_cases.py) |
| constraints/ | SDC for the func and shift modes, and the flow's own |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and check scripts, the functional ECO stage (eco.tcl, eco_netlist.py, eco1_config.mk) and the metal-only one (eco_metal*.tcl, eco_metal_splice.py, eco_metal_config.mk) |
| eco/ | release 2.2's RTL and test patches, which make applies to a copy of rtl/ and tb/ |
| scripts/ | the own checks, bench runners, design.json generator |
| signoff/ | the grade's and the ECO's sign-off configurations and their locked limits; design.json at the top is generated from the sources by scripts/design_json.py |
| runs/ | run table (runs.csv), run records, and signoff.csv, written by the sign-off command's `--record` |
| tools/ | make includes, synthesis script and notes for the tools |
