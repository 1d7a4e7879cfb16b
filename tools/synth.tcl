# ============================================================================
# synth.tcl
# Synthesis of pampas_mie at the slow corner
# ============================================================================

# Arguments: thread count, output folder, then the RTL files
lassign $argv thread_count out_dir
set rtl_files [lrange $argv 2 end]

source flow/settings.tcl
file mkdir $out_dir

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first Liberty sets ps and fF for the SDC
read_liberty {*}$lib_files
read_liberty {*}$macro_lib_files
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

set_dont_use $synth_dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $design_name {*}$rtl_files

# Registers keep their names and bits for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $func_sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
write_register_record          $out_dir/registers.tsv
write_netlist -flat            $out_dir/$design_name.v
