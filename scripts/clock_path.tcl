# ============================================================================
# clock_path.tcl
# Stage-by-stage clock paths to chosen registers at SS
# ============================================================================

source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set stage [setting CLOCK_STAGE final]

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
puts "CLKPATH $stage.odb at SS, wires $wires"

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }

# Arrival of the rising edge of clk at a pin, in ps, midway between early and
# late as in the clock check, so that the derates do not count
proc late {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# The cell that drives an instance's clock input, and that input
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
        if {$pin in {A CLK}} { set found $iterm }
    }
    if {[info exists found]} { return $found }
    return ""
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc where {inst} {
    set box [$inst getBBox]
    format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Path walk from a register's clock pin back to the port
# ----------------------------------------------------------------------------

proc walk {label register} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        puts "CLKPATH $label: no instance $register"
        exit 1
    }
    set sink [$inst findITerm CLK]
    set stages {}
    set iterm $sink
    while {1} {
        set net [$iterm getNet]
        set driver [driver_iterm $net]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        if {$driver eq ""} {
            lappend stages [list port [$net getName] "" $iterm $fanout]
            break
        }
        set cell [$driver getInst]
        lappend stages [list cell [$net getName] $driver $iterm $fanout]
        set input [clock_input $cell]
        if {$input eq ""} {
            puts "CLKPATH $label: no clock input on [$cell getName]"
            exit 1
        }
        set iterm $input
    }

    puts "CLKPATH $label: $register at [where $inst], arrival [late [iterm_name $sink]] ps"
    puts [format "CLKPATH   %-44s %-22s %8s %8s %8s %6s %s" stage cell wire cell arrival fanout place]
    set previous 0.0
    foreach item [lreverse $stages] {
        lassign $item kind net driver load fanout
        if {$kind eq "port"} {
            set load_time [late [iterm_name $load]]
            puts [format "CLKPATH   %-44s %-22s %8.1f %8s %8.1f %6d %s" "port clk -> [iterm_name $load]" "" \
                      $load_time "" $load_time $fanout ""]
            set previous $load_time
            continue
        }
        set cell [$driver getInst]
        set input [clock_input $cell]
        set in_time [late [iterm_name $input]]
        set out_time [late [iterm_name $driver]]
        set load_time [late [iterm_name $load]]
        set cell_delay [expr {$out_time - $in_time}]
        set wire_delay [expr {$load_time - $out_time}]
        puts [format "CLKPATH   %-44s %-22s %8.1f %8.1f %8.1f %6d %s" [$cell getName] [[$cell getMaster] getName] \
                  $wire_delay $cell_delay $load_time $fanout [where $cell]]
    }
}

# ----------------------------------------------------------------------------
# Latest, mean and chosen registers
# ----------------------------------------------------------------------------

set times {}
foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set time [late [get_full_name $pin]]
    if {$time ne ""} { dict set times $name $time }
}
set ranked [lsort -real -stride 2 -index 1 $times]
set values [dict values $times]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [lindex $ranked end-1]
set closest ""
foreach {name time} $ranked {
    if {$closest eq "" || abs($time - $mean) < abs($best - $mean)} { set closest $name; set best $time }
}
puts [format "CLKPATH %d registers, mean arrival %.1f ps" [llength $values] $mean]

walk latest $latest
walk mean $closest
foreach register [setting CLOCK_PATH_REGISTERS ""] { walk chosen $register }

# ----------------------------------------------------------------------------
# Registers over the limit, by the clock gate above them
# ----------------------------------------------------------------------------

proc gate_above {register} {
    set iterm [[$::block findInst $register] findITerm CLK]
    while {1} {
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq ""} { return "(none)" }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
        set iterm [clock_input $cell]
    }
}

set limit [setting CLOCK_MAX_INSERTION $clock_insertion_limit]
set late_gates {}
set late_worst {}
set late_register {}
foreach {name time} $ranked {
    if {$time <= $limit} continue
    set gate [gate_above $name]
    dict incr late_gates $gate
    if {![dict exists $late_worst $gate] || $time > [dict get $late_worst $gate]} {
        dict set late_worst $gate $time
        dict set late_register $gate $name
    }
}
puts [format "CLKPATH registers over %.0f ps by clock gate" $limit]
foreach {gate count} [lsort -integer -decreasing -stride 2 -index 1 $late_gates] {
    puts [format "CLKPATH   %-60s %5d over, latest %.1f ps" $gate $count [dict get $late_worst $gate]]
}

# The latest register of each of the next gates, stage by stage
foreach {gate count} [lrange [lsort -real -decreasing -stride 2 -index 1 $late_worst] 2 7] {
    walk "late gate" [dict get $late_register $gate]
}
