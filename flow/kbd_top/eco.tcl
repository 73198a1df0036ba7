# ============================================================================
# eco.tcl : top timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl
source $::env(FLOW_DIR)/kbd_top/regions.tcl

open_stage_corners route
read_engine_corners
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_top_layers
run_hook kbd_top/repair_setup

# ============================================================================
# Timing before repair
# ============================================================================

proc time_extracted {} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $::build_dir/eco.spef
    read_spef -corner slow $::build_dir/eco.spef
    read_spef -corner fast $::build_dir/eco.spef
}

time_extracted
report_stage eco_before
report_engine_clocks eco_before

# ============================================================================
# Repair
# ============================================================================

# Setup and hold are repaired on extracted parasitics and the touched nets
# routed again. Sign-off read the top's hold 15 ps worse than the flow's
# estimate on the receive port paths, so the hold margin is 15 ps.
set eco_setup_margin 3
set eco_hold_margin  15
run_hook kbd_top/eco_repair

# ============================================================================
# Router results
# ============================================================================

check_wiring
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900 \
    -output_drc $report_dir/eco.drc.rpt -verbose 0
set drc_file [open $report_dir/eco.drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "ROUTE $violations router violations"

time_extracted
report_stage eco
report_engine_clocks eco
save_stage eco
