# ============================================================================
# route.tcl : top global and detailed routing on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl
source $::env(FLOW_DIR)/kbd_top/regions.tcl

open_stage_corners cts
read_engine_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook route_setup
run_hook kbd_top/repair_setup

set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# Signals on M2 to M7 and the clock on M4 to M7. Over the engines the
# abstract obstructs M1 to M5, so M6 and M7 carry everything that crosses.
set_top_layers

# Full capacity on every layer. The spine and the channels use under a tenth
# of their tracks, and the only crowded gcells are the engine pin edges,
# where a capacity cut would only move the overflow.
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route_first

repair_timing -setup -setup_margin 3 -skip_vt_swap
repair_timing -hold -hold_margin 8
join_regions $block $unit_regions 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
report_engine_clocks global_route

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -ratio_margin 30
check_antennas

# ============================================================================
# Detailed route
# ============================================================================

# Without a time limit the router ends after four rounds once the
# violations left include some at pins, and leaves the crowded spine middle
# beside engine 3 unfinished. With the limit it starts again while that gains.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200 \
    -output_drc $report_dir/route.drc.rpt -verbose 1

set drc_file [open $report_dir/route.drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "ROUTE $violations router violations"

# ============================================================================
# Save
# ============================================================================

save_stage route
