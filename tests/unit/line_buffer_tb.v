// ============================================================================
// line_buffer_tb.v
// Line buffer against a reference array, random traffic
// ============================================================================

`timescale 1ps/1ps

module line_buffer_tb;

    localparam integer CYCLES = 4000;

    reg          clk;
    reg          rst;
    reg          wr_en;
    reg  [5:0]   wr_index;
    reg  [511:0] wr_data;
    reg          rd_en;
    reg  [5:0]   rd_index;
    wire [511:0] rd_data;

    mie_line_buffer u_dut (
        .clk      (clk),
        .rst      (rst),
        .wr_en    (wr_en),
        .wr_index (wr_index),
        .wr_data  (wr_data),
        .rd_en    (rd_en),
        .rd_index (rd_index),
        .rd_data  (rd_data)
    );

    always begin
        #416 clk = 1'b1;
        #417 clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Checks and summary
    // ------------------------------------------------------------------------
    integer passed;
    integer failed;
    reg     summary_done;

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

    // ------------------------------------------------------------------------
    // Reference and stimulus
    // ------------------------------------------------------------------------
    reg [511:0] reference [0:63];
    reg         pending_read;
    reg [511:0] pending_data;
    reg [5:0]   pending_index;
    integer     seed;
    integer     mismatches;
    integer     reads;
    integer     writes;
    integer     collisions;
    integer     both;
    integer     bank1_reads;
    integer     cycle;
    integer     word;

    function [511:0] random_line;
        input integer unused;
        integer part;
        begin
            for (part = 0; part < 16; part = part + 1)
                random_line[32*part +: 32] = $random(seed);
        end
    endfunction

    // Checks the read issued in the previous cycle, then drives the next one
    task step;
        input         next_wr_en;
        input [5:0]   next_wr_index;
        input [511:0] next_wr_data;
        input         next_rd_en;
        input [5:0]   next_rd_index;
        begin
            @(negedge clk);
            if (pending_read) begin
                reads = reads + 1;
                if (rd_data !== pending_data) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 5)
                        $display("  entry %0d read %h, expected %h", pending_index, rd_data[63:0], pending_data[63:0]);
                end
            end

            wr_en = next_wr_en;
            wr_index = next_wr_index;
            wr_data = next_wr_data;
            rd_en = next_rd_en;
            rd_index = next_rd_index;

            pending_read = next_rd_en;
            pending_index = next_rd_index;
            pending_data = reference[next_rd_index];
            if (next_rd_en && u_dut.entry_bank_q[next_rd_index] === 1'b1)
                bank1_reads = bank1_reads + 1;
            if (next_wr_en) begin
                writes = writes + 1;
                reference[next_wr_index] = next_wr_data;
            end
            if (next_wr_en && next_rd_en)
                both = both + 1;
            if (next_wr_en && next_rd_en && next_wr_index == next_rd_index)
                collisions = collisions + 1;
        end
    endtask

    reg         random_wr_en;
    reg         random_rd_en;
    reg [5:0]   random_wr_index;
    reg [5:0]   random_rd_index;
    reg [31:0]  draw;

    initial begin
        passed = 0;
        failed = 0;
        summary_done = 1'b0;
        seed = 20240601;
        mismatches = 0;
        reads = 0;
        writes = 0;
        collisions = 0;
        both = 0;
        bank1_reads = 0;
        pending_read = 1'b0;

        clk = 1'b0;
        rst = 1'b1;
        wr_en = 1'b0;
        rd_en = 1'b0;
        wr_index = 6'd0;
        rd_index = 6'd0;
        wr_data = {512{1'bx}};
        repeat (3)
            @(negedge clk);
        rst = 1'b0;

        // Fill every entry, then read each one back
        for (word = 0; word < 64; word = word + 1)
            step(1'b1, word[5:0], random_line(0), 1'b0, 6'd0);
        for (word = 0; word < 64; word = word + 1)
            step(1'b0, 6'd0, {512{1'bx}}, 1'b1, word[5:0]);
        check(mismatches == 0, "fill and read back");

        // One entry rewritten every cycle while it is read
        for (word = 0; word < 8; word = word + 1)
            step(1'b1, 6'd17, random_line(0), 1'b1, 6'd17);
        step(1'b0, 6'd0, {512{1'bx}}, 1'b1, 6'd17);
        check(mismatches == 0, "same entry written and read each cycle");

        // Streaming write and read of neighbouring entries
        for (word = 0; word < 64; word = word + 1)
            step(1'b1, word[5:0], random_line(0), 1'b1, word[5:0] - 6'd1);
        check(mismatches == 0, "streaming write behind read");

        // Random traffic, a quarter of the reads on the written entry
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            random_wr_en = ($random(seed) & 3) != 0;
            random_rd_en = ($random(seed) & 3) != 0;
            draw = $random(seed);
            random_wr_index = draw[5:0];
            draw = $random(seed);
            random_rd_index = (draw[9:8] == 2'd0) ? random_wr_index : draw[5:0];
            step(random_wr_en, random_wr_index, random_line(0), random_rd_en, random_rd_index);
        end
        step(1'b0, 6'd0, {512{1'bx}}, 1'b0, 6'd0);
        check(mismatches == 0, "random traffic");
        check(collisions > 500 && both > 1500 && bank1_reads > 1000, "traffic reached both banks and collisions");
        $display("reads %0d, writes %0d, write with read %0d, same entry %0d, bank 1 reads %0d", reads, writes, both, collisions, bank1_reads);
        finish_run;
    end

endmodule
