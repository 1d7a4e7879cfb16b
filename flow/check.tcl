# ============================================================================
# check.tcl
# Structural checks of a flow checkpoint for CI
# ============================================================================

source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/$stage.odb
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
# Slack
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "CHECK setup_wns [sta::worst_slack -max]"
puts "CHECK setup_tns [sta::total_negative_slack -max]"
