// ============================================================================
// mie_clmul32.v
// Carryless 32 x 32 multiplier, schoolbook form
// ============================================================================

module mie_clmul32 (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [62:0] product
);

  genvar degree;
  genvar index;

  // Each product bit is the parity of its partial-product column
  generate
    for (degree = 0; degree < 63; degree = degree + 1) begin : column
      wire [31:0] terms;

      for (index = 0; index < 32; index = index + 1) begin : term
        if (degree - index >= 0 && degree - index < 32) begin : used
          assign terms[index] = a[index] & b[degree - index];
        end else begin : empty
          assign terms[index] = 1'b0;
        end
      end

      assign product[degree] = ^terms;
    end
  endgenerate

endmodule
