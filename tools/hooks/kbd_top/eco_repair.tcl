# ============================================================================
# eco_repair.tcl : repair of the routed top by the layout tool
# ============================================================================

# Each round repairs on extracted parasitics, routes the touched nets and
# extracts again, and a round that loses is taken back.
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules]
