// ============================================================================
// mie_open_pair.v
// Two open-line entries with write back and preload
// ============================================================================

module mie_open_pair (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Cache data port, read data two cycles after a granted read
    output wire         data_request,
    output wire         data_write,
    output wire [6:0]   data_set,
    output wire [1:0]   data_way,
    output wire [511:0] data_wdata,
    input  wire         data_grant,
    input  wire [511:0] data_rdata,

    // Request in S5
    input  wire         s5_valid,
    input  wire         s5_write,
    input  wire [25:0]  s5_group,
    input  wire [1:0]   s5_leaf_way,
    input  wire [1:0]   s5_mac_way,
    input  wire [2:0]   s5_slot,
    output wire         counter_ready,
    output wire         mac_ready,
    output wire [55:0]  counter_slot_value,
    output wire [55:0]  mac_slot_value,
    input  wire         counter_increment,
    input  wire [2:0]   counter_increment_slot,
    input  wire [55:0]  counter_increment_value,

    // Request in S3, and the group after the last one looked up
    input  wire         near_valid,
    input  wire [25:0]  near_group,
    input  wire [1:0]   near_leaf_way,
    input  wire         near_mac_hit,
    input  wire [1:0]   near_mac_way,
    input  wire         near_read,
    input  wire         ahead_valid,
    input  wire [25:0]  ahead_group,
    input  wire [1:0]   ahead_leaf_way,
    input  wire         ahead_mac_hit,
    input  wire [1:0]   ahead_mac_way,

    // Victim search and cache writes of others
    input  wire         walker_hold,
    input  wire         walker_tag_write,
    input  wire [6:0]   walker_tag_set,
    input  wire [1:0]   walker_tag_way,
    input  wire         walker_data_write,
    input  wire [6:0]   walker_data_set,
    input  wire [1:0]   walker_data_way,
    input  wire         mac_invalidate,
    input  wire [6:0]   mac_invalidate_set,
    input  wire [1:0]   mac_invalidate_way,

    // Leaf node of the walker's group
    input  wire [25:0]  walker_group,
    output wire         walker_counter_valid,
    output wire [447:0] walker_counter_data,

    // Victim pins
    input  wire [6:0]   pin_set,
    output wire [3:0]   pin_ways
);

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // An entry holds the leaf node of one group (loading or loaded) and, for
  // reads, its MAC line. A load's data lands two cycles after its grant.
  reg  [1:0]   held_q;
  reg  [1:0]   counter_valid_q;
  reg  [1:0]   counter_access_q;
  reg  [1:0]   counter_landing_q;
  reg  [1:0]   dirty_q;
  reg  [1:0]   mac_held_q;
  reg  [1:0]   mac_valid_q;
  reg  [1:0]   mac_access_q;
  reg  [1:0]   mac_landing_q;
  reg  [25:0]  group_q [0:1];
  reg  [1:0]   leaf_way_q [0:1];
  reg  [1:0]   mac_way_q [0:1];
  wire [447:0] counter_data [0:1];
  wire [447:0] mac_data [0:1];

  wire [1:0]   s5_hit;
  wire [1:0]   near_hit;
  wire [1:0]   ahead_hit;
  wire [1:0]   walker_hit;
  wire [1:0]   leaf_killed;
  wire [1:0]   mac_killed;
  wire [1:0]   idle_entry;
  wire [1:0]   free_entry;

  genvar e;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_state
      assign s5_hit[e] = held_q[e] & (group_q[e] == s5_group);
      assign near_hit[e] = held_q[e] & (group_q[e] == near_group);
      assign ahead_hit[e] = held_q[e] & (group_q[e] == ahead_group);
      assign walker_hit[e] = counter_valid_q[e] & (group_q[e] == walker_group);

      // A walker write to an entry's line, or a merge into its MAC line,
      // makes the copy stale
      assign leaf_killed[e] = held_q[e] &
                              ((walker_tag_write & (walker_tag_set == group_q[e][6:0]) &
                                (walker_tag_way == leaf_way_q[e])) |
                               (walker_data_write & (walker_data_set == group_q[e][6:0]) &
                                (walker_data_way == leaf_way_q[e])));
      assign mac_killed[e] = mac_held_q[e] &
                             ((walker_tag_write & (walker_tag_set == group_q[e][6:0]) &
                               (walker_tag_way == mac_way_q[e])) |
                              (walker_data_write & (walker_data_set == group_q[e][6:0]) &
                               (walker_data_way == mac_way_q[e])) |
                              (mac_invalidate & (mac_invalidate_set == group_q[e][6:0]) &
                               (mac_invalidate_way == mac_way_q[e])));

      // No load in flight and nothing to write back
      assign idle_entry[e] = ~counter_access_q[e] & ~counter_landing_q[e] & ~mac_access_q[e] &
                             ~mac_landing_q[e] & ~dirty_q[e];
      assign free_entry[e] = idle_entry[e] & ~(s5_valid & s5_hit[e]);
    end
  endgenerate

  // ==========================================================================
  // Data port requests
  // ==========================================================================

  // The walker reads the pins in the first cycle of its hold and, finding
  // no victim, again three cycles later. Entries that S5 does not need are
  // dropped at the hold, and none is preloaded until the next pin read, so
  // that the pair never pins more ways than a single open line would.
  reg  [1:0]  hold_seen_q;
  reg         reads_q;

  always @(posedge clk) begin
    if (rst) begin
      hold_seen_q <= 2'd0;
      reads_q <= 1'b0;
    end else begin
      hold_seen_q <= {hold_seen_q[0], walker_hold};
      if (near_valid)
        reads_q <= near_read;
    end
  end

  wire [1:0]  dropped = {2{walker_hold}} & held_q & idle_entry & ~s5_hit;

  // In order: the counter and MAC line for S5, a write back, the lines of
  // the S3 request's group, then those of the group looked ahead. A load
  // for the group looked ahead leaves the S3 request's group in place.
  wire        s5_entry = s5_hit[1];
  wire        s5_held = |s5_hit;
  wire        near_entry = near_hit[1];
  wire        near_held = |near_hit;
  wire        ahead_entry = ahead_hit[1];
  wire        ahead_held = |ahead_hit;
  wire [1:0]  ahead_free = free_entry & ~near_hit;
  wire [1:0]  back_entries = dirty_q & ~s5_hit;
  wire        back_pick = ~back_entries[0];

  wire        want_s5_counter = s5_valid & ~s5_held & (|free_entry);
  wire        want_s5_mac = s5_valid & ~s5_write & s5_held & ~mac_held_q[s5_entry];
  wire        want_back = |back_entries;
  wire        near_needed = near_valid & ~near_held & ~(s5_valid & (near_group == s5_group));
  wire        want_near_counter = near_needed & (|free_entry);
  wire        want_near_mac = near_valid & near_read & near_held & near_mac_hit &
                              ~mac_held_q[near_entry] & ~(s5_valid & s5_hit[near_entry]);
  wire        want_ahead_counter = ahead_valid & ~ahead_held & (|ahead_free) & ~near_needed &
                                   ~(s5_valid & (ahead_group == s5_group));
  wire        want_ahead_mac = ahead_valid & reads_q & ahead_held & ahead_mac_hit &
                               ~mac_held_q[ahead_entry] & ~(s5_valid & s5_hit[ahead_entry]);

  // A load is not started against a tag write of the same cycle
  wire        load_allowed = ~walker_tag_write;
  wire        preload_allowed = load_allowed & ~walker_hold & ~(|hold_seen_q);

  wire        do_s5_counter = want_s5_counter & load_allowed;
  wire        do_s5_mac = ~want_s5_counter & want_s5_mac & load_allowed;
  wire        do_back = ~want_s5_counter & ~want_s5_mac & want_back;
  wire        before_near = ~want_s5_counter & ~want_s5_mac & ~want_back & preload_allowed;
  wire        do_near_counter = before_near & want_near_counter;
  wire        do_near_mac = before_near & ~want_near_counter & want_near_mac;
  wire        before_ahead = before_near & ~want_near_counter & ~want_near_mac;
  wire        do_ahead_counter = before_ahead & want_ahead_counter;
  wire        do_ahead_mac = before_ahead & ~want_ahead_counter & want_ahead_mac;

  wire        do_counter = do_s5_counter | do_near_counter | do_ahead_counter;
  wire        do_mac = do_s5_mac | do_near_mac | do_ahead_mac;
  wire        counter_load = data_grant & do_counter;
  wire        mac_load = data_grant & do_mac;
  wire        written_back = data_grant & do_back;
  wire        load_entry = do_ahead_counter ? ~ahead_free[0] : ~free_entry[0];
  wire        mac_entry = do_s5_mac ? s5_entry : do_near_mac ? near_entry : ahead_entry;
  wire [25:0] load_group = do_s5_counter ? s5_group : do_near_counter ? near_group : ahead_group;
  wire [1:0]  load_leaf_way = do_s5_counter ? s5_leaf_way : do_near_counter ? near_leaf_way :
                                                                               ahead_leaf_way;
  wire [1:0]  load_mac_way = do_s5_mac ? s5_mac_way : do_near_mac ? near_mac_way : ahead_mac_way;
  wire [25:0] mac_group = do_s5_mac ? s5_group : do_near_mac ? near_group : ahead_group;

  assign data_request = do_counter | do_mac | do_back;
  assign data_write = do_back;
  assign data_set = do_back ? group_q[back_pick][6:0] : do_counter ? load_group[6:0] : mac_group[6:0];
  assign data_way = do_back ? leaf_way_q[back_pick] : do_counter ? load_leaf_way : load_mac_way;

  // The cache takes write data in the cycle after the grant
  reg         back_entry_q;

  always @(posedge clk) begin
    if (written_back)
      back_entry_q <= back_pick;
  end

  assign data_wdata = {64'd0, counter_data[back_entry_q]};

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  wire        increment_entry = s5_entry;

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_update
      wire load_here = counter_load & (load_entry == e);
      wire mac_load_here = mac_load & (mac_entry == e);

      always @(posedge clk) begin
        if (rst) begin
          held_q[e] <= 1'b0;
          counter_valid_q[e] <= 1'b0;
          counter_access_q[e] <= 1'b0;
          counter_landing_q[e] <= 1'b0;
          dirty_q[e] <= 1'b0;
          mac_held_q[e] <= 1'b0;
          mac_valid_q[e] <= 1'b0;
          mac_access_q[e] <= 1'b0;
          mac_landing_q[e] <= 1'b0;
        end else begin
          counter_access_q[e] <= load_here;
          counter_landing_q[e] <= counter_access_q[e] & ~leaf_killed[e];
          mac_access_q[e] <= mac_load_here;
          mac_landing_q[e] <= mac_access_q[e] & ~mac_killed[e];

          if (load_here) begin
            held_q[e] <= 1'b1;
            counter_valid_q[e] <= 1'b0;
            dirty_q[e] <= 1'b0;
            mac_held_q[e] <= 1'b0;
            mac_valid_q[e] <= 1'b0;
          end else if (leaf_killed[e] | dropped[e] | (written_back & (back_pick == e))) begin
            held_q[e] <= 1'b0;
            counter_valid_q[e] <= 1'b0;
            dirty_q[e] <= 1'b0;
            mac_held_q[e] <= 1'b0;
            mac_valid_q[e] <= 1'b0;
          end else begin
            if (counter_landing_q[e])
              counter_valid_q[e] <= 1'b1;
            if (counter_increment & (increment_entry == e))
              dirty_q[e] <= 1'b1;
            if (mac_load_here) begin
              mac_held_q[e] <= 1'b1;
              mac_valid_q[e] <= 1'b0;
            end else if (mac_killed[e]) begin
              mac_held_q[e] <= 1'b0;
              mac_valid_q[e] <= 1'b0;
            end else if (mac_landing_q[e]) begin
              mac_valid_q[e] <= 1'b1;
            end
          end
        end
      end

      // Loads come late in the cycle, from the data-port grant
      always @(posedge clk) begin
        if (load_here) begin
          group_q[e] <= load_group;
          leaf_way_q[e] <= load_leaf_way;
        end
        if (mac_load_here)
          mac_way_q[e] <= load_mac_way;
      end

      // Counters, one gate per slot
      genvar slot;

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_counter
        wire        slot_clock;
        wire        slot_increment = counter_increment & (increment_entry == e) &
                                     (counter_increment_slot == slot);
        reg  [55:0] counter;

        mie_clock_gate u_gate (
            .clk         (clk),
            .enable      (counter_landing_q[e] | slot_increment),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always @(posedge slot_clock) begin
          if (counter_landing_q[e])
            counter <= data_rdata[slot*56 +: 56];
          else
            counter <= counter_increment_value;
        end

        assign counter_data[e][slot*56 +: 56] = counter;
      end

      wire        mac_clock;
      reg  [447:0] mac_line;
      integer     mac_slot;

      mie_clock_gate u_mac_gate (
          .clk         (clk),
          .enable      (mac_landing_q[e]),
          .test_enable (scan_en),
          .gated_clk   (mac_clock)
      );

      always @(posedge mac_clock) begin
        for (mac_slot = 0; mac_slot < 8; mac_slot = mac_slot + 1)
          mac_line[mac_slot*56 +: 56] <= data_rdata[mac_slot*64 +: 56];
      end

      assign mac_data[e] = mac_line;
    end
  endgenerate

  // ==========================================================================
  // Views
  // ==========================================================================

  assign counter_ready = s5_held & counter_valid_q[s5_entry];
  assign mac_ready = s5_held & mac_valid_q[s5_entry];
  assign counter_slot_value = counter_data[s5_entry][s5_slot*56 +: 56];
  assign mac_slot_value = mac_data[s5_entry][s5_slot*56 +: 56];

  // Only a written entry differs from the cache
  assign walker_counter_valid = |walker_hit;
  assign walker_counter_data = counter_data[walker_hit[1]];

  // ==========================================================================
  // Pins
  // ==========================================================================

  wire [3:0] leaf_pin_0 = (held_q[0] && group_q[0][6:0] == pin_set) ? (4'd1 << leaf_way_q[0]) : 4'd0;
  wire [3:0] leaf_pin_1 = (held_q[1] && group_q[1][6:0] == pin_set) ? (4'd1 << leaf_way_q[1]) : 4'd0;
  wire [3:0] mac_pin_0 = (mac_held_q[0] && group_q[0][6:0] == pin_set) ? (4'd1 << mac_way_q[0]) : 4'd0;
  wire [3:0] mac_pin_1 = (mac_held_q[1] && group_q[1][6:0] == pin_set) ? (4'd1 << mac_way_q[1]) : 4'd0;

  assign pin_ways = leaf_pin_0 | leaf_pin_1 | mac_pin_0 | mac_pin_1;

endmodule
