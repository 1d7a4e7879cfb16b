# ============================================================================
# scan_swap.tcl
# Replaces every flip-flop by its scan twin
# ============================================================================

source flow/settings.tcl

foreach lib [concat $lib_files $macro_lib_files] { read_liberty $lib }
read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its
# own name with the same nets and place. No scan flop has a reset pin, and the
# RTL uses none.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set target ""
    foreach {plain scan} $scan_swap_map {
        if {[string match ${plain}_* $name]} { set target [string map [list $plain $scan] $name] }
    }
    if {$target eq ""} {
        if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} { incr kept }
        continue
    }
    set scan_master [$db findMaster $target]
    if {$scan_master eq "NULL"} { error "no scan twin $target for [$inst getName]" }

    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set region   [$inst getRegion]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    if {$status ne "NONE" && $status ne "UNPLACED"} { $flop setPlacementStatus $status }
    if {$region ne "NULL"} { $region addInst $flop }
    incr swapped
}

global_connect

puts "SCAN swapped $swapped flops to scan flops, $kept other sequential cells left"
if {$kept} { error "sequential cells without a scan twin remain" }

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
