# ============================================================================
# check_hold.tcl
# Routed hold at FF, one mode a session
# ============================================================================

source flow/settings.tcl

set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set sdc  [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : [dict get [list func $func_sdc shift $shift_sdc] $mode]}]
set spef $build_dir/final.fast.spef

# ----------------------------------------------------------------------------
# Layout at the fast corner alone
# ----------------------------------------------------------------------------

foreach lib [concat $fast_lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/final.odb

# The port delays count from the register nearest the mean arrival, which the
# SDC finds on the extracted tree
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "CHECK hold_session $mode FF [file tail $sdc] [file tail $spef]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every register clocked and every end constrained, so that the figures
# below cover the whole layout
puts "CHECK hold $mode setup begin"
check_setup -verbose
puts "CHECK hold $mode setup end"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

puts "CHECK hold $mode ends begin"
report_checks -path_delay min -group_path_count 10 -format end -digits 3
puts "CHECK hold $mode ends end"
puts "CHECK hold_wns $mode [sta::worst_slack -min]"
puts "CHECK hold_tns $mode [sta::total_negative_slack -min]"

# Input ports alone, where a session with both corners read hold too well
set port_paths [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1]
set port_slack [tcl::mathfunc::min {*}[lmap path $port_paths { get_property $path slack }]]
puts "CHECK hold_input_wns $mode $port_slack"
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -format end -digits 3

report_checks -path_delay min -fields {slew cap fanout} -digits 3
