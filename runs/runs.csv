run,commit_or_state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
route-01,452a30a + first H-tree,cts,6.7,0,9.9,,,,,"insertion 212-379 ps, skew 166.5 ps, 469 of 488 port registers outside 35.7 ps"
route-01,452a30a + balanced H-tree,cts,4.3,0,10.0,,,,80254,"insertion 305-355 ps, skew 50.2 ps, 3605 hold buffers"
route-02,452a30a + balanced H-tree,grt,,,,,,,,"stopped by DRT-0073: 2880 macro pins without access point"
route-03,452a30a + macros on M4 tracks,drt,,,,0,1885,,,"1885 violations left after 5 rounds, at the R0 register file pin columns"
route-03,452a30a + pin columns between M5 tracks,drt,8.6,0,10.1,0,43,21614,,"7 M4 spacings between back-to-back macros, 36 Rect Only on M5"
route-03,452a30a + macro gaps and cut landings,drt,,,,0,0,,,"no uncounted markers left"
route-04,452a30a + power grid rework,pdn,,,,,,,,"estimated drop 2.70/2.62 % before, 1.75/1.61 % after; 110 failed macro vias before, 0 after"
route-05,452a30a + trunk layers,drt,,,,0,0,,,"clock trunk wires below M6: 31 before, 5 after"
route-06,452a30a + gates on branch nets,grt,14.3,0,10.1,0,,,,"insertion 325-391 ps at global route"
route-06,452a30a + macros balanced as branches,cts,12.9,0,10.0,,,21443,79786,"insertion 267.3-296.1 ps, skew 28.8 ps"
route-07,452a30a + trunk repair,cts,13.2,0,10.0,,,21442,79783,"insertion 267.3-296.1 ps, skew 28.8 ps, 3252 hold buffers"
route-07,452a30a + trunk repair,grt,11.5,0,10.0,0,,21659,81414,"insertion 267.6-301.3 ps, skew 33.7 ps, 1631 more hold buffers"
route-07,452a30a + trunk repair,drt,16.5,0,9.2,0,0,21659,81414,"extracted; func and shift met; rules report 0/0/0; 2 unconstrained endpoints"
route-08,452a30a + hold margin 15 ps,cts,13.2,0,15.0,,,21512,80659,"insertion 267.3-296.1 ps, skew 28.8 ps, 4128 hold buffers"
route-08,452a30a + hold margin 15 ps,grt,13.6,0,15.0,0,,21708,82274,"insertion 267.8-301.0 ps, skew 33.2 ps, 1621 more hold buffers"
route-08,452a30a + hold margin 15 ps,drt,14.0,0,9.7,0,0,21708,82274,"extracted; shift hold 2.7 ps (FF); sign-off hold 5.0 ps func, 4.2 ps shift; rules 0/0/0"
route-09,452a30a + reset hold in the flow constraints,cts,13.0,0,15.0,,,21595,81365,"insertion 275.4-300.2 ps, skew 24.8 ps, 4614 hold buffers, 156 delay cells"
route-09,452a30a + reset hold in the flow constraints,grt,11.1,0,15.0,0,,21759,83052,"insertion 277.9-302.5 ps, skew 24.6 ps, 1684 more hold buffers"
route-09,452a30a + reset hold in the flow constraints,drt,12.8,0,11.3,0,0,21759,83052,"extracted: insertion 247.9-275.0 ps, skew 27.1 ps; shift hold 11.3 ps; rules 0/0/0; SLVT 10.64 %; sign-off IR 1.27/1.29 %"
signoff-02,21a762d + outline as frozen,signoff,41.6,0,13.4,0,0,21563,83164,"whole sign-off: 27 checks passed, crossings failed on a shift-mode entry only; IR 1.29%; rules report 0/0/0; SLVT 16.1%"
signoff-03,8936e73 clean rebuild,signoff,41.6,0,13.4,0,0,21563,83164,"make signoff from an empty build: SIGNOFF PASS, 29 checks; own checks pass"
route-10,828d24b,cts,14.5,0,5.1,,,21125,75670,"hold classes and fixes; 10 hold buffers at placement, 532 after the tree for 507 ends; before repair 19 scan links across branches and 13 macro inputs under 0 ps"
route-10,828d24b,grt,14.5,0,5.3,0,,21159,75760,"90 more hold buffers for 83 ends; 152 gcell edges over the adjusted capacity, all with free tracks; insertion 261.9-303.2 ps, skew 41.3 ps with macros"
route-10,828d24b,drt,26.2,0,6.4,0,0,,,"routed hold repair: 242 ends under 8 ps, 252 buffers, worst -7.2 before and +6.4 ps after; routed checks pass in all modes; rules 0/0/0"
route-11,828d24b,pdn,,,,,,,,"macro supply pin shapes without a via: 40 on 16 register files before, 0 after"
signoff-04,828d24b clean rebuild,signoff,33.0,0,5.8,0,0,,67345,"make signoff from a fresh clone: SIGNOFF PASS, 28 checks; own checks and model check pass; 884 hold buffers against 6,144; IR 1.27%"
signoff-05,62209e1 clean rebuild,signoff,33.0,0,5.8,0,0,,67345,"make signoff on a replaced machine from an empty build folder: SIGNOFF PASS, 29 checks, record 20 of 20 equal; own checks and model check pass"
release-1.0,62209e1 build,signoff --release,33.0,0,5.8,0,0,,67345,"release run on the build of signoff-05: SIGNOFF PASS, 29 checks, no check left unrun"
signoff-06,v1.0 (77c46d1) fresh clone,signoff,33.0,0,5.8,0,0,,67345,"make signoff from a fresh clone of the release tag, empty build: SIGNOFF PASS, 29 checks, record 20 of 20 equal; own checks pass"
power-01,77c46d1 rebuilt,signoff --only power ir,,,,,,,,"release 1.0 on the workload: 304.48 mW, 180.84 mW of it in 48 memory clock pins; the flow's own report reads the instances within 0.3%"
power-02,f3fd621 + ICGx1 gates on the tree builder's taps,cts,,,,,,,,"ICGx1 drove the macro pins in 186 ps (slew 286 ps); tree balanced to 421.1 ps with 169 delay cells"
power-02,f3fd621 + ICGx4 LVT gates fed from tap outputs,cts,13.7,0,5.1,,,,,"macros 20 to 60 ps after the latest register branch; 44 delay cells"
power-02,b55841c ICGx4 SLVT gates on branch nets,drt,5.3,0,5.8,0,0,,,"62 delay cells, balanced to 286.9 ps; routed checks pass"
power-02,b55841c,signoff,18.1,0,3.3,0,0,10943,,"27 checks passed; crossings failed: the reset bypass AO22 remapped by repair (1,799 crossings); power 138.76 mW"
power-02,b55841c + setup repaired to 35 ps,drt,,,,0,15,,,"15 router markers at alignment buffer pins; extraction refused (RCX-0577); the marked nets routed again in the hold repair stage: 0"
power-02,3cfc5b6,signoff,57.5,0,4.6,0,0,11035,,"28 checks passed, record failed only on the changed figures; power 140.99 mW; hold 4.6 ps under release 1.0's 5.8"
power-02,cfe6e88 hold kept to 10 ps in rounds,signoff,57.5,0,8.0,0,0,11046,69698,"second round of 3 buffers; power 141.01 mW; skew with macros 43.6 ps"
power-02,c4866ce macro trim at global route,signoff,57.1,0,7.7,0,0,11048,69726,"28 checks passed, record failed only on the changed figures; skew with macros 33.5 ps, insertion 270.8 ps; 1,079 hold buffers; 64 delay cells"
signoff-07,c4866ce new clone,signoff,57.1,0,7.7,0,0,11048,69726,"make signoff from an empty build with --record: SIGNOFF PASS, 28 checks; power 141.01 mW; own checks and model check pass; SLVT 19.04%"
release-1.1,c4866ce build,signoff --release,57.1,0,7.7,0,0,11048,69726,"release run on the build of signoff-07: SIGNOFF PASS, 29 checks, record 20 of 20 equal, no check left unrun"
ci-01,399c89d new clone,.ci/run,,,,,,,,"CI entry point with an empty HOME: exit 0 after 724 s; model tests, unit benches, self-test, sign-off lock/design/bench/coverage/mutants, flow through routing, floorplan check, early run and equivalence pass"
eco-01,ca79d12 + ECO stage freeing fill within 2 um,eco,,,,,,,,"netlist change: 72 cells in, 23 out, 141 nets; fill cells other than FILLER held as logic; 17 new cells without a legal site (DPL-0036)"
eco-01,e95bb4d,eco,50.0,0,10.1,0,0,11051,69775,"flow's extraction; 95 fill cells freed, 195 placed; no repair round; chains equal to the release's"
eco-01,e95bb4d,signoff --only logic layout timing decks,57.3,0,7.6,0,0,11051,69775,"22 checks passed; frozen: 72 added, 23 removed (excepted), 0 moved, 156 nets rerouted; power 141.01 mW"
signoff-08,f00fe2e new clone,signoff,57.3,0,7.6,0,0,11051,69775,"make signoff from an empty build with --record: SIGNOFF PASS for release 1.1 (27 checks) and the ECO (29 checks, 6 faults caught, goals 15 of 15); 44 min 46 s"
release-1.2,f00fe2e build,signoff --release,57.3,0,7.6,0,0,11051,69775,"ECO configuration's release run on the build of signoff-08: SIGNOFF PASS, 31 checks, lock passed, record 20 of 20 equal, 6 faults caught"
ci-02,d0578a5 new clone,.ci/run,,,,,,,,"CI entry point with an empty HOME: exit 0 after 784 s; both configurations' lock/design/bench/coverage/mutants, register file bench, flow through routing, ECO stage and its routed checks, both equivalence checks pass; the attempt at a626607 failed at the ECO's equivalence target"
timing-01,9f7ca6f,place gp,-49.3,,,,,,,"release 1.2's RTL at 625 ps before the placer's repair: 5 classes fail (COUNTERS counters, ring slots, interpolator, pass counter, history compare)"
timing-01,9f7ca6f,place,12.5,0,-7.2,,,,,"ideal clocks after repair; SLVT 12.4%"
timing-01,9f7ca6f,grt,36.1,0,-10.9,129,,,77946,"release's flow unchanged; classes within 6 ps of one another; SLVT 15.7%"
route-12,9f7ca6f,signoff --only slack clocks electrical,0.2,0,6.6,0,0,,70082,"setup bound by peer link inputs; hold repair took the port window (766 buffers, 554 on inputs); 1,468 hold buffers; SLVT 15.22%, insertion 267.6 ps, skew 22.7 ps with macros"
route-12,9f7ca6f + 8 ps of setup kept in hold repair,signoff --only slack clocks electrical,1.9,0,3.9,0,0,,70082,"worst end ready_pin from peer_tx_ready, register 124 um from its pin"
signoff-09,c61326b new clone,signoff,1.9,0,3.9,0,0,11014,70082,"make signoff from an empty build with --record: SIGNOFF PASS, 29 checks, 15 faults caught; power 151.15 mW; 25 min 12 s; own checks and model check pass"
release-2.0,c61326b build,signoff --release,1.9,0,3.9,0,0,11014,70082,"release run on the build of signoff-09 with the record committed: SIGNOFF PASS, 30 checks, record 20 of 20 equal, 15 faults caught"
ci-03,e166f3d new clone,.ci/run,,,,,,,,"CI entry point with an empty HOME and no other variable but PATH: exit 0 after 657 s; model tests, 11 unit benches, self-test 21 of 21, sign-off lock/design/bench/coverage/mutants, flow through routing with routed checks, floorplan check, early run and equivalence pass"
route-13,scripts of 1227381 before its fixes (12 loads a tie),signoff --only slack clocks electrical,,0,-2.9,102,0,11118,,"hold missed on 50 peer link inputs with 24 to 29 ps of window; in_update register 21 um from its pin; 82 spare clusters, 1,722 cells"
route-13,af0e550 second layout,signoff --only slack clocks electrical sdc,8.8,0,6.7,99,0,11104,,"port step resized 65 delay cells and inserted 4, then changed 4 more; in_update register put back from 29.9 to 3.1 um; 1,804 spare cells; utilization after global placement 56.0% without spares, 56.4% with"
eco-03,54f355c on the second layout,make eco (no patch),8.2,0,7.4,,0,,,"flow's extraction; 0 cells and 0 nets changed, DEF and netlist byte-identical to the block's, spares kept"
signoff-10,54f355c new clone,signoff,8.8,0,6.7,0,0,11253,72072,"make signoff from an empty build with --record: SIGNOFF PASS, 29 checks, 15 faults caught; power 152.73 mW; drop 0.59% VDD; 34 min 3 s; own checks, model check (3.97 ps) and views' read-back pass; port window check passes on the same layout (6.6 ps setup, 5.7 ps hold at worst)"
release-2.1,54f355c build with f6a8519,signoff --release,8.8,0,6.7,0,0,11253,72072,"release run on the build of signoff-10 with the record committed: SIGNOFF PASS, 30 checks, record 20 of 20 equal, 15 faults caught; 18 min 49 s"
ci-04,516bd37 new clone,.ci/run,9.0,0,8.3,,0,,,"CI entry point with an empty HOME and no other variable but PATH: ran to its last step with no error in 1,010 s; model tests, 11 unit benches, self-test 21 of 21, sign-off lock/design/bench/coverage/mutants, flow through routing with routed checks, floorplan check and its selftest (11 of 11), early run and equivalence pass"
eco-04,4e2cc89 working build,make eco-metal,8.7,0,6.7,,0,11253,72072,"metal-only ECO on release 2.1's routed block: 11 spares used and one inverter rewired, 30 nets routed on M1 to M4 with all others held (0 router violations, 0 wiring faults); 0 cells added, removed, resized or moved, 0 changes on M5 up; equivalence check in two steps, both equal"
signoff-11,4e2cc89 new clone,signoff,8.7,0,6.7,0,0,11253,72072,"make signoff from an empty build with --record: SIGNOFF PASS for release 2.1 (29 checks) and the ECO (30 checks, 22 faults, frozen 27 of 27); power 152.73 mW; drop 0.59% VDD; 58 min 54 s; own checks, model check (3.97 ps) and port windows (0 under 5 ps) pass on the ECO"
release-2.2,4e2cc89 build with 1c98d07,signoff --release,8.7,0,6.7,0,0,11253,72072,"release run of the ECO configuration on the build of signoff-11 with the record committed: SIGNOFF PASS, 31 checks, record 20 of 20 equal, 22 faults caught; 16 min 2 s"
clock-01,9960da7 and 60f35cf rebuilt,analysis,,,,,,,,"release 2.1's late branch: tile 5 spread over 2 to 164 um and its gate 78 um from its registers; balance target 309.4 ps against 288.5; trials on release 2.2's RTL at the tree: gates at centre 293.0 ps, with ICGx4 SLVT 293.4, with SLVT buffers 275.3"
route-14,e5cf1af + flow trial,finish,12.1,0,10.0,,0,,,"first layout with the three gates: insertion 270.7 ps, skew 31.4 ps, power 150.67 mW (SLVT leaves); second: 270.6 ps, 32.2 ps, 149.67 mW"
signoff-12a,226c2af new clone,signoff,9.2,0,6.4,0,0,11398,,"SIGNOFF PASS, 148.8 mW; floorplan check failed on the spares near the counters (57 inverters of 70); 4 port ends under 10 ps"
ci-05a,226c2af new clone,.ci/run,9.6,0,7.8,,0,,,"failed at the floorplan check (spares near the counters) after 1,450 s"
signoff-12,0f29126 new clone,signoff,18.2,0,6.8,0,0,11500,74930,"make signoff with --record: SIGNOFF PASS, 29 checks, 28 faults; power 149.27 mW (goal 149.5); insertion 273.0 ps, skew 27.8 ps; 42 min 57 s; port windows 10 ends under 10 ps (worst hold +7.3 ps), listed in tb/pending"
ci-05,95c6efd new clone,.ci/run,8.4,0,10.1,,0,,,"CI entry point with an empty HOME: passed in 1,085 s"
release-2.3,0f29126 build with b4c77e9,signoff --release,18.2,0,6.8,0,0,11500,74930,"release run on the build of signoff-12 with the record committed: SIGNOFF PASS, 30 checks, record 20 of 20 equal, 28 faults caught; 22 min 21 s"
signoff-12r,a201cae new clone (release 2.3 rebuilt),signoff,18.2,0,6.8,0,0,11500,74898,"make signoff: SIGNOFF PASS, 29 checks; figures equal to release 2.3 (149.27 mW); port windows 10 ends under 10 ps; worst internal setup +26.6 ps (flow), +32.0 ps (sign-off)"
route-15a,release 2.4 RTL + corrected port step and RVT leaves (trial),route,,,,,,,,"routed stage again on one block: 130 port ends left short of 12 ps by the step, worst 5.6 ps"
route-15b,+ SLVT input port registers (trial),route,,,,,,,,"first pass: 57 ends short, worst 3.2 ps; stopped"
route-15c,+ finer delay steps (trial),signoff --only parasitics,10.1,,10.1,,,,,"flow WNS and hold after the routed stage; 0 of 571 port ends under 10 ps on sign-off's parasitics; port registers within 9.2 ps of the mean; internal setup +43.0 ps (flow), +47.9 ps (sign-off)"
signoff-13a,e8166bd new clone,signoff,9.9,0,7.1,0,0,,72728,"SIGNOFF FAIL on electrical: 14 hold buffers on shared bin-table write data over the slew limit (0.44 ns against 0.32); 148.23 mW; port windows 0 under 10 ps (by hand)"
signoff-13,f71ddd6 new clone,signoff,10.6,0,7.1,0,0,11401,72734,"make signoff with --record: SIGNOFF PASS, 28 checks (lock not beside the clone), 29 faults; power 148.23 mW (goal 149.27); insertion 264.6 ps, skew 27.8 ps; port windows 0 of 571 under 10 ps; 45 min 16 s"
release-2.4,f71ddd6 build with e5eb946,signoff --release,10.6,0,7.1,0,0,11401,72734,"release run on the build of signoff-13 with the record committed and the lock beside it: SIGNOFF PASS, 30 checks, record 20 of 20 equal, 29 faults caught; 18 min 17 s"
ci-06a,7f6dfa4 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, alone: failed at the floorplan check after 970 s, 33 NAND2 spares within 40 um of the counters against 44"
signoff-13c,2294cf3 new clone,signoff,,,,,,,,"stopped at placement: the floorplan check found one bin's cluster in the next bin with six NAND2 a cluster"
ci-06,b3d65b7 new clone,.ci/run,0.7,0,7.1,,0,,,"CI entry point with an empty HOME: passed in 2,337 s beside a whole make signoff of the same commit; routed func setup +0.7 ps at a peer link input on the flow's extraction"
signoff-13d,b3d65b7 new clone,signoff,2.3,0,6.2,0,0,,,"make signoff: SIGNOFF PASS, 29 checks; power 146.25 mW; port windows FAIL, 17 peer link ends under 10 ps (worst +2.7 ps setup); 61 min 50 s beside CI"
route-15d,b3d65b7 block + port step repeated up to four passes (trial),route,,,,,,,,"after the second pass 65 of 67 examined peer link ends still short of 12 ps, windows 14 to 17 ps on the worst; stopped in the third pass, not committed"
release-2.4,b3d65b7 build with ed64ad6,signoff --release,2.3,0,6.2,0,0,11302,73188,"release run with the record committed and the lock beside it: SIGNOFF PASS, 30 checks, record 20 of 20, 29 faults caught; 20 min 12 s; port ends in tb/pending"
route-15e,b3d65b7 block + port step by flavor (trial),route,14.4,0,12.3,,,,,"routed stage run again from the filled database with candidates with and without the SLVT flavor change, a trial each: sign-off parasitics 0 of 571 port ends under 10 ps, worst setup peer_rx_valid, worst hold reg_addr[13]; not committed in this form"
route-15f,b3d65b7 block + fd1bc38 port step (trial),route,13.9,0,12.3,,,,,"one trial a port, 7 threads: 146, 32 and 4 ports changed in its passes; sign-off parasitics 0 of 571 port ends under 10 ps; stage 3 min 44 s"
signoff-13e,ff7c885 new clone,signoff,13.5,0,6.2,0,0,11304,73223,"make signoff with --record and the lock beside it: SIGNOFF PASS, 29 checks; port windows 0 of 571 under 10 ps (worst setup +13.9 ps, hold +12.3 ps); power 146.22 mW; SLVT 8.73%; 37 min 55 s"
ci-06b,93e1b79 new clone,.ci/run,12.9,0,7.1,,0,,,"CI entry point with an empty HOME, alone: passed in 1,096 s (18 min 16 s); routed func setup +12.9 ps, hold +7.1 ps on the flow's extraction"
release-2.4b,ff7c885 build with 035d541,signoff --release,13.5,0,6.2,0,0,11304,73223,"release run with the record committed and the lock beside it: SIGNOFF PASS, 30 checks, record 20 of 20, 29 faults caught; 22 min 46 s; tb/pending empty"
ci-06c,ca9745b new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, alone, after two scripts moved to tools/: passed in 995 s (16 min 35 s)"
floorplan-01,ad040f6 new clone (A1 compact outline),grt,,,,0,,,,"203.904 x 171.180 um, density 0.70: 266 gcell edges past the adjusted capacity, all with free tracks; bands 67.3/52.9/69.6%, core 64.0%; arrangements A0, A2 and B dropped (runs/floorplan-01)"
route-16,ad040f6 new clone,route,13.4,0,10.1,,0,11346,,"port rounds 128/16, 17/0, 13/0 with a check after each; skew 28.2 to 23.0 ps before the rounds, 28.8 to 26.4 ps after; setup flavor 3 ends, 19 cells; flow's worst setup and hold after the stage"
signoff-14,ad040f6 new clone,signoff,19.5,0,5.7,0,0,11346,,"make signoff with --record: SIGNOFF FAIL, 28 passed, goals failed (power 147.73 mW, cell area 11,346 um2); port windows 0 of 571 under 10 ps; 24 min 17 s; record not committed"
power-05,ad040f6 block + drive and flavor given back (trial),route,8.5,0,10.1,,0,11227.5,,"113.5 um2 given back after global routing, 5,970 cells LVT to RVT on the routed block: 147.14 mW, internal end +38.9 ps (flow); not committed"
ci-07,57119c2 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, alone: passed in 742 s (12 min 22 s); floorplan utilization reported as pending"
ring-01,6bb3f61 to a535d54 unit benches,bench,,,,,,,,"ring bench before the change: 6/10/10 and 9/9/10/9/7 windows without a set, 259 cycles header to last word; catching up on held frames alone: 3 and 4 windows; with the refused-header form the top-level frames and ring3 runs failed; catching up and switch: at most 1 window per chip, 4,765 and 9,319 cycles"
signoff-15,e322611 new clone,signoff,14.3,0,7.5,0,0,11397,,"make signoff with --record: SIGNOFF OPEN, 28 passed, goals open (146.87 mW, 11,397 um2); port windows 0 of 571; internal end +36.9 ps flow (window_scale into the bin writer); 38 min 31 s; superseded"
signoff-15,1ef1e82 new clone,signoff,14.1,0,5.9,0,0,11397,,"make signoff with --record: SIGNOFF OPEN, 28 passed, goals open (146.87 mW, 11,397 um2); port windows 0 of 571; internal +45.8 ps flow, +45.9 ps sign-off; views and model check written; 38 min 47 s; record not committed"
ci-08,1ef1e82 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, alone: passed in 932 s (15 min 32 s); ring bench 3 s; floorplan utilization reported as pending"
ring-02,c48e8f6 to e8c08b7 models and unit benches,bench,,,,,,,,"timed model: the own slot's release alone left chips half the range apart chasing each other (tie only fails); with far frames by chip number any start times pass at 6 windows per chip, starts within 64 steps at 64 numbers at 4; slot table bench fails on the RTL before (own slot not freed once forwarded) and on three rule faults, passes seeds 1-3; top-level bench logs unchanged"
signoff-16,ee24b50 new clone,signoff,13.3,0,6.4,0,0,11474,,"make signoff with --record: SIGNOFF OPEN, 28 passed, goals open (148.27 mW, 11,474 um2); port windows 0 of 571; internal +45.2 ps flow, +49.4 ps sign-off; 65,368 synthesized cells; views and model check written; 36 min 56 s beside model runs; record not committed"
ci-09,99ef014 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, beside a read-only review on three other cores: passed in 933 s (15 min 33 s); slot table bench 0.9 s; floorplan utilization reported as pending"
ci-09,7a6d3f4 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME, alone, after the exact take check: passed in 928 s (15 min 28 s); floorplan utilization reported as pending"
power-05,ee24b50 + synthesis at high effort without constant and equal registers (A),route,14.7,0,8.1,,,11228,,"148.44 mW on sign-off's power check; 62,768 synthesized cells; global routing sized up 2,578 cells, 1,219 more combinational cells in SLVT; internal +44.1 ps flow"
power-05,A + routed LVT to RVT step (B),route,14.2,0,6.5,,,11227,,"148.17 mW; 6,593 cells to RVT; internal +45.5 ps flow; recovery after global routing's repair with its 35 ps margin changed no cell"
power-05,B + synthesis weighing power on drawn activity (C),route,14.3,0,10.1,,,11221,,"148.97 mW; clock tree +0.53 mW and logic +0.32 mW against B; not kept"
power-05,B + clock gates inferred for 16-bit enable words (D),route,10.2,0,6.9,,,11201,,"145.40 mW; 25 gates on the H-tree's first level; insertion 322.7 ps, skew 40.4 ps; 4 port ends short after the port step; not kept"
power-05,D without the peer link output registers (E),route,9.0,0,10.0,,,11284,,"147.72 mW; insertion 299.5 ps, skew 27.4 ps; not kept"
power-05,E with gates under 100 registers on the nearest branch (F),route,18.3,0,10.0,,,11267,,"insertion 270.1 ps, skew 30.5 ps over the 30 ps target; power not read; not kept"
power-05,B + tree builder's buffers up to BUFx12f (G),route,9.6,0,9.6,,,11164,,"145.52 mW; clock tree 11.45 mW against 14.33; insertion 273.2 ps, skew 27.7 ps; internal +45.4 ps flow; kept"
power-05,B + tree builder's buffers up to BUFx8 (H),route,13.9,0,10.0,,,11161,,"insertion 269.2 ps, skew 28.3 ps; power not read"
power-05,d3b4a38 placement + buffers up to BUFx16f,route,12.9,0,10.1,,,11173,,"146.87 mW; skew 25.1 ps flow; not kept"
signoff-17,d3b4a38 new clone; sign-off run again at 1868225,signoff,14.4,0,7.2,0,0,11164,,"make signoff with --record: SIGNOFF PASS, 29 passed (the first run at d3b4a38 failed goals only on the two pending rows, then removed); 145.52 mW, 11,164 um2; port windows 0 of 571; internal +45.4 ps flow, +45.0 ps sign-off; insertion 273.2 ps, skew 27.7 ps; 62,768 synthesized cells; 32 min 44 s and 31 min 58 s"
ci-10,1868225 new clone,.ci/run,,,,,0,,,"CI entry point with an empty HOME: passed in 1,197 s (19 min 57 s), its first 7 minutes beside report runs of the signed-off block on cores 12-14; floorplan utilization reported as pending"
