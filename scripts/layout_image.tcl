# ============================================================================
# layout_image.tcl
# Picture of a placed or routed layout from its DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells and macros, and the signal and clock wires of a routed layout
set hidden {Nets/Power Nets/Ground}
if {![info exists ::env(LAYOUT_WIRES)]} { lappend hidden Nets/Signal Nets/Clock }
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(LAYOUT_IMAGE)
