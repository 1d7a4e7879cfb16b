// ============================================================================
// mie_slot_arbiter.v
// Hash slot arbiter and write staging
// ============================================================================

module mie_slot_arbiter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Read data claims
    output wire         rready,
    input  wire         read_claim,
    input  wire [511:0] read_line,
    input  wire [63:0]  read_tag,

    // Write order from the pad queue
    output wire         write_take,
    input  wire         write_fire,
    input  wire [63:0]  pad_read_data,

    // Outstanding-write table lookup
    output wire [5:0]   owt_lookup_index,
    input  wire [33:0]  owt_lookup_line,
    input  wire [5:0]   owt_lookup_wb_index,

    // Write-buffer read port
    output wire         wb_rd_en,
    output wire [5:0]   wb_rd_index,
    input  wire [511:0] wb_rd_data,

    // Write issue
    output wire [11:0]  write_bucket,
    input  wire         bucket_busy,
    input  wire         write_room,
    input  wire         wk_aw_valid,
    output wire         data_push,
    output wire [33:0]  data_push_line,
    output wire [511:0] data_push_data,
    output wire [5:0]   data_push_wb_index,
    output wire [5:0]   data_push_owt_index,

    // New MAC of a data write
    output wire         mac_valid,
    output wire [5:0]   mac_owt_index,
    output wire [55:0]  mac_value,

    // Walker hash
    input  wire         wk_hash_valid,
    input  wire [511:0] wk_hash_line,
    output wire         wk_hash_ready,
    output wire         wk_hash_done,
    output wire [63:0]  wk_hash_value,

    // Hash lanes
    output wire         hash_in_valid,
    output wire [511:0] hash_in_line,
    output wire [63:0]  hash_in_tag,
    input  wire         hash_out_valid,
    input  wire [63:0]  hash_out_hash,
    input  wire [63:0]  hash_out_tag,

    output wire         idle
);

  localparam [1:0] OWNER_NONE   = 2'd0;
  localparam [1:0] OWNER_READ   = 2'd1;
  localparam [1:0] OWNER_WRITE  = 2'd2;
  localparam [1:0] OWNER_WALKER = 2'd3;

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  // A slot is two cycles. The slot is given out in the cycle before it,
  // which is also the cycle in which R can be taken for it.
  reg       phase_q;
  reg       rready_q;
  reg [1:0] owner_q;
  wire      hold_next;

  wire slot_first = ~phase_q;
  wire decide = phase_q;

  always @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
      rready_q <= slot_first & ~hold_next;
    end
  end

  assign rready = rready_q;

  // ==========================================================================
  // Write staging
  // ==========================================================================

  // Pad-queue word of the oldest write
  reg         pad_pending_q;
  reg         pad_valid_q;
  reg [5:0]   pad_owt_index_q;
  reg [55:0]  pad_value_q;

  // After the table lookup
  reg         lookup_valid_q;
  reg [5:0]   lookup_owt_index_q;
  reg [55:0]  lookup_pad_q;
  reg [33:0]  lookup_line_q;
  reg [5:0]   lookup_wb_index_q;

  // Staged write, its line read from the write buffer
  reg         staged_valid_q;
  reg         staged_landing_q;
  reg         staged_loaded_q;
  reg [5:0]   staged_owt_index_q;
  reg [55:0]  staged_pad_q;
  reg [33:0]  staged_line_q;
  reg [5:0]   staged_wb_index_q;
  reg [511:0] staged_data_q;

  wire consume = slot_first & (owner_q == OWNER_WRITE);
  wire stage_issue = lookup_valid_q & (~staged_valid_q | consume);
  wire [11:0] lookup_bucket = lookup_line_q[11:0];

  // The pad queue answers for the bucket of the next cycle's staged write
  assign write_bucket = stage_issue ? lookup_bucket : staged_line_q[11:0];
  wire pad_advance = pad_valid_q & (~lookup_valid_q | stage_issue);

  assign write_take = (~pad_valid_q | pad_advance) & ~pad_pending_q;
  assign owt_lookup_index = pad_owt_index_q;
  assign wb_rd_en = stage_issue;
  assign wb_rd_index = lookup_wb_index_q;

  always @(posedge clk) begin
    if (rst) begin
      pad_pending_q <= 1'b0;
      pad_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      staged_valid_q <= 1'b0;
      staged_landing_q <= 1'b0;
      staged_loaded_q <= 1'b0;
    end else begin
      pad_pending_q <= write_fire;
      pad_valid_q <= pad_pending_q | (pad_valid_q & ~pad_advance);
      lookup_valid_q <= pad_advance | (lookup_valid_q & ~stage_issue);
      staged_valid_q <= stage_issue | (staged_valid_q & ~consume);
      staged_landing_q <= stage_issue;
      staged_loaded_q <= staged_landing_q | (staged_loaded_q & ~consume);
    end
  end

  // Clock gates in place of hold muxes
  wire pad_clk;
  wire lookup_clk;
  wire stage_clk;

  mie_clock_gate u_pad_gate (
      .clk        (clk),
      .enable     (pad_pending_q),
      .test_enable(scan_en),
      .gated_clk  (pad_clk)
  );

  mie_clock_gate u_lookup_gate (
      .clk        (clk),
      .enable     (pad_advance),
      .test_enable(scan_en),
      .gated_clk  (lookup_clk)
  );

  mie_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_issue),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  always @(posedge pad_clk) begin
    pad_owt_index_q <= pad_read_data[61:56];
    pad_value_q <= pad_read_data[55:0];
  end

  always @(posedge lookup_clk) begin
    lookup_owt_index_q <= pad_owt_index_q;
    lookup_pad_q <= pad_value_q;
    lookup_line_q <= owt_lookup_line;
  end

  // The write-buffer index stays on the ungated clock, because it starts
  // the path to the buffer's address pins
  always @(posedge clk) begin
    if (pad_advance) begin
      lookup_wb_index_q <= owt_lookup_wb_index;
    end
  end

  always @(posedge stage_clk) begin
    staged_owt_index_q <= lookup_owt_index_q;
    staged_pad_q <= lookup_pad_q;
    staged_line_q <= lookup_line_q;
    staged_wb_index_q <= lookup_wb_index_q;
  end

  // The line lands the cycle after the read. A slot reads it in both of
  // its cycles, and the next read is issued in the first, so it lands
  // just after the slot ends.
  wire staged_clk;

  mie_clock_gate u_staged_gate (
      .clk        (clk),
      .enable     (staged_landing_q),
      .test_enable(scan_en),
      .gated_clk  (staged_clk)
  );

  always @(posedge staged_clk) begin
    staged_data_q <= wb_rd_data;
  end

  // ==========================================================================
  // Slot choice: read data, overdue claims, the staged write, the walker
  // ==========================================================================

  wire write_ready = staged_valid_q & (staged_loaded_q | staged_landing_q) &
                     ~bucket_busy & write_room & ~wk_aw_valid;

  // Slots lost, counted up to 4 for the staged write and the walker line
  reg [2:0] write_wait_q;
  reg [2:0] walker_wait_q;

  wire write_overdue = write_wait_q[2];
  wire walker_overdue = walker_wait_q[2];

  // R is closed for the next slot when an overdue claim could take it. A
  // write held back by its bucket does not close R, because the read that
  // frees the bucket must still come in.
  assign hold_next = (write_overdue & write_ready) | (walker_overdue & wk_hash_valid);

  reg [1:0] owner_next;

  always @(*) begin
    if (read_claim) begin
      owner_next = OWNER_READ;
    end else if (write_overdue & write_ready) begin
      owner_next = OWNER_WRITE;
    end else if (walker_overdue & wk_hash_valid) begin
      owner_next = OWNER_WALKER;
    end else if (write_ready) begin
      owner_next = OWNER_WRITE;
    end else if (wk_hash_valid) begin
      owner_next = OWNER_WALKER;
    end else begin
      owner_next = OWNER_NONE;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      owner_q <= OWNER_NONE;
      write_wait_q <= 3'd0;
      walker_wait_q <= 3'd0;
    end else if (decide) begin
      owner_q <= owner_next;
      if (staged_valid_q & (owner_next != OWNER_WRITE)) begin
        write_wait_q <= write_overdue ? write_wait_q : write_wait_q + 3'd1;
      end else begin
        write_wait_q <= 3'd0;
      end
      if (wk_hash_valid & (owner_next != OWNER_WALKER)) begin
        walker_wait_q <= walker_overdue ? walker_wait_q : walker_wait_q + 3'd1;
      end else begin
        walker_wait_q <= 3'd0;
      end
    end
  end

  // ==========================================================================
  // Hash input, held for both cycles of the slot
  // ==========================================================================

  reg [511:0] line_mux;
  reg [63:0]  tag_mux;

  always @(*) begin
    case (owner_q)
      OWNER_READ: begin
        line_mux = read_line;
        tag_mux = read_tag;
      end
      OWNER_WRITE: begin
        line_mux = staged_data_q;
        tag_mux = {OWNER_WRITE, staged_owt_index_q, staged_pad_q};
      end
      default: begin
        line_mux = wk_hash_line;
        tag_mux = {OWNER_WALKER, 62'd0};
      end
    endcase
  end

  assign hash_in_valid = slot_first & (owner_q != OWNER_NONE);
  assign hash_in_line = line_mux;
  assign hash_in_tag = tag_mux;
  assign wk_hash_ready = slot_first & (owner_q == OWNER_WALKER);

  // Write issue in the first cycle of its slot
  assign data_push = consume;
  assign data_push_line = staged_line_q;
  assign data_push_data = staged_data_q;
  assign data_push_wb_index = staged_wb_index_q;
  assign data_push_owt_index = staged_owt_index_q;

  // ==========================================================================
  // Hash results for writes and the walker
  // ==========================================================================

  wire [1:0] out_owner = hash_out_tag[63:62];
  reg        mac_valid_q;
  reg [5:0]  mac_owt_index_q;
  reg [55:0] mac_value_q;
  reg        walker_done_q;
  reg [63:0] walker_value_q;
  reg [2:0]  in_flight_q;

  always @(posedge clk) begin
    if (rst) begin
      mac_valid_q <= 1'b0;
      walker_done_q <= 1'b0;
      in_flight_q <= 3'd0;
    end else begin
      mac_valid_q <= hash_out_valid & (out_owner == OWNER_WRITE);
      walker_done_q <= hash_out_valid & (out_owner == OWNER_WALKER);
      if (hash_in_valid & ~hash_out_valid) begin
        in_flight_q <= in_flight_q + 3'd1;
      end else if (hash_out_valid & ~hash_in_valid) begin
        in_flight_q <= in_flight_q - 3'd1;
      end
    end
  end

  wire result_clk;

  mie_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (hash_out_valid),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
  );

  always @(posedge result_clk) begin
    mac_owt_index_q <= hash_out_tag[61:56];
    mac_value_q <= hash_out_hash[55:0] ^ hash_out_tag[55:0];
    walker_value_q <= hash_out_hash;
  end

  assign mac_valid = mac_valid_q;
  assign mac_owt_index = mac_owt_index_q;
  assign mac_value = mac_value_q;
  assign wk_hash_done = walker_done_q;
  assign wk_hash_value = walker_value_q;

  assign idle = ~pad_pending_q & ~pad_valid_q & ~lookup_valid_q & ~staged_valid_q &
                (in_flight_q == 3'd0) & ~mac_valid_q & ~walker_done_q &
                (owner_q == OWNER_NONE);

  // Only the pad and the outstanding-write index of a write word are used
  wire [1:0] unused_pad_bits = pad_read_data[63:62];

endmodule
