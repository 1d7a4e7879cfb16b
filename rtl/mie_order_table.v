// ============================================================================
// mie_order_table.v
// Ordering table of pending updates and walk queue
// ============================================================================

module mie_order_table #(parameter WB_BITS = 6) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // S4 query
    input  wire [25:0]  query_group,
    input  wire [2:0]   query_slot,
    input  wire         query_is_read,
    input  wire         query_replay,
    input  wire [3:0]   query_fill_index,
    output wire         query_match,

    // Walk push from S4, with its fill entry
    input  wire         walk_push,
    input  wire         push_write,
    input  wire [33:0]  push_line,
    input  wire [33:0]  push_number,
    input  wire [7:0]   push_tag,
    input  wire [WB_BITS-1:0] push_wb_index,
    output wire         walk_queue_full,

    // Walk queue head
    output wire         head_valid,
    output wire         head_write,
    output wire [33:0]  head_line,
    output wire [33:0]  head_number,
    output wire [7:0]   head_tag,
    output wire [WB_BITS-1:0] head_wb_index,
    output wire [3:0]   head_fill_index,
    input  wire         walk_pop,

    // Eviction entries from the walker
    input  wire         eviction_alloc,
    input  wire [25:0]  eviction_group,
    input  wire         eviction_retire,

    // Fill retirement
    input  wire         fill_retire,
    input  wire [3:0]   fill_retire_index,

    output wire         empty
);

  // ==========================================================================
  // Match rule
  // ==========================================================================

  // Base rule: any entry of the request's group stalls it. A fill entry names
  // leaf node (0, g) and so also MAC line g; an eviction entry names a leaf
  // node or a MAC line, both of which belong to exactly one group.
  /* verilator lint_off UNUSEDSIGNAL */
  function entry_match;
    input        entry_valid;
    input        entry_fill;
    input [25:0] entry_group;
    input [2:0]  entry_slot;
    input [25:0] request_group;
    input [2:0]  request_slot;
    input        request_is_read;
    begin
      entry_match = entry_valid & (entry_group == request_group);
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Entries
  // ==========================================================================

  reg  [15:0] entry_valid;
  wire [15:0] entry_fill;
  wire [25:0] entry_group [0:15];
  wire [2:0]  entry_slot [0:15];

  reg  [15:0] match_vector;
  integer     match_index;

  always @(*) begin
    for (match_index = 0; match_index < 16; match_index = match_index + 1) begin
      match_vector[match_index] = entry_match(entry_valid[match_index],
                                              entry_fill[match_index],
                                              entry_group[match_index],
                                              entry_slot[match_index],
                                              query_group,
                                              query_slot,
                                              query_is_read);
    end
  end

  // A replayed initiator never waits for its own fill entry
  wire [15:0] own_fill = query_replay ? (16'd1 << query_fill_index) : 16'd0;

  assign query_match = |(match_vector & ~own_fill);

  // Fill takes the lowest free entry, eviction the highest. The table never
  // holds more than 4 fills and T + 1 evictions, so both always find one.
  reg  [3:0]  fill_index;
  reg  [3:0]  eviction_index;
  integer     free_index;

  always @(*) begin
    fill_index = 4'd0;
    eviction_index = 4'd0;
    for (free_index = 15; free_index >= 0; free_index = free_index - 1) begin
      if (!entry_valid[free_index])
        fill_index = free_index[3:0];
    end
    for (free_index = 0; free_index < 16; free_index = free_index + 1) begin
      if (!entry_valid[free_index])
        eviction_index = free_index[3:0];
    end
  end

  integer update_index;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 16'd0;
    end else begin
      for (update_index = 0; update_index < 16; update_index = update_index + 1) begin
        if (eviction_retire && !entry_fill[update_index])
          entry_valid[update_index] <= 1'b0;
        if (fill_retire && fill_retire_index == update_index[3:0])
          entry_valid[update_index] <= 1'b0;
      end
      if (walk_push)
        entry_valid[fill_index] <= 1'b1;
      if (eviction_alloc)
        entry_valid[eviction_index] <= 1'b1;
    end
  end

  // Entry fields, one clock gate per entry
  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire        entry_clock;
      wire        fill_here = walk_push & (fill_index == entry);
      wire        eviction_here = eviction_alloc & (eviction_index == entry);
      reg         fill;
      reg  [25:0] group;
      reg  [2:0]  slot;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (fill_here | eviction_here),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (eviction_here) begin
          fill <= 1'b0;
          group <= eviction_group;
          slot <= 3'd0;
        end else begin
          fill <= 1'b1;
          group <= push_number[28:3];
          slot <= push_number[2:0];
        end
      end

      assign entry_fill[entry] = fill;
      assign entry_group[entry] = group;
      assign entry_slot[entry] = slot;
    end
  endgenerate

  // ==========================================================================
  // Walk queue
  // ==========================================================================

  reg  [2:0]  queue_head;
  reg  [2:0]  queue_tail;

  wire        queue_write [0:3];
  wire [33:0] queue_line [0:3];
  wire [33:0] queue_number [0:3];
  wire [7:0]  queue_tag [0:3];
  wire [WB_BITS-1:0] queue_wb_index [0:3];
  wire [3:0]  queue_fill_index [0:3];

  wire [2:0]  queue_count = queue_tail - queue_head;

  assign walk_queue_full = queue_count == 3'd4;
  assign head_valid = queue_head != queue_tail;

  always @(posedge clk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (walk_push)
        queue_tail <= queue_tail + 3'd1;
      if (walk_pop)
        queue_head <= queue_head + 3'd1;
    end
  end

  genvar place;

  generate
    for (place = 0; place < 4; place = place + 1) begin : g_queue
      wire        place_clock;
      reg         write;
      reg  [33:0] line;
      reg  [33:0] number;
      reg  [7:0]  tag;
      reg  [WB_BITS-1:0] wb_index;
      reg  [3:0]  fill;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (walk_push & (queue_tail[1:0] == place)),
          .test_enable (scan_en),
          .gated_clk   (place_clock)
      );

      always @(posedge place_clock) begin
        write <= push_write;
        line <= push_line;
        number <= push_number;
        tag <= push_tag;
        wb_index <= push_wb_index;
        fill <= fill_index;
      end

      assign queue_write[place] = write;
      assign queue_line[place] = line;
      assign queue_number[place] = number;
      assign queue_tag[place] = tag;
      assign queue_wb_index[place] = wb_index;
      assign queue_fill_index[place] = fill;
    end
  endgenerate

  assign head_write = queue_write[queue_head[1:0]];
  assign head_line = queue_line[queue_head[1:0]];
  assign head_number = queue_number[queue_head[1:0]];
  assign head_tag = queue_tag[queue_head[1:0]];
  assign head_wb_index = queue_wb_index[queue_head[1:0]];
  assign head_fill_index = queue_fill_index[queue_head[1:0]];

  assign empty = (entry_valid == 16'd0) & !head_valid;

endmodule
