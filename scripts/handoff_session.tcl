# ============================================================================
# handoff_session.tcl : the top's hand-off read as a chip team reads it
# ============================================================================

# Reads only the two hand-off folders and the kit's Liberty into a new
# timing session: the top's routed netlist, its parasitics and func
# constraints, with the engine's timing view of the same corner in place of
# each engine. Reports the worst setup and hold of each port group.
#
#   sta -no_splash -exit scripts/handoff_session.tcl
#   with HANDOFF_TOP, HANDOFF_ENGINE and HANDOFF_CORNER (slow or fast) set

source flow/common/platform.tcl

set top_dir    $::env(HANDOFF_TOP)
set engine_dir $::env(HANDOFF_ENGINE)
set corner     $::env(HANDOFF_CORNER)
set kit        [dict get {slow SS fast FF} $corner]

set inputs [list $engine_dir/kbd_engine_$kit.lib $top_dir/kbd_top.v $top_dir/kbd_top_$kit.spef \
    $top_dir/kbd_top.func.sdc]
foreach file $inputs {
    if {![file exists $file]} {
        puts "HANDOFF FAIL: $file is missing"
        exit 1
    }
}

foreach lib [corner_lib_files $corner] {
    read_liberty $lib
}
read_liberty $engine_dir/kbd_engine_$kit.lib
read_verilog $top_dir/kbd_top.v
link_design kbd_top
read_spef $top_dir/kbd_top_$kit.spef
read_sdc $top_dir/kbd_top.func.sdc

# ============================================================================
# Port groups
# ============================================================================

set groups {
    {rx_valid, rx_data}         from {rx_valid rx_data*}
    {rx_ready}                  to   {rx_ready}
    {ch_valid, ch_data}         from {ch_valid ch_data*}
    {ch_ready}                  to   {ch_ready}
    {llr_ready}                 from {llr_ready}
    {llr_valid, llr_data}       to   {llr_valid llr_data*}
    {AHB-Lite inputs}           from {hsel haddr* htrans* hwrite hsize* hwdata* hready}
    {AHB-Lite outputs}          to   {hreadyout hresp* hrdata*}
    {hresetn}                   from {hresetn}
    {rst_n}                     from {rst_n}
}

proc worst {direction ports delay} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

puts [format "HANDOFF %s func %-24s %10s %10s" $kit ports setup_ps hold_ps]
foreach {name direction ports} $groups {
    puts [format "HANDOFF %s func %-24s %10s %10s" $kit $name \
        [worst $direction $ports max] [worst $direction $ports min]]
}

# Clock pins whose minimum period exceeds the clock's, and the parasitics
# that the SPEF left out
report_check_types -min_period -violators
report_parasitic_annotation
