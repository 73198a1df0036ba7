# ============================================================================
# route.tcl : engine global and detailed routing on M2 to M5
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kbd_engine/fences.tcl

open_stage_corners cts
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook route_setup

# ============================================================================
# Global route
# ============================================================================

# The engine routes on M1 to M5. M1 serves pin access only, so the router
# starts at M2, and the clock keeps to M4 and M5.
set_routing_layers -signal M2-M5 -clock M4-M5

# Every layer keeps 85% of its capacity in global routing. The store's
# traffic leaves the pin channels on M3 and M5 and crosses to the datapath
# on M2 and M4 in the strips, and at 75% the strips came out 12% short.
set_global_routing_layer_adjustment M2-M5 0.15
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 3 -skip_vt_swap
repair_timing -hold -hold_margin 8
pull_into_pairs
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage global_route

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $report_dir/route.drc.rpt -verbose 1
check_wiring

set drc_file [open $report_dir/route.drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "ROUTE $violations router violations"

# ============================================================================
# Save
# ============================================================================

save_stage route
