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

# Setup and hold are repaired on extracted parasitics and the touched nets
# routed again. Sign-off read the top's hold 15 ps worse than the flow's
# estimate on the receive port paths, so the hold margin is 15 ps.
set eco_setup_margin 3
set eco_hold_margin  15

# ============================================================================
# Hold buffers with hold to spare
# ============================================================================

# Hold repair before extraction left four to six buffers on many ch_data and
# llr_data port paths, whose hold then met by 33 to 50 ps at FF while setup
# kept 3 to 13 ps at SS (run T34), and sign-off read ch_data[18] at 0.1 ps.
# On each end with little setup, hold buffers come off as far as the hold
# margin allows, counting 17 ps of FF delay for each.
set trim_setup 30.0
set trim_fast  17.0
set trim_names {}
set trim_loads {}
foreach path [find_timing_paths -path_delay max -slack_max $trim_setup -group_path_count 400 -endpoint_path_count 1] {
    set end   [get_property $path endpoint]
    set spare [expr {[get_property $end slack_min] - $eco_hold_margin}]
    set count [expr {int(floor($spare / $trim_fast))}]
    if {$count <= 0} continue
    set buffers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_property $pin instance]
        if {$inst eq "" || ![string match hold* [get_full_name $inst]]} continue
        if {[get_full_name $inst] ni $buffers && [get_full_name $inst] ni $trim_names} {
            lappend buffers [get_full_name $inst]
        }
    }
    foreach name [lrange $buffers 0 [expr {$count - 1}]] {
        lappend trim_names $name
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend trim_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
                    }
                }
            }
        }
    }
}
puts "eco: [llength $trim_names] hold buffers off ends with hold to spare"
if {[llength $trim_names]} {
    global_route -start_incremental
    remove_buffers {*}$trim_names
    # Each merged net keeps a wire that ended at a removed buffer
    foreach load $trim_loads {
        lassign $load inst_name pin_name
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900 -verbose 0
    time_extracted
    report_stage eco_trimmed
}

# ============================================================================
# Repair
# ============================================================================

run_hook kbd_top/eco_repair

# ============================================================================
# Hold buffers of ends short of setup in SLVT
# ============================================================================

# An input port's hold and setup are both timed from a reference register's
# clock pin, with no common-path credit, so the 5% derates open a window of
# about 87 ps at SS and 60 ps at FF on a 700 ps tree. On llr_ready, whose
# budget leaves 319 ps inside, the RVT hold buffers that fill that window
# cost 2.1 ps of SS setup for each ps of FF hold, and four of them left
# llr_sent at -15.4 ps setup with +15.0 ps hold (run T35). The SLVT twin
# has the same footprint and pins and costs about 1.7, so on each end with
# less than trim_setup of setup, the hold buffers swap to SLVT in place;
# the mend below then adds what hold still lacks.
set slvt_swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $trim_setup -group_path_count 400 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set inst_name [get_full_name [get_property $pin instance]]
        if {![string match hold* $inst_name]} continue
        set inst   [[ord::get_db_block] findInst $inst_name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> function]} continue
        set twin [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr slvt_swapped
    }
}
puts "eco: $slvt_swapped hold buffers swapped to SLVT on ends short of setup"

# ============================================================================
# Port paths as flat timing reads them
# ============================================================================

# Flat timing counts the port budgets from the register nearest the mean
# clock arrival over every register, the engines' included, and this
# session's constraints from the one nearest the mean over the top's own.
# The two references sit on different branches of the tree, so they differ
# in arrival and in the tree they share with each port register (run T39:
# llr_data[108] +32.4 ps hold here and -7.2 ps flat). The flat reference is
# found here from the top's registers and each engine's clk pin plus its
# mean register arrival, weighted by its register count, and the output
# ports' hold is read against it for the mend below.
set file [open $engine_views/${engine_master}_slow.arrival]
set text [read $file]
close $file
if {![regexp {registers\s+([0-9]+)} $text -> engine_registers]} {
    error "eco: no register count in the engine's view"
}

# One reference for both corners, the register whose arrival lies nearest
# each corner's mean at the corner where it lies furthest, late arrivals
# standing for SS and early ones for FF. An engine stands for its registers
# at its clk pin plus its mean register arrival.
proc flat_reference {} {
    set candidates {}
    set sums   {slow 0.0 fast 0.0}
    set count  0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $::engine_master} continue
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        lappend candidates [list $pin $slow $fast 0.0 0.0]
        dict set sums slow [expr {[dict get $sums slow] + $slow}]
        dict set sums fast [expr {[dict get $sums fast] + $fast}]
        incr count
    }
    set registers   $::engine_registers
    set inside_slow [engine_mean_insertion slow]
    set inside_fast [engine_mean_insertion fast]
    foreach inst [get_cells -filter "ref_name == $::engine_master" *] {
        set pin  [get_pins -of_objects $inst -filter "is_clock == 1"]
        set slow [expr {[get_property $pin arrival_max_rise] + $inside_slow}]
        set fast [expr {[get_property $pin arrival_min_rise] + $inside_fast}]
        lappend candidates [list $pin $slow $fast $inside_slow $inside_fast]
        dict set sums slow [expr {[dict get $sums slow] + $registers * $slow}]
        dict set sums fast [expr {[dict get $sums fast] + $registers * $fast}]
        incr count $registers
    }
    set mean_slow [expr {[dict get $sums slow] / $count}]
    set mean_fast [expr {[dict get $sums fast] / $count}]
    set best {}
    set best_off 1e9
    foreach candidate $candidates {
        lassign $candidate pin slow fast
        set off [expr {max(abs($slow - $mean_slow), abs($fast - $mean_fast))}]
        if {$off < $best_off} {
            set best $candidate
            set best_off $off
        }
    }
    lassign $best pin slow fast
    puts [format "eco: flat reference %s, %.1f ps at SS and %.1f ps at FF against means of %.1f and %.1f ps" \
        [get_full_name $pin] $slow $fast $mean_slow $mean_fast]
    return $best
}

# The port delays of the constraints, put back as they were. Reading the
# constraints again would choose their reference on extracted parasitics,
# where this session and sign-off chose it without them.
set port_groups [list $rx_in [get_ports rx_ready] $rx_budget \
                      $ch_in [get_ports ch_ready] $ch_budget \
                      $llr_in [get_ports {llr_valid llr_data[*]}] $llr_budget]
set core_inputs  [concat $rx_in $ch_in $llr_in]
set core_outputs [get_ports {rx_ready ch_ready llr_valid llr_data[*]}]

proc time_ports_flat {} {
    lassign [flat_reference] pin slow fast inside_slow inside_fast
    unset_input_delay -clock clk $::core_inputs
    unset_output_delay -clock clk $::core_outputs
    foreach {inputs outputs budget} $::port_groups {
        set_input_delay -clock clk -reference_pin $pin -max [expr {$budget + $inside_slow}] $inputs
    }
    set_output_delay -clock clk -reference_pin $pin -min [expr {-$inside_fast}] $::core_outputs
}

proc time_ports_as_constrained {} {
    unset_input_delay -clock clk $::core_inputs
    unset_output_delay -clock clk $::core_outputs
    foreach {inputs outputs budget} $::port_groups {
        set_input_delay  {*}$::core -max $budget $inputs
        set_input_delay  {*}$::core -min 0       $inputs
        set_output_delay {*}$::core -max $budget $outputs
        set_output_delay {*}$::core -min 0       $outputs
    }
}

# ============================================================================
# Hold ends that repair left
# ============================================================================

# Repair stopped short of the hold margin on llr_ready's flip-flops in run
# T33 (-8.1 ps at FF) with 25 to 52 ps of setup to spare at SS. Each such
# end gets buffers ahead of its D pin, as many as its setup slack pays for,
# and each output port short of hold in flat timing gets them ahead of its
# output buffer. They are SLVT for the ratio above (the library gives BUFx2
# 11.0 ps at FF and 17.9 ps at SS, at a 10 ps slew and 1.4 fF).
time_extracted
set mend_master BUFx2_ASAP7_75t_SL
set mend_fast   10.0
set mend_slow   20.0
set flat_margin 8.0
set vt_hold_target 3.0

# On ends that start at an input port the flow reads setup optimistically:
# in run T37 two mend buffers left u_llr_out.llr_valid at about +19.5 ps
# here, sign-off's timing of the top read +3.3 ps at SS, and flat timing
# -0.1 ps. Such ends keep 20 ps of the flow's setup instead of 3.
set mend_port_setup_margin 20
set mend_list  {}
set mend_setup {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
    set name   [get_full_name $pin]
    set hold   [get_property $pin slack_min]
    set setup  [get_property $pin slack_max]
    set margin $eco_setup_margin
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $late] && [get_property [get_property [lindex $late 0] startpoint] is_port]} {
        set margin $mend_port_setup_margin
    }
    set count [expr {min(int(ceil(($eco_hold_margin - $hold) / $mend_fast)),
                         int(floor(($setup - $margin) / $mend_slow)))}]
    lappend mend_list [list $name $count]
    dict set mend_setup $name [expr {$setup - $margin - max($count, 0) * $mend_slow}]
    puts [format "eco: %s hold %.1f ps, setup %.1f ps, %d buffers" $name $hold $setup [expr {max($count, 0)}]]
}

set output_holds {}
foreach port $core_outputs {
    dict set output_holds [get_full_name $port] [get_property $port slack_min]
}
time_ports_flat
foreach port $core_outputs {
    set hold [get_property $port slack_min]
    if {$hold >= $flat_margin} continue
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set load   [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength $load] != 1} {
        error "eco: [get_full_name $port] is not driven by an output buffer"
    }
    set count  [expr {int(ceil(($flat_margin - $hold) / $mend_fast))}]
    lappend mend_list [list [get_full_name $load] $count]
    puts [format "eco: %s flat hold %.1f ps, %d buffers at %s" [get_full_name $port] $hold $count [get_full_name $load]]
}
time_ports_as_constrained
dict for {name hold} $output_holds {
    if {abs([get_property [get_ports $name] slack_min] - $hold) > 0.05} {
        error [format "eco: %s reads %.1f ps of hold once its delays are set again, %.1f ps before" \
            $name [get_property [get_ports $name] slack_min] $hold]
    }
}

# An end short of hold that cannot pay for a whole buffer takes a slower
# threshold voltage on the cells of its early path instead, nearest the end
# first, one step at a time (SLVT to LVT to RVT), while its setup pays.
set vt_steps 0
foreach mend $mend_list {
    lassign $mend name count
    set pin  [get_pins $name]
    if {$count > 0 || [get_property $pin slack_min] >= $vt_hold_target} continue
    set spare [dict get $mend_setup $name]
    set path  [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} continue
        lappend cells [get_full_name [get_property $point_pin instance]]
    }
    foreach cell $cells {
        set inst   [[ord::get_db_block] findInst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> function vt]} continue
        set slower [[ord::get_db] findMaster ${function}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL"} continue
        set setup_before [get_property $pin slack_max]
        $inst swapMaster $slower
        set spare [expr {$spare - ($setup_before - [get_property $pin slack_max])}]
        if {$spare < 0} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            break
        }
        incr vt_steps
        puts [format "eco: %s to %s, hold %.1f ps" $cell [$slower getName] [get_property $pin slack_min]]
        if {[get_property $pin slack_min] >= $vt_hold_target} break
    }
}
puts "eco: $vt_steps cells to a slower threshold voltage on hold ends"

set mend_buffers {}
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set unchanged [$inst getName] 1
}
global_route -start_incremental
foreach mend $mend_list {
    lassign $mend name count
    if {$count <= 0} continue
    # The net loses its load pin, so its routed wire must go
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend mend_buffers [get_full_name [insert_buffer -buffer_cell $mend_master -load_pins $name \
            -buffer_name hold_mend -net_name hold_mend]]
    }
}
puts "eco: [llength $mend_buffers] buffers on hold ends"

# Sign-off read three pins of the QR unit's scan and repair nets at 325.6
# ps of slew against 320 ps at SS, where the flow's own limit is the same
# 320 ps (run T36). Slew is repaired once more with a 10% margin.
repair_design -slew_margin 10 -cap_margin 10

# Only the cells added here move while they legalize
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unchanged [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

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
