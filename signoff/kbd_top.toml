# ----------------------------------------------------------------------------
# kbd_top.toml : detector subsystem top, sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/kbd_top.limits.toml", "signoff/kbd_top_bumps.toml"]
design  = "designs/kbd_top.json"

[vars]
engine_views = "build/kbd_engine/views"
build        = "build/kbd_top"

# ============================================================================
# Layout files
# ============================================================================

[files]
synth = "$build/synth/kbd_top.v"
def   = "$build/final.def"
gds   = "$build/kbd_top.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kbd_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kbd_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name   = "kbd_engine"
lef    = "$engine_views/kbd_engine.lef"
gds    = "build/kbd_engine/kbd_engine.gds"
lib    = { slow = "$engine_views/kbd_engine_slow.lib", typical = "$engine_views/kbd_engine_typical.lib", fast = "$engine_views/kbd_engine_fast.lib" }
report = "build/kbd_engine/signoff/report.json"

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched by location after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] (a transfer or not) is read, as AHB-Lite allows for a slave without bursts of its own"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously into u_core_rst_sync and released on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the core reset synchronizer and the tester holds rst_n during shift"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the address phase reads it directly and u_fabric_rst_sync clears the rest of the hclk domain"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_eng_*.scan_in"]
modes  = ["func"]
reason = "scan data into the engines' chains moves only in shift; in func scan_en holds every scan mux of the engines' first flops on its functional input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_cfg_link.req", "u_cdc.u_cfg_link.ack", "u_cdc.u_status_link.req", "u_cdc.u_status_link.ack"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop kbd_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_cfg_link.held", "u_cdc.u_status_link.held"]
reason = "held words, captured only once the synchronized request shows them stable"

# ============================================================================
# Extra bench
# ============================================================================

# The main bench with the clock-gate monitor bound into every kit clock gate.
# It fails a run where a gated clock pulses while the core is idle, which
# no port shows. The bench check refuses a bind into the design, so it runs
# as a bench of its own.
[[extra_bench]]
top      = "kbd_tb"
files    = ["tb/kbd_tb_pkg.sv", "tb/kbd_tb_stream_driver.sv", "tb/kbd_tb_llr_sink.sv", "tb/kbd_tb_scoreboard.sv", "tb/kbd_tb_latency.sv", "tb/kbd_tb_ahb_master.sv", "tb/kbd_tb_port_checker.sv", "tb/kbd_tb_gate_monitor.sv", "tb/kbd_tb.sv"]
plusargs = ["+test=ahb", "+test=pressure"]
