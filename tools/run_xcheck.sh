#!/bin/sh
# ============================================================================
# run_xcheck.sh : runs a bench in the four-state simulator
# ============================================================================

set -e

file_list=$1
top=$2
work_dir=$3
threads=${SIM_THREADS:-2}

if [ ! -f "$file_list" ] || [ -z "$top" ] || [ ! -d "$work_dir" ]; then
  echo "usage: tools/run_xcheck.sh FILE_LIST TOP WORK_DIR" >&2
  exit 2
fi

# Registers start at X. Specify paths and timing checks are off, because
# the netlist benches run the cell models without delays.
exec poppy sim -f "$file_list" --top "$top" -I "$work_dir" -nospecify \
  --seed 1 --threads "$threads" --build-threads "$threads" \
  --cache "$work_dir/cache"
