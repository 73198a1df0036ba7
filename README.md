# K-best MIMO detector subsystem

The subsystem detects four spatial layers of 64-QAM on every data subcarrier of one 100 MHz carrier. A sorted-QR unit at the top turns each subcarrier's 4x4 channel estimate into Q^H, R and a column order, and writes them into the one of eight detector engines that owns the subcarrier. Each engine forms Q^H·y, runs a breadth-first K-best search over eight real layers, and forms max-log LLRs from the survivors. It is built in ASAP7 at 1.41 GHz as two levels: the top `kbd_top` (an L-shaped outline) and the hardened engine `kbd_engine`, placed eight times in two mirrored columns around a spine. The survivor count is `kbd_pkg::K = 4`, the value that brought the engine nearest its cell estimate (runs/r01_k_sizing.rst).

![Top level after routing (run T31): eight engines in two columns around the spine, the notch at the north-east corner, the QR unit and register file south of it](doc/images/kbd_top_final.png)

The routed engine (run 33) is in `doc/images/kbd_engine_final.png`: four facing SRAM pairs with their pin channels on the west, the datapath towards the spine edge. Both pictures are drawn by `make picture`.

**Status: not signed off.** Both levels reach GDS with no router violation, and each has had a whole sign-off run. The engine's ends OPEN with 26 checks passed and one item open, the slew of three data pins; the top's ends FAIL with 24 checks passed, on its IR drop (1.95% against 1.5%) and one DRC rule (M9's maximum width at the widened straps under the bumps), with its port-path slack, mutants and the engine's open item left open. Every failing item stands in `signoff/pending` with its figure. The RTL was frozen at commit b0272a4, with one change since for a reason from sign-off (commit 0655c4e, the reset synchronizer's test bypass). The records are `runs/engine_scan_ir_slew.rst` (engine runs 24 to 33 and the engine's whole sign-off) and `runs/top_final_signoff.rst` (top runs T26 to T31, the top's whole sign-off and flat timing).

## Targets and measured results

The figures come from the runs named: engine run 33 and top run T31, built from the scripts of commit 07afd07, with the engine's whole sign-off in `runs/signoff.csv`. The SRAM views are typical-only, so every timing figure that includes an SRAM path is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight engines | 117.0 M vectors/s | 117.54 M vectors/s | testbench `+test=workload`, sign-off bench | met |
| One slot, estimates then vectors | 705,000 cycles | 603,736 cycles | whole-slot simulation (tests/slot) | met |
| Latency rx port to engine, engine to llr port | 5 cycles | 4 cycles each | top unit testbench | met |
| Testbench and gate-level runs at both levels | pass | bench 15 of 15 (engine) and 16 of 16 (top) items; gatesim 24 of 24 at each level | whole sign-off runs | met |
| Coverage, lines and branches | 90% | engine 100% and 99.19%, top 99.74% and 99.30% | whole sign-off runs | met |
| Mutants (general draw) | 85% | engine 27 of 30 (90%), top 24 of 30 (80%); control draws pass | whole sign-off runs (runs/mutant_survivors.rst) | engine met, top open |
| Engine cells (planned 34,000, limit 68,000) | 68,000 | 34,496 | engine sign-off size | met |
| Top's own cells (planned 32,000, limit 64,000) | 64,000 | 52,697 | synthesis, run T31 | within limit, 65% over the estimate (the QR unit holds 38,000) |
| Engine setup and hold, routed, every corner and mode | 0 ps | setup +14.5 ps, hold +10.3 ps | engine run 33 sign-off | met |
| Engine slew | 320 ps | 3 data pins over, up to 340 ps | engine run 33 sign-off | open |
| Engine clock-pin slew and port skew | 60 ps at TT; 35 ps | 38.9 ps; 14.3 ps | engine run 33 sign-off | met |
| Static IR drop, engine, fed at the top's ties | 0.5% | 0.453% VDD, 0.461% VSS | engine run 33 sign-off | met |
| Router violations, both levels | 0 | 0 and 0 | engine run 33, top run T31 | met |
| Top setup at SS after placement | -35 ps | +26.4 ps, hold +25.7 ps | top run T31 | met |
| Top setup and hold, routed, every corner and mode | 0 ps | setup -36.7 ps (2 ends, `llr_ready` into a clock-gate enable), hold -4.2 ps (3 ends, `llr_ready`); every other check passes | top run T31 sign-off | open |
| Top clock checks (tree, slew, port skew) | pass | pass | top run T31 sign-off | met |
| Static IR drop, top, fed at the bumps | 1.5% | 1.95% VDD, 1.85% VSS, at the engines' supply nodes; with the engine's own 0.461% every engine is over the 2.0% of both shares (scripts/engine_row_drop.py) | top run T31 sign-off | open |
| Flat timing across both levels, func | 0 ps | setup -79.9 ps and hold -65.8 ps at SS, on the LLR port paths alone; every engine edge met at SS and FF (setup +14.8 ps, hold +23.1 ps at worst) | `make flat` on T31 | open |
| Flat timing, shift | 0 ps | setup +243.2 ps at SS; hold as in func | `make flat` on T31 | met for setup |
| Utilization over the L | 62% | top 61.87% placed (run T31); engine 59.2% placed over its core (run 33), 61.6% routed (run 23) | scripts/check_top_floorplan.py, scripts/check_engine_floorplan.py | met |
| Scan shift through every chain | all chains | 8 engine chains and 40 top chains pass | scripts/scan_shift.py | met |
| No control output unknown after reset (four-state) | none | none at either level | scripts/xcheck_reset.sh | met |
| SLVT share | at most 35% | engine 6.6%, top 16.7% (routed netlists) | scripts/check_vt_share.py | met |
| Equivalence of the routed netlists | proved | engine in 10 s and top in 15 s (`make equiv`); both also by sign-off's own check | `make equiv`, sign-off equiv | met |
| DRC and LVS | pass | engine pass; top LVS passes, DRC fails one rule (M9.W.5, 33 markers: the 6 um M9 straps under the bumps against M9's 2 um maximum width) | whole sign-off runs | open at the top |

Open misses are listed in `signoff/pending`, both sign-off items and the flow's own row for the top's routed setup (`kbd_top_setup`).

## Surviving mutants

Sign-off draws 30 mutants over all modules at each level. The engine's benches catch 27 (90%), which passes, and the top's 24 (80%), which stays open. The survivors are listed in the following table with what was found about each. Apart from the engine's group-list bit, which a case could reach but none is built to, none of them changes what the ports show under the specification's rules. Each finding is an argument from the RTL and from sign-off's mutated netlist, not a proof, because sign-off's own proof decided none of them. No design was changed to remove one, and `runs/mutant_survivors.rst` gives the runs.

| Level | Place | Mutant | Finding |
|---|---|---|---|
| top | `rtl/top/kbd_qr_step.sv:353` | `rho_first` stuck at 1 on the load of `rho_i[1]` in `u_step_0` | the load and the accumulate are two writes to one entry, the accumulate last, so the mutated load enable acts only in cycles where the accumulate overwrites it |
| top | `rtl/top/kbd_status.sv:124` | overrun increment stuck at 0 | words go to an engine only on a credit, and the credits and the engine buffers are cleared by the same reset pipeline, so no reset of the specified length lets them disagree |
| top | `rtl/top/kbd_qr.sv:581` | hold term of `out_valid` stuck at 0 | differs only while a QR word waits, but an engine's QR credit is back 14 cycles after a word leaves and words leave 16 cycles apart, so `word_ready` never falls |
| top | `rtl/top/kbd_spine_qr.sv:84` | bit 0 of one engine's `credit_next` stuck at 0 in the empty test | `word_ready` also falls while that engine holds one credit, which lasts 14 cycles, and the next word comes 16 cycles after the last |
| top | `rtl/top/kbd_llr_out.sv:63` | `main_free` stuck at 1 in the skid select | differs only when the skid has held a word for two cycles, and the gather then has no credit, so its output register still holds that word and the main register loads the same data |
| top | `rtl/engine/kbd_chan_store.sv:107` (`u_eng_4`) | `op != OP_WRITE` read as `op != OP_IDLE` | the read chain also shifts during writes, and every read loads the whole chain before its first beat |
| engine | `rtl/engine/kbd_merge_sort.sv:149` | bit 5 of one slot and child term of the group list stuck at 0 | shows only when that child takes that slot with bit 5 of its bracket set, which no case is built to reach |
| engine | `rtl/engine/kbd_cand_list.sv:163` | `ram_ce` stuck at 1 | the macro also reads between accesses, and only reads that the read pipeline marks valid are used |
| engine | `rtl/engine/kbd_merge_sort.sv:248` | invalid entries sorted as valid | at K = 4 every parent has eight children, so every entry is valid |

In the general draw, three of the engine's catches come from its port bench (`tb/kbd_eng_tb.sv`) and two of the top's from the clock-gate monitor, both extra benches. Sign-off counts an extra bench for the check but not at a release, where the design's own bench binds: 24 of 30 (80%) at the engine and 22 of 30 (73%) at the top.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `kbd_pkg.sv`, `common/` wrappers (SRAMs, clock gate, synchronizers), `engine/`, `top/`, `macros/` (own SRAM models) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit testbenches, the whole-slot simulation, scan and reset checks |
| `tb/` | the self-checking top-level testbench |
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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the engine through routing and its repair stage to its views and GDS and the top through routing, its repair stage and GDS with the engine merged, proves both routed netlists against the RTL, times the assembled design flat in both modes at SS and FF, runs the early sign-off, the floorplan checks, the scan shift simulation and the four-state reset check on each level, and fails on negative slack or router violations that `signoff/pending` does not list. Single stages run as `make synth|floorplan|pdn|place|cts|route|eco|final|views|gds LEVEL=kbd_engine|kbd_top`; a stage reruns only when the content of its inputs changes. `make handoff LEVEL=kbd_engine` collects the engine's abstract, timing views, netlist, SPEF, SDC and GDS, `make equiv` proves a level's routed netlist, `make flat` times the top flat, `make picture` draws a level's layout picture, and `make signoff` runs the whole sign-off of a level. `scripts/engine_row_drop.py` reads the top's IR analysis and reports the drop at each engine.

## What is closed and what is open

Closed: the specification and interface specification, the reference model, the whole RTL at full size with K set, frozen with the outlines derived from it (`doc/floorplan.rst`, section 1), the testbench at both levels with the workload's throughput and coverage, the whole-slot budget, placement of both levels within the timing target, routing of both levels with no router violation, GDS of both levels with the engine merged into the top, the engine's timing at every corner and mode, its clock checks, mutants and its drop fed at the ties, the top's clock checks, crossings, electrical checks, LVS and routing, the scan enable in shift at both levels and flat, every engine edge in flat timing in all eight places, the equivalence of the routed netlists, and the review findings whose covering runs pass (`doc/design_review.rst`).

Open, each in `signoff/pending`: the engine's slew at three data pins (up to 340 ps against 320 ps); at the top, the `llr_ready` port paths (setup -36.7 ps at two ends, hold down to -4.2 ps at three), the engine view's minimum period (710.93 ps against 709 ps, while the engine's own sign-off meets setup with 14.5 ps to spare), the drop at the engines' supply nodes (1.95% against 1.5%), the M9 straps under the bumps, which are 6 um wide against M9's 2 um maximum width, and the top's mutants (24 of 30); flat timing of the LLR port paths. The engine's port budgets stay at half the period on each side: a 60% output budget cost the engine up to 341 ps inside, and every engine edge meets flat with the budgets as they are (`runs/top_final_signoff.rst`, section 6).
