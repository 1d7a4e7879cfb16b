// ============================================================================
// mie_line_buffer.v
// Line buffer, one write and one read per cycle
// ============================================================================

module mie_line_buffer #(
    parameter DEPTH      = 64,
    parameter INDEX_BITS = $clog2(DEPTH)
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  wr_en,
    input  wire [INDEX_BITS-1:0] wr_index,
    input  wire [511:0]          wr_data,
    input  wire                  rd_en,
    input  wire [INDEX_BITS-1:0] rd_index,
    output wire [511:0]          rd_data
);

    reg  [DEPTH-1:0]      entry_bank_q;
    reg                   rd_bank_q;

    wire                  rd_bank;
    wire                  wr_bank;
    wire [1:0]            bank_write;
    wire [1:0]            bank_read;
    wire [1:0]            bank_ce;
    wire [1:0]            lower_ce;
    wire [INDEX_BITS-1:0] bank0_addr;
    wire [INDEX_BITS-1:0] bank1_addr;
    wire [255:0]          bank0_low_rdata;
    wire [255:0]          bank0_high_rdata;
    wire [255:0]          bank1_low_rdata;
    wire [255:0]          bank1_high_rdata;
    wire [511:0]          bank0_rdata;
    wire [511:0]          bank1_rdata;

    // Bank steering
    // A write takes the bank that the read of the same cycle leaves free, so
    // the two single-port banks never see two accesses in one cycle.
    assign rd_bank = entry_bank_q[rd_index];
    assign wr_bank = rd_en & ~rd_bank;

    assign bank_write = {wr_en & wr_bank, wr_en & ~wr_bank};
    assign bank_read  = {rd_en & rd_bank, rd_en & ~rd_bank};
    assign bank_ce    = bank_write | bank_read;
    assign bank0_addr = bank_write[0] ? wr_index : rd_index;
    assign bank1_addr = bank_write[1] ? wr_index : rd_index;

    // Entry bank bits
    always @(posedge clk) begin
        if (rst)
            entry_bank_q <= {DEPTH{1'b0}};
        else if (wr_en)
            entry_bank_q[wr_index] <= wr_bank;
    end

    always @(posedge clk)
        rd_bank_q <= rd_bank;

    // Bank 0
    mie_sram_64x256 u_bank0_low (
        .clk   (clk),
        .ce    (lower_ce[0]),
        .we    (bank_write[0]),
        .addr  (bank0_addr[5:0]),
        .wdata (wr_data[255:0]),
        .rdata (bank0_low_rdata)
    );

    mie_sram_64x256 u_bank0_high (
        .clk   (clk),
        .ce    (lower_ce[0]),
        .we    (bank_write[0]),
        .addr  (bank0_addr[5:0]),
        .wdata (wr_data[511:256]),
        .rdata (bank0_high_rdata)
    );

    // Bank 1
    mie_sram_64x256 u_bank1_low (
        .clk   (clk),
        .ce    (lower_ce[1]),
        .we    (bank_write[1]),
        .addr  (bank1_addr[5:0]),
        .wdata (wr_data[255:0]),
        .rdata (bank1_low_rdata)
    );

    mie_sram_64x256 u_bank1_high (
        .clk   (clk),
        .ce    (lower_ce[1]),
        .we    (bank_write[1]),
        .addr  (bank1_addr[5:0]),
        .wdata (wr_data[511:256]),
        .rdata (bank1_high_rdata)
    );

    // Rows 64 and up, in a second set of macros per bank
    generate
        if (DEPTH > 64) begin : upper
            reg          rd_upper_q;
            wire [1:0]   upper_ce = bank_ce & {bank1_addr[6], bank0_addr[6]};
            wire [255:0] bank0_low_upper_rdata;
            wire [255:0] bank0_high_upper_rdata;
            wire [255:0] bank1_low_upper_rdata;
            wire [255:0] bank1_high_upper_rdata;

            assign lower_ce = bank_ce & ~{bank1_addr[6], bank0_addr[6]};

            always @(posedge clk)
                rd_upper_q <= rd_index[6];

            mie_sram_64x256 u_bank0_low (
                .clk   (clk),
                .ce    (upper_ce[0]),
                .we    (bank_write[0]),
                .addr  (bank0_addr[5:0]),
                .wdata (wr_data[255:0]),
                .rdata (bank0_low_upper_rdata)
            );

            mie_sram_64x256 u_bank0_high (
                .clk   (clk),
                .ce    (upper_ce[0]),
                .we    (bank_write[0]),
                .addr  (bank0_addr[5:0]),
                .wdata (wr_data[511:256]),
                .rdata (bank0_high_upper_rdata)
            );

            mie_sram_64x256 u_bank1_low (
                .clk   (clk),
                .ce    (upper_ce[1]),
                .we    (bank_write[1]),
                .addr  (bank1_addr[5:0]),
                .wdata (wr_data[255:0]),
                .rdata (bank1_low_upper_rdata)
            );

            mie_sram_64x256 u_bank1_high (
                .clk   (clk),
                .ce    (upper_ce[1]),
                .we    (bank_write[1]),
                .addr  (bank1_addr[5:0]),
                .wdata (wr_data[511:256]),
                .rdata (bank1_high_upper_rdata)
            );

            assign bank0_rdata = rd_upper_q ? {bank0_high_upper_rdata, bank0_low_upper_rdata} :
                                              {bank0_high_rdata, bank0_low_rdata};
            assign bank1_rdata = rd_upper_q ? {bank1_high_upper_rdata, bank1_low_upper_rdata} :
                                              {bank1_high_rdata, bank1_low_rdata};
        end else begin : lower_only
            assign lower_ce = bank_ce;
            assign bank0_rdata = {bank0_high_rdata, bank0_low_rdata};
            assign bank1_rdata = {bank1_high_rdata, bank1_low_rdata};
        end
    endgenerate

    // Read data select
    assign rd_data = rd_bank_q ? bank1_rdata : bank0_rdata;

endmodule
