// ============================================================================
// mie_hash_lanes.v
// Carryless multiply lanes for the GF(2^64) line hash
// ============================================================================

module mie_hash_lanes #(
    parameter MAC_LANES = 4,
    parameter TAG_W = 16
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             in_valid,
    input  wire [511:0]     in_line,
    input  wire [TAG_W-1:0] in_tag,
    input  wire [511:0]     hpow,

    output wire             out_valid,
    output wire [63:0]      out_hash,
    output wire [TAG_W-1:0] out_tag
);

  // Only 4 and 8 lanes divide the line evenly
  localparam HALVES = (MAC_LANES == 8) ? 1 : 2;

  genvar lane;
  genvar degree;

  // ==========================================================================
  // Half sequencing
  // ==========================================================================

  // With 4 lanes, words 4-7 enter the cycle after in_valid
  wire second_half;
  wire load = in_valid | second_half;

  generate
    if (HALVES == 2) begin : two_halves
      reg second_half_q;

      always @(posedge clk) begin
        if (rst) begin
          second_half_q <= 1'b0;
        end else begin
          second_half_q <= in_valid;
        end
      end

      assign second_half = second_half_q;
    end else begin : one_half
      assign second_half = 1'b0;
    end
  endgenerate

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  reg lane_valid_q;
  reg lane_second_q;
  reg product_valid_q;
  reg product_second_q;
  reg hash_valid_q;
  reg [TAG_W-1:0] lane_tag_q;
  reg [TAG_W-1:0] product_tag_q;
  reg [TAG_W-1:0] hash_tag_q;

  wire last_half = (HALVES == 1) | product_second_q;

  always @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= 1'b0;
      lane_second_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_second_q <= 1'b0;
      hash_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= load;
      lane_second_q <= second_half;
      product_valid_q <= lane_valid_q;
      product_second_q <= lane_second_q;
      hash_valid_q <= product_valid_q & last_half;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      lane_tag_q <= in_tag;
    end
    if (lane_valid_q) begin
      product_tag_q <= lane_tag_q;
    end
    if (product_valid_q) begin
      hash_tag_q <= product_tag_q;
    end
  end

  // ==========================================================================
  // Lanes: input register, multiplier, product register
  // ==========================================================================

  wire [MAC_LANES*127-1:0] lane_products;

  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : lane_slice

      // Lane l takes word l with H^(8-l), then word l+4 with H^(4-l)
      wire [63:0] first_word = in_line[64*lane +: 64];
      wire [63:0] first_power = hpow[64*(7 - lane) +: 64];
      wire [63:0] second_word;
      wire [63:0] second_power;

      if (HALVES == 2) begin : second_operands
        assign second_word = in_line[64*(lane + 4) +: 64];
        assign second_power = hpow[64*(3 - lane) +: 64];
      end else begin : no_second_operands
        assign second_word = first_word;
        assign second_power = first_power;
      end

      wire lane_clk;
      reg [63:0] word_q;
      reg second_q;
      reg [126:0] product_q;
      wire [126:0] product;

      mie_clock_gate u_gate (
          .clk        (clk),
          .enable     (load),
          .test_enable(scan_en),
          .gated_clk  (lane_clk)
      );

      always @(posedge lane_clk) begin
        word_q <= second_half ? second_word : first_word;
        second_q <= second_half;
      end

      wire [63:0] power = second_q ? second_power : first_power;

      mie_clmul64 u_multiplier (
          .a      (word_q),
          .b      (power),
          .product(product)
      );

      always @(posedge clk) begin
        product_q <= product;
      end

      assign lane_products[lane*127 +: 127] = product_q;
    end
  endgenerate

  // ==========================================================================
  // Cross-lane sum, reduction and accumulation
  // ==========================================================================

  wire [126:0] lane_sum;
  wire [63:0] reduced;
  reg [63:0] hash_q;

  generate
    for (degree = 0; degree < 127; degree = degree + 1) begin : sum_bit
      wire [MAC_LANES-1:0] bits;

      for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : gather
        assign bits[lane] = lane_products[lane*127 + degree];
      end

      assign lane_sum[degree] = ^bits;
    end
  endgenerate

  mie_gf64_reduce u_reduce (
      .product  (lane_sum),
      .remainder(reduced)
  );

  // The second half adds to the first, reduction being linear
  wire [63:0] partial = (HALVES == 2 && product_second_q) ? hash_q : 64'd0;

  always @(posedge clk) begin
    if (product_valid_q) begin
      hash_q <= partial ^ reduced;
    end
  end

  assign out_valid = hash_valid_q;
  assign out_hash = hash_q;
  assign out_tag = hash_tag_q;

endmodule
