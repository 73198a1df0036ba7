# ============================================================================
# mode_sdc.tcl : constraints of one mode, written out as timed
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

set mode $::env(SIGNOFF_MODE)
set out  $::env(MODE_SDC)
file mkdir [file dirname $out]

# Hardened blocks are read by their slow views, as sign-off reads them at SS
read_timing_views slow
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# Sign-off's reading: the tree is built, and the port budgets stand at the
# registers' mean clock arrival, so the SPEF is read first.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out
puts "mode_sdc: $mode written to $out"
