# ============================================================================
# kbd_top.sdc : detector subsystem top, functional and shift modes
# ============================================================================

set_units -time ps -capacitance fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kbd_top.sdc: unknown mode '$mode', expected func or shift"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
    set clk_period  709
    set hclk_period 2000
} else {
    set clk_period  10000
    set hclk_period 10000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

# The layout flow sets SCAN_EN_FREE to leave scan_en free in func, so that
# the shift paths get hold repair and scan_en gets a buffer tree. Sign-off
# never sets it.
set scan_free [expr {$mode eq "func" && [info exists ::env(SCAN_EN_FREE)]}]

if {$mode eq "func" && !$scan_free} {
    # Static in functional operation, so the scan muxes and clock gate test
    # enables stay off the 1.41 GHz paths
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "func" && !$scan_free} {
    # Static in functional operation, so the synchronizer bypasses stay off
    set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
    # Held high for the whole test session, which bypasses the reset
    # synchronizers. scan_en is left free because shift times it.
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5 [all_outputs]
set_load 10 [get_ports {llr_valid llr_data[*]}]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ============================================================================
# clk: received vectors, channel estimates, LLRs
# ============================================================================

set rx_in  [get_ports {rx_valid rx_data[*]}]
set ch_in  [get_ports {ch_valid ch_data[*]}]
set llr_in [get_ports llr_ready]

if {$mode eq "func"} {
    set rx_budget  250
    set ch_budget  280
    set llr_budget 390
} else {
    set rx_budget  [expr {0.3 * $clk_period}]
    set ch_budget  $rx_budget
    set llr_budget $rx_budget
}

set_input_delay  {*}$core -max $rx_budget  $rx_in
set_input_delay  {*}$core -min 0           $rx_in
set_output_delay {*}$core -max $rx_budget  [get_ports rx_ready]
set_output_delay {*}$core -min 0           [get_ports rx_ready]

set_input_delay  {*}$core -max $ch_budget  $ch_in
set_input_delay  {*}$core -min 0           $ch_in
set_output_delay {*}$core -max $ch_budget  [get_ports ch_ready]
set_output_delay {*}$core -min 0           [get_ports ch_ready]

set_input_delay  {*}$core -max $llr_budget $llr_in
set_input_delay  {*}$core -min 0           $llr_in
set_output_delay {*}$core -max $llr_budget [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core -min 0           [get_ports {llr_valid llr_data[*]}]

# ============================================================================
# hclk: AHB-Lite slave
# ============================================================================

set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]

if {$mode eq "func"} {
    set ahb_budget 900
} else {
    set ahb_budget [expr {0.3 * $hclk_period}]
}

set_input_delay  {*}$fabric -max $ahb_budget $ahb_in
set_input_delay  {*}$fabric -min 0           $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0           $ahb_out

# ============================================================================
# Resets
# ============================================================================

# hresetn is released on an hclk edge and read directly by the address phase
if {$mode eq "func"} {
    set fabric_test [expr {0.5 * $hclk_period}]
} else {
    set fabric_test [expr {0.3 * $hclk_period}]
}

set_input_delay {*}$fabric -max $fabric_test [get_ports hresetn]
set_input_delay {*}$fabric -min 0            [get_ports hresetn]

if {$mode eq "func"} {
    # rst_n is asserted asynchronously into the core reset synchronizer, so
    # its path is bounded to one core period rather than timed against a clock
    set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
    # The synchronizer takes care of release, so rst_n has no hold check
    set_false_path -hold -from [get_ports rst_n]
} else {
    # test_mode bypasses the synchronizer in shift, where the tester drives
    # rst_n like its other inputs
    set_input_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$core -min 0                          [get_ports rst_n]
    # Nothing reads the bypassed synchronizer in shift, so the removal check
    # at its clear pins is cut
    set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_rst_sync.sync_stage*}]
}

# ============================================================================
# Scan ports
# ============================================================================

# chains 0 to 38 shift on clk, chain 39 on hclk
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in    [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_out   [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set fabric_scan_in  [get_ports {scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[39]}]

if {$mode eq "func"} {
    set core_test [expr {0.5 * $clk_period}]
} else {
    set core_test [expr {0.3 * $clk_period}]
}

set_input_delay  {*}$core   -max $core_test   $core_scan_in
set_input_delay  {*}$core   -min 0            $core_scan_in
set_output_delay {*}$core   -max $core_test   $core_scan_out
set_output_delay {*}$core   -min 0            $core_scan_out
set_input_delay  {*}$fabric -max $fabric_test $fabric_scan_in
set_input_delay  {*}$fabric -min 0            $fabric_scan_in
set_output_delay {*}$fabric -max $fabric_test $fabric_scan_out
set_output_delay {*}$fabric -min 0            $fabric_scan_out

# scan_en reaches the scan flip-flops and clock gates of both domains, but is
# timed against clk alone. A second reference at the fabric tree's arrival
# gave every core flop a hold check from a launch that no tester edge makes.
set_input_delay {*}$core -max $core_test [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0          [get_ports {scan_en test_mode}]

if {$mode eq "func" && !$scan_free} {
    # Scan data moves only while scan_en is high, which functional mode holds
    # low. The shift mode times these ports at 30% of its period.
    set_false_path -from [get_ports {scan_in[*]}]
    # A chain's last flip-flop drives its scan_out pin with functional data
    # that nothing reads outside shift
    set_false_path -to [get_ports {scan_out[*]}]
    # An engine's scan inputs reach only the scan muxes of its first flops,
    # which scan_en holds on the functional input. The engine's equivalence
    # check (make equiv LEVEL=kbd_engine) proves it: with scan_en at 0 the
    # routed engine equals its RTL, which never reads scan_in.
    set_false_path -to [get_pins {u_eng_*/scan_in[*]}]
}

if {$scan_free} {
    # Layout flow only. The scan enable meets its setup in shift at 10 ns,
    # after 3 ns of input delay and the engines' own trees. A bound of 3 ns
    # here has repair build the top's tree for speed, where a tree built for
    # slew alone missed shift by 5.5 ns.
    set_max_delay 3000 -from [get_ports scan_en]
    # Layout flow only. test_mode is left open as well, so that the path of
    # rst_n through the synchronizers' bypass is timed and repaired, here
    # against the func bound of 709 ps, which is tighter than shift's own
    # budget. test_mode itself is static in either mode.
    set_max_delay 3000 -from [get_ports test_mode]
    # Layout flow only. The scan ports meet their setup in shift, so func
    # keeps only their hold checks for repair.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # Layout flow only, as above
    set_false_path -setup -to [get_ports {scan_out[*]}]
    # Layout flow only, as above
    set_false_path -setup -to [get_pins {u_eng_*/scan_in[*]}]
    # Layout flow only. The func periods have no common multiple, so hold
    # from the test inputs, timed against clk, into the hclk flops is cut
    # here. Shift times it with both clocks at one period.
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# The clocks are asynchronous and configuration and status cross only through
# the request and acknowledge handshakes. Each path between registers is
# bounded to one core period so that a handshake word settles within one
# receiving cycle. The bound names the registers, because scan_en, which
# reaches the registers of both clocks, would otherwise get it in shift too.
set_max_delay 709 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock hclk]
# Hold between unrelated edges has no meaning for the handshake. The cut
# names the registers too, so that scan_en keeps its hold checks in shift.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
# Same bound from the fabric side to the core
set_max_delay 709 -ignore_clock_latency -from [all_registers -clock hclk] -to [all_registers -clock clk]
# Hold between unrelated edges has no meaning for the handshake, as above
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% either way. They
# exist only when the engines are read flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}
