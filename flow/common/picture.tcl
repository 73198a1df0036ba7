# ============================================================================
# picture.tcl : layout picture from a stage DEF
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef_files] {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible $power
gui::set_display_controls "Nets/Ground" visible $power

# A level without a view of its own keeps the plain picture
if {![info exists ::env(PICTURE_VIEW)] || $::env(PICTURE_VIEW) eq ""} {
    save_image -resolution 0.15 $::env(PICTURE_PNG)
    exit
}

# ============================================================================
# Level view
# ============================================================================

# Sets hidden_controls and units, a list of label, highlight group and
# instance name patterns
source $::env(PICTURE_VIEW)

foreach control $hidden_controls {
    gui::set_display_controls $control visible false
}

# The GUI draws at the size of its window unless the area is given
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
gui::fit

# ============================================================================
# Units by name, then by neighbours
# ============================================================================

# Registers keep their unit's name after synthesis, combinational cells and
# the layout's buffers do not. Each of those takes the unit that most of the
# named cells on its nets belong to, in a few passes outward. Nets with many
# pins (clocks, scan_en, resets, broadcast buses) say nothing about a unit
# and are skipped.
set group_of {}
set macro_groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {label group patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set group_of $name $group
                if {[[$inst getMaster] isBlock]} {
                    dict set macro_groups $group 1
                }
                break
            }
        }
        if {[dict exists $group_of $name]} {
            break
        }
    }
}
set named [dict size $group_of]

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set members [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $members] >= 2 && [llength $members] <= 16} {
        lappend nets $members
    }
}

for {set pass 0} {$pass < 4} {incr pass} {
    set votes {}
    foreach members $nets {
        set known [lmap member $members {expr {[dict exists $group_of $member] ? [dict get $group_of $member] : [continue]}}]
        if {![llength $known]} {
            continue
        }
        foreach member $members {
            if {[dict exists $group_of $member]} {
                continue
            }
            foreach group $known {
                dict incr votes $member,$group
            }
        }
    }
    set best {}
    dict for {key count} $votes {
        lassign [split $key ,] member group
        if {![dict exists $best $member] || $count > [lindex [dict get $best $member] 1]} {
            dict set best $member [list $group $count]
        }
    }
    dict for {member choice} $best {
        dict set group_of $member [lindex $choice 0]
    }
}
puts "picture: $named cells by name, [expr {[dict size $group_of] - $named}] by neighbours"

dict for {name group} $group_of {
    gui::highlight_inst $name $group
}
# At half a micron a pixel the small cells of a unit merge into one patch
save_image -area $area -resolution 0.5 $::env(PICTURE_PNG)

# ============================================================================
# Outline and legend
# ============================================================================

# Drawn with ImageMagick at the final width, the legend in the picture's
# north-east corner. The highlight colours are the GUI's, in group order.
# A macro shows the fill alone, at 100 of 255.
set highlight_colours {
    00ff00 ffff00 00ffff ff00ff ff0000 008000 800080 0000ff
    ffa500 800080 bfff00 008080 ffc0cb 8b4513 4b0082 40e0d0
}
set width $::env(PICTURE_WIDTH)
set scale [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
set height [expr {round($scale * ([lindex $area 3] - [lindex $area 1]))}]

set legend [open $::env(PICTURE_PNG).mvg w]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [format "%.1f,%.1f" [expr {$scale * [ord::dbu_to_microns [$point getX]]}] \
        [expr {$height - $scale * [ord::dbu_to_microns [$point getY]]}]]
}
puts $legend "fill none stroke '#808080' stroke-width 1 polygon [join $corners { }]"

puts $legend "stroke none font DejaVu-Sans font-size 12"
set line 0
foreach {label group patterns} $units {
    set colour [lindex $highlight_colours $group]
    if {[dict exists $macro_groups $group]} {
        scan $colour %2x%2x%2x red green blue
        set colour [format %02x%02x%02x {*}[lmap value [list $red $green $blue] {expr {$value * 100 / 255}}]]
    }
    set top [expr {8 + 16 * $line}]
    puts $legend [format "fill '#%s' rectangle %d,%d %d,%d" $colour \
        [expr {$width - 150}] $top [expr {$width - 138}] [expr {$top + 11}]]
    puts $legend [format "fill white text %d,%d '%s'" [expr {$width - 132}] [expr {$top + 10}] $label]
    incr line
}
close $legend

# ============================================================================
# Placement density
# ============================================================================

if {[info exists ::env(PICTURE_DENSITY_PNG)]} {
    gui::clear_highlights -1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    save_image -area $area -resolution 0.6 $::env(PICTURE_DENSITY_PNG)
}
