# ============================================================================
# picture_view.tcl : top picture, hidden layers and shaded units
# ============================================================================

# Supply grid, pins and wires. The M8 and M9 grid and the signal routing
# over the spine would hide the units below them.
set hidden_controls {
    Layers/* Nets/* Instances/StdCells/* Misc/Regions Misc/Instances/Names
}

# Label, highlight group, instance name patterns
set units {
    "engines"            7  {u_eng_*}
    "QR unit"            1  {u_qr.*}
    "QR spine"           2  {u_spine_qr.*}
    "vector spine"       0  {u_spine_vec.*}
    "LLR spine"          3  {u_spine_llr.*}
    "vector input"       4  {u_rx_in.*}
    "LLR output"         8  {u_llr_out.*}
    "registers, CDC"    12  {u_regfile.* u_cdc.*}
    "control, resets"   13  {u_status.* u_set_ctrl.* u_rst_* u_core_rst_sync.* u_fabric_rst_sync.*}
}
