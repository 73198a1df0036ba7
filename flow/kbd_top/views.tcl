# ============================================================================
# views.tcl : top abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl

# One corner a session, or the fast view takes the slow clock-to-output.
# The shift views time the scan ports, which func leaves out.
set corner    $::env(VIEW_CORNER)
set mode      func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set ::env(SIGNOFF_MODE) $mode
set view_name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
set views_dir $build_dir/views
file mkdir $views_dir

read_timing_views $corner
read_engine_timing $corner
read_db $build_dir/final.odb

# Constraints as sign-off reads them in the mode, without the driving cells,
# which the view would count into every arc.
set sdc_text [read [set sdc_file [open $::env(SDC_FILE)]]]
close $sdc_file
set view_sdc $views_dir/$view_name.sdc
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

write_timing_model -library_name $view_name -cell_name $level $views_dir/$view_name.lib

# The abstract comes with the func view at SS
if {$corner eq "slow" && $mode eq "func"} {
    source $::env(FLOW_DIR)/kbd_top/abstract.tcl
}
