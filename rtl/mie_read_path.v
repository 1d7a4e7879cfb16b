// ============================================================================
// mie_read_path.v
// AXI R intake, MAC compare and west responses
// ============================================================================

module mie_read_path #(parameter TAG_W = 64) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // AXI R
    input  wire [7:0]   m_axi_rid,
    input  wire [511:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    input  wire         rready,
    output wire         read_claim,

    // Hash slot
    output wire [511:0] read_line,
    output wire [TAG_W-1:0] read_tag,
    input  wire         hash_out_valid,
    input  wire [63:0]  hash_out_hash,
    input  wire [TAG_W-1:0] hash_out_tag,

    // Pad queue
    output wire         check_valid,
    output wire [6:0]   check_index,
    input  wire         check_ok,
    input  wire         check_stray,
    input  wire [63:0]  pad_read_data,

    // Walker reads
    input  wire         walker_read_out,
    output wire         wk_r_valid,
    output wire [511:0] wk_r_data,
    output wire         wk_r_err,

    output wire         stray_error,

    // Answers without data
    input  wire         rq_push,
    input  wire [7:0]   rq_tag,
    input  wire         rq_fail,
    output wire         rq_ok,
    input  wire         late_push,
    input  wire [7:0]   late_tag,
    input  wire         late_pending,
    output wire         late_room,

    // West response
    output wire         w_rsp_valid,
    output wire [7:0]   w_rsp_tag,
    output wire [511:0] w_rsp_data,
    output wire         w_rsp_fail,

    output wire         idle
);

  localparam [1:0] OWNER_READ = 2'd1;
  localparam [7:0] WALKER_ID = 8'h80;

  // ==========================================================================
  // R register
  // ==========================================================================

  wire r_fire = m_axi_rvalid & rready;

  reg         r_valid_q;
  reg [7:0]   r_id_q;
  reg         r_error_q;
  reg [511:0] r_data_q;
  wire        r_clk;

  // Only data IDs claim the slot that follows
  assign read_claim = r_fire & ~m_axi_rid[7];

  always @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_fire;
    end
  end

  mie_clock_gate u_r_gate (
      .clk        (clk),
      .enable     (r_fire),
      .test_enable(scan_en),
      .gated_clk  (r_clk)
  );

  // The ID stays on the ungated clock, because it starts the R check path
  always @(posedge clk) begin
    if (r_fire) begin
      r_id_q <= m_axi_rid;
      r_error_q <= (m_axi_rresp != 2'b00) | ~m_axi_rlast;
    end
  end

  always @(posedge r_clk) begin
    r_data_q <= m_axi_rdata;
  end

  // ==========================================================================
  // ID check
  // ==========================================================================

  wire r_walker = (r_id_q == WALKER_ID);
  wire walker_take = r_valid_q & r_walker & walker_read_out;

  assign check_valid = r_valid_q & ~r_id_q[7];
  assign check_index = r_id_q[6:0];

  assign wk_r_valid = walker_take;
  assign wk_r_data = r_data_q;
  assign wk_r_err = r_error_q;

  assign stray_error = check_stray | (r_valid_q & r_id_q[7] & ~walker_take);

  // ==========================================================================
  // Transport and read buffer
  // ==========================================================================

  reg [5:0]   buffer_pointer_q;
  reg         transport_valid_q;
  reg [5:0]   transport_index_q;
  reg [511:0] transport_data_n_q;
  wire        transport_clk;

  assign read_line = r_data_q;
  assign read_tag = {OWNER_READ, buffer_pointer_q, {(TAG_W-10){1'b0}}, check_ok, r_error_q};

  always @(posedge clk) begin
    if (rst) begin
      buffer_pointer_q <= 6'd0;
      transport_valid_q <= 1'b0;
    end else begin
      transport_valid_q <= check_ok;
      if (check_ok) begin
        buffer_pointer_q <= buffer_pointer_q + 6'd1;
      end
    end
  end

  mie_clock_gate u_transport_gate (
      .clk        (clk),
      .enable     (check_ok),
      .test_enable(scan_en),
      .gated_clk  (transport_clk)
  );

  // Held inverted, because the library's flops have only an inverting
  // output: the flop then drives the buffer without an inverter.
  always @(posedge transport_clk) begin
    transport_index_q <= buffer_pointer_q;
    transport_data_n_q <= ~r_data_q;
  end

  // Expected MAC and tag, two in flight by buffer-index parity
  wire [127:0] expected;

  genvar g;

  generate
    for (g = 0; g < 2; g = g + 1) begin : expected_entry
      reg  [63:0] data_q;
      wire        entry_clk;

      mie_clock_gate u_gate (
          .clk        (clk),
          .enable     (transport_valid_q & (transport_index_q[0] == g)),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= pad_read_data;
      end

      assign expected[g*64 +: 64] = data_q;
    end
  endgenerate

  // ==========================================================================
  // Compare
  // ==========================================================================

  wire        compare_valid = hash_out_valid & (hash_out_tag[TAG_W-1 -: 2] == OWNER_READ) & hash_out_tag[1];
  wire [5:0]  compare_index = hash_out_tag[TAG_W-3 -: 6];
  wire [63:0] compare_expected = compare_index[0] ? expected[127:64] : expected[63:0];
  wire        compare_fail = (hash_out_hash[55:0] != compare_expected[55:0]) | hash_out_tag[0];
  wire [511:0] buffer_data;

  mie_line_buffer u_read_buffer (
      .clk     (clk),
      .rst     (rst),
      .wr_en   (transport_valid_q),
      .wr_index(transport_index_q),
      .wr_data (~transport_data_n_q),
      .rd_en   (compare_valid),
      .rd_index(compare_index),
      .rd_data (buffer_data)
  );

  reg       verified_valid_q;
  reg       verified_fail_q;
  reg [7:0] verified_tag_q;

  always @(posedge clk) begin
    if (rst) begin
      verified_valid_q <= 1'b0;
    end else begin
      verified_valid_q <= compare_valid;
    end
  end

  always @(posedge clk) begin
    if (compare_valid) begin
      verified_fail_q <= compare_fail;
      verified_tag_q <= compare_expected[63:56];
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  wire       queue_valid;
  wire [7:0] queue_tag;
  wire       queue_fail;
  wire       queue_pop = queue_valid & ~verified_valid_q;

  mie_response_queue u_response_queue (
      .clk         (clk),
      .rst         (rst),
      .push        (rq_push),
      .push_tag    (rq_tag),
      .push_fail   (rq_fail),
      .push_ok     (rq_ok),
      .late_push   (late_push),
      .late_tag    (late_tag),
      .late_pending(late_pending),
      .late_room   (late_room),
      .pop         (queue_pop),
      .head_valid  (queue_valid),
      .head_tag    (queue_tag),
      .head_fail   (queue_fail)
  );

  reg         response_valid_q;
  reg [7:0]   response_tag_q;
  reg         response_fail_q;
  reg [511:0] response_data_q;
  wire        response_load = verified_valid_q | queue_pop;
  wire        response_clk;

  always @(posedge clk) begin
    if (rst) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= response_load;
    end
  end

  mie_clock_gate u_response_gate (
      .clk        (clk),
      .enable     (response_load),
      .test_enable(scan_en),
      .gated_clk  (response_clk)
  );

  // A failed line and an answer without data both go out as zeros
  always @(posedge response_clk) begin
    response_tag_q <= verified_valid_q ? verified_tag_q : queue_tag;
    response_fail_q <= verified_valid_q ? verified_fail_q : queue_fail;
    response_data_q <= buffer_data & {512{verified_valid_q & ~verified_fail_q}};
  end

  assign w_rsp_valid = response_valid_q & ~rst;
  assign w_rsp_tag = response_tag_q;
  assign w_rsp_fail = response_fail_q;
  assign w_rsp_data = response_data_q;

  assign idle = ~r_valid_q & ~transport_valid_q & ~verified_valid_q & ~queue_valid &
                ~response_valid_q;

  // Only the read entries' compare field is used from the tag
  wire [TAG_W-11:0] unused_tag_bits = hash_out_tag[TAG_W-9:2];
  wire [7:0]  unused_hash_bits = hash_out_hash[63:56];

endmodule
