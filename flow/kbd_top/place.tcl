# ============================================================================
# place.tcl : top placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/kbd_top/scan_chains.tcl
source $::env(FLOW_DIR)/kbd_top/regions.tcl

read_engine_timing slow
open_stage pdn
set_top_layers
set_dont_use $dont_use_cells
run_hook place_setup

set block [ord::get_db_block]

# ============================================================================
# Global placement
# ============================================================================

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        $inst setPlacementStatus FIRM
    }
}

# Most of the free area is spine, channels and the region south of the
# notch. A moderate target keeps each spine stage near its row instead of
# spreading it over the free area. The placer must not buffer or size while
# it spreads, because a cell that it adds joins no region and the QR unit
# would then be split along its region's edge.
set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 -random_seed 1 \
    -keep_resize_below_overflow 0

# Scan chains
# Stitched once the flops have places. Chains 32 to 38 take the core
# domain's flops and chain 39 the fabric domain's.
stitch_top_chains clk  32 7
stitch_top_chains hclk 39 1
global_placement -incremental -timing_driven -density $density -pad_left 1 -pad_right 1 -random_seed 1 \
    -keep_resize_below_overflow 0

# ============================================================================
# Ports and electrical repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair may otherwise fold a port buffer into the logic behind it, which
# left llr_ready driving gates straight from its pin. Only the net between a
# pin and its own buffer is kept, so that test_mode, which has no buffer
# under case analysis, is still buffered by repair.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer]} continue
    set_dont_touch [get_nets [$net getName]]
}

# The channel-estimate pins border engine 5, so their port buffers go into
# the QR unit's region south of the notch's corner
set qr_group [$block findGroup qr_region]
foreach bterm [$block getBTerms] {
    if {![string match ch_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getGroup] eq "NULL"} {
            $qr_group addInst [$iterm getInst]
        }
    }
}

repair_design
join_regions $block $unit_regions 10
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 5
join_regions $block $unit_regions 10
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage place

# Worst setup path of each unit, by the instance at the path's end
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [get_full_name [$path_end pin]]
    set inst    [lindex [split $end_pin /] 0]
    if {![string match */* $end_pin]} {
        set unit port
    } elseif {[regexp {^u_eng_[0-7]$} $inst]} {
        set unit $inst
    } else {
        set unit [unit_of_name $inst]
    }
    if {$unit eq ""} {
        set unit top
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [sta::time_sta_ui [$path_end slack]] $end_pin]
    }
}
set unit_report [open $report_dir/place.units.rpt w]
puts $unit_report [format "%-18s %10s  %s" unit slack_ps endpoint]
dict for {unit entry} $worst {
    puts $unit_report [format "%-18s %10.1f  %s" $unit {*}$entry]
}
close $unit_report

save_stage place

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing after the save, so that the stage's database keeps no
# guides. Overflow at the channel mouths or over the engines shows here,
# before the outline is frozen.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place.congestion.rpt
