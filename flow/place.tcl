# ============================================================================
# place.tcl
# Placement, scan stitching, spare cells and timing repair
# ============================================================================

source flow/settings.tcl

foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/scan.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }

proc inst_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc report_figures {stage} {
    set core [$::block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [inst_area $inst]}]
            continue
        }
        if {[$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + [inst_area $inst]}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts [format "PLACE %-10s cells %d, cell area %.1f um2, macros %.1f um2, utilization %.2f%%, SLVT %.1f%%" \
              $stage $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
              [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -skip_io
report_figures global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Up the left half of a stripe and down the right half, so that a chain starts
# and ends at the south edge beside its ports
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { concat [list $flop] [centre $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap item [concat $up $down] { lindex $item 0 }
}

proc stitch {chain flops} {
    # A chain must not end on the first stage of a synchronizer
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [string match *sync_stage1_q* [[lindex $flops $i] getName]]} {incr i -1} {}
    if {$i != $last} {
        set end_flop [lindex $flops $last]
        lset flops $last [lindex $flops $i]
        lset flops $i $end_flop
    }

    set previous [port_net [format {scan_in[%d]} $chain]]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties scan_out low through a port buffer: drive that buffer instead
    set out [$::block findBTerm [format {scan_out[%d]} $chain]]
    set out_net [$out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    } else {
        if {$driver ne ""} { odb::dbInst_destroy $driver }
        $out disconnect
        $out connect $previous
    }
    puts [format "SCAN chain %2d: %5d flops, %s to %s" $chain [llength $flops] \
              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root \
        $core_clock_port { lappend core_flops $inst } \
        $ring_clock_port { lappend ring_flops $inst } \
        default          { error "[$inst getName]: clock from '$root'" }
}

# Core chains in stripes by x, given to the chains in the order of their ports
set core_chains [expr {$scan_chain_count - 1}]
set by_x [lmap item [lsort -integer -index 1 [lmap flop $core_flops { concat [list $flop] [centre $flop] }]] { lindex $item 0 }]
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin [lindex [[$block findBTerm [format {scan_in[%d]} $chain]] getBPins] 0]
    lappend ports [list $chain [[$pin getBBox] xMin]]
}
set stripe 0
foreach item [lsort -integer -index 1 $ports] {
    set chain [lindex $item 0]
    set first [expr {$stripe * [llength $by_x] / $core_chains}]
    set next  [expr {($stripe + 1) * [llength $by_x] / $core_chains}]
    stitch $chain [serpentine [lrange $by_x $first [expr {$next - 1}]]]
    incr stripe
}
stitch $ring_chain [serpentine $ring_flops]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
report_figures timing

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare gates have their inputs tied and are dont_touch. The spare flops stay
# free, since a dont_touch flop stops the clock tree builder, and sit on the
# core clock so that no register is left unclocked.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net  [[$block findBTerm $core_clock_port] getNet]
foreach {site pattern} $spare_sites {
    set members [lmap inst [$block getInsts] { if {![string match $pattern [$inst getName]]} continue; set inst }]
    if {![llength $members]} { error "no cells match $pattern for the spares at $site" }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]

    set index 0
    foreach {master_name count} [concat $spare_logic $spare_flops] {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            # A tie cell for every eight spares keeps each tie net short
            if {$index % 8 == 0} {
                set tie [odb::dbInst_create $block $tie_master spare_${site}_tie_[expr {$index / 8}]]
                set tie_net [odb::dbNet_create $block spare_${site}_low_[expr {$index / 8}]]
                [$tie findITerm L] connect $tie_net
                $tie setLocation $x [expr {$y - int(2.0 * $dbu)}]
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
            }
            set spare [odb::dbInst_create $block $master spare_${site}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
                    [$spare findITerm [$mterm getName]] connect $tie_net
                }
            }
            set step [expr {int(2.0 * $dbu)}]
            $spare setLocation [expr {$x + ($index % 8) * $step}] [expr {$y + ($index / 8) * $step}]
            $spare setPlacementStatus PLACED
            if {[$master isSequential]} {
                [$spare findITerm CLK] connect $clock_net
            } else {
                $spare setDoNotTouch 1
            }
            incr index
        }
    }
    puts "SPARE $index cells at $site ([format %.1f [microns $x]], [format %.1f [microns $y]])"
}
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
report_figures detailed

estimate_parasitics -placement
puts "PLACE wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Every crossing must fall in the path delay group of its max delay
report_checks -path_delay max -from [get_clocks ring_clk] -to [get_clocks clk] -format end
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks ring_clk] -format end

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
