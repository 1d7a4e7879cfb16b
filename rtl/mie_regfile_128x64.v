// ============================================================================
// mie_regfile_128x64.v
// Two-port 128x64 register file wrapper
// ============================================================================

module mie_regfile_128x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
