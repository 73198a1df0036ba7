#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ============================================================================

set -eu

level=$1
netlist=$2
work_dir=$3
# An optional fourth argument names a bridge: an earlier netlist of the same
# layout. The RTL is then proved against the bridge, and the bridge against
# the netlist, both in the same mode, so that the netlist equals the RTL.
bridge=${4:-}

for file in "$netlist" ${bridge:+"$bridge"}; do
  if [ ! -f "$file" ]; then
    echo "$level equiv: $file is missing" >&2
    exit 1
  fi
done
if ! gatesyn --version | grep -q " $SYNTH_VERSION " \
   || ! eqcheck --version | grep -q " $EQUIV_VERSION "; then
  echo "$level equiv: tool versions differ from tools/flow.mk" >&2
  exit 1
fi

# eqcheck refuses a path through a symbolic link (build is one) and inputs
# in its own folder, so it runs in the real work folder with every input
# one folder below, in in/.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
netlist=$(realpath "$netlist")
[ -z "$bridge" ] || bridge=$(realpath "$bridge")
flow_netlist=$BUILD_DIR/synth/$level.v
rm -rf "$work_dir/in" "$work_dir/synth" "$work_dir/bridge"
rm -f "$work_dir"/*.log "$work_dir"/*.json "$work_dir"/*.out "$work_dir/job.yaml"
mkdir -p "$work_dir/in"

# ============================================================================
# Libraries
# ============================================================================

libraries=$(printf 'source %s\nputs [join [concat [corner_lib_files slow] $macro_lib_files] \\n]\n' \
  "$FLOW_DIR/common/platform.tcl" | tclsh)
lib_args=""
lib_list=""
for lib in $libraries; do
  lib=$(realpath "$lib")
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# ============================================================================
# Synthesis with inner stages
# ============================================================================

# The stages only guide the search. They lead to the layout's netlist while
# the RTL is as the flow synthesized it, and the note below tells when it is
# not, where the proof is likely to fail.
echo "$level equiv: synthesis with stages, log in $work_dir/synth.log"
BUILD_DIR=$work_dir SYNTH_STAGES=$work_dir/in/stages \
  gatesyn --run-record "$work_dir/synth.record.json" tools/synth.tcl \
  > "$work_dir/synth.log" 2>&1 || {
  tail -n 20 "$work_dir/synth.log"
  echo "$level equiv: synthesis failed" >&2
  exit 1
}
if ! cmp -s "$work_dir/synth/$level.v" "$flow_netlist"; then
  echo "$level equiv: note, the stages are of another netlist than $flow_netlist"
fi

# ============================================================================
# Reference
# ============================================================================

box_args=""
for box in $SYNTH_BLACKBOXES; do
  box_args="$box_args --blackbox $box"
done

# The RTL ties the scan outputs to 0, while the netlist drives them from the
# chains that placement stitched, so both designs lose them.
gatesyn ref --top "$level" $lib_args $box_args -I "$RTL_INCLUDE" \
  --remove-port "$EQUIV_SCAN_OUT" --threads "$THREADS" \
  --findings "$work_dir/ref.findings" -o "$work_dir/in/ref.v" \
  $RTL_FILES > "$work_dir/ref.log" 2>&1 || {
  cat "$work_dir/ref.log"
  echo "$level equiv: reference failed" >&2
  exit 1
}

# ============================================================================
# Netlist copy without the scan outputs
# ============================================================================

# The port leaves the header and its declaration becomes a wire, so the
# chain ends still drive their buffers.
strip_scan_out() {
SCAN_OUT=$EQUIV_SCAN_OUT perl -0777 -pe '
  s{^(module\s+\S+\s*\()(.*?)(\);)}{
    my ($head, $list, $tail) = ($1, $2, $3);
    my @ports = grep { $_ ne $ENV{SCAN_OUT} } map { s/^\s+|\s+$//gr } split(/,/, $list);
    $head . join(",\n    ", @ports) . $tail
  }se;
  s{^[ \t]*output\s+(\[[^\]]*\]\s*)?\Q$ENV{SCAN_OUT}\E\s*;}{ wire $1$ENV{SCAN_OUT};}m;
' "$1" > "$2"
}

# The first proof takes the bridge, where there is one, as its candidate.
strip_scan_out "${bridge:-$netlist}" "$work_dir/in/net.v"

# ============================================================================
# Job
# ============================================================================

clock_list=""
for clock in $EQUIV_CLOCKS; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done

# Several clocks need the control rule off, which leaves glitches and
# crossings unchecked. The sign-off CDC check covers the crossings.
control_rule=on
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control_rule=off
fi

sed -e "s|@TOP@|$level|" \
    -e "s|@LIBRARIES@|$lib_list|" \
    -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@SCAN_ENABLE@|$EQUIV_SCAN_ENABLE|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" \
    -e "s|@RSS_GB@|$EQUIV_RSS_GB|" \
    tools/equiv.yaml > "$work_dir/job.yaml"

# ============================================================================
# Proof
# ============================================================================

# Only exit 0 is a proof. Exit 2 (no answer) and every other code fail.
# prove DIR CANDIDATE
prove() {
  echo "$level equiv: proving $2, log in $1/eqcheck.out"
  sha256sum "$2"
  status=0
  (cd "$1" && $EQUIV_CMD job.yaml > eqcheck.out 2>&1) || status=$?
  grep 'Verdict:' "$1/eqcheck.out" | cut -c1-200 || true

  if [ -f "$1/report.json" ]; then
    python3 -c 'import json, sys
usage = json.load(open(sys.argv[1])).get("resources", {})
print("%s equiv: %.0f s wall, %.0f s cpu, %s MB peak" % (sys.argv[2],
      usage.get("wall_s", 0), usage.get("cpu_s", 0), usage.get("peak_rss_mb", "?")))' \
      "$1/report.json" "$level"
  fi

  if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$1/eqcheck.out"; then
    tail -n 20 "$1/eqcheck.out"
    echo "$level equiv: not proved (eqcheck exit $status)" >&2
    exit 1
  fi
}

prove "$work_dir" "${bridge:-$netlist}"

# ============================================================================
# Bridge to the netlist
# ============================================================================

# The bridge is the golden of the second proof, read as a netlist of library
# cells with the same keys, and the stages play no part.
if [ -n "$bridge" ]; then
  mkdir -p "$work_dir/bridge/in"
  cp "$work_dir/in/ref.v.boxes" "$work_dir/bridge/in/"
  strip_scan_out "$bridge" "$work_dir/bridge/in/bridge.v"
  strip_scan_out "$netlist" "$work_dir/bridge/in/net.v"
  sed -e "s|'in/ref.v',|'in/bridge.v',|" -e '/^hints:/d' -e '/^coarse_cells:/d' \
    "$work_dir/job.yaml" > "$work_dir/bridge/job.yaml"
  grep -q "'in/bridge.v'" "$work_dir/bridge/job.yaml" || {
    echo "$level equiv: the bridge's job names no bridge" >&2
    exit 1
  }
  prove "$work_dir/bridge" "$netlist"
fi
echo "$level equiv: proved"
