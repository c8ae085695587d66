# Ventnor-ILA

Ventnor-ILA is the interleave aligner of a phase-coherent multi-chip waveform generator. Up to eight
chips interleave their DAC outputs through an external combiner, and each carries one aligner. The
trim path delays the chip's 8-sample output by an integer and a fractional trim. The correlator finds
where the chip's own output appears in an observation that all chips share, and the statistics engine
exchanges that result with the other chips over a ring of 64-bit links and computes the trim that
aligns every chip with the latest one. A 200 MHz request-and-acknowledge port reaches the registers.

The block is hardened flat on ASAP7 under the product's yield rules, with 32 SRAM macros. This is its
1.6 GHz grade (625 ps, 12.8 GS/s, level `ventnor_ila_1600`), which is the same at its ports, cycle for
cycle, as the 1.4 GHz part of releases 1.0 to 1.2. Each release is described in doc/release_notes.rst.

![Routed layout of release 2.4: bin-table and peer-window macros along the north, alignment buffer and
history macros along the south, the correlator between them, clock wiring on M6 and M7](doc/layout.png)

## Status

Release 2.4 closes release 2.3's base layout at the release's own targets, for the stepping's tape-out.
It is released on the layout of ff7c885 and is signed off: `make signoff SIGNOFF_ARGS=--record` in a new
clone of ff7c885 gave SIGNOFF PASS with 29 checks, its port window check passed (none of 571 data port
ends under 10 ps; worst +13.9 ps of setup at `peer_rx_data[0]` and +12.3 ps of hold at `reg_addr[13]`),
and tb/pending lists nothing (runs/signoff-13-release-2.4.rst, section Layout of ff7c885). The CI entry
point passed alone from a new clone of 93e1b79 with an empty HOME in 18 min 16 s
(runs/ci-06-release-2.4.rst). The release run on that build, with the checkout at 035d541 and the lock
beside it, passed: SIGNOFF PASS with 30 checks and the record 20 of 20 (runs/release-2.4.rst, section
Released layout of ff7c885). Two scripts later moved to tools/ with only a comment added; the routed stage run again after
that move wrote byte-identical parasitics (runs/signoff-13-release-2.4.rst). Two earlier layouts of
release 2.4 were signed off and are superseded:

- f71ddd6 passed every check and its port window check, but its placement failed the CI entry point's
  floorplan check (33 NAND2 spares within 40 um of the counter registers, against 44), so it was
  withheld.
- b3d65b7 (six NAND2 a spare cluster, clusters centred) passed CI and sign-off, but 17 peer link input
  ends kept under 10 ps at sign-off (worst +2.7 ps of setup). It was released first, not fully signed
  off. The cause was the flavor of the delay cells on those paths: RVT and LVT hold cells cost 2.1 to 2.2
  and 1.9 to 2.0 ps of setup for each ps of hold, SLVT 1.7 to 1.9. The routed port step now takes those
  cells in SLVT and reads every input port once more after the slew rounds (runs/route-15-port-ends-2.4.rst).

The release 2.4 column below comes from the sign-off run at ff7c885, the released layout, and the
release 2.3 column from runs/signoff-12-release-2.3.rst and its block rebuilt at a201cae. The closure is
recorded in runs/route-15-port-ends-2.4.rst (port ends and registers), runs/setup-01-timeout-compare.rst
(internal setup) and runs/power-04-cells-and-gate-enables.rst (cells, power and the gates' enable rates).

| Target | Limit | Release 2.3 | Release 2.4 | Source |
|---|---|---|---|---|
| core clock | 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +18.2 ps (SS), hold +6.8 ps (FF) | setup +13.5 ps (SS, a port end), hold +6.2 ps (FF) | sign-off `slack` |
| worst internal setup end (not a port end), SS | at least +40 ps | +26.6 ps flow, +32.0 ps sign-off | +44.7 ps flow, +48.9 ps sign-off | `make timing-classes` on the routed block, both parasitics |
| every data port end, setup (SS) and hold (FF) | at least 10 ps | 10 ends under 10 ps, worst hold +7.3 ps | none under 10 ps; worst setup +13.9 ps, worst hold +12.3 ps | `make port-windows` on sign-off's parasitics |
| peer link input registers off the mean (SS) | within 10 ps | -11.9 ps | -0.3 to +1.7 ps flow, +1.7 to +3.5 ps sign-off | scripts/clock_report.tcl |
| port registers off the mean | 31.2 ps (5% of the period) | 11.9 ps | 10.6 ps | scripts/clock_report.tcl |
| insertion delay, latest with macro clock pins (SS) | at most 280 ps (release), 380 ps (grade) | 273.0 ps | 271.0 ps | scripts/clock_report.tcl |
| skew with macro clock pins | at most 30 ps (release), 60 ps (grade) | 27.8 ps | 29.0 ps (29.5 ps on sign-off's parasitics) | scripts/clock_report.tcl |
| workload power | at most 149.27 mW (2.4 goal, was 149.5) | 149.27 mW | 146.22 mW | sign-off `power`; estimate |
| throughput | 8 samples a cycle, 12.8 GS/s | 8.000, 12.8 GS/s | 8.000, 12.8 GS/s | `+test=workload` |
| zero-trim latency | 9 cycles (at most 11) | 9 | 9 | `+test=workload` |
| scan shift | 10 ns | setup +321 ps, hold +6.8 ps | setup +262 ps, hold +6.2 ps | sign-off `slack` |
| SLVT share | at most 35% | 6.2% | 8.7% | scripts/slvt_share.py |
| static IR drop | 3% per rail, 1.5% the block's share | 0.60% | 0.61% | sign-off `ir`; estimate |
| reserved-track wires, trunks below M6, padding | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | scripts/rules_report.py |
| router and deck DRC, LVS | no class beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| slew, capacitance, fanout | Liberty's and the SDC's | passed | passed (13 of 13) | sign-off `electrical` |
| bench, gate-level runs | all pass | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 99.0%, 98.4% | 99.0%, 98.4% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off `mutants` |
| planted faults | all caught | 28 of 28 | 29 of 29 | sign-off `faults` |
| TIMEOUT compare | equal to count >= limit | not checked | proved for every value | `make proof-count-reached` |
| equivalence | proved | routed netlist equal to the RTL | routed netlist equal to the RTL | sign-off `equiv`, `rtl`; `make eq-final` |
| timing models | within 5 ps of the block | 2.65 ps | 2.59 ps | `make model-check` |
| hand-off constraints | no unconstrained endpoint | none (views read back) | none (views read back) | `make views` |
| scan | 16 chains, none across a domain | 15 on core_clk (909 at most), 1 on reg_clk, all flushed | 15 on core_clk (909 at most), 1 on reg_clk, all flushed | scripts/scan_flush.sh |
| reset | no unknown control output | none | none | scripts/reset_x.sh |
| outline | 209.844 x 187.380 um | 209.844 x 187.380 um | 209.844 x 187.380 um | sign-off `goals` |
| spare cells | at most 2% of the cell area | 2,050 cells in 82 clusters | 2,268 cells in 84 clusters, 1.89% | flow/check_floorplan.py |
| cells, hold buffers | no limit | 65,110 synthesized, 74,930 placed, 1,104 hold buffers | 63,197 synthesized, 73,223 placed, 1,159 hold buffers | sign-off `size`; flow/hold_classes.tcl |
| clock gates' enable rates | measured at ENA | not measured | writer 4.14%, sender 8.15%, slot headers 0.04% | `make gate-enables` |

## Releases

| Release | Clock | Commit | Rebuilt and signed off by |
|---|---|---|---|
| 1.0 | 714 ps | 77c46d1 (tag v1.0) | `make signoff` at 77c46d1 |
| 1.1 | 714 ps | 457d619 (tag v1.1), block of c4866ce | `make signoff` at 457d619 |
| 1.2 | 714 ps | df5792a (tag v1.2), block of f00fe2e | `make signoff` at df5792a: release 1.1's block, then the ECO |
| 2.0 | 625 ps | 60f35cf (tag v2.0), block of c61326b | `make signoff` at 60f35cf |
| 2.1 | 625 ps | 516bd37 (tag v2.1), block of 54f355c | `make signoff` at 516bd37 |
| 2.2 | 625 ps | 877d730 (tag v2.2), ECO of 4e2cc89 | `make signoff` at 877d730: release 2.1's block, then the metal-only ECO |
| 2.3 | 625 ps | 06ea645 (tag v2.3), block of 0f29126 | `make signoff` at 06ea645; not fully signed off (three items in tb/pending) |
| 2.4 | 625 ps | 035d541 (tag v2.4), block of ff7c885 | `make signoff` at ff7c885, release run at 035d541; first released on the block of b3d65b7 (record ed64ad6), not fully signed off, which this block supersedes |

Each release is rebuilt in a new checkout of its commit with an empty build folder. An older release's
lock check fails unless it is given the lock of its time. The tags may not travel with a clone.

## Open items

tb/pending lists nothing: no check of release 2.4's block at ff7c885 fails.

Other weaknesses, on which no check fails:

- The port step reads every input port again after the slew and hold rounds, but its changes in that
  last pass are not followed by another hold round; on ff7c885 that pass changed 4 ports and the flow's
  worst hold after it was +10.1 ps.
- The port step's correction rests on a table of port group differences measured on release 2.3's
  block. Measured anew, the applied differences grew by 0.5 ps at most on the block of f71ddd6 and by
  0.9 ps on those of b3d65b7 and ff7c885 (the reg_addr hold), under the step's 2 ps guard: a spread seen
  on four blocks. The port ends of ff7c885 keep 12.3 ps at the least.
- The routed skew keeps 1.0 ps to its target of 30 ps on the flow's extraction (0.5 ps on sign-off's
  parasitics), because routing moves the trimmed branches by a few picoseconds (runs/clock-01-late-branch.rst).
- The cell count follows the synthesis draw, which any change of the text renews: release 2.2's draw
  added about 2,750 cells in the correlator tiles without a change there, and release 2.4's took 1,913
  away (runs/power-04-cells-and-gate-enables.rst). No setting holds it.
- The unit benches count time-outs only up to about 0x10000 cycles; larger TIMEOUT values are covered by
  the compare's proof, and a TIMEOUT raised after the count has passed it is not defined or tested. The
  slot table and sender benches do not build in Verilator.
- A metal-only change needs its own change file, and release 2.2's spare stages were slower than
  estimated (32 to 39 ps for a NAND2 or NOR2, 72 ps for an AO22, against 20 to 25 ps).
- Nine mutant survivors are caught only by unit benches and stand as planted faults. A tenth changes no
  output (`make proof-solver-reset`), and three are judged unobservable at the ports. The enables of the
  three new gates stuck at 1 change only power and are caught by their unit benches.
- The top-level bench places a write in a chosen core cycle only by a measured access time, on a 626 ps
  core clock, so the window start unit bench checks that rule cycle by cycle.
- The top-level bench runs the block only as chip 0, 1 or 5 and misses some cases (peak ties, an
  unarmed trim set, short core resets, an event at a COUNTERS clear), which unit benches cover.
- The power figure holds about 8 mW of macro power that does not depend on the clock, and assumes a
  trim of 2 samples. Larger trims read the alignment buffer (up to 17.3 mW more).
- The ring models cover three chips and two windows only. After a long reset of one chip the chips agree
  again only after about four windows.
- A ring that powers up together waits TIMEOUT (0.655 ms) before window 0.
- A write that the core half performed as the core reset pin fell can be acknowledged up to 3 reg_clk
  cycles later and is lost.
- Sign-off checks the whole 3% drop, and the block's 1.5% share is read from its figure. The deck check
  judged 80 of the die's 399 windows.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the TIMEOUT compare's proof, the own checks' self-test, sign-off `lock,design,bench,coverage,mutants`, the block through detailed routing with its routed and floorplan checks, `signoff run --early` and the equivalence check |
| `make signoff` | the block to GDS, its equivalence proof, own checks, views and model check, the whole sign-off of signoff/ventnor_ila_1600.toml (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) and the port window check |
| `make views`, `make model-check` | hand-off views in build/views (GDS, LEF, netlist, Liberty, SPEF, SDC), and their timing against the block |
| `make port-windows` | every data port end against `MARGIN_PS` (10 ps by default) of setup at SS and hold at FF |
| `make port-correlation` | the port step's table of port group differences, measured anew on the build |
| `make gate-enables` | each clock gate's enable rate on sign-off's workload activity |
| `make bench`, `make unit-bench-NAME` | the top-level testbench, or one unit bench on the sources as they stand |
| `make timing-classes` | setup endpoints by unit and path class at one stage of the flow |
| `make model` | the Murphi models of the peer ring (outside CI, needs rumur) |
| `make eco-metal` | the metal-only stage on the routed block. It runs only once a change file names its gates, taps and moves (`METAL_CHANGE`), and CI runs it only then |
| `make eco` | a later functional change as an ECO, from patches in eco/ |

The project needs the installed sign-off command `signoff`, which judges signoff/ventnor_ila_1600.toml
against the grade's limits in signoff/ventnor_ila_1600.limits.toml, and `patch`, which .ci/run installs.
The synthesis, layout, simulation and equivalence tools and the steps they run are given in
tools/README.rst. `build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, ring protocol, design review, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file; ventnor_ila.sv is the top |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro and cell models |
| model/ | reference model in Python and the Murphi models of the ring |
| tests/ | model tests and generated bench cases |
| constraints/ | SDC for the func and shift modes, and the flow's own |
| flow/ | layout scripts and checks, and the ECO stages |
| scripts/ | the own checks, bench runners, design.json generator |
| signoff/ | the grade's sign-off configuration and locked limits |
| runs/ | run table (runs.csv), run records, and signoff.csv of the sign-off command's `--record` |
| tools/ | make includes, synthesis script, the scripts that use the tools' own commands, and notes for the tools |
