#!/bin/sh
# ============================================================================
# xcheck_reset.sh : four-state reset check of a level's RTL
# ============================================================================

set -u

level=${1:-}
mode=${2:-}

# Run from the repository root. The kit's models hold the clock gate that
# kbd_clock_gate instantiates and the reset synchronizer's bypass cells.
root=$(pwd)
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
work=${WORK:-build/$level/xcheck}

fail() {
  echo "FAIL xcheck_reset $level: $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================

case "$level" in
  kbd_engine)
    sources="rtl/kbd_pkg.sv rtl/common/*.sv rtl/macros/*.v rtl/engine/*.sv"
    bench=tests/xcheck/xcheck_engine_tb.sv
    top=xcheck_engine_tb
    broken_file=rtl/engine/kbd_eng_in.sv
    broken_output=sts_ready
    ;;
  kbd_top)
    sources="rtl/kbd_pkg.sv rtl/common/*.sv rtl/macros/*.v rtl/engine/*.sv rtl/top/*.sv"
    bench=tests/xcheck/xcheck_top_tb.sv
    top=xcheck_top_tb
    broken_file=rtl/top/kbd_rx_in.sv
    broken_output=rx_ready
    ;;
  *)
    echo "usage: scripts/xcheck_reset.sh kbd_engine|kbd_top [--selftest]" >&2
    exit 2
    ;;
esac

for file in $cells $bench $sources; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Writes the file list, with one source replaced by its copy when given
write_list() {
  list=$1
  original=${2:-}
  copy=${3:-}
  : > "$list"
  for cell in $cells; do
    echo "$cell" >> "$list"
  done
  for file in $sources $bench; do
    if [ "$file" = "$original" ]; then
      echo "$copy" >> "$list"
    else
      echo "$root/$file" >> "$list"
    fi
  done
}

# ============================================================================
# Check
# ============================================================================

run() {
  log=$1
  "$root/tools/run_xcheck.sh" "$2" "$top" "$work" > "$log" 2>&1
}

if [ "$mode" != "--selftest" ]; then
  start=$(date +%s)
  write_list "$work/files.f"
  run "$work/sim.log" "$work/files.f"
  status=$?
  grep -E 'ps: |samples|XCHECK' "$work/sim.log" | head -n 20
  if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/sim.log"; then
    fail "simulator exit $status, log $work/sim.log"
  fi
  echo "PASS xcheck_reset $level: $(( $(date +%s) - start )) s"
  exit 0
fi

# ============================================================================
# Self-test
# ============================================================================

# A copy of one module loses the reset value of one control output. The
# check must then fail and name that output.
copy="$work/selftest/$(basename $broken_file)"
mkdir -p "$work/selftest"
sed "/^ *$broken_output *<= *1'b0;/d" "$broken_file" > "$copy"
if cmp -s "$broken_file" "$copy"; then
  fail "self-test: no reset of $broken_output found in $broken_file"
fi
write_list "$work/selftest/files.f" "$broken_file" "$copy"
run "$work/selftest/sim.log" "$work/selftest/files.f"
status=$?
grep -E ' is |XCHECK' "$work/selftest/sim.log" | head -n 4
if [ $status -eq 0 ] || ! grep -q "$broken_output is" "$work/selftest/sim.log"; then
  fail "self-test: $broken_output left unreset in $broken_file was not caught"
fi
echo "PASS xcheck_reset self-test $level: $broken_output left unreset was caught"
