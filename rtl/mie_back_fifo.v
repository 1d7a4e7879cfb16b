// ============================================================================
// mie_back_fifo.v
// Flop FIFO for the back-end queues
// ============================================================================

module mie_back_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_BITS = 6
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,
    output wire             empty,
    output wire             full
);

  localparam DEPTH = 1 << DEPTH_BITS;

  reg [DEPTH_BITS-1:0] write_pointer_q;
  reg [DEPTH_BITS-1:0] read_pointer_q;
  reg [DEPTH_BITS:0]   count_q;

  wire push_taken = push & ~full;
  wire pop_taken = pop & ~empty;

  // Storage, one clock gate per entry in place of a hold mux per bit
  wire [DEPTH*WIDTH-1:0] storage;

  genvar g;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      reg  [WIDTH-1:0] data_q;
      wire             entry_clk;

      mie_clock_gate u_gate (
          .clk        (clk),
          .enable     (push_taken & (write_pointer_q == g)),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data;
      end

      assign storage[g*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= {DEPTH_BITS{1'b0}};
      read_pointer_q <= {DEPTH_BITS{1'b0}};
      count_q <= {(DEPTH_BITS+1){1'b0}};
    end else begin
      if (push_taken) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop_taken) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push_taken & ~pop_taken) begin
        count_q <= count_q + 1'b1;
      end else if (pop_taken & ~push_taken) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_data = storage[read_pointer_q*WIDTH +: WIDTH];
  assign empty = (count_q == {(DEPTH_BITS+1){1'b0}});
  assign full = count_q[DEPTH_BITS];

endmodule
