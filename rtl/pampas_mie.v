// ============================================================================
// pampas_mie.v
// Memory integrity engine top level
// ============================================================================

module pampas_mie #(
    parameter MAC_LANES = 4
) (
    // Core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // West request channel
    input  wire         w_req_valid,
    output wire         w_req_ready,
    input  wire         w_req_write,
    input  wire [39:0]  w_req_addr,
    input  wire [7:0]   w_req_tag,
    input  wire [511:0] w_req_data,

    // West response channel
    output wire         w_rsp_valid,
    output wire [7:0]   w_rsp_tag,
    output wire [511:0] w_rsp_data,
    output wire         w_rsp_fail,

    // East AXI4 write address
    output wire [7:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_awlock,
    output wire [3:0]   m_axi_awcache,
    output wire [2:0]   m_axi_awprot,
    output wire [3:0]   m_axi_awqos,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,

    // East AXI4 write data
    output wire [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,

    // East AXI4 write response
    input  wire [7:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,

    // East AXI4 read address
    output wire [7:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arlock,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    output wire [3:0]   m_axi_arqos,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,

    // East AXI4 read data
    input  wire [7:0]   m_axi_rid,
    input  wire [511:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,

    // North register ring
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire [5:0]   ring_node_id,

    // South scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

  // Write-buffer and outstanding-write entries cover their hold times at
  // one line per cycle with eight lanes
  localparam WB_DEPTH  = (MAC_LANES == 8) ? 128 : 64;
  localparam OWT_DEPTH = (MAC_LANES == 8) ? 128 : 64;
  localparam WB_BITS   = $clog2(WB_DEPTH);
  localparam OWT_BITS  = $clog2(OWT_DEPTH);
  localparam AUX_W     = 73 + OWT_BITS;
  localparam TAG_W     = 58 + OWT_BITS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire rst;
  wire ring_rst;

  mie_reset_sync u_core_reset (
      .clk        (clk),
      .async_rst_n(rst_n),
      .rst        (rst)
  );

  mie_reset_sync u_ring_reset (
      .clk        (ring_clk),
      .async_rst_n(ring_rst_n),
      .rst        (ring_rst)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  wire         xfer_req;
  wire         xfer_kind;
  wire [15:0]  xfer_ctrl;
  wire         xfer_ack;
  wire [127:0] ring_key;
  wire [511:0] ring_hpow;
  wire [33:0]  ring_region_base;
  wire [33:0]  ring_meta_base;
  wire [2:0]   ring_depth;
  wire [5:0]   ring_lmin;
  wire         status_req;
  wire         status_ack;
  wire [15:0]  status_word;

  wire [127:0] cfg_key;
  wire [511:0] cfg_hpow;
  wire [33:0]  cfg_region_base;
  wire [33:0]  cfg_meta_base;
  wire [2:0]   cfg_depth;
  wire [5:0]   cfg_lmin;
  wire         enabled;
  wire         key_loaded;
  wire         load_start;

  wire         set_tree_error;
  wire         set_write_dropped;
  wire         set_range_error;
  wire         set_axi_error;
  wire         sweep_busy;
  wire         front_idle;
  wire         back_idle;

  mie_ring_node u_ring_node (
      .ring_clk        (ring_clk),
      .ring_rst        (ring_rst),
      .ring_in_valid   (ring_in_valid),
      .ring_in_data    (ring_in_data),
      .ring_out_valid  (ring_out_valid),
      .ring_out_data   (ring_out_data),
      .ring_node_id    (ring_node_id),
      .xfer_req        (xfer_req),
      .xfer_kind       (xfer_kind),
      .xfer_ctrl       (xfer_ctrl),
      .ring_key        (ring_key),
      .ring_hpow       (ring_hpow),
      .ring_region_base(ring_region_base),
      .ring_meta_base  (ring_meta_base),
      .ring_depth      (ring_depth),
      .ring_lmin       (ring_lmin),
      .xfer_ack        (xfer_ack),
      .status_req      (status_req),
      .status_word     (status_word),
      .status_ack      (status_ack)
  );

  mie_config u_config (
      .clk              (clk),
      .rst              (rst),
      .xfer_req         (xfer_req),
      .xfer_kind        (xfer_kind),
      .xfer_ctrl        (xfer_ctrl),
      .ring_key         (ring_key),
      .ring_hpow        (ring_hpow),
      .ring_region_base (ring_region_base),
      .ring_meta_base   (ring_meta_base),
      .ring_depth       (ring_depth),
      .ring_lmin        (ring_lmin),
      .xfer_ack         (xfer_ack),
      .status_ack       (status_ack),
      .status_req       (status_req),
      .status_word      (status_word),
      .drained          (front_idle & back_idle),
      .sweep_busy       (sweep_busy),
      .set_tree_error   (set_tree_error),
      .set_write_dropped(set_write_dropped),
      .set_range_error  (set_range_error),
      .set_axi_error    (set_axi_error),
      .cfg_key          (cfg_key),
      .cfg_hpow         (cfg_hpow),
      .cfg_region_base  (cfg_region_base),
      .cfg_meta_base    (cfg_meta_base),
      .cfg_depth        (cfg_depth),
      .cfg_lmin         (cfg_lmin),
      .enabled          (enabled),
      .key_loaded       (key_loaded),
      .load_start       (load_start)
  );

  // ==========================================================================
  // Front and back halves
  // ==========================================================================

  wire         wb_wr_en;
  wire [WB_BITS-1:0] wb_wr_index;
  wire [511:0] wb_wr_data;
  wire         wb_free_valid;
  wire [WB_BITS-1:0] wb_free_index;

  wire         cph_in_valid;
  wire [7:0]   cph_in_kind;
  wire [55:0]  cph_in_counter;
  wire [33:0]  cph_in_tweak;
  wire [AUX_W-1:0] cph_in_aux;
  wire         cph_out_valid;
  wire [55:0]  cph_out_pad;
  wire [AUX_W-1:0] cph_out_aux;

  wire         pq_alloc_ok;
  wire [6:0]   pq_alloc_index;
  wire         pq_alloc;
  wire         rd_issue;
  wire [33:0]  rd_issue_line;
  wire [6:0]   rd_issue_index;
  wire         ar_queue_ok;

  wire [OWT_BITS-1:0] owt_lookup_index;
  wire [33:0]  owt_lookup_line;
  wire [WB_BITS-1:0] owt_lookup_wb_index;

  wire         mac_valid;
  wire [OWT_BITS-1:0] mac_owt_index;
  wire [55:0]  mac_value;
  wire         bdone_valid;
  wire [OWT_BITS-1:0] bdone_owt_index;

  wire         rq_push;
  wire [7:0]   rq_tag;
  wire         rq_fail;
  wire         rq_ok;

  wire         wk_ar_valid;
  wire [33:0]  wk_ar_line;
  wire         wk_ar_ready;
  wire         wk_r_valid;
  wire [511:0] wk_r_data;
  wire         wk_r_err;
  wire         wk_aw_valid;
  wire [33:0]  wk_aw_line;
  wire [511:0] wk_w_data;
  wire         wk_aw_ready;
  wire         wk_b_valid;
  wire         wk_b_err;
  wire         wk_hash_valid;
  wire [511:0] wk_hash_line;
  wire         wk_hash_ready;
  wire         wk_hash_done;
  wire [63:0]  wk_hash_value;

  wire             hash_in_valid;
  wire [511:0]     hash_in_line;
  wire [TAG_W-1:0] hash_in_tag;
  wire             hash_out_valid;
  wire [63:0]      hash_out_hash;
  wire [TAG_W-1:0] hash_out_tag;

  mie_front #(
      .MAC_LANES(MAC_LANES),
      .WB_DEPTH (WB_DEPTH),
      .OWT_DEPTH(OWT_DEPTH)
  ) u_front (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .cfg_region_base    (cfg_region_base),
      .cfg_meta_base      (cfg_meta_base),
      .cfg_depth          (cfg_depth),
      .enabled            (enabled),
      .load_start         (load_start),
      .w_req_valid        (w_req_valid),
      .w_req_ready        (w_req_ready),
      .w_req_write        (w_req_write),
      .w_req_addr         (w_req_addr),
      .w_req_tag          (w_req_tag),
      .w_req_data         (w_req_data),
      .wb_wr_en           (wb_wr_en),
      .wb_wr_index        (wb_wr_index),
      .wb_wr_data         (wb_wr_data),
      .wb_free_valid      (wb_free_valid),
      .wb_free_index      (wb_free_index),
      .cph_in_valid       (cph_in_valid),
      .cph_in_kind        (cph_in_kind),
      .cph_in_counter     (cph_in_counter),
      .cph_in_tweak       (cph_in_tweak),
      .cph_in_aux         (cph_in_aux),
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
      .set_tree_error     (set_tree_error),
      .set_write_dropped  (set_write_dropped),
      .set_range_error    (set_range_error),
      .sweep_busy         (sweep_busy),
      .front_idle         (front_idle)
  );

  mie_back #(
      .MAC_LANES(MAC_LANES),
      .WB_DEPTH (WB_DEPTH),
      .OWT_BITS (OWT_BITS)
  ) u_back (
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
  // Pad cipher and hash lanes
  // ==========================================================================

  mie_pad_cipher #(
      .AUX_W(AUX_W)
  ) u_pad_cipher (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (cph_in_valid),
      .in_kind   (cph_in_kind),
      .in_counter(cph_in_counter),
      .in_tweak  (cph_in_tweak),
      .in_aux    (cph_in_aux),
      .key       (cfg_key),
      .out_valid (cph_out_valid),
      .out_pad   (cph_out_pad),
      .out_aux   (cph_out_aux)
  );

  mie_hash_lanes #(
      .MAC_LANES(MAC_LANES),
      .TAG_W    (TAG_W)
  ) u_hash_lanes (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (hash_in_valid),
      .in_line  (hash_in_line),
      .in_tag   (hash_in_tag),
      .hpow     (cfg_hpow),
      .out_valid(hash_out_valid),
      .out_hash (hash_out_hash),
      .out_tag  (hash_out_tag)
  );

  // ==========================================================================
  // Fixed AXI fields
  // ==========================================================================

  assign m_axi_awid = 8'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'd0;

  assign m_axi_wstrb = {64{1'b1}};
  assign m_axi_wlast = 1'b1;

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'd0;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout flow, which drives scan_out then
  assign scan_out = 16'd0;

  // Enable implies a loaded key, and the chain inputs join at stitching
  wire        unused_key_loaded = key_loaded;
  wire [15:0] unused_scan_in = scan_in;

endmodule
