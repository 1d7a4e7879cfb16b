# ============================================================================
# check.tcl
# Structural checks of a flow checkpoint for CI
# ============================================================================

source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/$stage.odb
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_sdc $func_sdc
source $rc_script

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers, loops and multiple clocks
puts "CHECK setup begin"
check_setup -verbose
puts "CHECK setup end"

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "CHECK macro [$inst getName] is not fixed"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "CHECK macro [$inst getName] lies outside the core"
        incr illegal
    }
}
puts "CHECK illegal_macros $illegal"

puts "CHECK placement begin"
check_placement -verbose
puts "CHECK placement end"

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "CHECK slvt_share %.4f" [expr {double($slvt) / $cells}]]
puts "CHECK slvt_limit $slvt_max_share"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "CHECK supply pin [$inst getName]/[$mterm getName] is unconnected"
            incr unconnected
        }
    }
}
puts "CHECK unconnected_supply_pins $unconnected"

foreach net {VDD VSS} {
    puts "CHECK grid $net begin"
    check_power_grid -net $net
    puts "CHECK grid $net end"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The routed stage counts nets without wires and the router's markers from
# the check that the finishing stage wrote
if {$stage eq "final"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 10} { puts "CHECK unrouted net [$net getName]" }
            incr unrouted
        }
    }
    puts "CHECK unrouted_nets $unrouted"
    set report $build_dir/logs/final_drc.rpt
    if {[file exists $report]} {
        set channel [open $report]
        set markers [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "CHECK router_violations $markers"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Extracted wires at the routed stage, estimates before it; the clock is
# propagated once a tree is built
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.slow.spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
puts "CHECK setup_wns [sta::worst_slack -max]"

# A placement may miss by 5% of the period, which the later stages repair
if {$stage eq "place"} { puts "CHECK setup_allowance [expr {0.05 * [get_property [get_clocks clk] period]}]" }
puts "CHECK setup_tns [sta::total_negative_slack -max]"
