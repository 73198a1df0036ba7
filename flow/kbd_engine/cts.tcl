# ============================================================================
# cts.tcl : engine clock tree and post-tree timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/vt_budget.tcl
source $::env(FLOW_DIR)/kbd_engine/fences.tcl

open_stage_corners place
set_dont_use $dont_use_cells
run_hook cts_setup

# ============================================================================
# Clock tree
# ============================================================================

# The SRAM clock pins leave the net while the tree is built, or the builder
# gives them a macro tree of their own that runs early against the flops.
# Afterwards each gets a leaf buffer of its own beside its pin, fed from the
# parent of the leaf that clocks the register capturing its read data. Hung
# straight on that leaf, the long wire to the pin made the macro clock
# 500 ps late and hold repair chained buffers into every SRAM input.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The branch nets that cross the strips into the pin channels
# reached 0.48 ns with the libraries' limit as the tree's aim.
set_max_transition 45 -clock_path [get_clocks clk]

# Leaf clusters are kept to 40 um across. Left wider, one leaf ran 163 um
# from the datapath into the farthest pin channel, and its registers saw a
# 540 ps clock slew.
set fences [lift_fences]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -max_skew 25

# Branch buffers apart on the rails, at the M5 strap pitch of pdn.tcl
spread_tree_buffers 5.4 2.7

set index 0
foreach pin $sram_clocks {
    set macro [$pin getInst]
    set leaf  ""
    foreach out_pin [$macro getITerms] {
        set net [$out_pin getNet]
        if {![$out_pin isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[string match SDFH* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                set leaf [[$flop findITerm CLK] getNet]
                break
            }
        }
        if {$leaf ne ""} {
            break
        }
    }
    if {$leaf eq ""} {
        error "no register captures the read data of [$macro getName]"
    }

    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
    set net    [odb::dbNet_create $block "clk_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the pin, on the pin side of the macro
    set pin_box   [$pin getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xCenter] > [$macro_box xCenter]} {
        set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.2]}]
    } else {
        set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.5]}]
    }
    $buffer setLocation $x [expr {[$pin_box yCenter] - [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    incr index
}
set_fences $fences
pull_into_pairs 1
detailed_placement
# Channel repeaters
set repeaters [repeat_channel_branches $fences BUFx12f_ASAP7_75t_L 40]
foreach {buffer pair} $repeaters {
    [$block findGroup pair_cells_$pair] addInst $buffer
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts.skew.rpt

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 5 -skip_vt_swap
repair_timing -setup -setup_margin 5
hold_slvt_share 0.32 40
repair_timing -hold -hold_margin 8
pull_into_pairs
detailed_placement
check_placement

# ============================================================================
# Report and save
# ============================================================================

estimate_parasitics -placement
report_stage cts
report_failing_units cts
save_stage cts
