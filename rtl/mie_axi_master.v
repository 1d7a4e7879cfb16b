// ============================================================================
// mie_axi_master.v
// AXI4 master channels, read delay and line order
// ============================================================================

module mie_axi_master #(
    parameter WB_BITS  = 6,
    parameter OWT_BITS = 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [5:0]   cfg_lmin,

    // Data reads from S5
    input  wire         rd_issue,
    input  wire [33:0]  rd_issue_line,
    input  wire [6:0]   rd_issue_index,
    output wire         ar_queue_ok,
    output wire         ar_sent,
    output wire [6:0]   ar_sent_index,

    // Walker reads
    input  wire         wk_ar_valid,
    input  wire [33:0]  wk_ar_line,
    output wire         wk_ar_ready,
    output wire         walker_read_out,
    input  wire         walker_read_done,

    // Data writes from the slot arbiter
    input  wire         data_push,
    input  wire [33:0]  data_push_line,
    input  wire [511:0] data_push_data,
    input  wire [WB_BITS-1:0] data_push_wb_index,
    input  wire [OWT_BITS-1:0] data_push_owt_index,
    output wire         write_room,

    // Walker writes
    input  wire         wk_aw_valid,
    input  wire [33:0]  wk_aw_line,
    input  wire [511:0] wk_w_data,
    output wire         wk_aw_ready,

    // Write completion
    output wire         wb_free_valid,
    output wire [WB_BITS-1:0] wb_free_index,
    output wire         bdone_valid,
    output wire [OWT_BITS-1:0] bdone_owt_index,
    output wire         wk_b_valid,
    output wire         wk_b_err,
    output wire         error,

    // AXI
    output wire [39:0]  m_axi_awaddr,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [511:0] m_axi_wdata,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [7:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    output wire [7:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,

    output wire         idle
);

  localparam [7:0] WALKER_ID = 8'h80;

  // ==========================================================================
  // AR delay queue
  // ==========================================================================

  // A read's AR reaches the port 49 - L_min cycles after rd_issue at the
  // earliest. The skid adds one cycle, so the next read leaves for the skid
  // once it is 48 - L_min cycles old.
  wire [40:0] delay_head;
  wire        delay_empty;
  wire        delay_full;
  wire        ar_room;

  // Next read, taken from the queue into a register
  reg        next_valid_q;
  reg [6:0]  next_index_q;
  reg [33:0] next_line_q;

  wire [5:0] delay_needed = (cfg_lmin >= 6'd48) ? 6'd0 : (6'd48 - cfg_lmin);
  wire       delay_push = rd_issue & ~delay_full;
  wire       ripe_now;
  reg  [6:0] ripe_count_q;

  wire       next_ripe = next_valid_q & ((ripe_count_q != 7'd0) | ripe_now);
  wire       walker_ar_push = wk_ar_valid & ar_room;
  wire       data_ar_push = next_ripe & ar_room & ~wk_ar_valid;
  wire       next_load = ~delay_empty & (~next_valid_q | data_ar_push);

  mie_back_fifo #(
      .WIDTH     (41),
      .DEPTH_BITS(6)
  ) u_delay_queue (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (rd_issue),
      .push_data({rd_issue_index, rd_issue_line}),
      .pop      (next_load),
      .head_data(delay_head),
      .empty    (delay_empty),
      .full     (delay_full)
  );

  always @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= next_load | (next_valid_q & ~data_ar_push);
    end
  end

  wire next_clk;

  mie_clock_gate u_next_gate (
      .clk        (clk),
      .enable     (next_load),
      .test_enable(scan_en),
      .gated_clk  (next_clk)
  );

  always @(posedge next_clk) begin
    next_index_q <= delay_head[40:34];
    next_line_q <= delay_head[33:0];
  end

  // Ripe reads, in place of a cycle stamp per entry. A read enters the wait
  // line at its delay and is ripe when it reaches the end, and reads leave
  // in order, so the head is ripe while any read is ripe and unsent. L_min
  // changes only at a load, when the queue is empty.
  reg  [47:0] wait_line_q;
  wire [47:0] wait_line_next;

  genvar g;

  generate
    for (g = 0; g < 48; g = g + 1) begin : wait_slot
      localparam [5:0] DELAY = g + 1;

      wire enter = delay_push & (delay_needed == DELAY);

      if (g == 47) begin : last
        assign wait_line_next[g] = enter;
      end else begin : inner
        assign wait_line_next[g] = enter | wait_line_q[g + 1];
      end
    end
  endgenerate

  assign ripe_now = wait_line_q[0];

  wire ripe_in = ripe_now | (delay_push & (delay_needed == 6'd0));

  always @(posedge clk) begin
    if (rst) begin
      wait_line_q <= 48'd0;
      ripe_count_q <= 7'd0;
    end else begin
      wait_line_q <= wait_line_next;
      ripe_count_q <= ripe_count_q + {6'd0, ripe_in} - {6'd0, data_ar_push};
    end
  end

  assign ar_queue_ok = ~delay_full;
  assign ar_sent = data_ar_push;
  assign ar_sent_index = next_index_q;
  assign wk_ar_ready = ar_room;

  // ==========================================================================
  // AR channel, walker first
  // ==========================================================================

  wire [41:0] ar_out;
  wire        unused_ar_new;
  wire        ar_valid;
  reg         walker_read_out_q;

  mie_axi_skid #(
      .WIDTH(42)
  ) u_ar_skid (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (walker_ar_push | data_ar_push),
      .push_data(walker_ar_push ? {WALKER_ID, wk_ar_line} : {1'b0, next_index_q, next_line_q}),
      .room     (ar_room),
      .out_valid(ar_valid),
      .out_data (ar_out),
      .out_ready(m_axi_arready),
      .out_new  (unused_ar_new)
  );

  always @(posedge clk) begin
    if (rst) begin
      walker_read_out_q <= 1'b0;
    end else if (walker_ar_push) begin
      walker_read_out_q <= 1'b1;
    end else if (walker_read_done) begin
      walker_read_out_q <= 1'b0;
    end
  end

  assign walker_read_out = walker_read_out_q;
  assign m_axi_arid = ar_out[41:34];
  assign m_axi_araddr = {ar_out[33:0], 6'd0};
  assign m_axi_arvalid = ar_valid & ~rst;

  // ==========================================================================
  // AW and W channels, walker first
  // ==========================================================================

  // AW and W of one write share an entry, so they reach the ports in the
  // same cycle. The entry leaves when both have been taken.
  wire         write_valid;
  wire         write_new;
  wire [546+WB_BITS:0] write_out;
  wire         order_empty;
  wire         order_full;
  wire         write_skid_room;
  reg          aw_pending_q;
  reg          w_pending_q;

  assign write_room = write_skid_room & ~order_full;
  assign wk_aw_ready = write_room & ~data_push;

  wire walker_write_push = wk_aw_valid & wk_aw_ready;
  wire write_push = data_push | walker_write_push;
  wire aw_taken = aw_pending_q & m_axi_awready;
  wire w_taken = w_pending_q & m_axi_wready;
  wire write_done = (~aw_pending_q | m_axi_awready) & (~w_pending_q | m_axi_wready);

  mie_axi_skid #(
      .WIDTH(547 + WB_BITS)
  ) u_write_skid (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (write_push),
      .push_data(data_push ? {1'b1, data_push_wb_index, data_push_line, data_push_data} :
                             {{(WB_BITS+1){1'b0}}, wk_aw_line, wk_w_data}),
      .room     (write_skid_room),
      .out_valid(write_valid),
      .out_data (write_out),
      .out_ready(write_done),
      .out_new  (write_new)
  );

  always @(posedge clk) begin
    if (rst) begin
      aw_pending_q <= 1'b0;
      w_pending_q <= 1'b0;
    end else begin
      aw_pending_q <= write_new | (aw_pending_q & ~aw_taken);
      w_pending_q <= write_new | (w_pending_q & ~w_taken);
    end
  end

  assign m_axi_awaddr = {write_out[545:512], 6'd0};
  assign m_axi_awvalid = aw_pending_q & ~rst;
  assign m_axi_wdata = write_out[511:0];
  assign m_axi_wvalid = w_pending_q & ~rst;

  // Write-buffer entry freed once its W has gone
  reg       wb_free_q;
  reg [WB_BITS-1:0] wb_free_index_q;

  always @(posedge clk) begin
    if (rst) begin
      wb_free_q <= 1'b0;
    end else begin
      wb_free_q <= w_taken & write_out[546+WB_BITS];
    end
  end

  always @(posedge clk) begin
    wb_free_index_q <= write_out[546 +: WB_BITS];
  end

  assign wb_free_valid = wb_free_q;
  assign wb_free_index = wb_free_index_q;

  // ==========================================================================
  // B channel in AW order
  // ==========================================================================

  // The order holds only a walker flag per write. Data writes take
  // outstanding-write entries in pipe order, the order of their AWs, so
  // their Bs answer the entries in turn. The count restarts from the index
  // of a write sent with none in flight, because a load restarts the table.
  // The writes in flight are counted down a cycle after the B, which only
  // delays a restart that is needed across a load alone.
  wire       order_walker;
  reg        b_valid_q;
  reg [7:0]  b_id_q;
  reg [1:0]  b_resp_q;
  reg [OWT_BITS-1:0] b_owt_index_q;
  reg [6:0]  data_writes_q;
  reg        bdone_q;

  mie_back_fifo #(
      .WIDTH     (1),
      .DEPTH_BITS(6)
  ) u_write_order (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (write_push),
      .push_data(~data_push),
      .pop      (b_valid_q),
      .head_data(order_walker),
      .empty    (order_empty),
      .full     (order_full)
  );

  always @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      b_owt_index_q <= {OWT_BITS{1'b0}};
      data_writes_q <= 7'd0;
      bdone_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid & m_axi_bready;
      if (data_push & (data_writes_q == 7'd0)) begin
        b_owt_index_q <= data_push_owt_index;
      end else if (bdone_valid) begin
        b_owt_index_q <= b_owt_index_q + 1'b1;
      end
      bdone_q <= bdone_valid;
      data_writes_q <= data_writes_q + {6'd0, data_push} - {6'd0, bdone_q};
    end
  end

  always @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_resp_q <= m_axi_bresp;
  end

  wire b_known = b_valid_q & ~order_empty;

  assign m_axi_bready = ~rst;
  assign bdone_valid = b_known & ~order_walker;
  assign bdone_owt_index = b_owt_index_q;
  assign wk_b_valid = b_known & order_walker;
  assign wk_b_err = (b_resp_q != 2'b00);

  assign error = b_valid_q & (order_empty | (b_resp_q != 2'b00) | (b_id_q != 8'd0));

  assign idle = delay_empty & ~next_valid_q & ~ar_valid & ~walker_read_out_q & ~write_valid &
                order_empty & ~b_valid_q & ~wb_free_q;

endmodule
