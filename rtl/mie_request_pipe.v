// ============================================================================
// mie_request_pipe.v
// Request pipe stages S2 to S5
// ============================================================================

module mie_request_pipe #(
    parameter WB_BITS   = 6,
    parameter OWT_DEPTH = 64,
    parameter OWT_BITS  = $clog2(OWT_DEPTH),
    parameter LOOKAHEAD = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   cfg_depth,

    // Skid queue
    input  wire         queue_valid,
    input  wire         queue_write,
    input  wire [33:0]  queue_line,
    input  wire [33:0]  queue_number,
    input  wire [7:0]   queue_tag,
    input  wire [WB_BITS-1:0] queue_wb_index,
    output wire         queue_take,
    output wire         queue_release,
    output wire         queue_rewind,

    // Replay of a walk initiator
    input  wire         replay_valid,
    input  wire         replay_write,
    input  wire [33:0]  replay_line,
    input  wire [33:0]  replay_number,
    input  wire [7:0]   replay_tag,
    input  wire [WB_BITS-1:0] replay_wb_index,
    input  wire [3:0]   replay_fill_index,
    output wire         replay_passed,

    // Walker
    input  wire         walker_tag_write,
    input  wire         walker_hold,
    input  wire         walker_cipher,
    input  wire         walker_response,

    // Tag port
    output wire         tag_request,
    output wire [6:0]   tag_set,
    input  wire         tag_grant,
    input  wire [119:0] tag_words,

    // Ordering table
    output wire [25:0]  order_group,
    output wire [2:0]   order_slot,
    output wire         order_is_read,
    output wire         order_replay,
    output wire [3:0]   order_fill_index,
    input  wire         order_match,
    input  wire         walk_queue_full,
    output wire         walk_push,
    output wire         fill_retire,
    output wire [3:0]   fill_retire_index,

    // S4 request, for the walk queue and the outstanding-write table
    output reg          s4_write,
    output reg  [33:0]  s4_line,
    output reg  [33:0]  s4_number,
    output reg  [7:0]   s4_tag,
    output reg  [WB_BITS-1:0] s4_wb_index,
    output reg  [1:0]   s4_mac_way,

    // Outstanding-write table
    output wire [33:0]  owt_compare_line,
    input  wire [OWT_DEPTH-1:0] owt_compare_match,
    input  wire [OWT_DEPTH-1:0] owt_valid,
    input  wire         owt_tail_free,
    input  wire [OWT_BITS-1:0] owt_tail_index,
    output wire         owt_alloc,

    // Out-of-range write drop
    output wire         drop_free_valid,
    output wire [WB_BITS-1:0] drop_free_index,
    output wire         set_range_error,

    // Open lines
    input  wire         open_counter_valid,
    input  wire [25:0]  open_counter_group,
    input  wire [1:0]   open_counter_way,
    input  wire         open_counter_dirty,
    input  wire         open_counter_pending,
    input  wire [447:0] open_counter_data,
    input  wire         open_mac_valid,
    input  wire [25:0]  open_mac_group,
    input  wire         open_mac_pending,
    output wire [2:0]   open_read_slot,
    input  wire [55:0]  open_counter_value,
    input  wire [55:0]  open_mac_value,
    output wire         counter_load,
    output wire [25:0]  counter_load_group,
    output wire [1:0]   counter_load_way,
    output wire         counter_written_back,
    output wire         counter_increment,
    output wire [2:0]   counter_increment_slot,
    output wire [55:0]  counter_increment_value,
    output wire         mac_load,
    output wire [25:0]  mac_load_group,
    output wire [1:0]   mac_load_way,

    // Cache data port
    output wire         data_request,
    output wire         data_write,
    output wire [6:0]   data_set,
    output wire [1:0]   data_way,
    output wire [511:0] data_wdata,
    input  wire         data_grant,

    // Cipher request
    output wire         cipher_valid,
    output wire [55:0]  cipher_counter,
    output wire [33:0]  cipher_tweak,
    output wire [72+OWT_BITS:0] cipher_aux,

    // Pad queue and read issue
    input  wire         pq_alloc_ok,
    input  wire [6:0]   pq_alloc_index,
    output wire         pq_alloc,
    input  wire         ar_queue_ok,
    output wire         rd_issue,
    output wire [33:0]  rd_issue_line,
    output wire [6:0]   rd_issue_index,

    // Data-less responses
    input  wire         rq_ok,
    output wire         rq_push,
    output wire [7:0]   rq_tag,
    output wire         rq_fail,

    // Victim pins of the request in S5
    input  wire [6:0]   pin_set,
    output wire [3:0]   pin_ways,

    // S5 request and the groups coming to it, for the open-line pair
    output wire         s5_busy,
    output wire         s5_is_write,
    output wire         near_valid,
    output wire [25:0]  near_group,
    output wire [1:0]   near_leaf_way,
    output wire         near_mac_hit,
    output wire [1:0]   near_mac_way,
    output wire         near_read,
    output wire         ahead_valid,
    output wire [25:0]  ahead_group,
    output wire [1:0]   ahead_leaf_way,
    output wire         ahead_mac_hit,
    output wire [1:0]   ahead_mac_way,

    output wire         idle
);

  wire [2:0]  depth = (cfg_depth == 3'd0) ? 3'd1 : cfg_depth;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  reg         s2_valid;
  reg         s2_write;
  reg  [33:0] s2_line;
  reg  [33:0] s2_number;
  reg  [7:0]  s2_tag;
  reg  [WB_BITS-1:0] s2_wb_index;
  reg         s2_replay;
  reg  [3:0]  s2_fill_index;

  reg         s3_valid;
  reg         s3_fresh;
  reg         s3_write;
  reg  [33:0] s3_line;
  reg  [33:0] s3_number;
  reg  [7:0]  s3_tag;
  reg  [WB_BITS-1:0] s3_wb_index;
  reg         s3_replay;
  reg  [3:0]  s3_fill_index;
  reg         s3_held_leaf_hit;
  reg  [1:0]  s3_held_leaf_way;
  reg         s3_held_mac_hit;
  reg  [1:0]  s3_held_mac_way;

  reg         s4_valid;
  reg         s4_replay;
  reg  [3:0]  s4_fill_index;
  reg         s4_leaf_hit;
  reg  [1:0]  s4_leaf_way;
  reg         s4_mac_hit;
  reg         s4_out_of_range;
  reg  [OWT_DEPTH-1:0] s4_owt_match;

  // S4 spare: the next request, taken from S3 while the head waits
  reg         spare_valid;
  reg         spare_write;
  reg  [33:0] spare_line;
  reg  [33:0] spare_number;
  reg  [7:0]  spare_tag;
  reg  [WB_BITS-1:0] spare_wb_index;
  reg         spare_replay;
  reg  [3:0]  spare_fill_index;
  reg         spare_leaf_hit;
  reg  [1:0]  spare_leaf_way;
  reg         spare_mac_hit;
  reg  [1:0]  spare_mac_way;
  reg         spare_out_of_range;
  reg  [OWT_DEPTH-1:0] spare_owt_match;

  reg         s5_valid;
  reg         s5_write;
  reg  [33:0] s5_line;
  reg  [33:0] s5_number;
  reg  [7:0]  s5_tag;
  reg  [1:0]  s5_leaf_way;
  reg  [1:0]  s5_mac_way;
  reg  [OWT_BITS-1:0] s5_owt_index;

  // ==========================================================================
  // S5 decision
  // ==========================================================================

  wire [25:0] s5_group = s5_number[28:3];
  wire [2:0]  s5_slot = s5_number[2:0];

  wire        counter_match = open_counter_valid & (open_counter_group == s5_group);
  wire        mac_match = open_mac_valid & (open_mac_group == s5_group);
  wire        counter_zero = open_counter_value == 56'd0;
  wire [55:0] counter_next = open_counter_value + 56'd1;

  // Open counter switch: write back if dirty, then load
  wire        need_write_back = s5_valid & !counter_match & !open_counter_pending &
                                open_counter_valid & open_counter_dirty;
  wire        need_counter_load = s5_valid & !counter_match & !open_counter_pending &
                                  !(open_counter_valid & open_counter_dirty);
  // A read loads its MAC line right behind the counter
  wire        need_mac_load = s5_valid & !s5_write & !mac_match & !open_mac_pending &
                              !need_write_back & !need_counter_load;

  assign data_request = need_write_back | need_counter_load | need_mac_load;
  assign data_write = need_write_back;
  assign data_set = need_write_back ? open_counter_group[6:0] : s5_group[6:0];
  assign data_way = need_write_back ? open_counter_way :
                    need_counter_load ? s5_leaf_way : s5_mac_way;
  assign data_wdata = {64'd0, open_counter_data};

  assign counter_written_back = data_grant & need_write_back;
  assign counter_load = data_grant & need_counter_load;
  assign counter_load_group = s5_group;
  assign counter_load_way = s5_leaf_way;
  assign mac_load = data_grant & need_mac_load;
  assign mac_load_group = s5_group;
  assign mac_load_way = s5_mac_way;
  assign open_read_slot = s5_slot;

  // Issue
  wire        s5_zero_want = s5_valid & !s5_write & counter_match & counter_zero;
  wire        s5_rq_grant = rq_ok & !walker_response;
  wire        write_issue = s5_valid & s5_write & counter_match & !walker_cipher & pq_alloc_ok;
  wire        read_zero = s5_zero_want & s5_rq_grant;
  wire        read_issue = s5_valid & !s5_write & counter_match & !counter_zero & mac_match &
                           !walker_cipher & pq_alloc_ok & ar_queue_ok;
  wire        s5_done = write_issue | read_zero | read_issue;

  assign counter_increment = write_issue;
  assign counter_increment_slot = s5_slot;
  assign counter_increment_value = counter_next;

  assign cipher_valid = write_issue | read_issue;
  assign cipher_counter = s5_write ? counter_next : open_counter_value;
  assign cipher_tweak = s5_number;
  assign cipher_aux = {1'b0, s5_write, pq_alloc_index, s5_tag,
                       s5_write ? 56'd0 : open_mac_value, s5_owt_index};

  assign pq_alloc = write_issue | read_issue;
  assign rd_issue = read_issue;
  assign rd_issue_line = s5_line;
  assign rd_issue_index = pq_alloc_index;

  // ==========================================================================
  // S4 decision
  // ==========================================================================

  // The S3 compare misses an entry allocated in the same cycle, so the
  // allocation is kept for one cycle and added to both S4 places
  reg         alloc_q;
  reg  [33:0] alloc_line_q;
  reg  [OWT_BITS-1:0] alloc_index_q;

  always @(posedge clk) begin
    if (rst)
      alloc_q <= 1'b0;
    else
      alloc_q <= owt_alloc;
  end

  always @(posedge clk) begin
    alloc_line_q <= s4_line;
    alloc_index_q <= owt_tail_index;
  end

  wire [OWT_DEPTH-1:0] alloc_bit = {{(OWT_DEPTH-1){1'b0}}, 1'b1} << alloc_index_q;
  wire [OWT_DEPTH-1:0] head_late = (alloc_q && s4_line == alloc_line_q) ? alloc_bit : {OWT_DEPTH{1'b0}};
  wire [OWT_DEPTH-1:0] spare_late = (alloc_q && spare_line == alloc_line_q) ? alloc_bit : {OWT_DEPTH{1'b0}};
  wire [OWT_DEPTH-1:0] head_match = s4_owt_match | head_late;

  wire        flush = walker_tag_write | replay_valid;
  wire        s4_live = s4_valid & !flush & !walker_hold;
  wire        s4_owt_stall = !s4_write & (|(head_match & owt_valid));
  wire        s4_blocked = s4_owt_stall | order_match;
  wire        s4_hit = s4_leaf_hit & s4_mac_hit;
  wire        s5_free = !s5_valid | s5_done;
  wire        s4_rq_grant = rq_ok & !walker_response & !s5_zero_want;

  wire        s4_answer = s4_live & s4_out_of_range & !s4_write & s4_rq_grant;
  wire        s4_drop = s4_live & s4_out_of_range & s4_write;
  wire        s4_to_s5 = s4_live & !s4_out_of_range & !s4_blocked & s4_hit & s5_free &
                         (!s4_write | owt_tail_free);
  wire        s4_to_walk = s4_live & !s4_out_of_range & !s4_blocked & !s4_hit & !s4_replay &
                           !walk_queue_full;
  wire        s4_pass = s4_answer | s4_drop | s4_to_s5 | s4_to_walk;

  assign order_group = s4_number[28:3];
  assign order_slot = s4_number[2:0];
  assign order_is_read = !s4_write;
  assign order_replay = s4_replay;
  assign order_fill_index = s4_fill_index;

  assign walk_push = s4_to_walk;
  assign replay_passed = s4_to_s5 & s4_replay;
  assign fill_retire = replay_passed;
  assign fill_retire_index = s4_fill_index;
  assign owt_alloc = s4_to_s5 & s4_write;

  assign drop_free_valid = s4_drop;
  assign drop_free_index = s4_wb_index;
  assign set_range_error = s4_drop;

  assign queue_release = s4_pass & !s4_replay;
  assign queue_rewind = flush;

  // Data-less answers: walker failures first, then S5, then S4
  assign rq_push = read_zero | s4_answer;
  assign rq_tag = read_zero ? s5_tag : s4_tag;
  assign rq_fail = !read_zero;

  // ==========================================================================
  // S3 lookup
  // ==========================================================================

  wire [25:0] s3_group = s3_number[28:3];
  wire [29:0] leaf_word = {1'b1, 3'd0, s3_group};
  wire [29:0] mac_word = {1'b1, 3'd7, s3_group};

  reg         fresh_leaf_hit;
  reg  [1:0]  fresh_leaf_way;
  reg         fresh_mac_hit;
  reg  [1:0]  fresh_mac_way;
  integer     way_index;

  always @(*) begin
    fresh_leaf_hit = 1'b0;
    fresh_leaf_way = 2'd0;
    fresh_mac_hit = 1'b0;
    fresh_mac_way = 2'd0;
    for (way_index = 0; way_index < 4; way_index = way_index + 1) begin
      if (tag_words[way_index*30 +: 30] == leaf_word) begin
        fresh_leaf_hit = 1'b1;
        fresh_leaf_way = way_index[1:0];
      end
      if (tag_words[way_index*30 +: 30] == mac_word) begin
        fresh_mac_hit = 1'b1;
        fresh_mac_way = way_index[1:0];
      end
    end
  end

  // Tag data is valid only in the first S3 cycle, so the result is held
  // while S4 stalls
  wire        s3_leaf_hit = s3_fresh ? fresh_leaf_hit : s3_held_leaf_hit;
  wire [1:0]  s3_leaf_way = s3_fresh ? fresh_leaf_way : s3_held_leaf_way;
  wire        s3_mac_hit = s3_fresh ? fresh_mac_hit : s3_held_mac_hit;
  wire [1:0]  s3_mac_way = s3_fresh ? fresh_mac_way : s3_held_mac_way;

  // Range: A < 256 x 8^T
  reg         s3_out_of_range;

  always @(*) begin
    case (depth)
      3'd1:    s3_out_of_range = |s3_number[33:11];
      3'd2:    s3_out_of_range = |s3_number[33:14];
      3'd3:    s3_out_of_range = |s3_number[33:17];
      3'd4:    s3_out_of_range = |s3_number[33:20];
      3'd5:    s3_out_of_range = |s3_number[33:23];
      3'd6:    s3_out_of_range = |s3_number[33:26];
      default: s3_out_of_range = |s3_number[33:29];
    endcase
  end

  assign owt_compare_line = s3_line;

  // ==========================================================================
  // Stage flow
  // ==========================================================================

  // S3 moves on while S4 has a free place at the start of the cycle, so
  // that the S4 decision reaches only the S4 registers
  wire        s3_advance = s3_valid & !(s4_valid & spare_valid) & !flush;
  wire        s3_open = !s3_valid | s3_advance;
  wire        s2_reuse;
  wire        lookahead_request;
  wire [6:0]  lookahead_set;
  wire        last_leaf_hit;
  wire [1:0]  last_leaf_way;
  wire        last_mac_hit;
  wire [1:0]  last_mac_way;
  wire        s2_advance = s2_valid & (tag_grant | s2_reuse) & s3_open & !flush;
  wire        s2_open = !s2_valid | s2_advance;

  wire        s2_tag_request = s2_valid & !s2_reuse;

  assign tag_request = s2_tag_request | lookahead_request;
  assign tag_set = s2_tag_request ? s2_number[9:3] : lookahead_set;
  assign queue_take = s2_open & queue_valid & !flush;

  // S4 head: the spare, else S3, when the head passes or is empty
  wire        head_from_spare = spare_valid & (s4_pass | !s4_valid);
  wire        head_from_s3 = !spare_valid & s3_advance & (s4_pass | !s4_valid);
  wire        spare_from_s3 = s3_advance & !head_from_s3;


  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_fresh <= 1'b0;
      s4_valid <= 1'b0;
      spare_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      if (flush) begin
        s2_valid <= replay_valid;
        s3_valid <= 1'b0;
        s4_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (s2_open)
          s2_valid <= queue_valid;
        if (s3_open)
          s3_valid <= s2_advance;
        if (s4_pass || !s4_valid)
          s4_valid <= spare_valid | s3_advance;
        spare_valid <= (spare_valid & !head_from_spare) | spare_from_s3;
      end
      s3_fresh <= s2_advance & !s2_reuse;
      if (s5_done)
        s5_valid <= 1'b0;
      if (s4_to_s5)
        s5_valid <= 1'b1;
    end
  end

  // Stage registers behind clock gates
  wire        s2_clock;
  wire        s3_clock;
  wire        s4_clock;
  wire        spare_clock;
  wire        s5_clock;

  mie_clock_gate u_s2_gate (
      .clk         (clk),
      .enable      (replay_valid | queue_take),
      .test_enable (scan_en),
      .gated_clk   (s2_clock)
  );

  mie_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      (s2_advance),
      .test_enable (scan_en),
      .gated_clk   (s3_clock)
  );

  mie_clock_gate u_s4_gate (
      .clk         (clk),
      .enable      (head_from_spare | head_from_s3),
      .test_enable (scan_en),
      .gated_clk   (s4_clock)
  );

  mie_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_from_s3),
      .test_enable (scan_en),
      .gated_clk   (spare_clock)
  );

  mie_clock_gate u_s5_gate (
      .clk         (clk),
      .enable      (s4_to_s5),
      .test_enable (scan_en),
      .gated_clk   (s5_clock)
  );

  // S2
  always @(posedge s2_clock) begin
    if (replay_valid) begin
      s2_write <= replay_write;
      s2_line <= replay_line;
      s2_number <= replay_number;
      s2_tag <= replay_tag;
      s2_wb_index <= replay_wb_index;
      s2_replay <= 1'b1;
      s2_fill_index <= replay_fill_index;
    end else begin
      s2_write <= queue_write;
      s2_line <= queue_line;
      s2_number <= queue_number;
      s2_tag <= queue_tag;
      s2_wb_index <= queue_wb_index;
      s2_replay <= 1'b0;
      s2_fill_index <= 4'd0;
    end
  end

  // S3
  always @(posedge s3_clock) begin
    s3_write <= s2_write;
    s3_line <= s2_line;
    s3_number <= s2_number;
    s3_tag <= s2_tag;
    s3_wb_index <= s2_wb_index;
    s3_replay <= s2_replay;
    s3_fill_index <= s2_fill_index;
  end

  always @(posedge clk) begin
    if (s2_advance & s2_reuse) begin
      s3_held_leaf_hit <= last_leaf_hit;
      s3_held_leaf_way <= last_leaf_way;
      s3_held_mac_hit <= last_mac_hit;
      s3_held_mac_way <= last_mac_way;
    end else if (s3_fresh) begin
      s3_held_leaf_hit <= fresh_leaf_hit;
      s3_held_leaf_way <= fresh_leaf_way;
      s3_held_mac_hit <= fresh_mac_hit;
      s3_held_mac_way <= fresh_mac_way;
    end
  end

  // ==========================================================================
  // Tag lookahead, eight lanes only
  // ==========================================================================

  // A request of the group last looked up reuses that result and leaves
  // the tag port free. In such cycles the tags of the next group are read,
  // so that its open lines can be loaded before its first request reaches
  // S5. Every walker tag write drops both results, because it may change
  // either set.
  generate
    if (LOOKAHEAD) begin : lookahead
      reg         last_valid_q;
      reg  [25:0] last_group_q;
      reg         last_leaf_hit_q;
      reg  [1:0]  last_leaf_way_q;
      reg         last_mac_hit_q;
      reg  [1:0]  last_mac_way_q;
      reg         read_valid_q;
      reg  [25:0] read_group_q;
      reg         reading_q;
      reg         ahead_valid_q;
      reg  [25:0] ahead_group_q;
      reg  [1:0]  ahead_leaf_way_q;
      reg         ahead_mac_hit_q;
      reg  [1:0]  ahead_mac_way_q;

      wire [25:0] s2_group = s2_number[28:3];
      wire [25:0] next_group = last_group_q + 26'd1;
      wire        want = last_valid_q & !(read_valid_q & (read_group_q == next_group));
      wire        granted = lookahead_request & tag_grant;

      reg         ahead_leaf_hit;
      reg  [1:0]  ahead_leaf_lookup;
      reg         ahead_mac_lookup_hit;
      reg  [1:0]  ahead_mac_lookup;
      integer     ahead_way;

      always @(*) begin
        ahead_leaf_hit = 1'b0;
        ahead_leaf_lookup = 2'd0;
        ahead_mac_lookup_hit = 1'b0;
        ahead_mac_lookup = 2'd0;
        for (ahead_way = 0; ahead_way < 4; ahead_way = ahead_way + 1) begin
          if (tag_words[ahead_way*30 +: 30] == {1'b1, 3'd0, read_group_q}) begin
            ahead_leaf_hit = 1'b1;
            ahead_leaf_lookup = ahead_way[1:0];
          end
          if (tag_words[ahead_way*30 +: 30] == {1'b1, 3'd7, read_group_q}) begin
            ahead_mac_lookup_hit = 1'b1;
            ahead_mac_lookup = ahead_way[1:0];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          last_valid_q <= 1'b0;
          read_valid_q <= 1'b0;
          reading_q <= 1'b0;
          ahead_valid_q <= 1'b0;
        end else if (walker_tag_write) begin
          last_valid_q <= 1'b0;
          read_valid_q <= 1'b0;
          reading_q <= 1'b0;
          ahead_valid_q <= 1'b0;
        end else begin
          if (s3_fresh)
            last_valid_q <= 1'b1;
          if (granted)
            read_valid_q <= 1'b1;
          reading_q <= granted;
          if (reading_q)
            ahead_valid_q <= ahead_leaf_hit;
        end
      end

      always @(posedge clk) begin
        if (s3_fresh) begin
          last_group_q <= s3_group;
          last_leaf_hit_q <= fresh_leaf_hit;
          last_leaf_way_q <= fresh_leaf_way;
          last_mac_hit_q <= fresh_mac_hit;
          last_mac_way_q <= fresh_mac_way;
        end
        if (granted)
          read_group_q <= next_group;
        if (reading_q) begin
          ahead_group_q <= read_group_q;
          ahead_leaf_way_q <= ahead_leaf_lookup;
          ahead_mac_hit_q <= ahead_mac_lookup_hit;
          ahead_mac_way_q <= ahead_mac_lookup;
        end
      end

      assign s2_reuse = s2_valid & last_valid_q & (s2_group == last_group_q);
      assign lookahead_request = want & !(s2_valid & !s2_reuse);
      assign lookahead_set = next_group[6:0];
      assign last_leaf_hit = last_leaf_hit_q;
      assign last_leaf_way = last_leaf_way_q;
      assign last_mac_hit = last_mac_hit_q;
      assign last_mac_way = last_mac_way_q;
      assign near_valid = s3_valid & s3_leaf_hit & !s3_out_of_range;
      assign near_group = s3_group;
      assign near_leaf_way = s3_leaf_way;
      assign near_mac_hit = s3_mac_hit;
      assign near_mac_way = s3_mac_way;
      assign near_read = !s3_write;
      assign ahead_valid = ahead_valid_q;
      assign ahead_group = ahead_group_q;
      assign ahead_leaf_way = ahead_leaf_way_q;
      assign ahead_mac_hit = ahead_mac_hit_q;
      assign ahead_mac_way = ahead_mac_way_q;
    end else begin : no_lookahead
      assign s2_reuse = 1'b0;
      assign lookahead_request = 1'b0;
      assign lookahead_set = s2_number[9:3];
      assign last_leaf_hit = 1'b0;
      assign last_leaf_way = 2'd0;
      assign last_mac_hit = 1'b0;
      assign last_mac_way = 2'd0;
      assign near_valid = 1'b0;
      assign near_group = 26'd0;
      assign near_leaf_way = 2'd0;
      assign near_mac_hit = 1'b0;
      assign near_mac_way = 2'd0;
      assign near_read = 1'b0;
      assign ahead_valid = 1'b0;
      assign ahead_group = 26'd0;
      assign ahead_leaf_way = 2'd0;
      assign ahead_mac_hit = 1'b0;
      assign ahead_mac_way = 2'd0;
    end
  endgenerate

  // S4 head and spare. The match vectors also take late allocations while
  // their requests wait, so they stay on the free-running clock.
  always @(posedge s4_clock) begin
    if (head_from_spare) begin
      s4_write <= spare_write;
      s4_line <= spare_line;
      s4_number <= spare_number;
      s4_tag <= spare_tag;
      s4_wb_index <= spare_wb_index;
      s4_replay <= spare_replay;
      s4_fill_index <= spare_fill_index;
      s4_leaf_hit <= spare_leaf_hit;
      s4_leaf_way <= spare_leaf_way;
      s4_mac_hit <= spare_mac_hit;
      s4_mac_way <= spare_mac_way;
      s4_out_of_range <= spare_out_of_range;
    end else begin
      s4_write <= s3_write;
      s4_line <= s3_line;
      s4_number <= s3_number;
      s4_tag <= s3_tag;
      s4_wb_index <= s3_wb_index;
      s4_replay <= s3_replay;
      s4_fill_index <= s3_fill_index;
      s4_leaf_hit <= s3_leaf_hit;
      s4_leaf_way <= s3_leaf_way;
      s4_mac_hit <= s3_mac_hit;
      s4_mac_way <= s3_mac_way;
      s4_out_of_range <= s3_out_of_range;
    end
  end

  always @(posedge spare_clock) begin
    spare_write <= s3_write;
    spare_line <= s3_line;
    spare_number <= s3_number;
    spare_tag <= s3_tag;
    spare_wb_index <= s3_wb_index;
    spare_replay <= s3_replay;
    spare_fill_index <= s3_fill_index;
    spare_leaf_hit <= s3_leaf_hit;
    spare_leaf_way <= s3_leaf_way;
    spare_mac_hit <= s3_mac_hit;
    spare_mac_way <= s3_mac_way;
    spare_out_of_range <= s3_out_of_range;
  end

  always @(posedge clk) begin
    if (head_from_spare)
      s4_owt_match <= spare_owt_match | spare_late;
    else if (head_from_s3)
      s4_owt_match <= owt_compare_match;
    else
      s4_owt_match <= head_match;
    if (spare_from_s3)
      spare_owt_match <= owt_compare_match;
    else
      spare_owt_match <= spare_owt_match | spare_late;
  end

  // S5
  always @(posedge s5_clock) begin
    s5_write <= s4_write;
    s5_line <= s4_line;
    s5_number <= s4_number;
    s5_tag <= s4_tag;
    s5_leaf_way <= s4_leaf_way;
    s5_mac_way <= s4_mac_way;
    s5_owt_index <= owt_tail_index;
  end

  // ==========================================================================
  // Pins and idle
  // ==========================================================================

  wire [3:0]  leaf_bit = 4'd1 << s5_leaf_way;
  wire [3:0]  mac_bit = 4'd1 << s5_mac_way;

  assign pin_ways = (s5_valid && s5_group[6:0] == pin_set) ? (leaf_bit | mac_bit) : 4'd0;

  assign s5_busy = s5_valid;
  assign s5_is_write = s5_write;

  assign idle = !s2_valid & !s3_valid & !s4_valid & !spare_valid & !s5_valid;

endmodule
