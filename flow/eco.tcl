# ============================================================================
# eco.tcl
# Timing repair on extracted wires of the routed layout
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design at both corners, extracted
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] { read_liberty -corner slow $lib }
foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty -corner fast $lib }
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

set block [ord::get_db_block]

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "ECO %-8s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
                  [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# With both corners in one session, hold on the paths from the input ports
# reads about 8 ps better at the fast corner than in a session of that corner
# alone, as sign-off times it (16 ends of w_req_data missed by up to 5.2 ps).
# Their minimum input delay counts earlier here, so that the repair below
# mends them.
set port_hold_margin 10
set early_inputs {}
foreach port [get_ports -filter "direction == input" {w_* m_axi_*}] {
    if {[get_full_name $port] ni $line_offset} { lappend early_inputs $port }
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $early_inputs

extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast} { write_spef $build_dir/logs/eco_in.$corner.spef }
foreach corner {slow fast} { read_spef -corner $corner $build_dir/logs/eco_in.$corner.spef }
report_slack extracted

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routing estimates miss the extracted hold slack by a few ps, mostly on the
# scan inputs of short chain links. Only the ends that miss are mended, aimed
# a little past zero; a margin at every end took 3,000 buffers. Long nets to
# the SRAMs' data pins, split by hold buffers, can break the slew limit once
# extracted, so slew and load are repaired again. Cells that exist are
# locked, so only the new and resized ones move.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
        $inst setPlacementStatus LOCKED
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_misses $eco_hold_beyond
set_dont_use $dont_use_cells
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst $fixed { $inst setPlacementStatus PLACED }
detailed_placement

# Every net on a new or resized cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/logs/eco_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
puts "ECO wiring faults [wiring_faults]"

estimate_parasitics -global_routing
report_slack repaired

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
