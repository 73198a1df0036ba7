# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# DFFHQN maps to the SDFH of the same drive and flavour. Both store the
# complement of D on QN, so D and QN keep their nets.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        return SDFH${drive}_ASAP7_75t_${flavour}
    }
    return ""
}

# The new instance takes the old one's name and nets. SI stays open until
# the chains are stitched, and SE joins the scan_en port.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name  [$inst getName]
        set flop  [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $flop rename $name
        incr count
    }
    return $count
}

# Scan flops in the order of one chain: a U through the band, west along its
# lower half and back east along its upper half, so that both ends lie near
# the spine edge.
proc scan_chain_order {flops} {
    set by_y [lsort -real -index 1 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -real -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -real -increasing -index 0 [lrange $by_y $half end]]
    return [concat $lower $upper]
}

# Stitches every SDFH into chains of equal length, one per horizontal band of
# the core, from scan_in[c] to scan_out[c]. The band of chain 0 is the
# southernmost. The port buffer or tie that drives scan_out[c] is replaced by
# a buffer from the last flop. Flops whose names match skip_patterns, such
# as reset synchronizers, stay out of the chains.
proc scan_stitch {chain_count {skip_patterns {}}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list [$box xCenter] [$box yCenter] $inst]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan_stitch: $total scan flops for $chain_count chains"
    }

    set buffer_master [$db findMaster $::port_buffer]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set order [scan_chain_order [lrange $flops $start [expr {$end - 1}]]]
        set start $end

        set previous [$block findNet "scan_in\[$chain\]"]
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set out_net [$block findNet "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set last [lindex $order end 2]
        set box [$last getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED

        puts "SCAN chain $chain: [llength $order] flops"
    }

    # Tie cells left without loads
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {$loads + [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}
