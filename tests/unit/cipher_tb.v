// ============================================================================
// cipher_tb.v
// Pad cipher unit testbench on model vectors
// ============================================================================

`timescale 1ns / 1ps

module cipher_tb;

  localparam AUX_W = 72;
  localparam LATENCY = 49;
  localparam FIELDS = 5;
  localparam MAX_VECTORS = 1024;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg scan_en = 1'b0;
  reg in_valid = 1'b0;
  reg [7:0] in_kind = 8'd0;
  reg [55:0] in_counter = 56'd0;
  reg [33:0] in_tweak = 34'd0;
  reg [AUX_W-1:0] in_aux = {AUX_W{1'b0}};
  reg [127:0] key = 128'd0;
  wire out_valid;
  wire [55:0] out_pad;
  wire [AUX_W-1:0] out_aux;

  mie_pad_cipher #(
      .AUX_W(AUX_W)
  ) dut (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_kind   (in_kind),
      .in_counter(in_counter),
      .in_tweak  (in_tweak),
      .in_aux    (in_aux),
      .key       (key),
      .out_valid (out_valid),
      .out_pad   (out_pad),
      .out_aux   (out_aux)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors and scoreboard
  // ==========================================================================

  reg [127:0] vectors [0:FIELDS*MAX_VECTORS];
  reg [8*256-1:0] path;
  integer count;
  integer issued = 0;
  integer received = 0;
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;
  integer seed = 11;
  integer index;
  integer limit;
  integer latency;
  integer issue;
  reg [127:0] kind_field;
  reg [127:0] counter_field;
  reg [127:0] address_field;
  reg [127:0] pad_field;
  reg [95:0] noise;

  function [127:0] field;
    input integer vector;
    input integer column;
    begin
      field = vectors[1 + FIELDS*vector + column];
    end
  endfunction

  // Aux carries the vector number, its issue cycle and a fixed pattern
  function [AUX_W-1:0] make_aux;
    input integer vector;
    input integer issue;
    begin
      make_aux = {vector[15:0], issue[31:0], ~vector[15:0], 8'h5A};
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling edge, outputs are read there too
  task idle;
    begin
      in_valid = 1'b0;
      {in_kind, in_counter} = {$random(seed), $random(seed)};
      noise = {$random(seed), $random(seed), $random(seed)};
      in_tweak = noise[33:0];
      in_aux = noise[95:24];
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
      pad_field = field(received, 4);
      issue = out_aux[55:24];
      latency = cycle - issue;
      if (received >= issued) begin
        failed = failed + 1;
        $display("FAIL unexpected output in cycle %0d", cycle);
      end else if (out_pad !== pad_field[55:0] ||
                   out_aux !== make_aux(received, issue) ||
                   latency != LATENCY) begin
        failed = failed + 1;
        $display("FAIL vector %0d: pad %h expected %h, aux %h, latency %0d",
                 received, out_pad, pad_field[55:0], out_aux, latency);
        received = received + 1;
      end else begin
        passed = passed + 1;
        received = received + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/pad_vectors.txt";
    end
    $readmemh(path, vectors);
    count = vectors[0][31:0];

    repeat (4) @(negedge clk);
    idle;
    rst = 1'b0;
    @(negedge clk);

    for (index = 0; index < count; index = index + 1) begin
      // Key changes only with the pipeline empty
      if (index == 0 || field(index, 0) !== key) begin
        drain;
        key = field(index, 0);
        @(negedge clk);
      end

      // The first key group runs back to back, the rest with gaps
      while (index >= 25 && $random(seed) % 4 == 0) begin
        idle;
        @(negedge clk);
      end

      // Clock gates forced open must not change results
      scan_en = index >= 75 && index < 100 && $random(seed) % 2 == 0;

      kind_field = field(index, 1);
      counter_field = field(index, 2);
      address_field = field(index, 3);
      in_valid = 1'b1;
      in_kind = kind_field[7:0];
      in_counter = counter_field[55:0];
      in_tweak = address_field[33:0];
      in_aux = make_aux(index, cycle);
      issued = issued + 1;
      @(negedge clk);
    end

    idle;
    scan_en = 1'b0;
    drain;
    repeat (8) @(negedge clk);

    failed = failed + (count - received);
    if (failed != 0 || passed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "pad cipher unit test failed");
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
