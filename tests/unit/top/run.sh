#!/bin/sh
# ============================================================================
# run.sh : builds and runs the top's unit benches in Verilator
# ============================================================================
# Run from the repository root, with the benches to run as arguments:
# cdc, regfile, spine (the top with the behavioural engine and QR unit) and
# smoke (the whole top against the generated cases). No argument runs the
# first three. Every run must end in BENCH PASS. BUILD sets the build folder.

set -e

benches=${*:-"cdc regfile spine"}
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
common="rtl/kbd_pkg.sv rtl/common/kbd_sync.sv rtl/common/kbd_reset_sync.sv rtl/common/kbd_clock_gate.sv rtl/common/kbd_fifo.sv"
top_units="rtl/top/kbd_rst_pipe.sv rtl/top/kbd_cdc_link.sv rtl/top/kbd_cdc.sv rtl/top/kbd_regfile.sv
  rtl/top/kbd_event_count.sv rtl/top/kbd_status.sv rtl/top/kbd_rx_in.sv rtl/top/kbd_set_ctrl.sv
  rtl/top/kbd_spine_vec.sv rtl/top/kbd_spine_qr.sv rtl/top/kbd_spine_llr.sv rtl/top/kbd_llr_out.sv
  rtl/top/kbd_top.sv"
qr_units="rtl/top/kbd_qr*.sv"
memories="rtl/macros/fakeram_256x128.v rtl/macros/fakeram_256x64.v rtl/common/kbd_sram_256x128.sv
  rtl/common/kbd_sram_256x64.sv"

build_root=${BUILD:-build/top_rtl/unit}
failed=0

# build TOP FILES...
build() {
  top=$1
  shift
  dir=$build_root/$top
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module "$top" --Mdir "$dir" -o "$top" "$@" > "$dir/build.log" 2>&1 \
    || { tail -n 20 "$dir/build.log"; exit 1; }
}

# run TOP PLUSARGS...
run() {
  top=$1
  shift
  log=$build_root/$top/run.log
  if "$build_root/$top/$top" "$@" > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    echo "PASS $top $*"
  else
    echo "FAIL $top $*"
    grep -E "ERROR|Error" "$log" | head -n 5
    failed=$((failed + 1))
  fi
}

for bench in $benches; do
  case $bench in
    cdc)
      build kbd_cdc_tb $cells rtl/common/kbd_sync.sv rtl/common/kbd_reset_sync.sv rtl/common/kbd_clock_gate.sv \
        rtl/top/kbd_cdc_link.sv tests/unit/top/kbd_cdc_tb.sv
      for seed in 1 2 3 4; do
        run kbd_cdc_tb +seed=$seed
      done
      ;;
    regfile)
      build kbd_regfile_tb $cells rtl/kbd_pkg.sv rtl/common/kbd_reset_sync.sv rtl/top/kbd_regfile.sv \
        tests/unit/top/kbd_regfile_tb.sv
      for seed in 1 2 3; do
        run kbd_regfile_tb +seed=$seed
      done
      ;;
    spine)
      build kbd_top_unit_tb $cells $common tests/unit/top/model/kbd_engine.sv tests/unit/top/model/kbd_qr.sv \
        $top_units tests/unit/top/kbd_top_unit_tb.sv
      run kbd_top_unit_tb +test=latency
      run kbd_top_unit_tb +test=traffic +seed=1
      run kbd_top_unit_tb +test=traffic +seed=2 +engine_read_delay=16 +engine_write_delay=16 +qr_latency=1
      run kbd_top_unit_tb +test=sets +seed=1
      run kbd_top_unit_tb +test=sets +seed=2 +engine_read_delay=16 +engine_write_delay=1 +qr_latency=1
      run kbd_top_unit_tb +test=sets +seed=3 +engine_read_delay=1 +engine_write_delay=16 +qr_latency=1
      run kbd_top_unit_tb +test=malformed
      run kbd_top_unit_tb +test=core_reset +seed=1
      run kbd_top_unit_tb +test=fabric_reset +seed=1
      ;;
    smoke)
      build kbd_top_smoke_tb $cells $common $memories rtl/engine/*.sv $qr_units $top_units \
        tests/unit/top/kbd_top_smoke_tb.sv
      for name in workload random_1 random_2 sets reset malformed clip; do
        run kbd_top_smoke_tb +case=$name +llr_ready_pct=70
      done
      ;;
    *)
      echo "unknown bench $bench"
      exit 1
      ;;
  esac
done

echo "$failed failed"
[ "$failed" -eq 0 ]
