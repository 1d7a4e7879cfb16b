# ============================================================================
# route.tcl
# Global route, repair on global routes and detailed route
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] { read_liberty -corner slow $lib }
foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty -corner fast $lib }
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_thread_count $route_threads

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# Long late nets get a rule that keeps the next tracks free where that gains
# time, since the worst paths cross the die between crowded macro channels
give_late_nets_room $route_wide_late_nets

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "ROUTE %-8s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
                  [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Routing stops here with an error if overflow is left, but for a trial
set trial_options [expr {$route_trial ? {-allow_congestion} : {}}]
global_route -congestion_report_file $build_dir/logs/congestion.rpt -verbose {*}$trial_options
estimate_parasitics -global_routing
report_slack global

# Setup must be nearly met before the detailed route, which takes most of the
# run. Long nets that the global routes bend around crowded areas are repaired
# first, in a few rounds, and the run stops if they fall short.
set rounds [expr {$route_trial ? 1 : $route_repair_rounds}]
for {set round 1} {$round <= $rounds && [sta::worst_slack -max -corner slow] < 0} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $dont_use_cells
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_slack "repair $round"
}
set worst [sta::worst_slack -max -corner slow]
if {$worst < -$route_setup_allowance} {
    set message [format "setup misses by %.1f ps on global routes, more than %.1f ps" [expr {-$worst}] $route_setup_allowance]
    if {!$route_trial} { error "$message: no detailed route" }
    puts "ROUTE trial: $message, routed all the same"
}

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# the check is kept to catch a changed LEF and must find nothing
set antenna_faults [check_antennas -report_file $build_dir/logs/antenna.rpt]
if {$antenna_faults} { error "$antenna_faults antenna faults on the global routes, and no diode to mend them" }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set trial_options [expr {$route_trial ? [route_time_limit_options $route_trial_seconds] : {}}]
detailed_route -output_drc $build_dir/logs/route_drc.rpt -or_seed $route_seed {*}$trial_options \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set faults [wiring_faults]
puts "ROUTE wiring faults $faults"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/route.odb
write_def $build_dir/route.def
