// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the placed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA_BITS = 32;

  // Chain lengths and polarities come from scan_chain_pkg, which the make
  // target traces from the netlist's connections: every SDFH stage inverts
  // (SI to QN) and each inverter that repair put on a scan net inverts too.
  // The length parity alone is not trusted, because repair can leave an odd
  // number of inverters on a scan net.
  function automatic int longest_chain();
    int flops = 0;
    foreach (CHAIN_FLOPS[chain])
      if (CHAIN_FLOPS[chain] > flops)
        flops = CHAIN_FLOPS[chain];
    return flops;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  pattern [SHIFT_CYCLES];
  int           mismatches [CHAINS];
  int           compared [CHAINS];
  int           seed = 1;
  int           passed = 0;
  int           failed = 0;

  // Functional outputs, unused
  wire          w_req_ready;
  wire          w_rsp_valid;
  wire [7:0]    w_rsp_tag;
  wire [511:0]  w_rsp_data;
  wire          w_rsp_fail;
  wire [7:0]    m_axi_awid;
  wire [39:0]   m_axi_awaddr;
  wire [7:0]    m_axi_awlen;
  wire [2:0]    m_axi_awsize;
  wire [1:0]    m_axi_awburst;
  wire          m_axi_awlock;
  wire [3:0]    m_axi_awcache;
  wire [2:0]    m_axi_awprot;
  wire [3:0]    m_axi_awqos;
  wire          m_axi_awvalid;
  wire [511:0]  m_axi_wdata;
  wire [63:0]   m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire [7:0]    m_axi_arid;
  wire [39:0]   m_axi_araddr;
  wire [7:0]    m_axi_arlen;
  wire [2:0]    m_axi_arsize;
  wire [1:0]    m_axi_arburst;
  wire          m_axi_arlock;
  wire [3:0]    m_axi_arcache;
  wire [2:0]    m_axi_arprot;
  wire [3:0]    m_axi_arqos;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [15:0]   scan_out;

  pampas_mie dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .w_req_valid   (1'b0),
      .w_req_ready   (w_req_ready),
      .w_req_write   (1'b0),
      .w_req_addr    (40'd0),
      .w_req_tag     (8'd0),
      .w_req_data    (512'd0),
      .w_rsp_valid   (w_rsp_valid),
      .w_rsp_tag     (w_rsp_tag),
      .w_rsp_data    (w_rsp_data),
      .w_rsp_fail    (w_rsp_fail),
      .m_axi_awid    (m_axi_awid),
      .m_axi_awaddr  (m_axi_awaddr),
      .m_axi_awlen   (m_axi_awlen),
      .m_axi_awsize  (m_axi_awsize),
      .m_axi_awburst (m_axi_awburst),
      .m_axi_awlock  (m_axi_awlock),
      .m_axi_awcache (m_axi_awcache),
      .m_axi_awprot  (m_axi_awprot),
      .m_axi_awqos   (m_axi_awqos),
      .m_axi_awvalid (m_axi_awvalid),
      .m_axi_awready (1'b1),
      .m_axi_wdata   (m_axi_wdata),
      .m_axi_wstrb   (m_axi_wstrb),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (1'b1),
      .m_axi_bid     (8'd0),
      .m_axi_bresp   (2'd0),
      .m_axi_bvalid  (1'b0),
      .m_axi_bready  (m_axi_bready),
      .m_axi_arid    (m_axi_arid),
      .m_axi_araddr  (m_axi_araddr),
      .m_axi_arlen   (m_axi_arlen),
      .m_axi_arsize  (m_axi_arsize),
      .m_axi_arburst (m_axi_arburst),
      .m_axi_arlock  (m_axi_arlock),
      .m_axi_arcache (m_axi_arcache),
      .m_axi_arprot  (m_axi_arprot),
      .m_axi_arqos   (m_axi_arqos),
      .m_axi_arvalid (m_axi_arvalid),
      .m_axi_arready (1'b1),
      .m_axi_rid     (8'd0),
      .m_axi_rdata   (512'd0),
      .m_axi_rresp   (2'd0),
      .m_axi_rlast   (1'b1),
      .m_axi_rvalid  (1'b0),
      .m_axi_rready  (m_axi_rready),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .ring_in_valid (1'b0),
      .ring_in_data  (48'd0),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .ring_node_id  (6'd5),
      .scan_en       (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // Both domains shift on the same edges
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[cycle])
      pattern[cycle] = 16'($urandom());

    // Every chain takes one bit a cycle, so the shorter chains see more of
    // the pattern leave them than the longest one does.
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - CHAIN_FLOPS[chain];
        if (bit_index < 0)
          continue;
        expected = pattern[bit_index][chain] ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("SCAN chain %0d: bit %0d came out %b at cycle %0d, %b expected",
                     chain, bit_index, scan_out[chain], cycle, expected);
        end
      end
      if (cycle < SHIFT_CYCLES)
        scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= EXTRA_BITS) begin
        passed++;
      end else begin
        failed++;
        $display("SCAN chain %0d FAILED: %0d flops, %0d of %0d bits wrong",
                 chain, CHAIN_FLOPS[chain], mismatches[chain], compared[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
