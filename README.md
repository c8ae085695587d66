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

![Routed layout of release 2.2: bin-table and peer-window macros along the north, alignment buffer and
history macros along the south, the correlator between them, clock wiring on M6 and M7](doc/layout.png)

## Status

Release 2.2 is signed off at commit 4e2cc89. `make signoff SIGNOFF_ARGS=--record` in a new checkout
with an empty build folder rebuilt release 2.1's block, ran the metal-only ECO on it and gave SIGNOFF
PASS for both (runs/signoff-11-release-2.2.rst), and the ECO's release run passed
(runs/release-2.2.rst). Tag v2.2 is set on 877d730. The CI entry point was not run from a new clone
of it.

Release 2.3 is in progress, a new base layout of the grade for the chip's next stepping that is also to
gate three register groups and fix the clock tree's late branch at its cause. Release 2.2's change now
stands in the RTL, and eco/ and the ECO's configuration are retired from main. Release 2.3's figures
in the table below are not yet measured, and those of release 2.2 come from the two runs above unless
the Source names another record.

| Target | Limit | Release 2.2 | Release 2.3 | Source |
|---|---|---|---|---|
| core clock | 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +8.7 ps (SS), hold +6.7 ps (FF) | not yet measured | sign-off `slack` |
| worst internal setup end (not a port end), SS | at least +40 ps (2.3) | about +30 ps | not yet measured | `make timing-classes`; runs/route-13-spares-port-registers.rst |
| every port end, setup (SS) and hold (FF) | at least 10 ps (2.3, was 5 ps) | +6.6 ps, +5.7 ps | not yet measured | `make port-windows` |
| scan shift | 10 ns | setup +334 ps, hold +6.7 ps | not yet measured | sign-off `slack` |
| insertion delay, latest with macro clock pins (SS) | at most 280 ps (2.3), 380 ps (grade) | 294.2 ps | not yet measured | scripts/clock_report.tcl |
| skew with macro clock pins | at most 30 ps (2.3), 60 ps (grade) | 27.3 ps | not yet measured | scripts/clock_report.tcl |
| port registers off the mean | 31.2 ps (5% of the period) | 9.5 ps | not yet measured | scripts/clock_report.tcl |
| workload power | at most 149.5 mW (2.3 goal) | 152.73 mW | not yet measured | sign-off `power`; estimate |
| throughput | 8 samples a cycle, 12.8 GS/s | 8.000, 12.8 GS/s | not yet measured | `+test=workload` |
| zero-trim latency | 9 cycles (at most 11) | 9 | not yet measured | `+test=workload` |
| SLVT share | at most 35% | 17.9% | not yet measured | scripts/slvt_share.py |
| static IR drop | 3% per rail, 1.5% the block's share | 0.59% VDD, 0.51% VSS | not yet measured | sign-off `ir`; estimate |
| reserved-track wires, trunks below M6, padding | 0, 0, 0 | 0, 0, 0 | not yet measured | scripts/rules_report.py |
| router and deck DRC, LVS | no class beyond a stock block's | 0, 0, pass | not yet measured | sign-off `routing`, `drc`, `lvs` |
| bench, gate-level runs | all pass | 12 of 12, 24 of 24 | not yet measured | sign-off `bench`, `gatesim` |
| coverage, lines and branches | 90% | 99.0%, 98.4% | not yet measured | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | not yet measured | sign-off `mutants` |
| planted faults | all caught | 22 of 22 | not yet measured | sign-off `faults` |
| equivalence | proved | ECO netlist equal to the patched RTL | not yet measured | sign-off `equiv`, `rtl`; `make eq-final` |
| timing models | within 5 ps of the block | 3.97 ps | not yet measured | `make model-check` |
| hand-off constraints | no unconstrained endpoint | none | not yet measured | `make views` |
| scan | 16 chains, none across a domain | 15 on core_clk, 1 on reg_clk, all flushed | not yet measured | scripts/scan_flush.sh |
| reset | no unknown control output | none | not yet measured | scripts/reset_x.sh |
| outline | 209.844 x 187.380 um | 209.844 x 187.380 um | not yet measured | sign-off `goals` |
| starting utilization | 56% | 56.0%, 56.4% with the spares | not yet measured | flow/check_floorplan.py |
| spare cells | at most 2% of the cell area | 1.62%, 11 of 1,804 in use | not yet measured | flow/check_floorplan.py |
| port registers at their pins | at most 12 um | 9.9 um | not yet measured | flow/check_floorplan.py |
| cells, hold buffers | no limit | 72,072 placed, 1,238 hold buffers | not yet measured | sign-off `size`; flow/hold_classes.tcl |

## Releases

| Release | Clock | Commit | Rebuilt and signed off by |
|---|---|---|---|
| 1.0 | 714 ps | 77c46d1 (tag v1.0) | `make signoff` at 77c46d1 |
| 1.1 | 714 ps | 457d619 (tag v1.1), block of c4866ce | `make signoff` at 457d619 |
| 1.2 | 714 ps | df5792a (tag v1.2), block of f00fe2e | `make signoff` at df5792a: release 1.1's block, then the ECO |
| 2.0 | 625 ps | 60f35cf (tag v2.0), block of c61326b | `make signoff` at 60f35cf |
| 2.1 | 625 ps | 516bd37 (tag v2.1), block of 54f355c | `make signoff` at 516bd37 |
| 2.2 | 625 ps | 877d730 (tag v2.2), ECO of 4e2cc89 | `make signoff` at 877d730: release 2.1's block, then the metal-only ECO |

Each release is rebuilt in a new checkout of its commit with an empty build folder. An older release's
lock check fails unless it is given the lock of its time. The tags may not travel with a clone.

## Open items

No check fails on these. Release 2.3 is to address the four marked (2.3).

- (2.3) The insertion delay rose from 267.6 ps in release 2.0 to 294.2 ps, because the tree is balanced
  to the clock gate of correlator tile 5, whose branch arrives 21 ps late for a cause not isolated.
- (2.3) The worst internal setup end fell from +44.7 ps in release 2.0 to about +30 ps, cause not
  isolated.
- (2.3) The peer link input registers are clocked 32 to 37 ps after the register that the budgets
  count from, so their port ends keep little more than 5 ps.
- (2.3) The bin writer, the frame sender and the slot registers are clocked every cycle.
- A metal-only change needs its own change file, and release 2.2's spare stages were slower than
  estimated (32 to 39 ps for a NAND2 or NOR2, 72 ps for an AO22, against 20 to 25 ps).
- Release 2.2's ECO cost `rdata[0]` 57 ps of setup, 45 ps more than estimated, because the INT_LENGTH
  decode that it taps also drives that path.
- The equivalence checker gave no verdict on the ECO's netlist against the patched RTL, so that proof
  ran through the resynthesized netlist (tools/README.rst). Sign-off proves it directly.
- Nine mutant survivors are caught only by unit benches and stand as planted faults. A tenth changes no
  output (`make proof-solver-reset`), and three are judged unobservable at the ports.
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
| `make ci` | the test command: model tests, unit benches, the own checks' self-test, sign-off `lock,design,bench,coverage,mutants`, the block through detailed routing with its routed and floorplan checks, `signoff run --early` and the equivalence check |
| `make signoff` | the block to GDS, its equivalence proof, own checks, views and model check, the whole sign-off of signoff/ventnor_ila_1600.toml (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) and the port window check |
| `make views`, `make model-check` | hand-off views in build/views (GDS, LEF, netlist, Liberty, SPEF, SDC), and their timing against the block |
| `make port-windows` | every data port end against `MARGIN_PS` (5 ps by default) of setup at SS and hold at FF |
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
| tools/ | make includes, synthesis script and notes for the tools |
