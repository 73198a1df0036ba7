# ============================================================================
# abstract.tcl : top abstract with the notch left open
# ============================================================================

# The tool blocks each used layer over the bounding box, notch included.
# The obstructions are written again from the die's outline, so the notch
# stays open, and on the layer of a pin that stands inside the outline the
# pin and the strip from it to the edge stay open as the way in.
#
# The opening is wider than the pin by the layer's spacing on each side. An
# opening of the pin's own width leaves the obstruction touching the pin
# and the wire that reaches it, which a chip-level router reads as a short
# at every such pin (flow/common/notch_route.tcl). Any other net's metal
# beside the pin keeps at least that spacing from it, so the wider opening
# shows no room that the layout lacks. Where the obstruction beside the
# opening is wider than a wire, the router holds it to the wide-metal
# spacing: a slot then cuts it into a tooth one wire wide, which covers the
# neighbouring track, and the rest, which keeps the wide-metal spacing from
# the pin.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set box_lef   $views_dir/$level.box.lef
write_abstract_lef -bloat_occupied_layers $box_lef

set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    list [lindex $point 0] [lindex $point 1]
}]
set die_box [$block getDieArea]

# Opening for each inset pin, from the pin to the nearest outline edge and
# wider than the pin by the spacing on each side, and the slots beside it,
# by layer
proc inset_pin_strips {block outline} {
    set strips {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set tech_layer [$box getTechLayer]
                set layer [$tech_layer getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                set nearest {}
                foreach index [lsearch -all $outline *] {
                    lassign [lindex $outline $index] ax ay
                    lassign [lindex $outline [expr {($index + 1) % [llength $outline]}]] bx by
                    if {$ax == $bx && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
                        if {$ax >= $x1} { lappend nearest [list [expr {$ax - $x1}] x $x0 $y0 $ax $y1] }
                        if {$ax <= $x0} { lappend nearest [list [expr {$x0 - $ax}] x $ax $y0 $x1 $y1] }
                    } elseif {$ay == $by && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
                        if {$ay >= $y1} { lappend nearest [list [expr {$ay - $y1}] y $x0 $y0 $x1 $ay] }
                        if {$ay <= $y0} { lappend nearest [list [expr {$y0 - $ay}] y $x0 $ay $x1 $y1] }
                    }
                }
                if {![llength $nearest]} continue
                lassign [lindex [lsort -integer -index 0 $nearest] 0] gap along sx0 sy0 sx1 sy1
                if {$gap == 0} continue
                set width   [$tech_layer getWidth]
                set spacing [$tech_layer getSpacing]
                set wide    [$tech_layer getSpacing [expr {10 * $width}] 0]
                if {$along eq "x"} {
                    dict lappend strips $layer [list $sx0 [expr {$sy0 - $spacing}] $sx1 [expr {$sy1 + $spacing}]]
                    if {$wide > $spacing + $width} {
                        dict lappend strips $layer \
                            [list $sx0 [expr {$sy1 + $spacing + $width}] $sx1 [expr {$sy1 + $wide}]] \
                            [list $sx0 [expr {$sy0 - $wide}] $sx1 [expr {$sy0 - $spacing - $width}]]
                    }
                } else {
                    dict lappend strips $layer [list [expr {$sx0 - $spacing}] $sy0 [expr {$sx1 + $spacing}] $sy1]
                    if {$wide > $spacing + $width} {
                        dict lappend strips $layer \
                            [list [expr {$sx1 + $spacing + $width}] $sy0 [expr {$sx1 + $wide}] $sy1] \
                            [list [expr {$sx0 - $wide}] $sy0 [expr {$sx0 - $spacing - $width}] $sy1]
                    }
                }
            }
        }
    }
    return $strips
}

# Rectangles covering a rectilinear outline less some holes, one row of
# rectangles for each band between the outline's and the holes' y values
proc outline_rects {outline holes} {
    set ys {}
    foreach point $outline { lappend ys [lindex $point 1] }
    foreach hole $holes { lappend ys [lindex $hole 1] [lindex $hole 3] }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set middle [expr {($y0 + $y1) / 2.0}]
        set crossings {}
        foreach index [lsearch -all $outline *] {
            lassign [lindex $outline $index] ax ay
            lassign [lindex $outline [expr {($index + 1) % [llength $outline]}]] bx by
            if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
                lappend crossings $ax
            }
        }
        set spans {}
        foreach {from to} [lsort -integer $crossings] {
            lappend spans [list $from $to]
        }
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 > $y0 || $hy1 < $y1} continue
            set cut {}
            foreach span $spans {
                lassign $span from to
                if {$hx1 <= $from || $hx0 >= $to} {
                    lappend cut $span
                    continue
                }
                if {$hx0 > $from} { lappend cut [list $from $hx0] }
                if {$hx1 < $to}   { lappend cut [list $hx1 $to] }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $y1]
        }
    }
    return $rects
}

set strips [inset_pin_strips $block $outline]
set lef_text [read [set lef_file [open $box_lef]]]
close $lef_file

# The tool also blocks the bump layer above M9, which holds no shape of the
# top and would keep the chip's bumps off the macro. Layers above the
# highest supply layer are left out.
set tech [ord::get_db_tech]
set top_number 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set top_number [expr {max($top_number, [[$box getTechLayer] getNumber])}]
        }
    }
}

set box_rect [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set lef_out [open $views_dir/$level.lef w]
set layer ""
set in_obs 0
set skip 0
foreach line [split $lef_text \n] {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
        set skip [expr {[[$tech findLayer $layer] getNumber] > $top_number}]
        if {$skip} {
            puts "views: obstruction on $layer left out"
            continue
        }
    } elseif {$in_obs && $skip} {
        continue
    } elseif {$in_obs && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> x0 y0 x1 y1]} {
        if {[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] ne $box_rect} {
            error "views: obstruction on $layer is not the bounding box: $words"
        }
        set holes [expr {[dict exists $strips $layer] ? [dict get $strips $layer] : {}}]
        foreach rect [outline_rects $outline $holes] {
            puts $lef_out [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
        }
        continue
    }
    puts $lef_out $line
}
close $lef_out
file delete $box_lef
dict for {layer holes} $strips {
    puts "views: $layer obstruction open over [llength $holes] inset pin openings and slots"
}
