# ============================================================================
# eco_repair.tcl : repair of the routed database by the layout tool
# ============================================================================

# Each round repairs on extracted parasitics, routes the touched nets and
# extracts again, and a round that loses is taken back. Sign-off read a few
# data pins in the pin channels up to 4 ps over the slew limit where the
# flow read them under it, so slew is repaired with 5% in hand.
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules] -design_args [list -slew_margin 5]
