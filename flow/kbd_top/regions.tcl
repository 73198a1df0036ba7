# ============================================================================
# regions.tcl : unit regions and the cells that belong to them
# ============================================================================

# Unit of a cell by its name, empty for the gates that synthesis and repair
# name by number
proc unit_of_name {name} {
    if {[regexp {^(u_[a-z0-9_]+?)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

# Gives cells a unit. Named cells keep theirs, and a gate takes the unit of
# the labelled cells on its signal nets when they all agree, spreading out
# from the named registers until nothing changes. A gate between two units
# stays unlabelled and free, so that it is placed between them. Clock, reset
# and other nets of more than 32 pins are left out, so a gate is judged by
# its logic.
proc label_units {block} {
    set label {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set label $inst $unit
        } else {
            dict set pending $inst 1
        }
    }
    while {[dict size $pending]} {
        set next {}
        foreach inst [dict keys $pending] {
            if {[dict exists $label $inst]} continue
            set votes {}
            set neighbours {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set others [$net getITerms]
                if {[llength $others] > 32} continue
                foreach other $others {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    lappend neighbours $neighbour
                    if {[dict exists $label $neighbour]} {
                        dict set votes [dict get $label $neighbour] 1
                    }
                }
            }
            if {[dict size $votes] != 1} continue
            dict set label $inst [lindex $votes 0]
            foreach neighbour $neighbours {
                if {![dict exists $label $neighbour] && ![[$neighbour getMaster] isBlock]} {
                    dict set next $neighbour 1
                }
            }
        }
        set pending $next
    }
    return $label
}

# Puts every cell of the listed units into the region's group. Cells added
# by repair join no group by themselves, so this runs again after each
# repair, ahead of legalization. With a reach in um, only cells that already
# lie within that distance of the region join, so that legalization never
# carries a repair buffer away from the wire that it drives.
proc join_regions {block regions {reach -1}} {
    set dbu   [$block getDbUnitsPerMicron]
    set label [label_units $block]
    set joined 0
    dict for {inst unit} $label {
        if {![dict exists $regions $unit] || [$inst getGroup] ne "NULL"} continue
        set group [$block findGroup [dict get $regions $unit]]
        if {$reach >= 0} {
            set margin [expr {round($reach * $dbu)}]
            lassign [$inst getLocation] x y
            set near 0
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
                    $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                    set near 1
                }
            }
            if {!$near} continue
        }
        $group addInst $inst
        incr joined
    }
    puts "regions: $joined cells joined their unit's region"
}

proc make_region {block name box} {
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    odb::dbGroup_create $region $name
    puts [format "regions: %s (%.1f %.1f %.1f %.1f)" $name {*}$box]
}

# Cell area of the cells labelled with one of the units, in um2
proc unit_area {block label units} {
    set dbu  [$block getDbUnitsPerMicron]
    set area 0.0
    dict for {inst unit} $label {
        if {$unit ni $units} continue
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# The tree builder places its buffers only where legalization may put them,
# which a region rules out for every cell outside its group, so a leaf of
# the QR unit's registers stood 100 um away outside the region. The regions
# are therefore lifted while the tree is built and set again afterwards.
proc lift_regions {block} {
    set saved {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set box     [lindex [$region getBoundaries] 0]
        set members [$group getInsts]
        foreach inst $members {
            $group removeInst $inst
        }
        lappend saved [list [$group getName] [$region getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $saved
}

proc set_regions {block saved} {
    foreach entry $saved {
        lassign $entry name region_name box members
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
    }
}

# A clock buffer whose loads all belong to one region's group joins that
# group, from the leaves upwards, so that legalization keeps it beside them.
proc join_clock_buffers {block} {
    set joined 0
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set group ""
            foreach load [[$output getNet] getITerms] {
                if {[$load getInst] eq $inst} continue
                set load_group [[$load getInst] getGroup]
                if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
                    set group ""
                    break
                }
                set group $load_group
            }
            if {$group eq ""} continue
            $group addInst $inst
            incr moved
        }
        incr joined $moved
        if {$moved == 0} break
    }
    puts "regions: $joined clock buffers joined the region of their loads"
}
