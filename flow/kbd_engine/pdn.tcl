# ============================================================================
# pdn.tcl : engine power grid, M1/M2 rails and M5 straps
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl

open_stage floorplan

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The M5 straps are the engine's supply pins. The top ties them with M6
# straps at a fixed pitch, so they run the full height of the core.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 \
    -extend_to_core_ring

# Rows that start beside a macro's halo can lie up to 5 um from the nearest
# strap, and the tree's buffers beside the macros drew the block's deepest
# drop along the rails there. One more strap pair therefore runs just inside
# the rows at the store's east end, on the channel side of every store macro
# and on both sides of the candidate list.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set store_end 0
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match "u_chan_store.*" [$inst getName]]} {
        set store_end [expr {max($store_end, [$box xMax])}]
        if {[string match "*u_bank0*" [$inst getName]]} {
            lappend edges [expr {double([$box xMax] - $core_x0) / $dbu + 1.08 + 0.45}]
        } else {
            lappend edges [expr {double([$box xMin] - $core_x0) / $dbu - 1.08 - 0.45 - 0.312}]
        }
    } else {
        lappend edges [expr {double([$box xMin] - $core_x0) / $dbu - 1.08 - 0.45 - 0.312}]
        lappend edges [expr {double([$box xMax] - $core_x0) / $dbu + 1.08 + 0.45}]
    }
}
lappend edges [expr {double($store_end - $core_x0) / $dbu + 1.08 + 0.45}]
foreach edge_strap $edges {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $edge_strap \
        -number_of_straps 1 -extend_to_core_ring
}

# Ring
# The rows of each pin channel are cut off by the macros and the cell-free
# strips, so the straps are joined by an M4/M5 ring in the core margin.
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} \
    -core_offsets {0.084 0.084}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are M4 bars across each macro, joined by the core's M5
# straps where they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list {*}$macro_names] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
