// ============================================================================
// hash_tb.v
// Hash lanes unit testbench on model vectors
// ============================================================================

`timescale 1ns / 1ps

module hash_tb;

  parameter MAC_LANES = 4;

  localparam TAG_W = 16;
  localparam LATENCY = (MAC_LANES == 8) ? 3 : 4;
  localparam SPACING = 8 / MAC_LANES;
  localparam FIELDS = 3;
  localparam MAX_VECTORS = 1024;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg scan_en = 1'b0;
  reg in_valid = 1'b0;
  reg [511:0] in_line = 512'd0;
  reg [TAG_W-1:0] in_tag = {TAG_W{1'b0}};
  reg [511:0] hpow = 512'd0;
  wire out_valid;
  wire [63:0] out_hash;
  wire [TAG_W-1:0] out_tag;

  mie_hash_lanes #(
      .MAC_LANES(MAC_LANES),
      .TAG_W    (TAG_W)
  ) dut (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .in_line  (in_line),
      .in_tag   (in_tag),
      .hpow     (hpow),
      .out_valid(out_valid),
      .out_hash (out_hash),
      .out_tag  (out_tag)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors and scoreboard
  // ==========================================================================

  reg [511:0] vectors [0:FIELDS*MAX_VECTORS];
  reg [8*256-1:0] path;
  integer issue_cycle [0:MAX_VECTORS-1];
  integer count;
  integer issued = 0;
  integer received = 0;
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;
  integer seed = 23;
  integer index;
  integer limit;
  integer latency;
  reg [511:0] hash_field;
  reg [TAG_W-1:0] expected_tag;

  function [511:0] field;
    input integer vector;
    input integer column;
    begin
      field = vectors[1 + FIELDS*vector + column];
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling edge, outputs are read there too
  task scramble;
    begin
      in_line = {16{$random(seed)}} ^ {$random(seed), in_line[511:32]};
    end
  endtask

  task idle;
    begin
      in_valid = 1'b0;
      scramble;
      in_tag = in_line[TAG_W-1:0];
    end
  endtask

  task drain;
    begin
      idle;
      limit = cycle + 4 * LATENCY;
      while (received < issued && cycle < limit) begin
        @(negedge clk);
        idle;
      end
    end
  endtask

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      expected_tag = received[TAG_W-1:0];
      if (received >= issued) begin
        failed = failed + 1;
        $display("FAIL unexpected output in cycle %0d", cycle);
      end else begin
        hash_field = field(received, 2);
        latency = cycle - issue_cycle[received];
        if (out_hash !== hash_field[63:0] || out_tag !== expected_tag ||
            latency != LATENCY) begin
          failed = failed + 1;
          $display("FAIL vector %0d: hash %h expected %h, tag %h, latency %0d",
                   received, out_hash, hash_field[63:0], out_tag, latency);
        end else begin
          passed = passed + 1;
        end
        received = received + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/hash_vectors.txt";
    end
    $readmemh(path, vectors);
    count = vectors[0][31:0];

    repeat (4) @(negedge clk);
    idle;
    rst = 1'b0;
    @(negedge clk);

    for (index = 0; index < count; index = index + 1) begin
      // Hash powers change only with the lanes empty
      if (index == 0 || field(index, 1) !== hpow) begin
        drain;
        hpow = field(index, 1);
        @(negedge clk);
      end

      // The first group runs at full rate, the rest with gaps
      while (index >= 20 && $random(seed) % 4 == 0) begin
        idle;
        @(negedge clk);
      end

      // Clock gates forced open must not change results
      scan_en = index >= 60 && index < 80 && $random(seed) % 2 == 0;

      in_valid = 1'b1;
      in_line = field(index, 0);
      in_tag = index[TAG_W-1:0];
      issue_cycle[index] = cycle;
      issued = issued + 1;
      @(negedge clk);

      // With 4 lanes the line is held for the second half
      if (SPACING == 2) begin
        in_valid = 1'b0;
        in_tag = ~in_tag;
        @(negedge clk);
      end
    end

    scan_en = 1'b0;
    drain;
    repeat (8) @(negedge clk);

    failed = failed + (count - received);
    if (failed != 0 || passed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "hash lanes unit test failed");
    end
    $finish;
  end

  // The summary is printed last, after the simulator's own finish notice
  final begin
    if (failed == 0 && passed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
