# ============================================================================
# procs.tcl : stage set-up, save and report procedures
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries and views
# ============================================================================

proc read_timing_views {corner} {
    foreach lib [corner_lib_files $corner] {
        read_liberty $lib
    }
    foreach lib $::macro_lib_files {
        read_liberty $lib
    }
}

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lef_files] {
        read_lef $lef
    }
}

# The layout flow times func with scan_en free, so that the shift paths get
# hold repair and scan_en a buffer tree. Sign-off holds it at 0 by case
# analysis.
proc read_constraints {} {
    set ::env(SCAN_EN_FREE) 1
    read_sdc $::env(SDC_FILE)
    source $::layer_rc_tcl
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Stage databases
# ============================================================================

proc open_stage {previous} {
    read_timing_views slow
    read_db $::build_dir/$previous.odb
    read_constraints
}

# Setup at the slow corner and hold at both, for the stages with a clock tree
proc open_stage_corners {previous} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [corner_lib_files $corner] $::macro_lib_files] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$previous.odb
    read_constraints
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Tool hooks are sourced by name where the stage scripts ask for them.
proc run_hook {name} {
    set hook $::env(PNR_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {name} {
    set file $::report_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    puts [format "STAGE %s wns %.1f tns %.1f hold %.1f" $name \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Failing setup paths grouped by the RTL unit of their endpoint, with the
# worst path's registers and logic depth, so that the RTL can be fixed.
proc path_unit {pin_name} {
    set inst [regsub {/[^/]+$} $pin_name ""]
    if {[regexp {^(.*)\.[^.]+$} $inst -> unit]} {
        return $unit
    }
    return "(engine)"
}

proc report_failing_units {name} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set units {}
    foreach path_end $ends {
        set end_name   [get_full_name [$path_end pin]]
        set start_name [get_full_name [$path_end startpoint]]
        set slack      [expr {[$path_end slack] * 1e12}]

        # Pins run from the endpoint back to the startpoint and its clock.
        set cells {}
        foreach pin [[$path_end path] pins] {
            set full [get_full_name $pin]
            lappend cells [regsub {/[^/]+$} $full ""]
            if {$full eq $start_name} {
                break
            }
        }
        set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]

        set unit [path_unit $end_name]
        if {[dict exists $units $unit]} {
            lassign [dict get $units $unit] count total worst
            dict set units $unit [lreplace [dict get $units $unit] 0 1 [expr {$count + 1}] [expr {$total + $slack}]]
        } else {
            dict set units $unit [list 1 $slack $slack $depth $start_name $end_name]
        }
    }

    set rows {}
    dict for {unit entry} $units {
        lappend rows [list $unit {*}$entry]
    }
    set file [open $::report_dir/$name.units.rpt w]
    puts $file [format "%-32s %6s %10s %8s %6s  %s" unit ends tns_ps wns_ps depth "worst path"]
    foreach row [lsort -real -index 2 $rows] {
        lassign $row unit count total worst depth start_name end_name
        set line [format "%-32s %6d %10.1f %8.1f %6d  %s -> %s" $unit $count $total $worst $depth $start_name $end_name]
        puts $file $line
        puts "UNIT $line"
    }
    close $file
}
