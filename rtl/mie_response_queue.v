// ============================================================================
// mie_response_queue.v
// Four-entry queue of read answers without data
// ============================================================================

module mie_response_queue (
    input  wire       clk,
    input  wire       rst,

    // From S5
    input  wire       push,
    input  wire [7:0] push_tag,
    input  wire       push_fail,
    output wire       push_ok,

    // Early-data fails from the pad queue
    input  wire       late_push,
    input  wire [7:0] late_tag,
    input  wire       late_pending,
    output wire       late_room,

    // To the response register
    input  wire       pop,
    output wire       head_valid,
    output wire [7:0] head_tag,
    output wire       head_fail
);

  reg [8:0] entry_q [0:3];
  reg [1:0] write_pointer_q;
  reg [1:0] read_pointer_q;
  reg [2:0] count_q;

  wire       pop_taken = pop & (count_q != 3'd0);
  wire [1:0] late_pointer = write_pointer_q + {1'b0, push};
  wire [2:0] push_count = {2'b00, push} + {2'b00, late_push};

  // Storage
  always @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= {push_fail, push_tag};
    end
    if (late_push) begin
      entry_q[late_pointer] <= {1'b1, late_tag};
    end
  end

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + push_count[1:0];
      if (pop_taken) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + push_count - {2'b00, pop_taken};
    end
  end

  // A late answer starts only with at most one entry used and lands two
  // cycles later, so S5 is held to that level while one is waiting.
  assign push_ok = late_pending ? (count_q <= 3'd1) : (count_q <= 3'd3);
  assign late_room = (count_q <= 3'd1);

  assign head_valid = (count_q != 3'd0);
  assign head_tag = entry_q[read_pointer_q][7:0];
  assign head_fail = entry_q[read_pointer_q][8];

endmodule
