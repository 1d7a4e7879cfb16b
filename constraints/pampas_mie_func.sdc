# ============================================================================
# pampas_mie_func.sdc
# Functional mode constraints, times in ps, loads in fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 833  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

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

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Bits 5:0 of the request address are ignored and drive nothing. An input
# delay referenced to a register's clock pin makes the timer count them as
# unconstrained ends, so theirs counts from the clock itself.
set line_offset {w_req_addr[0] w_req_addr[1] w_req_addr[2] w_req_addr[3] w_req_addr[4] w_req_addr[5]}
set west_in   {}
foreach port [get_ports -filter "direction == input" w_*] {
    if {[get_full_name $port] ni $line_offset} { lappend west_in $port }
}
set west_out  [get_ports -filter "direction == output" w_*]
set east_in   [get_ports -filter "direction == input"  m_axi_*]
set east_out  [get_ports -filter "direction == output" m_axi_*]
set ring_in   [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set ring_out  [get_ports {ring_out_valid ring_out_data*}]
set core_in   [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                          scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

set_load 4  $west_out
set_load 10 $east_out
set_load 4  $ring_out
set_load 4  $core_out
set_load 4  $ring_scan_out

# ----------------------------------------------------------------------------
# West interface, request and response channels
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 300 $west_in
set_input_delay  {*}$core_clock -min 0   $west_in
set_input_delay  -clock clk -max 300 [get_ports $line_offset]
set_input_delay  -clock clk -min 0   [get_ports $line_offset]
set_output_delay {*}$core_clock -max 300 $west_out
set_output_delay {*}$core_clock -min 0   $west_out

# ----------------------------------------------------------------------------
# East interface, AXI4 manager
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 400 $east_in
set_input_delay  {*}$core_clock -min 0   $east_in
set_output_delay {*}$core_clock -max 400 $east_out
set_output_delay {*}$core_clock -min 0   $east_out

# ----------------------------------------------------------------------------
# Reset and scan ports on clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 300 $core_in
set_input_delay  {*}$core_clock -min 0   $core_in
set_output_delay {*}$core_clock -max 300 $core_out
set_output_delay {*}$core_clock -min 0   $core_out

# ----------------------------------------------------------------------------
# North interface, register ring on ring_clk
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 2000 $ring_in
set_input_delay  {*}$ring_clock -min 0    $ring_in
set_output_delay {*}$ring_clock -max 2000 $ring_out
set_output_delay {*}$ring_clock -min 0    $ring_out

# The last scan chain holds the ring's registers, so its ports time to ring_clk.
set_input_delay  {*}$ring_clock -max 300 $ring_scan_in
set_input_delay  {*}$ring_clock -min 0   $ring_scan_in
set_output_delay {*}$ring_clock -max 300 $ring_scan_out
set_output_delay {*}$ring_clock -min 0   $ring_scan_out

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set core_syncs  [get_cells -quiet u_config.*sync_stage1_q*]
set ring_syncs  [get_cells -quiet u_ring_node.*sync_stage1_q*]
set core_held   [get_cells -quiet u_config.*]
set ring_held   [get_cells -quiet u_ring_node.status_*]

# Handshake requests and acknowledges enter a two-stage synchronizer. The bound
# keeps the wire to the first stage short, and hold has no meaning across the
# asynchronous clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_syncs
set_false_path -hold                    -from [get_clocks ring_clk] -to $core_syncs
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to $ring_syncs
set_false_path -hold                    -from [get_clocks clk]      -to $ring_syncs

# Configuration registers on the ring side are held while the core copies them
# behind the synchronized request, so they need only arrive within a core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_held
set_false_path -hold                    -from [get_clocks ring_clk] -to $core_held

# The status word is held by the core while the ring copies it behind the
# synchronized status request.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $ring_held
set_false_path -hold                    -from [get_clocks clk] -to $ring_held

# Both reset inputs are asynchronous and reach only their reset synchronizer.
# The bound counts from the port's input delay, so the ring reset gets a ring
# cycle.
set_max_delay 833  -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                     -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold                     -from [get_ports ring_rst_n]
