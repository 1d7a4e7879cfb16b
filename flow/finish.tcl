# ============================================================================
# finish.tcl
# Fill, final layout and netlist, parasitics and reports
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] { read_liberty -corner slow $lib }
foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty -corner fast $lib }
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "FINISH wiring faults [wiring_faults]"
drt::check_drc -output_file $build_dir/logs/final_drc.rpt

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [string match TAPCELL* [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics at both corners
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners get the same
# parasitics and differ in their libraries. A trial's shorts would stop the
# extraction, so there it keeps what it finds.
set trial_options [expr {$route_trial ? [extraction_fault_options] : {}}]
extract_parasitics -ext_model_file $rcx_rules {*}$trial_options
foreach corner {slow fast} {
    write_spef $build_dir/final.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc microns {value} { expr {double($value) / $::dbu} }

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "FINISH cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

foreach corner {slow fast} {
    puts [format "FINISH %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
              [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
              [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_clock_latency -corner slow
report_clock_skew -corner slow
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
