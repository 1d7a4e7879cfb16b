// ============================================================================
// bench.f
// System testbench file list
// ============================================================================
tb/mie_tb_pkg.sv
tb/mie_axi_memory.sv
tb/mie_ring_driver.sv
tb/mie_scoreboard.sv
tb/mie_tb.sv
