# ============================================================================
# ir_estimate.tcl : drop at the engines from the bumps, one rail
# ============================================================================

# The router's own solver spreads a hardened block's current over all of
# its supply pins, and gave a third of sign-off's drop on top run T31. The
# estimate runs in OpenROAD, whose solver draws it as sign-off's does.
source $::env(FLOW_DIR)/common/platform.tcl

set net_name $::env(IR_NET)
set out_dir  $::env(IR_DIR)
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef_files [list $::env(ENGINE_LEF)]] {
    read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Layer resistance
# ============================================================================

# Ohms a square, from the platform's values per micron at each layer's
# minimum width. M8 and M9 have none there, and take M7's value.
set sheet {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Loads
# ============================================================================

# Each engine draws its own sign-off power. The top's own cells draw a
# few percent of the total and are left out at this stage.
set engine_watts [expr {$::env(ENGINE_POWER_MW) / 1000.0}]
set engines 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kbd_engine"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $engine_watts
        incr engines
    }
}
puts "ir_estimate: $engines engines at $::env(ENGINE_POWER_MW) mW"

# ============================================================================
# Analysis
# ============================================================================

set volts 0.7
foreach net [list VDD VSS] {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}
analyze_power_grid -net $net_name -vsrc $::env(IR_VSRC) \
    -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
