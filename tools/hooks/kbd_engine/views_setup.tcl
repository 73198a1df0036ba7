# ============================================================================
# views_setup.tcl : timer settings of the layout tool for timing views
# ============================================================================

# With scan_en held at 0, the layout tool's timer counts the inputs of a gate
# that carry one net as switching together, which sign-off's timer and the
# flow's own stages (scan_en free) never do. It put 14.6 ps on one AO221 arc
# of the engine's worst register path and pushed the view's minimum period
# past the clock, so the views are timed one input at a time.
set_joint_inputs 0
