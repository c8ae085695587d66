# Ventnor-ILA

Ventnor-ILA is the interleave aligner of a phase-coherent multi-chip waveform generator. Up to eight
chips interleave their DAC outputs through an external combiner, and each carries one aligner. The
trim path delays the chip's 8-sample output by an integer and a fractional trim at 11.2 GS/s. The
correlator measures, at 48 lags a pass, where the chip's own output appears in an observation that all
chips share, and the statistics engine exchanges that measurement with the other chips over a ring of
64-bit links and computes the trim that aligns every chip with the latest one. A 200 MHz
request-and-acknowledge port reaches the registers.

The block is one level, `ventnor_ila`, hardened flat on ASAP7 at 1.4 GHz (714 ps) under the product's
yield rules: 62,682 synthesized cells, 69,775 placed cells plus taps and fill, and 32 SRAM macros. Every
memory clock pin has a clock gate of its own, enabled by the port enable that the memory samples. From
release 1.2 the host can clear the link-health counters by a write, a change made as a functional ECO on
the routed block of release 1.1.

![Routed layout of release 1.2: the bin-table and peer-window macros along the north, the alignment
buffer (west) and history (east) macros along the south, the correlator between them, clock wiring on
M6 and M7](doc/layout.png)

## Status

The main branch carries the 1.6 GHz speed grade (625 ps, level `ventnor_ila_1600`), which is not yet
signed off. Release 1.2's function is now the source: its RTL and test patches are folded into rtl/ and tb/,
and signoff/ventnor_ila_1600.toml judges the grade against the specification's limits of the grade. The
figures below are release 1.2's until the grade's own runs replace them. Release 1.2 stays the 1.4 GHz
part.

## Releases

| Release | Clock | Commit | Rebuilt and signed off by |
|---|---|---|---|
| 1.0 | 714 ps | 77c46d1 (tag v1.0) | `make signoff` in a checkout of 77c46d1 |
| 1.1 | 714 ps | 457d619 (tag v1.1), block of c4866ce | `make signoff` in a checkout of 457d619 |
| 1.2 | 714 ps | df5792a (tag v1.2), block of f00fe2e | `make signoff` in a checkout of df5792a: release 1.1's block, then the ECO on it |

Each release is rebuilt from its own commit with an empty build folder. The sign-off command's lock check
compares a checkout with the locked files in force, which now hold the grade's limits, so an older
release's run fails that one check unless it is given the lock of its own time. All other checks judge the
release's own files.

## Release 1.2

COUNTERS (0x3C) holds the dropped-frame and timed-out-window counts. A write now clears [15:0] when its
bit 0 is 1 and [31:16] when its bit 16 is 1; an event in the clear's own core cycle is counted after it,
and ID reads 0x1A11_0002. Nothing else changes at the ports. Because release 1.1 was signed off, the
change was taken as a production block takes a late functional change:

- the RTL of release 1.1, its constraints and its layout scripts are frozen (the lock holds them), and
  make still rebuilds its routed database, byte for byte;
- the RTL change and the test change are patches in eco/ that make applies to a copy in
  build/eco1/src: the patched top-level testbench keeps every check of the locked one and adds
  `+test=counters`, and a register file bench places events in the clear's own cycle;
- the ECO stage (flow/eco.tcl, `make eco`) takes the resynthesized netlist into the routed database,
  keeps every cell that still serves, puts the 72 new cells in free sites beside the counters with every
  other cell locked, routes only the changed nets, and refills; it needed no timing repair;
- the ECO has its own sign-off configuration with the same limits, a `[frozen]` table (ports, pins, pin
  order, outline, clock tree and placement kept, 23 removed gates excepted) and its own goals.

The hand-off views (`make views`) are now the ECO's. The change was specified and reviewed before the
patch (doc/design_review.rst, rows 27 to 35), and runs/eco-01-counters-clear.rst records the ECO with
its cells, nets, frozen items, and timing and power before and after. Release 1.1 (tag v1.1, commit
457d619) and release 1.0 (tag v1.0, commit 77c46d1) stay buildable from their own commits. The CI
entry point, run from a new clone with an empty HOME, passed in 13 min 4 s, with the ECO stage and its
routed checks in it (runs/ci-02-release-1.2.rst).

| Target | Limit | Release 1.1 | Release 1.2 (ECO) | Source |
|---|---|---|---|---|
| core clock | 714 ps, 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +57.1 ps (func, SS), hold +7.7 ps (FF) | setup +57.3 ps, hold +7.6 ps | sign-off `slack`, 36 of 36 |
| scan shift | 10 ns | setup +388 ps, hold +7.7 ps | setup +388 ps, hold +7.6 ps | sign-off `slack` |
| workload power | at most 142 mW (goal) | 141.0 mW | 141.0 mW, estimate: typical-only macro models | sign-off `power`, `goals` |
| ECO cells added, removed; nets rerouted | at most 164, 46, 440 (goals, twice the estimate) | | 72, 23; 156 | sign-off `frozen`, `goals` |
| frozen ports, pins, pin order, outline, clock tree, placement | no change but those listed | | none; 23 removed gates, all listed | sign-off `frozen` |
| throughput | 8 samples a cycle, 11.2 GS/s | 8.000, 11.2045 GS/s | 8.000, 11.2045 GS/s | `+test=workload`, sign-off `goals` |
| zero-trim latency | at most 11 cycles | 9 | 9 | `+test=workload` |
| insertion delay | at most 380 ps | 257 ps over registers; 271 ps with macro clock pins | 257 ps; 271 ps | sign-off `clocks`; scripts/clock_report.tcl |
| skew | at most 60 ps | 25.3 ps over registers; 33.5 ps with macro clock pins | 25.3 ps; 33.5 ps | sign-off `clocks`; scripts/clock_report.tcl |
| port budgets, drivers and loads | limits file | met, port skew 16.2 ps | met, port skew 16.2 ps | sign-off `sdc`, `slack`, `clocks` |
| SLVT share | at most 35% | 19.0% | 19.0% | scripts/slvt_share.py on the final DEF |
| starting utilization | 56% | 56% after global placement | unchanged (ECO on the routed block) | flow outline step; sign-off `placement` |
| outline | rectangle, at most 1.2:1, fixed at RTL freeze | 209.844 x 187.380 um (39,320.6 um2), 1.120:1 | unchanged | sign-off `goals`, `frozen` |
| static IR drop | at most 3% per rail, 1.5% of it the block's share | 0.65% (4.6 mV) | 0.65% (4.6 mV), estimate | sign-off `ir` |
| reserved-track wires, trunk segments below M6, padding | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | scripts/rules_report.py on the final DEF |
| router and deck DRC, LVS | none beyond a stock block's classes | 0 router markers, 0 judged DRC markers, LVS pass | the same | sign-off `routing`, `drc`, `lvs` |
| bench, gate-level runs | all pass | 11 of 11 runs, 22 of 22 netlist runs | 12 of 12 runs, 24 of 24 netlist runs | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.0% lines, 98.4% branches | 99.0% lines, 98.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20; 6 of 6 planted faults in the new logic caught | sign-off `mutants`, `faults` |
| equivalence | proved | synthesized and routed netlists equal to the RTL | the ECO's netlist equal to the patched netlist and RTL | sign-off `equiv`, `rtl`; `make eq-final`, `make eco-eq` |
| timing models | within 5 ps of the block | 3.4 ps at worst, slow and fast | 3.35 ps at worst | scripts/model_check.py (`make model-check`) |
| scan | 16 chains, none across a domain | 15 on core_clk, 1 on reg_clk, each flushed | the release's chains, each flushed | scripts/scan_flush.sh; the ECO stage's chain comparison |
| reset | no unknown control output after reset | none, four-state | none, four-state, patched RTL | scripts/reset_x.sh |

## Release 1.1

Release 1.1 is the block of commit c4866ce. It cuts the workload power from 304.5 to 141.0 mW by
gating every memory clock pin: the 48 memory clock pins drew 180.8 mW toggling every cycle, and now
draw 15.5 mW at their ports' enable rates. The workload power goal of 142 mW is the specification's
expected figure, set before the first layout of the change. The memories have typical-only models
whose clock energy does not depend on the enable, so the saving is an estimate, and a real memory
that gates its own clock inside would save less. What changed:

- each memory wrapper has a clock gate on each clock pin, with scan_en as its test enable, and a unit
  bench that checks every access and every gated edge;
- the gates stand beside their macros' clock pins, sized to ICGx4, behind a buffer fed from a branch
  net, and the macro branches are trimmed by threshold voltage at global route; the tree has 64
  balancing delay cells against 126;
- setup is repaired to 35 ps, hold on the routed block to 10 ps in rounds, the reset bypass cells are
  kept through repair, and marked nets are routed again before the hold repair.

The sign-off command's release run on that build gave SIGNOFF PASS, 29 checks with the record equal
and no check left unrun (runs/release-1.1.rst). The CI entry point, run once from a new clone with an empty HOME, passed
in 724 s (runs/ci-01-empty-home.rst). Release 1.0 (tag v1.0, commit 77c46d1) stays buildable from its own commit.

Release 1.0's figures are in runs/release-1.0.rst and the README of commit 77c46d1.

Power by group, before and after, is in runs/power-02-memory-gates.rst, and where release 1.0's power
went in runs/power-01-release-1.0.rst. The block carries 1,079 hold buffers (884 in release 1.0).
runs/ has the table of layout runs and a record of each run that decided something.

Known weaknesses that no check above fails:

- The top-level testbench cannot place an event in the core cycle of a COUNTERS clear, so an event
  lost or doubled at a clear is caught by the register file bench alone, which sign-off's mutant check
  does not run; the ECO's planted faults of that kind use that bench as their command.
- The default mutant draw of the patched design has no mutant in the new clear logic. Two further
  draws (seeds 2 and 3) had none there either and met the bars, but left survivors in release 1.1's
  logic that the default draw does not hold (an indirect read grant, chip_number bit 1 in the own
  window select, a read enable of the trim control, a divider quotient bit, ARM's load and write
  decode, a tile reset held low, a bank engine state compare); they have no better test yet.
- A core reset leaves the link and the windows off until CONTROL is written, so a clear that meets a
  core reset always finds both fields at 0, and `+test=counters` can only check that they read 0 and
  that counting resumes. Saturation of the timed-out-window field is tested in the register file
  bench alone, since 65,535 windows do not fit a run.
- There is no read-and-clear: events between the host's last read and its clear are cleared unread,
  as the interface states.
- The ECO's netlist change brought 9 tie cells for constant inputs of the new gates, which a
  hand-written patch would have folded.
- Worst hold at the fast corner went from +7.7 to +7.6 ps on a path that the ECO did not route
  (a correlator tile into the bin writer).

- One mutant in the new enable logic survives the sign-off draw: a history read gate's enable stuck
  at 1, which changes power and no port. The memories unit bench catches it; sign-off's mutant check
  runs only the locked top-level bench.
- The workload power goal lies 1.0 mW above the measured figure. It holds for the workload's trim of
  2 samples, where the alignment buffer is never read; at 8 to 15 samples one pair is read every
  cycle (about 7.5 mW more), and at 16 or more two pairs (about 15.1 mW more).
- The bin writer (520 bits, 4.5% of cycles changing), the frame sender (488 bits, 8.1%) and the slot
  registers (677 bits, 12.4%) are still clocked every cycle; a gate each would save 1.2 to 1.5 mW,
  but their enables are not yet written as the exact cycles in which the group loads.
- The SLVT share rose from 10.4% to 19.0% (limit 35%), because setup is now repaired to 35 ps to keep
  release 1.0's setup margin.
- The registers' own skew rose from 23.2 to 25.3 ps and the port registers' offset from the mean from
  11.4 to 16.2 ps with the new placement; both are within their limits.
- The top-level bench never reaches a 32-bit saturated bin, because a window would take about 2.9
  million cycles at scale 0; the bin writer's own bench covers saturation at scale 0 and 8.
- Two other mutants survive, judged unobservable at the ports: an indirect read that waits longer
  during the peak search, and an extra alignment-buffer read whose data is masked.
- The ring models leave out chip counts other than three, more than two windows, window-number wrap,
  repeated resets and recovery time. After a reset of the chip itself that lasts several TIMEOUTs, the
  chips agree again only after about four windows (`+test=core_reset` allows four; a peer held in
  reset for three windows, `+test=ring3`, holds two).
- A ring that powers up together waits TIMEOUT (0.75 ms at its reset value) before window 0.
- An access that the core half had already performed when the core reset pin fell can still be
  acknowledged up to 3 reg_clk cycles later, and such a write is lost to the reset.
- The register-group clock gates sit at the four first-level branch points of the H-tree, not at the
  16 taps, with one gate per correlator tile; 27 of the 64 delay cells balance those branches and the
  taps.
- Some port registers stand up to 160 um inside the die, not next to their pins; the wire counts in
  the timing models, and every budget is met.
- The block's 1.5% share of the drop limit is read from the sign-off figure in each record: sign-off
  checks the whole 3%, and the locked limit cannot be tightened in the configuration.
- Input ports keep 380 hold delay cells, one to three a pin, because the specification's minimum
  input delay is zero against the registers' mean clock arrival.
- The deck check judged 80 of the die's 399 windows, the command's default draw.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the unit benches (correlator at LAGS 16 and 64, bin writer, memory wrappers, register file), the own checks' self-test, sign-off `lock,design,bench,coverage,mutants`, the flow at full size through detailed routing with its routed checks, the floorplan check, `signoff run --early` and the equivalence check |
| `make signoff` | rebuilds the block to GDS, proves its netlist, writes the views, checks the timing models, runs the own checks, the hold and path reports and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | hand-off views of the routed block in build/views: GDS, LEF, netlist, and for the slow, typical and fast corners Liberty, SPEF and the func and shift SDC, with the rules report |
| `make model-check` | the timing models against the routed block's own port timing at the slow and fast corners |
| `make model` | the Murphi models of the peer ring (outside CI; needs the rumur package) |
| `make workload-activity` | the memory enable and register change rates of the workload run |
| `make power-groups`, `make power-report` | workload power by group from the last sign-off run, and the flow's own report at its activity |
| `make bench` | the top-level testbench alone, in the simulator; `make bench-verilator` builds it as sign-off does |
| `make timing-classes` | setup endpoints by unit and path class at one stage of the flow |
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
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and check scripts, and the ECO stage (eco.tcl, eco_netlist.py, eco1_config.mk) |
| scripts/ | the own checks, bench runners, design.json generator |
| signoff/ | the grade's sign-off configuration and its locked limits; design.json at the top is generated from the sources by scripts/design_json.py |
| runs/ | run table (runs.csv), run records, and signoff.csv, written by the sign-off command's `--record` |
| tools/ | make includes, synthesis script and notes for the tools |
