// ============================================================================
// mie_front.v
// Request pipe, ordering, metadata cache and walker
// ============================================================================

module mie_front #(
    parameter MAC_LANES = 4,
    parameter WB_DEPTH  = 64,
    parameter OWT_DEPTH = 64,
    parameter WB_BITS   = $clog2(WB_DEPTH),
    parameter OWT_BITS  = $clog2(OWT_DEPTH),
    parameter AUX_W     = 73 + OWT_BITS
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Configuration
    input  wire [33:0]  cfg_region_base,
    input  wire [33:0]  cfg_meta_base,
    input  wire [2:0]   cfg_depth,
    input  wire         enabled,
    input  wire         load_start,

    // West request channel
    input  wire         w_req_valid,
    output wire         w_req_ready,
    input  wire         w_req_write,
    input  wire [39:0]  w_req_addr,
    input  wire [7:0]   w_req_tag,
    input  wire [511:0] w_req_data,

    // Write buffer
    output wire         wb_wr_en,
    output wire [WB_BITS-1:0] wb_wr_index,
    output wire [511:0] wb_wr_data,
    input  wire         wb_free_valid,
    input  wire [WB_BITS-1:0] wb_free_index,

    // Cipher
    output wire         cph_in_valid,
    output wire [7:0]   cph_in_kind,
    output wire [55:0]  cph_in_counter,
    output wire [33:0]  cph_in_tweak,
    output wire [AUX_W-1:0] cph_in_aux,
    input  wire         cph_out_valid,
    input  wire [55:0]  cph_out_pad,
    // Only the destination bit matters here, the back reads the rest
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [AUX_W-1:0] cph_out_aux,
    /* verilator lint_on UNUSEDSIGNAL */

    // Pad queue and read issue
    input  wire         pq_alloc_ok,
    input  wire [6:0]   pq_alloc_index,
    output wire         pq_alloc,
    output wire         rd_issue,
    output wire [33:0]  rd_issue_line,
    output wire [6:0]   rd_issue_index,
    input  wire         ar_queue_ok,

    // Outstanding-write table lookup
    input  wire [OWT_BITS-1:0] owt_lookup_index,
    output wire [33:0]  owt_lookup_line,
    output wire [WB_BITS-1:0] owt_lookup_wb_index,

    // MAC and B results of data writes
    input  wire         mac_valid,
    input  wire [OWT_BITS-1:0] mac_owt_index,
    input  wire [55:0]  mac_value,
    input  wire         bdone_valid,
    input  wire [OWT_BITS-1:0] bdone_owt_index,

    // Data-less responses
    output wire         rq_push,
    output wire [7:0]   rq_tag,
    output wire         rq_fail,
    input  wire         rq_ok,

    // Walker memory access
    output wire         wk_ar_valid,
    output wire [33:0]  wk_ar_line,
    input  wire         wk_ar_ready,
    input  wire         wk_r_valid,
    input  wire [511:0] wk_r_data,
    input  wire         wk_r_err,
    output wire         wk_aw_valid,
    output wire [33:0]  wk_aw_line,
    output wire [511:0] wk_w_data,
    input  wire         wk_aw_ready,
    input  wire         wk_b_valid,
    // A walker B error is counted by the back as an AXI error
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         wk_b_err,
    /* verilator lint_on UNUSEDSIGNAL */

    // Walker hash
    output wire         wk_hash_valid,
    output wire [511:0] wk_hash_line,
    input  wire         wk_hash_ready,
    input  wire         wk_hash_done,
    // MACs are 56 bits wide
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  wk_hash_value,
    /* verilator lint_on UNUSEDSIGNAL */

    // Status
    output wire         set_tree_error,
    output wire         set_write_dropped,
    output wire         set_range_error,
    output wire         sweep_busy,
    output wire         front_idle
);

  // A key load starts a new session, only ever while drained
  wire        session_reset = rst | load_start;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Intake and skid queue
  wire        t2_valid;
  wire        t2_write;
  wire [33:0] t2_line;
  wire [33:0] t2_number;
  wire [7:0]  t2_tag;
  wire [WB_BITS-1:0] t2_wb_index;
  wire        intake_idle;
  wire        queue_valid;
  wire        queue_write;
  wire [33:0] queue_line;
  wire [33:0] queue_number;
  wire [7:0]  queue_tag;
  wire [WB_BITS-1:0] queue_wb_index;
  wire        queue_take;
  wire        queue_release;
  wire        queue_rewind;
  wire        queue_empty;

  // Request pipe
  wire        drop_free_valid;
  wire [WB_BITS-1:0] drop_free_index;
  wire        pipe_tag_request;
  wire [6:0]  pipe_tag_set;
  wire        pipe_tag_grant;
  wire [25:0] order_group;
  wire [2:0]  order_slot;
  wire        order_is_read;
  wire        order_replay;
  wire [3:0]  order_fill_index;
  wire        order_match;
  wire        walk_queue_full;
  wire        walk_push;
  wire        pipe_fill_retire;
  wire [3:0]  pipe_fill_retire_index;
  wire        s4_write;
  wire [33:0] s4_line;
  wire [33:0] s4_number;
  wire [7:0]  s4_tag;
  wire [WB_BITS-1:0] s4_wb_index;
  wire [1:0]  s4_mac_way;
  wire [33:0] owt_compare_line;
  wire [OWT_DEPTH-1:0] owt_compare_match;
  wire [OWT_DEPTH-1:0] owt_valid;
  wire        owt_tail_free;
  wire [OWT_BITS-1:0] owt_tail_index;
  wire        owt_alloc;
  wire        pipe_data_request;
  wire        pipe_data_write;
  wire [6:0]  pipe_data_set;
  wire [1:0]  pipe_data_way;
  wire [511:0] pipe_data_wdata;
  wire        pipe_data_grant;
  wire        pipe_cipher_valid;
  wire [55:0] pipe_cipher_counter;
  wire [33:0] pipe_cipher_tweak;
  wire [AUX_W-1:0] pipe_cipher_aux;
  wire        pipe_rq_push;
  wire [7:0]  pipe_rq_tag;
  wire        pipe_rq_fail;
  wire [3:0]  pipe_pin_ways;
  wire        pipe_idle;
  wire        replay_passed;

  // Open lines
  wire        open_counter_valid;
  wire [25:0] open_counter_group;
  wire [1:0]  open_counter_way;
  wire        open_counter_dirty;
  wire        open_counter_pending;
  wire [447:0] open_counter_data;
  wire        open_mac_valid;
  wire [25:0] open_mac_group;
  wire        open_mac_pending;
  wire [2:0]  open_read_slot;
  wire [55:0] open_counter_value;
  wire [55:0] open_mac_value;
  wire        counter_load;
  wire [25:0] counter_load_group;
  wire [1:0]  counter_load_way;
  wire        counter_written_back;
  wire        counter_increment;
  wire [2:0]  counter_increment_slot;
  wire [55:0] counter_increment_value;
  wire        mac_load;
  wire [25:0] mac_load_group;
  wire [1:0]  mac_load_way;
  wire [3:0]  open_pin_ways;

  // Open lines as S5, the walker and the cache see them
  wire        s5_open_counter_valid;
  wire [25:0] s5_open_counter_group;
  wire [1:0]  s5_open_counter_way;
  wire        s5_open_counter_dirty;
  wire        s5_open_counter_pending;
  wire [447:0] s5_open_counter_data;
  wire        s5_open_mac_valid;
  wire [25:0] s5_open_mac_group;
  wire        s5_open_mac_pending;
  wire [55:0] s5_open_counter_value;
  wire [55:0] s5_open_mac_value;
  wire [3:0]  s5_open_pin_ways;
  wire        walker_open_valid;
  wire [25:0] walker_open_group;
  wire [447:0] walker_open_data;
  wire        s5_data_request;
  wire        s5_data_write;
  wire [6:0]  s5_data_set;
  wire [1:0]  s5_data_way;
  wire [511:0] s5_data_wdata;
  wire        s5_data_grant;
  wire        s5_busy;
  wire        s5_is_write;
  wire        near_valid;
  wire [25:0] near_group;
  wire [1:0]  near_leaf_way;
  wire        near_mac_hit;
  wire [1:0]  near_mac_way;
  wire        near_read;
  wire        ahead_valid;
  wire [25:0] ahead_group;
  wire [1:0]  ahead_leaf_way;
  wire        ahead_mac_hit;
  wire [1:0]  ahead_mac_way;

  // Ordering table and walk queue
  wire        head_valid;
  wire        head_write;
  wire [33:0] head_line;
  wire [33:0] head_number;
  wire [7:0]  head_tag;
  wire [WB_BITS-1:0] head_wb_index;
  wire [3:0]  head_fill_index;
  wire        order_empty;

  // Write table and merge buffer
  wire [6:0]  mac_lookup_set;
  wire [1:0]  mac_lookup_way;
  wire [2:0]  mac_lookup_slot;
  wire        merge_assign;
  wire [OWT_BITS-1:0] merge_assign_index;
  wire [1:0]  merge_assign_entry;
  wire        merge_done;
  wire [1:0]  merge_done_entry;
  wire        merge_read_request;
  wire        merge_read_urgent;
  wire [6:0]  merge_read_set;
  wire [1:0]  merge_read_way;
  wire        merge_read_grant;
  wire        merge_claim;
  wire [6:0]  merge_claim_set;
  wire [1:0]  merge_claim_way;
  wire [511:0] merge_write_data;
  wire [3:0]  owt_pin_ways;
  wire [3:0]  merge_pin_ways;
  wire        owt_empty;
  wire        merge_empty;

  // Cache
  wire [7:0]  sweep_index;
  wire [119:0] tag_words;
  wire [511:0] data_rdata;
  wire        dirty_value;
  wire        victim_found;
  wire [1:0]  victim_way;

  // Walker
  wire        walk_pop;
  wire        eviction_alloc;
  wire [25:0] eviction_group;
  wire        eviction_retire;
  wire        walker_fill_retire;
  wire        replay_valid;
  wire        hold_pipe;
  wire        walker_tag_request;
  wire        walker_tag_write;
  wire [6:0]  walker_tag_set;
  wire [1:0]  walker_tag_way;
  wire [29:0] walker_tag_word;
  wire        walker_data_request;
  wire        walker_data_write;
  wire [6:0]  walker_data_set;
  wire [1:0]  walker_data_way;
  wire [511:0] walker_data_wdata;
  wire        walker_data_dirty;
  wire        walker_data_grant;
  wire [6:0]  dirty_set;
  wire [1:0]  dirty_way;
  wire [6:0]  pin_set;
  wire [3:0]  victim_valid_ways;
  wire [3:0]  victim_pins;
  wire        victim_take;
  wire        root_read;
  wire        root_write;
  wire [7:0]  root_index;
  wire [55:0] root_write_value;
  wire [55:0] root_read_value;
  wire        walker_cipher_valid;
  wire [7:0]  walker_cipher_kind;
  wire [55:0] walker_cipher_counter;
  wire [33:0] walker_cipher_tweak;
  wire        walker_rq_push;
  wire [7:0]  walker_rq_tag;
  wire        fail_free_valid;
  wire [5:0]  fail_free_index;
  wire [WB_BITS-1:0] fail_free_entry;
  wire        walker_idle;

  // ==========================================================================
  // Intake and skid queue
  // ==========================================================================

  mie_intake #(.QUEUE_BITS((MAC_LANES == 8) ? 4 : 3), .WB_DEPTH(WB_DEPTH)) u_intake (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .enabled         (enabled),
      .sweep_busy      (sweep_busy),
      .cfg_region_base (cfg_region_base),
      .w_req_valid     (w_req_valid),
      .w_req_ready     (w_req_ready),
      .w_req_write     (w_req_write),
      .w_req_addr      (w_req_addr),
      .w_req_tag       (w_req_tag),
      .w_req_data      (w_req_data),
      .wb_wr_en        (wb_wr_en),
      .wb_wr_index     (wb_wr_index),
      .wb_wr_data      (wb_wr_data),
      .wb_free_valid   (wb_free_valid),
      .wb_free_index   (wb_free_index),
      .drop_free_valid (drop_free_valid),
      .drop_free_index (drop_free_index),
      .fail_free_valid (fail_free_valid),
      .fail_free_index (fail_free_entry),
      .credit_return   (queue_release),
      .t2_valid        (t2_valid),
      .t2_write        (t2_write),
      .t2_line         (t2_line),
      .t2_number       (t2_number),
      .t2_tag          (t2_tag),
      .t2_wb_index     (t2_wb_index),
      .idle            (intake_idle)
  );

  mie_skid_queue #(.DEPTH_BITS((MAC_LANES == 8) ? 4 : 3), .WB_BITS(WB_BITS)) u_skid_queue (
      .clk           (clk),
      .rst           (session_reset),
      .scan_en       (scan_en),
      .push_valid    (t2_valid),
      .push_write    (t2_write),
      .push_line     (t2_line),
      .push_number   (t2_number),
      .push_tag      (t2_tag),
      .push_wb_index (t2_wb_index),
      .read_valid    (queue_valid),
      .read_write    (queue_write),
      .read_line     (queue_line),
      .read_number   (queue_number),
      .read_tag      (queue_tag),
      .read_wb_index (queue_wb_index),
      .read_take     (queue_take),
      .release_head  (queue_release),
      .rewind        (queue_rewind),
      .empty         (queue_empty)
  );

  // ==========================================================================
  // Request pipe
  // ==========================================================================

  mie_request_pipe #(
      .WB_BITS  (WB_BITS),
      .OWT_DEPTH(OWT_DEPTH),
      .LOOKAHEAD(MAC_LANES == 8)
  ) u_request_pipe (
      .clk                     (clk),
      .rst                     (session_reset),
      .scan_en                 (scan_en),
      .cfg_depth               (cfg_depth),
      .queue_valid             (queue_valid),
      .queue_write             (queue_write),
      .queue_line              (queue_line),
      .queue_number            (queue_number),
      .queue_tag               (queue_tag),
      .queue_wb_index          (queue_wb_index),
      .queue_take              (queue_take),
      .queue_release           (queue_release),
      .queue_rewind            (queue_rewind),
      .replay_valid            (replay_valid),
      .replay_write            (head_write),
      .replay_line             (head_line),
      .replay_number           (head_number),
      .replay_tag              (head_tag),
      .replay_wb_index         (head_wb_index),
      .replay_fill_index       (head_fill_index),
      .replay_passed           (replay_passed),
      .walker_tag_write        (walker_tag_request & walker_tag_write),
      .walker_hold             (hold_pipe),
      .walker_cipher           (walker_cipher_valid),
      .walker_response         (walker_rq_push),
      .tag_request             (pipe_tag_request),
      .tag_set                 (pipe_tag_set),
      .tag_grant               (pipe_tag_grant),
      .tag_words               (tag_words),
      .order_group             (order_group),
      .order_slot              (order_slot),
      .order_is_read           (order_is_read),
      .order_replay            (order_replay),
      .order_fill_index        (order_fill_index),
      .order_match             (order_match),
      .walk_queue_full         (walk_queue_full),
      .walk_push               (walk_push),
      .fill_retire             (pipe_fill_retire),
      .fill_retire_index       (pipe_fill_retire_index),
      .s4_write                (s4_write),
      .s4_line                 (s4_line),
      .s4_number               (s4_number),
      .s4_tag                  (s4_tag),
      .s4_wb_index             (s4_wb_index),
      .s4_mac_way              (s4_mac_way),
      .owt_compare_line        (owt_compare_line),
      .owt_compare_match       (owt_compare_match),
      .owt_valid               (owt_valid),
      .owt_tail_free           (owt_tail_free),
      .owt_tail_index          (owt_tail_index),
      .owt_alloc               (owt_alloc),
      .drop_free_valid         (drop_free_valid),
      .drop_free_index         (drop_free_index),
      .set_range_error         (set_range_error),
      .open_counter_valid      (s5_open_counter_valid),
      .open_counter_group      (s5_open_counter_group),
      .open_counter_way        (s5_open_counter_way),
      .open_counter_dirty      (s5_open_counter_dirty),
      .open_counter_pending    (s5_open_counter_pending),
      .open_counter_data       (s5_open_counter_data),
      .open_mac_valid          (s5_open_mac_valid),
      .open_mac_group          (s5_open_mac_group),
      .open_mac_pending        (s5_open_mac_pending),
      .open_read_slot          (open_read_slot),
      .open_counter_value      (s5_open_counter_value),
      .open_mac_value          (s5_open_mac_value),
      .counter_load            (counter_load),
      .counter_load_group      (counter_load_group),
      .counter_load_way        (counter_load_way),
      .counter_written_back    (counter_written_back),
      .counter_increment       (counter_increment),
      .counter_increment_slot  (counter_increment_slot),
      .counter_increment_value (counter_increment_value),
      .mac_load                (mac_load),
      .mac_load_group          (mac_load_group),
      .mac_load_way            (mac_load_way),
      .data_request            (pipe_data_request),
      .data_write              (pipe_data_write),
      .data_set                (pipe_data_set),
      .data_way                (pipe_data_way),
      .data_wdata              (pipe_data_wdata),
      .data_grant              (pipe_data_grant),
      .cipher_valid            (pipe_cipher_valid),
      .cipher_counter          (pipe_cipher_counter),
      .cipher_tweak            (pipe_cipher_tweak),
      .cipher_aux              (pipe_cipher_aux),
      .pq_alloc_ok             (pq_alloc_ok),
      .pq_alloc_index          (pq_alloc_index),
      .pq_alloc                (pq_alloc),
      .ar_queue_ok             (ar_queue_ok),
      .rd_issue                (rd_issue),
      .rd_issue_line           (rd_issue_line),
      .rd_issue_index          (rd_issue_index),
      .rq_ok                   (rq_ok),
      .rq_push                 (pipe_rq_push),
      .rq_tag                  (pipe_rq_tag),
      .rq_fail                 (pipe_rq_fail),
      .pin_set                 (pin_set),
      .pin_ways                (pipe_pin_ways),
      .s5_busy                 (s5_busy),
      .s5_is_write             (s5_is_write),
      .near_valid              (near_valid),
      .near_group              (near_group),
      .near_leaf_way           (near_leaf_way),
      .near_mac_hit            (near_mac_hit),
      .near_mac_way            (near_mac_way),
      .near_read               (near_read),
      .ahead_valid             (ahead_valid),
      .ahead_group             (ahead_group),
      .ahead_leaf_way          (ahead_leaf_way),
      .ahead_mac_hit           (ahead_mac_hit),
      .ahead_mac_way           (ahead_mac_way),
      .idle                    (pipe_idle)
  );

  // ==========================================================================
  // Ordering table and walk queue
  // ==========================================================================

  mie_order_table #(.WB_BITS(WB_BITS)) u_order_table (
      .clk               (clk),
      .scan_en           (scan_en),
      .rst               (session_reset),
      .query_group       (order_group),
      .query_slot        (order_slot),
      .query_is_read     (order_is_read),
      .query_replay      (order_replay),
      .query_fill_index  (order_fill_index),
      .query_match       (order_match),
      .walk_push         (walk_push),
      .push_write        (s4_write),
      .push_line         (s4_line),
      .push_number       (s4_number),
      .push_tag          (s4_tag),
      .push_wb_index     (s4_wb_index),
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
      .fill_retire       (pipe_fill_retire | walker_fill_retire),
      .fill_retire_index (pipe_fill_retire ? pipe_fill_retire_index : head_fill_index),
      .empty             (order_empty)
  );

  // ==========================================================================
  // Outstanding-write table and merge buffer
  // ==========================================================================

  mie_write_table #(.DEPTH(OWT_DEPTH), .WB_BITS(WB_BITS)) u_write_table (
      .clk                (clk),
      .rst                (session_reset),
      .scan_en            (scan_en),
      .alloc              (owt_alloc),
      .alloc_line         (s4_line),
      .alloc_wb_index     (s4_wb_index),
      .alloc_mac_set      (s4_number[9:3]),
      .alloc_mac_way      (s4_mac_way),
      .alloc_slot         (s4_number[2:0]),
      .tail_free          (owt_tail_free),
      .tail_index         (owt_tail_index),
      .compare_line       (owt_compare_line),
      .compare_match      (owt_compare_match),
      .valid_vector       (owt_valid),
      .lookup_index       (owt_lookup_index),
      .lookup_line        (owt_lookup_line),
      .lookup_wb_index    (owt_lookup_wb_index),
      .mac_lookup_index   (mac_owt_index),
      .mac_lookup_set     (mac_lookup_set),
      .mac_lookup_way     (mac_lookup_way),
      .mac_lookup_slot    (mac_lookup_slot),
      .bdone_valid        (bdone_valid),
      .bdone_index        (bdone_owt_index),
      .merge_assign       (merge_assign),
      .merge_assign_index (merge_assign_index),
      .merge_assign_entry (merge_assign_entry),
      .merge_done         (merge_done),
      .merge_done_entry   (merge_done_entry),
      .pin_set            (pin_set),
      .pin_ways           (owt_pin_ways),
      .empty              (owt_empty)
  );

  mie_merge_buffer #(.OWT_BITS(OWT_BITS)) u_merge_buffer (
      .clk                (clk),
      .rst                (session_reset),
      .scan_en            (scan_en),
      .mac_valid          (mac_valid),
      .mac_owt_index      (mac_owt_index),
      .mac_value          (mac_value),
      .mac_set            (mac_lookup_set),
      .mac_way            (mac_lookup_way),
      .mac_slot           (mac_lookup_slot),
      .merge_assign       (merge_assign),
      .merge_assign_index (merge_assign_index),
      .merge_assign_entry (merge_assign_entry),
      .merge_done         (merge_done),
      .merge_done_entry   (merge_done_entry),
      .read_request       (merge_read_request),
      .read_urgent        (merge_read_urgent),
      .read_set           (merge_read_set),
      .read_way           (merge_read_way),
      .read_grant         (merge_read_grant),
      .claim              (merge_claim),
      .claim_set          (merge_claim_set),
      .claim_way          (merge_claim_way),
      .write_data         (merge_write_data),
      .data_rdata         (data_rdata),
      .pin_set            (pin_set),
      .pin_ways           (merge_pin_ways),
      .empty              (merge_empty)
  );

  // ==========================================================================
  // Open lines
  // ==========================================================================

  mie_open_lines u_open_lines (
      .clk                     (clk),
      .rst                     (session_reset),
      .scan_en                 (scan_en),
      .data_rdata              (data_rdata),
      .counter_load            (counter_load),
      .counter_load_group      (counter_load_group),
      .counter_load_way        (counter_load_way),
      .counter_written_back    (counter_written_back),
      .counter_increment       (counter_increment),
      .counter_increment_slot  (counter_increment_slot),
      .counter_increment_value (counter_increment_value),
      .mac_load                (mac_load),
      .mac_load_group          (mac_load_group),
      .mac_load_way            (mac_load_way),
      .mac_invalidate          (merge_claim),
      .mac_invalidate_set      (merge_claim_set),
      .mac_invalidate_way      (merge_claim_way),
      .counter_valid           (open_counter_valid),
      .counter_group           (open_counter_group),
      .counter_way             (open_counter_way),
      .counter_dirty           (open_counter_dirty),
      .counter_pending         (open_counter_pending),
      .counter_data            (open_counter_data),
      .mac_open_valid          (open_mac_valid),
      .mac_open_group          (open_mac_group),
      .mac_pending             (open_mac_pending),
      .read_slot               (open_read_slot),
      .counter_slot_value      (open_counter_value),
      .mac_slot_value          (open_mac_value),
      .pin_set                 (pin_set),
      .pin_ways                (open_pin_ways)
  );

  // With eight lanes a pair of entries takes the place of the open lines,
  // and loads the next group's lines before its first request reaches S5
  generate
    if (MAC_LANES == 8) begin : open_pair
      wire        counter_ready;
      wire        mac_ready;

      mie_open_pair u_open_pair (
          .clk                     (clk),
          .rst                     (session_reset),
          .scan_en                 (scan_en),
          .data_request            (s5_data_request),
          .data_write              (s5_data_write),
          .data_set                (s5_data_set),
          .data_way                (s5_data_way),
          .data_wdata              (s5_data_wdata),
          .data_grant              (s5_data_grant),
          .data_rdata              (data_rdata),
          .s5_valid                (s5_busy),
          .s5_write                (s5_is_write),
          .s5_group                (counter_load_group),
          .s5_leaf_way             (counter_load_way),
          .s5_mac_way              (mac_load_way),
          .s5_slot                 (open_read_slot),
          .counter_ready           (counter_ready),
          .mac_ready               (mac_ready),
          .counter_slot_value      (s5_open_counter_value),
          .mac_slot_value          (s5_open_mac_value),
          .counter_increment       (counter_increment),
          .counter_increment_slot  (counter_increment_slot),
          .counter_increment_value (counter_increment_value),
          .near_valid              (near_valid),
          .near_group              (near_group),
          .near_leaf_way           (near_leaf_way),
          .near_mac_hit            (near_mac_hit),
          .near_mac_way            (near_mac_way),
          .near_read               (near_read),
          .ahead_valid             (ahead_valid),
          .ahead_group             (ahead_group),
          .ahead_leaf_way          (ahead_leaf_way),
          .ahead_mac_hit           (ahead_mac_hit),
          .ahead_mac_way           (ahead_mac_way),
          .walker_hold             (hold_pipe),
          .walker_tag_write        (walker_tag_request & walker_tag_write),
          .walker_tag_set          (walker_tag_set),
          .walker_tag_way          (walker_tag_way),
          .walker_data_write       (walker_data_grant & walker_data_write),
          .walker_data_set         (walker_data_set),
          .walker_data_way         (walker_data_way),
          .mac_invalidate          (merge_claim),
          .mac_invalidate_set      (merge_claim_set),
          .mac_invalidate_way      (merge_claim_way),
          .walker_group            (head_number[28:3]),
          .walker_counter_valid    (walker_open_valid),
          .walker_counter_data     (walker_open_data),
          .pin_set                 (pin_set),
          .pin_ways                (s5_open_pin_ways)
      );

      // S5 sees its group as open once the pair holds it, and as loading
      // until then, so it never asks the data port itself
      assign s5_open_counter_valid = counter_ready;
      assign s5_open_counter_group = counter_load_group;
      assign s5_open_counter_way = 2'd0;
      assign s5_open_counter_dirty = 1'b0;
      assign s5_open_counter_pending = ~counter_ready;
      assign s5_open_counter_data = 448'd0;
      assign s5_open_mac_valid = mac_ready;
      assign s5_open_mac_group = counter_load_group;
      assign s5_open_mac_pending = ~mac_ready;
      assign walker_open_group = head_number[28:3];
      assign pipe_data_grant = 1'b0;
    end else begin : open_lines
      assign s5_open_counter_valid = open_counter_valid;
      assign s5_open_counter_group = open_counter_group;
      assign s5_open_counter_way = open_counter_way;
      assign s5_open_counter_dirty = open_counter_dirty;
      assign s5_open_counter_pending = open_counter_pending;
      assign s5_open_counter_data = open_counter_data;
      assign s5_open_mac_valid = open_mac_valid;
      assign s5_open_mac_group = open_mac_group;
      assign s5_open_mac_pending = open_mac_pending;
      assign s5_open_counter_value = open_counter_value;
      assign s5_open_mac_value = open_mac_value;
      assign s5_open_pin_ways = open_pin_ways;
      assign walker_open_valid = open_counter_valid;
      assign walker_open_group = open_counter_group;
      assign walker_open_data = open_counter_data;
      assign s5_data_request = pipe_data_request;
      assign s5_data_write = pipe_data_write;
      assign s5_data_set = pipe_data_set;
      assign s5_data_way = pipe_data_way;
      assign s5_data_wdata = pipe_data_wdata;
      assign pipe_data_grant = s5_data_grant;
    end
  endgenerate

  // ==========================================================================
  // Metadata cache and root store
  // ==========================================================================

  mie_meta_cache u_meta_cache (
      .clk                 (clk),
      .rst                 (rst),
      .load_start          (load_start),
      .sweep_busy          (sweep_busy),
      .sweep_index         (sweep_index),
      .walker_tag_request  (walker_tag_request),
      .walker_tag_write    (walker_tag_write),
      .walker_tag_set      (walker_tag_set),
      .walker_tag_way      (walker_tag_way),
      .walker_tag_word     (walker_tag_word),
      .pipe_tag_request    (pipe_tag_request),
      .pipe_tag_set        (pipe_tag_set),
      .pipe_tag_grant      (pipe_tag_grant),
      .tag_words           (tag_words),
      .merge_claim         (merge_claim),
      .merge_claim_set     (merge_claim_set),
      .merge_claim_way     (merge_claim_way),
      .merge_write_data    (merge_write_data),
      .merge_read_request  (merge_read_request),
      .merge_read_urgent   (merge_read_urgent),
      .merge_read_set      (merge_read_set),
      .merge_read_way      (merge_read_way),
      .merge_read_grant    (merge_read_grant),
      .walker_data_request (walker_data_request),
      .walker_data_write   (walker_data_write),
      .walker_data_set     (walker_data_set),
      .walker_data_way     (walker_data_way),
      .walker_data_wdata   (walker_data_wdata),
      .walker_data_dirty   (walker_data_dirty),
      .walker_data_grant   (walker_data_grant),
      .pipe_data_request   (s5_data_request),
      .pipe_data_write     (s5_data_write),
      .pipe_data_set       (s5_data_set),
      .pipe_data_way       (s5_data_way),
      .pipe_data_wdata     (s5_data_wdata),
      .pipe_data_grant     (s5_data_grant),
      .data_rdata          (data_rdata),
      .dirty_set           (dirty_set),
      .dirty_way           (dirty_way),
      .dirty_value         (dirty_value),
      .victim_set          (pin_set),
      .victim_valid_ways   (victim_valid_ways),
      .victim_pins         (victim_pins),
      .victim_found        (victim_found),
      .victim_way          (victim_way),
      .victim_take         (victim_take)
  );

  mie_root_store u_root_store (
      .clk          (clk),
      .sweep_active (sweep_busy),
      .sweep_index  (sweep_index),
      .read_enable  (root_read),
      .write_enable (root_write),
      .index        (root_index),
      .write_value  (root_write_value),
      .read_value   (root_read_value)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================

  mie_walker u_walker (
      .clk                (clk),
      .rst                (session_reset),
      .scan_en            (scan_en),
      .cfg_depth          (cfg_depth),
      .cfg_meta_base      (cfg_meta_base),
      .walk_valid         (head_valid),
      .walk_write         (head_write),
      .walk_group         (head_number[28:3]),
      .walk_tag           (head_tag),
      .walk_wb_index      (head_wb_index[5:0]),
      .walk_pop           (walk_pop),
      .eviction_alloc     (eviction_alloc),
      .eviction_group     (eviction_group),
      .eviction_retire    (eviction_retire),
      .fill_retire        (walker_fill_retire),
      .replay_valid       (replay_valid),
      .replay_passed      (replay_passed),
      .hold_pipe          (hold_pipe),
      .tag_request        (walker_tag_request),
      .tag_write          (walker_tag_write),
      .tag_set            (walker_tag_set),
      .tag_way            (walker_tag_way),
      .tag_word           (walker_tag_word),
      .tag_words          (tag_words),
      .data_request       (walker_data_request),
      .data_write         (walker_data_write),
      .data_set           (walker_data_set),
      .data_way           (walker_data_way),
      .data_wdata         (walker_data_wdata),
      .data_dirty         (walker_data_dirty),
      .data_grant         (walker_data_grant),
      .data_rdata         (data_rdata),
      .dirty_set          (dirty_set),
      .dirty_way          (dirty_way),
      .dirty_value        (dirty_value),
      .pin_set            (pin_set),
      .pin_ways           (owt_pin_ways | merge_pin_ways | s5_open_pin_ways | pipe_pin_ways),
      .victim_valid_ways  (victim_valid_ways),
      .victim_pins        (victim_pins),
      .victim_found       (victim_found),
      .victim_way         (victim_way),
      .victim_take        (victim_take),
      .open_counter_valid (walker_open_valid),
      .open_counter_group (walker_open_group),
      .open_counter_data  (walker_open_data),
      .root_read          (root_read),
      .root_write         (root_write),
      .root_index         (root_index),
      .root_write_value   (root_write_value),
      .root_read_value    (root_read_value),
      .cipher_valid       (walker_cipher_valid),
      .cipher_kind        (walker_cipher_kind),
      .cipher_counter     (walker_cipher_counter),
      .cipher_tweak       (walker_cipher_tweak),
      .pad_valid          (cph_out_valid & cph_out_aux[AUX_W-1]),
      .pad_value          (cph_out_pad),
      .hash_valid         (wk_hash_valid),
      .hash_line          (wk_hash_line),
      .hash_ready         (wk_hash_ready),
      .hash_done          (wk_hash_done),
      .hash_value         (wk_hash_value[55:0]),
      .ar_valid           (wk_ar_valid),
      .ar_line            (wk_ar_line),
      .ar_ready           (wk_ar_ready),
      .r_valid            (wk_r_valid),
      .r_data             (wk_r_data),
      .r_error            (wk_r_err),
      .aw_valid           (wk_aw_valid),
      .aw_line            (wk_aw_line),
      .w_data             (wk_w_data),
      .aw_ready           (wk_aw_ready),
      .b_valid            (wk_b_valid),
      .rq_ok              (rq_ok),
      .rq_push            (walker_rq_push),
      .rq_tag             (walker_rq_tag),
      .fail_free_valid    (fail_free_valid),
      .fail_free_index    (fail_free_index),
      .set_tree_error     (set_tree_error),
      .set_write_dropped  (set_write_dropped),
      .idle               (walker_idle)
  );

  // The walker carries six bits of a failed write's entry. A wider index
  // takes its upper bits from the walk queue's head, which is the walk that
  // the walker fails.
  generate
    if (WB_BITS > 6) begin : wide_free
      assign fail_free_entry = {head_wb_index[WB_BITS-1:6], fail_free_index};
    end else begin : narrow_free
      assign fail_free_entry = fail_free_index;
    end
  endgenerate

  // ==========================================================================
  // Shared outputs
  // ==========================================================================

  // Cipher: walker first
  assign cph_in_valid = walker_cipher_valid | pipe_cipher_valid;
  assign cph_in_kind = walker_cipher_valid ? walker_cipher_kind : 8'h00;
  assign cph_in_counter = walker_cipher_valid ? walker_cipher_counter : pipe_cipher_counter;
  assign cph_in_tweak = walker_cipher_valid ? walker_cipher_tweak : pipe_cipher_tweak;
  assign cph_in_aux = walker_cipher_valid ? {1'b1, {(AUX_W-1){1'b0}}} : pipe_cipher_aux;

  // Data-less responses: walker first
  assign rq_push = walker_rq_push | pipe_rq_push;
  assign rq_tag = walker_rq_push ? walker_rq_tag : pipe_rq_tag;
  assign rq_fail = walker_rq_push | pipe_rq_fail;

  assign front_idle = intake_idle & queue_empty & pipe_idle & order_empty & walker_idle &
                      owt_empty & merge_empty;

endmodule
