// ============================================================================
// mie_gf64_reduce.v
// Reduction modulo x^64 + x^4 + x^3 + x + 1
// ============================================================================

module mie_gf64_reduce (
    input  wire [126:0] product,
    output wire [63:0]  remainder
);

  // First fold: x^64 = x^4 + x^3 + x + 1 applied to the upper 63 bits
  wire [62:0] upper = product[126:64];
  wire [66:0] folded = {4'd0, upper} ^ {3'd0, upper, 1'b0} ^ {1'd0, upper, 3'd0} ^ {upper, 4'd0};

  // Second fold of the three bits that spill past x^63
  wire [2:0] spill = folded[66:64];
  wire [6:0] refolded = {4'd0, spill} ^ {3'd0, spill, 1'b0} ^ {1'd0, spill, 3'd0} ^ {spill, 4'd0};

  assign remainder = product[63:0] ^ folded[63:0] ^ {57'd0, refolded};

endmodule
