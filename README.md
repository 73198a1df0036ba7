# K-best MIMO detector subsystem

The subsystem detects four spatial layers of 64-QAM on every data subcarrier of one 100 MHz carrier. A sorted-QR unit at the top turns each subcarrier's 4x4 channel estimate into Q^H, R and a column order, and writes them into the one of eight detector engines that owns the subcarrier. Each engine forms Q^H·y, runs a breadth-first K-best search over eight real layers, and forms max-log LLRs from the survivors. It is built in ASAP7 at 1.41 GHz as two levels: the top `kbd_top` (an L-shaped outline) and the hardened engine `kbd_engine`, placed eight times in two mirrored columns around a spine. The survivor count is `kbd_pkg::K = 4`, the value that brought the engine nearest its cell estimate (runs/r01_k_sizing.rst).

![Top level after routing (run T25): eight engines in two columns around the spine, with the QR unit and register file south of the notch](doc/images/kbd_top_final.png)

The routed engine is in `doc/images/kbd_engine_final.png`: four facing SRAM pairs with their pin channels on the west, the datapath towards the spine edge.

**Status: not signed off.** The RTL is frozen at commit b0272a4, and both levels reach GDS. A whole sign-off run of the engine has been made and fails; the top's whole runs fail on the items they reached, but none has finished (the last was ended by the machine running out of memory). Every failing item stands in `signoff/pending` with its figure. The records are `runs/first_signoff.rst` (sign-off and flat timing), `runs/engine_signoff_closure.rst` and `runs/top_placement_closure.rst`.

## Targets and measured results

The figures come from the runs named, on the RTL of commit b0272a4 and the flow of commit 81028ba (engine run 23, top run T25). The SRAM views are typical-only, so every timing figure that includes an SRAM path is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight engines | 117.0 M vectors/s | 117.54 M vectors/s | testbench `+test=workload`, sign-off bench | met |
| One slot, estimates then vectors | 705,000 cycles | 603,736 cycles | whole-slot simulation (tests/slot) | met |
| Latency rx port to engine, engine to llr port | 5 cycles | 4 cycles each | top unit testbench | met |
| Testbench, design and gate-level runs at both levels | pass | pass, 12 runs; gatesim 24 of 24 at each level | whole sign-off runs | met |
| Coverage, lines and branches | 90% | top 99.74% and 99.11%, engine 100% and 99.19% | `signoff run --only coverage` | met |
| Mutants (general draw) | 85% | top 24 of 30 (80%), engine 27 of 30 (90%); control draws pass | sign-off mutants check (runs/mutant_survivors.rst) | engine met, top open |
| Engine cells (planned 34,000, limit 68,000) | 68,000 | 34,505 | sign-off size | met |
| Top's own cells (planned 32,000, limit 64,000) | 64,000 | 53,229 | synthesis, run T25 | within limit, 66% over the estimate (the QR unit holds 38,000) |
| Engine setup and hold, routed, SS and FF | 0 ps | setup +4.2 ps, hold +12.0 ps (sign-off slack passes) | engine run 23 | met |
| Engine router violations | 0 | 0 | engine run 23 | met |
| Engine slew and clock-pin slew | 320 ps; 60 ps at TT | 43 pins over 320 ps (up to 405 ps), 22 clock pins over 60 ps (up to 222 ps) | engine sign-off | open |
| Static IR drop, engine | 0.5% | 2.57% VDD, 1.72% VSS | engine sign-off | open |
| Top setup at SS after placement | -35 ps | +11.4 ps, hold +25.7 ps | top run T25 | met |
| Top after routing, setup and hold | 0 ps | -109.7 ps setup, -14.8 ps hold (flow, extracted) | top run T25 | open |
| Top router violations | 0 | 249 (228 at the channel-estimate pins on the notch edge, 21 supply metal past the die's north edge) | top run T25 | open |
| Flat timing, both levels, func | 0 ps | setup -167.9 ps at SS, hold -64.1 ps at FF; engine edges -19.8 to -56.6 ps at SS | `make flat` | open |
| Flat timing, shift | 0 ps | setup -6.4 ns at SS on the scan enable tree | `make flat` | open |
| Utilization over the L | 62% | top 61.94% placed; engine 61.6% routed | scripts/check_top_floorplan.py, engine run 23 | met |
| Scan shift through every chain | all chains | 8 engine chains and 40 top chains pass | scripts/scan_shift.py | met |
| No control output unknown after reset (four-state) | none | none at either level | scripts/xcheck_reset.sh | met |
| SLVT share | at most 35% | engine 4.6%, top 11.5% (routed netlists) | scripts/check_vt_share.py | met |
| Equivalence of the routed netlists | proved | engine in 15 s and top in 33 s (`make equiv`); both also by sign-off's own check | `make equiv`, sign-off equiv | met |
| DRC and LVS, engine | pass | pass | engine sign-off | met |

Open misses are listed in `signoff/pending`, both sign-off items and the flow's own rows (`LEVEL_setup`, `LEVEL_route_drc`).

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

It runs `signoff run --only lock,design,bench` at both levels and the mutants at the top, takes the engine through routing and its repair stage to its views and the top through routing to GDS, proves both routed netlists against the RTL, times the assembled design flat in both modes at SS and FF, runs the early sign-off, the floorplan checks, the scan shift simulation and the four-state reset check on each level, and fails on negative slack or router violations that `signoff/pending` does not list. Single stages run as `make synth|floorplan|pdn|place|cts|route|eco|final|views|gds LEVEL=kbd_engine|kbd_top`; a stage reruns only when the content of its inputs changes. `make handoff LEVEL=kbd_engine` collects the engine's abstract, timing views, netlist, SPEF, SDC and GDS, `make equiv` proves a level's routed netlist, `make flat` times the top flat, and `make signoff` runs the whole sign-off of a level.

## What is closed and what is open

Closed: the specification and interface specification, the reference model, the whole RTL at full size with K set, frozen at commit b0272a4 with the outlines derived from it (`doc/floorplan.rst`, section 1), the testbench at both levels with the workload's throughput and coverage, the whole-slot budget, placement of both levels within the timing target, the routed engine's timing and routing, GDS of both levels with the engine merged into the top, the equivalence of the routed netlists, and the review findings whose covering runs pass (`doc/design_review.rst`).

Open: a whole sign-off run of the top to its end, with the top's IR drop against the bump array, DRC and clock checks; the engine's slew at its channel clock branches and its IR drop; the top's timing after routing, its router faults at the notch-edge pins and at the north edge, its reset crossing check and its shift-mode timing of the scan enable tree; flat timing in both modes; the mutant bar at both levels. Each stands in `signoff/pending`.
