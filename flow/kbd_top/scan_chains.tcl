# ============================================================================
# scan_chains.tcl : stitches the top's own flops by clock
# ============================================================================

# Turns scan flops whose names match back into plain flops of the same
# drive, keeping D, CLK and QN. Synchronizer first stages must not sit in a
# chain, and a scan flop outside every chain would leave SI undriven.
proc unscan_flops {patterns} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^SDFH(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {$drive eq "x4"} {
            set drive x3
        }
        set flop [odb::dbInst_create $block [$db findMaster DFFHQN${drive}_ASAP7_75t_${flavour}] "${name}_plain"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $flop rename $name
        incr count
    }
    return $count
}

# The engine-pair chains 0 to 31 are wired in the RTL. The top's own scan
# flops of one clock form chains first_chain onwards, each a band of the
# flops sorted by height and run as a U (scan_chain_order of the common
# scan script).
proc stitch_top_chains {clock first_chain chain_count} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list [$box xCenter] [$box yCenter] $inst]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "stitch_top_chains: $total scan flops on $clock for $chain_count chains"
    }

    set buffer_master [$db findMaster $::port_buffer]
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [expr {$first_chain + $index}]
        set end   [expr {($index + 1) * $total / $chain_count}]
        set order [scan_chain_order [lrange $flops $start [expr {$end - 1}]]]
        set start $end

        set previous [$block findNet "scan_in\[$chain\]"]
        foreach entry $order {
            [[lindex $entry 2] findITerm SI] connect $previous
            set previous [[[lindex $entry 2] findITerm QN] getNet]
        }

        # The RTL ties these outputs low, so the tie or port buffer that
        # drives the port goes
        set out_net [$block findNet "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set last [[lindex $order end 2] getBBox]
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED

        puts "scan: chain $chain on $clock, [llength $order] flops"
    }
}
