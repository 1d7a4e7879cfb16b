// ============================================================================
// mie_axi_master.v
// AXI4 master channels, read delay and line order
// ============================================================================

module mie_axi_master (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [5:0]   cfg_lmin,

    // Data reads from S5
    input  wire         rd_issue,
    input  wire [33:0]  rd_issue_line,
    input  wire [6:0]   rd_issue_index,
    input  wire [5:0]   rd_issue_bucket,
    output wire         ar_queue_ok,
    output wire         ar_sent,
    output wire [6:0]   ar_sent_index,

    // Outstanding reads by line hash
    input  wire         bucket_release,
    input  wire [5:0]   bucket_release_index,
    output wire [63:0]  bucket_busy,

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
    input  wire [5:0]   data_push_wb_index,
    input  wire [5:0]   data_push_owt_index,
    output wire         write_room,

    // Walker writes
    input  wire         wk_aw_valid,
    input  wire [33:0]  wk_aw_line,
    input  wire [511:0] wk_w_data,
    output wire         wk_aw_ready,

    // Write completion
    output wire         wb_free_valid,
    output wire [5:0]   wb_free_index,
    output wire         bdone_valid,
    output wire [5:0]   bdone_owt_index,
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

  integer i;

  // ==========================================================================
  // Read buckets
  // ==========================================================================

  reg [7:0]  bucket_count_q [0:63];
  reg [63:0] bucket_busy_q;
  reg        count_issue_q;
  reg [5:0]  count_issue_index_q;
  reg        count_release_q;
  reg [5:0]  count_release_index_q;

  // Both changes take effect a cycle late to keep the counters off the R
  // check path. Only writes older than the read can be given a slot in
  // that window, and a read of their line waits for them at S4.
  always @(posedge clk) begin
    if (rst) begin
      count_issue_q <= 1'b0;
      count_release_q <= 1'b0;
    end else begin
      count_issue_q <= rd_issue;
      count_release_q <= bucket_release;
    end
  end

  always @(posedge clk) begin
    count_issue_index_q <= rd_issue_bucket;
    count_release_index_q <= bucket_release_index;
  end

  // The busy flags are registered beside the counts
  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 64; i = i + 1) begin
        bucket_count_q[i] <= 8'd0;
      end
      bucket_busy_q <= 64'd0;
    end else begin
      for (i = 0; i < 64; i = i + 1) begin
        if (count_issue_q & (count_issue_index_q == i[5:0]) &
            ~(count_release_q & (count_release_index_q == i[5:0]))) begin
          bucket_count_q[i] <= bucket_count_q[i] + 8'd1;
          bucket_busy_q[i] <= 1'b1;
        end else if (count_release_q & (count_release_index_q == i[5:0]) &
                     ~(count_issue_q & (count_issue_index_q == i[5:0]))) begin
          bucket_count_q[i] <= bucket_count_q[i] - 8'd1;
          bucket_busy_q[i] <= (bucket_count_q[i] != 8'd1);
        end
      end
    end
  end

  assign bucket_busy = bucket_busy_q;

  // ==========================================================================
  // AR delay queue
  // ==========================================================================

  // A read's AR reaches the port 49 - L_min cycles after rd_issue at the
  // earliest. The skid adds one cycle, so the next read leaves for the skid
  // once it is 48 - L_min cycles old.
  reg  [7:0]  cycle_q;
  wire [48:0] delay_head;
  wire        delay_empty;
  wire        delay_full;
  wire        ar_room;

  always @(posedge clk) begin
    if (rst) begin
      cycle_q <= 8'd0;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  // Next read, taken from the queue into a register so that its age is
  // compared without the queue's read mux in front
  reg        next_valid_q;
  reg [7:0]  next_stamp_q;
  reg [6:0]  next_index_q;
  reg [33:0] next_line_q;

  wire [7:0] next_age = cycle_q - next_stamp_q;
  wire [7:0] delay_needed = (cfg_lmin >= 6'd48) ? 8'd0 : (8'd48 - {2'b00, cfg_lmin});
  wire       next_ripe = next_valid_q & (next_age >= delay_needed);
  wire       walker_ar_push = wk_ar_valid & ar_room;
  wire       data_ar_push = next_ripe & ar_room & ~wk_ar_valid;
  wire       next_load = ~delay_empty & (~next_valid_q | data_ar_push);

  mie_back_fifo #(
      .WIDTH     (49),
      .DEPTH_BITS(6)
  ) u_delay_queue (
      .clk      (clk),
      .rst      (rst),
      .push     (rd_issue),
      .push_data({cycle_q, rd_issue_index, rd_issue_line}),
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

  always @(posedge clk) begin
    if (next_load) begin
      next_stamp_q <= delay_head[48:41];
      next_index_q <= delay_head[40:34];
      next_line_q <= delay_head[33:0];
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
      .WIDTH(42),
      .GATED(0)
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
  wire [552:0] write_out;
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
      .WIDTH(553),
      .GATED(1)
  ) u_write_skid (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (write_push),
      .push_data(data_push ? {1'b1, data_push_wb_index, data_push_line, data_push_data} :
                             {7'd0, wk_aw_line, wk_w_data}),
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
  reg [5:0] wb_free_index_q;

  always @(posedge clk) begin
    if (rst) begin
      wb_free_q <= 1'b0;
    end else begin
      wb_free_q <= w_taken & write_out[552];
    end
  end

  always @(posedge clk) begin
    wb_free_index_q <= write_out[551:546];
  end

  assign wb_free_valid = wb_free_q;
  assign wb_free_index = wb_free_index_q;

  // ==========================================================================
  // B channel in AW order
  // ==========================================================================

  // Order entry: walker flag and outstanding-write index
  wire [6:0] order_head;
  reg        b_valid_q;
  reg [7:0]  b_id_q;
  reg [1:0]  b_resp_q;

  mie_back_fifo #(
      .WIDTH     (7),
      .DEPTH_BITS(6)
  ) u_write_order (
      .clk      (clk),
      .rst      (rst),
      .push     (write_push),
      .push_data({~data_push, data_push_owt_index}),
      .pop      (b_valid_q),
      .head_data(order_head),
      .empty    (order_empty),
      .full     (order_full)
  );

  always @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid & m_axi_bready;
    end
  end

  always @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_resp_q <= m_axi_bresp;
  end

  wire b_known = b_valid_q & ~order_empty;

  assign m_axi_bready = ~rst;
  assign bdone_valid = b_known & ~order_head[6];
  assign bdone_owt_index = order_head[5:0];
  assign wk_b_valid = b_known & order_head[6];
  assign wk_b_err = (b_resp_q != 2'b00);

  assign error = b_valid_q & (order_empty | (b_resp_q != 2'b00) | (b_id_q != 8'd0));

  assign idle = delay_empty & ~next_valid_q & ~ar_valid & ~walker_read_out_q & ~write_valid &
                order_empty & ~b_valid_q & ~wb_free_q;

endmodule
