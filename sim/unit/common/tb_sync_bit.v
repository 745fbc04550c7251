// ============================================================================
// tb_sync_bit.v : sync_bit and reset_sync stage counts and resets
// ============================================================================
`timescale 1ps / 1ps

module tb_sync_bit;

    `include "tb_check.vh"

    reg clk = 1'b0;
    always #5000 clk = ~clk;

    // sync_bit, two and three stages, both reset values
    reg  rst = 1'b1;
    reg  d   = 1'b0;
    wire q2_low, q3_low, q2_high, q3_high;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) two_low    (.clk(clk), .rst(rst), .d(d), .q(q2_low));
    sync_bit #(.STAGES(3), .RESET_VALUE(1'b0)) three_low  (.clk(clk), .rst(rst), .d(d), .q(q3_low));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) two_high   (.clk(clk), .rst(rst), .d(d), .q(q2_high));
    sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) three_high (.clk(clk), .rst(rst), .d(d), .q(q3_high));

    // reset_sync
    reg  arst = 1'b0;
    reg  reset_clk = 1'b0;
    reg  reset_clk_run = 1'b1;
    wire synced;

    always #4000 if (reset_clk_run) reset_clk = ~reset_clk;

    reset_sync reset_unit (.clk(reset_clk), .arst(arst), .rst(synced));

    integer edges;
    integer cycle;

    // Edges after release until rst falls
    task automatic release_count(output integer count);
        begin
            count = 0;
            while (synced && count < 10) begin
                @(posedge reset_clk);
                #1;
                count = count + 1;
            end
        end
    endtask

    initial begin
        // reset values
        test_begin("sync_bit_reset_values");
        d = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        check(q2_low == 1'b0 && q3_low == 1'b0, "RESET_VALUE 0 held in reset");
        check(q2_high == 1'b1 && q3_high == 1'b1, "RESET_VALUE 1 held in reset");
        d = 1'b0;
        @(posedge clk);
        #1;
        rst = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        check(!q2_low && !q3_low && !q2_high && !q3_high, "all follow d = 0 after reset");
        test_end;

        // latency of a rising and a falling level, d driven from this clock
        test_begin("sync_bit_latency");
        @(posedge clk);
        #1;
        d = 1'b1;
        for (cycle = 1; cycle <= 4; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            check(q2_low == (cycle >= 2), $sformatf("two stages, edge %0d after the change: q %b", cycle, q2_low));
            check(q3_low == (cycle >= 3), $sformatf("three stages, edge %0d after the change: q %b", cycle, q3_low));
        end
        d = 1'b0;
        for (cycle = 1; cycle <= 4; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            check(q2_high == (cycle < 2), $sformatf("two stages falling, edge %0d: q %b", cycle, q2_high));
            check(q3_high == (cycle < 3), $sformatf("three stages falling, edge %0d: q %b", cycle, q3_high));
        end
        test_end;

        // an asynchronous level change is seen after STAGES or STAGES + 1 edges
        test_begin("sync_bit_async_input");
        for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
            #(3000 + 517 * cycle);
            d = ~d;
            edges = 0;
            while (q3_low != d && edges < 8) begin
                @(posedge clk);
                #1;
                edges = edges + 1;
            end
            check(edges == 3 || edges == 4, $sformatf("three stages took %0d edges", edges));
            repeat (2) @(posedge clk);
        end
        test_end;

        // reset_sync: asynchronous assertion, release after three edges
        test_begin("reset_sync_assert_and_release");
        arst = 1'b1;
        #1;
        check(synced, "rst asserted with no clock edge");
        repeat (3) @(posedge reset_clk);
        #1500;
        arst = 1'b0;
        #1;
        check(synced, "rst still high right after release");
        release_count(edges);
        check(edges == 3, $sformatf("rst fell %0d edges after release, expected 3", edges));

        // assertion mid-cycle, between edges
        @(posedge reset_clk);
        #1700;
        arst = 1'b1;
        #10;
        check(synced, "rst asserted mid-cycle");
        #200;
        arst = 1'b0;
        release_count(edges);
        check(edges == 3, $sformatf("short pulse: rst fell after %0d edges", edges));

        // clock stopped: assertion still reaches the output
        reset_clk_run = 1'b0;
        #20000;
        arst = 1'b1;
        #10;
        check(synced, "rst asserted while the clock is stopped");
        arst = 1'b0;
        #20000;
        check(synced, "rst held while the clock is stopped");
        reset_clk_run = 1'b1;
        release_count(edges);
        check(edges == 3, $sformatf("after the clock restarts rst fell after %0d edges", edges));
        test_end;

        report;
    end

endmodule
