# ============================================================================
# picture.tcl : layout picture from a stage DEF
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef_files] {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
save_image -resolution 0.15 $::env(PICTURE_PNG)
