# ============================================================================
# views.tcl
# Abstract LEF and Liberty model of the routed block
# ============================================================================

source flow/settings.tcl

# One view a session: lef, slow or fast
set view $::env(FLOW_VIEW)
if {$view ni {lef slow fast}} {
    error "FLOW_VIEW is '$view', not lef, slow or fast"
}

set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    exit
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# A model written with both corners loaded takes the slow clock-to-output into
# the fast view too, which hides hold misses at the top. Each corner therefore
# gets a session of its own.
set corner_libs [expr {$view eq "slow" ? $lib_files : $fast_lib_files}]
foreach lib [concat $corner_libs $macro_lib_files] { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1

# The model counts the clock port's driving cell into every arc, so it is read
# from a copy of the functional constraints without set_driving_cell.
set model_sdc $build_dir/views_$view.sdc
set original [open $func_sdc]
set copy     [open $model_sdc w]
set command ""
while {[gets $original line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $copy $command
    }
    set command ""
}
close $original
close $copy

read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.$view.spef

puts [format "VIEWS %s setup wns %.1f, hold wns %.1f" $view [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$view $views_dir/${design_name}_$view.lib
