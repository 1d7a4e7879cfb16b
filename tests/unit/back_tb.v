// ============================================================================
// back_tb.v
// Back end unit testbench with a model front and memory
// ============================================================================

`timescale 1ns / 1ps

module back_tb;

  localparam LINES = 128;
  localparam [33:0] LINE_BASE = 34'h0_1234_5600;
  localparam [7:0]  WALKER_ID = 8'h80;

  integer errors = 0;
  integer checks = 0;
  integer cycle = 0;
  integer i;
  integer k;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg scan_en = 1'b0;
  reg sweep_busy = 1'b0;
  reg [5:0] cfg_lmin = 6'd20;
  reg [511:0] hpow;
  reg [127:0] key = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;

  always #1 clk = ~clk;

  reg          wb_wr_en = 1'b0;
  reg  [5:0]   wb_wr_index = 6'd0;
  reg  [511:0] wb_wr_data = 512'd0;
  wire         wb_free_valid;
  wire [5:0]   wb_free_index;

  reg          cph_in_valid = 1'b0;
  reg  [55:0]  cph_in_counter = 56'd0;
  reg  [33:0]  cph_in_tweak = 34'd0;
  reg  [78:0]  cph_in_aux = 79'd0;
  wire         cph_out_valid;
  wire [55:0]  cph_out_pad;
  wire [78:0]  cph_out_aux;

  wire         pq_alloc_ok;
  wire [6:0]   pq_alloc_index;
  reg          pq_alloc = 1'b0;
  reg          rd_issue = 1'b0;
  reg  [33:0]  rd_issue_line = 34'd0;
  reg  [6:0]   rd_issue_index = 7'd0;
  wire         ar_queue_ok;

  wire [5:0]   owt_lookup_index;
  wire [33:0]  owt_lookup_line;
  wire [5:0]   owt_lookup_wb_index;

  wire         mac_valid;
  wire [5:0]   mac_owt_index;
  wire [55:0]  mac_value;
  wire         bdone_valid;
  wire [5:0]   bdone_owt_index;

  reg          rq_push = 1'b0;
  reg  [7:0]   rq_tag = 8'd0;
  reg          rq_fail = 1'b0;
  wire         rq_ok;

  reg          wk_ar_valid = 1'b0;
  reg  [33:0]  wk_ar_line = 34'd0;
  wire         wk_ar_ready;
  wire         wk_r_valid;
  wire [511:0] wk_r_data;
  wire         wk_r_err;
  reg          wk_aw_valid = 1'b0;
  reg  [33:0]  wk_aw_line = 34'd0;
  reg  [511:0] wk_w_data = 512'd0;
  wire         wk_aw_ready;
  wire         wk_b_valid;
  wire         wk_b_err;
  reg          wk_hash_valid = 1'b0;
  reg  [511:0] wk_hash_line = 512'd0;
  wire         wk_hash_ready;
  wire         wk_hash_done;
  wire [63:0]  wk_hash_value;

  wire         set_axi_error;
  wire         back_idle;

  wire         hash_in_valid;
  wire [511:0] hash_in_line;
  wire [63:0]  hash_in_tag;
  wire         hash_out_valid;
  wire [63:0]  hash_out_hash;
  wire [63:0]  hash_out_tag;

  wire         w_rsp_valid;
  wire [7:0]   w_rsp_tag;
  wire [511:0] w_rsp_data;
  wire         w_rsp_fail;

  wire [39:0]  m_axi_awaddr;
  wire         m_axi_awvalid;
  reg          m_axi_awready = 1'b0;
  wire [511:0] m_axi_wdata;
  wire         m_axi_wvalid;
  reg          m_axi_wready = 1'b0;
  reg  [7:0]   m_axi_bid = 8'd0;
  reg  [1:0]   m_axi_bresp = 2'd0;
  reg          m_axi_bvalid = 1'b0;
  wire         m_axi_bready;
  wire [7:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b0;
  reg  [7:0]   m_axi_rid = 8'd0;
  reg  [511:0] m_axi_rdata = 512'd0;
  reg  [1:0]   m_axi_rresp = 2'd0;
  reg          m_axi_rlast = 1'b1;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;

  mie_pad_cipher #(
      .AUX_W(79)
  ) u_cipher (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (cph_in_valid),
      .in_kind   (8'h00),
      .in_counter(cph_in_counter),
      .in_tweak  (cph_in_tweak),
      .in_aux    (cph_in_aux),
      .key       (key),
      .out_valid (cph_out_valid),
      .out_pad   (cph_out_pad),
      .out_aux   (cph_out_aux)
  );

  mie_hash_lanes #(
      .MAC_LANES(4),
      .TAG_W    (64)
  ) u_hash (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (hash_in_valid),
      .in_line  (hash_in_line),
      .in_tag   (hash_in_tag),
      .hpow     (hpow),
      .out_valid(hash_out_valid),
      .out_hash (hash_out_hash),
      .out_tag  (hash_out_tag)
  );

  mie_back dut (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .cfg_lmin           (cfg_lmin),
      .sweep_busy         (sweep_busy),
      .wb_wr_en           (wb_wr_en),
      .wb_wr_index        (wb_wr_index),
      .wb_wr_data         (wb_wr_data),
      .wb_free_valid      (wb_free_valid),
      .wb_free_index      (wb_free_index),
      .cph_out_valid      (cph_out_valid),
      .cph_out_pad        (cph_out_pad),
      .cph_out_aux        (cph_out_aux),
      .pq_alloc_ok        (pq_alloc_ok),
      .pq_alloc_index     (pq_alloc_index),
      .pq_alloc           (pq_alloc),
      .rd_issue           (rd_issue),
      .rd_issue_line      (rd_issue_line),
      .rd_issue_index     (rd_issue_index),
      .ar_queue_ok        (ar_queue_ok),
      .owt_lookup_index   (owt_lookup_index),
      .owt_lookup_line    (owt_lookup_line),
      .owt_lookup_wb_index(owt_lookup_wb_index),
      .mac_valid          (mac_valid),
      .mac_owt_index      (mac_owt_index),
      .mac_value          (mac_value),
      .bdone_valid        (bdone_valid),
      .bdone_owt_index    (bdone_owt_index),
      .rq_push            (rq_push),
      .rq_tag             (rq_tag),
      .rq_fail            (rq_fail),
      .rq_ok              (rq_ok),
      .wk_ar_valid        (wk_ar_valid),
      .wk_ar_line         (wk_ar_line),
      .wk_ar_ready        (wk_ar_ready),
      .wk_r_valid         (wk_r_valid),
      .wk_r_data          (wk_r_data),
      .wk_r_err           (wk_r_err),
      .wk_aw_valid        (wk_aw_valid),
      .wk_aw_line         (wk_aw_line),
      .wk_w_data          (wk_w_data),
      .wk_aw_ready        (wk_aw_ready),
      .wk_b_valid         (wk_b_valid),
      .wk_b_err           (wk_b_err),
      .wk_hash_valid      (wk_hash_valid),
      .wk_hash_line       (wk_hash_line),
      .wk_hash_ready      (wk_hash_ready),
      .wk_hash_done       (wk_hash_done),
      .wk_hash_value      (wk_hash_value),
      .set_axi_error      (set_axi_error),
      .back_idle          (back_idle),
      .hash_in_valid      (hash_in_valid),
      .hash_in_line       (hash_in_line),
      .hash_in_tag        (hash_in_tag),
      .hash_out_valid     (hash_out_valid),
      .hash_out_hash      (hash_out_hash),
      .hash_out_tag       (hash_out_tag),
      .w_rsp_valid        (w_rsp_valid),
      .w_rsp_tag          (w_rsp_tag),
      .w_rsp_data         (w_rsp_data),
      .w_rsp_fail         (w_rsp_fail),
      .m_axi_awaddr       (m_axi_awaddr),
      .m_axi_awvalid      (m_axi_awvalid),
      .m_axi_awready      (m_axi_awready),
      .m_axi_wdata        (m_axi_wdata),
      .m_axi_wvalid       (m_axi_wvalid),
      .m_axi_wready       (m_axi_wready),
      .m_axi_bid          (m_axi_bid),
      .m_axi_bresp        (m_axi_bresp),
      .m_axi_bvalid       (m_axi_bvalid),
      .m_axi_bready       (m_axi_bready),
      .m_axi_arid         (m_axi_arid),
      .m_axi_araddr       (m_axi_araddr),
      .m_axi_arvalid      (m_axi_arvalid),
      .m_axi_arready      (m_axi_arready),
      .m_axi_rid          (m_axi_rid),
      .m_axi_rdata        (m_axi_rdata),
      .m_axi_rresp        (m_axi_rresp),
      .m_axi_rlast        (m_axi_rlast),
      .m_axi_rvalid       (m_axi_rvalid),
      .m_axi_rready       (m_axi_rready)
  );

  // ==========================================================================
  // Checks and reference hash
  // ==========================================================================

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

  function [63:0] gf_multiply;
    input [63:0] a;
    input [63:0] b;
    reg [127:0] product;
    integer bit_index;
    begin
      product = 128'd0;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (b[bit_index]) begin
          product = product ^ ({64'd0, a} << bit_index);
        end
      end
      for (bit_index = 126; bit_index >= 64; bit_index = bit_index - 1) begin
        if (product[bit_index]) begin
          product = product ^ (128'd1 << bit_index) ^ ({120'd0, 8'h1B} << (bit_index - 64));
        end
      end
      gf_multiply = product[63:0];
    end
  endfunction

  function [63:0] line_hash;
    input [511:0] line;
    integer word;
    begin
      line_hash = 64'd0;
      for (word = 0; word < 8; word = word + 1) begin
        line_hash = line_hash ^ gf_multiply(line[64*word +: 64], hpow[64*(7 - word) +: 64]);
      end
    end
  endfunction

  function [511:0] random_line;
    input integer seed_unused;
    integer word;
    begin
      for (word = 0; word < 16; word = word + 1) begin
        random_line[32*word +: 32] = $random;
      end
    end
  endfunction

  integer pad_queue_full_cycles = 0;
  integer ar_queue_full_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !pq_alloc_ok) begin
      pad_queue_full_cycles = pad_queue_full_cycles + 1;
    end
    if (!rst && !ar_queue_ok) begin
      ar_queue_full_cycles = ar_queue_full_cycles + 1;
    end
  end

  // ==========================================================================
  // Memory model behind AXI
  // ==========================================================================

  // Lines are kept by their low eight bits. Reads are answered out of order
  // and take the memory content when they go out, so a write that passed an
  // older read of its line would show.
  reg  [511:0] memory [0:255];
  integer      slave_latency_min = 20;
  integer      slave_latency_span = 30;
  integer      ready_percent = 70;
  integer      ar_count = 0;
  reg  [7:0]   ar_id [0:255];
  reg  [7:0]   ar_line [0:255];
  integer      ar_due [0:255];
  reg          ar_used [0:255];
  reg  [7:0]   aw_queue [0:255];
  integer      aw_head = 0;
  integer      aw_tail = 0;
  reg  [511:0] w_queue [0:255];
  integer      w_head = 0;
  integer      w_tail = 0;
  integer      b_pending = 0;
  integer      b_due = 0;
  reg          inject_stray = 1'b0;
  reg          inject_bad_b = 1'b0;
  integer      ar_handshake_cycle [0:127];
  reg          previous_rready = 1'b0;
  integer      sweep_rready_cycles = 0;
  integer      aw_cycle [0:255];
  reg          previous_awvalid = 1'b0;
  reg          previous_wvalid = 1'b0;
  reg          previous_aw_taken = 1'b0;
  reg          previous_w_taken = 1'b0;
  integer      pick;
  integer      found;

  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      ar_used[i] = 1'b0;
      memory[i] = 512'd0;
    end
  end

  always @(posedge clk) begin
    m_axi_arready <= (($random & 32'h7fffffff) % 100) < ready_percent;
    m_axi_awready <= (($random & 32'h7fffffff) % 100) < ready_percent;
    m_axi_wready <= (($random & 32'h7fffffff) % 100) < ready_percent;

    // AR
    if (m_axi_arvalid && m_axi_arready) begin
      found = 0;
      for (i = 0; i < 256; i = i + 1) begin
        if (!ar_used[i] && found == 0) begin
          ar_used[i] = 1'b1;
          ar_id[i] = m_axi_arid;
          ar_line[i] = m_axi_araddr[13:6];
          ar_due[i] = cycle + slave_latency_min + (($random & 32'h7fffffff) % (slave_latency_span + 1));
          found = 1;
        end
      end
      if (m_axi_arid != WALKER_ID) begin
        ar_handshake_cycle[m_axi_arid[6:0]] = cycle;
      end
      check(m_axi_araddr[5:0] == 6'd0, "AR address aligned");
    end

    // R, a random ripe read at a time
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
      if (inject_stray) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= 8'h7F;
        m_axi_rdata <= 512'd0;
        m_axi_rresp <= 2'd0;
        inject_stray <= 1'b0;
      end else if (pick >= 0) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= ar_id[pick];
        m_axi_rdata <= memory[ar_line[pick]];
        m_axi_rresp <= 2'd0;
        ar_used[pick] = 1'b0;
      end
    end

    // AW and W, written when both have arrived
    if (m_axi_awvalid && m_axi_awready) begin
      aw_queue[aw_tail % 256] = m_axi_awaddr[13:6];
      aw_tail = aw_tail + 1;
      aw_cycle[m_axi_awaddr[13:6]] = cycle;
      check(m_axi_awaddr[5:0] == 6'd0, "AW address aligned");
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_queue[w_tail % 256] = m_axi_wdata;
      w_tail = w_tail + 1;
    end
    if (aw_head < aw_tail && w_head < w_tail) begin
      memory[aw_queue[aw_head % 256]] = w_queue[w_head % 256];
      aw_head = aw_head + 1;
      w_head = w_head + 1;
      b_pending = b_pending + 1;
    end

    // B in order
    if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
    end
    if ((!m_axi_bvalid || m_axi_bready) && (b_pending > 0 || inject_bad_b) && (($random & 3) != 0)) begin
      m_axi_bvalid <= 1'b1;
      m_axi_bid <= 8'd0;
      m_axi_bresp <= 2'd0;
      if (inject_bad_b) begin
        inject_bad_b <= 1'b0;
      end else begin
        b_pending = b_pending - 1;
      end
    end

    // R ready shape
    check(!(m_axi_rready && previous_rready), "rready at most every second cycle");
    check(!(rst && (m_axi_rready || m_axi_bready || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || w_rsp_valid)),
          "quiet in reset");
    check(rst || m_axi_bready, "B open out of reset");
    if (sweep_busy && m_axi_rready) begin
      sweep_rready_cycles = sweep_rready_cycles + 1;
    end
    check((m_axi_awvalid && (!previous_awvalid || previous_aw_taken)) ==
          (m_axi_wvalid && (!previous_wvalid || previous_w_taken)), "AW and W presented together");
    previous_rready <= m_axi_rready;
    previous_awvalid <= m_axi_awvalid;
    previous_wvalid <= m_axi_wvalid;
    previous_aw_taken <= m_axi_awvalid && m_axi_awready;
    previous_w_taken <= m_axi_wvalid && m_axi_wready;
  end

  // ==========================================================================
  // Model front state
  // ==========================================================================

  reg  [511:0] model_line [0:LINES-1];
  reg  [55:0]  counter [0:LINES-1];
  reg  [55:0]  stored_mac [0:LINES-1];
  integer      pending_writes [0:LINES-1];
  reg          tampered [0:LINES-1];

  reg          owt_busy [0:63];
  reg          owt_mac_done [0:63];
  reg          owt_b_done [0:63];
  reg  [33:0]  owt_line [0:63];
  reg  [5:0]   owt_wb [0:63];
  reg  [511:0] owt_data [0:63];
  reg  [55:0]  pad_of [0:127];
  // A write's pad by its table entry: the pad-queue entry is reused once the
  // write is staged, which can be long before its hash.
  reg  [55:0]  pad_by_owt [0:63];
  reg          wb_busy [0:63];
  integer      owt_next = 0;
  integer      wb_next = 0;

  reg          tag_busy [0:255];
  reg  [511:0] tag_data [0:255];
  reg          tag_fail [0:255];
  integer      tag_next = 0;
  integer      issue_cycle [0:127];
  reg  [7:0]   tag_of_pq [0:127];
  reg          tag_verified [0:255];
  integer      tag_r_cycle [0:255];
  integer      verified = 0;
  integer      responses = 0;
  integer      requests_read = 0;
  integer      macs = 0;
  integer      axi_errors = 0;
  integer      early_expected = 0;

  assign owt_lookup_line = owt_line[owt_lookup_index];
  assign owt_lookup_wb_index = owt_wb[owt_lookup_index];

  initial begin
    for (i = 0; i < LINES; i = i + 1) begin
      model_line[i] = 512'd0;
      counter[i] = 56'd0;
      stored_mac[i] = 56'd0;
      pending_writes[i] = 0;
      tampered[i] = 1'b0;
    end
    for (i = 0; i < 64; i = i + 1) begin
      owt_busy[i] = 1'b0;
      wb_busy[i] = 1'b0;
    end
    for (i = 0; i < 256; i = i + 1) begin
      tag_busy[i] = 1'b0;
    end
    for (i = 0; i < 8; i = i + 1) begin
      hpow[64*i +: 64] = {$random, $random};
    end
  end

  // Results returned to the front
  reg [63:0] expected_hash;
  integer    first_mac_cycle = 0;
  integer    last_mac_cycle = 0;

  always @(posedge clk) begin
    if (cph_out_valid) begin
      pad_of[cph_out_aux[76:70]] <= cph_out_pad;
      if (cph_out_aux[77])
        pad_by_owt[cph_out_aux[5:0]] <= cph_out_pad;
    end

    if (mac_valid) begin
      if (macs == 0) begin
        first_mac_cycle = cycle;
      end
      if (macs == 47) begin
        last_mac_cycle = cycle;
      end
      macs = macs + 1;
      check(owt_busy[mac_owt_index] && !owt_mac_done[mac_owt_index], "MAC for a live write");
      expected_hash = line_hash(owt_data[mac_owt_index]);
      check(mac_value == (expected_hash[55:0] ^ pad_of_owt(mac_owt_index)), "write MAC");
      stored_mac[owt_line[mac_owt_index] - LINE_BASE] = mac_value;
      owt_mac_done[mac_owt_index] = 1'b1;
    end

    if (bdone_valid) begin
      check(owt_busy[bdone_owt_index] && !owt_b_done[bdone_owt_index], "B for a live write");
      owt_b_done[bdone_owt_index] = 1'b1;
    end

    for (i = 0; i < 64; i = i + 1) begin
      if (owt_busy[i] && owt_mac_done[i] && owt_b_done[i]) begin
        owt_busy[i] = 1'b0;
        pending_writes[owt_line[i] - LINE_BASE] = pending_writes[owt_line[i] - LINE_BASE] - 1;
      end
    end

    if (wb_free_valid) begin
      check(wb_busy[wb_free_index], "write-buffer free of a used entry");
      wb_busy[wb_free_index] = 1'b0;
    end

    if (w_rsp_valid) begin
      responses = responses + 1;
      check(tag_busy[w_rsp_tag], "response to an open tag");
      check(w_rsp_fail == tag_fail[w_rsp_tag], "response fail flag");
      check(w_rsp_data == tag_data[w_rsp_tag], "response data");
      if (tag_verified[w_rsp_tag]) begin
        verified = verified + 1;
        check(cycle - tag_r_cycle[w_rsp_tag] == 7, "response 7 cycles after R");
      end
      tag_busy[w_rsp_tag] = 1'b0;
    end

    if (set_axi_error) begin
      axi_errors = axi_errors + 1;
    end

    if (m_axi_rvalid && m_axi_rready && !m_axi_rid[7]) begin
      tag_r_cycle[tag_of_pq[m_axi_rid[6:0]]] = cycle;
    end

    if (m_axi_arvalid && m_axi_arready && m_axi_arid != WALKER_ID) begin
      check(cycle - issue_cycle[m_axi_arid[6:0]] >= 49 - cfg_lmin, "AR delay after rd_issue");
    end
  end

  // Read buckets: a data write must not be issued while a read of its
  // bucket (line bits 11:0), counted from rd_issue, has not had its R. The count shows two
  // cycles after rd_issue and the write leaves a cycle after its slot is
  // given, so reads issued less than three cycles before are ignored.
  reg          read_open [0:127];
  reg  [11:0]  read_bucket [0:127];
  reg  [11:0]  push_bucket;

  initial begin
    for (i = 0; i < 128; i = i + 1) begin
      read_open[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (dut.data_push) begin
      push_bucket = dut.data_push_line[11:0];
      for (i = 0; i < 128; i = i + 1) begin
        if (read_open[i] && read_bucket[i] == push_bucket && cycle - issue_cycle[i] >= 3) begin
          check(1'b0, "data write issued past a read of its bucket");
        end
      end
    end
    if (m_axi_rvalid && m_axi_rready && !m_axi_rid[7]) begin
      read_open[m_axi_rid[6:0]] = 1'b0;
    end
    if (rd_issue) begin
      read_open[rd_issue_index] = 1'b1;
      read_bucket[rd_issue_index] = rd_issue_line[11:0];
    end
  end

  // Write progress under a read stream
  reg     stream_phase = 1'b0;
  integer stream_macs = 0;
  integer stream_first_mac = 0;
  integer stream_last_mac = 0;
  integer stream_max_gap = 0;
  integer stream_reads = 0;
  integer stream_reads_first = 0;
  integer stream_reads_last = 0;
  integer stream_held_slots = 0;
  integer stream_last_read = 0;
  integer stream_write_start = 0;

  // Cycle parity of the slot phase, from the first rready after reset
  integer rready_parity = -1;

  always @(posedge clk) begin
    if (rready_parity < 0 && m_axi_rready) begin
      rready_parity = cycle % 2;
    end
    if (rready_parity >= 0 && !rst) begin
      check(!m_axi_rready || (cycle % 2) == rready_parity, "rready keeps the slot phase");
    end
    if (stream_phase) begin
      if (m_axi_rvalid && m_axi_rready && !m_axi_rid[7]) begin
        stream_reads = stream_reads + 1;
        stream_last_read = cycle;
      end
      if (m_axi_rvalid && !m_axi_rready && (cycle % 2) == rready_parity) begin
        stream_held_slots = stream_held_slots + 1;
      end
      if (mac_valid) begin
        if (stream_macs == 0) begin
          stream_first_mac = cycle;
          stream_reads_first = stream_reads;
        end else if (cycle - stream_last_mac > stream_max_gap) begin
          stream_max_gap = cycle - stream_last_mac;
        end
        stream_last_mac = cycle;
        stream_reads_last = stream_reads;
        stream_macs = stream_macs + 1;
      end
    end
  end

  // Pad of a write, by its outstanding-write entry
  reg [6:0] owt_pq [0:63];

  function [55:0] pad_of_owt;
    input [5:0] owt;
    begin
      pad_of_owt = pad_by_owt[owt];
    end
  endfunction

  // ==========================================================================
  // Model front requests, decided in the middle of the cycle
  // ==========================================================================

  // Request kinds: 0 read, 1 write
  reg          request_valid = 1'b0;
  reg          request_write = 1'b0;
  integer      request_line = 0;
  reg          request_expect_early = 1'b0;
  reg          request_taken;
  integer      line_index;

  always @(negedge clk) begin
    pq_alloc = 1'b0;
    rd_issue = 1'b0;
    cph_in_valid = 1'b0;
    wb_wr_en = 1'b0;
    rq_push = 1'b0;
    request_taken = 1'b0;

    if (request_valid && !rst) begin
      line_index = request_line;
      if (request_write) begin
        if (!owt_busy[owt_next] && !wb_busy[wb_next] && pq_alloc_ok) begin
          owt_busy[owt_next] = 1'b1;
          owt_mac_done[owt_next] = 1'b0;
          owt_b_done[owt_next] = 1'b0;
          owt_line[owt_next] = LINE_BASE + line_index;
          owt_wb[owt_next] = wb_next;
          owt_data[owt_next] = random_line(0);
          owt_pq[owt_next] = pq_alloc_index;
          wb_busy[wb_next] = 1'b1;
          wb_wr_en = 1'b1;
          wb_wr_index = wb_next;
          wb_wr_data = owt_data[owt_next];
          counter[line_index] = counter[line_index] + 56'd1;
          model_line[line_index] = owt_data[owt_next];
          pending_writes[line_index] = pending_writes[line_index] + 1;
          pq_alloc = 1'b1;
          cph_in_valid = 1'b1;
          cph_in_counter = counter[line_index];
          cph_in_tweak = line_index;
          cph_in_aux = {1'b0, 1'b1, pq_alloc_index, 8'd0, 56'd0, owt_next[5:0]};
          owt_next = (owt_next + 1) % 64;
          wb_next = (wb_next + 1) % 64;
          request_taken = 1'b1;
          request_valid = 1'b0;
        end
      end else if (pending_writes[line_index] == 0 && !tag_busy[tag_next % 256]) begin
        if (counter[line_index] == 56'd0) begin
          if (rq_ok) begin
            rq_push = 1'b1;
            rq_tag = tag_next % 256;
            rq_fail = 1'b0;
            tag_busy[tag_next % 256] = 1'b1;
            tag_data[tag_next % 256] = 512'd0;
            tag_fail[tag_next % 256] = 1'b0;
            tag_verified[tag_next % 256] = 1'b0;
            tag_next = tag_next + 1;
            request_taken = 1'b1;
            request_valid = 1'b0;
          end
        end else if (pq_alloc_ok && ar_queue_ok) begin
          pq_alloc = 1'b1;
          rd_issue = 1'b1;
          rd_issue_line = LINE_BASE + line_index;
          rd_issue_index = pq_alloc_index;
          issue_cycle[pq_alloc_index] = cycle;
          cph_in_valid = 1'b1;
          cph_in_counter = counter[line_index];
          cph_in_tweak = line_index;
          cph_in_aux = {1'b0, 1'b0, pq_alloc_index, tag_next[7:0], stored_mac[line_index], 6'd0};
          tag_busy[tag_next % 256] = 1'b1;
          tag_of_pq[pq_alloc_index] = tag_next % 256;
          tag_verified[tag_next % 256] = !request_expect_early;
          tag_fail[tag_next % 256] = tampered[line_index] | request_expect_early;
          tag_data[tag_next % 256] = (tampered[line_index] | request_expect_early) ? 512'd0 : model_line[line_index];
          tag_next = tag_next + 1;
          requests_read = requests_read + 1;
          request_taken = 1'b1;
          request_valid = 1'b0;
        end
      end
    end
  end

  // Called at a rising edge; the request is seen from the next falling edge
  task issue;
    input write;
    input integer line;
    begin
      request_valid <= 1'b1;
      request_write <= write;
      request_line <= line;
      @(posedge clk);
      while (!request_taken) begin
        @(posedge clk);
      end
    end
  endtask

  task wait_idle;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      repeat (2) @(posedge clk);
      while ((!back_idle || m_axi_bvalid || m_axi_rvalid || inject_stray || inject_bad_b) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (4) @(posedge clk);
      check(back_idle, "back end idle");
      if (!back_idle) begin
        $display("idle parts: pad queue %b arbiter %b read %b axi %b", dut.pad_queue_idle, dut.arbiter_idle, dut.read_idle, dut.axi_idle);
      end
    end
  endtask

  // ==========================================================================
  // Model walker
  // ==========================================================================

  task walker_read;
    input [7:0] line;
    begin
      @(negedge clk);
      wk_ar_valid = 1'b1;
      wk_ar_line = LINE_BASE + line;
      @(posedge clk);
      while (!wk_ar_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      wk_ar_valid = 1'b0;
      @(posedge clk);
      while (!wk_r_valid) begin
        @(posedge clk);
      end
      check(wk_r_data == memory[line] && !wk_r_err, "walker read data");
    end
  endtask

  task walker_write;
    input [7:0] line;
    input [511:0] data;
    begin
      @(negedge clk);
      wk_aw_valid = 1'b1;
      wk_aw_line = LINE_BASE + line;
      wk_w_data = data;
      @(posedge clk);
      while (!wk_aw_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      wk_aw_valid = 1'b0;
      @(posedge clk);
      while (!wk_b_valid) begin
        @(posedge clk);
      end
      check(memory[line] == data && !wk_b_err, "walker write");
    end
  endtask

  integer walker_hash_start = 0;
  integer walker_hash_wait = 0;

  task walker_hash;
    input [511:0] data;
    begin
      @(negedge clk);
      wk_hash_valid = 1'b1;
      wk_hash_line = data;
      walker_hash_start = cycle;
      @(posedge clk);
      while (!wk_hash_ready) begin
        @(posedge clk);
      end
      walker_hash_wait = cycle - walker_hash_start;
      @(negedge clk);
      wk_hash_valid = 1'b0;
      @(negedge clk);
      wk_hash_line = 512'd0;
      @(posedge clk);
      while (!wk_hash_done) begin
        @(posedge clk);
      end
      check(wk_hash_value == line_hash(data), "walker hash");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer start_cycle;
  integer alias_tag;
  integer write_cycles;
  integer errors_before;

  initial begin
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    sweep_busy <= 1'b1;
    repeat (30) @(posedge clk);
    sweep_busy <= 1'b0;
    repeat (5) @(posedge clk);

    // Streaming writes, then reads of the same lines
    ready_percent = 100;
    start_cycle = cycle;
    for (k = 0; k < 48; k = k + 1) begin
      issue(1'b1, k);
    end
    wait_idle(2000);
    write_cycles = cycle - start_cycle;
    check(macs == 48, "one MAC per write");
    for (k = 0; k < 48; k = k + 1) begin
      check(memory[(LINE_BASE[7:0] + k) % 256] == model_line[k], "memory after writes");
    end

    for (k = 0; k < 56; k = k + 1) begin
      issue(1'b0, k);
    end
    wait_idle(2000);

    // Tampered line
    tampered[5] = 1'b1;
    memory[(LINE_BASE[7:0] + 5) % 256][17] = ~memory[(LINE_BASE[7:0] + 5) % 256][17];
    issue(1'b0, 5);
    issue(1'b0, 6);
    wait_idle(2000);
    tampered[5] = 1'b0;
    memory[(LINE_BASE[7:0] + 5) % 256][17] = ~memory[(LINE_BASE[7:0] + 5) % 256][17];
    issue(1'b0, 5);
    wait_idle(2000);

    // Mixed traffic on few lines with random backpressure
    ready_percent = 60;
    slave_latency_min = 20;
    slave_latency_span = 60;
    for (k = 0; k < 400; k = k + 1) begin
      issue(($random & 1), ($random & 32'h7fffffff) % 12);
      if (k % 50 == 10) begin
        fork
          walker_read(8'h40);
          walker_hash(random_line(0));
        join
        walker_write(8'h41, random_line(0));
      end
    end
    wait_idle(5000);

    // Slow memory: queues and pad-queue entries run full
    ready_percent = 25;
    slave_latency_min = 20;
    slave_latency_span = 200;
    wait_idle(5000);
    for (k = 0; k < 300; k = k + 1) begin
      issue(1'b0, ($random & 32'h7fffffff) % 48);
    end
    for (k = 0; k < 120; k = k + 1) begin
      issue(1'b1, k % 48);
    end
    wait_idle(20000);
    ready_percent = 100;

    // Read stream against staged writes and a walker line. Every read is
    // ripe 90 cycles after its AR, so R is offered in every slot from about
    // cycle 120 of the case, while the writes are staged from cycle 150.
    slave_latency_min = 90;
    slave_latency_span = 0;
    stream_phase = 1'b1;
    for (k = 0; k < 110; k = k + 1) begin
      issue(1'b0, k % 32);
    end
    stream_write_start = cycle;
    for (k = 0; k < 16; k = k + 1) begin
      issue(1'b1, 40 + (k % 8));
    end
    repeat (60) @(posedge clk);
    walker_hash(random_line(0));
    check(walker_hash_wait <= 13, "walker line waits at most 5 slots");
    wait_idle(5000);
    stream_phase = 1'b0;
    check(stream_macs == 16, "every write hashed under the read stream");
    check(stream_first_mac - stream_write_start <= 75, "first write hashed within 5 slots of its pad");
    check(stream_max_gap <= 10, "a write every 5 slots under the read stream");
    check(stream_last_mac < stream_last_read, "writes done before the read stream ends");
    check(2 * (stream_reads_last - stream_reads_first) >= (stream_last_mac - stream_first_mac) * 3 / 4,
          "reads keep the other slots");
    slave_latency_min = 20;
    slave_latency_span = 30;

    // Same-line order under a slow read of line 3. The writes of lines 65
    // and 66 pass it, 66 although its bits 5:0 XOR 11:6 equal those of line
    // 3, and the write of line 3 waits for the R.
    slave_latency_min = 150;
    slave_latency_span = 0;
    alias_tag = tag_next % 256;
    issue(1'b0, 3);
    issue(1'b1, 65);
    repeat (80) @(posedge clk);
    issue(1'b1, 66);
    issue(1'b1, 3);
    wait_idle(2000);
    check(aw_cycle[(LINE_BASE[7:0] + 65) % 256] < tag_r_cycle[alias_tag], "write of another bucket passes the read");
    check(aw_cycle[(LINE_BASE[7:0] + 66) % 256] < tag_r_cycle[alias_tag], "write of line 66 passes the read of line 3");
    check(aw_cycle[(LINE_BASE[7:0] + 3) % 256] > tag_r_cycle[alias_tag], "write of the same line waits for R");
    slave_latency_min = 20;
    slave_latency_span = 30;

    // Data ahead of its pad
    cfg_lmin = 6'd48;
    slave_latency_min = 0;
    slave_latency_span = 3;
    request_expect_early = 1'b1;
    for (k = 0; k < 12; k = k + 1) begin
      issue(1'b0, k);
    end
    request_expect_early = 1'b0;
    wait_idle(2000);
    check(axi_errors == 0, "no AXI error so far");

    // Stray R and an unexpected B
    inject_stray = 1'b1;
    wait_idle(200);
    check(axi_errors == 1, "stray R sets axi_error");
    inject_bad_b = 1'b1;
    wait_idle(200);
    check(axi_errors == 2, "unexpected B sets axi_error");

    errors_before = 0;
    for (i = 0; i < 256; i = i + 1) begin
      if (tag_busy[i]) begin
        errors_before = errors_before + 1;
      end
    end
    check(errors_before == 0, "every read answered");

    check(sweep_rready_cycles > 0, "R open in the sweep");

    $display("cycles with the pad queue full %0d, AR queue full %0d", pad_queue_full_cycles, ar_queue_full_cycles);
    $display("read stream: writes issued from cycle %0d, hashed in cycles %0d to %0d, largest gap %0d, reads between %0d, held slots %0d, walker wait %0d",
             stream_write_start, stream_first_mac, stream_last_mac, stream_max_gap, stream_reads_last - stream_reads_first,
             stream_held_slots, walker_hash_wait);
    $display("write MACs 1 to 48 in cycles %0d to %0d", first_mac_cycle, last_mac_cycle);
    $display("writes: 48 in %0d cycles; reads %0d, responses %0d, verified %0d", write_cycles, requests_read, responses, verified);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("timeout");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1);
  end

endmodule
