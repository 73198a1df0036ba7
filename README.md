# K-best MIMO detector subsystem

The subsystem detects four spatial layers of 64-QAM on every data subcarrier of one 100 MHz carrier. A sorted-QR unit at the top turns each subcarrier's 4x4 channel estimate into Q^H, R and a column order, and writes them into the one of eight detector engines that owns the subcarrier. Each engine forms Q^H·y, runs a breadth-first K-best search over eight real layers, and forms max-log LLRs from the survivors. It is built in ASAP7 at 1.41 GHz as two levels: the top `kbd_top` (an L-shaped outline) and the hardened engine `kbd_engine`, placed eight times in two mirrored columns around a spine. The survivor count is `kbd_pkg::K = 4`, the value that brought the engine nearest its cell estimate (runs/r01_k_sizing.rst).

![Top level after routing (run T38): the supply layers hidden, the eight engines in two columns around the spine, the QR unit east of the spine under the notch, the port stages and register file along the south edge, shaded by unit](doc/images/kbd_top_final.png)

The top's placement density of run T38 is in `doc/images/kbd_top_density.png`, and the routed engine (run 33's floorplan, as in run 38) in `doc/images/kbd_engine_final.png`: four facing SRAM pairs with their pin channels on the west, the datapath towards the spine edge. The pictures are drawn by `make picture`.

**Status: engine signed off; top not signed off (SIGNOFF OPEN on the mutant check).** Release 1.0 is the `make signoff` run from an empty build folder at commit a258ec2 (`runs/top_t38_release.rst`), which rebuilt engine run 38 and top run T38 (the same final DEFs, by checksum, as the builds that the flat timing, hand-off and pictures come from) and ran the sign-off command at each level. The engine gives SIGNOFF PASS there, and again under the release bars (`signoff run --release`, 29 checks), also with version 1.6d of the sign-off command (`runs/top_t38_whole_run.rst`, section 5). The top's sign-off did not end within that run. One whole run of the sign-off command on the same layouts, with version 1.6d at twelve cores, then gave `SIGNOFF OPEN kbd_top: 29 passed; open: mutants` (`runs/top_t38_whole_run.rst`): every group passed, DRC, LVS, routing, IR, slack 48 of 48 and the record of figures among them, except the mutant check, which stays open in `signoff/pending` as a limit of the command. It catches 25 of 30 mutants, 23 by the top's own bench against 26. Sign-off decides none of the survivors on a design this large: its proof of each mutant stops at a 20-second limit before it has read the design, and its other analysis is not tried. The project's own proofs (`make formal`) show that five of the seven survivors change nothing that the rest of the design reads, and the other two are argued unreachable. At the release bars the top gives `SIGNOFF FAIL kbd_top: 29 passed; failed: mutants` (own bench 23 of 30 against 26, `runs/top_t38_whole_run.rst`, section 6), which it cannot pass while that row is open; the engine gives SIGNOFF PASS there. Flat timing across both levels passes in func and shift at SS and FF, the project's own equivalence proof passes at both levels, and both levels' hand-off builds from a fresh clone to the same layouts. The design figures below come from the scripts of commit a258ec2, the bench and the proofs from commit b4af492, and the top's abstract with its widened openings at the channel-estimate pins from commit bcc1eeb. The RTL was frozen at commit b0272a4, with two changes since for reasons from sign-off: the reset synchronizer's test bypass (commit 0655c4e) and the LLR output stage (commit f2d57bc).

## Targets and measured results

The figures come from the runs named: the release run (engine run 38 and top run T38, `runs/top_t38_release.rst`), the top's DRC, routing, power and mutant runs on the same layout (`runs/top_t38_drc_mutants.rst`), the top's whole sign-off run on the same layout (`runs/top_t38_whole_run.rst`), engine run 38's records (`runs/top_closure_t35_t37.rst`), and the mutant runs of `runs/mutant_survivors.rst`. The SRAM views are typical-only, so every timing, power and IR figure that includes an SRAM is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight engines | 117.0 M vectors/s | 117.54 M vectors/s (14.69 per engine, one vector every 96 cycles) | top testbench `+test=workload`; engine bench workload in the release run | met |
| One slot, estimates then vectors | 705,000 cycles | 603,736 cycles | whole-slot simulation (tests/slot) | met |
| Latency rx port to engine, engine to llr port | 5 cycles | 4 cycles each | top unit testbench | met |
| Testbench and gate-level runs | pass | engine bench 9 of 9 and gatesim 12 of 12 items; top bench 16 of 16 and gatesim 24 of 24 items | release run | met |
| Coverage, lines and branches | 90% | engine 100% and 99.6%; top 3 of 3 items | release run | met |
| Mutants (general draw), own bench as at a release | 85% | engine 27 of 30 (90%) by its own bench; top 23 of 30 by its own bench, 25 of 30 with the clock-gate bench; five top survivors proved unobservable by `make formal` | release run; top T38 mutant run (`runs/top_t38_drc_mutants.rst`) | engine met, top open (`tool:` row) |
| Engine cells (planned 34,000, limit 68,000) | 68,000 | 34,496 | release run | met |
| Top's own cells (planned 32,000, limit 64,000) | 64,000 | 52,377 synthesized (run T37's netlist, which T38 keeps) | release run | within limit, over the estimate (the QR unit holds about 38,000) |
| Engine setup and hold, routed, every corner and mode | 0 ps | setup +9.0 ps, hold +3.4 ps | release run | met |
| Top setup and hold, routed, every corner and mode | 0 ps | sign-off: setup +10.2 ps, hold +13.7 ps, slack group 48 of 48 items; the flow's final stage +6.6 ps setup and +6.3 ps hold | release run; top T38 record run (`runs/top_t38_drc_mutants.rst`, section 7) | met |
| Slew, capacitance, clock slew | 320 ps; clock 60 ps at TT | engine 13 of 13 electrical items, clock slew 47.1 ps; top 13 of 13 electrical and 16 of 16 clock items | release run | met |
| Static IR drop, engine, fed at the top's ties | 0.5% | 0.39% VDD, 0.38% VSS | release run | met |
| Static IR drop, top, fed at the bumps | 1.5% at the top, 2.0% with the engine's | 0.88% (6.14 mV VDD, 6.18 mV VSS) at the engines' supply nodes; with the engine's 0.39%, every engine at most 1.273% (`u_eng_4`) | release run, `scripts/engine_row_drop.py` | met |
| Flat timing across both levels | 0 ps in func and shift at SS and FF | func SS setup +6.6 ps, hold +25.2 ps; func FF +125.3 and +9.4 ps; shift passes at both corners; every engine edge meets in all eight places (setup at least 30.1 ps at SS, hold at least 33.4 ps at FF) | `make flat` on T38 with engine run 38 | met |
| Clock arrival between the levels | within 30 ps of the mean | engines 15.7 to 27.4 ps ahead at SS, 8.8 ps ahead to 5.3 ps behind at FF (T37's tree, which T38 keeps) | flat clock report | met |
| Engine view's minimum period at the top | 709 ps | sign-off's minimum-period items pass on every engine pin; the top's own slow view gives `clk` 702.4 ps | release run, `make handoff` | met |
| Power at the workload | estimate | engine 42.36 mW; top 358.8 mW with each engine at 42.36 mW | release run; top T38 power run (`runs/top_t38_drc_mutants.rst`) | reported |
| Router violations, DRC and LVS, both levels | 0 | engine 0, DRC and LVS pass; top: router 0, sign-off's routing check 6 of 6, DRC 0 markers outside the stock rules on 969 windows, LVS passes | release run; top T38 DRC and routing runs (`runs/top_t38_drc_mutants.rst`), again in the top's whole run (`runs/top_t38_whole_run.rst`) | met |
| Excepted endpoints at the top | each with a written reason | 446 in func and 298 in shift (19,666 on T31) | `make exceptions` on T37 | accounted |
| Utilization over the L | 62% | top placement check passes; engine 59.3% placed over its core | scripts/check_top_floorplan.py, scripts/check_engine_floorplan.py | met |
| Scan shift through every chain | all chains | 8 engine chains and 40 top chains pass | scripts/scan_shift.py in the release run | met |
| SLVT share | at most 35% | engine 6.5%, top 11.1% | scripts/check_vt_share.py | met |
| Equivalence of the routed netlists | proved | engine proved by `make equiv`; top proved through its placed netlist (placed against RTL 36 s, routed against placed 12 s); sign-off's equivalence item passes at both levels | `make equiv` on T38, release run | met |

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels and the proofs of the top's mutant survivors (`make formal`, about 2.5 minutes), takes the engine through routing and its repair stage to its views and GDS and the top through routing, its repair stage, its views and GDS with the engine merged, proves both routed netlists against the RTL (the top's through its placed netlist), times the assembled design flat in both modes at SS and FF, runs the early sign-off, the floorplan checks, the notch check of the routed top, the chip-level route to the channel-estimate pins on the top's abstract, the scan shift simulation and the four-state reset check on each level, and fails on negative slack or router violations that `signoff/pending` does not list. Single stages run as `make synth|floorplan|pdn|place|cts|route|eco|final|views|gds LEVEL=kbd_engine|kbd_top`; a stage reruns only when the content of its inputs or its command changes, and the command holds `THREADS`. `make handoff LEVEL=kbd_engine|kbd_top RUN=NAME` collects a level's GDS, abstract, timing views by corner, netlist, SPEF by corner and SDC by mode with a manifest, the top's set with the flat-timed netlist of both levels (see `doc/integration.rst`), `make budgets` writes the engine's budgets, pin order and flat slack by port group into `doc/engine_budgets.rst`, `make notch LEVEL=kbd_top` measures the notch keep-out, `make notch-route` routes the channel-estimate bus from a stand-in block in the notch to the top's abstract and `make notch-route-picture` draws it, `make equiv` proves a level's routed netlist, `make flat` times the top flat, `make picture` draws a level's layout picture, and `make signoff` takes both levels from RTL to GDS and views, runs the sign-off command at each and then the project's own checks (floorplan and SLVT share, flow results, scan shift, four-state reset, the route to the channel-estimate pins, the drop at each engine, flat timing), and writes each step's result to `build/signoff.txt`; `SIGNOFF_RECORD=kbd_top` lets a level's run write its figures to `runs/signoff.csv` in place of comparing them. `scripts/engine_row_drop.py` reads the top's IR analysis and reports the drop at each engine.

## What is closed and what is open

Closed: the specification and interface specification, the reference model, the whole RTL at full size with K set, frozen with the outlines derived from it (`doc/floorplan.rst`, section 1), the testbench at both levels with the workload's throughput, the QR unit's matrix rate and coverage, the whole-slot budget, the engine's whole sign-off and its release bars (engine run 38, release run), the top's grid and its drop at the engines, the M9 strap width (the top's DRC of T38), the tree balance between the levels and the LLR output stage, every sign-off group of the top but its mutant check, in one whole run of the sign-off command (top run T38, `runs/top_t38_whole_run.rst`, SIGNOFF OPEN on the mutant row alone), flat timing across both levels in every mode and corner, the equivalence of the routed netlists by the project's own proof and by sign-off's, the exceptions' accounting, the hand-off views of both levels, built from a fresh clone and read into a new timing session, the abstract's way in to the channel-estimate pins, routed at the chip level from a stand-in block in the notch with no violation, the engine budgets table, the notch keep-out as built, and the review findings (`doc/design_review.rst`).

Open: the top's mutant check (`signoff/pending`, a `tool:` row; 23 of 30 by the own bench against 26, five survivors proved unobservable by the project's own proofs and two argued; sign-off cannot decide a survivor of the top), `make signoff` in one piece with the top's sign-off ended in it (the whole run of the top ran on the layouts that the release's `make signoff` rebuilt, not inside it), the top at the release bars (SIGNOFF FAIL on the mutant item alone, every other group passing). A chip-level route to the channel-estimate pins was tried with a stand-in block in the notch and passes on the bus alone (`make notch-route`, *Integration Notes*, section 7), after the abstract's openings at those pins were widened; no route with the chip's other nets has been tried. The engine's port budgets stay at half the period on each side: a 60% output budget cost the engine up to 341 ps inside, and every engine edge meets flat with the budgets as they are (`runs/top_final_signoff.rst`, section 6). The release is described in `doc/release_notes.rst`.
