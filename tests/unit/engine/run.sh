#!/bin/sh
# ============================================================================
# run.sh : builds and runs the engine unit testbenches
# ============================================================================

set -e

# Run from the repository root. KBD_PKG names another package, to be used
# with +cases=FILE for another survivor count, and +corrupt shows that the
# checker fails.
build=${BUILD:-build/engine_rtl/unit}
package=${KBD_PKG:-rtl/kbd_pkg.sv}
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$build"

# shared wrappers
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kbd_common_tb --Mdir "$build/common" -o kbd_common_tb \
  rtl/common/*.sv $cells tests/unit/engine/kbd_common_tb.sv > "$build/common_build.log" 2>&1

"$build/common/kbd_common_tb" | tee "$build/common_run.log"

# The simulator's own report lines begin with "- " and follow $finish.
grep -v "^- " "$build/common_run.log" | tail -n 1 | grep -q "^BENCH PASS"

# engine
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kbd_engine_tb --Mdir "$build" -o kbd_engine_tb \
  "$package" rtl/common/*.sv rtl/macros/*.v rtl/engine/*.sv $cells \
  tests/unit/engine/kbd_engine_tb.sv > "$build/build.log" 2>&1

"$build/kbd_engine_tb" "$@" | tee "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -q "^BENCH PASS"
