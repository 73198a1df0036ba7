# ============================================================================
# repair_setup.tcl : top repair settings of the layout tool, kept in the database
# ============================================================================

# Repair otherwise buffers every net over or into the engines against
# crosstalk, which no limit asks for. At global routing those buffers cost
# far more slack than they saved.
set_signoff_parts -noise_cures 0
