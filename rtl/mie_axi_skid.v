// ============================================================================
// mie_axi_skid.v
// Two-entry AXI output register with skid
// ============================================================================

module mie_axi_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             room,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready,
    output wire             out_new
);

  reg             head_valid_q;
  reg             spare_valid_q;
  reg [WIDTH-1:0] head_data_n_q;
  reg [WIDTH-1:0] spare_data_q;

  // Entry movement
  wire pop = head_valid_q & out_ready;
  wire head_keeps = head_valid_q & ~pop;
  wire spare_moves = pop & spare_valid_q;
  wire push_to_spare = push & (head_keeps | spare_moves);
  wire push_to_head = push & ~push_to_spare;
  wire head_load = spare_moves | push_to_head;
  wire [WIDTH-1:0] head_next = spare_moves ? spare_data_q : push_data;

  always @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_keeps | head_load;
      spare_valid_q <= (spare_valid_q & ~spare_moves) | push_to_spare;
    end
  end

  // Data registers
  wire head_clk;
  wire spare_clk;

  mie_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  mie_clock_gate u_spare_gate (
      .clk        (clk),
      .enable     (push_to_spare),
      .test_enable(scan_en),
      .gated_clk  (spare_clk)
  );

  // The head is held inverted, because the library's flops have only an
  // inverting output: the port is then driven without an inverter.
  always @(posedge head_clk) begin
    head_data_n_q <= ~head_next;
  end

  always @(posedge spare_clk) begin
    spare_data_q <= push_data;
  end

  assign room = ~spare_valid_q;
  assign out_valid = head_valid_q;
  assign out_data = ~head_data_n_q;
  assign out_new = head_load;

endmodule
