// ============================================================================
// mie_sync.v
// Two-flop synchronizer for level signals
// ============================================================================

module mie_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] sync_stage1_q;
    reg [WIDTH-1:0] sync_stage2_q;

    always @(posedge clk) begin
        sync_stage1_q <= async_in;
        sync_stage2_q <= sync_stage1_q;
    end

    assign sync_out = sync_stage2_q;

endmodule
