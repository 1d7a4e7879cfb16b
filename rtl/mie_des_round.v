// ============================================================================
// mie_des_round.v
// One DES Feistel round with PC-2 key selection
// ============================================================================

module mie_des_round (
    input  wire [27:0] key_c,
    input  wire [27:0] key_d,
    input  wire [31:0] left,
    input  wire [31:0] right,
    output wire [31:0] left_next,
    output wire [31:0] right_next
);

  // ==========================================================================
  // FIPS 46-3 tables, first entry is output bit 1 (the MSB)
  // ==========================================================================

  localparam [48*6-1:0] PC2_TABLE = {
    6'd14, 6'd17, 6'd11, 6'd24, 6'd1,  6'd5,
    6'd3,  6'd28, 6'd15, 6'd6,  6'd21, 6'd10,
    6'd23, 6'd19, 6'd12, 6'd4,  6'd26, 6'd8,
    6'd16, 6'd7,  6'd27, 6'd20, 6'd13, 6'd2,
    6'd41, 6'd52, 6'd31, 6'd37, 6'd47, 6'd55,
    6'd30, 6'd40, 6'd51, 6'd45, 6'd33, 6'd48,
    6'd44, 6'd49, 6'd39, 6'd56, 6'd34, 6'd53,
    6'd46, 6'd42, 6'd50, 6'd36, 6'd29, 6'd32
  };

  localparam [48*6-1:0] E_TABLE = {
    6'd32, 6'd1,  6'd2,  6'd3,  6'd4,  6'd5,
    6'd4,  6'd5,  6'd6,  6'd7,  6'd8,  6'd9,
    6'd8,  6'd9,  6'd10, 6'd11, 6'd12, 6'd13,
    6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17,
    6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
    6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd28, 6'd29, 6'd30, 6'd31, 6'd32, 6'd1
  };

  localparam [32*6-1:0] P_TABLE = {
    6'd16, 6'd7,  6'd20, 6'd21,
    6'd29, 6'd12, 6'd28, 6'd17,
    6'd1,  6'd15, 6'd23, 6'd26,
    6'd5,  6'd18, 6'd31, 6'd10,
    6'd2,  6'd8,  6'd24, 6'd14,
    6'd32, 6'd27, 6'd3,  6'd9,
    6'd19, 6'd13, 6'd30, 6'd6,
    6'd22, 6'd11, 6'd4,  6'd25
  };

  // ==========================================================================
  // Round function
  // ==========================================================================

  wire [55:0] key_halves = {key_c, key_d};
  wire [47:0] round_key;
  wire [47:0] expanded;
  wire [47:0] mixed;
  wire [31:0] substituted;
  wire [31:0] feistel;

  genvar index;

  // PC-2 and expansion
  generate
    for (index = 0; index < 48; index = index + 1) begin : select_48
      assign round_key[index] = key_halves[56 - PC2_TABLE[index*6 +: 6]];
      assign expanded[index] = right[32 - E_TABLE[index*6 +: 6]];
    end
  endgenerate

  assign mixed = expanded ^ round_key;

  // S-boxes, S1 on the top six bits
  generate
    for (index = 0; index < 8; index = index + 1) begin : sbox
      mie_des_sbox #(
          .BOX(index + 1)
      ) u_sbox (
          .select(mixed[47 - 6*index -: 6]),
          .value (substituted[31 - 4*index -: 4])
      );
    end
  endgenerate

  // Permutation P
  generate
    for (index = 0; index < 32; index = index + 1) begin : select_32
      assign feistel[index] = substituted[32 - P_TABLE[index*6 +: 6]];
    end
  endgenerate

  assign left_next = right;
  assign right_next = left ^ feistel;

endmodule
