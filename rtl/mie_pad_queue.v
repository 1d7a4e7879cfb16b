// ============================================================================
// mie_pad_queue.v
// Pad queue, entry states and write order
// ============================================================================

module mie_pad_queue #(
    parameter OWT_BITS = 6,
    parameter AUX_W    = 73 + OWT_BITS
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // Allocation at S5
    output wire        alloc_ok,
    output wire [6:0]  alloc_index,
    input  wire        alloc,
    input  wire        rd_issue,
    input  wire [6:0]  rd_issue_index,
    input  wire [11:0] rd_issue_bucket,

    // Cipher exit
    input  wire        pad_valid,
    input  wire [55:0] pad,
    input  wire [AUX_W-1:0] pad_aux,

    // Data AR leaving the delay queue
    input  wire        ar_sent,
    input  wire [6:0]  ar_sent_index,

    // R check, one cycle after the R handshake
    input  wire        check_valid,
    input  wire [6:0]  check_index,
    output wire        check_ok,
    output wire        check_stray,

    // Outstanding reads in the bucket of the staged write
    input  wire [11:0] write_bucket,
    output wire        bucket_busy,

    // Read port, data the cycle after the read
    output wire [63:0] read_data,

    // Writes in pad-exit order
    input  wire        write_take,
    output wire        write_fire,

    // Fail answers for data that arrived before its pad
    input  wire        late_room,
    output wire        late_push,
    output wire [7:0]  late_tag,
    output wire        late_pending,

    output wire        idle
);

  integer i;

  // Entry state: busy from S5, padded from cipher exit, early when the
  // data came first, read_out while the data AR is out, issued from
  // rd_issue until the R
  reg [127:0] busy_q;
  reg [127:0] padded_q;
  reg [127:0] early_q;
  reg [127:0] read_out_q;
  reg [127:0] issued_q;
  reg [6:0]   alloc_pointer_q;

  // ==========================================================================
  // Cipher exit
  // ==========================================================================

  wire                pad_ours = pad_valid & ~pad_aux[AUX_W-1];
  wire                pad_write = pad_aux[AUX_W-2];
  wire [6:0]          pad_index = pad_aux[AUX_W-3 -: 7];
  wire [7:0]          pad_tag = pad_aux[AUX_W-10 -: 8];
  wire [55:0]         pad_stored_mac = pad_aux[OWT_BITS +: 56];
  wire [OWT_BITS-1:0] pad_owt_index = pad_aux[OWT_BITS-1:0];
  wire [63:0]         pad_word = pad_write ? {{(8-OWT_BITS){1'b0}}, pad_owt_index, pad} :
                                             {pad_tag, pad ^ pad_stored_mac};

  // Write order, one entry per outstanding-write entry, so a push is never
  // refused
  wire       write_empty;
  wire       write_full;
  wire [6:0] write_head;

  mie_back_fifo #(
      .WIDTH     (7),
      .DEPTH_BITS(OWT_BITS)
  ) u_write_order (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (pad_ours & pad_write),
      .push_data(pad_index),
      .pop      (write_fire),
      .head_data(write_head),
      .empty    (write_empty),
      .full     (write_full)
  );

  // ==========================================================================
  // R check
  // ==========================================================================

  // An entry is busy for as long as its AR is out
  wire check_outstanding = read_out_q[check_index];

  assign check_ok = check_valid & check_outstanding & padded_q[check_index];
  wire check_early = check_valid & check_outstanding & ~padded_q[check_index];
  assign check_stray = check_valid & ~check_outstanding;

  // ==========================================================================
  // Late answers
  // ==========================================================================

  wire [127:0] late = busy_q & padded_q & early_q;
  reg  [6:0]   late_first;
  reg  [6:0]   late_index_q;
  reg          late_any_q;
  reg          late_read_q;

  always @(*) begin
    late_first = 7'd0;
    for (i = 127; i >= 0; i = i - 1) begin
      if (late[i]) begin
        late_first = i[6:0];
      end
    end
  end

  // The registered choice is one cycle old, so a start is never followed
  // directly by another, which would pick the entry just freed.
  wire late_start = late_any_q & ~check_valid & late_room & ~late_read_q;

  always @(posedge clk) begin
    if (rst) begin
      late_any_q <= 1'b0;
      late_read_q <= 1'b0;
    end else begin
      late_any_q <= |late;
      late_read_q <= late_start;
    end
  end

  always @(posedge clk) begin
    late_index_q <= late_first;
  end

  assign late_push = late_read_q;
  assign late_tag = read_data[63:56];
  assign late_pending = late_any_q;

  // ==========================================================================
  // Read port: R check, then late answers, then writes
  // ==========================================================================

  assign write_fire = write_take & ~write_empty & ~check_valid & ~late_start;

  wire       read_enable = check_valid | late_start | write_fire;
  wire [6:0] read_index = check_valid ? check_index :
                          late_start ? late_index_q : write_head;

  mie_regfile_128x64 u_pads (
      .clk  (clk),
      .wen  (pad_ours),
      .waddr(pad_index),
      .wdata(pad_word),
      .ren  (read_enable),
      .raddr(read_index),
      .rdata(read_data)
  );

  // ==========================================================================
  // Entry states
  // ==========================================================================

  // Every free goes with a read of the entry, so at most one per cycle
  wire         free_valid = check_ok | late_start | write_fire;
  wire [127:0] alloc_mask = alloc ? (128'd1 << alloc_pointer_q) : 128'd0;
  wire [127:0] free_mask = free_valid ? (128'd1 << read_index) : 128'd0;
  wire [127:0] pad_mask = pad_ours ? (128'd1 << pad_index) : 128'd0;
  wire [127:0] early_mask = check_early ? (128'd1 << check_index) : 128'd0;
  wire [127:0] sent_mask = ar_sent ? (128'd1 << ar_sent_index) : 128'd0;
  wire [127:0] returned_mask = (check_ok | check_early) ? (128'd1 << check_index) : 128'd0;
  wire [127:0] issue_mask = rd_issue ? (128'd1 << rd_issue_index) : 128'd0;

  // Next free entry, lowest index first. Reads return out of order, so a
  // circular pointer would stall behind one slow read while most entries are
  // free. Both outcomes of this cycle's allocation are searched ahead, so
  // the late allocate decision from S5 only selects between them.
  wire [127:0] busy_next = (busy_q | alloc_mask) & ~free_mask;
  // An entry freed in this cycle is offered from the cycle after next, which
  // keeps the free decode (R check, late answers, write staging) off the search.
  wire [127:0] busy_kept = busy_q;
  wire [127:0] busy_taken = busy_kept | (128'd1 << alloc_pointer_q);
  wire [6:0]   free_if_kept;
  wire [6:0]   free_if_taken;
  wire         any_if_kept;
  wire         any_if_taken;

  mie_first_free u_free_if_kept (
      .busy      (busy_kept),
      .index     (free_if_kept),
      .any       (any_if_kept)
  );

  mie_first_free u_free_if_taken (
      .busy      (busy_taken),
      .index     (free_if_taken),
      .any       (any_if_taken)
  );

  reg alloc_ok_q;

  always @(posedge clk) begin
    if (rst) begin
      busy_q <= 128'd0;
      padded_q <= 128'd0;
      early_q <= 128'd0;
      read_out_q <= 128'd0;
      issued_q <= 128'd0;
      alloc_pointer_q <= 7'd0;
      alloc_ok_q <= 1'b1;
    end else begin
      busy_q <= busy_next;
      padded_q <= (padded_q | pad_mask) & ~alloc_mask;
      early_q <= (early_q | early_mask) & ~alloc_mask;
      read_out_q <= (read_out_q | sent_mask) & ~returned_mask & ~alloc_mask;
      issued_q <= (issued_q | issue_mask) & ~returned_mask;
      alloc_pointer_q <= alloc ? free_if_taken : free_if_kept;
      alloc_ok_q <= alloc ? any_if_taken : any_if_kept;
    end
  end

  // ==========================================================================
  // Bucket of the staged write
  // ==========================================================================

  // A write waits while a read of its bucket is between rd_issue and its R.
  // The answer is registered, so an issue or a return shows two cycles
  // later, and it is asked for the staged write of the next cycle.
  wire [127:0] bucket_match;
  reg          bucket_busy_q;

  genvar g;

  generate
    for (g = 0; g < 128; g = g + 1) begin : entry
      reg  [11:0] bucket_q;
      wire        bucket_clk;

      mie_clock_gate u_bucket_gate (
          .clk        (clk),
          .enable     (issue_mask[g]),
          .test_enable(scan_en),
          .gated_clk  (bucket_clk)
      );

      always @(posedge bucket_clk) begin
        bucket_q <= rd_issue_bucket;
      end

      assign bucket_match[g] = issued_q[g] & (bucket_q == write_bucket);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      bucket_busy_q <= 1'b0;
    end else begin
      bucket_busy_q <= |bucket_match;
    end
  end

  assign bucket_busy = bucket_busy_q;

  assign alloc_ok = alloc_ok_q;
  assign alloc_index = alloc_pointer_q;
  assign idle = ~(|busy_q) & write_empty & ~late_read_q;

  // The write order holds at most one entry per outstanding-write entry
  wire unused_full = write_full;

endmodule
