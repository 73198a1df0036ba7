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
set dbu   [$block getDbUnitsPerMicron]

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

# The QR spine's middle gate clocks the 512 middle registers, which the
# placer strings along the channel from the QR unit to the spine, 290 um
# wide. Its gated branch therefore ran 190 to 230 ps, and the gate's clock
# arrived that far ahead of the hop valids that enable it, with only about
# 350 ps left for an enable that crosses the same channel (run T35: -105.7
# ps at this stage, -25.3 ps after routing and repair; moving the one gate
# towards its enable made it -129.2 ps, because the branch grew). The gate
# is split into clones that each clock the registers of one stretch of the
# channel, so each branch is short and each clone's clock comes late. Every
# clone takes the same clock, enable and test enable, so each register's
# clock is the same function as before.
set split_gates {u_spine_qr.u_mid_gate.u_icg 4}
foreach {name count} $split_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no clock gate $name"
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set per   [expr {int(ceil(double([llength $sinks]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        set group [lrange $sinks [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
        if {![llength $group]} continue
        if {$part == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] ${name}_split$part]
            set net  [odb::dbNet_create $block [$gated getName]_split$part]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "cts: %s clocks %d registers from (%.1f, %.1f)" [$gate getName] [llength $group] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
global_connect
detailed_placement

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
report_engine_clocks cts_built

# ============================================================================
# Engine branches
# ============================================================================

# The builder balances each engine clk pin with the view's latest internal
# arrival, which lies about 80 ps after the mean over the engine's
# registers at SS. Sign-off and flat timing count the port budgets from
# that mean, so each engine branch gets buffers until the engine's mean
# register arrival meets the mean of the top's port registers. Late
# arrivals stand for SS and early ones for FF, and the count of buffers is
# the one with the smaller of the two residuals at its worst.
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set top_pins    [engine_port_registers]
set top_slow    [mean_of [lmap pin $top_pins {get_property [get_pins $pin] arrival_max_rise}]]
set top_fast    [mean_of [lmap pin $top_pins {get_property [get_pins $pin] arrival_min_rise}]]
set engine_slow [engine_mean_insertion slow]
set engine_fast [engine_mean_insertion fast]
set delay_master BUFx4_ASAP7_75t_L
set delay_buffers {}
set added 0
foreach inst [get_cells -filter "ref_name == $engine_master" *] {
    set pin   [get_pins -of_objects $inst -filter "is_clock == 1"]
    set name  [get_full_name $inst]
    set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set gap_slow [expr {$top_slow - [get_property $pin arrival_max_rise] - $engine_slow}]
    set gap_fast [expr {$top_fast - [get_property $pin arrival_min_rise] - $engine_fast}]
    set count 0
    if {$gap_slow > 8.0} {
        # One buffer measures the step at each corner
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_full_name $pin] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay -location $location]
        set_dont_touch $buffer
        lappend delay_buffers [get_full_name $buffer]
        estimate_parasitics -placement
        set step_slow [expr {$gap_slow - ($top_slow - [get_property $pin arrival_max_rise] - $engine_slow)}]
        set step_fast [expr {$gap_fast - ($top_fast - [get_property $pin arrival_min_rise] - $engine_fast)}]
        set best 1
        set best_error 1e9
        for {set count 1} {$count <= 12} {incr count} {
            set error [expr {max(abs($gap_slow - $count * $step_slow), abs($gap_fast - $count * $step_fast))}]
            if {$error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        for {set count 1} {$count < $best} {incr count} {
            set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_full_name $pin] \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay -location $location]
            set_dont_touch $buffer
            lappend delay_buffers [get_full_name $buffer]
        }
        incr added $best
        estimate_parasitics -placement
    }
    puts [format "cts: %s %d buffers, residual SS %.1f ps, FF %.1f ps" $name $count \
        [expr {$top_slow - [get_property $pin arrival_max_rise] - $engine_slow}] \
        [expr {$top_fast - [get_property $pin arrival_min_rise] - $engine_fast}]]
}
puts "cts: $added delay buffers on the engine branches"

# Legalizing the new buffers once moved tree buffers beside them and put
# 40 ps on a leaf of the spine, so every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $delay_buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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

# Hold on the port paths is left to the repairs after global routing. Here
# the estimate put the port registers up to 70 ps further from the
# reference register than routing did, and the buffers that the repairs of
# this stage added for it cost 20 to 35 ps of setup at SS on ch_data and
# llr_data in run T32, where hold then met by 50 ps. The exceptions end
# with this stage.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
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
