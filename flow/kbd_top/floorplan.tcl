# ============================================================================
# floorplan.tcl : L outline, engine array, unit regions and pins
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/kbd_top/scan_chains.tcl
source $::env(FLOW_DIR)/kbd_top/regions.tcl

read_physical_views
read_lef $engine_lef
read_timing_views slow
read_engine_timing slow
read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Snaps a value in microns down (or to the nearest) multiple of step
proc on_grid {value step {how floor}} {
    set units [expr {round($value * 1000)}]
    set grain [expr {round($step * 1000)}]
    if {$how eq "floor"} {
        set count [expr {$units / $grain}]
    } else {
        set count [expr {round(double($units) / $grain)}]
    }
    return [expr {$count * $grain / 1000.0}]
}

# ============================================================================
# Outline
# ============================================================================

# Bounding box of 3:2 from the area derivation, notched at the north-east
# corner for the channel-estimation block. Widths are kept on a multiple of
# the site and the M4/M5 track pitch, heights on the row pitch. The area
# comes from the routed engine's abstract (253.368 x 125.550 um) and the
# top's synthesized cell area of 8,938 um2 times 1.35:
# (8 x 31,810 + 12,066) / 0.62 / 0.895 = 480,300 um2 of box.
set box_width          849.6
set box_height         566.4
set notch_width_share  0.30
set notch_height_share 0.35

set site_width  0.054
set row_height  0.270
set die_width   [on_grid $box_width  0.432 nearest]
set die_height  [on_grid $box_height $row_height nearest]
set notch_x     [on_grid [expr {(1.0 - $notch_width_share) * $die_width}] $site_width nearest]
set notch_y     [on_grid [expr {(1.0 - $notch_height_share) * $die_height}] $row_height nearest]

# The notch is left out of the die itself, so it has no rows, grid, cells or
# wires. The core is the whole die.
set outline [list \
    0          0 \
    $die_width 0 \
    $die_width $notch_y \
    $notch_x   $notch_y \
    $notch_x   $die_height \
    0          $die_height]

initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $tracks_tcl
set_top_layers

# The row under the notch's south edge has its upper rail on that edge, where
# the grid's straps end short of it, so it stops at the notch's x instead.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set count [expr {($notch_x_dbu - $row_x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count $spacing
}

# The rows along the die's south and north edges would put a rail half
# outside the die, and with it the grid's vias onto that rail, so the
# outermost row on each of those edges is removed.
set die_height_dbu [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_height_dbu} {
        odb::dbRow_destroy $row
    }
}

# ============================================================================
# Engines
# ============================================================================

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} continue
    if {![regexp {^u_eng_([0-7])$} [$inst getName] -> index]} {
        error "floorplan: engine instance [$inst getName] does not follow u_eng_N"
    }
    dict set engines $index $inst
}
if {[dict size $engines] != 8} {
    error "floorplan: found [dict size $engines] engines, expected 8"
}

set master        [[dict get $engines 0] getMaster]
set engine_width  [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]

# Row pitch is a whole number of M6 strap periods, so every engine sees the
# top's supply ties at the same heights. The channel then lies between
# 7.6 and 11.92 um.
set strap_period 4.32
set channel_min  7.6
set row_pitch    [expr {$strap_period * ceil(($engine_height + $channel_min) / $strap_period)}]
set channel      [expr {$row_pitch - $engine_height}]
if {$channel > 12.0} {
    error "floorplan: channel of $channel um exceeds 12 um"
}

# The left column is flush with the west edge and the right column with the
# notch. The rows are flush with the north edge and the remaining height
# becomes a strip along the south edge. Origins stay on the M4 track pitch so
# that the engine pins land on the top's tracks in both orientations.
set left_x   0.0
set right_x  [on_grid [expr {$notch_x - $engine_width}] $site_width]
set bottom_y [on_grid [expr {$die_height - 3 * $row_pitch - $engine_height}] 0.048]
if {$bottom_y < 0} {
    error "floorplan: four rows of $engine_height um do not fit in $die_height um"
}
set spine_x0 [expr {$left_x + $engine_width}]
set spine_x1 $right_x

dict for {index inst} $engines {
    set row [expr {$index / 2}]
    set y   [expr {$bottom_y + $row * $row_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
}

puts [format "floorplan: die %.3f x %.3f, notch from (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]
puts [format "floorplan: engine %.3f x %.3f, row pitch %.3f, channel %.3f, south strip %.3f" \
    $engine_width $engine_height $row_pitch $channel $bottom_y]
puts [format "floorplan: spine from x %.3f to %.3f (%.3f um)" $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}]]
dict for {index inst} $engines {
    set box [$inst getBBox]
    puts [format "floorplan: u_eng_%d at (%.3f, %.3f) %s" $index \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# ============================================================================
# Channels
# ============================================================================

# Soft blockages over the channels and over the strip under the engines.
# Global placement keeps logic in the spine and south of the notch, while
# port buffers and repeaters that repair adds may still stand there.
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$row == 0 ? 0.0 : $bottom_y + ($row - 1) * $row_pitch + $engine_height}]
    set y1 [expr {$bottom_y + $row * $row_pitch}]
    create_blockage -soft -region [list $left_x $y0 $spine_x0 $y1]
    create_blockage -soft -region [list $spine_x1 $y0 $notch_x $y1]
}

# ============================================================================
# Taps
# ============================================================================

# Rows keep 2.16 um from the spine edge of an engine for pin access and two
# rows from its north and south edges.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 2.16 \
    -halo_width_y 0.54

# ============================================================================
# Scan flops
# ============================================================================

# Swapped ahead of the regions, because a swapped flop is a new instance.
# The first stage of each synchronizer goes back to a plain flop.
set swapped [scan_swap_flops]
set kept    [unscan_flops {*.stage1*}]
puts "floorplan: $swapped flops swapped to scan flops, $kept synchronizer stages kept plain"

# ============================================================================
# Unit regions
# ============================================================================

# Regions are sized from the cell area of their units, with the gates that
# synthesis names by number counted to the unit whose logic they serve
set label       [label_units $block]
set south_width [expr {$die_width - $notch_x}]

# Register file, its reset synchronizer and the crossing handshakes on the
# south edge, above the AHB-Lite pins
set fabric_units   {u_regfile u_cdc u_fabric_rst_sync}
set fabric_density 0.55
set fabric_area    [expr {[unit_area $block $label $fabric_units] / $fabric_density}]
set fabric_height  [on_grid [expr {max(20.0, $fabric_area / $south_width)}] $row_height]
make_region $block fabric_region [list $notch_x 0.0 $die_width $fabric_height]

# QR unit and the estimate port's set control at the notch's inner corner,
# so that the estimate pins and the QR word's hop west to the spine both
# start beside it. The region spans the notch's width and is sized for a
# cell density of 0.30, which leaves room for the cells that repair adds.
set qr_density 0.30
set qr_area    [expr {[unit_area $block $label {u_qr u_set_ctrl}] / $qr_density}]
set qr_height  [on_grid [expr {max(20.0, $qr_area / $south_width)}] $row_height]
make_region $block qr_region [list $notch_x [expr {$notch_y - $qr_height}] $die_width $notch_y]

# Vector port stage in the west half of the spine at the mouth of the middle
# channel. rx_ready then reaches its pin and sees rx_valid within the cycle,
# and the spine's middle registers and the set control are one hop away.
set spine_width [expr {$spine_x1 - $spine_x0}]
set rx_density  0.45
set rx_width    [expr {$spine_width / 2}]
set rx_height   [on_grid [expr {[unit_area $block $label u_rx_in] / $rx_density / $rx_width}] $row_height nearest]
set rx_middle   [expr {$bottom_y + $row_pitch + ($engine_height + $row_pitch) / 2}]
make_region $block rx_region [list $spine_x0 [expr {$rx_middle - $rx_height / 2}] \
    [expr {$spine_x0 + $rx_width}] [expr {$rx_middle + $rx_height / 2}]]

# LLR output stage across the foot of the spine, above the LLR pins, because
# llr_ready has less than half the period left inside the die
set llr_density 0.35
set llr_height  [on_grid [expr {max(8.0, [unit_area $block $label u_llr_out] / $llr_density / $spine_width)}] $row_height]
make_region $block llr_region [list $spine_x0 0.0 $spine_x1 $llr_height]

join_regions $block $unit_regions

# ============================================================================
# Pins
# ============================================================================

set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_shape    {M4 {0.5 0.024} M5 {0.024 0.5} M6 {0.5 0.032} M7 {0.032 0.5}}

# Puts pins in a line along one edge, cycling through the layers; each pin is
# moved onto the nearest track of its layer
proc place_pin_line {names layers edge edge_at from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        set layer  [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [dict get $::track_offset $layer]
        set pitch  [dict get $::track_pitch $layer]
        set along  [expr {$from + $index * $step}]
        set along  [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        lassign [dict get $::pin_shape $layer] width height
        switch $edge {
            west  { set location [list [expr {$edge_at + $width / 2}] $along] }
            east  { set location [list [expr {$edge_at - $width / 2}] $along] }
            south { set location [list $along [expr {$edge_at + $height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        incr index
    }
    puts [format "floorplan: %d pins on %s from %.3f to %.3f on %s" $count $edge $from $to [join $layers ,]]
}

set groups {rx ch llr spine_foot scan_in scan_out fabric}
foreach group $groups {
    set pins($group) {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^rx_}                              { lappend pins(rx) $name }
        {^ch_}                              { lappend pins(ch) $name }
        {^llr_}                             { lappend pins(llr) $name }
        {^(clk|rst_n|scan_en|test_mode)$}   { lappend pins(spine_foot) $name }
        {^scan_in}                          { lappend pins(scan_in) $name }
        {^scan_out}                         { lappend pins(scan_out) $name }
        {^(h[a-z]+|hclk|hresetn)(\[|$)}      { lappend pins(fabric) $name }
        default { error "floorplan: port $name belongs to no pin group" }
    }
}
foreach group $groups {
    set pins($group) [lsort -dictionary $pins($group)]
}

# Received vectors on the west edge in the middle channel, on M4 and M6
set middle_y0 [expr {$bottom_y + $row_pitch + $engine_height}]
set middle_y1 [expr {$bottom_y + 2 * $row_pitch}]
place_pin_line $pins(rx) {M4 M6} west 0.0 [expr {$middle_y0 + 0.3}] [expr {$middle_y1 - 0.3}]

# Channel estimates on the notch's west-facing edge just above the inner
# corner, which bounds the die on its east. The edge borders an engine, so
# only M6 serves.
# The M6 supply ties cross that edge every 2.16 um (VDD and VSS in turn,
# 0.288 um wide, the first 1.08 um above the lowest engine), so the pins
# take only the tracks between them. Pins on a tie left the router 228
# shorts and end-of-line faults.
set ch_tracks {}
set track [expr {0.016 + 0.064 * ceil(($notch_y + 0.5 - 0.016) / 0.064)}]
while {[llength $ch_tracks] < [llength $pins(ch)]} {
    set phase [expr {fmod($track - ($bottom_y + 1.08), 2.16)}]
    if {$phase > 0.54 && $phase < 1.91} {
        lappend ch_tracks $track
    }
    set track [expr {$track + 0.128}]
}
# The router takes the notch for wide metal, so a pin that touches the
# notch's edge breaks the M6 spacing to it. The pins stand 72 nm inside the
# edge, the M6 spacing to metal wider than 32 nm.
set notch_gap 0.072
foreach name $pins(ch) along $ch_tracks {
    place_pin -pin_name $name -layer M6 -location [list [expr {$notch_x - $notch_gap - 0.25}] $along] -pin_size {0.5 0.032}
}
puts [format "floorplan: %d pins on east from %.3f to %.3f on M6, between the ties" \
    [llength $pins(ch)] [lindex $ch_tracks 0] [lindex $ch_tracks end]]

# Clock, core reset and test controls at the spine's foot, LLRs either side
set spine_mid  [expr {($spine_x0 + $spine_x1) / 2}]
set foot_half  3.0
place_pin_line $pins(spine_foot) {M7} south 0.0 [expr {$spine_mid - $foot_half}] [expr {$spine_mid + $foot_half}]
set llr_half   [expr {[llength $pins(llr)] / 2}]
place_pin_line [lrange $pins(llr) 0 [expr {$llr_half - 1}]] {M5} south 0.0 \
    [expr {$spine_x0 + 3.0}] [expr {$spine_mid - $foot_half - 2.0}]
place_pin_line [lrange $pins(llr) $llr_half end] {M5} south 0.0 \
    [expr {$spine_mid + $foot_half + 2.0}] [expr {$spine_x1 - 3.0}]

# Scan inputs under the left column, outputs under the right, matching the
# direction of the engine-pair chains
place_pin_line $pins(scan_in)  {M5} south 0.0 [expr {$left_x + 10.0}] [expr {$spine_x0 - 10.0}]
place_pin_line $pins(scan_out) {M5} south 0.0 [expr {$spine_x1 + 10.0}] [expr {$notch_x - 10.0}]

# AHB-Lite, hclk and hresetn under the register file, clock in the middle
set fabric_pins [lsearch -all -inline -not -regexp $pins(fabric) {^(hclk|hresetn)$}]
set middle      [expr {[llength $fabric_pins] / 2}]
set fabric_pins [linsert $fabric_pins $middle hclk hresetn]
place_pin_line $fabric_pins {M5} south 0.0 [expr {$notch_x + 5.0}] [expr {$die_width - 5.0}]

# ============================================================================
# Report and save
# ============================================================================

report_stage floorplan
save_stage floorplan
