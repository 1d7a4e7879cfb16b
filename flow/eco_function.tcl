# ============================================================================
# eco_function.tcl
# Functional ECO on the routed base layout
# ============================================================================

source flow/settings.tcl

set start_db      $::env(ECO_START_DB)
set patch_netlist $::env(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] { read_liberty -corner slow $lib }
foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty -corner fast $lib }
read_db $start_db
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "ECO %-9s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
                  [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {master} {
    expr {[$master isFiller] || [string match TAPCELL* [$master getName]]}
}

# Cells of the base by name: master and place
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        if {[is_physical [$inst getMaster]]} continue
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $table
}

proc unlock {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

proc lock_placed {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend names [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Base timing
# ----------------------------------------------------------------------------

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }
report_slack base

set base_cells [cell_table]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fillers leave before the new cells need room. Every placed cell is locked,
# so that only the new ones are placed.
remove_fillers
global_route -start_incremental

set locked [lock_placed]

take_netlist $patch_netlist

# The constraints name cells by pattern, and were read before the update: read
# again, they take in the new registers, such as the core's copy of base_rule
# among the held configuration of u_config, whose crossing has no hold check.
read_flow_sdc
set_propagated_clock [all_clocks]

set new_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
puts "ECO [llength $new_flops] new scan flops"

# The update proves every net of a clock equal, so it may hang a new flop on
# any of them: base_rule came onto a net that feeds clock gates, 23 ps before
# the earliest register. Each new flop goes back to the leaf that the patch
# names, that of its neighbour.
set patch_file [open $patch_netlist]
set patch_text [read $patch_file]
close $patch_file
foreach flop $new_flops {
    set verilog_name [string map [list "\\" ""] [$flop getName]]
    set at [string first "\\$verilog_name " $patch_text]
    if {$at < 0 || ![regexp -start $at {\.CLK\(([^)]*)\)} $patch_text -> leaf_name]} {
        error "no clock net for [$flop getName] in $patch_netlist"
    }
    set clock_pin [$flop findITerm CLK]
    if {[[$clock_pin getNet] getName] eq $leaf_name} continue
    puts "ECO clock of [$flop getName] from [[$clock_pin getNet] getName] back to $leaf_name"
    $clock_pin disconnect
    $clock_pin connect [$block findNet $leaf_name]
}
unset patch_text

# ----------------------------------------------------------------------------
# Query slot drivers
# ----------------------------------------------------------------------------

# The netlist update hangs the kill terms' slot XORs on the base's long buffer
# chains of s4_number, which then set the worst paths. Each slot bit drives
# its 16 XORs through buffers of its own, one for each half of them, and a bit
# whose flop lies far away gets a third at the flop, with the wire between on
# the upper layers. They are kept out of repair, which would fold them back
# into the chains, and the flops take the fast threshold in the same
# footprint.
set slot_buffer_cell     BUFx12f_ASAP7_75t_SL
set slot_flop_cell       SDFHx1_ASAP7_75t_SL
set slot_far             10.0
set slot_layers          M6-M7
set slot_drivers {}

# A slot buffer at LOCATION (um) that drives LOADS alone
proc slot_buffer {loads location name} {
    insert_buffer -buffer_cell $::slot_buffer_cell -load_pins [get_pins $loads] -location $location \
        -buffer_name $name -net_name $name
    set net [[$::block findITerm [lindex $loads 0]] getNet]
    set driver [[$net getFirstOutput] getInst]
    lappend ::slot_drivers [$driver getName] [$net getName]
    return $driver
}

proc pin_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [centre [[$::block findITerm $pin] getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# XORs in two halves along their longer spread
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [$block findInst [format {u_front.u_request_pipe.s4_number[%d]$_DFF_P_} $bit]]
    $flop swapMaster [$db findMaster $slot_flop_cell]
    set output [[$flop findITerm QN] getNet]
    set places {}
    for {set entry 0} {$entry < 16} {incr entry} {
        set xor [$block findInst eco_entry${entry}_differs$bit]
        set pin [$xor findITerm B]
        $pin disconnect
        $pin connect $output
        lappend places [concat eco_entry${entry}_differs$bit/B [centre $xor]]
    }
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set places [lsort -integer -index [expr {$spread_x > $spread_y ? 1 : 2}] $places]
    set buffers {}
    foreach half [list [lrange $places 0 7] [lrange $places 8 end]] suffix {a b} {
        set loads [lmap place $half { lindex $place 0 }]
        lassign [pin_centre $loads] x y
        lappend buffers [[slot_buffer $loads [list [microns $x] [microns $y]] eco_query_slot$bit$suffix] getName]/A
    }
    lassign [pin_centre $buffers] centre_x centre_y
    lassign [centre $flop] flop_x flop_y
    set distance [microns [expr {abs($centre_x - $flop_x) + abs($centre_y - $flop_y)}]]
    if {$distance > $slot_far} {
        set trunk [slot_buffer $buffers [list [microns $flop_x] [microns $flop_y]] eco_query_slot${bit}_trunk]
        keep_net_on_layers $slot_layers [[[$trunk findITerm Y] getNet] getName]
    }
    puts [format "ECO slot drivers of s4_number\[%d\]: XOR centre %.1f %.1f um, flop %.1f %.1f um, %.1f um apart" \
              $bit [microns $centre_x] [microns $centre_y] [microns $flop_x] [microns $flop_y] $distance]
}

# read_passes sits at the centre of its 16 loads, with a buffer of its own at
# s4_write, and base_rule takes the fast threshold as well
set passes [$block findInst eco_read_passes]
set loads {}
foreach iterm [[[$passes findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
$passes setLocation {*}[pin_centre $loads]
foreach name {u_front.u_request_pipe.s4_write$_DFF_P_ u_config.base_rule$_DFFE_PP_} {
    [$block findInst $name] swapMaster [$db findMaster $slot_flop_cell]
}
set write_flop [$block findInst {u_front.u_request_pipe.s4_write$_DFF_P_}]
lassign [centre $write_flop] x y
slot_buffer [list eco_read_passes/A] [list [microns $x] [microns $y]] eco_read_passes_write

# The update also drops the patch's buffer of query_replay, which leaves a
# base inverter with the 16 AOI21s
set loads {}
for {set entry 0} {$entry < 16} {incr entry} { lappend loads eco_entry${entry}_stays/B }
lassign [pin_centre $loads] x y
slot_buffer $loads [list [microns $x] [microns $y]] eco_query_replay

# ----------------------------------------------------------------------------
# Data inputs of the new registers
# ----------------------------------------------------------------------------

# The update hangs the new registers' D pins on base nets that were sized for
# their old loads: the slot bits of the 16 ordering table entries share one
# write net each with the queue's numbers, driven by a small inverter, and
# their slew then broke the sign-off limit at the slow corner. A base net that
# feeds several new D pins drives them through a buffer of its own at their
# centre.
set data_buffer_cell BUFx6f_ASAP7_75t_R
set data_buffer_min  4
set data_groups [dict create]
foreach flop $new_flops {
    dict lappend data_groups [[[$flop findITerm D] getNet] getName] [$flop getName]/D
}
set data_index 0
dict for {net_name loads} $data_groups {
    if {[llength $loads] < $data_buffer_min} continue
    lassign [pin_centre $loads] x y
    set name eco_register_data$data_index
    insert_buffer -buffer_cell $data_buffer_cell -load_pins [lmap load $loads { sta::find_pin $load }] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
    set driver [[[$block findITerm [lindex $loads 0]] getNet] getFirstOutput]
    lappend slot_drivers [[$driver getInst] getName] [[$driver getNet] getName]
    puts [format "ECO data buffer %s on %s: %d new D pins, centre %.1f %.1f um" [[$driver getInst] getName] \
              $net_name [llength $loads] [microns $x] [microns $y]]
    incr data_index
}
foreach name $slot_drivers { set_dont_touch $name }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan flop that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(CK)?(BUF|HB[0-9]|INV)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc chain_flops {chain} {
    set flops {}
    set net [[$::block findBTerm [format {scan_in[%d]} $chain]] getNet]
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Chain of every stitched flop, and its domain from the ring chain's number
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach flop [chain_flops $chain] { dict set chain_of [$flop getName] $chain }
}

# Each new flop goes into the chain just ahead of the nearest chained flop of
# its domain: it takes that flop's scan input net, and drives that scan input
proc nearest_chained {flop ring} {
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    dict for {name chain} $::chain_of {
        if {($chain == $::ring_chain) != $ring} continue
        set other [$::block findInst $name]
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

foreach flop $new_flops {
    set ring [string match u_ring_node.* [$flop getName]]
    lassign [nearest_chained $flop $ring] next distance
    set chain [dict get $chain_of [$next getName]]
    set scan_in [$next findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $net
    set output [[$flop findITerm QN] getNet]
    $scan_in connect $output
    dict set chain_of [$flop getName] $chain
    puts [format "ECO scan %s into chain %d ahead of %s, %.1f um away, clock %s" [$flop getName] $chain \
              [$next getName] [microns $distance] [[[$flop findITerm CLK] getNet] getName]]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [chain_flops $chain]
    puts [format "SCAN chain %2d: %5d flops, %s to %s" $chain [llength $flops] \
              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Nets on cells that are new, moved or resized since TABLE lose their wires
# and are routed again, with those whose pins the netlist update changed
proc route_changes {table} {
    set touched [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[is_physical $master]} continue
        set name [$inst getName]
        if {[dict exists $table $name] && [dict get $table $name] eq [list [$master getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO [dict size $touched] nets on changed cells routed again"
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/logs/eco_function_drc.rpt -or_seed $::route_seed \
        -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer -verbose 1
    puts "ECO wiring faults [wiring_faults]"
}

proc extract {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    foreach corner {slow fast} { write_spef $::build_dir/logs/$name.$corner.spef }
    foreach corner {slow fast} { read_spef -corner $corner $::build_dir/logs/$name.$corner.spef }
}

detailed_placement
check_placement
unlock $locked
route_changes $base_cells
extract eco_routed
report_slack routed

# ----------------------------------------------------------------------------
# Repair of the changed paths
# ----------------------------------------------------------------------------

# The base met timing, so the ends that miss now are those of the changed
# logic. Sizes and threshold swaps that keep each cell's footprint mend them
# first, since no cell then moves: on the layout of the mended RTL two such
# swaps mended a miss of 8.9 ps where buffering took 170 cells. The repair
# after them mends only ends that still miss, with every other cell locked.
set routed_cells [cell_table]
repair_timing -setup -setup_margin $setup_margin -sequence size,vt_swap -match_cell_footprint
global_route -start_incremental
set locked [lock_placed]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_misses $eco_hold_beyond
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
foreach name $slot_drivers { unset_dont_touch $name }
detailed_placement
check_placement
unlock $locked
route_changes $routed_cells

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] old_master old_location
    if {$old_location ne [$inst getLocation]} {
        incr moved
        puts "ECO moved $name"
    }
    if {$old_master ne [$master getName]} { incr resized }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts "ECO removed $name"
    }
}
puts "ECO cells added $added, moved $moved, resized $resized, removed $removed"

# ----------------------------------------------------------------------------
# Fill and final layout
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/logs/eco_function_final_drc.rpt

write_db  $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical $master]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast} { write_spef $build_dir/final.$corner.spef }
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.$corner.spef }
report_slack final
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
