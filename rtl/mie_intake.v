// ============================================================================
// mie_intake.v
// West intake, write-buffer allocation, transport and credits
// ============================================================================

module mie_intake #(
    parameter QUEUE_BITS = 3,
    parameter WB_DEPTH   = 64,
    parameter WB_BITS    = $clog2(WB_DEPTH)
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         enabled,
    input  wire         sweep_busy,
    input  wire [33:0]  cfg_region_base,

    // West request channel
    input  wire         w_req_valid,
    output reg          w_req_ready,
    input  wire         w_req_write,
    // Bits 5:0 of the byte address select a byte within the line
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  w_req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   w_req_tag,
    input  wire [511:0] w_req_data,

    // Write-buffer fill
    output wire         wb_wr_en,
    output wire [WB_BITS-1:0] wb_wr_index,
    output wire [511:0] wb_wr_data,

    // Write-buffer frees: W handshake, out-of-range drop, walk failure
    input  wire         wb_free_valid,
    input  wire [WB_BITS-1:0] wb_free_index,
    input  wire         drop_free_valid,
    input  wire [WB_BITS-1:0] drop_free_index,
    input  wire         fail_free_valid,
    input  wire [WB_BITS-1:0] fail_free_index,

    // Skid-queue entry released at S4
    input  wire         credit_return,

    // T2 into the skid queue
    output reg          t2_valid,
    output reg          t2_write,
    output reg  [33:0]  t2_line,
    output reg  [33:0]  t2_number,
    output reg  [7:0]   t2_tag,
    output reg  [WB_BITS-1:0] t2_wb_index,

    output wire         idle
);

  // One credit for each skid-queue entry
  localparam CREDITS = 1 << QUEUE_BITS;

  // ==========================================================================
  // Write-buffer free list
  // ==========================================================================

  reg  [WB_DEPTH-1:0] free_vector;
  reg  [WB_DEPTH-1:0] free_vector_next;
  reg  [WB_BITS-1:0]  allocate_index;
  integer             scan_index;

  always @(*) begin
    allocate_index = {WB_BITS{1'b0}};
    for (scan_index = WB_DEPTH - 1; scan_index >= 0; scan_index = scan_index - 1) begin
      if (free_vector[scan_index])
        allocate_index = scan_index[WB_BITS-1:0];
    end
  end

  wire        accept = w_req_valid & w_req_ready;
  wire        allocate = accept & w_req_write;

  always @(*) begin
    free_vector_next = free_vector;
    if (allocate)
      free_vector_next[allocate_index] = 1'b0;
    if (wb_free_valid)
      free_vector_next[wb_free_index] = 1'b1;
    if (drop_free_valid)
      free_vector_next[drop_free_index] = 1'b1;
    if (fail_free_valid)
      free_vector_next[fail_free_index] = 1'b1;
  end

  // ==========================================================================
  // Credits and ready
  // ==========================================================================

  // The return is registered to keep the S4 decision off this path
  reg  [QUEUE_BITS:0] credits;
  reg                 credit_return_q;
  wire [QUEUE_BITS:0] credits_next = credits - accept + credit_return_q;

  always @(posedge clk) begin
    if (rst) begin
      free_vector <= {WB_DEPTH{1'b1}};
      credits <= CREDITS;
      credit_return_q <= 1'b0;
      w_req_ready <= 1'b0;
    end else begin
      credit_return_q <= credit_return;
      free_vector <= free_vector_next;
      credits <= credits_next;
      w_req_ready <= enabled & !sweep_busy & (credits_next != 0) & (|free_vector_next);
    end
  end

  // ==========================================================================
  // S1, T1, T2
  // ==========================================================================

  reg         s1_valid;
  reg         s1_write;
  reg  [33:0] s1_line;
  reg  [7:0]  s1_tag;
  reg  [WB_BITS-1:0] s1_wb_index;
  reg  [511:0] s1_data;

  // The line number A is formed over T1 and T2, half in each
  reg         t1_valid;
  reg         t1_write;
  reg  [33:0] t1_line;
  reg  [16:0] t1_number_low;
  reg         t1_borrow;
  reg  [7:0]  t1_tag;
  reg  [WB_BITS-1:0] t1_wb_index;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      t1_valid <= s1_valid;
      t2_valid <= t1_valid;
    end
  end

  // Stage registers, each behind its own clock gate
  wire        s1_clock;
  wire        data_clock;
  wire        t1_clock;
  wire        t2_clock;

  mie_clock_gate u_s1_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (s1_clock)
  );

  mie_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
  );

  mie_clock_gate u_t1_gate (
      .clk         (clk),
      .enable      (s1_valid),
      .test_enable (scan_en),
      .gated_clk   (t1_clock)
  );

  mie_clock_gate u_t2_gate (
      .clk         (clk),
      .enable      (t1_valid),
      .test_enable (scan_en),
      .gated_clk   (t2_clock)
  );

  always @(posedge s1_clock) begin
    s1_write <= w_req_write;
    s1_line <= w_req_addr[39:6];
    s1_tag <= w_req_tag;
    s1_wb_index <= allocate_index;
  end

  always @(posedge data_clock) begin
    s1_data <= w_req_data;
  end

  always @(posedge t1_clock) begin
    t1_write <= s1_write;
    t1_line <= s1_line;
    {t1_borrow, t1_number_low} <= {1'b0, s1_line[16:0]} - {1'b0, cfg_region_base[16:0]};
    t1_tag <= s1_tag;
    t1_wb_index <= s1_wb_index;
  end

  always @(posedge t2_clock) begin
    t2_write <= t1_write;
    t2_line <= t1_line;
    t2_number <= {t1_line[33:17] - cfg_region_base[33:17] - {16'd0, t1_borrow}, t1_number_low};
    t2_tag <= t1_tag;
    t2_wb_index <= t1_wb_index;
  end

  assign wb_wr_en = s1_valid & s1_write;
  assign wb_wr_index = s1_wb_index;
  assign wb_wr_data = s1_data;

  assign idle = !s1_valid & !t1_valid & !t2_valid;

endmodule
