// ============================================================================
// mie_merge_buffer.v
// Merge buffer gathering new data MACs by MAC line
// ============================================================================

module mie_merge_buffer #(parameter OWT_BITS = 6) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // New MACs from the hash lanes
    input  wire         mac_valid,
    input  wire [OWT_BITS-1:0] mac_owt_index,
    input  wire [55:0]  mac_value,
    input  wire [6:0]   mac_set,
    input  wire [1:0]   mac_way,
    input  wire [2:0]   mac_slot,

    // Bookkeeping in the outstanding-write table
    output wire         merge_assign,
    output wire [OWT_BITS-1:0] merge_assign_index,
    output wire [1:0]   merge_assign_entry,
    output wire         merge_done,
    output wire [1:0]   merge_done_entry,

    // Cache port: a read, then a claim of the port for the write, which
    // takes the read data in its access cycle
    output wire         read_request,
    output wire         read_urgent,
    output wire [6:0]   read_set,
    output wire [1:0]   read_way,
    input  wire         read_grant,
    output wire         claim,
    output wire [6:0]   claim_set,
    output wire [1:0]   claim_way,
    output reg  [511:0] write_data,
    input  wire [511:0] data_rdata,

    // Victim pins
    input  wire [6:0]   pin_set,
    output reg  [3:0]   pin_ways,

    output wire         empty
);

  localparam IDLE_LIMIT = 5'd16;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  // With four lanes MACs arrive at most every second cycle and a forced
  // merge holds the port for two cycles at top priority, so eight entries
  // do. With eight lanes a MAC may arrive in every cycle, so the FIFO has
  // one entry per outstanding-write entry, each of which has at most one
  // MAC in flight, and no push is lost. Its head sits in a register of its
  // own.
  localparam STORE_BITS = (OWT_BITS > 6) ? OWT_BITS : 3;
  localparam STORE_DEPTH = 1 << STORE_BITS;

  reg  [STORE_BITS:0] store_head;
  reg  [STORE_BITS:0] store_tail;
  wire [OWT_BITS-1:0] store_owt_index [0:STORE_DEPTH-1];
  wire [55:0] store_mac [0:STORE_DEPTH-1];
  wire [6:0]  store_set [0:STORE_DEPTH-1];
  wire [1:0]  store_way [0:STORE_DEPTH-1];
  wire [2:0]  store_slot [0:STORE_DEPTH-1];

  reg         fifo_valid;
  reg  [OWT_BITS-1:0] head_owt_index;
  reg  [55:0] head_mac;
  reg  [6:0]  head_set;
  reg  [1:0]  head_way;
  reg  [2:0]  head_slot;

  wire        store_valid = store_head != store_tail;
  wire        head_take;
  wire        head_load = !fifo_valid | head_take;
  wire        head_from_store = head_load & store_valid;
  wire        head_from_input = head_load & !store_valid & mac_valid;
  wire        store_push = mac_valid & !head_from_input;

  always @(posedge clk) begin
    if (rst) begin
      store_head <= {(STORE_BITS+1){1'b0}};
      store_tail <= {(STORE_BITS+1){1'b0}};
      fifo_valid <= 1'b0;
    end else begin
      if (store_push)
        store_tail <= store_tail + 1'b1;
      if (head_from_store)
        store_head <= store_head + 1'b1;
      if (head_load)
        fifo_valid <= store_valid | mac_valid;
    end
  end

  genvar store_entry;

  generate
    for (store_entry = 0; store_entry < STORE_DEPTH; store_entry = store_entry + 1) begin : g_store
      wire        store_clock;
      reg  [OWT_BITS-1:0] owt_index;
      reg  [55:0] mac;
      reg  [6:0]  set;
      reg  [1:0]  way;
      reg  [2:0]  slot;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (store_push & (store_tail[STORE_BITS-1:0] == store_entry)),
          .test_enable (scan_en),
          .gated_clk   (store_clock)
      );

      always @(posedge store_clock) begin
        owt_index <= mac_owt_index;
        mac <= mac_value;
        set <= mac_set;
        way <= mac_way;
        slot <= mac_slot;
      end

      assign store_owt_index[store_entry] = owt_index;
      assign store_mac[store_entry] = mac;
      assign store_set[store_entry] = set;
      assign store_way[store_entry] = way;
      assign store_slot[store_entry] = slot;
    end
  endgenerate

  wire        head_clock;

  mie_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_from_store | head_from_input),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    if (head_from_store) begin
      head_owt_index <= store_owt_index[store_head[STORE_BITS-1:0]];
      head_mac <= store_mac[store_head[STORE_BITS-1:0]];
      head_set <= store_set[store_head[STORE_BITS-1:0]];
      head_way <= store_way[store_head[STORE_BITS-1:0]];
      head_slot <= store_slot[store_head[STORE_BITS-1:0]];
    end else begin
      head_owt_index <= mac_owt_index;
      head_mac <= mac_value;
      head_set <= mac_set;
      head_way <= mac_way;
      head_slot <= mac_slot;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  reg  [3:0]  entry_valid;
  wire [6:0]  entry_set [0:3];
  wire [1:0]  entry_way [0:3];
  reg  [7:0]  entry_mask [0:3];
  wire [447:0] entry_mac [0:3];
  reg  [4:0]  entry_idle [0:3];

  reg         claim_phase;
  reg         write_phase;
  reg  [1:0]  merging_entry;
  reg  [1:0]  force_pointer;
  reg  [7:0]  snapshot_mask;
  reg  [447:0] snapshot_mac;
  reg  [6:0]  snapshot_set;
  reg  [1:0]  snapshot_way;

  // Head placement. In its claim cycle the entry being merged is copied and
  // freed, so it takes no more MACs but may be given to a new line.
  wire [3:0]  entry_writing = claim_phase ? (4'd1 << merging_entry) : 4'd0;

  reg         head_hit;
  reg  [1:0]  head_hit_entry;
  reg         head_free;
  reg  [1:0]  head_free_entry;
  integer     place_index;

  always @(*) begin
    head_hit = 1'b0;
    head_hit_entry = 2'd0;
    head_free = 1'b0;
    head_free_entry = 2'd0;
    for (place_index = 3; place_index >= 0; place_index = place_index - 1) begin
      if (entry_valid[place_index] && !entry_writing[place_index] &&
          entry_set[place_index] == head_set && entry_way[place_index] == head_way) begin
        head_hit = 1'b1;
        head_hit_entry = place_index[1:0];
      end
      if (!entry_valid[place_index] || entry_writing[place_index]) begin
        head_free = 1'b1;
        head_free_entry = place_index[1:0];
      end
    end
  end

  assign head_take = fifo_valid & (head_hit | head_free);
  wire [1:0]  head_entry = head_hit ? head_hit_entry : head_free_entry;
  wire        head_blocked = fifo_valid & !head_hit & !head_free;


  // ==========================================================================
  // Merge choice
  // ==========================================================================

  reg         normal_want;
  reg  [1:0]  normal_entry;
  integer     want_index;

  always @(*) begin
    normal_want = 1'b0;
    normal_entry = 2'd0;
    for (want_index = 3; want_index >= 0; want_index = want_index - 1) begin
      if (entry_valid[want_index] &&
          (entry_mask[want_index] == 8'hFF || entry_idle[want_index] == IDLE_LIMIT)) begin
        normal_want = 1'b1;
        normal_entry = want_index[1:0];
      end
    end
  end

  wire [1:0]  chosen_entry = head_blocked ? force_pointer : normal_entry;

  assign read_request = !claim_phase & (head_blocked | normal_want);
  assign read_urgent = head_blocked;
  assign read_set = entry_set[chosen_entry];
  assign read_way = entry_way[chosen_entry];

  assign claim = claim_phase;
  assign claim_set = entry_set[merging_entry];
  assign claim_way = entry_way[merging_entry];
  // Table bookkeeping one cycle late, assignments and merges alike
  reg         assign_q;
  reg  [OWT_BITS-1:0] assign_index_q;
  reg  [1:0]  assign_entry_q;
  reg         done_q;
  reg  [1:0]  done_entry_q;

  always @(posedge clk) begin
    if (rst) begin
      assign_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      assign_q <= head_take;
      done_q <= claim_phase;
    end
  end

  always @(posedge clk) begin
    assign_index_q <= head_owt_index;
    assign_entry_q <= head_entry;
    done_entry_q <= merging_entry;
  end

  assign merge_assign = assign_q;
  assign merge_assign_index = assign_index_q;
  assign merge_assign_entry = assign_entry_q;
  assign merge_done = done_q;
  assign merge_done_entry = done_entry_q;

  integer slot_index;

  always @(*) begin
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
      if (snapshot_mask[slot_index])
        write_data[slot_index*64 +: 64] = {8'd0, snapshot_mac[slot_index*56 +: 56]};
      else
        write_data[slot_index*64 +: 64] = data_rdata[slot_index*64 +: 64];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  integer entry_index;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 4'd0;
      claim_phase <= 1'b0;
      write_phase <= 1'b0;
      merging_entry <= 2'd0;
      force_pointer <= 2'd0;
    end else begin
      claim_phase <= read_grant;
      write_phase <= claim_phase;
      if (read_grant) begin
        merging_entry <= chosen_entry;
        if (head_blocked)
          force_pointer <= force_pointer + 2'd1;
      end
      if (claim_phase)
        entry_valid[merging_entry] <= 1'b0;
      if (head_take)
        entry_valid[head_entry] <= 1'b1;
    end
  end

  wire        snapshot_clock;

  mie_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (claim_phase),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    snapshot_mask <= entry_mask[merging_entry];
    snapshot_mac <= entry_mac[merging_entry];
    snapshot_set <= entry_set[merging_entry];
    snapshot_way <= entry_way[merging_entry];
  end

  always @(posedge clk) begin
    for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
      if (entry_idle[entry_index] != IDLE_LIMIT)
        entry_idle[entry_index] <= entry_idle[entry_index] + 5'd1;
    end
    if (head_take) begin
      entry_idle[head_entry] <= 5'd0;
      if (head_hit)
        entry_mask[head_entry][head_slot] <= 1'b1;
      else
        entry_mask[head_entry] <= 8'd1 << head_slot;
    end
  end

  // Line and MACs, gated by entry and by slot
  genvar entry;
  genvar slot;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire        line_clock;
      reg  [6:0]  set;
      reg  [1:0]  way;
      wire        entry_take = head_take & (head_entry == entry);

      mie_clock_gate u_line_gate (
          .clk         (clk),
          .enable      (entry_take & !head_hit),
          .test_enable (scan_en),
          .gated_clk   (line_clock)
      );

      always @(posedge line_clock) begin
        set <= head_set;
        way <= head_way;
      end

      assign entry_set[entry] = set;
      assign entry_way[entry] = way;

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
        wire        slot_clock;
        reg  [55:0] mac;

        mie_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (entry_take & (head_slot == slot)),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always @(posedge slot_clock) begin
          mac <= head_mac;
        end

        assign entry_mac[entry][slot*56 +: 56] = mac;
      end
    end
  endgenerate

  // ==========================================================================
  // Pins
  // ==========================================================================

  integer pin_index;

  always @(*) begin
    pin_ways = 4'd0;
    for (pin_index = 0; pin_index < 4; pin_index = pin_index + 1) begin
      if (entry_valid[pin_index] && entry_set[pin_index] == pin_set)
        pin_ways[entry_way[pin_index]] = 1'b1;
    end
    if (write_phase && snapshot_set == pin_set)
      pin_ways[snapshot_way] = 1'b1;
  end

  assign empty = (entry_valid == 4'd0) & !fifo_valid & !store_valid & !claim_phase & !write_phase &
                 !assign_q & !done_q;

endmodule
