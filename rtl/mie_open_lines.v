// ============================================================================
// mie_open_lines.v
// Open counter and open MAC registers
// ============================================================================

module mie_open_lines (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Cache read data, two cycles after a granted load
    input  wire [511:0] data_rdata,

    // Open counter control
    input  wire         counter_load,
    input  wire [25:0]  counter_load_group,
    input  wire [1:0]   counter_load_way,
    input  wire         counter_written_back,
    input  wire         counter_increment,
    input  wire [2:0]   counter_increment_slot,
    input  wire [55:0]  counter_increment_value,

    // Open MAC control
    input  wire         mac_load,
    input  wire [25:0]  mac_load_group,
    input  wire [1:0]   mac_load_way,
    input  wire         mac_invalidate,
    input  wire [6:0]   mac_invalidate_set,
    input  wire [1:0]   mac_invalidate_way,

    // Open counter state
    output reg          counter_valid,
    output reg  [25:0]  counter_group,
    output reg  [1:0]   counter_way,
    output reg          counter_dirty,
    output reg          counter_pending,
    output wire [447:0] counter_data,

    // Open MAC state
    output reg          mac_open_valid,
    output reg  [25:0]  mac_open_group,
    output reg          mac_pending,

    // Slot reads for S5
    input  wire [2:0]   read_slot,
    output wire [55:0]  counter_slot_value,
    output wire [55:0]  mac_slot_value,

    // Victim pins
    input  wire [6:0]   pin_set,
    output wire [3:0]   pin_ways
);

  reg  [25:0] counter_pending_group;
  reg  [1:0]  counter_pending_way;
  reg  [25:0] mac_pending_group;
  reg  [1:0]  mac_pending_way;
  reg  [447:0] mac_data;
  reg  [1:0]  mac_open_way;

  reg         counter_access;
  reg         mac_access;
  reg         mac_pending_stale;

  wire        counter_capture = counter_pending & !counter_access;
  wire        mac_capture = mac_pending & !mac_access;

  // A merge into the line being loaded or held makes the copy stale
  wire        mac_pending_hit = mac_invalidate & (mac_invalidate_set == mac_pending_group[6:0]) &
                                (mac_invalidate_way == mac_pending_way);
  wire        mac_open_stale = mac_invalidate & (mac_invalidate_set == mac_open_group[6:0]) &
                               (mac_invalidate_way == mac_open_way);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      counter_valid <= 1'b0;
      counter_dirty <= 1'b0;
      counter_pending <= 1'b0;
      counter_access <= 1'b0;
      mac_open_valid <= 1'b0;
      mac_pending <= 1'b0;
      mac_access <= 1'b0;
      mac_pending_stale <= 1'b0;
    end else begin
      counter_access <= counter_load;
      counter_pending <= counter_load | counter_access;
      mac_access <= mac_load;
      mac_pending <= mac_load | mac_access;
      if (mac_load)
        mac_pending_stale <= 1'b0;
      else if (mac_pending && mac_pending_hit)
        mac_pending_stale <= 1'b1;
      if (counter_written_back) begin
        counter_valid <= 1'b0;
        counter_dirty <= 1'b0;
      end
      if (counter_capture) begin
        counter_valid <= 1'b1;
        counter_dirty <= 1'b0;
      end
      if (counter_increment)
        counter_dirty <= 1'b1;
      if (mac_open_stale)
        mac_open_valid <= 1'b0;
      if (mac_capture)
        mac_open_valid <= !mac_pending_stale & !mac_pending_hit;
      // The open MAC line belongs to the open group, and so is released as
      // soon as another group is opened
      if (counter_load)
        mac_open_valid <= 1'b0;
    end
  end

  // Line names
  wire        counter_name_clock;
  wire        mac_name_clock;

  mie_clock_gate u_counter_name_gate (
      .clk         (clk),
      .enable      (counter_capture),
      .test_enable (scan_en),
      .gated_clk   (counter_name_clock)
  );

  mie_clock_gate u_mac_name_gate (
      .clk         (clk),
      .enable      (mac_capture),
      .test_enable (scan_en),
      .gated_clk   (mac_name_clock)
  );

  // Loads come late in the cycle, from the data-port grant, so these keep
  // their enables on the free-running clock
  always @(posedge clk) begin
    if (counter_load) begin
      counter_pending_group <= counter_load_group;
      counter_pending_way <= counter_load_way;
    end
    if (mac_load) begin
      mac_pending_group <= mac_load_group;
      mac_pending_way <= mac_load_way;
    end
  end

  always @(posedge counter_name_clock) begin
    counter_group <= counter_pending_group;
    counter_way <= counter_pending_way;
  end

  always @(posedge mac_name_clock) begin
    mac_open_group <= mac_pending_group;
    mac_open_way <= mac_pending_way;
  end

  // ==========================================================================
  // Gated data registers
  // ==========================================================================

  wire        mac_clock;

  mie_clock_gate u_mac_gate (
      .clk         (clk),
      .enable      (mac_capture),
      .test_enable (scan_en),
      .gated_clk   (mac_clock)
  );

  // Counters, one gate per slot
  genvar slot;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_counter
      wire        slot_clock;
      reg  [55:0] counter;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (counter_capture | (counter_increment & (counter_increment_slot == slot))),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        if (counter_capture)
          counter <= data_rdata[slot*56 +: 56];
        else
          counter <= counter_increment_value;
      end

      assign counter_data[slot*56 +: 56] = counter;
    end
  endgenerate

  integer slot_index;

  always @(posedge mac_clock) begin
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
      mac_data[slot_index*56 +: 56] <= data_rdata[slot_index*64 +: 56];
    end
  end

  assign counter_slot_value = counter_data[read_slot*56 +: 56];
  assign mac_slot_value = mac_data[read_slot*56 +: 56];

  // ==========================================================================
  // Pins
  // ==========================================================================

  wire [3:0]  counter_way_bit = 4'd1 << counter_way;
  wire [3:0]  mac_way_bit = 4'd1 << mac_open_way;

  wire [3:0]  counter_pending_bit = 4'd1 << counter_pending_way;
  wire [3:0]  mac_pending_bit = 4'd1 << mac_pending_way;

  assign pin_ways = ((counter_valid && counter_group[6:0] == pin_set) ? counter_way_bit : 4'd0) |
                    ((mac_open_valid && mac_open_group[6:0] == pin_set) ? mac_way_bit : 4'd0) |
                    ((counter_pending && counter_pending_group[6:0] == pin_set) ?
                     counter_pending_bit : 4'd0) |
                    ((mac_pending && mac_pending_group[6:0] == pin_set) ? mac_pending_bit : 4'd0);

endmodule
