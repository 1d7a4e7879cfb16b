// ============================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire [6:0]  raddr_in,
    input  wire        rclk,
    output reg  [63:0] rdata_out,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire        wclk,
    input  wire [63:0] wdata_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // Write port
    always @(posedge wclk) begin
        if (wen_in === 1'b1)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        else if (wen_in !== 1'b0)
            mem[waddr_in] <= {64{1'bx}};
    end

    // Read port, old data on a same-edge write
    always @(posedge rclk) begin
        if (ren_in === 1'b1)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
