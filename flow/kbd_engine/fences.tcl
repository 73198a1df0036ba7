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
                    # A buffer that feeds a channel repeater stays, or the
                    # long route would only move to the net ahead of it.
                    if {[$other isDoNotTouch]} {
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
    set block    [ord::get_db_block]
    set channels {}
    foreach entry $saved {
        lassign $entry name region_name box members
        if {[regexp {^pair_cells_(\d)$} $name -> pair]} {
            dict set channels $pair $box
        }
    }
    set nets 0
    set repeaters {}
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set loads [loads_in_channels $net $driver $channels]
        if {![dict size $loads]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set added [repeat_into_channels $net $driver_x $driver_y $loads $channels $master_name $reach clkrep CLOCK]
        if {[llength $added]} {
            lappend repeaters {*}$added
            incr nets
        }
    }
    puts "FENCE $nets clock nets into the pin channels repeated by [expr {[llength $repeaters] / 2}] buffers"
    return $repeaters
}

# Signal nets from the datapath into the far channels run 230 to 300 um
# through the strips, where no buffer can stand, and one buffer at the
# datapath end left pair 3's chain_load input at 331 ps of slew at sign-off.
# Every signal net whose route into the channels counts at least reach um is
# repeated into each channel on its way, as the clock is.
proc repeat_long_channel_nets {master_name reach} {
    set block    [ord::get_db_block]
    set channels [channel_boxes]
    set nets 0
    set repeaters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set loads [loads_in_channels $net $driver $channels]
        if {![dict size $loads]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set added [repeat_into_channels $net $driver_x $driver_y $loads $channels $master_name $reach chanrep SIGNAL]
        if {[llength $added]} {
            lappend repeaters {*}$added
            incr nets
        }
    }
    puts "FENCE $nets signal nets into the pin channels repeated by [expr {[llength $repeaters] / 2}] buffers"
    return $repeaters
}

# A net's pins in each channel by pair, or none where its driver stands in
# a channel itself
proc loads_in_channels {net driver channels} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    dict for {pair box} $channels {
        lassign $box x0 y0 x1 y1
        if {$driver_x >= $x0 && $driver_x <= $x1} {
            return {}
        }
    }
    set loads {}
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
    return $loads
}

# Channel boxes by pair, from the fences in the block
proc channel_boxes {} {
    set channels {}
    foreach group [[ord::get_db_block] getGroups] {
        if {[regexp {^pair_cells_(\d)$} [$group getName] -> pair]} {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            dict set channels $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $channels
}

# Repeats a net from a driver outside the channels into each channel on its
# way. Loads holds the net's pins in each channel by pair. Returns the
# repeaters with their pairs.
proc repeat_into_channels {net driver_x driver_y loads channels master_name reach prefix sig_type} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach  [ord::microns_to_dbu $reach]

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

    # The route into a channel turns into the strip on the driver's side and
    # back out of it to each load, so its length counts both turns as well as
    # the distance across. Counted across alone, a leaf 27 um east of
    # channel 0 went unrepeated, and its 125 um of wire left 68 ps of clock
    # slew at the typical corner.
    set longest 0
    dict for {pair pins} $loads {
        lassign [dict get $channels $pair] x0 y0 x1 y1
        set strip_y [expr {$driver_y < ($y0 + $y1) / 2 ? $y0 : $y1}]
        set turns   [expr {abs($driver_y - $strip_y)}]
        set out     0
        foreach iterm $pins {
            set out [expr {max($out, abs([[$iterm getBBox] yCenter] - $strip_y))}]
        }
        set longest [expr {max($longest, abs(($x0 + $x1) / 2 - $driver_x) + $turns + $out)}]
    }
    if {$longest < $reach} {
        return {}
    }

    set repeaters {}
    set feed $net
    foreach entry $order {
        lassign $entry pair distance
        if {$distance > $farthest} break
        lassign [dict get $channels $pair] x0 y0 x1 y1
        set name   "${prefix}_[incr ::channel_repeaters($prefix)]"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType $sig_type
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
    return $repeaters
}

# ============================================================================
# Tree buffers apart on the supply rails
# ============================================================================

# The tree builder puts the branch points of several levels at one spot. In
# run 37 four BUFx12f of levels 3 to 8 sat side by side on one VSS rail
# between two M5 straps, and their current through that rail's via stacks
# gave the engine's worst drop, 3.53 mV (0.504% against 0.5%). Each tree
# buffer that drives other clock buffers now claims the rails at its bottom
# and top edge in its strap segment, and one that finds them claimed moves
# to the nearest free rails, up to max_rows rows up or down and one strap
# segment to either side. Returns the count moved.
proc spread_tree_buffers {strap_pitch strap_offset {max_rows 20}} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set row    [lindex [$block getRows] 0]
    set height [[$row getSite] getHeight]
    set pitch  [ord::microns_to_dbu $strap_pitch]
    set offset [expr {[$core xMin] + [ord::microns_to_dbu $strap_offset]}]

    set buffers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set drives_tree 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set drives_tree 1
                }
            }
        }
        if {$drives_tree} {
            lappend buffers $inst
        }
    }

    # Moves in order of distance (lsort keeps the order of equal ones)
    set moves {}
    for {set rows 0} {$rows <= $max_rows} {incr rows} {
        foreach segments {0 -1 1} {
            foreach sign [expr {$rows ? {1 -1} : {1}}] {
                lappend moves [list [expr {$sign * $rows}] $segments \
                    [expr {$rows * $height + abs($segments) * $pitch}]]
            }
        }
    }
    set moves [lsort -integer -index 2 $moves]

    set claimed {}
    set moved 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
        lassign [$inst getLocation] x y
        set segment [expr {($x + [[$inst getMaster] getWidth] / 2 - $offset) / $pitch}]
        set rail    [expr {($y - [$core yMin]) / $height}]
        set placed 0
        foreach move $moves {
            lassign $move step aside
            set low  [expr {$rail + $step}]
            set high [expr {$low + 1}]
            set seg  [expr {$segment + $aside}]
            set new_x [expr {$x + $aside * $pitch}]
            set new_y [expr {[$core yMin] + $low * $height}]
            if {$new_y < [$core yMin] || $new_y + $height > [$core yMax]} continue
            if {$new_x < [$core xMin] || $new_x + [[$inst getMaster] getWidth] > [$core xMax]} continue
            if {[dict exists $claimed $seg,$low] || [dict exists $claimed $seg,$high]} continue
            dict set claimed $seg,$low 1
            dict set claimed $seg,$high 1
            if {$step != 0 || $aside != 0} {
                $inst setLocation $new_x $new_y
                incr moved
            }
            set placed 1
            break
        }
        if {!$placed} {
            error "spread_tree_buffers: no free rails near [$inst getName]"
        }
    }
    puts "spread_tree_buffers: [llength $buffers] tree buffers, $moved moved"
    return $moved
}
