# ============================================================================
# pdn.tcl : supply mesh from M1 rails to M9 under the bumps
# ============================================================================

source $::env(FLOW_DIR)/kbd_top/setup.tcl

read_engine_timing slow
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Engine rows
# ============================================================================

set engine_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engine_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
}
set engine_bottom [lindex [lsort -real $engine_bottom] 0]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps in the top's own rows
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5

# M6 ties to the engines' M5 straps. The period of 4.32 um divides the row
# pitch and the offset counts from the lowest engine, so the ties fall at the
# same heights in every engine. The heights are printed below.
set tie_period 4.32
set tie_width  0.288
set tie_offset [expr {fmod($engine_bottom, $tie_period) + 1.08}]
add_pdn_stripe -grid core -layer M6 -width $tie_width -pitch $tie_period -offset $tie_offset -starts_with POWER

# M7 carries current only from the M8 straps down to the ties. A strap of
# each rail every 2.7 um keeps every engine M5 strap within 1.35 um of an
# M7 crossing, in both columns.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 2.7 -offset 0.675

# One M8 strap lies over every M6 tie, on the same centre line, so that the
# current reaches each tie through a via stack and not along M7. The width
# leaves M8's 1 um spacing to the other rail's strap 2.16 um away.
add_pdn_stripe -grid core -layer M8 -width 1.08 -pitch $tie_period -offset $tie_offset -starts_with POWER

# M9 straps of at most 2 um, eight a rail every 50 um. VDD straps are
# centred under the VDD bump columns at x = 25 + 50i, and VSS straps lie
# 3.125 um to either side of the VSS columns at x = 50 + 50i.
set bump_pitch  50.0
set m9_pitch    [expr {$bump_pitch / 8}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $m9_pitch \
    -offset [expr {$bump_pitch / 2 - 3 * $m9_pitch}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart and break the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Engine ties
# ============================================================================

define_pdn_grid -macro -name engine_ties -cells $engine_master -voltage_domains CORE -halo 0
add_pdn_connect -grid engine_ties -layers {M5 M6}

pdngen

# The grid's straps reach 9 nm past the die's south and north edges, as far
# as the rails on the edge rows would have, which the floorplan removed. Each
# supply wire is clipped to the die's box.
set die [$block getDieArea]
set clipped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set x0 [expr {max([$wire xMin], [$die xMin])}]
            set y0 [expr {max([$wire yMin], [$die yMin])}]
            set x1 [expr {min([$wire xMax], [$die xMax])}]
            set y1 [expr {min([$wire yMax], [$die yMax])}]
            if {$x0 == [$wire xMin] && $y0 == [$wire yMin] && $x1 == [$wire xMax] && $y1 == [$wire yMax]} continue
            odb::dbSBox_create $swire [$wire getTechLayer] $x0 $y0 $x1 $y1 [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            incr clipped
        }
    }
}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x0 [expr {max([$box xMin], [$die xMin])}]
                set y0 [expr {max([$box yMin], [$die yMin])}]
                set x1 [expr {min([$box xMax], [$die xMax])}]
                set y1 [expr {min([$box yMax], [$die yMax])}]
                if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
                odb::dbBox_create $bpin [$box getTechLayer] $x0 $y0 $x1 $y1
                odb::dbBox_destroy $box
                incr clipped
            }
        }
    }
}
puts "pdn: $clipped supply wires and pin shapes clipped to the die"

# ============================================================================
# Tie heights
# ============================================================================

# Heights of the M6 ties above each engine's origin, read back from the grid.
# They must be the same in all eight, since the engine's drop is analysed at
# one set of tie positions.
proc tie_heights {block net_name inst} {
    set dbu  [$block getDbUnitsPerMicron]
    set box  [$inst getBBox]
    set heights {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
            if {[$wire xMin] > [$box xCenter] || [$wire xMax] < [$box xCenter]} continue
            set middle [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$middle < [$box yMin] || $middle > [$box yMax]} continue
            lappend heights [format %.3f [expr {double($middle - [$box yMin]) / $dbu}]]
        }
    }
    return [lsort -unique -real $heights]
}

foreach net_name {VDD VSS} {
    set reference {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $engine_master} continue
        set heights [tie_heights $block $net_name $inst]
        if {$reference eq ""} {
            set reference $heights
        } elseif {$heights ne $reference} {
            error "pdn: $net_name ties over [$inst getName] differ from the other engines"
        }
    }
    puts [format "pdn: %s ties every %.2f um from %.3f um above the engine origin, %d per engine" \
        $net_name $tie_period [lindex $reference 0] [llength $reference]]
}

# ============================================================================
# Checks and save
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
save_stage pdn
