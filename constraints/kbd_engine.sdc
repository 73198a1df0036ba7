# ============================================================================
# kbd_engine.sdc : detector engine timing constraints
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 libraries.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 709.0
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Mode
# scan_en is static in functional operation, so it is held at 0 in func and
# timed only in shift. A budget of half the 709 ps period on its tree cannot
# be met across the subsystem.
if {$mode eq "func" && ![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# The layout flow sets SCAN_EN_FREE so that the shift paths between scan
# flops get hold repair in func. The setup of scan_en itself belongs to shift
# at 10 ns, where the top's tree and input delay take most of the period, so
# the layout gives the engine's own scan_en tree a bound of 1.5 ns, which
# makes repair build it for speed and not for slew alone. Sign-off never
# sets SCAN_EN_FREE and times scan_en in shift.
if {$mode eq "func" && [info exists ::env(SCAN_EN_FREE)]} {
    set_max_delay 1500 -from [get_ports scan_en]
}

# ============================================================================
# Boundary drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only, so their arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ============================================================================
# Port budgets
# ============================================================================

# Each side of a boundary register gets half the period outside the engine
# until flat timing rebalances the budgets.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set budget     [expr {$period / 2.0}]

# Vector in
set_input_delay  {*}$outside -max $budget [get_ports {vec_valid vec_data[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports vec_ready]
set_output_delay {*}$outside -min 0       [get_ports vec_ready]

# QR write
set_input_delay  {*}$outside -max $budget [get_ports {qr_valid qr_addr[*] qr_data[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {qr_valid qr_addr[*] qr_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports qr_ready]
set_output_delay {*}$outside -min 0       [get_ports qr_ready]

# LLR out
set_output_delay {*}$outside -max $budget [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {llr_valid llr_data[*]}]
set_input_delay  {*}$outside -max $budget [get_ports llr_ready]
set_input_delay  {*}$outside -min 0       [get_ports llr_ready]

# Configuration and status
set_input_delay  {*}$outside -max $budget [get_ports {cfg_clip[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {cfg_clip[*]}]
set_output_delay {*}$outside -max $budget [get_ports {sts_ready sts_vec_credit sts_qr_credit sts_rd_idle}]
set_output_delay {*}$outside -min 0       [get_ports {sts_ready sts_vec_credit sts_qr_credit sts_rd_idle}]

# Reset
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Test
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
