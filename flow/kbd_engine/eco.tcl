# ============================================================================
# eco.tcl : engine timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

set ::clock_tree_built 1
open_stage_corners route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

# ============================================================================
# Timing before repair
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Picked on the estimated
# clock wires, it stood 20 ps later than sign-off's pick on the extraction,
# and the input paths read that much worse. The constraints are therefore
# read again once the extraction is in, and the extraction once more after
# them.
proc time_extracted {} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $::build_dir/eco.spef
    read_spef -corner slow $::build_dir/eco.spef
    read_spef -corner fast $::build_dir/eco.spef
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::build_dir/eco.spef
    read_spef -corner fast $::build_dir/eco.spef
}

time_extracted
report_stage eco_before
report_failing_units eco_before

# ============================================================================
# Repair
# ============================================================================

# Setup and hold are repaired on extracted parasitics, and the touched nets
# routed again. Sign-off read hold up to 13 ps and setup up to 10 ps worse
# than the flow's extraction on the port paths, and flat timing of the top
# reads hold inside the engine 4 to 6 ps worse again, so the margins are
# 10 ps for setup and 15 ps for hold.
set eco_setup_margin 10
set eco_hold_margin  15
run_hook kbd_engine/eco_repair

# ============================================================================
# Router results
# ============================================================================

check_wiring
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $report_dir/eco.drc.rpt -verbose 0
set drc_file [open $report_dir/eco.drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "ROUTE $violations router violations"

time_extracted
report_stage eco
report_failing_units eco
save_stage eco
