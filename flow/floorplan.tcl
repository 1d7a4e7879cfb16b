# ============================================================================
# floorplan.tcl
# Die, pins, SRAM macros and taps of pampas_mie
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_verilog $build_dir/synth/$design_name.v
link_design $design_name
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die and core were fixed at RTL freeze. The netlist's areas are printed
# beside them, so that a change of the netlist shows in the utilization.
set cell_area  0.0
set macro_area 0.0
set macros     {}
set flop_count 0
set scan_extra 0.0
set db [ord::get_db]
set scan_fallback [$db findMaster $scan_default]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    foreach {plain scan} $scan_swap_map {
        if {[string match ${plain}_* $name]} {
            set scan_name [string map [list $plain $scan] $name]
            set scan_master [$db findMaster $scan_name]
            if {$scan_master eq "NULL"} { set scan_master $scan_fallback }
            set scan_extra [expr {$scan_extra + [master_area $scan_master] - [master_area $master]}]
            incr flop_count
        }
    }
}
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap_extra   [expr {$tap_area_margin * $cell_area}]
set placed_area [expr {$cell_area + $scan_extra + $tap_extra + $macro_area}]

lassign $die_area  die_lx die_ly die_ux die_uy
lassign $core_area core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die_width   [expr {$die_ux - $die_lx}]
set die_height  [expr {$die_uy - $die_ly}]

puts [format "FLOORPLAN cells %d flops %d" [llength [$block getInsts]] $flop_count]
puts [format "FLOORPLAN cell area %.1f um2, scan swap %.1f, taps %.1f, macros %.1f (%d)" \
          $cell_area $scan_extra $tap_extra $macro_area [llength $macros]]
puts [format "FLOORPLAN core %.3f x %.3f um (%.0f um2) at %.1f%%, die %.3f x %.3f um, ratio %.3f" \
          $core_width $core_height [expr {$core_width * $core_height}] \
          [expr {100.0 * $placed_area / ($core_width * $core_height)}] $die_width $die_height \
          [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [[$bterm getNet] getSigType] ne "POWER"} { lappend names $name }
    }
    return $names
}

set west_pins  [port_names w_*]
set east_pins  [port_names m_axi_*]
set north_pins [port_names ring_*]
set south_pins [concat [port_names rst_n] [port_names scan_*]]

# The clock enters at the southwest corner, with no other pin west of it
set clock_x [expr {$core_lx + 1.0}]
place_pin -pin_name $core_clock_port -layer $io_layer_ver -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $io_layer_hor -ver_layers $io_layer_ver -exclude bottom:0-[expr {$clock_x + 2.0}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Side of the master that holds its signal pins, read from the LEF
proc pin_edge {master} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set lx $width; set ly $height; set ux 0; set uy 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set lx [expr {min($lx, [$box xMin])}]
                set ly [expr {min($ly, [$box yMin])}]
                set ux [expr {max($ux, [$box xMax])}]
                set uy [expr {max($uy, [$box yMax])}]
            }
        }
    }
    if {$ux <= $width / 4}      { return left }
    if {$lx >= 3 * $width / 4}  { return right }
    if {$uy <= $height / 4}     { return bottom }
    if {$ly >= 3 * $height / 4} { return top }
    return spread
}

# Orientation that turns the pin edge towards east or west
proc facing_orientation {master facing} {
    set edge [pin_edge $master]
    switch -- $edge/$facing {
        left/west   { return R0 }
        left/east   { return MY }
        right/west  { return MY }
        right/east  { return R0 }
        default     { error "[$master getName]: pins on the $edge edge cannot face $facing" }
    }
}

proc group_members {master_name pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lmap pair [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]] { lindex $pair 1 }]
}

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Columns filled first-fit by height, tallest macros first; a group that fills
# may use the room left in the columns before it
proc pack_columns {groups height gap} {
    set columns {}
    set used {}
    foreach {insts mode} $groups {
        set first [expr {$mode eq "fill" ? 0 : [llength $columns]}]
        set sorted [lsort -decreasing -real -index 0 [lmap inst $insts { list [microns [[$inst getMaster] getHeight]] $inst }]]
        foreach item $sorted {
            lassign $item size inst
            set placed 0
            for {set i $first} {$i < [llength $columns]} {incr i} {
                if {[lindex $used $i] + $gap + $size <= $height} {
                    lset columns $i [concat [lindex $columns $i] [list $inst]]
                    lset used $i [expr {[lindex $used $i] + $gap + $size}]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend columns [list $inst]
                lappend used $size
            }
        }
    }
    return $columns
}

# Vertical places of one column: spread evenly, flush with the core edges where
# the rows left above or below would be too short for taps
proc column_rows {insts} {
    set total 0.0
    foreach inst $insts { set total [expr {$total + [microns [[$inst getMaster] getHeight]]}] }
    set free  [expr {$::core_uy - $::core_ly - $total}]
    set count [llength $insts]
    set gap   [expr {$free / ($count + 1)}]
    set start [expr {$::core_ly + $gap}]
    if {$gap < $::edge_row_min} {
        set gap   [expr {$count > 1 ? $free / ($count - 1) : 0.0}]
        set start $::core_ly
    }
    set places {}
    set y $start
    foreach inst $insts {
        set height [microns [[$inst getMaster] getHeight]]
        lappend places [snap [expr {min($y, $::core_uy - $height)}] $::row_height]
        set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $gap}]
    }
    return $places
}

# Channel beside a pin edge: at least a tapped row between the halos, wider
# where the hold buffers of the column's inputs need it
proc channel_width {insts} {
    set inputs 0
    set height 0.0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { incr inputs }
        }
        set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
    }
    set buffers [expr {$inputs * $::hold_buffers_pin * $::hold_buffer_area / $::place_density / $height}]
    expr {max($::macro_channel, $::edge_row_min + 2 * $::macro_halo, $buffers + 2 * $::macro_halo)}
}

# The router reached pins crossed by an M5 track with a via on the pin, whose
# landing stuck out of the pin's end towards the macro's own rails: the
# register file, placed so, left 400 violations at its pins. The macro is moved
# west by whole sites until its pins lie between two M5 tracks.
proc track_clear_x {x master orient} {
    set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $::macro_via_layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set width [$master getWidth]
    set lo $width; set hi 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set lo [expr {min($lo, [$box xMin])}]
                set hi [expr {max($hi, [$box xMax])}]
            }
        }
    }
    if {$orient eq "MY"} { lassign [list [expr {$width - $hi}] [expr {$width - $lo}]] lo hi }
    for {set k 0} {$k < 16} {incr k} {
        set candidate [expr {$x - $k * $::site_width}]
        set start [expr {int(round($candidate * $::dbu)) + $lo}]
        set end   [expr {int(round($candidate * $::dbu)) + $hi}]
        set next  [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
        if {$next > $end} { return $candidate }
    }
    error "[$master getName]: no place within 16 sites keeps its pins off the $::macro_via_layer tracks"
}

# The SRAM pins sit on M4, whose tracks run every 0.048 um, so a macro's
# origin must lie on that pitch as well as on the 0.27 um rows: a 2.16 um grid.
proc place_group_macro {inst x y facing} {
    set master [$inst getMaster]
    set orient [facing_orientation $master $facing]
    set x [track_clear_x [snap $x $::site_width] $master $orient]
    set y [snap $y $::macro_y_grid]
    if {$y < $::core_ly} { set y [expr {$y + $::macro_y_grid}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "FLOORPLAN macro %-48s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] $x $y $orient]
}

set grouped {}
set west_groups   {}
set east_groups   {}
set center_insts  {}
foreach {group master_name pattern side mode} $macro_groups {
    set members [group_members $master_name $pattern]
    set members [lmap inst $members { if {$inst in $grouped} continue; set inst }]
    puts "FLOORPLAN group $group: [llength $members] x $master_name, $side"
    lappend grouped {*}$members
    if {$side eq "center"} {
        lappend center_insts {*}$members
    } else {
        lappend ${side}_groups $members $mode
    }
}
set unplaced [lmap inst $macros { if {$inst in $grouped} continue; set inst }]
if {[llength $unplaced]} { error "macros in no group: [lmap inst $unplaced { $inst getName }]" }

# West: edge registers, then columns of line buffers with pins facing east
set x [expr {$core_lx + $edge_band}]
foreach column [pack_columns $west_groups [expr {$core_uy - $core_ly}] $macro_gap] {
    set width [tcl::mathfunc::max {*}[lmap inst $column { microns [[$inst getMaster] getWidth] }]]
    foreach inst $column y [column_rows $column] { place_group_macro $inst $x $y east }
    set x [expr {$x + $width + [channel_width $column]}]
}
set center_lx $x

# East: AXI edge registers, then a comb of short columns with pins facing
# west, one row along the north edge and one along the south. Each column's
# channel opens into the band between the rows, which carries the AXI nets
# and the metadata logic; tall columns walled the AXI band off from the center.
set x [expr {$core_ux - $edge_band}]
set teeth [pack_columns $east_groups $east_tooth_height $macro_gap]
for {set i 0} {$i < [llength $teeth]} {incr i 2} {
    set pair  [lrange $teeth $i [expr {$i + 1}]]
    set width 0.0
    foreach column $pair {
        set width [tcl::mathfunc::max $width {*}[lmap inst $column { microns [[$inst getMaster] getWidth] }]]
    }
    set x [expr {$x - $width}]
    set y $core_uy
    foreach inst [lindex $pair 0] {
        set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
        place_group_macro $inst $x $y west
        set y [expr {$y - $macro_gap}]
    }
    set y $core_ly
    foreach inst [lindex $pair 1] {
        place_group_macro $inst $x $y west
        set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_gap}]
    }
    set x [expr {$x - [tcl::mathfunc::max {*}[lmap column $pair { channel_width $column }]]}]
}
set center_ux $x

# Center: beside the east channel, pins facing the hash lanes
set y [expr {($core_ly + $core_uy) / 2}]
foreach inst $center_insts {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    place_group_macro $inst [expr {$center_ux - $width}] [snap [expr {$y - $height / 2}] $row_height] west
    set y [expr {$y + $height + $macro_gap}]
}
puts [format "FLOORPLAN center %.1f to %.1f um (%.1f um wide)" $center_lx $center_ux [expr {$center_ux - $center_lx}]]

# Halos keep cells off the pin edges and out of the gaps between macros
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# Inclusive regions hold the ring node's registers at the north edge. A band for
# the cipher's registers was tried and dropped: its logic stayed outside, and
# the total negative slack at placement grew from -9 ns to -32 ns.
foreach {guide pattern shares} $placement_guides {
    lassign $shares share_lx share_ly share_ux share_uy
    set region [odb::dbRegion_create $block $guide]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {int(($core_lx + $share_lx * $core_width) * $dbu)}] [expr {int(($core_ly + $share_ly * $core_height) * $dbu)}] \
        [expr {int(($core_lx + $share_ux * $core_width) * $dbu)}] [expr {int(($core_ly + $share_uy * $core_height) * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "FLOORPLAN guide $guide: $members cells"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $edge_row_min

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
