# ============================================================================
# place.tcl : engine placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/vt_budget.tcl
source $::env(FLOW_DIR)/kbd_engine/fences.tcl

open_stage pdn
set_dont_use $dont_use_cells
run_hook place_setup

# ============================================================================
# Global placement
# ============================================================================

set density 0.68
global_placement -timing_driven -density $density -random_seed 1

# Scan chains
# Stitched once the flops have places, so that each chain runs through one
# band of the core.
scan_stitch 8
global_placement -incremental -timing_driven -density $density -random_seed 1

# ============================================================================
# Electrical and timing repair
# ============================================================================

# Every port gets a buffer of its own beside its pin, so that the top sees
# one cell's load and drive at each port.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair may otherwise fold a port buffer into the logic behind it, which
# left cfg_clip[2] driving gates straight from its pin
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set_dont_touch [get_nets [$net getName]]
}
repair_design
pull_into_pairs
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 5

# SLVT share
# Held under the 35% limit with room for the clock tree and routing stages.
hold_slvt_share 0.32 40
repair_timing -setup -setup_margin 5 -skip_vt_swap
pull_into_pairs
detailed_placement
check_placement

# ============================================================================
# Report and save
# ============================================================================

estimate_parasitics -placement
report_stage place
report_failing_units place
save_stage place
