# ============================================================================
# grid_trial.tcl
# Static drop of one rail on a trial power grid
# ============================================================================
# Environment: TRIAL_DB (a saved stage), TRIAL_GRID (a Tcl file of settings
# that override flow/settings.tcl, or "asis" for the grid in the database),
# TRIAL_POWER (instance powers, a sign-off power/instances.tsv), TRIAL_NET,
# TRIAL_ORIGIN_Y (first bump row in um), TRIAL_PAD (pad size in um, 0 for a
# point feed) and TRIAL_OUT (voltage file).

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $::env(TRIAL_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Trial grid
# ----------------------------------------------------------------------------

if {$::env(TRIAL_GRID) ne "asis"} {
    source $::env(TRIAL_GRID)
    set_voltage_domain -name CORE -power VDD -ground VSS
    pdngen -ripup
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins {M9}
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    foreach layer {M5 M6 M7 M8 M9} {
        set width [set [string tolower $layer]_width]
        set pitch [set [string tolower $layer]_pitch]
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

    define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
        -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
    add_pdn_stripe  -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
    pdngen
}

# ----------------------------------------------------------------------------
# Sheet and via resistances of the kit
# ----------------------------------------------------------------------------

set resistances {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
    M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
    M9 0.401
}
foreach {layer ohms} $resistances { [$tech findLayer $layer] setResistance $ohms }

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

# The SRAMs draw the specified 2.5 mW on top of their Liberty power, as in the
# sign-off analysis
set watts [dict create]
set power_file [open $::env(TRIAL_POWER)]
gets $power_file
while {[gets $power_file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $power_file

foreach inst [$block getInsts] {
    set name [$inst getName]
    set key  [string map {\\ {}} $name]
    if {![dict exists $watts $key]} continue
    set power [dict get $watts $key]
    if {[[$inst getMaster] isBlock]} { set power [expr {$power + 0.0025}] }
    if {$power > 0} { set_pdnsim_inst_power -inst $name -power $power }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Feeds
# ----------------------------------------------------------------------------

# The rail's pins become plain straps, and its only pin holds the feeds: a
# bump on a 50 um grid with a pad over the straps, or one point on the nearest
set net [$block findNet $::env(TRIAL_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]

set straps {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] <= [$box getDX]} continue
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box yMin] [$box yMax]]
    }
}

set pitch [expr {50 * $dbu}]
set half  [expr {round($::env(TRIAL_PAD) * $dbu / 2)}]
set die   [$block getDieArea]
set feeds 0
for {set y [expr {[$die yMin] + round($::env(TRIAL_ORIGIN_Y) * $dbu)}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {[$die xMin] + 25 * $dbu}]} {$x < [$die xMax]} {incr x $pitch} {
        set under {}
        set nearest {}
        set distance inf
        foreach strap $straps {
            lassign $strap center width low high
            if {$y < $low || $y > $high} continue
            if {abs($center - $x) < $distance} { set distance [expr {abs($center - $x)}]; set nearest $strap }
            if {$half > 0 && abs($center - $x) + $width / 2 <= $half} { lappend under $strap }
        }
        if {$half == 0} { set under [list $nearest] }
        foreach strap $under {
            lassign $strap center width
            set edge [expr {$half > 0 ? $half - $width / 2 : 0}]
            foreach offset [lsort -unique [list [expr {-$edge}] [expr {-$half / 2}] 0 [expr {$half / 2}] $edge]] {
                set w [expr {$width / 2}]
                odb::dbBox_create $feed [$tech findLayer M9] [expr {$center - $w}] [expr {$y + $offset - $w}] \
                    [expr {$center + $w}] [expr {$y + $offset + $w}]
                incr feeds
            }
        }
    }
}
$feed setPlacementStatus FIRM
puts "TRIAL feeds $feeds"

analyze_power_grid -net $::env(TRIAL_NET) -voltage_file $::env(TRIAL_OUT)
