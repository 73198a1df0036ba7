# ============================================================================
# notch_route_picture.tcl : picture of the routed trial in the notch
# ============================================================================
#
# Draws the channel between the top's notch edge and the stand-in block of
# flow/common/notch_route.tcl, with the channel-estimate wires, from the
# routed DEF that the trial writes.

source $::env(FLOW_DIR)/common/platform.tcl

set out $::env(NOTCH_OUT)
read_lef $tech_lef
read_lef $::env(NOTCH_TOP_LEF)
read_lef $out/ce_standin.lef
read_def $out/notch_chip_routed.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false

# The pins and the lower part of the fan-out, from just inside the macro's
# edge to just inside the block
save_image -area {590.0 366.0 618.0 420.0} -resolution 0.02 $::env(NOTCH_PICTURE)
