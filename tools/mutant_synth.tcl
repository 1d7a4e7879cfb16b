# ============================================================================
# mutant_synth.tcl
# Synthesis of a mutated proof level
# ============================================================================

# Arguments: thread count, top, output folder, file list
lassign $argv thread_count top out_dir file_list
set rtl_files [split [string trim [read [open $file_list]]] "\n"]

source flow/settings.tcl
file mkdir $out_dir

set_thread_count $thread_count

read_liberty {*}$lib_files
read_liberty {*}$macro_lib_files

read_rtl -top $top {*}$rtl_files

# Registers keep their names and bits, so that the checker can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -effort low -stages $out_dir/stages
write_netlist -flat $out_dir/net.v
