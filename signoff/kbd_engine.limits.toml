# ----------------------------------------------------------------------------
# kbd_engine.limits.toml : detector engine partition, specification limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 68000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# SRAM power estimates
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ============================================================================
# Goals
# ============================================================================

# Outline fixed at RTL freeze for 62% utilization: 253.368 x 125.550 um
[[goal]]
figure = "die_area_um2"
max    = 31811
