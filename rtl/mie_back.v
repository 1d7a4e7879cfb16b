// ============================================================================
// mie_back.v
// Back end: pad queue, hash slots, read path, AXI
// ============================================================================

module mie_back #(
    parameter MAC_LANES = 4,
    parameter WB_DEPTH  = 64,
    parameter OWT_BITS  = 6,
    parameter WB_BITS   = $clog2(WB_DEPTH),
    parameter AUX_W     = 73 + OWT_BITS,
    parameter TAG_W     = 58 + OWT_BITS
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [5:0]   cfg_lmin,
    input  wire         sweep_busy,

    // Write buffer
    input  wire         wb_wr_en,
    input  wire [WB_BITS-1:0] wb_wr_index,
    input  wire [511:0] wb_wr_data,
    output wire         wb_free_valid,
    output wire [WB_BITS-1:0] wb_free_index,

    // Cipher exit
    input  wire         cph_out_valid,
    input  wire [55:0]  cph_out_pad,
    input  wire [AUX_W-1:0] cph_out_aux,

    // Pad-queue allocation and read issue
    output wire         pq_alloc_ok,
    output wire [6:0]   pq_alloc_index,
    input  wire         pq_alloc,
    input  wire         rd_issue,
    input  wire [33:0]  rd_issue_line,
    input  wire [6:0]   rd_issue_index,
    output wire         ar_queue_ok,

    // Outstanding-write table lookup
    output wire [OWT_BITS-1:0] owt_lookup_index,
    input  wire [33:0]  owt_lookup_line,
    input  wire [WB_BITS-1:0] owt_lookup_wb_index,

    // Data write results
    output wire         mac_valid,
    output wire [OWT_BITS-1:0] mac_owt_index,
    output wire [55:0]  mac_value,
    output wire         bdone_valid,
    output wire [OWT_BITS-1:0] bdone_owt_index,

    // Answers without data
    input  wire         rq_push,
    input  wire [7:0]   rq_tag,
    input  wire         rq_fail,
    output wire         rq_ok,

    // Walker memory access
    input  wire         wk_ar_valid,
    input  wire [33:0]  wk_ar_line,
    output wire         wk_ar_ready,
    output wire         wk_r_valid,
    output wire [511:0] wk_r_data,
    output wire         wk_r_err,
    input  wire         wk_aw_valid,
    input  wire [33:0]  wk_aw_line,
    input  wire [511:0] wk_w_data,
    output wire         wk_aw_ready,
    output wire         wk_b_valid,
    output wire         wk_b_err,

    // Walker hash
    input  wire         wk_hash_valid,
    input  wire [511:0] wk_hash_line,
    output wire         wk_hash_ready,
    output wire         wk_hash_done,
    output wire [63:0]  wk_hash_value,

    // Status
    output wire         set_axi_error,
    output wire         back_idle,

    // Hash lanes
    output wire         hash_in_valid,
    output wire [511:0] hash_in_line,
    output wire [TAG_W-1:0] hash_in_tag,
    input  wire         hash_out_valid,
    input  wire [63:0]  hash_out_hash,
    input  wire [TAG_W-1:0] hash_out_tag,

    // West response
    output wire         w_rsp_valid,
    output wire [7:0]   w_rsp_tag,
    output wire [511:0] w_rsp_data,
    output wire         w_rsp_fail,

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
    input  wire [7:0]   m_axi_rid,
    input  wire [511:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready
);

  // Bucket of a line: its address bits 11:0. Lines less than 4096 apart never
  // share one, so a sequential mix of reads and writes never waits falsely.
  wire [11:0] rd_issue_bucket = rd_issue_line[11:0];

  // Pad queue
  wire        ar_sent;
  wire [6:0]  ar_sent_index;
  wire        check_valid;
  wire [6:0]  check_index;
  wire        check_ok;
  wire        check_stray;
  wire        bucket_busy;
  wire [63:0] pad_read_data;
  wire        write_take;
  wire        write_fire;
  wire        late_room;
  wire        late_push;
  wire [7:0]  late_tag;
  wire        late_pending;
  wire        pad_queue_idle;

  // Slot arbiter
  wire         rready;
  wire         read_claim;
  wire [511:0] read_line;
  wire [TAG_W-1:0] read_tag;
  wire         wb_rd_en;
  wire [WB_BITS-1:0] wb_rd_index;
  wire [511:0] wb_rd_data;
  wire [11:0]  write_bucket;
  wire         write_room;
  wire         data_push;
  wire [33:0]  data_push_line;
  wire [511:0] data_push_data;
  wire [WB_BITS-1:0] data_push_wb_index;
  wire [OWT_BITS-1:0] data_push_owt_index;
  wire         arbiter_idle;

  // Read path and AXI
  wire       walker_read_out;
  wire       stray_error;
  wire       read_idle;
  wire       axi_error;
  wire       axi_idle;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  mie_line_buffer #(.DEPTH(WB_DEPTH)) u_write_buffer (
      .clk     (clk),
      .rst     (rst),
      .wr_en   (wb_wr_en),
      .wr_index(wb_wr_index),
      .wr_data (wb_wr_data),
      .rd_en   (wb_rd_en),
      .rd_index(wb_rd_index),
      .rd_data (wb_rd_data)
  );

  // ==========================================================================
  // Pad queue
  // ==========================================================================

  mie_pad_queue #(.OWT_BITS(OWT_BITS)) u_pad_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .alloc_ok       (pq_alloc_ok),
      .alloc_index    (pq_alloc_index),
      .alloc          (pq_alloc),
      .rd_issue       (rd_issue),
      .rd_issue_index (rd_issue_index),
      .rd_issue_bucket(rd_issue_bucket),
      .pad_valid      (cph_out_valid),
      .pad            (cph_out_pad),
      .pad_aux        (cph_out_aux),
      .ar_sent        (ar_sent),
      .ar_sent_index  (ar_sent_index),
      .check_valid    (check_valid),
      .check_index    (check_index),
      .check_ok       (check_ok),
      .check_stray    (check_stray),
      .write_bucket   (write_bucket),
      .bucket_busy    (bucket_busy),
      .read_data      (pad_read_data),
      .write_take     (write_take),
      .write_fire     (write_fire),
      .late_room      (late_room),
      .late_push      (late_push),
      .late_tag       (late_tag),
      .late_pending   (late_pending),
      .idle           (pad_queue_idle)
  );

  // ==========================================================================
  // Hash slots and write staging
  // ==========================================================================

  mie_slot_arbiter #(
      .MAC_LANES(MAC_LANES),
      .WB_BITS  (WB_BITS),
      .OWT_BITS (OWT_BITS)
  ) u_slot_arbiter (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .rready             (rready),
      .read_claim         (read_claim),
      .read_line          (read_line),
      .read_tag           (read_tag),
      .write_take         (write_take),
      .write_fire         (write_fire),
      .pad_read_data      (pad_read_data),
      .owt_lookup_index   (owt_lookup_index),
      .owt_lookup_line    (owt_lookup_line),
      .owt_lookup_wb_index(owt_lookup_wb_index),
      .wb_rd_en           (wb_rd_en),
      .wb_rd_index        (wb_rd_index),
      .wb_rd_data         (wb_rd_data),
      .write_bucket       (write_bucket),
      .bucket_busy        (bucket_busy),
      .write_room         (write_room),
      .wk_aw_valid        (wk_aw_valid),
      .data_push          (data_push),
      .data_push_line     (data_push_line),
      .data_push_data     (data_push_data),
      .data_push_wb_index (data_push_wb_index),
      .data_push_owt_index(data_push_owt_index),
      .mac_valid          (mac_valid),
      .mac_owt_index      (mac_owt_index),
      .mac_value          (mac_value),
      .wk_hash_valid      (wk_hash_valid),
      .wk_hash_line       (wk_hash_line),
      .wk_hash_ready      (wk_hash_ready),
      .wk_hash_done       (wk_hash_done),
      .wk_hash_value      (wk_hash_value),
      .hash_in_valid      (hash_in_valid),
      .hash_in_line       (hash_in_line),
      .hash_in_tag        (hash_in_tag),
      .hash_out_valid     (hash_out_valid),
      .hash_out_hash      (hash_out_hash),
      .hash_out_tag       (hash_out_tag),
      .idle               (arbiter_idle)
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  mie_read_path #(.TAG_W(TAG_W)) u_read_path (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .m_axi_rid           (m_axi_rid),
      .m_axi_rdata         (m_axi_rdata),
      .m_axi_rresp         (m_axi_rresp),
      .m_axi_rlast         (m_axi_rlast),
      .m_axi_rvalid        (m_axi_rvalid),
      .rready              (m_axi_rready),
      .read_claim          (read_claim),
      .read_line           (read_line),
      .read_tag            (read_tag),
      .hash_out_valid      (hash_out_valid),
      .hash_out_hash       (hash_out_hash),
      .hash_out_tag        (hash_out_tag),
      .check_valid         (check_valid),
      .check_index         (check_index),
      .check_ok            (check_ok),
      .check_stray         (check_stray),
      .pad_read_data       (pad_read_data),
      .walker_read_out     (walker_read_out),
      .wk_r_valid          (wk_r_valid),
      .wk_r_data           (wk_r_data),
      .wk_r_err            (wk_r_err),
      .stray_error         (stray_error),
      .rq_push             (rq_push),
      .rq_tag              (rq_tag),
      .rq_fail             (rq_fail),
      .rq_ok               (rq_ok),
      .late_push           (late_push),
      .late_tag            (late_tag),
      .late_pending        (late_pending),
      .late_room           (late_room),
      .w_rsp_valid         (w_rsp_valid),
      .w_rsp_tag           (w_rsp_tag),
      .w_rsp_data          (w_rsp_data),
      .w_rsp_fail          (w_rsp_fail),
      .idle                (read_idle)
  );

  // R follows the slot phase. R and B stay open in the sweep, so the
  // sweep state is not needed here.
  assign m_axi_rready = rready & ~rst;

  wire unused_sweep_busy = sweep_busy;

  // ==========================================================================
  // AXI master
  // ==========================================================================

  mie_axi_master #(.WB_BITS(WB_BITS), .OWT_BITS(OWT_BITS)) u_axi_master (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .cfg_lmin            (cfg_lmin),
      .rd_issue            (rd_issue),
      .rd_issue_line       (rd_issue_line),
      .rd_issue_index      (rd_issue_index),
      .ar_queue_ok         (ar_queue_ok),
      .ar_sent             (ar_sent),
      .ar_sent_index       (ar_sent_index),
      .wk_ar_valid         (wk_ar_valid),
      .wk_ar_line          (wk_ar_line),
      .wk_ar_ready         (wk_ar_ready),
      .walker_read_out     (walker_read_out),
      .walker_read_done    (wk_r_valid),
      .data_push           (data_push),
      .data_push_line      (data_push_line),
      .data_push_data      (data_push_data),
      .data_push_wb_index  (data_push_wb_index),
      .data_push_owt_index (data_push_owt_index),
      .write_room          (write_room),
      .wk_aw_valid         (wk_aw_valid),
      .wk_aw_line          (wk_aw_line),
      .wk_w_data           (wk_w_data),
      .wk_aw_ready         (wk_aw_ready),
      .wb_free_valid       (wb_free_valid),
      .wb_free_index       (wb_free_index),
      .bdone_valid         (bdone_valid),
      .bdone_owt_index     (bdone_owt_index),
      .wk_b_valid          (wk_b_valid),
      .wk_b_err            (wk_b_err),
      .error               (axi_error),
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
      .idle                (axi_idle)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  reg axi_error_q;

  always @(posedge clk) begin
    if (rst) begin
      axi_error_q <= 1'b0;
    end else begin
      axi_error_q <= stray_error | axi_error;
    end
  end

  assign set_axi_error = axi_error_q;
  assign back_idle = pad_queue_idle & arbiter_idle & read_idle & axi_idle;

endmodule
