# ============================================================================
# netlist.tcl
# Gate netlist of the placed design
# ============================================================================

source flow/settings.tcl

read_db $build_dir/place.odb

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no logic and no simulation model, so they are
# left out. A master with no signal pin is taken to be one of them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals || [$master isFiller]} { lappend physical_only [$master getName] }
    }
}
puts "NETLIST [llength $physical_only] physical-only masters left out"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_only $build_dir/place.v
