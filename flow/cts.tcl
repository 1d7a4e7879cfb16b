# ============================================================================
# cts.tcl
# Clock trunk, clock trees, hold and timing repair
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] { read_liberty -corner slow $lib }
foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty -corner fast $lib }
read_db $build_dir/place.odb
read_flow_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which arrives
# far from the registers and costs hold buffers. They are taken off here and
# hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match -nocase *clk [[$iterm getMTerm] getName]]} continue
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "CTS [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trunk from the clock pin to the middle of the die
# ----------------------------------------------------------------------------

# The trunk buffers stand on a straight line from the clock pin to the centre
# of the die, the first beside the pin. Every load of the port moves to the
# last buffer's net, the tap under which the tree is built.
set clock_net  [[$block findBTerm $core_clock_port] getNet]
set clock_pin  [lindex [[$block findBTerm $core_clock_port] getBPins] 0]
set pin_box    [$clock_pin getBBox]
set start_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y    [$pin_box yMax]
set die        [$block getDieArea]
set end_x      [expr {([$die xMin] + [$die xMax]) / 2}]
set end_y      [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_master [$db findMaster $trunk_buffer]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set loads [lmap iterm [$clock_net getITerms] { set iterm }]
set input_net $clock_net
set trunk_nets {}
set trunk_cells {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set share [expr {$stage == 0 ? 0.0 : double($stage) / ($trunk_stages - 1)}]
    set x [expr {int($start_x + $share * ($end_x - $start_x))}]
    set y [expr {int($start_y + $row_height + $share * ($end_y - $start_y - $row_height))}]
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
    set output_net [odb::dbNet_create $block clock_trunk_net_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $input_net
    lappend trunk_cells $buffer
    set input_net $output_net
}
set tap_net $input_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect
detailed_placement
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lassign [centre $buffer] x y
    puts [format "CTS trunk %s at (%.1f, %.1f)" [$buffer getName] [microns $x] [microns $y]]
}

# Wide wires on the upper layers for the trunk
create_ndr -name clock_trunk -width [list M6:M7 *$trunk_width] -spacing [list M6:M7 *$trunk_width]
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_on_layers $trunk_layers [$net getName]
}

# ----------------------------------------------------------------------------
# Trees below the tap
# ----------------------------------------------------------------------------

# Clock gates drive whole register banks, so a stronger gate shortens the
# gated branches, which set the latency of the tree
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
detailed_placement

# The tree is built from the tap down. Left to itself the builder would buffer
# the trunk again, so its nets are skipped. Gated branches are balanced
# against the rest of the tree.
# Every clock net gets double spacing: with the straps of the power grid at
# 5.4 um on M6, the tree's wires took enough coupling capacitance to bring the
# latest register from 390 to 406 ps with the rule on half of the tree only.

set_cts_config -skip_nets [lmap net $trunk_nets { $net getName }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -apply_ndr full
report_cts

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Register clock pins on the ungated tree below the tap, with their nets
set leaf_pins {}
set pending [list $tap_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaf_pins [list $net $x $y]
        }
    }
}

# Each SRAM gets a leaf buffer of its own, driven from the net above the leaf
# of the register pin nearest to it, so that it is clocked with its
# neighbours. The buffer stands beside that leaf's buffer and drives the wire
# to the SRAM itself: standing at the SRAM, its wire loaded the shared net
# (57 fF), whose other leaves then came 30 ps late.
set macros {}
foreach item $macro_clock_pins {
    lassign $item iterm old_name
    if {$old_name ne [$clock_net getName]} { error "[[$iterm getInst] getName] is clocked by $old_name" }
    dict lappend macros [$iterm getInst] $iterm
}
set macro_buffer_master [$db findMaster $macro_clock_buffer]
dict for {macro pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaf_pins {
        lassign $leaf net pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set parent [[[driver_of $best] findITerm A] getNet]
    lassign [centre [driver_of $best]] x y
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s on %s below %s, %.1f um from a register" [$macro getName] [$buffer getName] \
              [$parent getName] [microns $best_distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement
balance_clock_tree $clock_max_skew

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "CTS before repair"
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# The platform bars the HB delay cells with the other xp sizes. One of them
# takes the place of several buffers on the SRAM inputs, which need about
# 50 ps of hold at every corner.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "CTS cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    puts "CTS $corner setup wns [sta::worst_slack -max -corner $corner] tns [sta::total_negative_slack -max -corner $corner]"
    puts "CTS $corner hold wns [sta::worst_slack -min -corner $corner] tns [sta::total_negative_slack -min -corner $corner]"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
