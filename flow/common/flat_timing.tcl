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
close $summary
puts [read [set file [open $out_dir/summary.txt]]]
close $file
