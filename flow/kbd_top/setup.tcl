# ============================================================================
# setup.tcl : engine views and layers for the top stages
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

# ============================================================================
# Engine views
# ============================================================================

set engine_master kbd_engine
set engine_views  build/kbd_engine/views
if {[info exists ::env(ENGINE_VIEW_DIR)] && $::env(ENGINE_VIEW_DIR) ne ""} {
    set engine_views $::env(ENGINE_VIEW_DIR)
}
set engine_lef $engine_views/$engine_master.lef

proc read_engine_timing {corner} {
    read_liberty $::engine_views/${::engine_master}_$corner.lib
}

# ============================================================================
# Unit regions
# ============================================================================

# Global placement keeps other cells out of a region, so only units that
# talk mostly among themselves, and the port stages, get one. The spine
# units find their places by timing.
set unit_regions {
    u_qr              qr_region
    u_set_ctrl        qr_region
    u_rst_hop         qr_region
    u_rx_in           rx_region
    u_llr_out         llr_region
    u_regfile         fabric_region
    u_cdc             fabric_region
    u_fabric_rst_sync fabric_region
}

# ============================================================================
# Layers
# ============================================================================

# Top signals use M2 to M7. Over the engines only M6 and M7 are free, which
# the engine abstract enforces by its obstructions up to M5.
set signal_layers M2-M7
set clock_layers  M4-M7

proc set_top_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ============================================================================
# Engine views by corner
# ============================================================================

# The stages with a clock tree read the slow view for setup and the fast one
# for hold, once the corners exist.
proc read_engine_corners {} {
    foreach corner {slow fast} {
        read_liberty -corner $corner $::engine_views/${::engine_master}_$corner.lib
    }
}

# Mean clock arrival over the engine's registers, from its clk pin, as the
# engine's views session measured it on the routed engine. Times in ps.
proc engine_mean_insertion {corner} {
    set file [open $::engine_views/${::engine_master}_$corner.arrival]
    set text [read $file]
    close $file
    if {![regexp {mean_register_arrival_ps\s+([0-9.]+)} $text -> value]} {
        error "engine_mean_insertion: no mean register arrival in the $corner view"
    }
    return $value
}

# ============================================================================
# Clock arrival at the engine boundary
# ============================================================================

# Registers of the top on a path into or out of an engine, found through the
# engine pins, so that the names that synthesis gives them play no part
proc engine_port_registers {} {
    set engines [get_cells -filter "ref_name == $::engine_master" *]
    set clock_pins {}
    foreach pin [get_fanin -to [get_pins -of_objects $engines -filter "direction == input"] -startpoints_only] {
        if {[get_property $pin is_register_clock] && [get_property [get_property $pin instance] ref_name] ne $::engine_master} {
            dict set clock_pins [get_full_name $pin] 1
        }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $engines -filter "direction == output"] -endpoints_only] {
        set inst [get_property $pin instance]
        if {$inst eq "" || [get_property $inst ref_name] eq $::engine_master} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    return [dict keys $clock_pins]
}

# Late arrival at the slow corner and early arrival at the fast one, at each
# engine's registers (clk pin plus the engine's mean register arrival) and at the top's
# registers that talk to the engines, grouped by unit
proc report_engine_clocks {name} {
    set file [open $::report_dir/$name.engine_clocks.rpt w]
    puts $file [format "%-24s %6s %9s %9s %9s %9s %9s" point count late_min late_mean late_max early_min early_max]

    set late_all  {}
    set early_all {}
    foreach inst [get_cells -filter "ref_name == $::engine_master" *] {
        set pin   [get_pins -of_objects $inst -filter "is_clock == 1"]
        set late  [expr {[get_property $pin arrival_max_rise] + [engine_mean_insertion slow]}]
        set early [expr {[get_property $pin arrival_min_rise] + [engine_mean_insertion fast]}]
        lappend late_all $late
        lappend early_all $early
        puts $file [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $inst] 1 $late $late $late $early $early]
    }
    set engine_late $late_all

    set units {}
    foreach pin_name [engine_port_registers] {
        set pin  [get_pins $pin_name]
        set unit [unit_of_name $pin_name]
        if {$unit eq ""} {
            set unit top
        }
        dict lappend units $unit [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    set spine_late {}
    dict for {unit entries} $units {
        set late  [lmap entry $entries {lindex $entry 0}]
        set early [lmap entry $entries {lindex $entry 1}]
        lappend late_all {*}$late
        lappend early_all {*}$early
        lappend spine_late {*}$late
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts $file [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $unit [llength $entries] \
            [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $file

    set late_skew  [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early_all] - [tcl::mathfunc::min {*}$early_all]}]
    set offset     [expr {[tcl::mathop::+ {*}$engine_late] / [llength $engine_late] - [tcl::mathop::+ {*}$spine_late] / [llength $spine_late]}]
    puts [format "CLOCK %s engines and port registers: late skew %.1f, early skew %.1f, engines minus spine %.1f ps" \
        $name $late_skew $early_skew $offset]
}
