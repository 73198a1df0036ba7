# ============================================================================
# place_setup.tcl : repair settings of the layout tool, kept in the database
# ============================================================================

# Repair otherwise stops at the worst end when that is out of its reach (a
# port budget path) and leaves the other ends as they are.
set_opt_config -close_reachable 1
