# ============================================================================
# route.tcl : engine global and detailed routing on M2 to M5
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/vt_budget.tcl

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
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25

# The pin channels leave only through their ends, on the vertical layers,
# which carry a third of the demand elsewhere.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 3 -skip_vt_swap
repair_timing -hold -hold_margin 8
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

# ============================================================================
# Save
# ============================================================================

save_stage route
