// ============================================================================
// mie_walker.v
// Counter-tree walker: fills, evictions and direct updates
// ============================================================================

module mie_walker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   cfg_depth,
    input  wire [33:0]  cfg_meta_base,

    // Walk queue head
    input  wire         walk_valid,
    input  wire         walk_write,
    input  wire [25:0]  walk_group,
    input  wire [7:0]   walk_tag,
    input  wire [5:0]   walk_wb_index,
    output wire         walk_pop,

    // Ordering table
    output wire         eviction_alloc,
    output wire [25:0]  eviction_group,
    output wire         eviction_retire,
    output wire         fill_retire,

    // Request pipe
    output wire         replay_valid,
    input  wire         replay_passed,
    output wire         hold_pipe,

    // Tag port
    output reg          tag_request,
    output reg          tag_write,
    output reg  [6:0]   tag_set,
    output reg  [1:0]   tag_way,
    output reg  [29:0]  tag_word,
    input  wire [119:0] tag_words,

    // Data port
    output reg          data_request,
    output reg          data_write,
    output reg  [6:0]   data_set,
    output reg  [1:0]   data_way,
    output wire [511:0] data_wdata,
    output reg          data_dirty,
    input  wire         data_grant,
    input  wire [511:0] data_rdata,

    // Dirty flag of the victim
    output wire [6:0]   dirty_set,
    output wire [1:0]   dirty_way,
    input  wire         dirty_value,

    // Victim choice
    output wire [6:0]   pin_set,
    input  wire [3:0]   pin_ways,
    output wire [3:0]   victim_valid_ways,
    output wire [3:0]   victim_pins,
    input  wire         victim_found,
    input  wire [1:0]   victim_way,
    output wire         victim_take,

    // Open counter register
    input  wire         open_counter_valid,
    input  wire [25:0]  open_counter_group,
    input  wire [447:0] open_counter_data,

    // Root store
    output reg          root_read,
    output reg          root_write,
    output reg  [7:0]   root_index,
    output wire [55:0]  root_write_value,
    input  wire [55:0]  root_read_value,

    // Cipher
    output wire         cipher_valid,
    output wire [7:0]   cipher_kind,
    output wire [55:0]  cipher_counter,
    output wire [33:0]  cipher_tweak,
    input  wire         pad_valid,
    input  wire [55:0]  pad_value,

    // Hash
    output wire         hash_valid,
    output wire [511:0] hash_line,
    input  wire         hash_ready,
    input  wire         hash_done,
    input  wire [55:0]  hash_value,

    // Memory
    output wire         ar_valid,
    output wire [33:0]  ar_line,
    input  wire         ar_ready,
    input  wire         r_valid,
    input  wire [511:0] r_data,
    input  wire         r_error,
    output wire         aw_valid,
    output wire [33:0]  aw_line,
    output wire [511:0] w_data,
    input  wire         aw_ready,
    input  wire         b_valid,

    // Failed walks
    input  wire         rq_ok,
    output wire         rq_push,
    output wire [7:0]   rq_tag,
    output wire         fail_free_valid,
    output wire [5:0]   fail_free_index,
    output wire         set_tree_error,
    output wire         set_write_dropped,

    output wire         idle
);

  // ==========================================================================
  // States
  // ==========================================================================

  localparam [5:0] W_IDLE          = 6'd0;
  localparam [5:0] W_LEAF_READ     = 6'd1;
  localparam [5:0] W_LEAF_CHECK    = 6'd2;
  localparam [5:0] W_ANC_READ      = 6'd3;
  localparam [5:0] W_ANC_CHECK     = 6'd4;
  localparam [5:0] W_FILL_START    = 6'd5;
  localparam [5:0] W_FILL_PC       = 6'd6;
  localparam [5:0] W_FILL_PC_ROOT  = 6'd7;
  localparam [5:0] W_FILL_PC_CACHE = 6'd8;
  localparam [5:0] W_FILL_FETCH    = 6'd9;
  localparam [5:0] W_FILL_CHECK    = 6'd10;
  localparam [5:0] W_FILL_VERIFY   = 6'd11;
  localparam [5:0] W_FILL_INSTALL  = 6'd12;
  localparam [5:0] W_FILL_TAG      = 6'd13;
  localparam [5:0] W_MAC_READ      = 6'd14;
  localparam [5:0] W_MAC_CHECK     = 6'd15;
  localparam [5:0] W_MAC_COUNTERS  = 6'd16;
  localparam [5:0] W_MAC_CAPTURE   = 6'd17;
  localparam [5:0] W_MAC_ZERO      = 6'd18;
  localparam [5:0] W_MAC_LOADED    = 6'd19;
  localparam [5:0] W_MAC_INSTALL   = 6'd20;
  localparam [5:0] W_MAC_TAG       = 6'd21;
  localparam [5:0] W_DONE          = 6'd22;
  localparam [5:0] W_REPLAY        = 6'd23;
  localparam [5:0] W_REPLAY_WAIT   = 6'd24;
  localparam [5:0] W_FAIL          = 6'd25;
  localparam [5:0] W_FAIL_ANSWER   = 6'd26;
  localparam [5:0] V_READ          = 6'd27;
  localparam [5:0] V_CAPTURE       = 6'd28;
  localparam [5:0] V_PINS          = 6'd29;
  localparam [5:0] V_CHOOSE        = 6'd30;
  localparam [5:0] V_WAIT          = 6'd31;
  localparam [5:0] V_DECIDE        = 6'd32;
  localparam [5:0] E_START         = 6'd33;
  localparam [5:0] E_CAPTURE       = 6'd34;
  localparam [5:0] E_ANC_READ      = 6'd35;
  localparam [5:0] E_ANC_CHECK     = 6'd36;
  localparam [5:0] E_ANC_INCREMENT = 6'd37;
  localparam [5:0] E_ANC_ROOT      = 6'd38;
  localparam [5:0] E_ANC_CAPTURE   = 6'd39;
  localparam [5:0] E_ANC_UPDATE    = 6'd40;
  localparam [5:0] E_ANC_WRITE     = 6'd41;
  localparam [5:0] E_DIRECT_START  = 6'd42;
  localparam [5:0] E_DIRECT_CHECK  = 6'd43;
  localparam [5:0] E_DIRECT_VERIFY = 6'd44;
  localparam [5:0] E_DIRECT_UPDATE = 6'd45;
  localparam [5:0] E_DIRECT_MAC    = 6'd46;
  localparam [5:0] E_DIRECT_NEXT   = 6'd47;
  localparam [5:0] E_VICTIM_MAC    = 6'd48;
  localparam [5:0] E_VICTIM_WRITE  = 6'd49;
  localparam [5:0] E_FAIL          = 6'd50;
  localparam [5:0] P_READ          = 6'd51;
  localparam [5:0] P_READ_WAIT     = 6'd52;
  localparam [5:0] P_WRITE         = 6'd53;
  localparam [5:0] P_WRITE_WAIT    = 6'd54;
  localparam [5:0] P_CRYPTO        = 6'd55;
  localparam [5:0] P_CRYPTO_WAIT   = 6'd56;
  localparam [5:0] E_ANC_ROOT_SAVE = 6'd57;
  localparam [5:0] P_DATA_WAIT     = 6'd58;
  localparam [5:0] P_READ_ADDRESS  = 6'd59;
  localparam [5:0] P_WRITE_ADDRESS = 6'd60;
  localparam [5:0] P_ADDRESS_HIGH  = 6'd61;
  localparam [5:0] E_ANC_ROOT_INC  = 6'd62;

  localparam [2:0] MAC_KIND = 3'd7;

  // ==========================================================================
  // Tree arithmetic
  // ==========================================================================

  // Index of an ancestor, a given number of levels above a node
  function [25:0] ancestor_index;
    input [25:0] index;
    input [2:0]  distance;
    begin
      case (distance)
        3'd0:    ancestor_index = index;
        3'd1:    ancestor_index = {3'd0, index[25:3]};
        3'd2:    ancestor_index = {6'd0, index[25:6]};
        3'd3:    ancestor_index = {9'd0, index[25:9]};
        3'd4:    ancestor_index = {12'd0, index[25:12]};
        3'd5:    ancestor_index = {15'd0, index[25:15]};
        default: ancestor_index = {18'd0, index[25:18]};
      endcase
    end
  endfunction

  function [6:0] node_set;
    input [2:0] level;
    input [6:0] index;
    begin
      node_set = index ^ {level, 4'd0};
    end
  endfunction

  function [7:0] root_of;
    input [25:0] group;
    input [2:0]  top_level;
    begin
      case (top_level)
        3'd0:    root_of = group[7:0];
        3'd1:    root_of = group[10:3];
        3'd2:    root_of = group[13:6];
        3'd3:    root_of = group[16:9];
        3'd4:    root_of = group[19:12];
        3'd5:    root_of = group[22:15];
        default: root_of = group[25:18];
      endcase
    end
  endfunction

  function [33:0] node_offset;
    input [2:0] level;
    begin
      case (level)
        3'd0:    node_offset = 34'h004000000;
        3'd1:    node_offset = 34'h008000000;
        3'd2:    node_offset = 34'h008800000;
        3'd3:    node_offset = 34'h008900000;
        3'd4:    node_offset = 34'h008920000;
        3'd5:    node_offset = 34'h008924000;
        default: node_offset = 34'h008924800;
      endcase
    end
  endfunction

  // Way holding a tag word, if any
  function [2:0] find_way;
    input [119:0] words;
    input [29:0]  expected;
    integer       way;
    begin
      find_way = 3'd0;
      for (way = 3; way >= 0; way = way - 1) begin
        if (words[way*30 +: 30] == expected)
          find_way = {1'b1, way[1:0]};
      end
    end
  endfunction

  function [55:0] slot_counter;
    input [511:0] line;
    input [2:0]   slot;
    begin
      slot_counter = line[slot*56 +: 56];
    end
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg  [5:0]   state;
  reg  [5:0]   return_state;
  reg  [5:0]   victim_return;

  reg  [2:0]   level;
  reg  [2:0]   scan_level;
  reg          parent_root;
  reg  [6:0]   parent_set;
  reg  [1:0]   parent_way;
  reg  [1:0]   leaf_way;
  reg  [1:0]   mac_way;

  reg  [6:0]   target_set;
  reg  [119:0] target_tags;
  reg  [3:0]   pins_held;
  reg  [1:0]   chosen_way;
  reg  [29:0]  chosen_word;

  wire [511:0] line_buffer;
  reg  [511:0] victim_line;
  reg  [55:0]  parent_counter;
  reg          memory_node;
  reg  [2:0]   memory_level;
  reg  [16:0]  memory_base_high;
  reg  [25:0]  memory_index;
  reg  [33:0]  memory_line;
  reg  [1:0]   memory_carry;
  reg          memory_write;
  reg          memory_error;

  reg  [2:0]   crypto_level;
  reg  [55:0]  crypto_counter;
  reg  [25:0]  crypto_tweak;
  reg  [55:0]  pad_held;
  reg          pad_got;
  reg  [55:0]  hash_held;
  reg          hash_got;
  reg          hash_sent;

  reg  [2:0]   ancestor_level;
  reg          ancestor_root;
  reg  [6:0]   ancestor_set;
  reg  [1:0]   ancestor_way;
  reg  [2:0]   direct_level;
  reg          check_pass;
  reg  [55:0]  old_counter;
  reg  [55:0]  new_counter;
  reg  [55:0]  child_old;
  reg  [55:0]  child_new;
  wire [55:0]  slot_value;
  wire [55:0]  slot_increment;

  reg          pin_a_valid;
  reg  [6:0]   pin_a_set;
  reg  [1:0]   pin_a_way;
  reg          pin_b_valid;
  reg  [6:0]   pin_b_set;
  reg  [1:0]   pin_b_way;

  // ==========================================================================
  // Derived values
  // ==========================================================================

  wire [2:0]   depth = (cfg_depth == 3'd0) ? 3'd1 : cfg_depth;
  wire [2:0]   top_level = depth - 3'd1;
  wire [25:0]  group = walk_group;
  wire [6:0]   group_set = group[6:0];

  wire [25:0]  level_index = ancestor_index(group, level);
  wire [25:0]  scan_index = ancestor_index(group, scan_level);
  wire [7:0]   walk_root_index = root_of(group, top_level);

  wire [2:0]   leaf_lookup = find_way(tag_words, {1'b1, 3'd0, group});
  wire [2:0]   mac_lookup = find_way(tag_words, {1'b1, MAC_KIND, group});
  wire [2:0]   scan_lookup = find_way(tag_words, {1'b1, scan_level, scan_index});

  // Victim being evicted
  wire [2:0]   victim_level = chosen_word[28:26];
  wire [25:0]  victim_index = chosen_word[25:0];
  wire         victim_valid = chosen_word[29];
  wire [25:0]  evict_scan_index = ancestor_index(victim_index, scan_level - victim_level);
  wire [2:0]   evict_lookup = find_way(tag_words, {1'b1, scan_level, evict_scan_index});
  wire [2:0]   child_level = ancestor_level - 3'd1;
  // A first pass runs when a node is missing between ancestor and victim
  wire         first_pass = check_pass & (child_level != victim_level);
  wire [25:0]  direct_index = ancestor_index(victim_index, direct_level - victim_level);
  // Only the slot, and the root index at the top, are taken from these
  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0]  child_index = ancestor_index(victim_index, child_level - victim_level);
  wire [25:0]  below_index = ancestor_index(victim_index, direct_level - 3'd1 - victim_level);
  /* verilator lint_on UNUSEDSIGNAL */

  wire [33:0]  memory_offset = memory_node ? node_offset(memory_level) : 34'd0;
  wire [55:0]  mac_result = hash_held ^ pad_held;
  wire         crypto_complete = (pad_got | pad_valid) & (hash_got | hash_done);
  wire         open_holds_group = open_counter_valid & (open_counter_group == group);

  // Own pins on the target set
  wire [3:0]   pin_a_bit = (pin_a_valid && pin_a_set == target_set) ? (4'd1 << pin_a_way) : 4'd0;
  wire [3:0]   pin_b_bit = (pin_b_valid && pin_b_set == target_set) ? (4'd1 << pin_b_way) : 4'd0;

  assign pin_set = target_set;
  assign victim_valid_ways = {target_tags[119], target_tags[89], target_tags[59], target_tags[29]};
  assign victim_pins = pins_held;
  assign victim_take = (state == V_CHOOSE) & victim_found;
  assign hold_pipe = (state == V_PINS) | (state == V_CHOOSE);

  assign dirty_set = target_set;
  assign dirty_way = chosen_way;

  // ==========================================================================
  // Port requests
  // ==========================================================================

  always @(*) begin
    tag_request = 1'b0;
    tag_write = 1'b0;
    tag_set = group_set;
    tag_way = chosen_way;
    tag_word = 30'd0;
    case (state)
      W_LEAF_READ,
      W_MAC_READ: begin
        tag_request = 1'b1;
      end
      W_ANC_READ: begin
        tag_request = 1'b1;
        tag_set = node_set(scan_level, scan_index[6:0]);
      end
      V_READ: begin
        tag_request = 1'b1;
        tag_set = target_set;
      end
      V_CHOOSE: begin
        tag_request = victim_found;
        tag_write = 1'b1;
        tag_set = target_set;
        tag_way = victim_way;
      end
      W_FILL_TAG: begin
        tag_request = 1'b1;
        tag_write = 1'b1;
        tag_set = target_set;
        tag_word = {1'b1, level, level_index};
      end
      W_MAC_TAG: begin
        tag_request = 1'b1;
        tag_write = 1'b1;
        tag_set = target_set;
        tag_word = {1'b1, MAC_KIND, group};
      end
      E_ANC_READ: begin
        tag_request = 1'b1;
        tag_set = node_set(scan_level, evict_scan_index[6:0]);
      end
      default: begin
      end
    endcase
  end

  always @(*) begin
    data_request = 1'b0;
    data_write = 1'b0;
    data_set = target_set;
    data_way = chosen_way;
    data_dirty = 1'b0;
    case (state)
      W_FILL_PC: begin
        data_request = !parent_root;
        data_set = parent_set;
        data_way = parent_way;
      end
      W_FILL_INSTALL,
      W_MAC_INSTALL: begin
        data_request = 1'b1;
        data_write = 1'b1;
      end
      W_MAC_COUNTERS: begin
        data_request = !open_holds_group;
        data_set = group_set;
        data_way = leaf_way;
      end
      E_START: begin
        data_request = 1'b1;
      end
      E_ANC_INCREMENT: begin
        data_request = !ancestor_root;
        data_set = ancestor_set;
        data_way = ancestor_way;
      end
      E_ANC_WRITE: begin
        data_request = 1'b1;
        data_write = 1'b1;
        data_set = ancestor_set;
        data_way = ancestor_way;
        data_dirty = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign data_wdata = line_buffer;

  always @(*) begin
    root_read = 1'b0;
    root_write = 1'b0;
    root_index = walk_root_index;
    if (state == W_FILL_PC && parent_root)
      root_read = 1'b1;
    if (state == E_ANC_INCREMENT && ancestor_root) begin
      root_read = 1'b1;
      root_index = child_index[7:0];
    end
    if (state == E_ANC_ROOT_SAVE) begin
      root_write = 1'b1;
      root_index = child_index[7:0];
    end
  end

  assign root_write_value = new_counter;

  // Cipher, hash and memory
  assign cipher_valid = state == P_CRYPTO;
  assign cipher_kind = {5'b00010, crypto_level};
  assign cipher_counter = crypto_counter;
  assign cipher_tweak = {8'd0, crypto_tweak};

  assign hash_valid = ((state == P_CRYPTO) | (state == P_CRYPTO_WAIT)) & !hash_sent;

  genvar word;

  generate
    for (word = 0; word < 8; word = word + 1) begin : g_hash_word
      assign hash_line[word*64 +: 64] = {8'd0, line_buffer[word*56 +: 56]};
    end
  endgenerate

  assign ar_valid = state == P_READ;
  assign ar_line = memory_line;
  assign aw_valid = state == P_WRITE;
  assign aw_line = memory_line;
  assign w_data = line_buffer;

  // Failure answers
  assign rq_push = (state == W_FAIL_ANSWER) & !walk_write & rq_ok;
  assign rq_tag = walk_tag;
  assign fail_free_valid = (state == W_FAIL_ANSWER) & walk_write;
  assign fail_free_index = walk_wb_index;
  assign set_write_dropped = fail_free_valid;
  assign set_tree_error = fail_free_valid | (state == E_FAIL);

  assign walk_pop = fail_free_valid | rq_push | ((state == W_REPLAY_WAIT) & replay_passed);
  assign fill_retire = state == W_FAIL;
  assign eviction_retire = (state == W_FAIL) | (state == W_DONE);
  assign replay_valid = state == W_REPLAY;

  // Leaf nodes and MAC lines leave an eviction entry
  wire [29:0]  current_word = target_tags[victim_way*30 +: 30];
  wire         victim_word_evicts = current_word[29] &
                                    ((current_word[28:26] == 3'd0) | (current_word[28:26] == MAC_KIND));

  assign eviction_alloc = victim_take & victim_word_evicts;
  assign eviction_group = current_word[25:0];

  assign idle = state == W_IDLE;

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  // Slot indices are taken a cycle ahead, from the state before the one
  // that uses them, to keep the tree arithmetic off the macro and update
  // paths. Their inputs are steady over both states.
  reg  [2:0]   level_slot;
  reg  [2:0]   update_slot;

  always @(posedge clk) begin
    level_slot <= level_index[2:0];
    update_slot <= (state == E_ANC_CAPTURE) ? child_index[2:0] : below_index[2:0];
  end

  assign slot_value = line_buffer[update_slot*56 +: 56];
  assign slot_increment = slot_value + 56'd1;

  // Regions 0 to 7 are the counter slots, region 8 the MAC word
  reg  [8:0]   line_write;
  reg  [511:0] line_next;

  always @(*) begin
    line_write = 9'd0;
    line_next = data_rdata;
    case (state)
      W_FILL_FETCH: begin
        if (parent_counter == 56'd0) begin
          line_write = 9'h1FF;
          line_next = 512'd0;
        end
      end
      W_MAC_COUNTERS: begin
        if (open_holds_group) begin
          line_write = 9'h1FF;
          line_next = {64'd0, open_counter_data};
        end
      end
      W_MAC_CAPTURE,
      E_ANC_CAPTURE: begin
        line_write = 9'h1FF;
      end
      W_MAC_ZERO: begin
        if (line_buffer[447:0] == 448'd0) begin
          line_write = 9'h1FF;
          line_next = 512'd0;
        end
      end
      E_CAPTURE: begin
        if (victim_level == MAC_KIND)
          line_write = 9'h1FF;
      end
      E_ANC_UPDATE,
      E_DIRECT_UPDATE: begin
        line_write = {1'b0, 8'd1 << update_slot};
        line_next = {64'd0, {8{slot_increment}}};
      end
      E_DIRECT_START: begin
        if (direct_level != victim_level && old_counter == 56'd0) begin
          line_write = 9'h1FF;
          line_next = 512'd0;
        end
      end
      E_DIRECT_MAC,
      E_VICTIM_WRITE: begin
        line_write = 9'h100;
        line_next = {8'd0, mac_result, 448'd0};
      end
      E_VICTIM_MAC: begin
        line_write = 9'h1FF;
        line_next = victim_line;
      end
      P_READ_WAIT: begin
        if (r_valid) begin
          line_write = 9'h1FF;
          line_next = r_data;
        end
      end
      default: begin
      end
    endcase
  end

  // Tags of the victim set
  wire         tags_clock;

  mie_clock_gate u_tags_gate (
      .clk         (clk),
      .enable      (state == V_CAPTURE),
      .test_enable (scan_en),
      .gated_clk   (tags_clock)
  );

  always @(posedge tags_clock) begin
    target_tags <= tag_words;
  end

  // Victim line, kept through the ancestor updates
  wire         victim_clock;

  mie_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (state == E_CAPTURE),
      .test_enable (scan_en),
      .gated_clk   (victim_clock)
  );

  always @(posedge victim_clock) begin
    victim_line <= data_rdata;
  end

  // Line registers by region
  genvar region;

  generate
    for (region = 0; region < 9; region = region + 1) begin : g_line
      localparam LOW = region * 56;
      localparam WIDTH = (region == 8) ? 64 : 56;
      wire             region_clock;
      reg  [WIDTH-1:0] bits;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (line_write[region]),
          .test_enable (scan_en),
          .gated_clk   (region_clock)
      );

      always @(posedge region_clock) begin
        bits <= line_next[LOW +: WIDTH];
      end

      assign line_buffer[LOW +: WIDTH] = bits;
    end
  endgenerate

  // ==========================================================================
  // Crypto results
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      pad_got <= 1'b0;
      hash_got <= 1'b0;
      hash_sent <= 1'b0;
    end else begin
      if (state == P_CRYPTO) begin
        pad_got <= 1'b0;
        hash_got <= 1'b0;
      end else begin
        if (pad_valid)
          pad_got <= 1'b1;
        if (hash_done)
          hash_got <= 1'b1;
      end
      if (state == P_CRYPTO_WAIT && crypto_complete)
        hash_sent <= 1'b0;
      else if (hash_valid && hash_ready)
        hash_sent <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pad_valid)
      pad_held <= pad_value;
    if (hash_done)
      hash_held <= hash_value;
  end

  // ==========================================================================
  // Walk state machine
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      state <= W_IDLE;
      pin_a_valid <= 1'b0;
      pin_b_valid <= 1'b0;
    end else begin
      case (state)

        // Lookup of the group
        W_IDLE: begin
          pin_a_valid <= 1'b0;
          pin_b_valid <= 1'b0;
          if (walk_valid)
            state <= W_LEAF_READ;
        end

        W_LEAF_READ: begin
          state <= W_LEAF_CHECK;
        end

        W_LEAF_CHECK: begin
          leaf_way <= leaf_lookup[1:0];
          mac_way <= mac_lookup[1:0];
          if (leaf_lookup[2] && mac_lookup[2]) begin
            state <= W_DONE;
          end else if (leaf_lookup[2]) begin
            state <= W_MAC_READ;
          end else if (depth == 3'd1) begin
            parent_root <= 1'b1;
            level <= 3'd0;
            state <= W_FILL_START;
          end else begin
            scan_level <= 3'd1;
            state <= W_ANC_READ;
          end
        end

        // Ancestor search
        W_ANC_READ: begin
          state <= W_ANC_CHECK;
        end

        W_ANC_CHECK: begin
          if (scan_lookup[2]) begin
            parent_root <= 1'b0;
            parent_set <= node_set(scan_level, scan_index[6:0]);
            parent_way <= scan_lookup[1:0];
            level <= scan_level - 3'd1;
            state <= W_FILL_START;
          end else if (scan_level == top_level) begin
            parent_root <= 1'b1;
            level <= top_level;
            state <= W_FILL_START;
          end else begin
            scan_level <= scan_level + 3'd1;
            state <= W_ANC_READ;
          end
        end

        // Fill of one node of the path
        W_FILL_START: begin
          pin_a_valid <= !parent_root;
          pin_a_set <= parent_set;
          pin_a_way <= parent_way;
          pin_b_valid <= 1'b0;
          target_set <= node_set(level, level_index[6:0]);
          victim_return <= W_FILL_PC;
          state <= V_READ;
        end

        // The victim is evicted before the parent counter and the node are
        // read, because a direct update can change both
        W_FILL_PC: begin
          if (parent_root) begin
            state <= W_FILL_PC_ROOT;
          end else if (data_grant) begin
            return_state <= W_FILL_PC_CACHE;
            state <= P_DATA_WAIT;
          end
        end

        W_FILL_PC_ROOT: begin
          parent_counter <= root_read_value;
          state <= W_FILL_FETCH;
        end

        W_FILL_PC_CACHE: begin
          parent_counter <= slot_counter(data_rdata, level_slot);
          state <= W_FILL_FETCH;
        end

        W_FILL_FETCH: begin
          if (parent_counter == 56'd0) begin
            state <= W_FILL_INSTALL;
          end else begin
            memory_node <= 1'b1;
            memory_level <= level;
            memory_index <= level_index;
            return_state <= W_FILL_CHECK;
            state <= P_READ_ADDRESS;
          end
        end

        W_FILL_CHECK: begin
          if (memory_error) begin
            state <= W_FAIL;
          end else begin
            crypto_level <= level;
            crypto_counter <= parent_counter;
            crypto_tweak <= level_index;
            return_state <= W_FILL_VERIFY;
            state <= P_CRYPTO;
          end
        end

        W_FILL_VERIFY: begin
          if (mac_result != line_buffer[503:448])
            state <= W_FAIL;
          else
            state <= W_FILL_INSTALL;
        end

        W_FILL_INSTALL: begin
          if (data_grant)
            state <= W_FILL_TAG;
        end

        W_FILL_TAG: begin
          parent_root <= 1'b0;
          parent_set <= target_set;
          parent_way <= chosen_way;
          if (level == 3'd0) begin
            leaf_way <= chosen_way;
            state <= W_MAC_READ;
          end else begin
            level <= level - 3'd1;
            state <= W_FILL_START;
          end
        end

        // MAC line
        W_MAC_READ: begin
          state <= W_MAC_CHECK;
        end

        W_MAC_CHECK: begin
          leaf_way <= leaf_lookup[1:0];
          mac_way <= mac_lookup[1:0];
          if (!leaf_lookup[2]) begin
            pin_a_valid <= 1'b0;
            state <= W_LEAF_READ;
          end else if (mac_lookup[2]) begin
            state <= W_DONE;
          end else begin
            pin_a_valid <= 1'b1;
            pin_a_set <= group_set;
            pin_a_way <= leaf_lookup[1:0];
            pin_b_valid <= 1'b0;
            target_set <= group_set;
            victim_return <= W_MAC_COUNTERS;
            state <= V_READ;
          end
        end

        W_MAC_COUNTERS: begin
          if (open_holds_group) begin
            state <= W_MAC_ZERO;
          end else if (data_grant) begin
            return_state <= W_MAC_CAPTURE;
            state <= P_DATA_WAIT;
          end
        end

        W_MAC_CAPTURE: begin
          state <= W_MAC_ZERO;
        end

        W_MAC_ZERO: begin
          if (line_buffer[447:0] == 448'd0) begin
            state <= W_MAC_INSTALL;
          end else begin
            memory_node <= 1'b0;
            memory_index <= group;
            return_state <= W_MAC_LOADED;
            state <= P_READ_ADDRESS;
          end
        end

        W_MAC_LOADED: begin
          if (memory_error)
            state <= W_FAIL;
          else
            state <= W_MAC_INSTALL;
        end

        W_MAC_INSTALL: begin
          if (data_grant)
            state <= W_MAC_TAG;
        end

        W_MAC_TAG: begin
          mac_way <= chosen_way;
          state <= W_DONE;
        end

        // End of the walk
        W_DONE: begin
          pin_a_valid <= 1'b1;
          pin_a_set <= group_set;
          pin_a_way <= leaf_way;
          pin_b_valid <= 1'b1;
          pin_b_set <= group_set;
          pin_b_way <= mac_way;
          state <= W_REPLAY;
        end

        W_REPLAY: begin
          state <= W_REPLAY_WAIT;
        end

        // The pins stay until the initiator passes S4, so that the next walk
        // cannot evict its lines first
        W_REPLAY_WAIT: begin
          if (replay_passed) begin
            pin_a_valid <= 1'b0;
            pin_b_valid <= 1'b0;
            state <= W_IDLE;
          end
        end

        W_FAIL: begin
          pin_a_valid <= 1'b0;
          pin_b_valid <= 1'b0;
          state <= W_FAIL_ANSWER;
        end

        W_FAIL_ANSWER: begin
          if (walk_write || rq_ok)
            state <= W_IDLE;
        end

        // Victim choice
        V_READ: begin
          state <= V_CAPTURE;
        end

        V_CAPTURE: begin
          state <= V_PINS;
        end

        V_PINS: begin
          pins_held <= pin_ways | pin_a_bit | pin_b_bit;
          state <= V_CHOOSE;
        end

        V_CHOOSE: begin
          if (victim_found) begin
            chosen_way <= victim_way;
            chosen_word <= current_word;
            state <= V_DECIDE;
          end else begin
            state <= V_WAIT;
          end
        end

        V_WAIT: begin
          state <= V_PINS;
        end

        V_DECIDE: begin
          if (victim_valid && dirty_value)
            state <= E_START;
          else
            state <= victim_return;
        end

        // Eviction of a dirty victim
        E_START: begin
          if (data_grant) begin
            return_state <= E_CAPTURE;
            state <= P_DATA_WAIT;
          end
        end

        E_CAPTURE: begin
          check_pass <= 1'b1;
          if (victim_level == MAC_KIND) begin
            memory_node <= 1'b0;
            memory_index <= victim_index;
            return_state <= victim_return;
            state <= P_WRITE_ADDRESS;
          end else if (victim_level == top_level) begin
            ancestor_root <= 1'b1;
            ancestor_level <= depth;
            state <= E_ANC_INCREMENT;
          end else begin
            scan_level <= victim_level + 3'd1;
            state <= E_ANC_READ;
          end
        end

        E_ANC_READ: begin
          state <= E_ANC_CHECK;
        end

        E_ANC_CHECK: begin
          if (evict_lookup[2]) begin
            ancestor_root <= 1'b0;
            ancestor_level <= scan_level;
            ancestor_set <= node_set(scan_level, evict_scan_index[6:0]);
            ancestor_way <= evict_lookup[1:0];
            state <= E_ANC_INCREMENT;
          end else if (scan_level == top_level) begin
            ancestor_root <= 1'b1;
            ancestor_level <= depth;
            state <= E_ANC_INCREMENT;
          end else begin
            scan_level <= scan_level + 3'd1;
            state <= E_ANC_READ;
          end
        end

        // The ancestor's counter is read in both passes of a direct update
        // and changed only in the second. check_pass is set at the capture
        // and cleared as the counter is taken, unless a first pass follows.
        E_ANC_INCREMENT: begin
          if (ancestor_root) begin
            state <= E_ANC_ROOT;
          end else if (data_grant) begin
            return_state <= E_ANC_CAPTURE;
            state <= P_DATA_WAIT;
          end
        end

        E_ANC_ROOT: begin
          old_counter <= root_read_value;
          direct_level <= child_level;
          check_pass <= first_pass;
          state <= first_pass ? E_DIRECT_START : E_ANC_ROOT_INC;
        end

        E_ANC_ROOT_INC: begin
          new_counter <= old_counter + 56'd1;
          state <= E_ANC_ROOT_SAVE;
        end

        E_ANC_ROOT_SAVE: begin
          state <= E_DIRECT_START;
        end

        E_ANC_CAPTURE: begin
          state <= E_ANC_UPDATE;
        end

        E_ANC_UPDATE: begin
          old_counter <= slot_value;
          new_counter <= slot_increment;
          direct_level <= child_level;
          check_pass <= first_pass;
          state <= first_pass ? E_DIRECT_START : E_ANC_WRITE;
        end

        E_ANC_WRITE: begin
          if (data_grant)
            state <= E_DIRECT_START;
        end

        // Direct update of the missing nodes above the victim, in two
        // passes. The first (check_pass) reads and checks each node down to
        // the parent, keeps only the counter for the next one and changes
        // nothing. Once the parent has passed, the second increments the
        // ancestor, and reads, checks, updates and writes back each node.
        E_DIRECT_START: begin
          if (direct_level == victim_level) begin
            check_pass <= 1'b0;
            state <= check_pass ? E_ANC_INCREMENT : E_VICTIM_MAC;
          end else if (old_counter == 56'd0) begin
            memory_node <= 1'b1;
            memory_level <= direct_level;
            memory_index <= direct_index;
            state <= E_DIRECT_UPDATE;
          end else begin
            memory_node <= 1'b1;
            memory_level <= direct_level;
            memory_index <= direct_index;
            return_state <= E_DIRECT_CHECK;
            state <= P_READ_ADDRESS;
          end
        end

        E_DIRECT_CHECK: begin
          if (memory_error) begin
            state <= E_FAIL;
          end else begin
            crypto_level <= direct_level;
            crypto_counter <= old_counter;
            crypto_tweak <= direct_index;
            return_state <= E_DIRECT_VERIFY;
            state <= P_CRYPTO;
          end
        end

        E_DIRECT_VERIFY: begin
          if (mac_result != line_buffer[503:448])
            state <= E_FAIL;
          else
            state <= E_DIRECT_UPDATE;
        end

        E_DIRECT_UPDATE: begin
          child_old <= slot_value;
          child_new <= slot_increment;
          crypto_level <= direct_level;
          crypto_counter <= new_counter;
          crypto_tweak <= direct_index;
          return_state <= E_DIRECT_MAC;
          state <= check_pass ? E_DIRECT_NEXT : P_CRYPTO;
        end

        E_DIRECT_MAC: begin
          return_state <= E_DIRECT_NEXT;
          state <= P_WRITE_ADDRESS;
        end

        E_DIRECT_NEXT: begin
          old_counter <= child_old;
          new_counter <= child_new;
          direct_level <= direct_level - 3'd1;
          state <= E_DIRECT_START;
        end

        // Write back of the victim under its new counter
        E_VICTIM_MAC: begin
          crypto_level <= victim_level;
          crypto_counter <= new_counter;
          crypto_tweak <= victim_index;
          return_state <= E_VICTIM_WRITE;
          state <= P_CRYPTO;
        end

        E_VICTIM_WRITE: begin
          memory_node <= 1'b1;
          memory_level <= victim_level;
          memory_index <= victim_index;
          return_state <= victim_return;
          state <= P_WRITE_ADDRESS;
        end

        E_FAIL: begin
          state <= victim_return;
        end

        // Cache, memory and crypto primitives
        P_DATA_WAIT: begin
          state <= return_state;
        end

        // The metadata address is summed over two cycles, low half first.
        // The node offset is added here rather than where the node is
        // chosen, to keep the level select off the adder.
        P_READ_ADDRESS,
        P_WRITE_ADDRESS: begin
          {memory_carry, memory_line[16:0]} <= {2'b00, cfg_meta_base[16:0]} +
                                               {2'b00, memory_offset[16:0]} +
                                               {2'b00, memory_index[16:0]};
          memory_base_high <= cfg_meta_base[33:17] + memory_offset[33:17];
          memory_write <= state == P_WRITE_ADDRESS;
          state <= P_ADDRESS_HIGH;
        end

        P_ADDRESS_HIGH: begin
          memory_line[33:17] <= memory_base_high + {8'd0, memory_index[25:17]} +
                                {15'd0, memory_carry};
          state <= memory_write ? P_WRITE : P_READ;
        end

        P_READ: begin
          if (ar_ready)
            state <= P_READ_WAIT;
        end

        P_READ_WAIT: begin
          if (r_valid) begin
            memory_error <= r_error;
            state <= return_state;
          end
        end

        P_WRITE: begin
          if (aw_ready)
            state <= P_WRITE_WAIT;
        end

        P_WRITE_WAIT: begin
          if (b_valid)
            state <= return_state;
        end

        P_CRYPTO: begin
          state <= P_CRYPTO_WAIT;
        end

        P_CRYPTO_WAIT: begin
          if (crypto_complete)
            state <= return_state;
        end

        default: begin
          state <= W_IDLE;
        end

      endcase
    end
  end

endmodule
