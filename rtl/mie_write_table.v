// ============================================================================
// mie_write_table.v
// Outstanding-write table in S5 order
// ============================================================================

module mie_write_table #(
    parameter DEPTH    = 64,
    parameter WB_BITS  = 6,
    parameter OWT_BITS = $clog2(DEPTH)
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Allocation by a write leaving S4
    input  wire         alloc,
    input  wire [33:0]  alloc_line,
    input  wire [WB_BITS-1:0] alloc_wb_index,
    input  wire [6:0]   alloc_mac_set,
    input  wire [1:0]   alloc_mac_way,
    input  wire [2:0]   alloc_slot,
    output wire         tail_free,
    output wire [OWT_BITS-1:0] tail_index,

    // S3 read-after-write compare
    // Only the low line bits take part in the compare
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]  compare_line,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [DEPTH-1:0] compare_match,
    output wire [DEPTH-1:0] valid_vector,

    // Write staging lookup
    input  wire [OWT_BITS-1:0] lookup_index,
    output wire [33:0]  lookup_line,
    output wire [WB_BITS-1:0] lookup_wb_index,

    // MAC merge lookup
    input  wire [OWT_BITS-1:0] mac_lookup_index,
    output wire [6:0]   mac_lookup_set,
    output wire [1:0]   mac_lookup_way,
    output wire [2:0]   mac_lookup_slot,

    // Completion events
    input  wire         bdone_valid,
    input  wire [OWT_BITS-1:0] bdone_index,
    input  wire         merge_assign,
    input  wire [OWT_BITS-1:0] merge_assign_index,
    input  wire [1:0]   merge_assign_entry,
    input  wire         merge_done,
    input  wire [1:0]   merge_done_entry,

    // Victim pins
    input  wire [6:0]   pin_set,
    output reg  [3:0]   pin_ways,

    output wire         empty
);

  reg  [DEPTH-1:0]    entry_valid;
  reg  [DEPTH-1:0]    entry_b_done;
  reg  [DEPTH-1:0]    entry_mac_done;
  reg  [DEPTH-1:0]    entry_in_merge;
  reg  [1:0]          entry_merge [0:DEPTH-1];
  wire [33:0]         entry_line [0:DEPTH-1];
  wire [WB_BITS-1:0]  entry_wb_index [0:DEPTH-1];
  wire [6:0]          entry_mac_set [0:DEPTH-1];
  wire [1:0]          entry_mac_way [0:DEPTH-1];
  wire [2:0]          entry_slot [0:DEPTH-1];

  reg  [OWT_BITS-1:0] tail;

  assign tail_free = !entry_valid[tail];
  assign tail_index = tail;
  assign valid_vector = entry_valid;

  // ==========================================================================
  // Compare and pins
  // ==========================================================================

  // Only the low 16 line bits are compared. A false match with a line 4 MB
  // away only holds the read at S4 until that write has completed.
  localparam HASH_BITS = 16;

  integer compare_index;

  always @(*) begin
    for (compare_index = 0; compare_index < DEPTH; compare_index = compare_index + 1) begin
      compare_match[compare_index] = entry_valid[compare_index] &
                                     (entry_line[compare_index][HASH_BITS-1:0] ==
                                      compare_line[HASH_BITS-1:0]);
    end
  end

  integer pin_index;

  always @(*) begin
    pin_ways = 4'd0;
    for (pin_index = 0; pin_index < DEPTH; pin_index = pin_index + 1) begin
      if (entry_valid[pin_index] && entry_mac_set[pin_index] == pin_set)
        pin_ways[entry_mac_way[pin_index]] = 1'b1;
    end
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  assign lookup_line = entry_line[lookup_index];
  assign lookup_wb_index = entry_wb_index[lookup_index];
  assign mac_lookup_set = entry_mac_set[mac_lookup_index];
  assign mac_lookup_way = entry_mac_way[mac_lookup_index];
  assign mac_lookup_slot = entry_slot[mac_lookup_index];

  // ==========================================================================
  // Entry state
  // ==========================================================================

  reg  [DEPTH-1:0] valid_next;
  reg  [DEPTH-1:0] b_done_next;
  reg  [DEPTH-1:0] mac_done_next;
  reg  [DEPTH-1:0] in_merge_next;
  integer     state_index;

  always @(*) begin
    valid_next = entry_valid;
    b_done_next = entry_b_done;
    mac_done_next = entry_mac_done;
    in_merge_next = entry_in_merge;
    for (state_index = 0; state_index < DEPTH; state_index = state_index + 1) begin
      if (merge_done && entry_in_merge[state_index] && entry_merge[state_index] == merge_done_entry) begin
        mac_done_next[state_index] = 1'b1;
        in_merge_next[state_index] = 1'b0;
      end
    end
    if (bdone_valid)
      b_done_next[bdone_index] = 1'b1;
    if (merge_assign)
      in_merge_next[merge_assign_index] = 1'b1;
    for (state_index = 0; state_index < DEPTH; state_index = state_index + 1) begin
      if (b_done_next[state_index] && mac_done_next[state_index])
        valid_next[state_index] = 1'b0;
    end
    if (alloc) begin
      valid_next[tail] = 1'b1;
      b_done_next[tail] = 1'b0;
      mac_done_next[tail] = 1'b0;
      in_merge_next[tail] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= {DEPTH{1'b0}};
      entry_b_done <= {DEPTH{1'b0}};
      entry_mac_done <= {DEPTH{1'b0}};
      entry_in_merge <= {DEPTH{1'b0}};
      tail <= {OWT_BITS{1'b0}};
    end else begin
      entry_valid <= valid_next;
      entry_b_done <= b_done_next;
      entry_mac_done <= mac_done_next;
      entry_in_merge <= in_merge_next;
      if (alloc)
        tail <= tail + 1'b1;
    end
  end

  // ==========================================================================
  // Entry fields, one clock gate per entry
  // ==========================================================================

  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire        entry_clock;
      reg  [33:0] line;
      reg  [WB_BITS-1:0] wb_index;
      reg  [6:0]  mac_set;
      reg  [1:0]  mac_way;
      reg  [2:0]  slot;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (alloc & (tail == entry)),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        line <= alloc_line;
        wb_index <= alloc_wb_index;
        mac_set <= alloc_mac_set;
        mac_way <= alloc_mac_way;
        slot <= alloc_slot;
      end

      assign entry_line[entry] = line;
      assign entry_wb_index[entry] = wb_index;
      assign entry_mac_set[entry] = mac_set;
      assign entry_mac_way[entry] = mac_way;
      assign entry_slot[entry] = slot;
    end
  endgenerate

  always @(posedge clk) begin
    if (merge_assign)
      entry_merge[merge_assign_index] <= merge_assign_entry;
  end

  assign empty = entry_valid == {DEPTH{1'b0}};

endmodule
