# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to M9
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run across them on M4, so dense M5 straps pick them up
# and join the core grid's M6 straps above
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
