# Ventnor-ILA

Ventnor-ILA is the interleave aligner of a phase-coherent multi-chip waveform generator. Up to eight
chips interleave their DAC outputs through an external combiner, and each carries one aligner. The
trim path delays the chip's 8-sample output by an integer and a fractional trim at 11.2 GS/s. The
correlator measures, at 48 lags a pass, where the chip's own output appears in an observation that all
chips share, and the statistics engine exchanges that measurement with the other chips over a ring of
64-bit links and computes the trim that aligns every chip with the latest one. A 200 MHz
request-and-acknowledge port reaches the registers.

The block is one level, `ventnor_ila`, hardened flat on ASAP7 at 1.4 GHz (714 ps) under the product's
yield rules: 60,597 synthesized cells, 67,345 placed cells plus taps and fill, and 32 SRAM macros.

![Routed layout: the bin-table and peer-window macros along the north, the alignment buffer (west)
and history (east) macros along the south, the correlator between them, clock wiring on M6 and
M7](doc/layout.png)

## Status

Signed off and released as 1.0 (tag v1.0). `make signoff` at commit 62209e1 in a new checkout with an
empty build folder gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable; every recorded figure equal to runs/signoff.csv), and the own checks, the model check and
the equivalence check passed on the same layout. Its layout inputs are those of commit 828d24b, whose
sign-off wrote runs/signoff.csv. The RTL is frozen at LAGS 48, with the outline fixed at
209.844 x 187.380 um. signoff/pending lists nothing. The figures below come from that run
(runs/signoff-05-new-machine.rst) and from the own scripts on its layout.

## Release 1.0

Release 1.0 is the block of commit 62209e1, built from the layout inputs of commit 828d24b. The
sign-off command's release run on that build gave SIGNOFF PASS with no check left unrun
(runs/release-1.0.rst). Closed: timing in both modes at all corners, hold repaired at its cause and
on the routed database (884 hold buffers), every macro supply pin joined to the grid, the locked
outline, the hand-off views with per-corner Liberty, SPEF and func and shift SDC, and the timing models
within 2.9 ps of the block (doc/integration.rst). `make signoff` from a fresh clone of the tag with an
empty build folder gave SIGNOFF PASS with every recorded figure equal (runs/signoff-06-release-clone.rst).
The weaknesses below stand for the release.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock | 714 ps, 20 ps setup and 8 ps hold uncertainty, 5% OCV | setup +33.0 ps (func, SS), hold +5.8 ps (FF) | sign-off `slack`, 36 of 36 |
| scan shift | 10 ns | setup +306 ps, hold +5.8 ps (FF) | sign-off `slack` |
| throughput | 8 samples a cycle, 11.2 GS/s | 8.000, 11.2045 GS/s | `+test=workload`, sign-off `goals` |
| zero-trim latency | at most 11 cycles | 9 | `+test=workload` |
| insertion delay | at most 380 ps | 270 ps over registers; 278 ps with macro clock pins | sign-off `clocks`; scripts/clock_report.tcl |
| skew | at most 60 ps | 23.2 ps over registers; 34.9 ps with macro clock pins (macros clocked 20 ps ahead) | sign-off `clocks`; scripts/clock_report.tcl |
| port budgets, drivers and loads | limits file | met in both modes | sign-off `sdc`, `slack`, `clocks` (port skew 11.4 ps) |
| SLVT share | at most 35% | 10.4% | scripts/slvt_share.py on the final DEF |
| starting utilization | 56% | 56% after global placement (outline sized for it) | flow outline step; sign-off `placement` |
| outline | rectangle, at most 1.2:1, fixed at RTL freeze | 209.844 x 187.380 um (39,320.6 um2), 1.120:1 | sign-off `goals` |
| static IR drop | at most 3% per rail, 1.5% of it the block's share | 1.27% (8.9 mV), estimate: typical-only macro models | sign-off `ir` |
| reserved-track wires, trunk segments below M6, padding | 0, 0, 0 | 0, 0, 0 | scripts/rules_report.py on the final DEF |
| router and deck DRC, LVS | none beyond a stock block's classes | 0 router markers, 0 judged DRC markers, LVS pass | sign-off `routing`, `drc`, `lvs` |
| bench, gate-level runs | all pass | 11 of 11 runs, 22 of 22 netlist runs | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.0% lines, 98.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| equivalence | proved | synthesized and routed netlists equal to the RTL | sign-off `equiv`, `rtl`; `make eq-final` |
| timing models | within 5 ps of the block | 2.9 ps at worst, slow and fast | scripts/model_check.py (`make model-check`) |
| scan | 16 chains, none across a domain | 15 on core_clk, 1 on reg_clk, each flushed | scripts/scan_flush.sh |
| reset | no unknown control output after reset | none, four-state | scripts/reset_x.sh |

Power on the workload is 304 mW, 241 mW of it in the macros' Liberty models; it is an estimate because
the macros have typical-only views. Hold is repaired again on the routed block, and the block carries
884 hold buffers (6,144 before the closure recorded in runs/route-10-hold-classes.rst). runs/ has the
table of layout runs and a record of each run that decided something.

Known weaknesses that no check above fails:

- The top-level bench never reaches a 32-bit saturated bin, because a window would take about 2.9
  million cycles at scale 0; the bin writer's own bench covers saturation at scale 0 and 8.
- Three mutants survive, judged unobservable at the ports: an extra alignment-buffer read whose data
  is masked, an indirect read that waits longer during the peak search, and tile 0's clock gate
  clocked on the falling edge, which only timing could see.
- The ring models leave out chip counts other than three, more than two windows, window-number wrap,
  repeated resets and recovery time. After a reset of the chip itself that lasts several TIMEOUTs, the
  chips agree again only after about four windows (`+test=core_reset` allows four; a peer held in
  reset for three windows, `+test=ring3`, holds two).
- A ring that powers up together waits TIMEOUT (0.75 ms at its reset value) before window 0.
- An access that the core half had already performed when the core reset pin fell can still be
  acknowledged up to 3 reg_clk cycles later, and such a write is lost to the reset.
- The clock gates sit at the four first-level branch points of the H-tree, not at the 16 taps, with
  one gate per correlator tile; skew rests on a balancing script with 126 delay cells.
- Some port registers stand up to 160 um inside the die, not next to their pins; the wire counts in
  the timing models, and every budget is met.
- The block's 1.5% share of the drop limit is read from the sign-off figure in each record: sign-off
  checks the whole 3%, and the locked limit cannot be tightened in the configuration.
- Input ports keep 400 hold delay cells, one to three a pin, because the specification's minimum
  input delay is zero against the registers' mean clock arrival.
- The deck check judged 80 of the die's 399 windows, the command's default draw.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, correlator unit bench at LAGS 16 and 64 and bin writer bench, the own checks' self-test, sign-off `lock,design,bench,coverage,mutants`, the flow at full size through detailed routing with its routed checks, the floorplan check, `signoff run --early` and the equivalence check (about 30 minutes) |
| `make signoff` | rebuilds to GDS, proves the final netlist, writes the views, checks the timing models, runs the own checks, the hold and path reports and the whole sign-off (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | hand-off views in build/views: GDS, LEF, netlist, and for the slow, typical and fast corners Liberty, SPEF and the func and shift SDC, with the rules report |
| `make model-check` | the timing models against the routed block's own port timing at the slow and fast corners |
| `make model` | the Murphi models of the peer ring (outside CI; needs the rumur package) |
| `make bench` | the top-level testbench alone, in the simulator; `make bench-verilator` builds it as sign-off does |

The project needs the installed sign-off command `signoff`, which judges every check in
signoff/ventnor_ila.toml against the specification's limits in signoff/ventnor_ila.limits.toml. The
synthesis, layout, simulation and equivalence tools, their versions and which one runs each step are
given in tools/README.rst. `build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, peer ring protocol, design review, integration notes |
| rtl/ | SystemVerilog, one module per file; ventnor_ila.sv is the top |
| tb/ | top-level testbench, correlator and bin writer unit benches, scan and reset benches, macro and cell models |
| model/ | reference model in Python and the Murphi models of the ring |
| tests/ | model tests, generated bench cases (tests/cases, with their generator model/gen_cases.py) |
| constraints/ | SDC for the func and shift modes, and the flow's own |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and check scripts |
| scripts/ | the own checks, bench runners, design.json generator |
| signoff/ | sign-off configuration and the locked limits; design.json at the top is generated from the sources by scripts/design_json.py |
| runs/ | run table (runs.csv), run records, and signoff.csv, written by the sign-off command's `--record` |
| tools/ | make includes, synthesis script and notes for the tools |
