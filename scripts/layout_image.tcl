# ============================================================================
# layout_image.tcl
# Picture of a placed layout from its DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells and macros, no wires
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(LAYOUT_IMAGE)
