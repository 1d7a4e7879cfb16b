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

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,
    output wire             empty,
    output wire             full
);

  localparam DEPTH = 1 << DEPTH_BITS;

  reg [WIDTH-1:0]      storage [0:DEPTH-1];
  reg [DEPTH_BITS-1:0] write_pointer_q;
  reg [DEPTH_BITS-1:0] read_pointer_q;
  reg [DEPTH_BITS:0]   count_q;

  wire push_taken = push & ~full;
  wire pop_taken = pop & ~empty;

  // Storage
  always @(posedge clk) begin
    if (push_taken) begin
      storage[write_pointer_q] <= push_data;
    end
  end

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

  assign head_data = storage[read_pointer_q];
  assign empty = (count_q == {(DEPTH_BITS+1){1'b0}});
  assign full = count_q[DEPTH_BITS];

endmodule
