// ============================================================================
// mie_root_store.v
// On-die store of the 256 root counters
// ============================================================================

module mie_root_store (
    input  wire         clk,

    // Sweep
    input  wire         sweep_active,
    input  wire [7:0]   sweep_index,

    // Walker access, read data the next cycle
    input  wire         read_enable,
    input  wire         write_enable,
    input  wire [7:0]   index,
    input  wire [55:0]  write_value,
    output wire [55:0]  read_value
);

  wire        macro_ce = sweep_active | read_enable | write_enable;
  wire        macro_we = sweep_active | write_enable;
  wire [7:0]  macro_addr = sweep_active ? sweep_index : index;
  wire [63:0] macro_wdata = sweep_active ? 64'd0 : {8'd0, write_value};
  // Root counters are 56 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  mie_sram_256x64 u_roots (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
  );

  assign read_value = macro_rdata[55:0];

endmodule
