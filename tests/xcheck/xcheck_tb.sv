// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         skip_reset = 1'b0;
  int           errors = 0;
  int           checks = 0;

  // Inputs held idle and known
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
      .scan_en       (1'b0),
      .scan_in       (16'd0),
      .scan_out      (scan_out)
  );

  always #416 clk = ~clk;
  always #2500 ring_clk = ~ring_clk;

  // Control outputs: handshakes and valids
  wire [8:0] control = {w_req_ready, w_rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                        m_axi_arvalid, m_axi_rready, ring_out_valid, w_rsp_fail & w_rsp_valid};

  initial begin
    if ($test$plusargs("no_reset"))
      skip_reset = 1'b1;
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checks = checks + 1;
      if ($isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("XCHECK unknown control output %b at %0t", control, $time);
      end
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
