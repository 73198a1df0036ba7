# ============================================================================
# floorplan.tcl : engine outline, macros, pins, taps and scan swap
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints

# ============================================================================
# Outline
# ============================================================================

# Core size from synthesis at K = 4 (33,513 cells). Its logic of 5,153 um2
# grows by 1.35 for scan, clock tree and repair, the SRAM hold buffers add
# 340 um2 and the nine SRAMs take 11,938 um2, so at 62% utilization the core
# needs (5,153 x 1.35 + 340 + 11,938) / 0.62 = 31,024 um2. The height stays
# at the engine row pitch of 123.5 um, which the macros and their strips
# fill, and the width takes the rest.
set core_area   31024.0
set core_height 123.5
set core_width  [expr {$core_area / $core_height}]
set margin      1.08

set site_width  0.054
set row_height  0.270
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ============================================================================
# Channel store macros
# ============================================================================

# Four facing pairs stand along the west edge. Each pair holds bank 0
# (mirrored, pins east) and bank 1 (pins west) of one 128-bit slice around a
# shared pin channel with its output and staging registers. Pair 0 heads the
# read chain and stands nearest the datapath, and pairs stand back to back.
set store_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $store_macros] != 8} {
    error "expected 8 channel store macros, found [llength $store_macros]"
}

set macro_width   16.72
set macro_height  84.0
set pin_channel   12.96
set pair_width    [expr {2 * $macro_width + $pin_channel}]
# Macro rows start on a multiple of 2.16 um, where the M4 track grid
# (0.048 um from the die's origin) meets the row grid, so that every macro
# pin lies on a track. Off track, the router found no access to any of them.
set macro_step    2.16
set store_bottom  [expr {round(($core_bottom + ($core_height - $macro_height) / 2) / $macro_step) * $macro_step}]
set store_top     [expr {$store_bottom + $macro_height}]
set store_right   [expr {$core_left + 4 * $pair_width}]

foreach cell $store_macros {
    set name [get_full_name $cell]
    if {![regexp {g_pair\[(\d)\]\.u_pair\.u_bank(\d)} $name -> pair bank]} {
        error "channel store macro $name names no pair and bank"
    }
    set pair_left [expr {$core_left + (3 - $pair) * $pair_width}]
    if {$bank == 0} {
        place_macro -macro_name $name -orientation MY -exact \
            -location [list $pair_left $store_bottom]
    } else {
        place_macro -macro_name $name -orientation R0 -exact \
            -location [list [expr {$pair_left + $macro_width + $pin_channel}] $store_bottom]
    }
}

# Read and write chains
# The strips above and below the macros carry the chains across the store,
# so no cell may stand there. Their rows are cut back to the east end of the
# store as well, or taps would be placed under the blockage. Both edges are
# snapped outwards to the site and row grid.
set strip_right [expr {$core_left + ceil(($store_right - $core_left) / $site_width) * $site_width}]
set strip_low   [expr {$core_bottom + floor(($store_bottom - $core_bottom) / $row_height) * $row_height}]
set strip_high  [expr {$core_bottom + ceil(($store_top - $core_bottom) / $row_height) * $row_height}]
create_blockage -region [list $core_left $core_bottom $strip_right $strip_low]
create_blockage -region [list $core_left $strip_high $strip_right $core_top]

# Where the strips open into the datapath, their wires fan out over the
# cells. The first 10.8 um east of the store at strip height are kept clear
# in global placement by soft blockages, which repair and legalization may
# still use, because at full density the router left some 230 violations
# there.
set mouth_right [expr {$strip_right + 10.8}]
create_blockage -region [list $strip_right $core_bottom $mouth_right $strip_low] -soft
create_blockage -region [list $strip_right $strip_high $mouth_right $core_top] -soft

set block [ord::get_db_block]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [ord::microns_to_dbu $strip_low] && [$box yMax] <= [ord::microns_to_dbu $strip_high]} {
        continue
    }
    set site     [$row getSite]
    set name     [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient   [$row getOrient]
    set site_dbu [$site getWidth]
    set start    [ord::microns_to_dbu $strip_right]
    set sites    [expr {([$box xMax] - $start) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_dbu
}

# ============================================================================
# Candidate list macro
# ============================================================================

# It stands near the spine edge at the south, beside the LLR former and the
# LLR pins, with its pins facing the datapath. The gap to the edge leaves the
# pins behind it room to escape.
set cand_macro [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] { get_full_name $cell }]
if {[llength $cand_macro] != 1} {
    error "expected 1 candidate list macro, found [llength $cand_macro]"
}
set cand_width   16.72
set edge_gap     10.8
set cand_left    [expr {$core_right - $edge_gap - $cand_width}]
set cand_bottom  [expr {2 * $macro_step}]
place_macro -macro_name $cand_macro -orientation R0 -exact \
    -location [list $cand_left $cand_bottom]

# ============================================================================
# Pins
# ============================================================================

# Every pin lies on the east edge on M4, in the order of pin_order.txt from
# south to north, so that the mirrored engines keep the same order.
set pin_names {}
set order_file [open $::env(FLOW_DIR)/$level/pin_order.txt]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend pin_names "$bus\[$bit\]"
        }
    } else {
        lappend pin_names $line
    }
}
close $order_file

set port_count [llength [get_ports *]]
if {[llength $pin_names] != $port_count} {
    error "pin order lists [llength $pin_names] pins, the netlist has $port_count ports"
}

set track_pitch 0.048
set track_offset 0.012
set pin_margin  2.0
set span        [expr {$die_height - 2 * $pin_margin}]
set pin_tracks  [expr {int($span / [llength $pin_names] / $track_pitch)}]
if {$pin_tracks < 2} {
    error "edge too short for [llength $pin_names] pins on M4"
}
set pin_pitch   [expr {$pin_tracks * $track_pitch}]
set first_y     [expr {$track_offset + ceil(($pin_margin - $track_offset) / $track_pitch) * $track_pitch}]

set index 0
foreach pin $pin_names {
    set y [expr {$first_y + $index * $pin_pitch}]
    place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
    incr index
}
puts [format "PINS %d on M4, pitch %.3f um, from y %.3f to %.3f" \
    [llength $pin_names] $pin_pitch $first_y [expr {$first_y + ($index - 1) * $pin_pitch}]]

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.08 -halo_width_y 1.08

# ============================================================================
# Scan flops
# ============================================================================

set swapped [scan_swap_flops]
puts "SCAN swapped $swapped flops to scan flops"

# ============================================================================
# Pin channel fences
# ============================================================================

# Each pair's output, staging and chain registers must stand in its own pin
# channel. Left free, the placer pulled them towards the datapath, and the
# macro pins' nets then overflowed the ends of the channels. Other cells may
# still use the channels.

# A gate joins a pair's fence where it drives the pair's macros, or where
# all its outputs feed that pair's registers and macros. The write data
# drivers also feed the next pair's staging registers. The gates behind the
# chain's last register belong to the datapath, and fenced into pair 0 they
# drew 1,600 nets through its channel ends.
proc feeds_pair_only {inst group prefix} {
    set drives_macro 0
    set leaves_pair  0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            set leaves_pair 1
        }
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {$other eq $inst} {
                continue
            }
            set in_group [expr {[$other getGroup] ne "NULL" && [[$other getGroup] getName] eq [$group getName]}]
            set own_macro [expr {[[$other getMaster] isBlock] &&
                [string first $prefix [string map {\\ {}} [$other getName]]] == 0}]
            if {$own_macro} {
                set drives_macro 1
            } elseif {!$in_group} {
                set leaves_pair 1
            }
        }
    }
    return [expr {$drives_macro || !$leaves_pair}]
}

set block [ord::get_db_block]
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_left [expr {$core_left + (3 - $pair) * $pair_width}]
    set region [odb::dbRegion_create $block "pair_channel_$pair"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu [expr {$pair_left + $macro_width}]] [ord::microns_to_dbu $strip_low] \
        [ord::microns_to_dbu [expr {$pair_left + $macro_width + $pin_channel}]] [ord::microns_to_dbu $strip_high]
    set group [odb::dbGroup_create $region "pair_cells_$pair"]
    set prefix "u_chan_store.g_pair\[$pair\].u_pair."
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }

    # Logic ahead of the pair's registers and macros, walked back from their
    # inputs for up to four gates, so that the walk stops at shared logic
    # such as the write bus. With one gate level only, the enable logic of
    # the chain registers stood 180 um away in the datapath.
    set frontier {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq [$group getName]} {
            lappend frontier $inst
        } elseif {[[$inst getMaster] isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend frontier $inst
        }
    }
    set gates 0
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL"} {
                    continue
                }
                foreach driver_pin [$net getITerms] {
                    if {![$driver_pin isOutputSignal]} {
                        continue
                    }
                    set driver [$driver_pin getInst]
                    set master [$driver getMaster]
                    if {[$master isBlock] || [$driver getGroup] ne "NULL" ||
                        [string match SDFH* [$master getName]] || [string match ICG* [$master getName]] ||
                        [string match TIE* [$master getName]] || ![feeds_pair_only $driver $group $prefix]} {
                        continue
                    }
                    $group addInst $driver
                    lappend next $driver
                    incr gates
                }
            }
        }
        set frontier $next
    }
    puts "FENCE pair $pair: $members registers and $gates gates in its pin channel"
}

# ============================================================================
# Save
# ============================================================================

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "FLOORPLAN core %.2f x %.2f um, %.0f um2, macros %.0f um2" \
    $core_width $core_height [expr {$core_width * $core_height}] $macro_area]

save_stage floorplan
