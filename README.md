# K-best MIMO detector subsystem

The subsystem detects four spatial layers of 64-QAM on every data subcarrier of one 100 MHz carrier. A sorted-QR unit at the top turns each subcarrier's 4x4 channel estimate into Q^H, R and a column order, and writes them into the one of eight detector engines that owns the subcarrier. Each engine forms Q^H·y, runs a breadth-first K-best search over eight real layers, and forms max-log LLRs from the survivors. It is built in ASAP7 at 1.41 GHz as two levels: the top `kbd_top` (an L-shaped outline) and the hardened engine `kbd_engine`, placed eight times in two mirrored columns around a spine. The survivor count is `kbd_pkg::K = 4`, the value that brought the engine nearest its cell estimate (runs/r01_k_sizing.rst).

![Top level after routing (run T39): the supply layers hidden, the eight engines in two columns around the spine, the QR unit east of the spine under the notch, the port stages and register file along the south edge, shaded by unit](doc/images/kbd_top_final.png)

The top's placement density of run T39 is in `doc/images/kbd_top_density.png`, and the routed engine (run 33's floorplan, as in run 38) in `doc/images/kbd_engine_final.png`: four facing SRAM pairs with their pin channels on the west, the datapath towards the spine edge. The pictures are drawn by `make picture`.

**Status: engine signed off; top not signed off (SIGNOFF OPEN on the mutant check).** The layouts are engine run 38 and top run T39, built from the RTL at commit 926b784, in which the clock crossing's receiver holds its acknowledge while it is in reset, with the flow scripts of commit 0b7e875 and the bench of commit 26433f3 (`runs/top_t39_crossing.rst`). Every stage script of T38 runs in T39, so no ECO script or patch of an earlier layout is kept outside the flow. One whole run of the sign-off command (version 1.6d) at each level on those layouts gives `SIGNOFF PASS kbd_engine: 29 passed` and `SIGNOFF OPEN kbd_top (not signed off): 28 passed; open: mutants`: every group of the top passed, DRC, LVS, routing, IR and slack 48 of 48 among them, except the mutant check, which stays open in `signoff/pending` as a limit of the command. It catches 25 of 30 mutants, 23 by the top's own bench against 26. Sign-off decides none of the survivors on a design this large: its proof of each mutant stops at a 20-second limit before it has read the design, and its other analysis is not tried. The project's own proofs (`make formal`) show that five of the seven survivors change nothing that the rest of the design reads, and the other two are argued unreachable. The release bars were last run on release 1.0 (top run T38, `runs/top_t38_whole_run.rst`, section 6), where the top gave `SIGNOFF FAIL kbd_top: 29 passed; failed: mutants` and the engine SIGNOFF PASS; they were not run again on T39. Flat timing across both levels passes in func and shift at SS and FF, the project's own equivalence proof passes at both levels, and the landing checks (`make ci`) pass from a fresh clone, rebuilding both layouts to the signed-off final DEFs. The figures below come from the commits named above and from the runs named in the table. The RTL was frozen at commit b0272a4, with three changes since, for reasons from sign-off or a fault: the reset synchronizer's test bypass (commit 0655c4e), the LLR output stage (commit f2d57bc) and the crossing's acknowledge in reset (commit 926b784). Release 1.0 (commit a258ec2, top run T38, `runs/top_t38_release.rst`) predates the last of these.

## Targets and measured results

The figures come from the runs named: the whole sign-off runs of engine run 38 and top run T39 and the project's checks on them (`runs/top_t39_crossing.rst`), engine run 38's records (`runs/top_closure_t35_t37.rst`), the whole-slot simulation, run again on the RTL of commit 926b784 (603,736 cycles, as before), the top's unit testbench for the port latencies, and the mutant runs of `runs/mutant_survivors.rst`. The SRAM views are typical-only, so every timing, power and IR figure that includes an SRAM is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight engines | 117.0 M vectors/s | 117.54 M vectors/s (14.69 per engine, one vector every 96 cycles) | top testbench `+test=workload`; engine bench workload, in the T39 sign-off runs | met |
| One slot, estimates then vectors | 705,000 cycles | 603,736 cycles | whole-slot simulation (tests/slot) | met |
| Latency rx port to engine, engine to llr port | 5 cycles | 4 cycles each | top unit testbench | met |
| Testbench and gate-level runs | pass | engine bench 9 of 9 and gatesim 12 of 12 items; top bench 16 of 16 and gatesim 24 of 24 items | T39 sign-off runs | met |
| Coverage, lines and branches | 90% | engine 100% and 99.6%; top 99.7% and 99.3% by its own bench | T39 sign-off runs | met |
| Mutants (general draw), own bench as at a release | 85% | engine 27 of 30 (90%) by its own bench; top 23 of 30 by its own bench, 25 of 30 with the clock-gate bench; five top survivors proved unobservable by `make formal` | T39 sign-off runs | engine met, top open (`tool:` row) |
| Engine cells (planned 34,000, limit 68,000) | 68,000 | 34,505 | engine sign-off run | met |
| Top's own cells (planned 32,000, limit 64,000) | 64,000 | 52,513 synthesized (run T39) | T39 sign-off run | within limit, over the estimate (the QR unit holds about 38,000) |
| Engine setup and hold, routed, every corner and mode | 0 ps | setup +9.0 ps, hold +3.4 ps | engine sign-off run | met |
| Top setup and hold, routed, every corner and mode | 0 ps | sign-off: setup +20.2 ps, hold +1.7 ps, slack group 48 of 48 items; the flow's final stage +12.5 ps setup and +1.7 ps hold | T39 sign-off run | met |
| Slew, capacitance, clock slew | 320 ps; clock 60 ps at TT | engine 13 of 13 electrical items; top 13 of 13 electrical and 16 of 16 clock items | T39 sign-off runs | met |
| Static IR drop, engine, fed at the top's ties | 0.5% | 0.39% VDD, 0.38% VSS | engine sign-off run | met |
| Static IR drop, top, fed at the bumps | 1.5% at the top, 2.0% with the engine's | 0.88% (6.14 mV VDD, 6.18 mV VSS) at the engines' supply nodes; with the engine's 0.39%, every engine at most 1.273% (`u_eng_4`) | T39 sign-off run, `scripts/engine_row_drop.py` | met |
| Flat timing across both levels | 0 ps in func and shift at SS and FF | func SS setup +4.1 ps, hold +26.4 ps; func FF +126.3 and +7.3 ps; shift passes at both corners; every engine edge meets in all eight places (setup at least 43.8 ps at SS, hold at least 31.6 ps at FF) | `make flat` on T39 with engine run 38 | met |
| Clock arrival between the levels | within 30 ps of the mean | engines 23.6 ps ahead to 14.6 ps behind the top's port registers at SS, 0.2 to 17.7 ps behind at FF | flat clock report of T39 | met |
| Engine view's minimum period at the top | 709 ps | sign-off's minimum-period items pass on every engine pin; the top's own slow view gives `clk` 685.7 ps | T39 sign-off run, `make handoff` | met |
| Power at the workload | estimate | engine 42.36 mW; top 358.7 mW with each engine at 42.36 mW | T39 sign-off runs | reported |
| Router violations, DRC and LVS, both levels | 0 | engine 0, DRC and LVS pass; top: router 0, sign-off's routing check 6 of 6 items, DRC 3 of 3 items, LVS 7 of 7 items | T39 sign-off runs | met |
| Excepted endpoints at the top | each with a written reason | 446 in func and 298 in shift (19,666 on T31) | `make exceptions` on T39 | accounted |
| Utilization over the L | 62% | top placement check passes; engine 59.3% placed over its core | scripts/check_top_floorplan.py, scripts/check_engine_floorplan.py | met |
| Scan shift through every chain | all chains | 8 engine chains and 40 top chains pass on each level's delivered netlist (`final.v`) | `scripts/scan_shift.py --stage final` on T39 and engine run 38 | met |
| SLVT share | at most 35% | engine 4.3% of 44,044 cells, top 17.0% of 72,424 cells, in each level's delivered netlist (`final.v`) | `scripts/check_vt_share.py` on T39 and engine run 38 | met |
| Equivalence of the routed netlists | proved | engine proved by `make equiv`; top proved through its placed netlist (placed against RTL 18 s, routed against placed 8 s); sign-off's equivalence item passes at both levels | `make equiv` on T39, T39 sign-off runs | met |

Open items stand in `signoff/pending`.

## Surviving mutants

Sign-off draws 30 mutants over all modules at each level, and at a release only the design's own bench counts. The engine's own bench is its port bench `tb/kbd_eng_tb.sv`, which catches 27 of 30 (90%, engine run 38) and 19 of 20 in control logic, so the engine passes at a release. The top's own bench catches 23 of 30 on the rebuilt LLR output stage, and 25 with the clock-gate bench. Sign-off would replace a survivor that its proof shows to change no output, but on the top it decides none: each mutant's proof stops at a 20-second processor limit before it has read the 1.7 GB proof netlist, and its analysis of differences that no output uses is not tried because the design is too large (`runs/top_t38_whole_run.rst`, section 4). `make formal` (`tests/formal`) stands in for it: it puts the original and a mutated copy of the smallest module that holds each argument into a miter and proves five survivors unobservable, and a broken copy of each fails. The top's bench also gained a check of the QR unit's matrix rate, which caught no survivor. The survivors are listed in the following table with what was found about each. No design was changed to remove one, and `runs/mutant_survivors.rst` and `runs/top_t38_drc_mutants.rst` give the runs.

| Level | Place | Mutant | Finding |
|---|---|---|---|
| top | `rtl/top/kbd_qr_step.sv:353` | `rho_first` stuck at 1 on the load of `rho_i` in `u_step_0` | proved: every output of `kbd_qr_step` equal in every cycle (k-induction, columns 0 to 2) |
| top | `rtl/top/kbd_status.sv:124` | overrun increment stuck at 0 | proved: the overrun field equal in every cycle (IC3), with engine models that follow the interface's credit and reset rules and core resets of at least 2 cycles |
| top | `rtl/top/kbd_qr.sv:581` | hold term of `out_valid` stuck at 0 | argued: differs only while a QR word waits at `word_ready` low, which needs an engine without QR credit; a credit comes back 13 cycles after its word and words leave 16 apart, and no word met `word_ready` low in any bench run. Not provable from the credit rule alone, which bounds no return time |
| top | `rtl/top/kbd_spine_qr.sv:84` | bit 0 of engine 5's `credit_next` stuck at 0 in the empty test | argued: holds `word_ready` low for about 13 cycles after each engine-5 word, and the next word comes 16 cycles later, so no word waits. A set opened right behind an engine-5 read (the `pressure` run) does not change this, because its first QR word reaches the engine at least 216 cycles after the read |
| top | `rtl/engine/kbd_chan_store.sv:107` (`u_eng_4`) | `op != OP_WRITE` read as `op != OP_IDLE` | proved: `beat_valid` and the macro pins equal in every cycle and `beat_data` equal under `beat_valid` (k-induction) |
| top | `rtl/top/kbd_spine_llr.sv:116` | enable of the LLR spine's row 1 clock gate stuck at 1 | proved: every output of `kbd_spine_llr` equal in every cycle (k-induction); power only, caught by the clock-gate bench |
| top | `rtl/common/kbd_clock_gate.sv:12` (`u_eng_7`) | enable of the LLR former's clock gate stuck at 1 | proved: the former's outputs equal under their valid (IC3); power only, caught by the clock-gate bench |
| engine | `rtl/engine/kbd_cand_list.sv:163` | `ram_ce` stuck at 1 | the macro also reads between accesses, and only reads that the read pipeline marks valid are used |
| engine | `rtl/engine/kbd_merge_sort.sv:248` | one compare takes an invalid entry as valid | the compare is between two lists that hold only invalid entries in layer 7 and only valid ones below it, and in layer 7 both entries rank behind the root's four children |
| engine | `rtl/common/kbd_clock_gate.sv:12` (`u_search_gate`) | test enable of the search clock gate stuck at 1 | power only, caught by the engine's clock-gate bench |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `kbd_pkg.sv`, `common/` wrappers (SRAMs, clock gate, synchronizers), `engine/`, `top/`, `macros/` (own SRAM models) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, the whole-slot simulation, scan and reset checks, and the formal proofs of mutant survivors (`tests/formal`) |
| `tb/` | the self-checking top-level testbench and the engine's port bench |
| `designs/` | design files that sign-off reads |
| `constraints/` | one SDC per level, with the `func` and `shift` modes |
| `flow/` | layout scripts per level and stage, in OpenROAD's commands |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives versions and which tool runs each step |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift, reset, flow results) |
| `doc/` | specification, interface specification, floorplan, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The machine needs the sign-off command `signoff`, the tools listed in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=4

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels and the proofs of the top's mutant survivors (`make formal`, about 2.5 minutes), takes the engine through routing and its repair stage to its views and GDS and the top through routing, its repair stage, its views and GDS with the engine merged, proves both routed netlists against the RTL (the top's through its placed netlist), times the assembled design flat in both modes at SS and FF, runs the early sign-off, the floorplan checks, the notch check of the routed top, the chip-level route to the channel-estimate pins on the top's abstract, the scan shift simulation on each level's delivered netlist and the four-state reset check on each level, and fails on negative slack or router violations that `signoff/pending` does not list. Single stages run as `make synth|floorplan|pdn|place|cts|route|eco|final|views|gds LEVEL=kbd_engine|kbd_top`; a stage reruns only when the content of its inputs or its command changes, and the command holds `THREADS`. `make handoff LEVEL=kbd_engine|kbd_top RUN=NAME` collects a level's GDS, abstract, timing views by corner, netlist, SPEF by corner and SDC by mode with a manifest, the top's set with the flat-timed netlist of both levels (see `doc/integration.rst`), `make budgets` writes the engine's budgets, pin order and flat slack by port group into `doc/engine_budgets.rst`, `make notch LEVEL=kbd_top` measures the notch keep-out, `make notch-route` routes the channel-estimate bus from a stand-in block in the notch to the top's abstract and `make notch-route-picture` draws it, `make equiv` proves a level's routed netlist, `make flat` times the top flat, `make picture` draws a level's layout picture, and `make signoff` takes both levels from RTL to GDS and views, runs the sign-off command at each and then the project's own checks (floorplan, SLVT share and scan shift on the delivered netlist `final.v`, flow results, four-state reset, the route to the channel-estimate pins, the drop at each engine, flat timing), and writes each step's result to `build/signoff.txt`; `SIGNOFF_RECORD=kbd_top` lets a level's run write its figures to `runs/signoff.csv` in place of comparing them. `scripts/engine_row_drop.py` reads the top's IR analysis and reports the drop at each engine.

## What is closed and what is open

Closed: the specification and interface specification, the reference model, the whole RTL at full size with K set, frozen with the outlines derived from it (`doc/floorplan.rst`, section 1), the clock crossing's words after a reset of the receiving side (the first word taken after the release is loaded after it, `+test=reset_min` and the crossing's unit bench), the testbench at both levels with the workload's throughput, the QR unit's matrix rate and coverage, the whole-slot budget, the engine's whole sign-off (engine run 38, SIGNOFF PASS), the top's grid and its drop at the engines, the M9 strap width, the tree balance between the levels and the LLR output stage, every sign-off group of the top but its mutant check, in one whole run of the sign-off command (top run T39, `runs/top_t39_crossing.rst`, SIGNOFF OPEN on the mutant row alone), flat timing across both levels in every mode and corner, the scan shift and the SLVT share on each level's delivered netlist, the equivalence of the routed netlists by the project's own proof and by sign-off's, the exceptions' accounting, the hand-off views of both levels, read into a new timing session, the abstract's way in to the channel-estimate pins, routed at the chip level from a stand-in block in the notch with no violation, the engine budgets table, the notch keep-out as built, and the review findings (`doc/design_review.rst`).

Open: the top's mutant check (`signoff/pending`, a `tool:` row; 23 of 30 by the own bench against 26, five survivors proved unobservable by the project's own proofs and two argued; sign-off cannot decide a survivor of the top), `make signoff` in one piece (each level's sign-off on T39 and engine run 38 was one whole run of the sign-off command, and the project's checks were run by hand with the same commands, as `runs/top_t39_crossing.rst` lists), the release bars on T39 (not run; on T38 the top gave SIGNOFF FAIL on the mutant item alone), and the hand-off session's reading of `llr_ready` into `u_llr_out.llr_sent` at -0.4 ps of hold at FF, where sign-off and the flow read +1.7 ps (*Integration Notes*, section 4). A chip-level route to the channel-estimate pins was tried with a stand-in block in the notch and passes on the bus alone (`make notch-route`, *Integration Notes*, section 7); no route with the chip's other nets has been tried. The engine's port budgets stay at half the period on each side: a 60% output budget cost the engine up to 341 ps inside, and every engine edge meets flat with the budgets as they are (`runs/top_final_signoff.rst`, section 6). The releases are described in `doc/release_notes.rst`.
