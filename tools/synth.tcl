# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set out_dir   $build_dir/synth
file mkdir $out_dir

source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# Libraries
# Slow corner only, every flavour. The SRAM views come last because the
# first library sets the time unit.
foreach lib [corner_lib_files slow] {
    read_liberty $lib
}
foreach lib $macro_lib_files {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef_files] {
    read_lef $lef
}
set_dont_use $dont_use_cells
source $layer_rc_tcl

# Sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $level -include $::env(RTL_INCLUDE) {*}$boxes {*}$::env(RTL_FILES)

# Registers
# Registers that are constant, equal or complementary from reset stay, so
# that the RTL check can pair every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SLVT share
# The leakiest flavour is priced up so that synthesis leaves the SLVT budget
# (35% of cells) to timing repair in layout. On the first engine netlist this
# took SLVT from 9.7% to 4.1% of cells for 0.4% more area.
set_layout_estimate -figures {leak_price 0.15}

# Inner stages for the equivalence check
# They guide the checker only and leave the netlist unchanged, so the
# layout stages, which key on its hash, stay current.
set stage_args {}
if {[info exists ::env(SYNTH_STAGES)]} {
    lappend stage_args -stages $::env(SYNTH_STAGES)
}
synthesize {*}$stage_args
report_results
report_cell_usage      > $out_dir/$level.cells.rpt
report_checks          > $out_dir/$level.timing.rpt
report_estimate        > $out_dir/$level.estimate.rpt

write_netlist $out_dir/$level.v

# Cell count
set cells [get_cells -hierarchical *]
set count [open $out_dir/$level.count w]
puts $count "$level cells [llength $cells]"
close $count
