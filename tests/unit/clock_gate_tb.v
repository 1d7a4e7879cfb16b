// ============================================================================
// clock_gate_tb.v
// Gated register on the kit ICG cell model
// ============================================================================

`timescale 1ps/1ps

module clock_gate_tb;

    reg clk;
    reg [15:0] lfsr_q;
    reg enable_q;
    reg test_enable_q;
    reg [7:0] source_q;
    wire gated_clk;

    reg [7:0] gated_data_q;
    reg [15:0] gated_count_q;
    reg [7:0] model_data;
    reg [15:0] model_count;
    integer edge_count;

    integer passed;
    integer failed;
    integer mismatches;
    integer cycle;
    reg summary_done;

    mie_clock_gate u_dut (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (test_enable_q),
        .gated_clk   (gated_clk)
    );

    // Clocks
    always begin
        #416 clk = 1'b1;
        #417 clk = 1'b0;
    end

    // Enables from flops on the ungated clock
    always @(posedge clk) begin
        lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
        enable_q <= lfsr_q[3] ^ lfsr_q[7];
        test_enable_q <= (lfsr_q[11:9] == 3'b101);
        source_q <= source_q + 8'd1;
    end

    // Register under test
    always @(posedge gated_clk) begin
        gated_data_q <= source_q;
        gated_count_q <= gated_count_q + 16'd1;
    end

    always @(posedge gated_clk)
        edge_count = edge_count + 1;

    // Expected behaviour
    always @(posedge clk) begin
        if (enable_q || test_enable_q) begin
            model_data <= source_q;
            model_count <= model_count + 16'd1;
        end
    end

    // Comparison in the low phase
    always @(negedge clk) begin
        if (cycle > 0) begin
            if (gated_data_q !== model_data || gated_count_q !== model_count || edge_count !== {16'd0, model_count})
                mismatches = mismatches + 1;
        end
        cycle = cycle + 1;
    end

    task check;
        input condition;
        input [8*48-1:0] name;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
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

    integer high_enabled;
    integer high_disabled;
    integer high_errors;
    reg gate_open;

    // Gated clock level in the high phase
    always @(posedge clk) begin
        gate_open = enable_q | test_enable_q;
        #200;
        if (gate_open) begin
            high_enabled = high_enabled + 1;
            if (gated_clk !== 1'b1)
                high_errors = high_errors + 1;
        end else begin
            high_disabled = high_disabled + 1;
            if (gated_clk !== 1'b0)
                high_errors = high_errors + 1;
        end
    end

    initial begin
        clk = 1'b0;
        lfsr_q = 16'hACE1;
        enable_q = 1'b0;
        test_enable_q = 1'b0;
        source_q = 8'd0;
        gated_data_q = 8'd0;
        gated_count_q = 16'd0;
        model_data = 8'd0;
        model_count = 16'd0;
        edge_count = 0;
        passed = 0;
        failed = 0;
        mismatches = 0;
        cycle = 0;
        high_enabled = 0;
        high_disabled = 0;
        high_errors = 0;
        summary_done = 1'b0;

        repeat (2000)
            @(negedge clk);

        check(mismatches == 0, "gated register follows enabled edges");
        check(high_errors == 0, "gated clock level in high phase");
        check(model_count > 16'd500 && model_count < 16'd1500, "enable pattern mixes both levels");
        check(high_disabled > 200, "disabled cycles seen");
        $display("gated edges %0d of %0d cycles, mismatching cycles %0d", model_count, cycle, mismatches);
        finish_run;
    end

endmodule
