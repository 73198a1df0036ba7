# ----------------------------------------------------------------------------
# kbd_top.limits.toml : detector subsystem top, specification limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.709

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ============================================================================
# Port budgets, functional mode
# ============================================================================

[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Test ports and any other port: half the period of its clock
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ============================================================================
# Port budgets, scan shift
# ============================================================================

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ============================================================================
# Goals
# ============================================================================

# Sustained workload, eight engines at one vector per 96 cycles each
[[goal]]
figure = "bench_mvectors_per_s"
min    = 117.0

# Outline fixed at RTL freeze for 62% utilization over the L: bounding box
# 849.744 x 566.460 um, notch 254.934 x 198.180 um
[[goal]]
figure = "die_area_um2"
max    = 481347
