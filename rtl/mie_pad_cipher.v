// ============================================================================
// mie_pad_cipher.v
// Pad cipher, 48-round two-key TDES pipeline
// ============================================================================

module mie_pad_cipher #(
    parameter AUX_W = 72
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             in_valid,
    input  wire [7:0]       in_kind,
    input  wire [55:0]      in_counter,
    input  wire [33:0]      in_tweak,
    input  wire [AUX_W-1:0] in_aux,
    // Parity bits of both DES keys never reach PC-1
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]     key,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire             out_valid,
    output wire [55:0]      out_pad,
    output wire [AUX_W-1:0] out_aux
);

  localparam STAGES = 48;
  localparam DECRYPT_LAST = 32;

  // ==========================================================================
  // FIPS 46-3 tables, first entry is output bit 1 (the MSB)
  // ==========================================================================

  localparam [64*7-1:0] IP_TABLE = {
    7'd58, 7'd50, 7'd42, 7'd34, 7'd26, 7'd18, 7'd10, 7'd2,
    7'd60, 7'd52, 7'd44, 7'd36, 7'd28, 7'd20, 7'd12, 7'd4,
    7'd62, 7'd54, 7'd46, 7'd38, 7'd30, 7'd22, 7'd14, 7'd6,
    7'd64, 7'd56, 7'd48, 7'd40, 7'd32, 7'd24, 7'd16, 7'd8,
    7'd57, 7'd49, 7'd41, 7'd33, 7'd25, 7'd17, 7'd9,  7'd1,
    7'd59, 7'd51, 7'd43, 7'd35, 7'd27, 7'd19, 7'd11, 7'd3,
    7'd61, 7'd53, 7'd45, 7'd37, 7'd29, 7'd21, 7'd13, 7'd5,
    7'd63, 7'd55, 7'd47, 7'd39, 7'd31, 7'd23, 7'd15, 7'd7
  };

  localparam [64*7-1:0] FP_TABLE = {
    7'd40, 7'd8,  7'd48, 7'd16, 7'd56, 7'd24, 7'd64, 7'd32,
    7'd39, 7'd7,  7'd47, 7'd15, 7'd55, 7'd23, 7'd63, 7'd31,
    7'd38, 7'd6,  7'd46, 7'd14, 7'd54, 7'd22, 7'd62, 7'd30,
    7'd37, 7'd5,  7'd45, 7'd13, 7'd53, 7'd21, 7'd61, 7'd29,
    7'd36, 7'd4,  7'd44, 7'd12, 7'd52, 7'd20, 7'd60, 7'd28,
    7'd35, 7'd3,  7'd43, 7'd11, 7'd51, 7'd19, 7'd59, 7'd27,
    7'd34, 7'd2,  7'd42, 7'd10, 7'd50, 7'd18, 7'd58, 7'd26,
    7'd33, 7'd1,  7'd41, 7'd9,  7'd49, 7'd17, 7'd57, 7'd25
  };

  localparam [56*7-1:0] PC1_TABLE = {
    7'd57, 7'd49, 7'd41, 7'd33, 7'd25, 7'd17, 7'd9,
    7'd1,  7'd58, 7'd50, 7'd42, 7'd34, 7'd26, 7'd18,
    7'd10, 7'd2,  7'd59, 7'd51, 7'd43, 7'd35, 7'd27,
    7'd19, 7'd11, 7'd3,  7'd60, 7'd52, 7'd44, 7'd36,
    7'd63, 7'd55, 7'd47, 7'd39, 7'd31, 7'd23, 7'd15,
    7'd7,  7'd62, 7'd54, 7'd46, 7'd38, 7'd30, 7'd22,
    7'd14, 7'd6,  7'd61, 7'd53, 7'd45, 7'd37, 7'd29,
    7'd21, 7'd13, 7'd5,  7'd28, 7'd20, 7'd12, 7'd4
  };

  // Left rotation of C and D before each encryption round
  localparam [16*2-1:0] SHIFT_TABLE = {
    2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2,
    2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1
  };

  // Right rotation of C and D before each decryption round
  localparam [16*2-1:0] DECRYPT_SHIFT_TABLE = {
    2'd0, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2,
    2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1
  };

  genvar index;
  genvar stage;

  // ==========================================================================
  // Input stage: tweak, PC-1 and IP
  // ==========================================================================

  // Address bit i goes to K1 bit i + i/7 + 1, skipping the parity bits
  wire [63:0] tweak;

  generate
    for (index = 0; index < 64; index = index + 1) begin : tweak_bit
      if (index % 8 != 0 && index - index / 8 - 1 < 34) begin : used
        assign tweak[index] = in_tweak[index - index / 8 - 1];
      end else begin : spare
        assign tweak[index] = 1'b0;
      end
    end
  endgenerate

  wire [63:0] key_1_tweaked = key[127:64] ^ tweak;
  wire [63:0] key_2 = key[63:0];
  wire [63:0] plaintext = {in_kind, in_counter};
  wire [55:0] key_1_selected;
  wire [55:0] key_2_selected;
  wire [63:0] permuted;

  generate
    for (index = 0; index < 56; index = index + 1) begin : pc1_bit
      assign key_1_selected[index] = key_1_tweaked[64 - PC1_TABLE[index*7 +: 7]];
      assign key_2_selected[index] = key_2[64 - PC1_TABLE[index*7 +: 7]];
    end
    for (index = 0; index < 64; index = index + 1) begin : ip_bit
      assign permuted[index] = plaintext[64 - IP_TABLE[index*7 +: 7]];
    end
  endgenerate

  // Stage registers are seen through these buses, stage s in slice s
  wire [(STAGES+1)-1:0]       stage_valid;
  wire [(STAGES+1)*32-1:0]    stage_left;
  wire [(STAGES+1)*32-1:0]    stage_right;
  wire [STAGES*28-1:0]        stage_key_c;
  wire [STAGES*28-1:0]        stage_key_d;
  wire [DECRYPT_LAST*28-1:0]  stage_key_2_c;
  wire [DECRYPT_LAST*28-1:0]  stage_key_2_d;
  wire [(STAGES+1)*AUX_W-1:0] stage_aux;

  wire input_clk;
  reg input_valid_q;
  reg [31:0] input_left_q;
  reg [31:0] input_right_q;
  reg [27:0] input_key_c_q;
  reg [27:0] input_key_d_q;
  reg [27:0] input_key_2_c_q;
  reg [27:0] input_key_2_d_q;
  reg [AUX_W-1:0] input_aux_q;

  mie_clock_gate u_input_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (input_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always @(posedge input_clk) begin
    input_left_q <= permuted[63:32];
    input_right_q <= permuted[31:0];
    input_key_c_q <= key_1_selected[55:28];
    input_key_d_q <= key_1_selected[27:0];
    input_key_2_c_q <= key_2_selected[55:28];
    input_key_2_d_q <= key_2_selected[27:0];
    input_aux_q <= in_aux;
  end

  assign stage_valid[0] = input_valid_q;
  assign stage_left[31:0] = input_left_q;
  assign stage_right[31:0] = input_right_q;
  assign stage_key_c[27:0] = input_key_c_q;
  assign stage_key_d[27:0] = input_key_d_q;
  assign stage_key_2_c[27:0] = input_key_2_c_q;
  assign stage_key_2_d[27:0] = input_key_2_d_q;
  assign stage_aux[AUX_W-1:0] = input_aux_q;

  // ==========================================================================
  // Round stages: E(K1') rounds 1-16, D(K2) 17-32, E(K1') 33-48
  // ==========================================================================

  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : round

      localparam integer PASS = (stage - 1) / 16;
      localparam integer NUMBER = (stage - 1) % 16 + 1;
      localparam integer SHIFT = {30'd0, SHIFT_TABLE[(16 - NUMBER)*2 +: 2]};
      localparam integer DECRYPT_SHIFT = {30'd0, DECRYPT_SHIFT_TABLE[(16 - NUMBER)*2 +: 2]};

      wire valid_in = stage_valid[stage - 1];
      wire [31:0] previous_left = stage_left[(stage - 1)*32 +: 32];
      wire [31:0] previous_right = stage_right[(stage - 1)*32 +: 32];
      wire [27:0] previous_key_c = stage_key_c[(stage - 1)*28 +: 28];
      wire [27:0] previous_key_d = stage_key_d[(stage - 1)*28 +: 28];
      wire [AUX_W-1:0] aux_in = stage_aux[(stage - 1)*AUX_W +: AUX_W];
      wire [31:0] left_in;
      wire [31:0] right_in;
      wire [27:0] round_key_c;
      wire [27:0] round_key_d;
      wire [31:0] left_next;
      wire [31:0] right_next;

      // Halves swap between passes because IP and FP between them cancel
      if (NUMBER == 1 && stage > 1) begin : pass_entry
        assign left_in = previous_right;
        assign right_in = previous_left;
      end else begin : pass_inner
        assign left_in = previous_left;
        assign right_in = previous_right;
      end

      if (PASS == 1) begin : decrypt_key
        wire [27:0] previous_key_2_c = stage_key_2_c[(stage - 1)*28 +: 28];
        wire [27:0] previous_key_2_d = stage_key_2_d[(stage - 1)*28 +: 28];

        for (index = 0; index < 28; index = index + 1) begin : rotate
          assign round_key_c[index] = previous_key_2_c[(index + DECRYPT_SHIFT) % 28];
          assign round_key_d[index] = previous_key_2_d[(index + DECRYPT_SHIFT) % 28];
        end
      end else begin : encrypt_key
        for (index = 0; index < 28; index = index + 1) begin : rotate
          assign round_key_c[index] = previous_key_c[(index + 28 - SHIFT) % 28];
          assign round_key_d[index] = previous_key_d[(index + 28 - SHIFT) % 28];
        end
      end

      mie_des_round u_round (
          .key_c     (round_key_c),
          .key_d     (round_key_d),
          .left      (left_in),
          .right     (right_in),
          .left_next (left_next),
          .right_next(right_next)
      );

      // Stage registers
      wire stage_clk;
      reg valid_q;
      reg [31:0] left_q;
      reg [31:0] right_q;
      reg [AUX_W-1:0] aux_q;

      mie_clock_gate u_gate (
          .clk        (clk),
          .enable     (valid_in),
          .test_enable(scan_en),
          .gated_clk  (stage_clk)
      );

      always @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_in;
        end
      end

      always @(posedge stage_clk) begin
        left_q <= left_next;
        right_q <= right_next;
        aux_q <= aux_in;
      end

      assign stage_valid[stage] = valid_q;
      assign stage_left[stage*32 +: 32] = left_q;
      assign stage_right[stage*32 +: 32] = right_q;
      assign stage_aux[stage*AUX_W +: AUX_W] = aux_q;

      // K1' halves ride along, rotated in the encryption passes only
      if (stage < STAGES) begin : key_register
        reg [27:0] key_c_q;
        reg [27:0] key_d_q;

        if (PASS == 1) begin : hold
          always @(posedge stage_clk) begin
            key_c_q <= previous_key_c;
            key_d_q <= previous_key_d;
          end
        end else begin : rotated
          always @(posedge stage_clk) begin
            key_c_q <= round_key_c;
            key_d_q <= round_key_d;
          end
        end

        assign stage_key_c[stage*28 +: 28] = key_c_q;
        assign stage_key_d[stage*28 +: 28] = key_d_q;
      end

      // K2 halves ride along up to the last decryption round
      if (stage < DECRYPT_LAST) begin : key_2_register
        reg [27:0] key_2_c_q;
        reg [27:0] key_2_d_q;

        if (PASS == 0) begin : hold
          always @(posedge stage_clk) begin
            key_2_c_q <= stage_key_2_c[(stage - 1)*28 +: 28];
            key_2_d_q <= stage_key_2_d[(stage - 1)*28 +: 28];
          end
        end else begin : rotated
          always @(posedge stage_clk) begin
            key_2_c_q <= round_key_c;
            key_2_d_q <= round_key_d;
          end
        end

        assign stage_key_2_c[stage*28 +: 28] = key_2_c_q;
        assign stage_key_2_d[stage*28 +: 28] = key_2_d_q;
      end
    end
  endgenerate

  // ==========================================================================
  // Output: FP in wiring on the last round register
  // ==========================================================================

  wire [31:0] last_left = stage_left[STAGES*32 +: 32];
  wire [31:0] last_right = stage_right[STAGES*32 +: 32];
  wire [63:0] preoutput = {last_right, last_left};

  generate
    for (index = 0; index < 56; index = index + 1) begin : fp_bit
      assign out_pad[index] = preoutput[64 - FP_TABLE[index*7 +: 7]];
    end
  endgenerate

  assign out_valid = stage_valid[STAGES];
  assign out_aux = stage_aux[STAGES*AUX_W +: AUX_W];

endmodule
