# ============================================================================
# check_clock.tcl
# Clock insertion delay, skew and port registers at SS
# ============================================================================

source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set stage          [setting CLOCK_STAGE final]
set max_insertion  [setting CLOCK_MAX_INSERTION $clock_insertion_limit]
set max_skew       [setting CLOCK_MAX_SKEW $clock_skew_limit]
set port_window    [setting CLOCK_PORT_WINDOW $clock_port_window]

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------

foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/$stage.odb
read_sdc $func_sdc
source $rc_script
set_propagated_clock [all_clocks]

# Extracted wires where the stage has them, else estimates from the placement
set spef $build_dir/$stage.slow.spef
if {[file exists $spef]} {
    read_spef $spef
    set wires extracted
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires estimated
}
puts "CLOCK $stage.odb at SS, wires $wires"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, so that
# the derates do not count as skew
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Registers of a clock: no macros and no clock gates
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set master [[[ord::get_db_block] findInst $name] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set time [arrival $clock $pin]
        if {$time ne ""} { dict set found $name $time }
    }
    return $found
}

# Registers that take data from the functional ports or drive them
proc port_registers {ports} {
    set found {}
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            if {[get_property $pin is_port]} continue
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {[get_property $pin is_port]} continue
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    dict keys $found
}

# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------

set failures 0
foreach {clock ports} [list $core_clock_port {w_* m_axi_*} $ring_clock_port {ring_in_* ring_out_* ring_node_id*}] {
    set times [sinks $clock]
    set values [dict values $times]
    set count [llength $values]
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] first earliest
    lassign [lrange $ranked end-1 end] last latest
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set skew [expr {$latest - $earliest}]

    set worst_offset 0.0
    set worst_register ""
    set port_count 0
    foreach name [port_registers $ports] {
        if {![dict exists $times $name]} continue
        incr port_count
        set offset [expr {[dict get $times $name] - $mean}]
        if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_register $name }
    }

    set sorted [lsort -real $values]
    set low [lindex $sorted [expr {$count / 100}]]
    set high [lindex $sorted [expr {$count - 1 - $count / 100}]]
    puts [format "CLOCK %-8s registers %6d, arrival %.1f to %.1f ps (98%% within %.1f to %.1f), mean %.1f ps" \
              $clock $count $earliest $latest $low $high $mean]
    set checks [list \
        insertion $latest $max_insertion "latest $last" \
        skew      $skew   $max_skew      "earliest $first" \
        port      [expr {abs($worst_offset)}] $port_window "$port_count port registers, worst $worst_register"]
    foreach {name value limit note} $checks {
        set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "CLOCK %-8s %-9s %7.1f ps, limit %5.1f ps: %s (%s)" $clock $name $value $limit $verdict $note]
    }
}

if {$failures} {
    puts "CLOCK $failures limits missed"
    exit 1
}
puts "CLOCK all limits met"
