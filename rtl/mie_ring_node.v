// ============================================================================
// mie_ring_node.v
// Register ring node, configuration registers and crossings
// ============================================================================

module mie_ring_node (
    input  wire         ring_clk,
    input  wire         ring_rst,

    // Ring
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [47:0]  ring_out_data,
    input  wire [5:0]   ring_node_id,

    // Transfer to the core
    output reg          xfer_req,
    output reg          xfer_kind,
    output wire [15:0]  xfer_ctrl,
    output reg  [127:0] ring_key,
    output reg  [511:0] ring_hpow,
    output reg  [33:0]  ring_region_base,
    output reg  [33:0]  ring_meta_base,
    output reg  [2:0]   ring_depth,
    output reg  [5:0]   ring_lmin,
    input  wire         xfer_ack,

    // Status from the core
    input  wire         status_req,
    input  wire [15:0]  status_word,
    output reg          status_ack
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [7:0]  ADDR_VERSION     = 8'h00;
    localparam [7:0]  ADDR_CTRL        = 8'h01;
    localparam [7:0]  ADDR_LOAD        = 8'h02;
    localparam [7:0]  ADDR_STATUS      = 8'h03;
    localparam [7:0]  ADDR_REGION_LOW  = 8'h20;
    localparam [7:0]  ADDR_REGION_HIGH = 8'h21;
    localparam [7:0]  ADDR_META_LOW    = 8'h22;
    localparam [7:0]  ADDR_META_HIGH   = 8'h23;
    localparam [7:0]  ADDR_DEPTH       = 8'h24;
    localparam [7:0]  ADDR_LMIN        = 8'h25;
    localparam [7:0]  ADDR_GUARD_FIRST = 8'h08;
    localparam [7:0]  ADDR_GUARD_LAST  = 8'h25;
    localparam [5:0]  ADDR_KEY_PAGE    = 6'b000010;
    localparam [3:0]  ADDR_HPOW_PAGE   = 4'h1;
    localparam [31:0] VERSION          = 32'h4D49_4501;

    localparam KIND_CONTROL = 1'b0;
    localparam KIND_LOAD    = 1'b1;

    reg         in_valid_q;
    reg  [47:0] in_data_q;

    reg         ctrl_enable_q;
    reg  [4:0]  ctrl_clear_q;
    reg  [3:0]  status_flags_q;
    reg  [4:0]  status_sticky_q;
    reg         status_fresh_q;
    reg         status_refresh_q;
    reg         ring_refused_q;
    reg  [3:0]  key_written_q;

    wire        xfer_ack_sync;
    wire        status_req_sync;
    wire        transfer_busy;
    wire        status_capture;

    wire [5:0]  frame_id;
    wire        frame_response;
    wire        frame_write;
    wire [7:0]  frame_addr;
    wire [31:0] frame_data;
    wire        frame_valid;
    wire        frame_hit;
    wire        reg_write;
    wire        config_write;
    wire        ctrl_write;
    wire        guarded_write;
    wire        busy_write;
    wire        refused_clear;
    wire        load_request;
    wire        load_write;
    wire        load_refused;
    wire        xfer_start;
    reg  [31:0] read_data;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (ring_rst)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= ring_in_valid;
    end

    always @(posedge ring_clk)
        in_data_q <= ring_in_data;

    assign frame_id       = in_data_q[47:42];
    assign frame_response = in_data_q[41];
    assign frame_write    = in_data_q[40];
    assign frame_addr     = in_data_q[39:32];
    assign frame_data     = in_data_q[31:0];

    assign frame_valid = in_valid_q & ~ring_rst;
    assign frame_hit   = frame_valid & (frame_id == ring_node_id) & ~frame_response;
    assign reg_write   = frame_hit & frame_write;

    // Configuration and control registers are frozen while a transfer holds
    // them as crossing data.
    assign guarded_write = reg_write & ((frame_addr == ADDR_CTRL) | (frame_addr == ADDR_LOAD) | ((frame_addr >= ADDR_GUARD_FIRST) & (frame_addr <= ADDR_GUARD_LAST)));
    assign config_write  = reg_write & ~transfer_busy;
    assign ctrl_write    = config_write & (frame_addr == ADDR_CTRL);
    assign load_request  = config_write & (frame_addr == ADDR_LOAD) & frame_data[0];

    // A load starts a new session, so it must not reuse the previous key
    assign load_write    = load_request & (&key_written_q);
    assign load_refused  = load_request & ~(&key_written_q);

    // ------------------------------------------------------------------------
    // Refused writes
    // ------------------------------------------------------------------------
    // CTRL bit 13 clears ring_refused even while busy. That write is itself
    // ignored then, but it must not set the bit it clears.
    assign busy_write    = guarded_write & transfer_busy;
    assign refused_clear = reg_write & (frame_addr == ADDR_CTRL) & frame_data[13];

    always @(posedge ring_clk) begin
        if (ring_rst)
            ring_refused_q <= 1'b0;
        else
            ring_refused_q <= (ring_refused_q & ~refused_clear) | load_refused | (busy_write & ~refused_clear);
    end

    // Key words written since the last load
    always @(posedge ring_clk) begin
        if (ring_rst)
            key_written_q <= 4'd0;
        else if (xfer_start & load_write)
            key_written_q <= 4'd0;
        else if (config_write & (frame_addr[7:2] == ADDR_KEY_PAGE))
            key_written_q[frame_addr[1:0]] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (ctrl_write) begin
            ctrl_enable_q <= frame_data[0];
            ctrl_clear_q <= frame_data[12:8];
        end
    end

    // Key and hash power words are written at constant indices. A variable
    // part-select base becomes a negative-offset select once the design is
    // flattened, and one simulator then writes zeros to every word but the
    // first.
    integer word;

    always @(posedge ring_clk) begin
        if (config_write) begin
            for (word = 0; word < 4; word = word + 1) begin
                if (frame_addr == {ADDR_KEY_PAGE, word[1:0]})
                    ring_key[32*word +: 32] <= frame_data;
            end
            for (word = 0; word < 16; word = word + 1) begin
                if (frame_addr == {ADDR_HPOW_PAGE, word[3:0]})
                    ring_hpow[32*word +: 32] <= frame_data;
            end
            if (frame_addr == ADDR_REGION_LOW)
                ring_region_base[31:0] <= frame_data;
            if (frame_addr == ADDR_REGION_HIGH)
                ring_region_base[33:32] <= frame_data[1:0];
            if (frame_addr == ADDR_META_LOW)
                ring_meta_base[31:0] <= frame_data;
            if (frame_addr == ADDR_META_HIGH)
                ring_meta_base[33:32] <= frame_data[1:0];
            if (frame_addr == ADDR_DEPTH)
                ring_depth <= frame_data[2:0];
            if (frame_addr == ADDR_LMIN)
                ring_lmin <= frame_data[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------
    always @(*) begin
        read_data = 32'd0;
        if (frame_addr == ADDR_VERSION)
            read_data = VERSION;
        if (frame_addr == ADDR_CTRL)
            read_data = {31'd0, ctrl_enable_q};
        if (frame_addr == ADDR_STATUS)
            read_data = {19'd0, status_sticky_q, 1'b0, ring_refused_q, status_fresh_q, transfer_busy, status_flags_q};
        if (frame_addr == ADDR_REGION_LOW)
            read_data = ring_region_base[31:0];
        if (frame_addr == ADDR_REGION_HIGH)
            read_data = {30'd0, ring_region_base[33:32]};
        if (frame_addr == ADDR_META_LOW)
            read_data = ring_meta_base[31:0];
        if (frame_addr == ADDR_META_HIGH)
            read_data = {30'd0, ring_meta_base[33:32]};
        if (frame_addr == ADDR_DEPTH)
            read_data = {29'd0, ring_depth};
        if (frame_addr == ADDR_LMIN)
            read_data = {26'd0, ring_lmin};
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (ring_rst)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= frame_valid;
    end

    always @(posedge ring_clk) begin
        if (frame_hit)
            ring_out_data <= {frame_id, 1'b1, frame_write, frame_addr, frame_write ? frame_data : read_data};
        else if (frame_valid)
            ring_out_data <= in_data_q;
    end

    // ------------------------------------------------------------------------
    // Transfer to the core
    // ------------------------------------------------------------------------
    mie_sync #(
        .WIDTH (1)
    ) u_xfer_ack_sync (
        .clk      (ring_clk),
        .async_in (xfer_ack),
        .sync_out (xfer_ack_sync)
    );

    // The transfer stays busy until the acknowledge is seen low again. After
    // a ring reset the core can still hold xfer_ack from an earlier request,
    // and a new request raised before that falls would be taken as answered.
    assign transfer_busy = xfer_req | xfer_ack_sync;
    assign xfer_start    = (ctrl_write | load_write) & ~transfer_busy;

    always @(posedge ring_clk) begin
        if (ring_rst)
            xfer_req <= 1'b0;
        else if (xfer_start)
            xfer_req <= 1'b1;
        else if (xfer_ack_sync)
            xfer_req <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (xfer_start)
            xfer_kind <= load_write ? KIND_LOAD : KIND_CONTROL;
    end

    assign xfer_ctrl = {3'd0, ctrl_clear_q, 7'd0, ctrl_enable_q};

    // ------------------------------------------------------------------------
    // Status from the core
    // ------------------------------------------------------------------------
    mie_sync #(
        .WIDTH (1)
    ) u_status_req_sync (
        .clk      (ring_clk),
        .async_in (status_req),
        .sync_out (status_req_sync)
    );

    assign status_capture = status_req_sync & ~status_ack;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            status_ack <= 1'b0;
            status_flags_q <= 4'd0;
            status_sticky_q <= 5'd0;
        end else if (status_capture) begin
            status_ack <= 1'b1;
            status_flags_q <= status_word[3:0];
            status_sticky_q <= status_word[12:8];
        end else if (~status_req_sync & status_ack) begin
            status_ack <= 1'b0;
        end
    end

    // Freshness of the status copy
    // The first word captured after the transfer ends can have been loaded by
    // the core before it acted, so only the second one counts.
    always @(posedge ring_clk) begin
        if (ring_rst | xfer_start) begin
            status_fresh_q <= 1'b0;
            status_refresh_q <= 1'b0;
        end else if (status_capture & ~transfer_busy) begin
            if (status_refresh_q)
                status_fresh_q <= 1'b1;
            status_refresh_q <= 1'b1;
        end
    end

    // Reserved bits of the status word, and bits 4 to 6, which the ring fills
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] unused_status_bits = {status_word[15:13], status_word[7:4]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
