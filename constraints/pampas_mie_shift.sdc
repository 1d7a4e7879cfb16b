# ============================================================================
# pampas_mie_shift.sdc
# Scan shift mode constraints, times in ps, loads in fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set macro_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set ring_in   [concat [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}] $ring_scan_in]
set ring_out  [concat [get_ports {ring_out_valid ring_out_data*}] $ring_scan_out]

# Bits 5:0 of the request address drive nothing. An input delay referenced to
# a register's clock pin makes the timer count them as unconstrained ends, so
# theirs counts from the clock itself.
set line_offset {w_req_addr[0] w_req_addr[1] w_req_addr[2] w_req_addr[3] w_req_addr[4] w_req_addr[5]}
set core_in   {}
foreach port [get_ports -filter "direction == input" {w_* m_axi_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2]
                  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                  scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] {
    if {[get_full_name $port] ni $line_offset} { lappend core_in $port }
}
set core_out  [get_ports -filter "direction == output" {w_* m_axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                          scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                          scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]

# ----------------------------------------------------------------------------
# Ports on clk, scan chains 0 to 14 and functional ports
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 2000 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_input_delay  -clock clk -max 2000 [get_ports $line_offset]
set_input_delay  -clock clk -min 0    [get_ports $line_offset]
set_output_delay {*}$core_clock -max 2000 $core_out
set_output_delay {*}$core_clock -min 0    $core_out

# ----------------------------------------------------------------------------
# Ports on ring_clk, scan chain 15 and the register ring
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 2000 $ring_in
set_input_delay  {*}$ring_clock -min 0    $ring_in
set_output_delay {*}$ring_clock -max 2000 $ring_out
set_output_delay {*}$ring_clock -min 0    $ring_out

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set core_syncs  [get_cells -quiet u_config.*sync_stage1_q*]
set ring_syncs  [get_cells -quiet u_ring_node.*sync_stage1_q*]
set core_held   [get_cells -quiet u_config.*]
set ring_held   [get_cells -quiet u_ring_node.status_*]

# The clocks stay asynchronous in shift mode, and no chain crosses between
# them, so the functional crossings keep the bounds of functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_syncs
set_false_path -hold                    -from [get_clocks ring_clk] -to $core_syncs
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to $ring_syncs
set_false_path -hold                    -from [get_clocks clk]      -to $ring_syncs

# Held configuration, copied by the core behind the synchronized request.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_held
set_false_path -hold                    -from [get_clocks ring_clk] -to $core_held

# Held status word, copied by the ring behind the synchronized request.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $ring_held
set_false_path -hold                    -from [get_clocks clk] -to $ring_held

# Asynchronous resets into their synchronizers, counted from the 2 ns input
# delay of this mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold                     -from [get_ports {rst_n ring_rst_n}]
