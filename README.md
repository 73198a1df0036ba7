# K-best MIMO detector subsystem

The subsystem detects four spatial layers of 64-QAM on every data subcarrier of one 100 MHz carrier. A sorted-QR unit at the top turns each subcarrier's 4x4 channel estimate into Q^H, R and a column order, and writes them into the one of eight detector engines that owns the subcarrier. Each engine forms Q^H·y, runs a breadth-first K-best search over eight real layers, and forms max-log LLRs from the survivors. It is built in ASAP7 at 1.41 GHz as two levels: the top `kbd_top` (an L-shaped outline) and the hardened engine `kbd_engine`, placed eight times in two mirrored columns around a spine. The survivor count is `kbd_pkg::K = 4`, the value that brought the engine nearest its cell estimate (runs/r01_k_sizing.rst).

![Top level after placement (run T16): eight engines in two columns around the spine, with the QR unit and register file south of the notch](doc/images/kbd_top_place.png)

The engine after detailed routing is in `doc/images/kbd_engine_final.png`.

**Status: not signed off.** No whole sign-off run has been made at either level. The RTL and testbench pass, both levels have been placed and the engine has been routed once, but neither level meets its timing target yet (see the table).

## Targets and measured results

Figures come from the runs named, recorded in `runs/`, on the RTL of commit 4f4907f, the last RTL change, unless the run says otherwise. The engine's SRAM views are typical-only, so every timing figure that includes an SRAM path is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, eight engines | 117.0 M vectors/s | 117.54 M vectors/s | testbench `+test=workload` | met |
| One slot, estimates then vectors | 705,000 cycles | 603,731 cycles | whole-slot simulation (tests/slot) | met |
| Latency rx port to engine, engine to llr port | 5 cycles | 4 cycles each | top unit testbench | met |
| Testbench runs at both levels (lock, design, bench) | pass | pass, 10 runs | `signoff run --only lock,design,bench` | met |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (80%); the control draw passes | `signoff run --only mutants` at the top, 1,777 s | open |
| Engine cells (planned 34,000, limit 68,000) | 68,000 | 34,404 | synthesis, run 13 | met |
| Top's own cells (planned 32,000, limit 64,000) | 64,000 | 53,512 | synthesis, run T17 | within limit, 67% over the estimate (the QR unit holds 38,000) |
| Engine setup at SS, 709 ps | 0 ps (target before routing -35 ps) | -6.8 ps after the clock tree, hold -19.5 ps | engine run 14 | placement target met, routing open |
| Engine router violations | 0 | 296 | engine run 12 | open |
| Top setup at SS after placement | 0 ps (target -35 ps) | -165.3 ps with the routed engine's abstract (-105.1 ps on the planned abstract, run T16) | top run T17 | open |
| Utilization over the L | 62% | 61.92% | top run T17, scripts/check_top_floorplan.py | met |
| Early sign-off of the top (constraints, taps) | PARTIAL, nothing failing | PARTIAL, nothing failing | `make early LEVEL=kbd_top` on T16 and on T17 | met |
| Scan shift through every chain | all chains | 8 engine chains of 1,124 to 1,125 flops and 40 top chains of 239 to 2,599 flops pass | scripts/scan_shift.py on the placed netlists | met |
| No control output unknown after reset (four-state) | none | none at either level | scripts/xcheck_reset.sh | met |
| SLVT share | at most 35% | engine 6.3%, top 15.5% (placed netlists) | scripts/check_vt_share.py, runs 13 and T17 | met at placement |
| Static IR drop, engine 0.5%, top 1.5% | | not run | | open |
| Flat timing across both levels | | not run | | open |
| Equivalence of the routed netlists | | not run | | open |
| DRC and LVS | | not run | | open |

Open misses that the flow's own check tolerates are listed in `signoff/pending` with their figures.

## Surviving mutants

The first mutant run at the top left six survivors in the general draw, each a place where the testbench needs a better test (no design or test was changed to remove one):

| Place | Mutant |
|---|---|
| `rtl/top/kbd_qr_step.sv:353` | `u_qr.u_step_0.rho_first` stuck at 1 in `if (rho_first)` |
| `rtl/top/kbd_status.sv:114` | the overrun counter's increment condition stuck at 0 (no port can provoke an overrun) |
| `rtl/top/kbd_qr.sv:540` | the value after `out_valid <= 1'b0;` stuck at 0 in `out_valid <= 1'b1;` |
| `rtl/top/kbd_llr_out.sv:54` | `main_free` stuck at 1 in `~main_free` (skid select) |
| `rtl/top/kbd_spine_llr.sv:116` | row 1's gather clock-gate enable stuck at 1 |
| `rtl/common/kbd_clock_gate.sv:12` | engine 7's LLR-former clock-gate enable stuck at 1 |

Survivor 10 needs a run that provokes an overrun and reads the count, 12 a run that holds the QR word waiting, and 18 a run that fills the skid register behind a full main register; the two clock-gate survivors change only data while valid is low or power. Two control-draw survivors (`kbd_chan_store.sv:138`, `kbd_qr_collect.sv:345`) are within that draw's bar.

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

It runs `signoff run --only lock,design,bench` at both levels and the mutants at the top, takes the engine through detailed routing to its views and the top through placement, runs the early sign-off, the floorplan checks, the scan shift simulation and the four-state reset check on each level, and fails on negative slack or router violations that `signoff/pending` does not list. Single stages run as `make synth|floorplan|pdn|place|cts|route|final|views|gds LEVEL=kbd_engine|kbd_top`; a stage reruns only when the content of its inputs changes.

## What is closed and what is open

Closed: the specification and interface specification, the reference model, the whole RTL at full size with K set, the testbench at both levels with the workload's throughput, the whole-slot budget, the review findings whose covering runs now pass (`doc/design_review.rst`), the SDC of both levels in both modes, and placement of both levels on their designed floorplans.

Open: the engine's synthesized netlist passes the engine testbench in the four-state simulator but fails at the first LLR word when built in Verilator, cause not found; placed timing within 5% of the period at the top, setup and hold of a routed engine, the engine's router violations, the mutants verdict, the top's clock tree and routing, the engine's hand-off views from a clean route, flat timing, IR drop, equivalence, DRC and LVS, coverage and the RTL freeze.
