// ============================================================================
// ring_tb.v
// Ring node and configuration crossing testbench
// ============================================================================

`timescale 1ps/1ps

module ring_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [5:0]  NODE_ID      = 6'd5;
    localparam [5:0]  OTHER_ID     = 6'd9;
    localparam [31:0] VERSION      = 32'h4D49_4501;

    localparam [7:0]  ADDR_VERSION = 8'h00;
    localparam [7:0]  ADDR_CTRL    = 8'h01;
    localparam [7:0]  ADDR_LOAD    = 8'h02;
    localparam [7:0]  ADDR_STATUS  = 8'h03;
    localparam [7:0]  ADDR_KEY0    = 8'h08;
    localparam [7:0]  ADDR_HPOW    = 8'h10;
    localparam [7:0]  ADDR_REGION  = 8'h20;
    localparam [7:0]  ADDR_META    = 8'h22;
    localparam [7:0]  ADDR_DEPTH   = 8'h24;
    localparam [7:0]  ADDR_LMIN    = 8'h25;

    localparam integer RING_HALF   = 2500;
    localparam integer WATCHDOG    = 400000000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg clk;
    reg clk_run;
    reg ring_clk;
    reg rst_n;
    reg ring_rst_n;
    wire rst;
    wire ring_rst;

    // 833 ps against 5 ns, so the edges drift through every phase
    always begin
        #416 clk = clk_run;
        #417 clk = 1'b0;
    end

    // Start offset of the ring clock, +ring_phase=PS to move it
    integer ring_phase;

    initial begin
        ring_clk = 1'b0;
        if (!$value$plusargs("ring_phase=%d", ring_phase))
            ring_phase = 1100;
        repeat (ring_phase)
            #1;
        forever
            #RING_HALF ring_clk = ~ring_clk;
    end

    mie_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst         (rst)
    );

    mie_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .rst         (ring_rst)
    );

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    reg          ring_in_valid;
    reg  [47:0]  ring_in_data;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;

    wire         xfer_req;
    wire         xfer_kind;
    wire [15:0]  xfer_ctrl;
    wire [127:0] ring_key;
    wire [511:0] ring_hpow;
    wire [33:0]  ring_region_base;
    wire [33:0]  ring_meta_base;
    wire [2:0]   ring_depth;
    wire [5:0]   ring_lmin;
    wire         xfer_ack;
    wire         status_req;
    wire [15:0]  status_word;
    wire         status_ack;

    reg          drained;
    reg          sweep_busy;
    reg          set_tree_error;
    reg          set_write_dropped;
    reg          set_range_error;
    reg          set_axi_error;

    wire [127:0] cfg_key;
    wire [511:0] cfg_hpow;
    wire [33:0]  cfg_region_base;
    wire [33:0]  cfg_meta_base;
    wire [2:0]   cfg_depth;
    wire [5:0]   cfg_lmin;
    wire         enabled;
    wire         key_loaded;
    wire         load_start;

    mie_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .ring_node_id     (NODE_ID),
        .xfer_req         (xfer_req),
        .xfer_kind        (xfer_kind),
        .xfer_ctrl        (xfer_ctrl),
        .ring_key         (ring_key),
        .ring_hpow        (ring_hpow),
        .ring_region_base (ring_region_base),
        .ring_meta_base   (ring_meta_base),
        .ring_depth       (ring_depth),
        .ring_lmin        (ring_lmin),
        .xfer_ack         (xfer_ack),
        .status_req       (status_req),
        .status_word      (status_word),
        .status_ack       (status_ack)
    );

    mie_config u_config (
        .clk               (clk),
        .rst               (rst),
        .xfer_req          (xfer_req),
        .xfer_kind         (xfer_kind),
        .xfer_ctrl         (xfer_ctrl),
        .ring_key          (ring_key),
        .ring_hpow         (ring_hpow),
        .ring_region_base  (ring_region_base),
        .ring_meta_base    (ring_meta_base),
        .ring_depth        (ring_depth),
        .ring_lmin         (ring_lmin),
        .xfer_ack          (xfer_ack),
        .status_ack        (status_ack),
        .status_req        (status_req),
        .status_word       (status_word),
        .drained           (drained),
        .sweep_busy        (sweep_busy),
        .set_tree_error    (set_tree_error),
        .set_write_dropped (set_write_dropped),
        .set_range_error   (set_range_error),
        .set_axi_error     (set_axi_error),
        .cfg_key           (cfg_key),
        .cfg_hpow          (cfg_hpow),
        .cfg_region_base   (cfg_region_base),
        .cfg_meta_base     (cfg_meta_base),
        .cfg_depth         (cfg_depth),
        .cfg_lmin          (cfg_lmin),
        .enabled           (enabled),
        .key_loaded        (key_loaded),
        .load_start        (load_start)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    integer passed;
    integer failed;
    reg     summary_done;

    integer ring_cycle;
    integer in_count;
    integer in_cycle [0:255];
    integer out_count;
    reg [47:0] out_log [0:255];
    integer out_latency [0:255];
    integer reset_valid_errors;
    integer latency_errors;
    reg     ring_rst_seen;

    integer load_count;
    integer core_reset_errors;
    reg     core_rst_seen;
    integer load_pulse_errors;
    reg     load_start_d;
    integer fresh_errors;

    // Ring monitor
    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (ring_rst_seen && ring_out_valid !== 1'b0)
            reset_valid_errors = reset_valid_errors + 1;
        if (ring_out_valid === 1'b1) begin
            out_log[out_count % 256] = ring_out_data;
            out_latency[out_count % 256] = ring_cycle - in_cycle[out_count % 256];
            out_count = out_count + 1;
        end

        // Frames in flight at a ring reset are dropped
        if (ring_rst !== 1'b0) begin
            in_count = out_count;
        end else if (ring_in_valid === 1'b1) begin
            in_cycle[in_count % 256] = ring_cycle;
            in_count = in_count + 1;
        end
        ring_rst_seen = ring_rst;
    end

    // Core monitor
    always @(posedge clk) begin
        if (core_rst_seen && {xfer_ack, status_req, enabled, key_loaded, load_start} !== 5'd0)
            core_reset_errors = core_reset_errors + 1;
        core_rst_seen = rst;
        if (load_start === 1'b1)
            load_count = load_count + 1;
        if (load_start === 1'b1 && load_start_d === 1'b1)
            load_pulse_errors = load_pulse_errors + 1;
        load_start_d = load_start;
    end

    // ------------------------------------------------------------------------
    // Checks and summary
    // ------------------------------------------------------------------------
    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // The summary of a clean run is printed from the final block, after the
    // simulator's own finish message. A failing run must stop through $fatal
    // to get a non-zero exit, and one simulator skips final blocks then.
    task finish_run;
        begin
            if (failed != 0) begin
                $display("%0d passed, %0d failed", passed, failed);
                summary_done = 1'b1;
                $fatal(0);
            end
            $finish;
        end
    endtask

    final
        if (!summary_done)
            $display("%0d passed, %0d failed", passed, failed);

    initial begin
        #WATCHDOG;
        check(1'b0, "watchdog");
        finish_run;
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------
    function [47:0] frame;
        input [5:0]  id;
        input        response;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        begin
            frame = {id, response, write, addr, data};
        end
    endfunction

    reg [47:0] burst [0:15];

    task send_burst;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = burst[index];
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = {48{1'bx}};
        end
    endtask

    // Waits until count more frames have left the node
    task wait_outputs;
        input integer first;
        input integer count;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (out_count < first + count && wait_cycles < 20) begin
                @(posedge ring_clk);
                wait_cycles = wait_cycles + 1;
            end
            #1;
        end
    endtask

    task ring_access;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        output [31:0] read_data;
        integer first;
        begin
            first = out_count;
            burst[0] = frame(NODE_ID, 1'b0, write, addr, data);
            send_burst(1);
            wait_outputs(first, 1);
            if (out_count != first + 1) begin
                check(1'b0, "response frame returned");
                read_data = 32'hxxxx_xxxx;
            end else begin
                if (out_log[first % 256][47:32] !== {NODE_ID, 1'b1, write, addr})
                    check(1'b0, "response frame header");
                if (out_latency[first % 256] != 2)
                    latency_errors = latency_errors + 1;
                read_data = out_log[first % 256][31:0];
            end
        end
    endtask

    reg [31:0] scratch;

    task ring_write;
        input [7:0]  addr;
        input [31:0] data;
        begin
            ring_access(1'b1, addr, data, scratch);
        end
    endtask

    task ring_read;
        input [7:0]   addr;
        output [31:0] data;
        begin
            ring_access(1'b0, addr, 32'h0, data);
        end
    endtask

    task expect_read;
        input [7:0]  addr;
        input [31:0] expected;
        input [8*64-1:0] name;
        reg [31:0] value;
        begin
            ring_read(addr, value);
            if (value !== expected)
                $display("  read 0x%02h gave %08h, expected %08h", addr, value, expected);
            check(value === expected, name);
        end
    endtask

    // Polls the busy bit until the transfer has finished on the ring side.
    // Polls are three ring cycles apart and two status refreshes take at
    // least six, so the first idle poll after a busy one must not be fresh.
    task wait_transfer_idle;
        integer tries;
        reg [31:0] value;
        reg        was_busy;
        begin
            tries = 0;
            value = 32'h10;
            was_busy = 1'b0;
            while (value[4] !== 1'b0 && tries < 40) begin
                ring_read(ADDR_STATUS, value);
                if (value[4] === 1'b1)
                    was_busy = 1'b1;
                if (value[4] === 1'b1 && value[5] !== 1'b0)
                    fresh_errors = fresh_errors + 1;
                tries = tries + 1;
            end
            if (was_busy && value[5] !== 1'b0)
                fresh_errors = fresh_errors + 1;
            check(value[4] === 1'b0, "transfer finishes");
        end
    endtask

    task wait_status_fresh;
        integer tries;
        reg [31:0] value;
        begin
            tries = 0;
            value = 32'h0;
            while (value[5] !== 1'b1 && tries < 40) begin
                ring_read(ADDR_STATUS, value);
                tries = tries + 1;
            end
            check(value[5] === 1'b1, "status copy becomes fresh");
        end
    endtask

    task ring_cycles;
        input integer count;
        begin
            repeat (count)
                @(posedge ring_clk);
        end
    endtask

    // Long enough for at least two full status round trips
    task wait_status_refresh;
        begin
            ring_cycles(24);
        end
    endtask

    function [31:0] status_value;
        input       en;
        input       loaded;
        input       is_drained;
        input       is_sweeping;
        input       busy;
        input       fresh;
        input       refused;
        input [4:0] sticky;
        begin
            status_value = {19'd0, sticky, 1'b0, refused, fresh, busy, is_sweeping, is_drained, loaded, en};
        end
    endfunction

    task pulse_errors;
        input [3:0] which;
        begin
            @(negedge clk);
            set_tree_error = which[0];
            set_write_dropped = which[1];
            set_range_error = which[2];
            set_axi_error = which[3];
            @(negedge clk);
            set_tree_error = 1'b0;
            set_write_dropped = 1'b0;
            set_range_error = 1'b0;
            set_axi_error = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Configuration image
    // ------------------------------------------------------------------------
    reg [127:0] key_image;
    reg [511:0] hpow_image;
    reg [33:0]  region_image;
    reg [33:0]  meta_image;
    reg [2:0]   depth_image;
    reg [5:0]   lmin_image;

    task write_key;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                ring_write(ADDR_KEY0 + index[7:0], key_image[32*index +: 32]);
        end
    endtask

    task write_image;
        integer index;
        begin
            write_key;
            for (index = 0; index < 16; index = index + 1)
                ring_write(ADDR_HPOW + index[7:0], hpow_image[32*index +: 32]);
            ring_write(ADDR_REGION, region_image[31:0]);
            ring_write(ADDR_REGION + 8'd1, {30'd0, region_image[33:32]});
            ring_write(ADDR_META, meta_image[31:0]);
            ring_write(ADDR_META + 8'd1, {30'd0, meta_image[33:32]});
            ring_write(ADDR_DEPTH, {29'd0, depth_image});
            ring_write(ADDR_LMIN, {26'd0, lmin_image});
        end
    endtask

    task make_image;
        input [31:0] seed;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                key_image[32*index +: 32] = seed ^ (32'h0123_4567 * (index + 1));
            for (index = 0; index < 16; index = index + 1)
                hpow_image[32*index +: 32] = {seed[15:0], 16'hA500 + index[15:0]} ^ (32'h9E37_79B9 * (index + 3));
            region_image = {2'b10, seed ^ 32'h1357_9BDF};
            meta_image = {2'b01, seed ^ 32'h2468_ACE0};
        end
    endtask

    // Configuration copies as the core must hold them after a load
    reg [127:0] loaded_key;
    reg [511:0] loaded_hpow;
    reg [33:0]  loaded_region;
    reg [33:0]  loaded_meta;
    reg [2:0]   loaded_depth;
    reg [5:0]   loaded_lmin;

    task accept_image;
        begin
            loaded_key = key_image;
            loaded_hpow = hpow_image;
            loaded_region = region_image;
            loaded_meta = meta_image;
            loaded_depth = (depth_image == 3'd0) ? 3'd1 : depth_image;
            loaded_lmin = (lmin_image > 6'd48) ? 6'd48 : lmin_image;
        end
    endtask

    task check_core_config;
        input [8*64-1:0] name;
        begin
            check(cfg_key === loaded_key && cfg_hpow === loaded_hpow && cfg_region_base === loaded_region && cfg_meta_base === loaded_meta && cfg_depth === loaded_depth && cfg_lmin === loaded_lmin, name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------
    integer first;
    integer index;
    integer loads_before;
    reg [31:0] value;
    reg [8*64-1:0] label;

    initial begin
        passed = 0;
        failed = 0;
        summary_done = 1'b0;
        ring_cycle = 0;
        in_count = 0;
        out_count = 0;
        reset_valid_errors = 0;
        latency_errors = 0;
        ring_rst_seen = 1'b0;
        load_count = 0;
        core_reset_errors = 0;
        core_rst_seen = 1'b0;
        load_pulse_errors = 0;
        load_start_d = 1'b0;
        fresh_errors = 0;

        clk = 1'b0;
        clk_run = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = {48{1'bx}};
        drained = 1'b1;
        sweep_busy = 1'b0;
        set_tree_error = 1'b0;
        set_write_dropped = 1'b0;
        set_range_error = 1'b0;
        set_axi_error = 1'b0;

        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------
        ring_cycles(4);
        first = out_count;
        burst[0] = frame(NODE_ID, 1'b0, 1'b0, ADDR_VERSION, 32'd0);
        burst[1] = frame(OTHER_ID, 1'b0, 1'b1, ADDR_KEY0, 32'h1234_5678);
        send_burst(2);
        ring_cycles(4);
        check(out_count == first, "frames dropped in ring reset");

        // Flops start random in two-state runs, so pulses seen before the
        // reset reached them are not counted
        load_count = 0;
        load_pulse_errors = 0;

        ring_rst_n = 1'b1;
        #3000;
        rst_n = 1'b1;
        ring_cycles(6);
        check(enabled === 1'b0 && key_loaded === 1'b0 && load_count == 0, "core state after reset");
        check(xfer_req === 1'b0 && (status_ack === 1'b0 || status_ack === 1'b1), "handshake outputs defined");

        // --------------------------------------------------------------------
        // Register access
        // --------------------------------------------------------------------
        expect_read(ADDR_VERSION, VERSION, "VERSION");
        ring_write(ADDR_VERSION, 32'hFFFF_FFFF);
        expect_read(ADDR_VERSION, VERSION, "VERSION is read only");

        for (index = 0; index < 4; index = index + 1)
            ring_write(ADDR_KEY0 + index[7:0], 32'hC0DE_0000 + index);
        for (index = 0; index < 16; index = index + 1)
            ring_write(ADDR_HPOW + index[7:0], 32'h4800_0000 + (index << 8) + index);
        label = "KEY words read as 0";
        for (index = 0; index < 4; index = index + 1)
            expect_read(ADDR_KEY0 + index[7:0], 32'h0, label);
        label = "HPOW words read as 0";
        for (index = 0; index < 16; index = index + 1)
            expect_read(ADDR_HPOW + index[7:0], 32'h0, label);
        label = "KEY words held for the core";
        for (index = 0; index < 4; index = index + 1)
            check(ring_key[32*index +: 32] === 32'hC0DE_0000 + index, label);
        label = "HPOW words held for the core";
        for (index = 0; index < 16; index = index + 1)
            check(ring_hpow[32*index +: 32] === 32'h4800_0000 + (index << 8) + index, label);

        ring_write(ADDR_REGION, 32'hDEAD_BEEF);
        ring_write(ADDR_REGION + 8'd1, 32'hFFFF_FFFF);
        ring_write(ADDR_META, 32'h0BAD_F00D);
        ring_write(ADDR_META + 8'd1, 32'h0000_0002);
        ring_write(ADDR_DEPTH, 32'hFFFF_FFFE);
        ring_write(ADDR_LMIN, 32'hFFFF_FFFF);
        expect_read(ADDR_REGION, 32'hDEAD_BEEF, "REGION_BASE low");
        expect_read(ADDR_REGION + 8'd1, 32'h3, "REGION_BASE high keeps two bits");
        expect_read(ADDR_META, 32'h0BAD_F00D, "META_BASE low");
        expect_read(ADDR_META + 8'd1, 32'h2, "META_BASE high");
        expect_read(ADDR_DEPTH, 32'h6, "DEPTH keeps three bits");
        expect_read(ADDR_LMIN, 32'h3F, "LMIN keeps six bits");
        check(ring_key[63:32] === 32'hC0DE_0001 && ring_hpow[32*5 +: 32] === 32'h4800_0505 && ring_region_base === {2'b11, 32'hDEAD_BEEF}, "held data layout");

        ring_write(ADDR_CTRL, 32'h0);
        wait_transfer_idle;
        expect_read(ADDR_CTRL, 32'h0, "CTRL reads back 0");
        check(enabled === 1'b0, "control transfer without a key");

        ring_write(8'h04, 32'h5555_5555);
        expect_read(8'h04, 32'h0, "unmapped address reads 0");
        expect_read(8'h30, 32'h0, "address 0x30 reads 0");
        expect_read(8'hFF, 32'h0, "address 0xFF reads 0");
        expect_read(8'h0C, 32'h0, "address 0x0C reads 0");
        ring_write(ADDR_LOAD, 32'h0000_0000);
        expect_read(ADDR_LOAD, 32'h0, "LOAD reads 0");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS after reset, no transfer from LOAD 0");
        check(load_count == 0, "writing 0 to LOAD starts nothing");

        // --------------------------------------------------------------------
        // Forwarding and pipelining
        // --------------------------------------------------------------------
        first = out_count;
        burst[0] = frame(OTHER_ID, 1'b0, 1'b0, ADDR_VERSION, 32'h1111_2222);
        burst[1] = frame(NODE_ID, 1'b1, 1'b0, ADDR_VERSION, 32'h3333_4444);
        burst[2] = frame(6'd63, 1'b0, 1'b1, ADDR_KEY0, 32'h5555_6666);
        burst[3] = frame(NODE_ID, 1'b1, 1'b1, ADDR_KEY0, 32'h7777_8888);
        burst[4] = frame(NODE_ID, 1'b0, 1'b1, ADDR_REGION, 32'hAAAA_0002);
        burst[5] = frame(NODE_ID, 1'b0, 1'b0, ADDR_REGION, 32'h0);
        burst[6] = frame(6'd0, 1'b0, 1'b0, ADDR_KEY0 + 8'd2, 32'h9999_0000);
        burst[7] = frame(NODE_ID, 1'b0, 1'b1, ADDR_KEY0 + 8'd2, 32'hAAAA_0003);
        burst[8] = frame(NODE_ID, 1'b0, 1'b0, ADDR_KEY0 + 8'd2, 32'hFFFF_FFFF);
        send_burst(9);
        wait_outputs(first, 9);
        check(out_count == first + 9, "burst of nine frames returned");
        check(out_log[first % 256] === burst[0], "foreign read forwarded unchanged");
        check(out_log[(first + 1) % 256] === burst[1], "own response forwarded unchanged");
        check(out_log[(first + 2) % 256] === burst[2], "foreign write forwarded unchanged");
        check(out_log[(first + 3) % 256] === burst[3], "own write response forwarded unchanged");
        check(out_log[(first + 4) % 256] === frame(NODE_ID, 1'b1, 1'b1, ADDR_REGION, 32'hAAAA_0002), "write executed in burst");
        check(out_log[(first + 5) % 256] === frame(NODE_ID, 1'b1, 1'b0, ADDR_REGION, 32'hAAAA_0002), "back-to-back read sees write");
        check(out_log[(first + 6) % 256] === burst[6], "foreign frame after hit");
        check(out_log[(first + 7) % 256] === frame(NODE_ID, 1'b1, 1'b1, ADDR_KEY0 + 8'd2, 32'hAAAA_0003), "KEY write executed in burst");
        check(out_log[(first + 8) % 256] === frame(NODE_ID, 1'b1, 1'b0, ADDR_KEY0 + 8'd2, 32'h0), "back-to-back KEY read gives 0");
        check(ring_key[95:64] === 32'hAAAA_0003, "KEY write in burst reaches the held data");
        for (index = 0; index < 9; index = index + 1)
            if (out_latency[(first + index) % 256] != 2)
                latency_errors = latency_errors + 1;
        check(ring_key[31:0] === 32'hC0DE_0000, "foreign writes leave KEY0");
        check(latency_errors == 0, "two ring cycles from input to output");

        // --------------------------------------------------------------------
        // Load accepted while disabled and drained
        // --------------------------------------------------------------------
        make_image(32'h6A09_E667);
        depth_image = 3'd0;
        lmin_image = 6'd60;
        write_image;
        loads_before = load_count;

        first = out_count;
        burst[0] = frame(NODE_ID, 1'b0, 1'b1, ADDR_LOAD, 32'h1);
        burst[1] = frame(NODE_ID, 1'b0, 1'b0, ADDR_STATUS, 32'h0);
        burst[2] = frame(NODE_ID, 1'b0, 1'b1, ADDR_KEY0, 32'hBAD0_BAD0);
        burst[3] = frame(NODE_ID, 1'b0, 1'b1, ADDR_CTRL, 32'h1);
        burst[4] = frame(NODE_ID, 1'b0, 1'b1, ADDR_DEPTH, 32'h7);
        send_burst(5);
        wait_outputs(first, 5);
        check(out_log[(first + 1) % 256][4] === 1'b1, "STATUS shows transfer_busy during load");
        check(out_log[(first + 1) % 256][6:5] === 2'b00, "status_fresh clears when the load starts");
        wait_transfer_idle;
        accept_image;
        check(load_count == loads_before + 1 && load_pulse_errors == 0, "one load_start pulse");
        check(key_loaded === 1'b1 && enabled === 1'b0, "key_loaded after load");
        check_core_config("configuration captured with clamps");
        check(cfg_depth === 3'd1 && cfg_lmin === 6'd48, "DEPTH 0 acts as 1, LMIN 60 acts as 48");
        check(ring_key[31:0] === key_image[31:0], "KEY0 write ignored while busy");
        expect_read(ADDR_DEPTH, 32'h0, "DEPTH write ignored while busy");
        expect_read(ADDR_CTRL, 32'h0, "CTRL write ignored while busy");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 5'd0), "writes ignored while busy set ring_refused");

        // Clearing ring_refused through CTRL also starts a control transfer
        ring_write(ADDR_CTRL, 32'h0000_2000);
        ring_read(ADDR_STATUS, value);
        check(value[6] === 1'b0 && value[4] === 1'b1, "CTRL bit 13 clears ring_refused at once");
        check(xfer_ctrl === 16'h0000, "CTRL bit 13 is not passed to the core");
        wait_transfer_idle;
        check(key_loaded === 1'b1 && enabled === 1'b0, "control transfer with bit 13 leaves the key");

        make_image(32'hBB67_AE85);
        depth_image = 3'd5;
        lmin_image = 6'd20;
        write_image;
        ring_write(ADDR_LOAD, 32'h1);
        wait_transfer_idle;
        accept_image;
        check(load_count == loads_before + 2, "second load accepted");
        check_core_config("second configuration captured");

        // --------------------------------------------------------------------
        // Load refused without new key words
        // --------------------------------------------------------------------
        loads_before = load_count;
        ring_write(ADDR_LOAD, 32'h1);
        ring_read(ADDR_STATUS, value);
        check(value[4] === 1'b0 && value[6] === 1'b1, "LOAD right after a load is refused");
        check(xfer_req === 1'b0, "refused LOAD raises no request");

        // Three of the four words are not enough
        key_image = key_image ^ {4{32'h5A5A_A5A5}};
        ring_write(ADDR_CTRL, 32'h0000_2000);
        wait_transfer_idle;
        for (index = 0; index < 3; index = index + 1)
            ring_write(ADDR_KEY0 + index[7:0], key_image[32*index +: 32]);
        ring_write(ADDR_LOAD, 32'h1);
        ring_read(ADDR_STATUS, value);
        check(value[4] === 1'b0 && value[6] === 1'b1, "LOAD with three new key words is refused");
        ring_cycles(10);
        check(load_count == loads_before && key_loaded === 1'b1, "refused LOAD leaves key_loaded");
        check_core_config("refused LOAD leaves the configuration");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 5'd0), "refused LOAD sets no load_rejected");

        // A refused LOAD keeps the words already written
        ring_write(ADDR_CTRL, 32'h0000_2000);
        wait_transfer_idle;
        ring_write(ADDR_KEY0 + 8'd3, key_image[127:96]);
        ring_write(ADDR_LOAD, 32'h1);
        wait_transfer_idle;
        accept_image;
        check(load_count == loads_before + 1, "LOAD accepted once all four key words are new");
        check_core_config("new key captured");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS after load with new key");

        // --------------------------------------------------------------------
        // Control transfer
        // --------------------------------------------------------------------
        ring_write(ADDR_CTRL, 32'h0000_0003);
        check(xfer_ctrl[1] === 1'b0, "reserved CTRL bit 1 not passed on");
        wait_transfer_idle;
        check(enabled === 1'b1, "control transfer enables the engine");
        expect_read(ADDR_CTRL, 32'h1, "CTRL reads back bit 0 only");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS enabled and key loaded");

        // --------------------------------------------------------------------
        // Load rejected while enabled
        // --------------------------------------------------------------------
        loads_before = load_count;
        key_image = {4{32'hFEED_FACE}};
        write_key;
        ring_write(ADDR_LOAD, 32'h1);
        wait_transfer_idle;
        repeat (4)
            @(posedge clk);
        check(load_count == loads_before, "rejected load gives no load_start");
        check_core_config("rejected load leaves configuration");
        check(enabled === 1'b1 && key_loaded === 1'b1, "rejected load leaves engine state");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'b10000), "STATUS load_rejected");

        ring_write(ADDR_CTRL, 32'h0000_1001);
        wait_transfer_idle;
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "CTRL bit 12 clears load_rejected");

        // Disabled but not drained
        ring_write(ADDR_CTRL, 32'h0);
        wait_transfer_idle;
        check(enabled === 1'b0, "control transfer disables the engine");
        drained = 1'b0;
        key_image = ~key_image;
        write_key;
        ring_write(ADDR_LOAD, 32'h1);
        wait_transfer_idle;
        repeat (4)
            @(posedge clk);
        check(load_count == loads_before, "load rejected while not drained");
        check_core_config("load while not drained leaves configuration");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 5'b10000), "STATUS load_rejected while not drained");
        drained = 1'b1;
        ring_write(ADDR_CTRL, 32'h0000_1000);
        wait_transfer_idle;
        wait_status_fresh;

        // --------------------------------------------------------------------
        // Status refresh
        // --------------------------------------------------------------------
        sweep_busy = 1'b1;
        drained = 1'b0;
        pulse_errors(4'b1001);
        wait_status_refresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 5'b01001), "STATUS follows core flags and stickies");
        sweep_busy = 1'b0;
        drained = 1'b1;
        pulse_errors(4'b0110);
        wait_status_refresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'b01111), "STATUS collects all four error stickies");
        ring_write(ADDR_CTRL, 32'h0000_0A00);
        wait_transfer_idle;
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'b00101), "CTRL clears only the named stickies");
        ring_write(ADDR_CTRL, 32'h0000_1F00);
        wait_transfer_idle;
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "CTRL clears all stickies");

        // --------------------------------------------------------------------
        // Set and clear of a sticky bit in the same core cycle
        // --------------------------------------------------------------------
        // tree_error is held set until the cycle in which the core acts on the
        // clear, and write_dropped is cleared with no set pending.
        pulse_errors(4'b0010);
        wait_status_refresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'b00010), "write_dropped set before the clear");
        @(negedge clk);
        set_tree_error = 1'b1;
        first = out_count;
        burst[0] = frame(NODE_ID, 1'b0, 1'b1, ADDR_CTRL, 32'h0000_0300);
        send_burst(1);
        index = 0;
        @(negedge clk);
        while (xfer_ack !== 1'b1 && index < 100) begin
            @(negedge clk);
            index = index + 1;
        end
        set_tree_error = 1'b0;
        check(xfer_ack === 1'b1, "clear acted on with tree_error set");
        wait_outputs(first, 1);
        wait_transfer_idle;
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'b00001), "set wins over a clear in the same cycle");
        ring_write(ADDR_CTRL, 32'h0000_0100);
        wait_transfer_idle;
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "tree_error clears once no set is pending");

        // --------------------------------------------------------------------
        // Ring reset before the core saw the load
        // --------------------------------------------------------------------
        // A write that enters in the last cycle before the reset reaches the
        // node is dropped with the rest. The four key words written before
        // the reset do not count for a LOAD after it.
        write_key;
        ring_write(ADDR_KEY0 + 8'd3, 32'h0000_0333);
        first = out_count;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame(NODE_ID, 1'b0, 1'b1, ADDR_KEY0 + 8'd3, 32'h0000_0666);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = {48{1'bx}};
        check(ring_rst === 1'b1, "ring reset reached the node");
        ring_cycles(3);
        ring_rst_n = 1'b1;
        ring_cycles(3);
        check(out_count == first, "frame in flight at ring reset gives no output");
        check(ring_key[127:96] === 32'h0000_0333, "frame in flight at ring reset is not executed");
        ring_write(ADDR_LOAD, 32'h1);
        ring_read(ADDR_STATUS, value);
        check(value[4] === 1'b0 && value[6] === 1'b1 && xfer_req === 1'b0, "ring reset forgets the key words written");
        ring_write(ADDR_CTRL, 32'h0000_2000);
        wait_transfer_idle;

        loads_before = load_count;
        make_image(32'h3C6E_F372);
        depth_image = 3'd3;
        lmin_image = 6'd7;
        write_image;
        // The core clock is held so that the request cannot be acted on
        // before the ring reset takes it away. Stopping between two status
        // requests keeps the status copy at its reset value until the core
        // clock runs again.
        @(negedge clk);
        while (status_req !== 1'b0)
            @(negedge clk);
        clk_run = 1'b0;
        ring_write(ADDR_LOAD, 32'h1);
        check(xfer_req === 1'b1 && xfer_kind === 1'b1, "load request raised");
        ring_rst_n = 1'b0;
        ring_cycles(4);
        check(xfer_req === 1'b0, "ring reset drops xfer_req");
        ring_rst_n = 1'b1;
        ring_cycles(4);
        expect_read(ADDR_STATUS, 32'h0, "ring reset clears the status copy");
        clk_run = 1'b1;
        ring_cycles(10);
        check(load_count == loads_before, "no load after ring reset");
        check_core_config("core keeps configuration over ring reset");
        check(key_loaded === 1'b1 && enabled === 1'b0, "core state kept over ring reset");
        check(ring_key === key_image, "ring registers have no reset");
        expect_read(ADDR_REGION, region_image[31:0], "REGION_BASE kept over ring reset");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS refreshed after ring reset");

        // --------------------------------------------------------------------
        // Ring reset while the core still acknowledges
        // --------------------------------------------------------------------
        ring_write(ADDR_CTRL, 32'h1);
        index = 0;
        while (xfer_ack !== 1'b1 && index < 100) begin
            @(posedge clk);
            index = index + 1;
        end
        @(negedge clk);
        clk_run = 1'b0;
        check(enabled === 1'b1 && xfer_ack === 1'b1, "control acted on before ring reset");
        ring_rst_n = 1'b0;
        ring_cycles(4);
        ring_rst_n = 1'b1;
        ring_cycles(3);
        ring_write(ADDR_CTRL, 32'h0);
        ring_read(ADDR_STATUS, value);
        check(value[4] === 1'b1, "busy while the old acknowledge is high");
        check(value[6] === 1'b1, "CTRL write ignored while busy sets ring_refused");
        check(xfer_req === 1'b0, "no request while the old acknowledge is high");
        clk_run = 1'b1;
        wait_transfer_idle;
        check(enabled === 1'b1, "CTRL write during old acknowledge ignored");
        ring_write(ADDR_CTRL, 32'h0000_2000);
        wait_transfer_idle;
        check(enabled === 1'b0, "transfers work after ring reset");
        check_core_config("configuration kept after second ring reset");

        // --------------------------------------------------------------------
        // Writes while a transfer is busy
        // --------------------------------------------------------------------
        // The core clock is held so that the control transfer stays busy
        loads_before = load_count;
        @(negedge clk);
        clk_run = 1'b0;
        ring_write(ADDR_CTRL, 32'h1);
        check(xfer_req === 1'b1, "control request held");
        for (index = 0; index < 4; index = index + 1)
            ring_write(ADDR_KEY0 + index[7:0], ~key_image[32*index +: 32]);
        ring_read(ADDR_STATUS, value);
        check(value[6:4] === 3'b101, "KEY writes while busy set ring_refused");
        check(ring_key === key_image, "KEY writes while busy ignored");
        ring_write(ADDR_CTRL, 32'h0000_2000);
        ring_read(ADDR_STATUS, value);
        check(value[6:4] === 3'b001, "CTRL bit 13 clears ring_refused while busy");
        expect_read(ADDR_CTRL, 32'h1, "CTRL write with bit 13 ignored while busy");
        check(xfer_req === 1'b1 && xfer_ctrl === 16'h0001, "control word held while busy");
        clk_run = 1'b1;
        wait_transfer_idle;
        check(enabled === 1'b1, "held control transfer completes");
        ring_write(ADDR_CTRL, 32'h0);
        wait_transfer_idle;
        check(enabled === 1'b0, "engine disabled after held transfer");
        ring_write(ADDR_LOAD, 32'h1);
        ring_read(ADDR_STATUS, value);
        check(value[4] === 1'b0 && value[6] === 1'b1, "KEY writes ignored while busy do not count for LOAD");
        ring_write(ADDR_CTRL, 32'h0000_2000);
        wait_transfer_idle;
        check(load_count == loads_before, "no load from the refused LOAD");

        // --------------------------------------------------------------------
        // Core reset
        // --------------------------------------------------------------------
        pulse_errors(4'b0100);
        ring_write(ADDR_CTRL, 32'h1);
        wait_transfer_idle;
        check(enabled === 1'b1, "engine enabled before core reset");
        loads_before = load_count;

        // The reset lands while the core acknowledges a control transfer
        ring_write(ADDR_CTRL, 32'h1);
        index = 0;
        while (xfer_ack !== 1'b1 && index < 100) begin
            @(posedge clk);
            index = index + 1;
        end
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4)
            @(posedge clk);
        #1;
        check(rst === 1'b1 && enabled === 1'b0 && key_loaded === 1'b0, "core reset clears enable and key_loaded");
        check(xfer_ack === 1'b0 && status_req === 1'b0 && load_start === 1'b0, "core reset clears handshakes");
        ring_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_transfer_idle;
        check(enabled === 1'b0, "engine stays disabled after core reset");
        check_core_config("core keeps configuration copies over core reset");
        check(load_count == loads_before, "no load_start from core reset");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS after core reset");

        ring_write(ADDR_CTRL, 32'h1);
        wait_transfer_idle;
        check(enabled === 1'b0, "enable refused without a key");

        // A load raised during the core reset is acknowledged but not done
        make_image(32'hA54F_F53A);
        depth_image = 3'd2;
        lmin_image = 6'd12;
        write_image;
        @(negedge clk);
        rst_n = 1'b0;
        while (rst !== 1'b1)
            @(negedge clk);
        ring_write(ADDR_LOAD, 32'h1);
        check(xfer_req === 1'b1 && xfer_kind === 1'b1, "load request raised during core reset");
        ring_cycles(4);
        check(xfer_ack === 1'b0, "no acknowledge during core reset");
        @(negedge clk);
        rst_n = 1'b1;
        wait_transfer_idle;
        repeat (4)
            @(posedge clk);
        check(load_count == loads_before && key_loaded === 1'b0, "core reset drops the load in progress");
        check_core_config("dropped load leaves the configuration");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "dropped load sets no load_rejected");

        write_key;
        ring_write(ADDR_LOAD, 32'h1);
        wait_transfer_idle;
        accept_image;
        check(load_count == loads_before + 1 && key_loaded === 1'b1, "load after core reset");
        check_core_config("configuration after reload");
        ring_write(ADDR_CTRL, 32'h1);
        wait_transfer_idle;
        check(enabled === 1'b1, "enable after reload");
        wait_status_fresh;
        expect_read(ADDR_STATUS, status_value(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 5'd0), "STATUS after reload");

        check(reset_valid_errors == 0, "ring_out_valid low in ring reset");
        check(latency_errors == 0, "every response two ring cycles after its frame");
        check(load_pulse_errors == 0, "load_start is a single-cycle pulse");
        check(core_reset_errors == 0, "core outputs low in core reset");
        check(fresh_errors == 0, "status_fresh low until two refreshes after a transfer");

        finish_run;
    end

endmodule
