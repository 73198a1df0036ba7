#!/bin/bash
# ============================================================================
# run_proofs.sh : mutant proofs and their broken copies
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/formal}
jobs=${JOBS:-"qr_step_rho chan_store_chain spine_llr_row_gate llr_former_gate status_overrun"}

# copies and job files side by side
mkdir -p "$build/out"
python3 tests/formal/mutate.py --out "$build/mutants" || exit 1
ln -sfn "$PWD/rtl" "$build/rtl"
ln -sfn "$PWD/tests/formal" "$build/formal"
cp tests/formal/*.sby "$build/"

# Each process is held to 1.3 GB. sby runs three engines at a time and an
# smtbmc engine runs beside its solver, so a run stays within 8 GB.
ulimit -v 1300000

failed=0
for job in $jobs; do
  rm -rf "$build/out/${job}"_*
  (cd "$build" && timeout 600 sby -f -j 3 --prefix "out/$job" "$job.sby" > "out/$job.log" 2>&1)
  code=$?

  for folder in "$build/out/${job}"_*/; do
    [ -d "$folder" ] || continue
    task=$(basename "$folder")
    status=$(awk '{print $1}' "$folder/status" 2> /dev/null || echo ERROR)
    seconds=$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$folder/logfile.txt" | tail -1)
    printf "%-34s %-8s %4s s\n" "$task" "$status" "${seconds:-?}"
    trace=$(ls "$folder"/engine_0/trace.vcd 2> /dev/null)
    if [ "$status" = FAIL ] && [ -n "$trace" ]; then
      python3 tests/formal/trace_diff.py "$trace" | sed 's/^/    /'
    fi
  done

  if [ $code -ne 0 ]; then
    echo "$job: a task ended other than expected, see $build/out/$job.log"
    failed=1
  fi
done

# verdict
if [ $failed -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
