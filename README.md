# Ventnor-ILA

Ventnor-ILA is the interleave aligner of a phase-coherent multi-chip waveform generator. Up to eight
chips interleave their DAC outputs through an external combiner, and each carries one aligner. The
trim path delays the chip's 8-sample output by an integer and a fractional trim. The correlator finds
where the chip's own output appears in an observation that all chips share, and the statistics engine
exchanges that result with the other chips over a ring of 64-bit links and computes the trim that
aligns every chip with the latest one. A 200 MHz request-and-acknowledge port reaches the registers.

The block is hardened flat on ASAP7 under the product's yield rules, with 32 SRAM macros. This is its
1.6 GHz grade (625 ps, 12.8 GS/s, level `ventnor_ila_1600`), which differs at its ports from the 1.4 GHz
part of releases 1.0 to 1.2 only in the ID and the window start. Each release is described in
doc/release_notes.rst.

![Routed layout of the compact outline of release 3.0 (d3b4a38, signed off, not released): bin-table and
peer-window macros along the north, alignment buffer and history macros along the south, the correlator
between them, clock wiring on M6 and M7](doc/layout.png)

## Status

Release 2.4 is the released and signed-off block: the layout of ff7c885, released as 035d541 (section
Releases). Its record is runs/release-2.4.rst.

Release 3.0 places the design in a compact outline for the chip's derivative (at most 35,000 um2 and
1.2:1) and mends faults of the peer ring. A chip whose window number differs from its peers' now
catches up, a transmitter gives a refused header up for a frame of an older window, and a frame takes 258
cycles a hop (runs/ring-01-window-numbers.rst). Chips any distance apart come back into step: a frame a
quarter of the range or more away counts as newer only from a lower chip number, and the own slot frees
once forwarded while no window is open (runs/ring-02-far-window-numbers.rst). Its block meets the
release's power and cell-area goals after synthesis at high effort without the constant and equal
registers, an LVT to RVT step after routing, and clock tree buffers up to BUFx12f
(runs/power-05-goals-3.0.rst). `make signoff SIGNOFF_ARGS=--record` in a new clone laid out d3b4a38's
block, and run again at 1868225 once tb/pending no longer listed the two goals, gave SIGNOFF PASS with
29 checks: workload power 145.52 mW against 146.22 mW and standard-cell area 11,164 um2 against
11,304.5 um2. Its port window check passed (none of 571 data port ends under 10 ps), and the views and
their model check were written. Release 3.0 is signed off but not released: no release run was made.
Records: runs/signoff-17-power-area-goals.rst, runs/floorplan-01-compact-outline.rst,
runs/route-16-compact-routed-stage.rst. The CI entry point passed from a new clone of 1868225 with an
empty HOME in 19 min 57 s (runs/ci-10-power-area-goals.rst). Later commits change only run records and
the README.

The release 2.4 column below comes from its sign-off at ff7c885, the release 3.0 column from the sign-off
run at 1868225 on the block of d3b4a38 and the scripts named, run on that build.

| Target | Limit | Release 2.4 | Release 3.0 (d3b4a38) | Source |
|---|---|---|---|---|
| outline | at most 35,000 um2 and 1.2:1 (3.0); 209.844 x 187.380 um (2.4) | 209.844 x 187.380 um | 203.904 x 171.180 um | sign-off `goals` |
| die area | at most 35,000 um2 (3.0) | 39,321 um2 | 34,904 um2, 1.191:1 | sign-off `goals` |
| core clock | 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +13.5 ps (SS), hold +6.2 ps (FF) | setup +14.4 ps (SS), hold +7.2 ps (FF) | sign-off `slack` |
| worst internal setup end, SS | at least +40 ps | +44.7 ps flow, +48.9 ps sign-off | +45.4 ps flow, +45.0 ps sign-off | `make timing-classes` |
| every data port end, setup (SS) and hold (FF) | at least 10 ps | none under; +13.9 ps, +12.3 ps | none under; +15.0 ps, +14.3 ps | `make port-windows` |
| port registers off the mean | 31.2 ps; 10 ps for the peer link registers | 10.6 ps; peer link -0.3 to +1.7 ps | 5.1 ps; peer link not read | scripts/clock_report.tcl |
| insertion delay, skew (SS) | at most 280 ps and 30 ps (release) | 271.0 ps, 29.0 ps (29.5 ps sign-off) | 273.2 ps, 27.7 ps (275.1 ps, 26.9 ps sign-off) | scripts/clock_report.tcl |
| workload power | at most 146.22 mW (3.0 goal) | 146.22 mW | 145.52 mW | sign-off `power`; estimate |
| standard-cell area | at most 11,304.5 um2 (3.0 goal) | 11,304.5 um2 | 11,164 um2 | sign-off `goals` |
| throughput, zero-trim latency | 12.8 GS/s, 9 cycles | 12.8 GS/s, 9 | 12.8 GS/s, 9 | `+test=workload` |
| ring recovery | at most 4 windows without a set per chip (3.0) | not met (no recovery) | bench: 1 window per chip at most, 4,765 and 9,319 cycles; model: 4 for starts within eight TIMEOUT periods below a quarter of the range, 6 at any start times and distances, **misses** there | ring unit bench; `make model` |
| link frame | 258 cycles a hop | 261 | 258 | sender and ring unit benches |
| SLVT share | at most 35% | 8.73% | 11.01% | scripts/slvt_share.py |
| static IR drop | 3% per rail, 1.5% the block's share | 0.61% | 0.63% (worst rail) | sign-off `ir`; estimate |
| router and deck DRC, LVS | no class beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| bench, gate-level runs, faults | all pass | 16, 24, 29 of 29 | 16, 24, 36 of 36 | sign-off `bench`, `gatesim`, `faults` |
| equivalence | proved | routed netlist equal to the RTL | routed netlist equal to the RTL | sign-off `equiv`, `rtl` |
| utilization after global placement | 56% (requirements' start) | 56.7% with spares | 63.0% (63.6% with spares), **misses** (outline ceiling) | flow/check_floorplan.py |
| spare cells | at most 2% of the cell area | 2,268 in 84 clusters, 1.89% | 2,106 in 78 clusters, 1.78% | flow/check_floorplan.py |
| synthesized netlist | release 2.4's RTL and the ring's changes (3.0) | 63,229 cells (synthesis) | 62,768 cells (synthesis) | synthesis log |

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

tb/pending lists one item of release 3.0's compact block (d3b4a38); nothing of release 2.4's block
fails:

- utilization 63.0% after global placement against the requirements' starting 56%: the specification's
  ceiling of 35,000 um2 leaves a core of 33,303 um2, and 56% would need about 38,000 um2.

Other weaknesses, on which no check fails:

- Release 2.4's port step left its last pass unchecked (4 ports on ff7c885). The flow now checks every
  port that a round changed, on the parasitics after the round (runs/route-16-compact-routed-stage.rst).
- The port step's correction rests on a table of port group differences measured on release 2.3's
  block. Measured anew, the applied differences grew by 0.5 ps at most on the block of f71ddd6 and by
  0.9 ps on those of b3d65b7 and ff7c885 (the reg_addr hold), under the step's 2 ps guard: a spread seen
  on four blocks. The port ends of ff7c885 keep 12.3 ps at the least.
- Release 2.4's routed skew kept 1.0 ps to its target (0.5 ps on sign-off's parasitics). The trim is now
  made again on the routed block where it keeps under 2 ps. The block of d3b4a38 keeps 2.3 ps on the
  flow's extraction and 3.1 ps on sign-off's, and the sign-off command's own skew figure, judged against
  the specification's 60 ps, rose from 22.2 to 32.2 ps with the smaller leaf buffers.
- The power goal holds with 0.70 mW in hand and the cell area with 141 um2. Most of the recovery is the
  tree builder's choice of leaf buffers once BUFx16f and BUFx24 are barred, which a new placement can
  move, and a trial that allowed BUFx16f again read 146.87 mW (runs/power-05-goals-3.0.rst). Clock gates
  inferred by synthesis were tried and are not used: they took the clock tree later than its targets.
- The cell count follows the synthesis draw, which any change of the text renews: release 2.2's draw
  added about 2,750 cells in the correlator tiles without a change there, and release 2.4's took 1,913
  away (runs/power-04-cells-and-gate-enables.rst). No setting holds it.
- The unit benches count time-outs only up to about 0x10000 cycles; larger TIMEOUT values are covered by
  the compare's proof, and a TIMEOUT raised after the count has passed it is not defined or tested. The
  slot table and sender benches do not build in Verilator.
- A metal-only change needs its own change file, and release 2.2's spare stages were slower than
  estimated (32 to 39 ps for a NAND2 or NOR2, 72 ps for an AO22, against 20 to 25 ps).
- Nine mutant survivors are caught only by unit benches and stand as planted faults, and seven planted
  faults hold the ring's read start, catching up, switch, far window numbers and own slot to their unit
  benches. A tenth changes no
  output (`make proof-solver-reset`), and three are judged unobservable at the ports. The enables of the
  three new gates stuck at 1 change only power and are caught by their unit benches.
- The top-level bench places a write in a chosen core cycle only by a measured access time, on a 626 ps
  core clock, so the window start unit bench checks that rule cycle by cycle.
- The top-level bench runs the block only as chip 0, 1 or 5 and misses some cases (peak ties, an
  unarmed trim set, short core resets, an event at a COUNTERS clear), which unit benches cover.
- The power figure holds about 8 mW of macro power that does not depend on the clock, and assumes a
  trim of 2 samples. Larger trims read the alignment buffer (up to 17.3 mW more).
- The ring models cover three chips; the timed one has 16 window numbers, one TIMEOUT and one window
  period, and catching up takes no time in it. The slot table bench's far cases give chip 0's frames the
  last hop and chip 2's the first, which a ring of three never sends, so that the transmitter held by the
  own frame need not forward them, and the ring bench has no case with chips a quarter of the range or
  more apart. A chip catches up one window in four or five cycles, so a large
  gap costs the other chips more windows than the recovery bound counts (review row 80), and the own
  frame after catching up can come from a bank integrated before it (review row 82). A frame of a lower
  chip left from a count that it has left can make a higher chip far from it catch up by up to a whole
  turn of the range, and an own frame held round the range can join the next chips' set (review rows 88
  and 89). A switch while
  link_enable is 0 is not tested.
- A ring that powers up together waits TIMEOUT (0.655 ms) before window 0, and chips whose own frames
  are ready more than a frame apart then close window 0 as timed out.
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
| `make eco-metal` | the metal-only stage on the routed block. It runs only once a change file names its gates, taps and moves (`METAL_CHANGE`), and CI runs it only then. It made release 2.2 at 877d730; release 3.0's layout does not use it |
| `make eco` | a later functional change as an ECO, from patches in eco/. It made release 1.2 at df5792a; release 3.0's layout does not use it |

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
