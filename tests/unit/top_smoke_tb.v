// ============================================================================
// top_smoke_tb.v
// Top-level smoke test through the ring, west port and AXI
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam [5:0]  NODE_ID = 6'd9;
  localparam [33:0] REGION_BASE = 34'h0_0010_0000;
  localparam [33:0] META_BASE = 34'h1_0000_0000;
  localparam        LINES = 40;
  localparam        SLOTS = 2048;

  integer errors = 0;
  integer checks = 0;
  integer cycle = 0;
  integer i;
  integer k;

  task check;
    input       condition;
    input [8*48-1:0] message;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("FAIL cycle %0d: %0s", cycle, message);
        end
      end
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #3.1 ring_clk = ~ring_clk;

  reg          w_req_valid = 1'b0;
  wire         w_req_ready;
  reg          w_req_write = 1'b0;
  reg  [39:0]  w_req_addr = 40'd0;
  reg  [7:0]   w_req_tag = 8'd0;
  reg  [511:0] w_req_data = 512'd0;
  wire         w_rsp_valid;
  wire [7:0]   w_rsp_tag;
  wire [511:0] w_rsp_data;
  wire         w_rsp_fail;

  wire [7:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_awlock;
  wire [3:0]   m_axi_awcache;
  wire [2:0]   m_axi_awprot;
  wire [3:0]   m_axi_awqos;
  wire         m_axi_awvalid;
  reg          m_axi_awready = 1'b0;
  wire [511:0] m_axi_wdata;
  wire [63:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  reg          m_axi_wready = 1'b0;
  reg  [7:0]   m_axi_bid = 8'd0;
  reg  [1:0]   m_axi_bresp = 2'd0;
  reg          m_axi_bvalid = 1'b0;
  wire         m_axi_bready;
  wire [7:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arlock;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire [3:0]   m_axi_arqos;
  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b0;
  reg  [7:0]   m_axi_rid = 8'd0;
  reg  [511:0] m_axi_rdata = 512'd0;
  reg  [1:0]   m_axi_rresp = 2'd0;
  reg          m_axi_rlast = 1'b1;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;

  reg          ring_in_valid = 1'b0;
  reg  [47:0]  ring_in_data = 48'd0;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [15:0]  scan_out;

  pampas_mie dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .w_req_valid   (w_req_valid),
      .w_req_ready   (w_req_ready),
      .w_req_write   (w_req_write),
      .w_req_addr    (w_req_addr),
      .w_req_tag     (w_req_tag),
      .w_req_data    (w_req_data),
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
      .m_axi_awready (m_axi_awready),
      .m_axi_wdata   (m_axi_wdata),
      .m_axi_wstrb   (m_axi_wstrb),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (m_axi_wready),
      .m_axi_bid     (m_axi_bid),
      .m_axi_bresp   (m_axi_bresp),
      .m_axi_bvalid  (m_axi_bvalid),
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
      .m_axi_arready (m_axi_arready),
      .m_axi_rid     (m_axi_rid),
      .m_axi_rdata   (m_axi_rdata),
      .m_axi_rresp   (m_axi_rresp),
      .m_axi_rlast   (m_axi_rlast),
      .m_axi_rvalid  (m_axi_rvalid),
      .m_axi_rready  (m_axi_rready),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .ring_node_id  (NODE_ID),
      .scan_en       (1'b0),
      .scan_in       (16'd0),
      .scan_out      (scan_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Sparse memory behind AXI, lines found by address
  // ==========================================================================

  reg  [33:0]  slot_line [0:SLOTS-1];
  reg  [511:0] slot_data [0:SLOTS-1];
  reg          slot_used [0:SLOTS-1];
  integer      ar_used_count = 0;
  reg  [7:0]   ar_id [0:255];
  reg  [33:0]  ar_line [0:255];
  integer      ar_due [0:255];
  reg          ar_used [0:255];
  reg  [33:0]  aw_queue [0:255];
  integer      aw_head = 0;
  integer      aw_tail = 0;
  reg  [511:0] w_queue [0:255];
  integer      w_head = 0;
  integer      w_tail = 0;
  integer      b_pending = 0;
  integer      pick;
  integer      found;
  integer      axi_writes = 0;
  integer      axi_reads = 0;

  initial begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_used[i] = 1'b0;
    end
    for (i = 0; i < 256; i = i + 1) begin
      ar_used[i] = 1'b0;
    end
  end

  function [511:0] memory_read;
    input [33:0] line;
    integer index;
    begin
      memory_read = 512'd0;
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (slot_used[index] && slot_line[index] == line) begin
          memory_read = slot_data[index];
        end
      end
    end
  endfunction

  task memory_write;
    input [33:0] line;
    input [511:0] data;
    integer index;
    integer done;
    begin
      done = 0;
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (done == 0 && slot_used[index] && slot_line[index] == line) begin
          slot_data[index] = data;
          done = 1;
        end
      end
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (done == 0 && !slot_used[index]) begin
          slot_used[index] = 1'b1;
          slot_line[index] = line;
          slot_data[index] = data;
          done = 1;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    m_axi_arready <= ($random & 3) != 0;
    m_axi_awready <= ($random & 3) != 0;
    m_axi_wready <= ($random & 3) != 0;

    if (m_axi_arvalid && m_axi_arready) begin
      axi_reads = axi_reads + 1;
      found = 0;
      for (i = 0; i < 256; i = i + 1) begin
        if (!ar_used[i] && found == 0) begin
          ar_used[i] = 1'b1;
          ar_id[i] = m_axi_arid;
          ar_line[i] = m_axi_araddr[39:6];
          ar_due[i] = cycle + 20 + (($random & 32'h7fffffff) % 30);
          found = 1;
        end
      end
      check(m_axi_arlen == 8'd0 && m_axi_arsize == 3'd6 && m_axi_arburst == 2'b01 &&
            m_axi_arcache == 4'b0011, "AR fields");
    end

    if (m_axi_rvalid && m_axi_rready) begin
      m_axi_rvalid <= 1'b0;
    end
    if (!m_axi_rvalid || m_axi_rready) begin
      pick = -1;
      for (i = 0; i < 256; i = i + 1) begin
        if (ar_used[i] && ar_due[i] <= cycle && (pick < 0 || ($random & 3) == 0)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= ar_id[pick];
        m_axi_rdata <= memory_read(ar_line[pick]);
        ar_used[pick] = 1'b0;
      end
    end

    if (m_axi_awvalid && m_axi_awready) begin
      aw_queue[aw_tail % 256] = m_axi_awaddr[39:6];
      aw_tail = aw_tail + 1;
      check(m_axi_awid == 8'd0 && m_axi_awlen == 8'd0 && m_axi_awsize == 3'd6 &&
            m_axi_awburst == 2'b01 && m_axi_awcache == 4'b0011, "AW fields");
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_queue[w_tail % 256] = m_axi_wdata;
      w_tail = w_tail + 1;
      check(m_axi_wstrb == {64{1'b1}} && m_axi_wlast, "W fields");
    end
    if (aw_head < aw_tail && w_head < w_tail) begin
      memory_write(aw_queue[aw_head % 256], w_queue[w_head % 256]);
      aw_head = aw_head + 1;
      w_head = w_head + 1;
      b_pending = b_pending + 1;
      axi_writes = axi_writes + 1;
    end

    if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
    end
    if ((!m_axi_bvalid || m_axi_bready) && b_pending > 0 && ($random & 1)) begin
      m_axi_bvalid <= 1'b1;
      b_pending = b_pending - 1;
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  reg [31:0] ring_result;

  task ring_access;
    input write;
    input [7:0] address;
    input [31:0] data;
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {NODE_ID, 1'b0, write, address, data};
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      while (!(ring_out_valid && ring_out_data[41] && ring_out_data[39:32] == address)) begin
        @(posedge ring_clk);
      end
      ring_result = ring_out_data[31:0];
    end
  endtask

  // ==========================================================================
  // West requests and expected responses
  // ==========================================================================

  reg  [511:0] model_line [0:LINES-1];
  reg          tag_busy [0:255];
  reg  [511:0] tag_data [0:255];
  integer      tag_next = 0;
  integer      reads = 0;
  integer      responses = 0;
  integer      outstanding = 0;

  initial begin
    for (i = 0; i < LINES; i = i + 1) begin
      model_line[i] = 512'd0;
    end
    for (i = 0; i < 256; i = i + 1) begin
      tag_busy[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (w_rsp_valid) begin
      responses = responses + 1;
      outstanding = outstanding - 1;
      check(tag_busy[w_rsp_tag], "response to an open tag");
      check(!w_rsp_fail, "response passes");
      check(w_rsp_data == tag_data[w_rsp_tag], "response data");
      tag_busy[w_rsp_tag] = 1'b0;
    end
  end

  // Called at a rising edge, returns at the edge that took the request
  task request;
    input write;
    input integer line;
    begin
      while (write == 1'b0 && tag_busy[tag_next % 256]) begin
        @(posedge clk);
      end
      w_req_valid <= 1'b1;
      w_req_write <= write;
      w_req_addr <= {REGION_BASE + line, 6'd0};
      w_req_tag <= tag_next % 256;
      if (write) begin
        for (k = 0; k < 16; k = k + 1) begin
          w_req_data[32*k +: 32] <= $random;
        end
      end
      @(posedge clk);
      while (!w_req_ready) begin
        @(posedge clk);
      end
      w_req_valid <= 1'b0;
      if (write) begin
        model_line[line] = w_req_data;
      end else begin
        tag_busy[tag_next % 256] = 1'b1;
        tag_data[tag_next % 256] = model_line[line];
        tag_next = tag_next + 1;
        reads = reads + 1;
        outstanding = outstanding + 1;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer waited;
  integer step;

  initial begin
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge ring_clk);

    // Configuration and load
    for (step = 0; step < 4; step = step + 1) begin
      ring_access(1'b1, 8'h08 + step, $random);
    end
    for (step = 0; step < 16; step = step + 1) begin
      ring_access(1'b1, 8'h10 + step, $random);
    end
    ring_access(1'b1, 8'h20, REGION_BASE[31:0]);
    ring_access(1'b1, 8'h21, {30'd0, REGION_BASE[33:32]});
    ring_access(1'b1, 8'h22, META_BASE[31:0]);
    ring_access(1'b1, 8'h23, {30'd0, META_BASE[33:32]});
    ring_access(1'b1, 8'h24, 32'd2);
    ring_access(1'b1, 8'h25, 32'd20);
    ring_access(1'b1, 8'h02, 32'd1);
    ring_result = 32'd0;
    waited = 0;
    while (!(ring_result[1] && !ring_result[3] && !ring_result[4]) && waited < 400) begin
      ring_access(1'b0, 8'h03, 32'd0);
      waited = waited + 1;
    end
    check(ring_result[1], "key loaded");
    ring_access(1'b1, 8'h01, 32'd1);
    waited = 0;
    while (!ring_result[0] && waited < 400) begin
      ring_access(1'b0, 8'h03, 32'd0);
      waited = waited + 1;
    end
    check(ring_result[0], "enabled");

    // Never-written lines, then writes and reads
    $display("enabled at cycle %0d", cycle);
    @(posedge clk);
    for (step = 0; step < 8; step = step + 1) begin
      request(1'b0, step);
    end
    for (step = 0; step < LINES; step = step + 1) begin
      request(1'b1, step);
    end
    for (step = 0; step < LINES; step = step + 1) begin
      request(1'b0, step);
    end
    $display("directed requests taken by cycle %0d, outstanding %0d", cycle, outstanding);
    for (step = 0; step < 300; step = step + 1) begin
      request($random & 1, ($random & 32'h7fffffff) % LINES);
    end

    $display("random requests taken by cycle %0d, outstanding %0d", cycle, outstanding);
    waited = 0;
    while (outstanding != 0 && waited < 20000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    check(outstanding == 0, "every read answered");

    // Status: drained and no sticky bit
    repeat (200) @(posedge clk);
    ring_access(1'b0, 8'h03, 32'd0);
    check(ring_result[2], "drained");
    check(ring_result[12:8] == 5'd0, "no sticky error");

    $display("reads %0d, responses %0d, AXI writes %0d, AXI reads %0d, status %h",
             reads, responses, axi_writes, axi_reads, ring_result);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("timeout, outstanding %0d", outstanding);
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1);
  end

endmodule
