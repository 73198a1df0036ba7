# ============================================================================
# views.tcl : engine abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

# One corner a session, or the fast view takes the slow clock-to-output.
set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_timing_views $corner
read_db $build_dir/final.odb

# Constraints as sign-off reads them in func, without the driving cells,
# which the view would count into every arc.
set sdc_text [read [set sdc_file [open $::env(SDC_FILE)]]]
close $sdc_file
set view_sdc $views_dir/$level.$corner.sdc
set sdc_copy [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_copy $line
    }
}
close $sdc_copy

set ::clock_tree_built 1
read_sdc $view_sdc
source $layer_rc_tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
run_hook kbd_engine/views_setup

# Mean clock arrival over the registers, which the top balances against
set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
set arrival_file [open $views_dir/${level}_$corner.arrival w]
puts $arrival_file [format "mean_register_arrival_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $arrival_file [format "registers %d" [llength $arrivals]]
close $arrival_file

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    # Every layer that the engine uses is blocked over its whole area. A
    # detailed abstract left gaps along its north edge, where the top's M5
    # straps and wires ran inside the engine.
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
