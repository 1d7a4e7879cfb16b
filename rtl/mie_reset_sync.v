// ============================================================================
// mie_reset_sync.v
// Reset synchronizer, active-low in, active-high out
// ============================================================================

module mie_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst
);

    // The scan flops have no asynchronous clear, so assertion is synchronous
    // too and needs the clock running while async_rst_n is low.
    reg reset_stage1_q;
    reg reset_stage2_q;

    always @(posedge clk) begin
        reset_stage1_q <= ~async_rst_n;
        reset_stage2_q <= reset_stage1_q;
    end

    assign rst = reset_stage2_q;

endmodule
