# ----------------------------------------------------------------------------
# kbd_engine.toml : detector engine sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/kbd_engine.limits.toml", "signoff/kbd_engine_ties.toml"]
design  = "designs/kbd_engine.json"

# Build folder, which a trial run can point elsewhere with -D
[vars]
build = "build/kbd_engine"

[files]
synth = "$build/synth/kbd_engine.v"
def   = "$build/final.def"
gds   = "$build/kbd_engine.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kbd_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kbd_engine.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Half the period outside the engine on each side of its boundary registers,
# until flat timing rebalances them.
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
against    = "mean"

# ============================================================================
# Macros
# ============================================================================

# The views are copies of the kit's without internal power, because the
# SRAM power comes from the specification's estimates.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
lib   = { slow = "build/sram_views/fakeram_256x128.lib", typical = "build/sram_views/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
lib   = { slow = "build/sram_views/fakeram_256x64.lib", typical = "build/sram_views/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# ============================================================================
# Extra bench
# ============================================================================

# The engine's own bench with the clock-gate monitor bound into the kit's
# clock gates. It fails a run where a gated clock pulses while the engine
# is idle, which no port shows. The bench check refuses a bind into the
# design, so it runs as a bench of its own.
[[extra_bench]]
top      = "kbd_eng_tb"
files    = ["tb/kbd_tb_pkg.sv", "tb/kbd_tb_stream_driver.sv", "tb/kbd_tb_gate_monitor.sv", "tb/kbd_eng_tb.sv"]
plusargs = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=stream", "+test=collide", "+test=banks"]
