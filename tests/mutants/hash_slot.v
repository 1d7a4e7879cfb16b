// ============================================================================
// hash_slot.v
// Hash lanes as the slot arbiter drives and reads them
// ============================================================================

module mie_hash_slot (
    input  wire         clk,
    input  wire         rst,
    input  wire         slot_owned,
    input  wire [511:0] in_line,
    input  wire [63:0]  in_tag,
    input  wire [511:0] hpow,
    output wire         out_valid,
    output wire [63:0]  out_hash,
    output wire [63:0]  out_tag
);

  // Two-cycle slots, a line entering in the first cycle of its slot
  reg phase_q;

  always @(posedge clk) begin
    if (rst)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  wire [63:0] hash;

  mie_hash_lanes #(
      .MAC_LANES(4),
      .TAG_W    (64)
  ) u_hash_lanes (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (1'b0),
      .in_valid (slot_owned & ~phase_q),
      .in_line  (in_line),
      .in_tag   (in_tag),
      .hpow     (hpow),
      .out_valid(out_valid),
      .out_hash (hash),
      .out_tag  (out_tag)
  );

  // Both readers take the hash only with out_valid
  assign out_hash = out_valid ? hash : 64'd0;

endmodule
