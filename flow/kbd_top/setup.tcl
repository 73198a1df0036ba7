# ============================================================================
# setup.tcl : engine views and layers for the top stages
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

# ============================================================================
# Engine views
# ============================================================================

set engine_master kbd_engine
set engine_views  build/kbd_engine/views
if {[info exists ::env(ENGINE_VIEW_DIR)] && $::env(ENGINE_VIEW_DIR) ne ""} {
    set engine_views $::env(ENGINE_VIEW_DIR)
}
set engine_lef $engine_views/$engine_master.lef

proc read_engine_timing {corner} {
    read_liberty $::engine_views/${::engine_master}_$corner.lib
}

# ============================================================================
# Unit regions
# ============================================================================

# Global placement keeps other cells out of a region, so only units that
# talk mostly among themselves get one. The spine units find their places
# by timing.
set unit_regions {
    u_qr              qr_region
    u_regfile         fabric_region
    u_cdc             fabric_region
    u_fabric_rst_sync fabric_region
}

# ============================================================================
# Layers
# ============================================================================

# Top signals use M2 to M7. Over the engines only M6 and M7 are free, which
# the engine abstract enforces by its obstructions up to M5.
set signal_layers M2-M7
set clock_layers  M4-M7

proc set_top_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
