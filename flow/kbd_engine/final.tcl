# ============================================================================
# final.tcl : engine fill, extraction and final timing
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

open_stage_corners eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# Saved ahead of extraction, which drops the router's patches
save_stage final

# ============================================================================
# Extraction and timing
# ============================================================================

# Wiring faults that the router left are counted in its own report, so the
# extraction goes on past them to give the timing of the rest.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/final.spef

# Timing sees the extraction only once it is read back, at both corners.
# The constraints are read again on it, so that the port budgets count from
# the register that sign-off picks.
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_stage final
report_failing_units final
report_power -scene slow > $report_dir/final.power.rpt
