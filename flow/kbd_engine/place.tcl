# ============================================================================
# place.tcl : engine placement, scan stitching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/vt_budget.tcl
source $::env(FLOW_DIR)/kbd_engine/fences.tcl

open_stage pdn
set_dont_use $dont_use_cells
run_hook place_setup
set block [ord::get_db_block]

# ============================================================================
# Pin channel drivers
# ============================================================================

# Scan enable
# scan_en reaches 516 registers in each pin channel. Left to repair, its tree
# crossed the macros beside channel 0 and back through the strips, where no
# buffer can stand, and a branch of 135 um reached 340 ps of slew at
# sign-off. It is repeated into each channel as the clock is, and repair
# builds each channel's tree below that channel's repeater.
set scan_net  [$block findNet scan_en]
set scan_pin  [[lindex [$scan_net getBTerms] 0] getBBox]
set loads {}
foreach iterm [$scan_net getITerms] {
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [regexp {^pair_cells_(\d)$} [$group getName] -> pair]} {
        dict lappend loads $pair $iterm
    }
}
set repeaters [repeat_into_channels $scan_net [$scan_pin xCenter] [$scan_pin yCenter] $loads [channel_boxes] \
    BUFx12f_ASAP7_75t_L 0 scanrep SIGNAL]
foreach {buffer pair} $repeaters {
    [$block findGroup pair_cells_$pair] addInst $buffer
    set_dont_touch [get_cells [$buffer getName]]
}
puts "FENCE scan_en repeated into [expr {[llength $repeaters] / 2}] pin channels"

# Registers that drive out of their channel
# The chain registers drive the next pair's channel, or the datapath from
# pair 0, over 70 to 120 um of route through a strip. SDFHx1 left them up to
# 324 ps at sign-off, so every register whose output leaves its channel takes
# the next drive of its flavour.
set resized 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour] ||
        $drive >= 4} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set leaves [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getGroup] ne $group} {
            set leaves 1
        }
    }
    if {$leaves} {
        $inst swapMaster [[ord::get_db] findMaster SDFHx[expr {$drive + 1}]_ASAP7_75t_$flavour]
        incr resized
    }
}
puts "FENCE $resized registers that drive out of their pin channel take the next drive"

# ============================================================================
# Global placement
# ============================================================================

set density 0.68
global_placement -timing_driven -density $density -random_seed 1

# Scan chains
# Stitched once the flops have places, so that each chain runs through one
# band of the core.
scan_stitch 8
global_placement -incremental -timing_driven -density $density -random_seed 1

# ============================================================================
# Electrical and timing repair
# ============================================================================

# Every port gets a buffer of its own beside its pin, so that the top sees
# one cell's load and drive at each port.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair may otherwise fold a port buffer into the logic behind it, which
# left cfg_clip[2] driving gates straight from its pin
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set_dont_touch [get_nets [$net getName]]
}
repair_design
pull_into_pairs
detailed_placement

# Long nets into the channels
# Repeated once the cells stand legally, so that each driver lies either in
# a channel or in the datapath. The repeaters stand at the channel ends,
# where the routes leave the strips.
foreach {buffer pair} [repeat_long_channel_nets BUFx12f_ASAP7_75t_L 150] {
    [$block findGroup pair_cells_$pair] addInst $buffer
    set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 5

# SLVT share
# Held under the 35% limit with room for the clock tree and routing stages.
hold_slvt_share 0.32 40
repair_timing -setup -setup_margin 5 -skip_vt_swap
pull_into_pairs
detailed_placement
check_placement

# ============================================================================
# Report and save
# ============================================================================

estimate_parasitics -placement
report_stage place
report_failing_units place
save_stage place
