// ============================================================================
// mie_des_sbox.v
// One DES S-box as a case table
// ============================================================================

module mie_des_sbox #(
    parameter BOX = 1
) (
    input  wire [5:0] select,
    output reg  [3:0] value
);

  // Outer bits pick the row, inner four the column
  wire [1:0] row = {select[5], select[0]};
  wire [3:0] column = select[4:1];

  generate
    if (BOX == 1) begin : box_1
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd14;
          {2'd0, 4'd1}:  value = 4'd4;
          {2'd0, 4'd2}:  value = 4'd13;
          {2'd0, 4'd3}:  value = 4'd1;
          {2'd0, 4'd4}:  value = 4'd2;
          {2'd0, 4'd5}:  value = 4'd15;
          {2'd0, 4'd6}:  value = 4'd11;
          {2'd0, 4'd7}:  value = 4'd8;
          {2'd0, 4'd8}:  value = 4'd3;
          {2'd0, 4'd9}:  value = 4'd10;
          {2'd0, 4'd10}: value = 4'd6;
          {2'd0, 4'd11}: value = 4'd12;
          {2'd0, 4'd12}: value = 4'd5;
          {2'd0, 4'd13}: value = 4'd9;
          {2'd0, 4'd14}: value = 4'd0;
          {2'd0, 4'd15}: value = 4'd7;

          {2'd1, 4'd0}:  value = 4'd0;
          {2'd1, 4'd1}:  value = 4'd15;
          {2'd1, 4'd2}:  value = 4'd7;
          {2'd1, 4'd3}:  value = 4'd4;
          {2'd1, 4'd4}:  value = 4'd14;
          {2'd1, 4'd5}:  value = 4'd2;
          {2'd1, 4'd6}:  value = 4'd13;
          {2'd1, 4'd7}:  value = 4'd1;
          {2'd1, 4'd8}:  value = 4'd10;
          {2'd1, 4'd9}:  value = 4'd6;
          {2'd1, 4'd10}: value = 4'd12;
          {2'd1, 4'd11}: value = 4'd11;
          {2'd1, 4'd12}: value = 4'd9;
          {2'd1, 4'd13}: value = 4'd5;
          {2'd1, 4'd14}: value = 4'd3;
          {2'd1, 4'd15}: value = 4'd8;

          {2'd2, 4'd0}:  value = 4'd4;
          {2'd2, 4'd1}:  value = 4'd1;
          {2'd2, 4'd2}:  value = 4'd14;
          {2'd2, 4'd3}:  value = 4'd8;
          {2'd2, 4'd4}:  value = 4'd13;
          {2'd2, 4'd5}:  value = 4'd6;
          {2'd2, 4'd6}:  value = 4'd2;
          {2'd2, 4'd7}:  value = 4'd11;
          {2'd2, 4'd8}:  value = 4'd15;
          {2'd2, 4'd9}:  value = 4'd12;
          {2'd2, 4'd10}: value = 4'd9;
          {2'd2, 4'd11}: value = 4'd7;
          {2'd2, 4'd12}: value = 4'd3;
          {2'd2, 4'd13}: value = 4'd10;
          {2'd2, 4'd14}: value = 4'd5;
          {2'd2, 4'd15}: value = 4'd0;

          {2'd3, 4'd0}:  value = 4'd15;
          {2'd3, 4'd1}:  value = 4'd12;
          {2'd3, 4'd2}:  value = 4'd8;
          {2'd3, 4'd3}:  value = 4'd2;
          {2'd3, 4'd4}:  value = 4'd4;
          {2'd3, 4'd5}:  value = 4'd9;
          {2'd3, 4'd6}:  value = 4'd1;
          {2'd3, 4'd7}:  value = 4'd7;
          {2'd3, 4'd8}:  value = 4'd5;
          {2'd3, 4'd9}:  value = 4'd11;
          {2'd3, 4'd10}: value = 4'd3;
          {2'd3, 4'd11}: value = 4'd14;
          {2'd3, 4'd12}: value = 4'd10;
          {2'd3, 4'd13}: value = 4'd0;
          {2'd3, 4'd14}: value = 4'd6;
          {2'd3, 4'd15}: value = 4'd13;
        endcase
      end
    end

    if (BOX == 2) begin : box_2
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd15;
          {2'd0, 4'd1}:  value = 4'd1;
          {2'd0, 4'd2}:  value = 4'd8;
          {2'd0, 4'd3}:  value = 4'd14;
          {2'd0, 4'd4}:  value = 4'd6;
          {2'd0, 4'd5}:  value = 4'd11;
          {2'd0, 4'd6}:  value = 4'd3;
          {2'd0, 4'd7}:  value = 4'd4;
          {2'd0, 4'd8}:  value = 4'd9;
          {2'd0, 4'd9}:  value = 4'd7;
          {2'd0, 4'd10}: value = 4'd2;
          {2'd0, 4'd11}: value = 4'd13;
          {2'd0, 4'd12}: value = 4'd12;
          {2'd0, 4'd13}: value = 4'd0;
          {2'd0, 4'd14}: value = 4'd5;
          {2'd0, 4'd15}: value = 4'd10;

          {2'd1, 4'd0}:  value = 4'd3;
          {2'd1, 4'd1}:  value = 4'd13;
          {2'd1, 4'd2}:  value = 4'd4;
          {2'd1, 4'd3}:  value = 4'd7;
          {2'd1, 4'd4}:  value = 4'd15;
          {2'd1, 4'd5}:  value = 4'd2;
          {2'd1, 4'd6}:  value = 4'd8;
          {2'd1, 4'd7}:  value = 4'd14;
          {2'd1, 4'd8}:  value = 4'd12;
          {2'd1, 4'd9}:  value = 4'd0;
          {2'd1, 4'd10}: value = 4'd1;
          {2'd1, 4'd11}: value = 4'd10;
          {2'd1, 4'd12}: value = 4'd6;
          {2'd1, 4'd13}: value = 4'd9;
          {2'd1, 4'd14}: value = 4'd11;
          {2'd1, 4'd15}: value = 4'd5;

          {2'd2, 4'd0}:  value = 4'd0;
          {2'd2, 4'd1}:  value = 4'd14;
          {2'd2, 4'd2}:  value = 4'd7;
          {2'd2, 4'd3}:  value = 4'd11;
          {2'd2, 4'd4}:  value = 4'd10;
          {2'd2, 4'd5}:  value = 4'd4;
          {2'd2, 4'd6}:  value = 4'd13;
          {2'd2, 4'd7}:  value = 4'd1;
          {2'd2, 4'd8}:  value = 4'd5;
          {2'd2, 4'd9}:  value = 4'd8;
          {2'd2, 4'd10}: value = 4'd12;
          {2'd2, 4'd11}: value = 4'd6;
          {2'd2, 4'd12}: value = 4'd9;
          {2'd2, 4'd13}: value = 4'd3;
          {2'd2, 4'd14}: value = 4'd2;
          {2'd2, 4'd15}: value = 4'd15;

          {2'd3, 4'd0}:  value = 4'd13;
          {2'd3, 4'd1}:  value = 4'd8;
          {2'd3, 4'd2}:  value = 4'd10;
          {2'd3, 4'd3}:  value = 4'd1;
          {2'd3, 4'd4}:  value = 4'd3;
          {2'd3, 4'd5}:  value = 4'd15;
          {2'd3, 4'd6}:  value = 4'd4;
          {2'd3, 4'd7}:  value = 4'd2;
          {2'd3, 4'd8}:  value = 4'd11;
          {2'd3, 4'd9}:  value = 4'd6;
          {2'd3, 4'd10}: value = 4'd7;
          {2'd3, 4'd11}: value = 4'd12;
          {2'd3, 4'd12}: value = 4'd0;
          {2'd3, 4'd13}: value = 4'd5;
          {2'd3, 4'd14}: value = 4'd14;
          {2'd3, 4'd15}: value = 4'd9;
        endcase
      end
    end

    if (BOX == 3) begin : box_3
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd10;
          {2'd0, 4'd1}:  value = 4'd0;
          {2'd0, 4'd2}:  value = 4'd9;
          {2'd0, 4'd3}:  value = 4'd14;
          {2'd0, 4'd4}:  value = 4'd6;
          {2'd0, 4'd5}:  value = 4'd3;
          {2'd0, 4'd6}:  value = 4'd15;
          {2'd0, 4'd7}:  value = 4'd5;
          {2'd0, 4'd8}:  value = 4'd1;
          {2'd0, 4'd9}:  value = 4'd13;
          {2'd0, 4'd10}: value = 4'd12;
          {2'd0, 4'd11}: value = 4'd7;
          {2'd0, 4'd12}: value = 4'd11;
          {2'd0, 4'd13}: value = 4'd4;
          {2'd0, 4'd14}: value = 4'd2;
          {2'd0, 4'd15}: value = 4'd8;

          {2'd1, 4'd0}:  value = 4'd13;
          {2'd1, 4'd1}:  value = 4'd7;
          {2'd1, 4'd2}:  value = 4'd0;
          {2'd1, 4'd3}:  value = 4'd9;
          {2'd1, 4'd4}:  value = 4'd3;
          {2'd1, 4'd5}:  value = 4'd4;
          {2'd1, 4'd6}:  value = 4'd6;
          {2'd1, 4'd7}:  value = 4'd10;
          {2'd1, 4'd8}:  value = 4'd2;
          {2'd1, 4'd9}:  value = 4'd8;
          {2'd1, 4'd10}: value = 4'd5;
          {2'd1, 4'd11}: value = 4'd14;
          {2'd1, 4'd12}: value = 4'd12;
          {2'd1, 4'd13}: value = 4'd11;
          {2'd1, 4'd14}: value = 4'd15;
          {2'd1, 4'd15}: value = 4'd1;

          {2'd2, 4'd0}:  value = 4'd13;
          {2'd2, 4'd1}:  value = 4'd6;
          {2'd2, 4'd2}:  value = 4'd4;
          {2'd2, 4'd3}:  value = 4'd9;
          {2'd2, 4'd4}:  value = 4'd8;
          {2'd2, 4'd5}:  value = 4'd15;
          {2'd2, 4'd6}:  value = 4'd3;
          {2'd2, 4'd7}:  value = 4'd0;
          {2'd2, 4'd8}:  value = 4'd11;
          {2'd2, 4'd9}:  value = 4'd1;
          {2'd2, 4'd10}: value = 4'd2;
          {2'd2, 4'd11}: value = 4'd12;
          {2'd2, 4'd12}: value = 4'd5;
          {2'd2, 4'd13}: value = 4'd10;
          {2'd2, 4'd14}: value = 4'd14;
          {2'd2, 4'd15}: value = 4'd7;

          {2'd3, 4'd0}:  value = 4'd1;
          {2'd3, 4'd1}:  value = 4'd10;
          {2'd3, 4'd2}:  value = 4'd13;
          {2'd3, 4'd3}:  value = 4'd0;
          {2'd3, 4'd4}:  value = 4'd6;
          {2'd3, 4'd5}:  value = 4'd9;
          {2'd3, 4'd6}:  value = 4'd8;
          {2'd3, 4'd7}:  value = 4'd7;
          {2'd3, 4'd8}:  value = 4'd4;
          {2'd3, 4'd9}:  value = 4'd15;
          {2'd3, 4'd10}: value = 4'd14;
          {2'd3, 4'd11}: value = 4'd3;
          {2'd3, 4'd12}: value = 4'd11;
          {2'd3, 4'd13}: value = 4'd5;
          {2'd3, 4'd14}: value = 4'd2;
          {2'd3, 4'd15}: value = 4'd12;
        endcase
      end
    end

    if (BOX == 4) begin : box_4
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd7;
          {2'd0, 4'd1}:  value = 4'd13;
          {2'd0, 4'd2}:  value = 4'd14;
          {2'd0, 4'd3}:  value = 4'd3;
          {2'd0, 4'd4}:  value = 4'd0;
          {2'd0, 4'd5}:  value = 4'd6;
          {2'd0, 4'd6}:  value = 4'd9;
          {2'd0, 4'd7}:  value = 4'd10;
          {2'd0, 4'd8}:  value = 4'd1;
          {2'd0, 4'd9}:  value = 4'd2;
          {2'd0, 4'd10}: value = 4'd8;
          {2'd0, 4'd11}: value = 4'd5;
          {2'd0, 4'd12}: value = 4'd11;
          {2'd0, 4'd13}: value = 4'd12;
          {2'd0, 4'd14}: value = 4'd4;
          {2'd0, 4'd15}: value = 4'd15;

          {2'd1, 4'd0}:  value = 4'd13;
          {2'd1, 4'd1}:  value = 4'd8;
          {2'd1, 4'd2}:  value = 4'd11;
          {2'd1, 4'd3}:  value = 4'd5;
          {2'd1, 4'd4}:  value = 4'd6;
          {2'd1, 4'd5}:  value = 4'd15;
          {2'd1, 4'd6}:  value = 4'd0;
          {2'd1, 4'd7}:  value = 4'd3;
          {2'd1, 4'd8}:  value = 4'd4;
          {2'd1, 4'd9}:  value = 4'd7;
          {2'd1, 4'd10}: value = 4'd2;
          {2'd1, 4'd11}: value = 4'd12;
          {2'd1, 4'd12}: value = 4'd1;
          {2'd1, 4'd13}: value = 4'd10;
          {2'd1, 4'd14}: value = 4'd14;
          {2'd1, 4'd15}: value = 4'd9;

          {2'd2, 4'd0}:  value = 4'd10;
          {2'd2, 4'd1}:  value = 4'd6;
          {2'd2, 4'd2}:  value = 4'd9;
          {2'd2, 4'd3}:  value = 4'd0;
          {2'd2, 4'd4}:  value = 4'd12;
          {2'd2, 4'd5}:  value = 4'd11;
          {2'd2, 4'd6}:  value = 4'd7;
          {2'd2, 4'd7}:  value = 4'd13;
          {2'd2, 4'd8}:  value = 4'd15;
          {2'd2, 4'd9}:  value = 4'd1;
          {2'd2, 4'd10}: value = 4'd3;
          {2'd2, 4'd11}: value = 4'd14;
          {2'd2, 4'd12}: value = 4'd5;
          {2'd2, 4'd13}: value = 4'd2;
          {2'd2, 4'd14}: value = 4'd8;
          {2'd2, 4'd15}: value = 4'd4;

          {2'd3, 4'd0}:  value = 4'd3;
          {2'd3, 4'd1}:  value = 4'd15;
          {2'd3, 4'd2}:  value = 4'd0;
          {2'd3, 4'd3}:  value = 4'd6;
          {2'd3, 4'd4}:  value = 4'd10;
          {2'd3, 4'd5}:  value = 4'd1;
          {2'd3, 4'd6}:  value = 4'd13;
          {2'd3, 4'd7}:  value = 4'd8;
          {2'd3, 4'd8}:  value = 4'd9;
          {2'd3, 4'd9}:  value = 4'd4;
          {2'd3, 4'd10}: value = 4'd5;
          {2'd3, 4'd11}: value = 4'd11;
          {2'd3, 4'd12}: value = 4'd12;
          {2'd3, 4'd13}: value = 4'd7;
          {2'd3, 4'd14}: value = 4'd2;
          {2'd3, 4'd15}: value = 4'd14;
        endcase
      end
    end

    if (BOX == 5) begin : box_5
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd2;
          {2'd0, 4'd1}:  value = 4'd12;
          {2'd0, 4'd2}:  value = 4'd4;
          {2'd0, 4'd3}:  value = 4'd1;
          {2'd0, 4'd4}:  value = 4'd7;
          {2'd0, 4'd5}:  value = 4'd10;
          {2'd0, 4'd6}:  value = 4'd11;
          {2'd0, 4'd7}:  value = 4'd6;
          {2'd0, 4'd8}:  value = 4'd8;
          {2'd0, 4'd9}:  value = 4'd5;
          {2'd0, 4'd10}: value = 4'd3;
          {2'd0, 4'd11}: value = 4'd15;
          {2'd0, 4'd12}: value = 4'd13;
          {2'd0, 4'd13}: value = 4'd0;
          {2'd0, 4'd14}: value = 4'd14;
          {2'd0, 4'd15}: value = 4'd9;

          {2'd1, 4'd0}:  value = 4'd14;
          {2'd1, 4'd1}:  value = 4'd11;
          {2'd1, 4'd2}:  value = 4'd2;
          {2'd1, 4'd3}:  value = 4'd12;
          {2'd1, 4'd4}:  value = 4'd4;
          {2'd1, 4'd5}:  value = 4'd7;
          {2'd1, 4'd6}:  value = 4'd13;
          {2'd1, 4'd7}:  value = 4'd1;
          {2'd1, 4'd8}:  value = 4'd5;
          {2'd1, 4'd9}:  value = 4'd0;
          {2'd1, 4'd10}: value = 4'd15;
          {2'd1, 4'd11}: value = 4'd10;
          {2'd1, 4'd12}: value = 4'd3;
          {2'd1, 4'd13}: value = 4'd9;
          {2'd1, 4'd14}: value = 4'd8;
          {2'd1, 4'd15}: value = 4'd6;

          {2'd2, 4'd0}:  value = 4'd4;
          {2'd2, 4'd1}:  value = 4'd2;
          {2'd2, 4'd2}:  value = 4'd1;
          {2'd2, 4'd3}:  value = 4'd11;
          {2'd2, 4'd4}:  value = 4'd10;
          {2'd2, 4'd5}:  value = 4'd13;
          {2'd2, 4'd6}:  value = 4'd7;
          {2'd2, 4'd7}:  value = 4'd8;
          {2'd2, 4'd8}:  value = 4'd15;
          {2'd2, 4'd9}:  value = 4'd9;
          {2'd2, 4'd10}: value = 4'd12;
          {2'd2, 4'd11}: value = 4'd5;
          {2'd2, 4'd12}: value = 4'd6;
          {2'd2, 4'd13}: value = 4'd3;
          {2'd2, 4'd14}: value = 4'd0;
          {2'd2, 4'd15}: value = 4'd14;

          {2'd3, 4'd0}:  value = 4'd11;
          {2'd3, 4'd1}:  value = 4'd8;
          {2'd3, 4'd2}:  value = 4'd12;
          {2'd3, 4'd3}:  value = 4'd7;
          {2'd3, 4'd4}:  value = 4'd1;
          {2'd3, 4'd5}:  value = 4'd14;
          {2'd3, 4'd6}:  value = 4'd2;
          {2'd3, 4'd7}:  value = 4'd13;
          {2'd3, 4'd8}:  value = 4'd6;
          {2'd3, 4'd9}:  value = 4'd15;
          {2'd3, 4'd10}: value = 4'd0;
          {2'd3, 4'd11}: value = 4'd9;
          {2'd3, 4'd12}: value = 4'd10;
          {2'd3, 4'd13}: value = 4'd4;
          {2'd3, 4'd14}: value = 4'd5;
          {2'd3, 4'd15}: value = 4'd3;
        endcase
      end
    end

    if (BOX == 6) begin : box_6
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd12;
          {2'd0, 4'd1}:  value = 4'd1;
          {2'd0, 4'd2}:  value = 4'd10;
          {2'd0, 4'd3}:  value = 4'd15;
          {2'd0, 4'd4}:  value = 4'd9;
          {2'd0, 4'd5}:  value = 4'd2;
          {2'd0, 4'd6}:  value = 4'd6;
          {2'd0, 4'd7}:  value = 4'd8;
          {2'd0, 4'd8}:  value = 4'd0;
          {2'd0, 4'd9}:  value = 4'd13;
          {2'd0, 4'd10}: value = 4'd3;
          {2'd0, 4'd11}: value = 4'd4;
          {2'd0, 4'd12}: value = 4'd14;
          {2'd0, 4'd13}: value = 4'd7;
          {2'd0, 4'd14}: value = 4'd5;
          {2'd0, 4'd15}: value = 4'd11;

          {2'd1, 4'd0}:  value = 4'd10;
          {2'd1, 4'd1}:  value = 4'd15;
          {2'd1, 4'd2}:  value = 4'd4;
          {2'd1, 4'd3}:  value = 4'd2;
          {2'd1, 4'd4}:  value = 4'd7;
          {2'd1, 4'd5}:  value = 4'd12;
          {2'd1, 4'd6}:  value = 4'd9;
          {2'd1, 4'd7}:  value = 4'd5;
          {2'd1, 4'd8}:  value = 4'd6;
          {2'd1, 4'd9}:  value = 4'd1;
          {2'd1, 4'd10}: value = 4'd13;
          {2'd1, 4'd11}: value = 4'd14;
          {2'd1, 4'd12}: value = 4'd0;
          {2'd1, 4'd13}: value = 4'd11;
          {2'd1, 4'd14}: value = 4'd3;
          {2'd1, 4'd15}: value = 4'd8;

          {2'd2, 4'd0}:  value = 4'd9;
          {2'd2, 4'd1}:  value = 4'd14;
          {2'd2, 4'd2}:  value = 4'd15;
          {2'd2, 4'd3}:  value = 4'd5;
          {2'd2, 4'd4}:  value = 4'd2;
          {2'd2, 4'd5}:  value = 4'd8;
          {2'd2, 4'd6}:  value = 4'd12;
          {2'd2, 4'd7}:  value = 4'd3;
          {2'd2, 4'd8}:  value = 4'd7;
          {2'd2, 4'd9}:  value = 4'd0;
          {2'd2, 4'd10}: value = 4'd4;
          {2'd2, 4'd11}: value = 4'd10;
          {2'd2, 4'd12}: value = 4'd1;
          {2'd2, 4'd13}: value = 4'd13;
          {2'd2, 4'd14}: value = 4'd11;
          {2'd2, 4'd15}: value = 4'd6;

          {2'd3, 4'd0}:  value = 4'd4;
          {2'd3, 4'd1}:  value = 4'd3;
          {2'd3, 4'd2}:  value = 4'd2;
          {2'd3, 4'd3}:  value = 4'd12;
          {2'd3, 4'd4}:  value = 4'd9;
          {2'd3, 4'd5}:  value = 4'd5;
          {2'd3, 4'd6}:  value = 4'd15;
          {2'd3, 4'd7}:  value = 4'd10;
          {2'd3, 4'd8}:  value = 4'd11;
          {2'd3, 4'd9}:  value = 4'd14;
          {2'd3, 4'd10}: value = 4'd1;
          {2'd3, 4'd11}: value = 4'd7;
          {2'd3, 4'd12}: value = 4'd6;
          {2'd3, 4'd13}: value = 4'd0;
          {2'd3, 4'd14}: value = 4'd8;
          {2'd3, 4'd15}: value = 4'd13;
        endcase
      end
    end

    if (BOX == 7) begin : box_7
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd4;
          {2'd0, 4'd1}:  value = 4'd11;
          {2'd0, 4'd2}:  value = 4'd2;
          {2'd0, 4'd3}:  value = 4'd14;
          {2'd0, 4'd4}:  value = 4'd15;
          {2'd0, 4'd5}:  value = 4'd0;
          {2'd0, 4'd6}:  value = 4'd8;
          {2'd0, 4'd7}:  value = 4'd13;
          {2'd0, 4'd8}:  value = 4'd3;
          {2'd0, 4'd9}:  value = 4'd12;
          {2'd0, 4'd10}: value = 4'd9;
          {2'd0, 4'd11}: value = 4'd7;
          {2'd0, 4'd12}: value = 4'd5;
          {2'd0, 4'd13}: value = 4'd10;
          {2'd0, 4'd14}: value = 4'd6;
          {2'd0, 4'd15}: value = 4'd1;

          {2'd1, 4'd0}:  value = 4'd13;
          {2'd1, 4'd1}:  value = 4'd0;
          {2'd1, 4'd2}:  value = 4'd11;
          {2'd1, 4'd3}:  value = 4'd7;
          {2'd1, 4'd4}:  value = 4'd4;
          {2'd1, 4'd5}:  value = 4'd9;
          {2'd1, 4'd6}:  value = 4'd1;
          {2'd1, 4'd7}:  value = 4'd10;
          {2'd1, 4'd8}:  value = 4'd14;
          {2'd1, 4'd9}:  value = 4'd3;
          {2'd1, 4'd10}: value = 4'd5;
          {2'd1, 4'd11}: value = 4'd12;
          {2'd1, 4'd12}: value = 4'd2;
          {2'd1, 4'd13}: value = 4'd15;
          {2'd1, 4'd14}: value = 4'd8;
          {2'd1, 4'd15}: value = 4'd6;

          {2'd2, 4'd0}:  value = 4'd1;
          {2'd2, 4'd1}:  value = 4'd4;
          {2'd2, 4'd2}:  value = 4'd11;
          {2'd2, 4'd3}:  value = 4'd13;
          {2'd2, 4'd4}:  value = 4'd12;
          {2'd2, 4'd5}:  value = 4'd3;
          {2'd2, 4'd6}:  value = 4'd7;
          {2'd2, 4'd7}:  value = 4'd14;
          {2'd2, 4'd8}:  value = 4'd10;
          {2'd2, 4'd9}:  value = 4'd15;
          {2'd2, 4'd10}: value = 4'd6;
          {2'd2, 4'd11}: value = 4'd8;
          {2'd2, 4'd12}: value = 4'd0;
          {2'd2, 4'd13}: value = 4'd5;
          {2'd2, 4'd14}: value = 4'd9;
          {2'd2, 4'd15}: value = 4'd2;

          {2'd3, 4'd0}:  value = 4'd6;
          {2'd3, 4'd1}:  value = 4'd11;
          {2'd3, 4'd2}:  value = 4'd13;
          {2'd3, 4'd3}:  value = 4'd8;
          {2'd3, 4'd4}:  value = 4'd1;
          {2'd3, 4'd5}:  value = 4'd4;
          {2'd3, 4'd6}:  value = 4'd10;
          {2'd3, 4'd7}:  value = 4'd7;
          {2'd3, 4'd8}:  value = 4'd9;
          {2'd3, 4'd9}:  value = 4'd5;
          {2'd3, 4'd10}: value = 4'd0;
          {2'd3, 4'd11}: value = 4'd15;
          {2'd3, 4'd12}: value = 4'd14;
          {2'd3, 4'd13}: value = 4'd2;
          {2'd3, 4'd14}: value = 4'd3;
          {2'd3, 4'd15}: value = 4'd12;
        endcase
      end
    end

    if (BOX == 8) begin : box_8
      always @(*) begin
        case ({row, column})
          {2'd0, 4'd0}:  value = 4'd13;
          {2'd0, 4'd1}:  value = 4'd2;
          {2'd0, 4'd2}:  value = 4'd8;
          {2'd0, 4'd3}:  value = 4'd4;
          {2'd0, 4'd4}:  value = 4'd6;
          {2'd0, 4'd5}:  value = 4'd15;
          {2'd0, 4'd6}:  value = 4'd11;
          {2'd0, 4'd7}:  value = 4'd1;
          {2'd0, 4'd8}:  value = 4'd10;
          {2'd0, 4'd9}:  value = 4'd9;
          {2'd0, 4'd10}: value = 4'd3;
          {2'd0, 4'd11}: value = 4'd14;
          {2'd0, 4'd12}: value = 4'd5;
          {2'd0, 4'd13}: value = 4'd0;
          {2'd0, 4'd14}: value = 4'd12;
          {2'd0, 4'd15}: value = 4'd7;

          {2'd1, 4'd0}:  value = 4'd1;
          {2'd1, 4'd1}:  value = 4'd15;
          {2'd1, 4'd2}:  value = 4'd13;
          {2'd1, 4'd3}:  value = 4'd8;
          {2'd1, 4'd4}:  value = 4'd10;
          {2'd1, 4'd5}:  value = 4'd3;
          {2'd1, 4'd6}:  value = 4'd7;
          {2'd1, 4'd7}:  value = 4'd4;
          {2'd1, 4'd8}:  value = 4'd12;
          {2'd1, 4'd9}:  value = 4'd5;
          {2'd1, 4'd10}: value = 4'd6;
          {2'd1, 4'd11}: value = 4'd11;
          {2'd1, 4'd12}: value = 4'd0;
          {2'd1, 4'd13}: value = 4'd14;
          {2'd1, 4'd14}: value = 4'd9;
          {2'd1, 4'd15}: value = 4'd2;

          {2'd2, 4'd0}:  value = 4'd7;
          {2'd2, 4'd1}:  value = 4'd11;
          {2'd2, 4'd2}:  value = 4'd4;
          {2'd2, 4'd3}:  value = 4'd1;
          {2'd2, 4'd4}:  value = 4'd9;
          {2'd2, 4'd5}:  value = 4'd12;
          {2'd2, 4'd6}:  value = 4'd14;
          {2'd2, 4'd7}:  value = 4'd2;
          {2'd2, 4'd8}:  value = 4'd0;
          {2'd2, 4'd9}:  value = 4'd6;
          {2'd2, 4'd10}: value = 4'd10;
          {2'd2, 4'd11}: value = 4'd13;
          {2'd2, 4'd12}: value = 4'd15;
          {2'd2, 4'd13}: value = 4'd3;
          {2'd2, 4'd14}: value = 4'd5;
          {2'd2, 4'd15}: value = 4'd8;

          {2'd3, 4'd0}:  value = 4'd2;
          {2'd3, 4'd1}:  value = 4'd1;
          {2'd3, 4'd2}:  value = 4'd14;
          {2'd3, 4'd3}:  value = 4'd7;
          {2'd3, 4'd4}:  value = 4'd4;
          {2'd3, 4'd5}:  value = 4'd10;
          {2'd3, 4'd6}:  value = 4'd8;
          {2'd3, 4'd7}:  value = 4'd13;
          {2'd3, 4'd8}:  value = 4'd15;
          {2'd3, 4'd9}:  value = 4'd12;
          {2'd3, 4'd10}: value = 4'd9;
          {2'd3, 4'd11}: value = 4'd0;
          {2'd3, 4'd12}: value = 4'd3;
          {2'd3, 4'd13}: value = 4'd5;
          {2'd3, 4'd14}: value = 4'd6;
          {2'd3, 4'd15}: value = 4'd11;
        endcase
      end
    end
  endgenerate

endmodule
