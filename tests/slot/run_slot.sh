#!/bin/bash
# ============================================================================
# run_slot.sh : builds and runs the whole-slot simulation
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."
out=${BUILD:-build/slot}
threads=${THREADS:-4}

# case from the model
mkdir -p "$out"
python3 model/gen_cases.py --slot "$out"

# design files as the top's design description lists them, and the kit's
# model of the clock-gate cell, used in place
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/kbd_top.json"))["files"]))')
models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
bench="tb/kbd_tb_pkg.sv tb/kbd_tb_stream_driver.sv tb/kbd_tb_llr_sink.sv tb/kbd_tb_scoreboard.sv
       tb/kbd_tb_ahb_master.sv tests/slot/kbd_slot_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL \
  --top-module kbd_slot_tb -j "$threads" --Mdir "$out/obj" -o slot_sim $cells $rtl $bench \
  > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/slot_sim" +cases="$out" +period_ns=0.709 | tee "$out/slot.log"

# verdict
grep -v '^- ' "$out/slot.log" | tail -1 | grep -qx 'BENCH PASS'
