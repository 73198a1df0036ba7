# ============================================================================
# fences.tcl : buffers drawn into the pair channel they serve
# ============================================================================

# Hold and electrical repair buffers join no group, and legalization can
# carry one far from the pair that it serves. A cell
# whose loads all lie in one pair's fence is therefore moved to the middle of
# its loads and joins that fence, and the walk repeats so that chains of
# buffers follow. Legalization then places it inside the channel. Only
# buffers and inverters move: logic that feeds a pair from the datapath
# stays there, or its input nets crowd the channel ends.
#
# The fences keep every other cell out of the channels in legalization, so
# the tree's leaf buffers, which the builder stands beside their registers,
# were carried 160 um into the datapath, and those registers saw 0.45 ns of
# clock slew. With clock_leaves set, a clock buffer that drives registers
# or macros of one pair alone joins that pair too. Buffers above the leaves
# stay where the builder put them.
proc pair_of_inst {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {^pair_cells_(\d)$} [$group getName] -> pair]} {
        return $pair
    }
    if {[[$inst getMaster] isBlock] &&
        [regexp {^u_chan_store\.g_pair\[(\d)\]} [string map {\\ {}} [$inst getName]] -> pair]} {
        return $pair
    }
    return ""
}

proc pull_into_pairs {{clock_leaves 0}} {
    set block [ord::get_db_block]
    set pulled 0
    for {set round 0} {$round < 12} {incr round} {
        set moved 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed] ||
                ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                continue
            }
            set pair  ""
            set loads 0
            set sum_x 0.0
            set sum_y 0.0
            set mixed 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                set clock_net [expr {[$net getSigType] eq "CLOCK"}]
                if {($clock_net && !$clock_leaves) || [llength [$net getBTerms]] > 0} {
                    set mixed 1
                }
                foreach load [$net getITerms] {
                    set other [$load getInst]
                    if {$other eq $inst} {
                        continue
                    }
                    if {$clock_net && [regexp {^(BUF|INV|CKINV|HB)} [[$other getMaster] getName]]} {
                        set mixed 1
                        break
                    }
                    set other_pair [pair_of_inst $other]
                    if {$other_pair eq "" || ($pair ne "" && $other_pair ne $pair)} {
                        set mixed 1
                        break
                    }
                    set pair $other_pair
                    set box [$load getBBox]
                    set sum_x [expr {$sum_x + [$box xCenter]}]
                    set sum_y [expr {$sum_y + [$box yCenter]}]
                    incr loads
                }
            }
            if {$mixed || $loads == 0} {
                continue
            }

            set group  [$block findGroup pair_cells_$pair]
            set region [lindex [[$group getRegion] getBoundaries] 0]
            set x [expr {round($sum_x / $loads)}]
            set y [expr {round($sum_y / $loads)}]
            set x [expr {min(max($x, [$region xMin]), [$region xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$region yMin]), [$region yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $group addInst $inst
            incr moved
        }
        incr pulled $moved
        if {$moved == 0} {
            break
        }
    }
    puts "FENCE $pulled buffers and gates drawn into their pair channel"
}

# The tree builder places its buffers only where legalization may put them,
# which the fences rule out for every cell outside their groups. The fences
# are therefore lifted while the tree is built, so that the leaves of the
# channel registers stand in the channels and the branches above them are
# sized for the wire across the strips, and set again afterwards.
proc lift_fences {} {
    set block [ord::get_db_block]
    set saved {}
    foreach group [$block getGroups] {
        set name [$group getName]
        if {![string match pair_cells_* $name]} {
            continue
        }
        set region  [$group getRegion]
        set box     [lindex [$region getBoundaries] 0]
        set members [$group getInsts]
        foreach inst $members {
            $group removeInst $inst
        }
        lappend saved [list $name [$region getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $saved
}

proc set_fences {saved} {
    set block [ord::get_db_block]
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

# A clock net from the datapath into the pin channels runs through the
# strips under or over the store, up to 240 um, because the macros block
# every layer below M5. The leaf buffers at its end saw up to 0.53 ns of
# slew. Such a net is therefore repeated in each channel on its way: the
# first repeater stands in the channel nearest its driver and drives that
# channel's loads and the next repeater, and so on to the farthest channel
# with loads. Repeaters stand at the channel's end that faces the driver.
proc repeat_channel_branches {saved master_name reach} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach  [ord::microns_to_dbu $reach]
    set channels {}
    foreach entry $saved {
        lassign $entry name region_name box members
        if {[regexp {^pair_cells_(\d)$} $name -> pair]} {
            dict set channels $pair $box
        }
    }
    set nets 0
    set added 0
    set repeaters {}
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set inside 0
        set loads {}
        dict for {pair box} $channels {
            lassign $box x0 y0 x1 y1
            if {$driver_x >= $x0 && $driver_x <= $x1} {
                set inside 1
            }
        }
        if {$inside} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set x [[$iterm getBBox] xCenter]
            dict for {pair box} $channels {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1} {
                    dict lappend loads $pair $iterm
                }
            }
        }
        if {![dict size $loads]} continue

        # Channels from the driver out to the farthest one with loads
        set order {}
        dict for {pair box} $channels {
            lassign $box x0 y0 x1 y1
            lappend order [list $pair [expr {abs(($x0 + $x1) / 2 - $driver_x)}]]
        }
        set order [lsort -real -index 1 $order]
        set farthest 0
        foreach entry $order {
            if {[dict exists $loads [lindex $entry 0]]} {
                set farthest [lindex $entry 1]
            }
        }
        if {$farthest < $reach} continue

        set feed $net
        foreach entry $order {
            lassign $entry pair distance
            if {$distance > $farthest} break
            lassign [dict get $channels $pair] x0 y0 x1 y1
            set name   "clkrep_[incr added]"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            if {[dict exists $loads $pair]} {
                foreach iterm [dict get $loads $pair] {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            if {$driver_x > $x1} {
                set x [expr {$x1 - [$master getWidth] - [ord::microns_to_dbu 0.5]}]
            } else {
                set x [expr {$x0 + [ord::microns_to_dbu 0.5]}]
            }
            if {$driver_y < ($y0 + $y1) / 2} {
                set y [expr {$y0 + [ord::microns_to_dbu 0.54]}]
            } else {
                set y [expr {$y1 - [ord::microns_to_dbu 1.08]}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend repeaters $buffer $pair
            set feed $output
        }
        incr nets
    }
    puts "FENCE $nets clock nets into the pin channels repeated by $added buffers"
    return $repeaters
}
