// ============================================================================
// mie_slot_arbiter.v
// Hash slot arbiter and write staging
// ============================================================================

module mie_slot_arbiter #(
    parameter MAC_LANES = 4,
    parameter WB_BITS   = 6,
    parameter OWT_BITS  = 6,
    parameter TAG_W     = 58 + OWT_BITS
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Read data claims
    output wire         rready,
    input  wire         read_claim,
    input  wire [511:0] read_line,
    input  wire [TAG_W-1:0] read_tag,

    // Write order from the pad queue
    output wire         write_take,
    input  wire         write_fire,
    input  wire [63:0]  pad_read_data,

    // Outstanding-write table lookup
    output wire [OWT_BITS-1:0] owt_lookup_index,
    input  wire [33:0]  owt_lookup_line,
    input  wire [WB_BITS-1:0] owt_lookup_wb_index,

    // Write-buffer read port
    output wire         wb_rd_en,
    output wire [WB_BITS-1:0] wb_rd_index,
    input  wire [511:0] wb_rd_data,

    // Write issue
    output wire [11:0]  write_bucket,
    input  wire         bucket_busy,
    input  wire         write_room,
    input  wire         wk_aw_valid,
    output wire         data_push,
    output wire [33:0]  data_push_line,
    output wire [511:0] data_push_data,
    output wire [WB_BITS-1:0] data_push_wb_index,
    output wire [OWT_BITS-1:0] data_push_owt_index,

    // New MAC of a data write
    output wire         mac_valid,
    output wire [OWT_BITS-1:0] mac_owt_index,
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
    output wire [TAG_W-1:0] hash_in_tag,
    input  wire         hash_out_valid,
    input  wire [63:0]  hash_out_hash,
    input  wire [TAG_W-1:0] hash_out_tag,

    output wire         idle
);

  localparam [1:0] OWNER_NONE   = 2'd0;
  localparam [1:0] OWNER_READ   = 2'd1;
  localparam [1:0] OWNER_WRITE  = 2'd2;
  localparam [1:0] OWNER_WALKER = 2'd3;

  // Eight lanes hash a line in one cycle
  localparam ONE_CYCLE = (MAC_LANES == 8);

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  // A slot is two cycles with four lanes and one with eight. The slot is
  // given out in the cycle before it, which is also the cycle in which R
  // can be taken for it.
  reg       phase_q;
  reg       rready_q;
  reg [1:0] owner_q;
  wire      hold_next;

  wire slot_first = ONE_CYCLE | ~phase_q;
  wire decide = ONE_CYCLE | phase_q;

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
  reg [OWT_BITS-1:0] pad_owt_index_q;
  reg [55:0]  pad_value_q;

  // After the table lookup
  reg         lookup_valid_q;
  reg [OWT_BITS-1:0] lookup_owt_index_q;
  reg [55:0]  lookup_pad_q;
  reg [33:0]  lookup_line_q;
  reg [WB_BITS-1:0] lookup_wb_index_q;

  // Staged write, its line read from the write buffer
  reg         staged_valid_q;
  reg         staged_landing_q;
  reg         staged_loaded_q;
  reg [OWT_BITS-1:0] staged_owt_index_q;
  reg [55:0]  staged_pad_q;
  reg [33:0]  staged_line_q;
  reg [WB_BITS-1:0] staged_wb_index_q;
  reg [511:0] staged_data_q;

  // Eight lanes add a spare pad word and a second staged write, so that a
  // write can be fired, staged and consumed in every cycle
  wire         pad_spare_valid;
  wire [OWT_BITS-1:0] pad_spare_owt_index;
  wire [55:0]  pad_spare_value;
  wire         second_valid;
  wire [11:0]  second_bucket;
  wire         issue_to_second;
  wire         take_second;
  wire         write_next_second;
  wire [OWT_BITS-1:0] head_owt_index;
  wire [55:0]  head_pad;
  wire [33:0]  head_line;
  wire [WB_BITS-1:0] head_wb_index;
  wire [511:0] head_data;

  // An eight-lane write given its slot goes only if its bucket, the write
  // channel and the walker still let it. Otherwise the slot stays unused.
  wire write_go = ~ONE_CYCLE | (~bucket_busy & write_room & ~wk_aw_valid);
  wire consume = slot_first & (owner_q == OWNER_WRITE) & write_go;
  wire take_first = consume & ~take_second;
  wire stage_issue = lookup_valid_q & (issue_to_second ? (~second_valid | take_second) :
                                                         (~staged_valid_q | take_first));
  wire issue_first = stage_issue & ~issue_to_second;
  wire issue_second = stage_issue & issue_to_second;
  wire [11:0] lookup_bucket = lookup_line_q[11:0];

  // The pad queue answers for the bucket of the next cycle's staged write
  wire [11:0] next_bucket = (stage_issue & (issue_to_second == write_next_second)) ? lookup_bucket :
                            write_next_second ? second_bucket : staged_line_q[11:0];
  assign write_bucket = ONE_CYCLE ? next_bucket : stage_issue ? lookup_bucket : staged_line_q[11:0];
  wire pad_advance = pad_valid_q & (~lookup_valid_q | stage_issue);

  // Pad words held after this cycle, counting the one landing now
  wire pad_held_two = pad_spare_valid ? (pad_pending_q | ~pad_advance) :
                                        (pad_valid_q & pad_pending_q & ~pad_advance);
  wire pad_load = ONE_CYCLE ? (~pad_valid_q | pad_advance) & (pad_spare_valid | pad_pending_q) :
                              pad_pending_q;

  assign write_take = ONE_CYCLE ? ~pad_held_two : (~pad_valid_q | pad_advance) & ~pad_pending_q;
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
      pad_valid_q <= pad_pending_q | pad_spare_valid | (pad_valid_q & ~pad_advance);
      lookup_valid_q <= pad_advance | (lookup_valid_q & ~stage_issue);
      staged_valid_q <= issue_first | (staged_valid_q & ~take_first);
      staged_landing_q <= issue_first;
      staged_loaded_q <= staged_landing_q | (staged_loaded_q & ~take_first);
    end
  end

  // Clock gates in place of hold muxes
  wire pad_clk;
  wire lookup_clk;
  wire stage_clk;

  mie_clock_gate u_pad_gate (
      .clk        (clk),
      .enable     (pad_load),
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
      .enable     (issue_first),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  always @(posedge pad_clk) begin
    pad_owt_index_q <= pad_spare_valid ? pad_spare_owt_index : pad_read_data[56 +: OWT_BITS];
    pad_value_q <= pad_spare_valid ? pad_spare_value : pad_read_data[55:0];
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
  // Spare pad word and second staged write, eight lanes only
  // ==========================================================================

  generate
    if (ONE_CYCLE) begin : second_stage
      reg         spare_valid_q;
      reg [OWT_BITS-1:0] spare_owt_index_q;
      reg [55:0]  spare_value_q;
      reg         issue_second_q;
      reg         head_second_q;
      reg         second_valid_q;
      reg         second_landing_q;
      reg [OWT_BITS-1:0] second_owt_index_q;
      reg [55:0]  second_pad_q;
      reg [33:0]  second_line_q;
      reg [WB_BITS-1:0] second_wb_index_q;
      reg [511:0] second_data_q;
      wire        second_clk;
      wire        second_data_clk;

      // A landing pad word waits in the spare while the main word is held
      wire spare_load = pad_pending_q & (spare_valid_q | ~pad_load);

      always @(posedge clk) begin
        if (rst) begin
          spare_valid_q <= 1'b0;
          issue_second_q <= 1'b0;
          head_second_q <= 1'b0;
          second_valid_q <= 1'b0;
          second_landing_q <= 1'b0;
        end else begin
          spare_valid_q <= spare_load | (spare_valid_q & ~pad_load);
          issue_second_q <= issue_second_q ^ stage_issue;
          head_second_q <= head_second_q ^ consume;
          second_valid_q <= issue_second | (second_valid_q & ~take_second);
          second_landing_q <= issue_second;
        end
      end

      always @(posedge clk) begin
        if (spare_load) begin
          spare_owt_index_q <= pad_read_data[56 +: OWT_BITS];
          spare_value_q <= pad_read_data[55:0];
        end
      end

      mie_clock_gate u_second_gate (
          .clk        (clk),
          .enable     (issue_second),
          .test_enable(scan_en),
          .gated_clk  (second_clk)
      );

      mie_clock_gate u_second_data_gate (
          .clk        (clk),
          .enable     (second_landing_q),
          .test_enable(scan_en),
          .gated_clk  (second_data_clk)
      );

      always @(posedge second_clk) begin
        second_owt_index_q <= lookup_owt_index_q;
        second_pad_q <= lookup_pad_q;
        second_line_q <= lookup_line_q;
        second_wb_index_q <= lookup_wb_index_q;
      end

      always @(posedge second_data_clk) begin
        second_data_q <= wb_rd_data;
      end

      // Writes are staged and consumed in turn, first then second
      assign pad_spare_valid = spare_valid_q;
      assign pad_spare_owt_index = spare_owt_index_q;
      assign pad_spare_value = spare_value_q;
      assign second_valid = second_valid_q;
      assign second_bucket = second_line_q[11:0];
      assign issue_to_second = issue_second_q;
      assign write_next_second = head_second_q ^ consume;
      assign take_second = consume & head_second_q;
      assign head_owt_index = head_second_q ? second_owt_index_q : staged_owt_index_q;
      assign head_pad = head_second_q ? second_pad_q : staged_pad_q;
      assign head_line = head_second_q ? second_line_q : staged_line_q;
      assign head_wb_index = head_second_q ? second_wb_index_q : staged_wb_index_q;
      assign head_data = head_second_q ? second_data_q : staged_data_q;
    end else begin : one_stage
      assign pad_spare_valid = 1'b0;
      assign pad_spare_owt_index = {OWT_BITS{1'b0}};
      assign pad_spare_value = 56'd0;
      assign second_valid = 1'b0;
      assign second_bucket = 12'd0;
      assign issue_to_second = 1'b0;
      assign write_next_second = 1'b0;
      assign take_second = 1'b0;
      assign head_owt_index = staged_owt_index_q;
      assign head_pad = staged_pad_q;
      assign head_line = staged_line_q;
      assign head_wb_index = staged_wb_index_q;
      assign head_data = staged_data_q;
    end
  endgenerate

  // ==========================================================================
  // Slot choice: read data, overdue claims, the staged write, the walker
  // ==========================================================================

  // With eight lanes the candidate is the write after the one consumed now,
  // and the walker line hashed now is not offered again
  wire write_candidate = ONE_CYCLE ? (write_next_second ? second_valid : staged_valid_q) :
                                     staged_valid_q & (staged_loaded_q | staged_landing_q);
  wire write_ready = write_candidate & ~bucket_busy & write_room & ~wk_aw_valid;
  wire walker_valid = wk_hash_valid & ~(ONE_CYCLE & (owner_q == OWNER_WALKER));

  // Slots lost, counted up to 4 for the staged write and the walker line
  reg [2:0] write_wait_q;
  reg [2:0] walker_wait_q;

  wire write_overdue = write_wait_q[2];
  wire walker_overdue = walker_wait_q[2];

  // R is closed for the next slot when an overdue claim could take it. A
  // write held back by its bucket does not close R, because the read that
  // frees the bucket must still come in.
  assign hold_next = (write_overdue & write_ready) | (walker_overdue & walker_valid);

  reg [1:0] owner_next;

  always @(*) begin
    if (read_claim) begin
      owner_next = OWNER_READ;
    end else if (write_overdue & write_ready) begin
      owner_next = OWNER_WRITE;
    end else if (walker_overdue & walker_valid) begin
      owner_next = OWNER_WALKER;
    end else if (write_ready) begin
      owner_next = OWNER_WRITE;
    end else if (walker_valid) begin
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
      if ((staged_valid_q | second_valid) & (owner_next != OWNER_WRITE)) begin
        write_wait_q <= write_overdue ? write_wait_q : write_wait_q + 3'd1;
      end else begin
        write_wait_q <= 3'd0;
      end
      if (walker_valid & (owner_next != OWNER_WALKER)) begin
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
  reg [TAG_W-1:0] tag_mux;

  always @(*) begin
    case (owner_q)
      OWNER_READ: begin
        line_mux = read_line;
        tag_mux = read_tag;
      end
      OWNER_WRITE: begin
        line_mux = head_data;
        tag_mux = {OWNER_WRITE, head_owt_index, head_pad};
      end
      default: begin
        line_mux = wk_hash_line;
        tag_mux = {OWNER_WALKER, {(TAG_W-2){1'b0}}};
      end
    endcase
  end

  wire write_held = (owner_q == OWNER_WRITE) & ~write_go;

  assign hash_in_valid = slot_first & (owner_q != OWNER_NONE) & ~write_held;
  assign hash_in_line = line_mux;
  assign hash_in_tag = tag_mux;
  assign wk_hash_ready = slot_first & (owner_q == OWNER_WALKER);

  // Write issue in the first cycle of its slot
  assign data_push = consume;
  assign data_push_line = head_line;
  assign data_push_data = head_data;
  assign data_push_wb_index = head_wb_index;
  assign data_push_owt_index = head_owt_index;

  // ==========================================================================
  // Hash results for writes and the walker
  // ==========================================================================

  wire [1:0] out_owner = hash_out_tag[TAG_W-1 -: 2];
  reg        mac_valid_q;
  reg [OWT_BITS-1:0] mac_owt_index_q;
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
    mac_owt_index_q <= hash_out_tag[56 +: OWT_BITS];
    mac_value_q <= hash_out_hash[55:0] ^ hash_out_tag[55:0];
    walker_value_q <= hash_out_hash;
  end

  assign mac_valid = mac_valid_q;
  assign mac_owt_index = mac_owt_index_q;
  assign mac_value = mac_value_q;
  assign wk_hash_done = walker_done_q;
  assign wk_hash_value = walker_value_q;

  assign idle = ~pad_pending_q & ~pad_valid_q & ~lookup_valid_q & ~staged_valid_q & ~second_valid &
                (in_flight_q == 3'd0) & ~mac_valid_q & ~walker_done_q &
                (owner_q == OWNER_NONE);

  // Only the pad and the outstanding-write index of a write word are used
  wire [7-OWT_BITS:0] unused_pad_bits = pad_read_data[63:56+OWT_BITS];

endmodule
