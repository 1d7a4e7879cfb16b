// ============================================================================
// order_table_tb.v
// Ordering table match, allocation and walk queue bench
// ============================================================================

`timescale 1ns / 1ps

module order_table_tb;

  integer errors = 0;
  integer checks = 0;

  reg         clk = 1'b0;
  reg         rst = 1'b1;

  always #1 clk = ~clk;

  reg  [25:0] query_group = 26'd0;
  reg  [2:0]  query_slot = 3'd0;
  reg         query_is_read = 1'b0;
  reg         query_replay = 1'b0;
  reg  [3:0]  query_fill_index = 4'd0;
  wire        query_match;
  reg         walk_push = 1'b0;
  reg         push_write = 1'b0;
  reg  [33:0] push_line = 34'd0;
  reg  [33:0] push_number = 34'd0;
  reg  [7:0]  push_tag = 8'd0;
  reg  [5:0]  push_wb_index = 6'd0;
  wire        walk_queue_full;
  wire        head_valid;
  wire        head_write;
  wire [33:0] head_line;
  wire [33:0] head_number;
  wire [7:0]  head_tag;
  wire [5:0]  head_wb_index;
  wire [3:0]  head_fill_index;
  reg         walk_pop = 1'b0;
  reg         eviction_alloc = 1'b0;
  reg  [25:0] eviction_group = 26'd0;
  reg         eviction_retire = 1'b0;
  reg         fill_retire = 1'b0;
  reg  [3:0]  fill_retire_index = 4'd0;
  wire        empty;

  mie_order_table u_table (
      .clk               (clk),
      .scan_en           (1'b0),
      .rst               (rst),
      .query_group       (query_group),
      .query_slot        (query_slot),
      .query_is_read     (query_is_read),
      .query_replay      (query_replay),
      .query_fill_index  (query_fill_index),
      .query_match       (query_match),
      .walk_push         (walk_push),
      .push_write        (push_write),
      .push_line         (push_line),
      .push_number       (push_number),
      .push_tag          (push_tag),
      .push_wb_index     (push_wb_index),
      .walk_queue_full   (walk_queue_full),
      .head_valid        (head_valid),
      .head_write        (head_write),
      .head_line         (head_line),
      .head_number       (head_number),
      .head_tag          (head_tag),
      .head_wb_index     (head_wb_index),
      .head_fill_index   (head_fill_index),
      .walk_pop          (walk_pop),
      .eviction_alloc    (eviction_alloc),
      .eviction_group    (eviction_group),
      .eviction_retire   (eviction_retire),
      .fill_retire       (fill_retire),
      .fill_retire_index (fill_retire_index),
      .empty             (empty)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task check;
    input [255:0] what;
    input         actual;
    input         expected;
    begin
      checks = checks + 1;
      if (actual !== expected) begin
        errors = errors + 1;
        $display("FAIL %0s: %b, expected %b", what, actual, expected);
      end
    end
  endtask

  task query;
    input [25:0] group;
    input [2:0]  slot;
    input        is_read;
    input        replay;
    input [3:0]  fill_index;
    begin
      query_group = group;
      query_slot = slot;
      query_is_read = is_read;
      query_replay = replay;
      query_fill_index = fill_index;
      #0.1;
    end
  endtask

  // Drive at the falling edge, act at the next rising edge
  task push;
    input [33:0] number;
    input        write;
    input [7:0]  tag;
    begin
      @(negedge clk);
      walk_push = 1'b1;
      push_number = number;
      push_line = number + 34'h100;
      push_write = write;
      push_tag = tag;
      push_wb_index = tag[5:0];
      @(negedge clk);
      walk_push = 1'b0;
    end
  endtask

  task evict;
    input [25:0] group;
    begin
      @(negedge clk);
      eviction_alloc = 1'b1;
      eviction_group = group;
      @(negedge clk);
      eviction_alloc = 1'b0;
    end
  endtask

  task retire_fill;
    input [3:0] index;
    begin
      @(negedge clk);
      fill_retire = 1'b1;
      fill_retire_index = index;
      @(negedge clk);
      fill_retire = 1'b0;
    end
  endtask

  task retire_evictions;
    begin
      @(negedge clk);
      eviction_retire = 1'b1;
      @(negedge clk);
      eviction_retire = 1'b0;
    end
  endtask

  task pop;
    begin
      @(negedge clk);
      walk_pop = 1'b1;
      @(negedge clk);
      walk_pop = 1'b0;
    end
  endtask

  reg  [3:0] first_fill;
  reg  [3:0] second_fill;
  integer    index;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Empty table
    query(26'd5, 3'd1, 1'b0, 1'b0, 4'd0);
    check("empty table", query_match, 1'b0);
    check("empty flag", empty, 1'b1);

    // A fill stalls its whole group, any slot, reads and writes
    push({5'd0, 26'd5, 3'd1}, 1'b1, 8'd11);
    first_fill = head_fill_index;
    query(26'd5, 3'd1, 1'b0, 1'b0, 4'd0);
    check("same slot write", query_match, 1'b1);
    query(26'd5, 3'd6, 1'b1, 1'b0, 4'd0);
    check("sibling read", query_match, 1'b1);
    query(26'd6, 3'd1, 1'b1, 1'b0, 4'd0);
    check("other group", query_match, 1'b0);
    query(26'd5 + 26'd128, 3'd1, 1'b1, 1'b0, 4'd0);
    check("same set, other group", query_match, 1'b0);
    check("head valid", head_valid, 1'b1);
    check("head number", head_number == {5'd0, 26'd5, 3'd1}, 1'b1);
    check("head write", head_write, 1'b1);

    // The replayed initiator passes its own fill, not another one
    query(26'd5, 3'd1, 1'b0, 1'b1, first_fill);
    check("own fill", query_match, 1'b0);
    query(26'd5, 3'd1, 1'b0, 1'b1, first_fill + 4'd1);
    check("other fill index", query_match, 1'b1);

    // Eviction entries stall their group until retired
    evict(26'd9);
    query(26'd9, 3'd0, 1'b1, 1'b0, 4'd0);
    check("eviction", query_match, 1'b1);
    query(26'd5, 3'd1, 1'b0, 1'b1, first_fill);
    check("own fill beside eviction", query_match, 1'b0);
    retire_evictions;
    query(26'd9, 3'd0, 1'b1, 1'b0, 4'd0);
    check("eviction retired", query_match, 1'b0);
    query(26'd5, 3'd1, 1'b0, 1'b0, 4'd0);
    check("fill kept", query_match, 1'b1);

    // Fill and eviction allocated in the same cycle take different entries
    @(negedge clk);
    walk_push = 1'b1;
    push_number = {5'd0, 26'd20, 3'd2};
    push_write = 1'b0;
    push_tag = 8'd12;
    eviction_alloc = 1'b1;
    eviction_group = 26'd30;
    @(negedge clk);
    walk_push = 1'b0;
    eviction_alloc = 1'b0;
    query(26'd20, 3'd2, 1'b1, 1'b0, 4'd0);
    check("second fill", query_match, 1'b1);
    query(26'd30, 3'd2, 1'b1, 1'b0, 4'd0);
    check("eviction beside fill", query_match, 1'b1);

    // Walk queue order and full flag
    push({5'd0, 26'd40, 3'd0}, 1'b0, 8'd13);
    check("not full at three", walk_queue_full, 1'b0);
    push({5'd0, 26'd50, 3'd0}, 1'b1, 8'd14);
    check("full at four", walk_queue_full, 1'b1);
    check("head still first", head_tag == 8'd11, 1'b1);

    // Seven more evictions fit beside four fills
    for (index = 0; index < 7; index = index + 1)
      evict(26'd100 + index);
    query(26'd106, 3'd0, 1'b1, 1'b0, 4'd0);
    check("eleventh entry", query_match, 1'b1);

    retire_fill(first_fill);
    query(26'd5, 3'd1, 1'b0, 1'b0, 4'd0);
    check("fill retired", query_match, 1'b0);
    pop;
    check("second head", head_tag == 8'd12, 1'b1);
    second_fill = head_fill_index;
    check("second fill index differs", second_fill != first_fill, 1'b1);
    retire_fill(second_fill);
    query(26'd20, 3'd2, 1'b1, 1'b0, 4'd0);
    check("second fill retired", query_match, 1'b0);
    pop;
    check("third head", head_tag == 8'd13, 1'b1);
    retire_fill(head_fill_index);
    pop;
    retire_fill(head_fill_index);
    pop;
    check("queue empty", head_valid, 1'b0);
    check("not empty with evictions", empty, 1'b0);
    retire_evictions;
    check("empty at end", empty, 1'b1);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "order_table_tb failed");
    $finish;
  end

endmodule
