// ============================================================================
// mie_skid_queue.v
// Skid queue with flush rewind
// ============================================================================

module mie_skid_queue #(
    parameter DEPTH_BITS = 3,
    parameter WB_BITS    = 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Push from T2
    input  wire         push_valid,
    input  wire         push_write,
    input  wire [33:0]  push_line,
    input  wire [33:0]  push_number,
    input  wire [7:0]   push_tag,
    input  wire [WB_BITS-1:0] push_wb_index,

    // Read into S2
    output wire         read_valid,
    output wire         read_write,
    output wire [33:0]  read_line,
    output wire [33:0]  read_number,
    output wire [7:0]   read_tag,
    output wire [WB_BITS-1:0] read_wb_index,
    input  wire         read_take,

    // Oldest entry passed S4, or S2 to S4 flushed
    input  wire         release_head,
    input  wire         rewind,

    output wire         empty
);

  localparam DEPTH = 1 << DEPTH_BITS;

  reg  [DEPTH_BITS:0] head;
  reg  [DEPTH_BITS:0] read_pointer;
  reg  [DEPTH_BITS:0] tail;

  wire        entry_write [0:DEPTH-1];
  wire [33:0] entry_line [0:DEPTH-1];
  wire [33:0] entry_number [0:DEPTH-1];
  wire [7:0]  entry_tag [0:DEPTH-1];
  wire [WB_BITS-1:0] entry_wb_index [0:DEPTH-1];

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      head <= 0;
      read_pointer <= 0;
      tail <= 0;
    end else begin
      if (push_valid)
        tail <= tail + 1'b1;
      if (release_head)
        head <= head + 1'b1;
      if (rewind)
        read_pointer <= head;
      else if (read_take)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Entries, one clock gate each
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire        entry_clock;
      reg         write;
      reg  [33:0] line;
      reg  [33:0] number;
      reg  [7:0]  tag;
      reg  [WB_BITS-1:0] wb_index;

      mie_clock_gate u_gate (
          .clk         (clk),
          .enable      (push_valid & (tail[DEPTH_BITS-1:0] == entry)),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        write <= push_write;
        line <= push_line;
        number <= push_number;
        tag <= push_tag;
        wb_index <= push_wb_index;
      end

      assign entry_write[entry] = write;
      assign entry_line[entry] = line;
      assign entry_number[entry] = number;
      assign entry_tag[entry] = tag;
      assign entry_wb_index[entry] = wb_index;
    end
  endgenerate

  assign read_valid = read_pointer != tail;
  assign read_write = entry_write[read_pointer[DEPTH_BITS-1:0]];
  assign read_line = entry_line[read_pointer[DEPTH_BITS-1:0]];
  assign read_number = entry_number[read_pointer[DEPTH_BITS-1:0]];
  assign read_tag = entry_tag[read_pointer[DEPTH_BITS-1:0]];
  assign read_wb_index = entry_wb_index[read_pointer[DEPTH_BITS-1:0]];

  assign empty = head == tail;

endmodule
