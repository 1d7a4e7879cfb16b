// ============================================================================
// mie_config.v
// Core-side configuration, control and status crossing
// ============================================================================

module mie_config (
    input  wire         clk,
    input  wire         rst,

    // Transfer from the ring
    input  wire         xfer_req,
    input  wire         xfer_kind,
    input  wire [15:0]  xfer_ctrl,
    input  wire [127:0] ring_key,
    input  wire [511:0] ring_hpow,
    input  wire [33:0]  ring_region_base,
    input  wire [33:0]  ring_meta_base,
    input  wire [2:0]   ring_depth,
    input  wire [5:0]   ring_lmin,
    output reg          xfer_ack,

    // Status to the ring
    input  wire         status_ack,
    output reg          status_req,
    output reg  [15:0]  status_word,

    // Engine state
    input  wire         drained,
    input  wire         sweep_busy,
    input  wire         set_tree_error,
    input  wire         set_write_dropped,
    input  wire         set_range_error,
    input  wire         set_axi_error,

    // Configuration
    output reg  [127:0] cfg_key,
    output reg  [511:0] cfg_hpow,
    output reg  [33:0]  cfg_region_base,
    output reg  [33:0]  cfg_meta_base,
    output reg  [2:0]   cfg_depth,
    output reg  [5:0]   cfg_lmin,
    output reg          enabled,
    output reg          key_loaded,
    output reg          load_start
);

    localparam KIND_CONTROL = 1'b0;
    localparam KIND_LOAD    = 1'b1;

    localparam [5:0] LMIN_MAX = 6'd48;

    wire       xfer_req_sync;
    reg        xfer_req_seen_q;
    wire       status_ack_sync;
    wire       xfer_start;
    wire       control_start;
    wire       load_start_next;
    wire       load_reject;
    wire [4:0] clear_request;
    wire [4:0] set_request;

    reg  [4:0] sticky_q;

    // Crossings
    mie_sync #(
        .WIDTH (1)
    ) u_xfer_req_sync (
        .clk      (clk),
        .async_in (xfer_req),
        .sync_out (xfer_req_sync)
    );

    mie_sync #(
        .WIDTH (1)
    ) u_status_ack_sync (
        .clk      (clk),
        .async_in (status_ack),
        .sync_out (status_ack_sync)
    );

    // Transfer decode
    // xfer_kind, xfer_ctrl and the ring configuration are held stable by the
    // ring from before xfer_req rises until xfer_ack is seen, so they are
    // sampled directly once the synchronized request is high.
    assign xfer_start      = xfer_req_sync & ~xfer_req_seen_q;
    assign control_start   = xfer_start & (xfer_kind == KIND_CONTROL);
    assign load_start_next = xfer_start & (xfer_kind == KIND_LOAD) & ~enabled & drained;
    assign load_reject     = xfer_start & (xfer_kind == KIND_LOAD) & (enabled | ~drained);

    // Request acknowledge
    // The request is taken as already seen after a core reset, so a transfer
    // raised before or during the reset is acknowledged without acting on it.
    // The acknowledge still follows the request, so the ring completes.
    always @(posedge clk) begin
        if (rst) begin
            xfer_ack <= 1'b0;
            xfer_req_seen_q <= 1'b1;
        end else begin
            xfer_ack <= xfer_req_sync;
            xfer_req_seen_q <= xfer_req_sync;
        end
    end

    // Enable and key state
    always @(posedge clk) begin
        if (rst) begin
            enabled <= 1'b0;
            key_loaded <= 1'b0;
            load_start <= 1'b0;
        end else begin
            if (control_start)
                enabled <= xfer_ctrl[0] & key_loaded;
            if (load_start_next)
                key_loaded <= 1'b1;
            load_start <= load_start_next;
        end
    end

    // Configuration capture
    always @(posedge clk) begin
        if (load_start_next) begin
            cfg_key <= ring_key;
            cfg_hpow <= ring_hpow;
            cfg_region_base <= ring_region_base;
            cfg_meta_base <= ring_meta_base;
            cfg_depth <= (ring_depth == 3'd0) ? 3'd1 : ring_depth;
            cfg_lmin <= (ring_lmin > LMIN_MAX) ? LMIN_MAX : ring_lmin;
        end
    end

    // Sticky errors
    // Order is tree_error, write_dropped, range_error, axi_error,
    // load_rejected. A set in the same cycle as a clear wins, to avoid losing
    // an event that arrives while the ring clears the old one.
    assign clear_request = control_start ? xfer_ctrl[12:8] : 5'd0;
    assign set_request   = {load_reject, set_axi_error, set_range_error, set_write_dropped, set_tree_error};

    always @(posedge clk) begin
        if (rst)
            sticky_q <= 5'd0;
        else
            sticky_q <= (sticky_q & ~clear_request) | set_request;
    end

    // Status handshake
    always @(posedge clk) begin
        if (rst) begin
            status_req <= 1'b0;
        end else if (~status_req & ~status_ack_sync) begin
            status_req <= 1'b1;
            status_word <= {3'd0, sticky_q, 3'd0, 1'b0, sweep_busy, drained, key_loaded, enabled};
        end else if (status_req & status_ack_sync) begin
            status_req <= 1'b0;
        end
    end

    // Only the enable and the clear bits of the control word are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] unused_ctrl_bits = {xfer_ctrl[15:13], xfer_ctrl[7:1]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
