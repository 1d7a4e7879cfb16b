// ============================================================================
// mie_meta_cache.v
// Metadata cache tags, data, dirty flags and sweep
// ============================================================================

module mie_meta_cache (
    input  wire         clk,
    input  wire         rst,
    input  wire         load_start,

    // Sweep
    output wire         sweep_busy,
    output wire [7:0]   sweep_index,

    // Tag port: walker first, then S2
    input  wire         walker_tag_request,
    input  wire         walker_tag_write,
    input  wire [6:0]   walker_tag_set,
    input  wire [1:0]   walker_tag_way,
    input  wire [29:0]  walker_tag_word,
    input  wire         pipe_tag_request,
    input  wire [6:0]   pipe_tag_set,
    output wire         pipe_tag_grant,
    output wire [119:0] tag_words,

    // Data port: merge write, forced merge, walker, S5, merge. A granted
    // access reaches the macros in the next cycle, read data one cycle later.
    input  wire         merge_claim,
    input  wire [6:0]   merge_claim_set,
    input  wire [1:0]   merge_claim_way,
    input  wire [511:0] merge_write_data,
    input  wire         merge_read_request,
    input  wire         merge_read_urgent,
    input  wire [6:0]   merge_read_set,
    input  wire [1:0]   merge_read_way,
    output wire         merge_read_grant,
    input  wire         walker_data_request,
    input  wire         walker_data_write,
    input  wire [6:0]   walker_data_set,
    input  wire [1:0]   walker_data_way,
    input  wire [511:0] walker_data_wdata,
    input  wire         walker_data_dirty,
    output wire         walker_data_grant,
    input  wire         pipe_data_request,
    input  wire         pipe_data_write,
    input  wire [6:0]   pipe_data_set,
    input  wire [1:0]   pipe_data_way,
    input  wire [511:0] pipe_data_wdata,
    output wire         pipe_data_grant,
    output wire [511:0] data_rdata,

    // Dirty flag of one line
    input  wire [6:0]   dirty_set,
    input  wire [1:0]   dirty_way,
    output wire         dirty_value,

    // Victim choice
    input  wire [6:0]   victim_set,
    input  wire [3:0]   victim_valid_ways,
    input  wire [3:0]   victim_pins,
    output reg          victim_found,
    output reg  [1:0]   victim_way,
    input  wire         victim_take
);

  // ==========================================================================
  // Sweep
  // ==========================================================================

  reg  [8:0]  sweep_count;

  assign sweep_busy = !sweep_count[8];
  assign sweep_index = sweep_count[7:0];

  always @(posedge clk) begin
    if (rst || load_start)
      sweep_count <= 9'd0;
    else if (sweep_busy)
      sweep_count <= sweep_count + 9'd1;
  end

  wire        sweep_tags = sweep_busy & !sweep_count[7];

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  assign pipe_tag_grant = pipe_tag_request & !walker_tag_request & !sweep_busy;

  wire [6:0]  tag_addr = sweep_busy ? sweep_count[6:0] :
                         walker_tag_request ? walker_tag_set : pipe_tag_set;
  wire [63:0] tag_wdata = sweep_busy ? 64'd0 : {34'd0, walker_tag_word};
  wire        tag_we = sweep_busy | (walker_tag_request & walker_tag_write);

  genvar way;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_tag
      wire        tag_ce = sweep_tags |
                           (!sweep_busy & walker_tag_request &
                            (!walker_tag_write || walker_tag_way == way)) |
                           pipe_tag_grant;
      // A tag word has 30 bits
      /* verilator lint_off UNUSEDSIGNAL */
      wire [63:0] tag_rdata;
      /* verilator lint_on UNUSEDSIGNAL */

      mie_sram_128x64 u_tag (
          .clk   (clk),
          .ce    (tag_ce),
          .we    (tag_we),
          .addr  (tag_addr),
          .wdata (tag_wdata),
          .rdata (tag_rdata)
      );

      assign tag_words[way*30 +: 30] = tag_rdata[29:0];
    end
  endgenerate

  // ==========================================================================
  // Data port arbitration
  // ==========================================================================

  // A forced merge goes ahead of the walker, because new MACs arrive without
  // a ready and only a merge makes room for them
  wire        use_merge_urgent = !merge_claim & merge_read_request & merge_read_urgent;
  wire        use_walker = !merge_claim & !use_merge_urgent & walker_data_request;
  wire        use_pipe = !merge_claim & !use_merge_urgent & !walker_data_request &
                         pipe_data_request;
  wire        use_merge_normal = !merge_claim & !use_merge_urgent & !walker_data_request &
                                 !pipe_data_request & merge_read_request;

  assign merge_read_grant = use_merge_urgent | use_merge_normal;
  assign walker_data_grant = use_walker;
  assign pipe_data_grant = use_pipe;

  localparam [1:0] FROM_MERGE = 2'd0;
  localparam [1:0] FROM_WALKER = 2'd1;
  localparam [1:0] FROM_PIPE = 2'd2;

  reg         grant_write;
  reg  [6:0]  grant_set;
  reg  [1:0]  grant_way;
  reg  [1:0]  grant_source;
  reg         grant_dirty;

  always @(*) begin
    grant_write = 1'b0;
    grant_set = merge_read_set;
    grant_way = merge_read_way;
    grant_source = FROM_MERGE;
    grant_dirty = 1'b1;
    if (merge_claim) begin
      grant_write = 1'b1;
      grant_set = merge_claim_set;
      grant_way = merge_claim_way;
    end else if (use_walker) begin
      grant_write = walker_data_write;
      grant_set = walker_data_set;
      grant_way = walker_data_way;
      grant_source = FROM_WALKER;
      grant_dirty = walker_data_dirty;
    end else if (use_pipe) begin
      grant_write = pipe_data_write;
      grant_set = pipe_data_set;
      grant_way = pipe_data_way;
      grant_source = FROM_PIPE;
    end
  end

  // Access register
  reg         access_valid;
  reg         access_write;
  reg  [6:0]  access_set;
  reg  [1:0]  access_way;
  reg  [1:0]  access_source;
  reg         access_dirty;

  always @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= merge_claim | merge_read_grant | use_walker | use_pipe;
  end

  always @(posedge clk) begin
    access_write <= grant_write;
    access_set <= grant_set;
    access_way <= grant_way;
    access_source <= grant_source;
    access_dirty <= grant_dirty;
  end

  // The requester holds its write data through the access cycle
  wire [511:0] access_wdata = (access_source == FROM_WALKER) ? walker_data_wdata :
                              (access_source == FROM_PIPE) ? pipe_data_wdata : merge_write_data;

  // ==========================================================================
  // Data macros
  // ==========================================================================

  // Ways 0 and 1 in bank 0, ways 2 and 3 in bank 1, row {set, way[0]}
  wire [7:0]  data_row = {access_set, access_way[0]};
  wire [1023:0] bank_rdata;
  reg         read_bank;

  genvar bank;
  genvar part;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire bank_ce = access_valid & (access_way[1] == bank);
      for (part = 0; part < 4; part = part + 1) begin : g_part
        mie_sram_256x128 u_data (
            .clk   (clk),
            .ce    (bank_ce),
            .we    (access_write),
            .addr  (data_row),
            .wdata (access_wdata[part*128 +: 128]),
            .rdata (bank_rdata[bank*512 + part*128 +: 128])
        );
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (access_valid && !access_write)
      read_bank <= access_way[1];
  end

  assign data_rdata = read_bank ? bank_rdata[1023:512] : bank_rdata[511:0];

  // ==========================================================================
  // Dirty flags
  // ==========================================================================

  reg  [511:0] dirty;

  always @(posedge clk) begin
    if (rst || load_start)
      dirty <= 512'd0;
    else if (access_valid && access_write)
      dirty[{access_set, access_way}] <= access_dirty;
  end

  assign dirty_value = dirty[{dirty_set, dirty_way}];

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // One round-robin pointer per set. The pointer of the victim set is read
  // a cycle ahead, since that set stays put while a victim is chosen.
  reg  [255:0] round_robin_pointers;
  reg  [1:0]  round_robin;

  always @(posedge clk) begin
    round_robin <= round_robin_pointers[victim_set*2 +: 2];
  end
  reg         victim_rotated;
  reg  [1:0]  candidate;
  integer     offset;

  always @(*) begin
    victim_found = 1'b0;
    victim_way = 2'd0;
    victim_rotated = 1'b0;
    candidate = 2'd0;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      if (!victim_valid_ways[offset] && !victim_pins[offset]) begin
        victim_found = 1'b1;
        victim_way = offset[1:0];
      end
    end
    if (!victim_found) begin
      for (offset = 3; offset >= 0; offset = offset - 1) begin
        candidate = round_robin + offset[1:0];
        if (!victim_pins[candidate]) begin
          victim_found = 1'b1;
          victim_way = candidate;
          victim_rotated = 1'b1;
        end
      end
    end
  end

  // Pointers are written at constant indices. A variable part-select base
  // becomes a negative-offset select once the design is flattened, and
  // one simulator then writes zero to every pointer but the first.
  integer pointer;

  always @(posedge clk) begin
    if (rst || load_start) begin
      round_robin_pointers <= 256'd0;
    end else if (victim_take && victim_rotated) begin
      for (pointer = 0; pointer < 128; pointer = pointer + 1) begin
        if (victim_set == pointer[6:0])
          round_robin_pointers[pointer*2 +: 2] <= victim_way + 2'd1;
      end
    end
  end

endmodule
