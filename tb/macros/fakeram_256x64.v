// ============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
    input  wire [7:0]    addr_in,
    input  wire          ce_in,
    input  wire          clk,
    output reg  [63:0]   rd_out,
    input  wire [63:0]   wd_in,
    input  wire          we_in
);

    reg [63:0] mem [0:255];

    // Write and read port
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1)
            mem[addr_in] <= wd_in;
        else if (ce_in !== 1'b0 && we_in !== 1'b0)
            mem[addr_in] <= {64{1'bx}};

        // Output is X after every edge that is not a clean read
        if (ce_in === 1'b1 && we_in === 1'b0)
            rd_out <= mem[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

endmodule
