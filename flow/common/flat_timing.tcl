# ============================================================================
# flat_timing.tcl : top and engines timed flat, one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set mode       $::env(SIGNOFF_MODE)
set corner     $::env(FLAT_CORNER)
set top_dir    $::env(TOP_BUILD)
set engine_dir $::env(ENGINE_BUILD)
set out_dir    $::env(FLAT_DIR)/${mode}_$corner
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The engine's own netlist stands in for its timing view, so that paths run
# from register to register across the engine's edge.
foreach lib [concat [corner_lib_files $corner] $macro_lib_files] {
    read_liberty $lib
}
read_verilog $engine_dir/final.v
read_verilog $top_dir/final.v
link_design kbd_top

set engines [lsort [lmap cell [get_cells -filter "ref_name == kbd_engine" *] {get_full_name $cell}]]
if {[llength $engines] != 8} {
    error "flat timing: [llength $engines] engine instances, expected 8"
}
read_spef $top_dir/final.spef
foreach engine $engines {
    read_spef -path $engine $engine_dir/final.spef
}

# Sign-off's view of the clocks, so the flow's relaxations stay off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set report $out_dir/timing.rpt
report_parasitic_annotation > $out_dir/annotation.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_ends  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]

set summary [open $out_dir/summary.txt w]
puts $summary [format "FLAT %s %s setup %.1f ps (%d ends) hold %.1f ps (%d ends)" \
    $mode $corner $setup $setup_ends $hold $hold_ends]
# Worst paths through each engine's edge
foreach engine $engines {
    set through [get_pins $engine/*]
    set late  [find_timing_paths -path_delay max -through $through -group_path_count 1]
    set early [find_timing_paths -path_delay min -through $through -group_path_count 1]
    puts $summary [format "FLAT %s %s %s edge setup %.1f hold %.1f" $mode $corner $engine \
        [expr {[llength $late] ? [[lindex $late 0] slack] * 1e12 : 1e9}] \
        [expr {[llength $early] ? [[lindex $early 0] slack] * 1e12 : 1e9}]]
}

# ============================================================================
# Worst paths through each port group of each engine
# ============================================================================

# A group is one bus or single port of the engine. Groups with no timed path
# through them, such as clk or the scan inputs in func, are written as n/a.
proc worst_through {pins delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}]
}

set group_report [open $out_dir/group_slack.rpt w]
puts $group_report [format "%-8s %-16s %-6s %5s %9s %9s" engine group dir pins setup_ps hold_ps]
foreach engine $engines {
    set groups {}
    foreach pin [get_pins $engine/*] {
        set port [regsub {^.*/} [get_full_name $pin] ""]
        dict lappend groups [regsub {\[\d+\]$} $port ""] $pin
    }
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        set direction [get_property [lindex $pins 0] direction]
        puts $group_report [format "%-8s %-16s %-6s %5d %9s %9s" $engine $group $direction [llength $pins] \
            [worst_through $pins max] [worst_through $pins min]]
    }
}
close $group_report

# ============================================================================
# Clock arrival at the port registers of both levels
# ============================================================================

# Late arrival at the clock pins of the registers on each engine's port
# paths, inside the engine and in the top, read in one timing graph. The scan
# and clock pins are left out, because scan_en reaches every register.
proc clock_pins_of {pins} {
    set clock_pins {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst eq ""} continue
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    return [dict keys $clock_pins]
}

proc arrival_figures {pin_names} {
    set late [lmap name $pin_names {expr {[get_property [get_pins $name] arrival_max_rise]}}]
    if {![llength $late]} {
        error "flat timing: no port registers found"
    }
    return [list [llength $late] [tcl::mathfunc::min {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}

set clock_report [open $out_dir/port_clocks.rpt w]
puts $clock_report [format "%-8s %-7s %6s %8s %8s %8s" engine side count min_ps mean_ps max_ps]
set worst_offset 0.0
foreach engine $engines {
    set inputs  [get_pins -filter "direction == input" $engine/*]
    set outputs [get_pins -filter "direction == output" $engine/*]
    set inputs  [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(clk|scan_en|scan_in\[\d+\])$}]
    set outputs [lsearch -all -inline -not -regexp [lmap pin $outputs {get_full_name $pin}] {/scan_out\[\d+\]$}]
    set inner {}
    set outer {}
    foreach pin [concat [get_fanout -from [get_pins $inputs] -endpoints_only] \
                        [get_fanin -to [get_pins $outputs] -startpoints_only]] {
        if {[string first "$engine/" [get_full_name $pin]] == 0} {
            lappend inner $pin
        } else {
            lappend outer $pin
        }
    }
    foreach pin [concat [get_fanin -to [get_pins $inputs] -startpoints_only] \
                        [get_fanout -from [get_pins $outputs] -endpoints_only]] {
        if {[string first "$engine/" [get_full_name $pin]] != 0} {
            lappend outer $pin
        }
    }
    set engine_side [arrival_figures [clock_pins_of $inner]]
    set top_side    [arrival_figures [clock_pins_of $outer]]
    puts $clock_report [format "%-8s %-7s %6d %8.1f %8.1f %8.1f" $engine engine {*}$engine_side]
    puts $clock_report [format "%-8s %-7s %6d %8.1f %8.1f %8.1f" $engine top {*}$top_side]
    set offset [expr {[lindex $engine_side 2] - [lindex $top_side 2]}]
    set spread [expr {max([lindex $engine_side 3], [lindex $top_side 3]) - min([lindex $engine_side 1], [lindex $top_side 1])}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
    puts $summary [format "FLAT %s %s %s clock insertion engine %.1f top %.1f ps, offset %.1f, skew %.1f ps" \
        $mode $corner $engine [lindex $engine_side 2] [lindex $top_side 2] $offset $spread]
}
close $clock_report
puts $summary [format "FLAT %s %s clock offset engine minus top, worst %.1f ps" $mode $corner $worst_offset]
close $summary
puts [read [set file [open $out_dir/summary.txt]]]
close $file
