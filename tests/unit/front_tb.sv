// ============================================================================
// front_tb.sv
// Front unit testbench with the back, datapath and a memory
// ============================================================================

`timescale 1ns / 1ps

module front_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int DEPTH = 3;
  parameter int SEED = 1;
  parameter int RANDOM_REQUESTS = 4000;
  parameter int GROUP_SPAN = 64;

  localparam logic [33:0] REGION_BASE = 34'h0_0040_0000;
  localparam logic [33:0] META_BASE = 34'h1_0000_0000;
  localparam int LMIN = 20;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int seed_state;
  int walks = 0;
  int evictions = 0;
  int direct_updates = 0;
  int node_checks = 0;

  logic [33:0] number;
  logic [33:0] group;
  logic [33:0] leaf_line;
  logic [511:0] saved_line;
  logic [33:0] region_lines;
  int writes_sent;
  int start_cycle;
  int reads_sent;

  // ==========================================================================
  // Clock, reset, configuration
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic load_start = 1'b0;
  logic enabled = 1'b0;
  logic [2:0] cfg_depth = DEPTH[2:0];
  logic [5:0] cfg_lmin = LMIN[5:0];
  logic [127:0] cfg_key = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  logic [511:0] cfg_hpow;

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic         w_req_valid = 1'b0;
  logic         w_req_ready;
  logic         w_req_write = 1'b0;
  logic [39:0]  w_req_addr = 40'd0;
  logic [7:0]   w_req_tag = 8'd0;
  logic [511:0] w_req_data = 512'd0;
  logic         w_rsp_valid;
  logic [7:0]   w_rsp_tag;
  logic [511:0] w_rsp_data;
  logic         w_rsp_fail;

  logic         wb_wr_en;
  logic [5:0]   wb_wr_index;
  logic [511:0] wb_wr_data;
  logic         wb_free_valid;
  logic [5:0]   wb_free_index;
  logic         cph_in_valid;
  logic [7:0]   cph_in_kind;
  logic [55:0]  cph_in_counter;
  logic [33:0]  cph_in_tweak;
  logic [78:0]  cph_in_aux;
  logic         cph_out_valid;
  logic [55:0]  cph_out_pad;
  logic [78:0]  cph_out_aux;
  logic         pq_alloc_ok;
  logic [6:0]   pq_alloc_index;
  logic         pq_alloc;
  logic         rd_issue;
  logic [33:0]  rd_issue_line;
  logic [6:0]   rd_issue_index;
  logic         ar_queue_ok;
  logic [5:0]   owt_lookup_index;
  logic [33:0]  owt_lookup_line;
  logic [5:0]   owt_lookup_wb_index;
  logic         mac_valid;
  logic [5:0]   mac_owt_index;
  logic [55:0]  mac_value;
  logic         bdone_valid;
  logic [5:0]   bdone_owt_index;
  logic         rq_push;
  logic [7:0]   rq_tag;
  logic         rq_fail;
  logic         rq_ok;
  logic         wk_ar_valid;
  logic [33:0]  wk_ar_line;
  logic         wk_ar_ready;
  logic         wk_r_valid;
  logic [511:0] wk_r_data;
  logic         wk_r_err;
  logic         wk_aw_valid;
  logic [33:0]  wk_aw_line;
  logic [511:0] wk_w_data;
  logic         wk_aw_ready;
  logic         wk_b_valid;
  logic         wk_b_err;
  logic         wk_hash_valid;
  logic [511:0] wk_hash_line;
  logic         wk_hash_ready;
  logic         wk_hash_done;
  logic [63:0]  wk_hash_value;
  logic         set_tree_error;
  logic         set_write_dropped;
  logic         set_range_error;
  logic         set_axi_error;
  logic         sweep_busy;
  logic         front_idle;
  logic         back_idle;
  logic         hash_in_valid;
  logic [511:0] hash_in_line;
  logic [63:0]  hash_in_tag;
  logic         hash_out_valid;
  logic [63:0]  hash_out_hash;
  logic [63:0]  hash_out_tag;

  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // ==========================================================================
  // Devices
  // ==========================================================================

  mie_front u_front (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (1'b0),
      .cfg_region_base     (REGION_BASE),
      .cfg_meta_base       (META_BASE),
      .cfg_depth           (cfg_depth),
      .enabled             (enabled),
      .load_start          (load_start),
      .w_req_valid         (w_req_valid),
      .w_req_ready         (w_req_ready),
      .w_req_write         (w_req_write),
      .w_req_addr          (w_req_addr),
      .w_req_tag           (w_req_tag),
      .w_req_data          (w_req_data),
      .wb_wr_en            (wb_wr_en),
      .wb_wr_index         (wb_wr_index),
      .wb_wr_data          (wb_wr_data),
      .wb_free_valid       (wb_free_valid),
      .wb_free_index       (wb_free_index),
      .cph_in_valid        (cph_in_valid),
      .cph_in_kind         (cph_in_kind),
      .cph_in_counter      (cph_in_counter),
      .cph_in_tweak        (cph_in_tweak),
      .cph_in_aux          (cph_in_aux),
      .cph_out_valid       (cph_out_valid),
      .cph_out_pad         (cph_out_pad),
      .cph_out_aux         (cph_out_aux),
      .pq_alloc_ok         (pq_alloc_ok),
      .pq_alloc_index      (pq_alloc_index),
      .pq_alloc            (pq_alloc),
      .rd_issue            (rd_issue),
      .rd_issue_line       (rd_issue_line),
      .rd_issue_index      (rd_issue_index),
      .ar_queue_ok         (ar_queue_ok),
      .owt_lookup_index    (owt_lookup_index),
      .owt_lookup_line     (owt_lookup_line),
      .owt_lookup_wb_index (owt_lookup_wb_index),
      .mac_valid           (mac_valid),
      .mac_owt_index       (mac_owt_index),
      .mac_value           (mac_value),
      .bdone_valid         (bdone_valid),
      .bdone_owt_index     (bdone_owt_index),
      .rq_push             (rq_push),
      .rq_tag              (rq_tag),
      .rq_fail             (rq_fail),
      .rq_ok               (rq_ok),
      .wk_ar_valid         (wk_ar_valid),
      .wk_ar_line          (wk_ar_line),
      .wk_ar_ready         (wk_ar_ready),
      .wk_r_valid          (wk_r_valid),
      .wk_r_data           (wk_r_data),
      .wk_r_err            (wk_r_err),
      .wk_aw_valid         (wk_aw_valid),
      .wk_aw_line          (wk_aw_line),
      .wk_w_data           (wk_w_data),
      .wk_aw_ready         (wk_aw_ready),
      .wk_b_valid          (wk_b_valid),
      .wk_b_err            (wk_b_err),
      .wk_hash_valid       (wk_hash_valid),
      .wk_hash_line        (wk_hash_line),
      .wk_hash_ready       (wk_hash_ready),
      .wk_hash_done        (wk_hash_done),
      .wk_hash_value       (wk_hash_value),
      .set_tree_error      (set_tree_error),
      .set_write_dropped   (set_write_dropped),
      .set_range_error     (set_range_error),
      .sweep_busy          (sweep_busy),
      .front_idle          (front_idle)
  );

  mie_back u_back (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (1'b0),
      .cfg_lmin            (cfg_lmin),
      .wb_wr_en            (wb_wr_en),
      .wb_wr_index         (wb_wr_index),
      .wb_wr_data          (wb_wr_data),
      .wb_free_valid       (wb_free_valid),
      .wb_free_index       (wb_free_index),
      .cph_out_valid       (cph_out_valid),
      .cph_out_pad         (cph_out_pad),
      .cph_out_aux         (cph_out_aux),
      .pq_alloc_ok         (pq_alloc_ok),
      .pq_alloc_index      (pq_alloc_index),
      .pq_alloc            (pq_alloc),
      .rd_issue            (rd_issue),
      .rd_issue_line       (rd_issue_line),
      .rd_issue_index      (rd_issue_index),
      .ar_queue_ok         (ar_queue_ok),
      .owt_lookup_index    (owt_lookup_index),
      .owt_lookup_line     (owt_lookup_line),
      .owt_lookup_wb_index (owt_lookup_wb_index),
      .mac_valid           (mac_valid),
      .mac_owt_index       (mac_owt_index),
      .mac_value           (mac_value),
      .bdone_valid         (bdone_valid),
      .bdone_owt_index     (bdone_owt_index),
      .rq_push             (rq_push),
      .rq_tag              (rq_tag),
      .rq_fail             (rq_fail),
      .rq_ok               (rq_ok),
      .wk_ar_valid         (wk_ar_valid),
      .wk_ar_line          (wk_ar_line),
      .wk_ar_ready         (wk_ar_ready),
      .wk_r_valid          (wk_r_valid),
      .wk_r_data           (wk_r_data),
      .wk_r_err            (wk_r_err),
      .wk_aw_valid         (wk_aw_valid),
      .wk_aw_line          (wk_aw_line),
      .wk_w_data           (wk_w_data),
      .wk_aw_ready         (wk_aw_ready),
      .wk_b_valid          (wk_b_valid),
      .wk_b_err            (wk_b_err),
      .wk_hash_valid       (wk_hash_valid),
      .wk_hash_line        (wk_hash_line),
      .wk_hash_ready       (wk_hash_ready),
      .wk_hash_done        (wk_hash_done),
      .wk_hash_value       (wk_hash_value),
      .set_axi_error       (set_axi_error),
      .back_idle           (back_idle),
      .hash_in_valid       (hash_in_valid),
      .hash_in_line        (hash_in_line),
      .hash_in_tag         (hash_in_tag),
      .hash_out_valid      (hash_out_valid),
      .hash_out_hash       (hash_out_hash),
      .hash_out_tag        (hash_out_tag),
      .w_rsp_valid         (w_rsp_valid),
      .w_rsp_tag           (w_rsp_tag),
      .w_rsp_data          (w_rsp_data),
      .w_rsp_fail          (w_rsp_fail),
      .m_axi_awaddr        (m_axi_awaddr),
      .m_axi_awvalid       (m_axi_awvalid),
      .m_axi_awready       (m_axi_awready),
      .m_axi_wdata         (m_axi_wdata),
      .m_axi_wvalid        (m_axi_wvalid),
      .m_axi_wready        (m_axi_wready),
      .m_axi_bid           (m_axi_bid),
      .m_axi_bresp         (m_axi_bresp),
      .m_axi_bvalid        (m_axi_bvalid),
      .m_axi_bready        (m_axi_bready),
      .m_axi_arid          (m_axi_arid),
      .m_axi_araddr        (m_axi_araddr),
      .m_axi_arvalid       (m_axi_arvalid),
      .m_axi_arready       (m_axi_arready),
      .m_axi_rid           (m_axi_rid),
      .m_axi_rdata         (m_axi_rdata),
      .m_axi_rresp         (m_axi_rresp),
      .m_axi_rlast         (m_axi_rlast),
      .m_axi_rvalid        (m_axi_rvalid),
      .m_axi_rready        (m_axi_rready)
  );

  mie_pad_cipher #(.AUX_W(79)) u_cipher (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .in_valid   (cph_in_valid),
      .in_kind    (cph_in_kind),
      .in_counter (cph_in_counter),
      .in_tweak   (cph_in_tweak),
      .in_aux     (cph_in_aux),
      .key        (cfg_key),
      .out_valid  (cph_out_valid),
      .out_pad    (cph_out_pad),
      .out_aux    (cph_out_aux)
  );

  mie_hash_lanes #(.MAC_LANES(4), .TAG_W(64)) u_hash (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .in_valid  (hash_in_valid),
      .in_line   (hash_in_line),
      .in_tag    (hash_in_tag),
      .hpow      (cfg_hpow),
      .out_valid (hash_out_valid),
      .out_hash  (hash_out_hash),
      .out_tag   (hash_out_tag)
  );

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic [511:0] memory [logic [33:0]];

  function automatic logic [511:0] memory_read(logic [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return {16{32'hDEAD_BEEF}};
  endfunction

  // Reads: accepted at random, answered out of order no earlier than L_min
  typedef struct {
    logic [7:0]   id;
    logic [511:0] data;
    logic         error;
    int           due;
  } read_entry_t;

  bit error_lines [logic [33:0]];

  read_entry_t read_pending[$];
  int read_pick;
  int axi_reads = 0;
  int axi_writes = 0;

  always @(posedge clk) begin
    if (rst) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_entry_t entry;
        entry.id = m_axi_arid;
        entry.data = memory_read(m_axi_araddr[39:6]);
        entry.error = error_lines.exists(m_axi_araddr[39:6]);
        entry.due = cycle + LMIN + ($urandom(seed_state) % 24);
        seed_state = seed_state + 1;
        read_pending.push_back(entry);
        axi_reads = axi_reads + 1;
      end
      m_axi_arready <= ($urandom % 4) != 0;
      if (m_axi_rvalid && m_axi_rready)
        m_axi_rvalid <= 1'b0;
      if (!m_axi_rvalid || m_axi_rready) begin
        read_pick = -1;
        foreach (read_pending[index]) begin
          if (read_pick < 0 && read_pending[index].due <= cycle && ($urandom % 3) != 0)
            read_pick = index;
        end
        if (read_pick >= 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= read_pending[read_pick].id;
          m_axi_rdata <= read_pending[read_pick].data;
          m_axi_rresp <= read_pending[read_pick].error ? 2'b10 : 2'b00;
          m_axi_rlast <= 1'b1;
          read_pending.delete(read_pick);
        end
      end
    end
  end

  // Writes: AW and W taken independently, B in order after a delay
  logic [33:0] aw_lines[$];
  logic [511:0] w_lines[$];
  int b_due[$];

  always @(posedge clk) begin
    if (rst) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready)
        aw_lines.push_back(m_axi_awaddr[39:6]);
      if (m_axi_wvalid && m_axi_wready)
        w_lines.push_back(m_axi_wdata);
      if (aw_lines.size() > 0 && w_lines.size() > 0) begin
        memory[aw_lines.pop_front()] = w_lines.pop_front();
        b_due.push_back(cycle + 4 + ($urandom % 12));
        axi_writes = axi_writes + 1;
      end
      m_axi_awready <= ($urandom % 4) != 0;
      m_axi_wready <= ($urandom % 4) != 0;
      if (m_axi_bvalid && m_axi_bready)
        m_axi_bvalid <= 1'b0;
      if ((!m_axi_bvalid || m_axi_bready) && b_due.size() > 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= 8'd0;
        m_axi_bresp <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [511:0] expected_data [logic [33:0]];
  logic [511:0] read_expect [0:255];
  logic         read_expect_fail [0:255];
  logic [33:0]  read_number [0:255];
  logic         read_open [0:255];
  int           open_reads = 0;
  int           responses = 0;
  int           tree_errors = 0;
  int           range_errors = 0;
  int           dropped_writes = 0;
  int           axi_errors = 0;

  always @(posedge clk) begin
    if (w_rsp_valid) begin
      responses = responses + 1;
      checks = checks + 1;
      if (!read_open[w_rsp_tag]) begin
        errors = errors + 1;
        $display("%0d: response for tag %0d that has no read", cycle, w_rsp_tag);
      end else if (w_rsp_fail !== read_expect_fail[w_rsp_tag] ||
                   (!w_rsp_fail && w_rsp_data !== read_expect[w_rsp_tag]) ||
                   (w_rsp_fail && w_rsp_data !== 512'd0)) begin
        errors = errors + 1;
        $display("%0d: tag %0d line %h fail %0d expected %0d, data %h expected %h", cycle, w_rsp_tag,
                 read_number[w_rsp_tag],
                 w_rsp_fail, read_expect_fail[w_rsp_tag], w_rsp_data[63:0],
                 read_expect[w_rsp_tag][63:0]);
      end
      read_open[w_rsp_tag] = 1'b0;
      open_reads = open_reads - 1;
    end
    if (set_tree_error)
      tree_errors = tree_errors + 1;
    if (set_range_error)
      range_errors = range_errors + 1;
    if (set_write_dropped)
      dropped_writes = dropped_writes + 1;
    if (set_axi_error)
      axi_errors = axi_errors + 1;
  end

  // Walker statistics

  always @(posedge clk) begin
    if (u_front.u_walker.state == u_front.u_walker.W_LEAF_READ)
      walks = walks + 1;
    if (u_front.u_walker.state == u_front.u_walker.E_START && u_front.u_walker.data_grant)
      evictions = evictions + 1;
    if (u_front.u_walker.state == u_front.u_walker.E_DIRECT_UPDATE)
      direct_updates = direct_updates + 1;
    if (u_front.u_walker.state == u_front.u_walker.W_FILL_VERIFY)
      node_checks = node_checks + 1;
  end

  // Response gaps
  int gap_histogram [0:15];
  int last_response = 0;
  bit gap_watch = 0;

  always @(posedge clk) begin
    if (w_rsp_valid && gap_watch) begin
      gap_histogram[(cycle - last_response > 15) ? 15 : cycle - last_response]++;
      last_response = cycle;
    end
  end

  // S5 stall reasons
  int stall_counter = 0;
  int stall_mac = 0;
  int stall_pad_queue = 0;
  int stall_ar_queue = 0;
  int s5_issues = 0;
  int s5_idle = 0;

  always @(posedge clk) begin
    if (!u_front.u_request_pipe.s5_valid)
      s5_idle = s5_idle + 1;
    else if (u_front.u_request_pipe.s5_done)
      s5_issues = s5_issues + 1;
    else if (!u_front.u_request_pipe.counter_match)
      stall_counter = stall_counter + 1;
    else if (!u_front.u_request_pipe.s5_write && !u_front.u_request_pipe.mac_match)
      stall_mac = stall_mac + 1;
    else if (!pq_alloc_ok)
      stall_pad_queue = stall_pad_queue + 1;
    else if (!ar_queue_ok)
      stall_ar_queue = stall_ar_queue + 1;
  end

  task automatic show_stalls(input string what);
    $display("%s: S5 issues %0d idle %0d, waits counter %0d MAC %0d pad queue %0d AR queue %0d",
             what, s5_issues, s5_idle, stall_counter, stall_mac, stall_pad_queue, stall_ar_queue);
    s5_issues = 0;
    s5_idle = 0;
    stall_counter = 0;
    stall_mac = 0;
    stall_pad_queue = 0;
    stall_ar_queue = 0;
  endtask

  // Trace
  bit trace = 0;
  bit owt_trace = 0;
  initial trace = $test$plusargs("trace");
  initial owt_trace = $test$plusargs("owt_trace");

  always @(posedge clk) begin
    if (owt_trace) begin
      if (u_front.owt_alloc)
        $display("%0d: owt alloc %0d line %h", cycle, u_front.owt_tail_index, u_front.s4_line);
      if (pq_alloc)
        $display("%0d: pq alloc %0d write %0d owt %0d", cycle, pq_alloc_index, cph_in_aux[77], cph_in_aux[5:0]);
      if (mac_valid)
        $display("%0d: mac owt %0d", cycle, mac_owt_index);
      if (bdone_valid)
        $display("%0d: bdone owt %0d", cycle, bdone_owt_index);
      if (u_front.merge_assign)
        $display("%0d: merge assign owt %0d entry %0d", cycle, u_front.merge_assign_index, u_front.merge_assign_entry);
      if (u_front.merge_done)
        $display("%0d: merge done entry %0d", cycle, u_front.merge_done_entry);
    end
  end

  always @(posedge clk) begin
    if (trace) begin
      if (w_req_valid && w_req_ready)
        $display("%0d: accept write %0d line %h tag %0d", cycle, w_req_write, w_req_addr[39:6], w_req_tag);
      if (rq_push)
        $display("%0d: rq_push tag %0d fail %0d", cycle, rq_tag, rq_fail);
      if (w_rsp_valid)
        $display("%0d: rsp tag %0d fail %0d", cycle, w_rsp_tag, w_rsp_fail);
      if (u_front.u_walker.state != u_front.u_walker.W_IDLE || u_front.u_order_table.head_valid)
        $display("%0d: walker state %0d", cycle, u_front.u_walker.state);
      if (u_front.u_request_pipe.s4_valid)
        $display("%0d: s4 number %h pass %0d match %0d hit %0d/%0d", cycle,
                 u_front.u_request_pipe.s4_number, u_front.u_request_pipe.s4_pass,
                 u_front.u_request_pipe.order_match, u_front.u_request_pipe.s4_leaf_hit,
                 u_front.u_request_pipe.s4_mac_hit);
      if (u_front.u_request_pipe.s5_valid)
        $display("%0d: s5 number %h done %0d", cycle, u_front.u_request_pipe.s5_number,
                 u_front.u_request_pipe.s5_done);
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  int next_tag = 0;
  bit at_negedge = 1'b0;

  task automatic send(input logic write, input logic [33:0] number, input logic [511:0] data,
                      input logic expect_fail);
    logic [7:0] tag;
    tag = 8'd0;
    if (!write) begin
      while (read_open[next_tag[7:0]])
        next_tag = (next_tag + 1) % 256;
      tag = next_tag[7:0];
      next_tag = (next_tag + 1) % 256;
    end
    if (!at_negedge)
      @(negedge clk);
    w_req_valid = 1'b1;
    w_req_write = write;
    w_req_addr = {REGION_BASE + number, 6'd0};
    w_req_tag = tag;
    w_req_data = data;
    while (!w_req_ready)
      @(negedge clk);
    @(posedge clk);
    if (write) begin
      if (number < region_lines && !expect_fail)
        expected_data[number] = data;
    end else begin
      read_open[tag] = 1'b1;
      open_reads = open_reads + 1;
      read_expect_fail[tag] = expect_fail;
      read_number[tag] = number;
      if (expected_data.exists(number))
        read_expect[tag] = expected_data[number];
      else
        read_expect[tag] = 512'd0;
    end
    @(negedge clk);
    w_req_valid = 1'b0;
    at_negedge = 1'b1;
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[word*32 +: 32] = $urandom;
    return value;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    at_negedge = 1'b0;
    while (!(front_idle && back_idle && open_reads == 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    checks = checks + 1;
    if (waited >= limit) begin
      errors = errors + 1;
      $display("%0d: not drained, %0d reads open, front %0d back %0d", cycle, open_reads,
               front_idle, back_idle);
      for (int index = 0; index < 256; index++)
        if (read_open[index])
          $display("  open tag %0d", index);
    end
  endtask

  task automatic check_zero(input string what, input int value);
    checks = checks + 1;
    if (value != 0) begin
      errors = errors + 1;
      $display("%0d: %s = %0d", cycle, what, value);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================


  initial begin
    seed_state = SEED;
    void'($urandom(SEED));
    for (int index = 0; index < 256; index++)
      read_open[index] = 1'b0;
    for (int word = 0; word < 16; word++)
      cfg_hpow[word*32 +: 32] = $urandom;
    region_lines = 34'd256 << (3 * DEPTH);

    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    @(posedge clk);
    while (sweep_busy)
      @(posedge clk);
    enabled <= 1'b1;

    // Never-written lines read as zeros
    for (int index = 0; index < 8; index++)
      send(1'b0, 34'd8 * index + index, 512'd0, 1'b0);
    wait_drained(2000);

    // Write then read, siblings, then rewrite
    for (int index = 0; index < 16; index++)
      send(1'b1, index, random_line(), 1'b0);
    for (int index = 0; index < 16; index++)
      send(1'b0, index, 512'd0, 1'b0);
    for (int index = 0; index < 16; index++) begin
      send(1'b1, index, random_line(), 1'b0);
      send(1'b0, index, 512'd0, 1'b0);
    end
    wait_drained(4000);

    // Out of range
    send(1'b0, region_lines, 512'd0, 1'b1);
    send(1'b1, region_lines + 5, random_line(), 1'b0);
    wait_drained(2000);
    checks = checks + 1;
    if (range_errors != 1) begin
      errors = errors + 1;
      $display("range errors %0d, expected 1", range_errors);
    end

    // Back-to-back sibling writes behind one leaf miss, then two groups mixed
    for (int index = 0; index < 8; index++)
      send(1'b1, (region_lines >> 1) + index, random_line(), 1'b0);
    for (int index = 0; index < 16; index++)
      send(1'b1, (region_lines >> 1) + 34'h40 + (index % 2) * 8 + index / 2, random_line(), 1'b0);
    for (int index = 0; index < 8; index++)
      send(1'b0, (region_lines >> 1) + index, 512'd0, 1'b0);
    for (int index = 0; index < 16; index++)
      send(1'b0, (region_lines >> 1) + 34'h40 + index, 512'd0, 1'b0);
    wait_drained(20000);

    // Throughput of hits: sequential writes, then reads
    for (int index = 0; index < 128; index++)
      send(1'b1, 34'h100 + index, random_line(), 1'b0);
    wait_drained(20000);
    start_cycle = cycle;
    for (int index = 0; index < 512; index++)
      send(1'b1, 34'h100 + (index % 128), random_line(), 1'b0);
    $display("512 write hits accepted in %0d cycles", cycle - start_cycle);
    wait_drained(20000);
    $display("512 write hits drained in %0d cycles", cycle - start_cycle);
    show_stalls("write hits");
    start_cycle = cycle;
    gap_watch = 1;
    last_response = cycle;
    for (int index = 0; index < 16; index++)
      gap_histogram[index] = 0;
    for (int index = 0; index < 512; index++)
      send(1'b0, 34'h100 + (index % 128), 512'd0, 1'b0);
    $display("512 read hits accepted in %0d cycles", cycle - start_cycle);
    wait_drained(20000);
    $display("512 read hits drained in %0d cycles", cycle - start_cycle);
    show_stalls("read hits");
    gap_watch = 0;
    $display("read hit responses: %0d of 511 gaps are two cycles", gap_histogram[2]);

    // Throughput of hits spread over 32 groups
    start_cycle = cycle;
    for (int index = 0; index < 512; index++)
      send(1'b1, 34'h100 + (index % 32) * 8 + (index / 32) % 8, random_line(), 1'b0);
    $display("512 spread write hits accepted in %0d cycles", cycle - start_cycle);
    wait_drained(20000);
    start_cycle = cycle;
    for (int index = 0; index < 512; index++)
      send(1'b0, 34'h100 + (index % 32) * 8 + (index / 32) % 8, 512'd0, 1'b0);
    $display("512 spread read hits accepted in %0d cycles", cycle - start_cycle);
    wait_drained(20000);

    // Random traffic over many groups, to force evictions
    writes_sent = 0;
    reads_sent = 0;
    for (int index = 0; index < RANDOM_REQUESTS; index++) begin
      number = (($urandom % GROUP_SPAN) * 34'd8 * (1 + ($urandom % 3) * 37) + ($urandom % 8)) %
               region_lines;
      if (($urandom % 2) == 0) begin
        send(1'b1, number, random_line(), 1'b0);
        writes_sent = writes_sent + 1;
      end else begin
        send(1'b0, number, 512'd0, 1'b0);
        reads_sent = reads_sent + 1;
      end
      if (($urandom % 8) == 0) begin
        repeat ($urandom % 6) @(posedge clk);
        at_negedge = 1'b0;
      end
    end
    wait_drained(200000);

    // Read back every line written
    foreach (expected_data[line])
      send(1'b0, line, 512'd0, 1'b0);
    wait_drained(200000);

    check_zero("tree errors", tree_errors);
    check_zero("dropped writes", dropped_writes);
    check_zero("axi errors", axi_errors);

    // Tampered data line fails
    number = 34'd3;
    memory[REGION_BASE + number] = memory[REGION_BASE + number] ^ 512'd1;
    send(1'b0, number, 512'd0, 1'b1);
    wait_drained(4000);

    // Tampered leaf node: reads of its group fail, writes are dropped
    group = 34'd77;
    if (DEPTH >= 2) begin
      send(1'b1, group * 8 + 2, random_line(), 1'b0);
      for (int index = 1; index <= 6; index++)
        send(1'b1, (group + 128 * index) * 8, random_line(), 1'b0);
      wait_drained(20000);
      leaf_line = META_BASE + (34'd1 << 26) + group;
      if (!memory.exists(leaf_line)) begin
        checks = checks + 1;
        errors = errors + 1;
        $display("leaf node of group %0d was never written back", group);
      end else begin
        tree_errors = 0;
        dropped_writes = 0;
        saved_line = memory[leaf_line];
        memory[leaf_line] = saved_line ^ (512'd1 << 100);
        send(1'b0, group * 8 + 2, 512'd0, 1'b1);
        wait_drained(20000);
        send(1'b1, group * 8 + 3, random_line(), 1'b1);
        wait_drained(20000);
        checks = checks + 1;
        if (dropped_writes != 1 || tree_errors != 1) begin
          errors = errors + 1;
          $display("tampered leaf: %0d dropped writes, %0d tree errors", dropped_writes, tree_errors);
        end
        memory[leaf_line] = saved_line;
        send(1'b0, group * 8 + 2, 512'd0, 1'b0);
        send(1'b0, group * 8 + 3, 512'd0, 1'b0);
        wait_drained(20000);

        // Memory error on the node fetch fails the read
        for (int index = 1; index <= 6; index++)
          send(1'b1, (group + 128 * index) * 8 + 1, random_line(), 1'b0);
        wait_drained(20000);
        error_lines[leaf_line] = 1'b1;
        send(1'b0, group * 8 + 2, 512'd0, 1'b1);
        wait_drained(20000);
        error_lines.delete();
        send(1'b0, group * 8 + 2, 512'd0, 1'b0);
        wait_drained(20000);
      end
    end

    // A new session reads every line as never written
    enabled <= 1'b0;
    wait_drained(1000);
    expected_data.delete();
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    @(posedge clk);
    while (sweep_busy)
      @(posedge clk);
    enabled <= 1'b1;
    send(1'b0, 34'd3, 512'd0, 1'b0);
    send(1'b0, group * 8 + 2, 512'd0, 1'b0);
    send(1'b1, 34'd4, random_line(), 1'b0);
    send(1'b0, 34'd4, 512'd0, 1'b0);
    wait_drained(20000);

    $display("%0d cycles, %0d AXI reads, %0d AXI writes, %0d responses", cycle, axi_reads,
             axi_writes, responses);
    $display("%0d walks, %0d dirty evictions, %0d direct updates, %0d node checks", walks,
             evictions, direct_updates, node_checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "front_tb failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * 3000000);
    $display("watchdog at cycle %0d", cycle);
    $display("walker state %0d, walk head %0d, s2 %0d s3 %0d s4 %0d s5 %0d, s4 number %h",
             u_front.u_walker.state, u_front.u_order_table.head_valid,
             u_front.u_request_pipe.s2_valid, u_front.u_request_pipe.s3_valid,
             u_front.u_request_pipe.s4_valid, u_front.u_request_pipe.s5_valid,
             u_front.u_request_pipe.s4_number);
    $display("s4 match %0d owt stall %0d hit %0d/%0d, target set %h pins %b tags %h",
             u_front.u_request_pipe.order_match, u_front.u_request_pipe.s4_owt_stall,
             u_front.u_request_pipe.s4_leaf_hit, u_front.u_request_pipe.s4_mac_hit,
             u_front.u_walker.target_set, u_front.u_walker.pins_held,
             u_front.u_walker.target_tags);
    $display("s4 write %0d owt tail free %0d tail %0d valid %h b %h mac %h merge %h, walker hold %0d",
             u_front.u_request_pipe.s4_write, u_front.u_write_table.tail_free,
             u_front.u_write_table.tail, u_front.u_write_table.entry_valid,
             u_front.u_write_table.entry_b_done, u_front.u_write_table.entry_mac_done,
             u_front.u_write_table.entry_in_merge, u_front.hold_pipe);
    $display("merge valid %b fifo %0d store %0d %0d", u_front.u_merge_buffer.entry_valid,
             u_front.u_merge_buffer.fifo_valid, u_front.u_merge_buffer.store_head,
             u_front.u_merge_buffer.store_tail);
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1, "front_tb timed out");
  end

endmodule
