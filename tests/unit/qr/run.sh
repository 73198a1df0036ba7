#!/bin/sh
# ============================================================================
# run.sh : builds and runs the QR unit testbench in Verilator
# ============================================================================
# Run from the repository root. The last run flips one expected bit and must
# fail, which shows that the checker compares the words.

set -e

build=${BUILD:-build/qr_rtl/unit}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kbd_qr_tb --Mdir "$build" -o kbd_qr_tb \
  rtl/kbd_pkg.sv rtl/common/kbd_clock_gate.sv rtl/top/kbd_qr*.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/qr/kbd_qr_tb.sv > "$build/build.log" 2>&1

python3 tests/unit/qr/stress_cases.py "$build/stress.hex" 1000 7

passed=0
failed=0

run() {
  name=$1
  shift
  "$build/kbd_qr_tb" +verilator+quiet "$@" > "$build/$name.log" 2>&1 || true
  grep -v "^- " "$build/$name.log" | tail -n 1 | grep -q "^BENCH PASS"
}

for name in sustained random malformed reset stress; do
  case $name in
    sustained) set -- +test=sustained ;;
    random)    set -- +test=random +seed=1 ;;
    malformed) set -- +test=malformed +seed=2 ;;
    reset)     set -- +test=reset +seed=3 ;;
    stress)    set -- +test=random +seed=4 "+cases=$build/stress.hex" +count=1000 ;;
  esac
  if run "$name" "$@"; then
    echo "$name: pass ($(grep -h "words checked" "$build/$name.log"))"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (see $build/$name.log)"
    failed=$((failed + 1))
  fi
done

if run corrupt +test=sustained +corrupt; then
  echo "corrupt: the flipped bit was not seen"
  failed=$((failed + 1))
else
  echo "corrupt: fails as it must"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
