# ============================================================================
# hooks.tcl
# Layout tool commands beyond OpenROAD's own
# ============================================================================

# Opens and shorts left in the routed wires
proc wiring_faults {} {
    check_wiring
}

# Evens out the arrivals of a built tree without timing it again
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
}

# Keeps a net on the given layers in both routers
proc keep_net_on_layers {layers net} {
    set_net_routing -layers $layers $net
}

# Long late nets get free neighbouring tracks where that gains time
proc give_late_nets_room {level} {
    set_opt_config -wide_late_nets $level
}

# Hold repair of the ends that miss only, buffering no end beyond the margin
proc repair_hold_misses {beyond} {
    repair_timing -hold -hold_margin 0 -hold_beyond $beyond -hold_missed_only
}

# Extraction of a trial layout that still has shorts
proc extraction_fault_options {} {
    return {-allow_connection_faults}
}

# Detailed routing of a trial layout ends after the given time
proc route_time_limit_options {seconds} {
    return [list -droute_time_limit $seconds]
}

# A new netlist taken into the placed and routed design, cells that still
# serve kept
proc take_netlist {netlist} {
    update_netlist $netlist
}
