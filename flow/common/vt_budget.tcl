# ============================================================================
# vt_budget.tcl : SLVT share held to the specification's limit
# ============================================================================

proc is_logic_cell {master_name} {
    if {![string match *_ASAP7_75t_* $master_name]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]}]
}

proc slvt_share {} {
    set total 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![is_logic_cell $name]} {
            continue
        }
        incr total
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# Timing repair swaps thresholds freely and leaves far more SLVT than the
# paths need. SLVT cells whose outputs keep the most slack go back to LVT,
# a quarter of the excess at a time with timing updated in between, until the
# share is at most max_share. No cell with under margin ps of slack moves.
proc hold_slvt_share {max_share margin} {
    set db [ord::get_db]
    for {set round 0} {$round < 8} {incr round} {
        lassign [slvt_share] slvt total
        set excess [expr {$slvt - int(floor($max_share * $total))}]
        puts [format "VT SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
        if {$excess <= 0} {
            return
        }

        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![is_logic_cell $name] || ![string match *_SL $name]} {
                continue
            }
            set slack 1e9
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
            if {$slack > $margin} {
                lappend candidates [list $slack $inst $name]
            }
        }

        set batch [expr {max(1, ($excess + 3) / 4)}]
        if {$round >= 3} {
            set batch $excess
        }
        set swapped 0
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            if {$swapped >= $batch} {
                break
            }
            lassign $entry slack inst name
            set twin [$db findMaster [regsub {_SL$} $name _L]]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
            }
        }
        if {$swapped == 0} {
            puts "VT no SLVT cell left with over $margin ps of slack"
            return
        }
        estimate_parasitics -placement
    }
}
