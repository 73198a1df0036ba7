# ============================================================================
# cts.tcl : top clock tree and post-tree timing repair
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl
source $::env(FLOW_DIR)/common/vt_budget.tcl
source $::env(FLOW_DIR)/kbd_top/regions.tcl

open_stage_corners place
read_engine_corners
read_constraints
set_top_layers
set_dont_use $dont_use_cells
run_hook cts_setup
run_hook kbd_top/repair_setup

set block [ord::get_db_block]

# ============================================================================
# Clock tree
# ============================================================================

# The wrapper's ICGx1 drove its branch with up to 190 ps of slew and 115 ps
# of delay, which left gated registers 200 ps after the registers beside
# them, so the gates are sized up before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr sized
    }
}
puts "cts: $sized clock gates sized to [$gate_master getName]"

# The engine views carry the engine's own clock insertion as clock tree path
# arcs, and the builder balances each engine clk pin against the top's
# registers with that delay added.
set saved_regions [lift_regions $block]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30
set_regions $block $saved_regions
join_clock_buffers $block
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/cts.skew.rpt
report_engine_clocks cts_tree

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A few long spine nets leave the tree stage far over the slew limit (up to
# 687 ps against 320), so design repair runs ahead of timing repair.
repair_design
join_regions $block $unit_regions 10
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 5 -skip_vt_swap
repair_timing -setup -setup_margin 5
hold_slvt_share 0.32 40
repair_timing -hold -hold_margin 8
join_regions $block $unit_regions 10
detailed_placement
check_placement

# ============================================================================
# Report and save
# ============================================================================

estimate_parasitics -placement
report_stage cts
report_engine_clocks cts
save_stage cts
