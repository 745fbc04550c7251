// ============================================================================
// tb_frame_sync.v : frame-sync period, pulse width and count
// ============================================================================
`timescale 1ns / 1ps

module tb_frame_sync;

    `include "tb_check.vh"

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg         rst = 1'b1;
    reg  [31:0] sync_period = 32'd1666667;
    wire        fsync;
    wire [15:0] sync_count;

    frame_sync dut (
        .clk         (clk),
        .rst         (rst),
        .sync_period (sync_period),
        .fsync       (fsync),
        .sync_count  (sync_count)
    );

    // ------------------------------------------------------------------------
    // Pulse monitor, in sys cycles
    // ------------------------------------------------------------------------
    integer cycle = 0;
    integer last_rise = -1;
    integer last_width = 0;
    integer high_run = 0;
    integer rises = 0;
    integer period_seen = 0;
    reg     fsync_before = 1'b0;
    reg [15:0] count_before = 16'd0;
    integer release_cycle = 0;

    // samples between the edge and the drivers, which change 1 ns after it
    always @(posedge clk) begin
        #0.5;
        cycle = cycle + 1;
        if (rst) begin
            check(!fsync, "fsync high in reset");
            check(sync_count == 0, "count not zero in reset");
            rises = 0;
            last_rise = -1;
            release_cycle = cycle;
        end else begin
            if (fsync && !fsync_before) begin
                if (last_rise >= 0)
                    period_seen = cycle - last_rise;
                else
                    period_seen = cycle - release_cycle;
                last_rise = cycle;
                rises = rises + 1;
                check(sync_count == count_before + 1'b1,
                      $sformatf("count %0d at a rising edge, was %0d", sync_count, count_before));
            end else begin
                check(sync_count == count_before, "count stepped without a rising edge");
            end
            if (fsync)
                high_run = high_run + 1;
            else if (fsync_before)
                last_width = high_run;
            if (!fsync)
                high_run = 0;
        end
        fsync_before = fsync;
        count_before = sync_count;
    end

    task automatic wait_rises(input integer count);
        integer target;
        begin
            target = rises + count;
            while (rises < target)
                @(posedge clk);
            #2;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #1 sync_period = 32'd5000;
        rst = 1'b0;

        // first pulse one period after release
        test_begin("first_pulse_after_reset");
        wait_rises(1);
        check(period_seen == 5000, $sformatf("first pulse %0d cycles after release", period_seen));
        check(sync_count == 1, "count is one after the first pulse");
        test_end;

        test_begin("period_and_width");
        repeat (5) begin
            wait_rises(1);
            check(period_seen == 5000, $sformatf("period %0d cycles", period_seen));
            repeat (1300) @(posedge clk);
            #2;
            check(last_width == 500, $sformatf("pulse %0d cycles wide", last_width));
        end
        check(sync_count == 6, $sformatf("count %0d after six pulses", sync_count));
        test_end;

        // a write to SYNC_PERIOD takes effect from the next pulse
        test_begin("period_write_applies_next");
        wait_rises(1);
        repeat (2000) @(posedge clk);
        #1 sync_period = 32'd3000;
        wait_rises(1);
        check(period_seen == 5000, $sformatf("period in progress ran %0d cycles, kept 5000", period_seen));
        wait_rises(1);
        check(period_seen == 3000, $sformatf("next period %0d cycles", period_seen));
        repeat (1000) @(posedge clk);
        #1 sync_period = 32'd7000;
        wait_rises(1);
        check(period_seen == 3000, $sformatf("period in progress ran %0d cycles, kept 3000", period_seen));
        wait_rises(1);
        check(period_seen == 7000, $sformatf("next period %0d cycles", period_seen));
        test_end;

        // reset mid-period: pins low, count back to zero, period restarts
        test_begin("reset_mid_period");
        repeat (300) @(posedge clk);
        #1 rst = 1'b1;
        repeat (10) @(posedge clk);
        #1 rst = 1'b0;
        check(sync_count == 0 && !fsync, "count and pin after reset");
        wait_rises(1);
        check(period_seen == 7000, $sformatf("first pulse %0d cycles after release", period_seen));
        test_end;

        // the reset value, 4,166,667 cycles, from a reset
        test_begin("reset_value_period");
        #1 rst = 1'b1;
        sync_period = 32'd1666667;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        wait_rises(1);
        check(period_seen == 1666667, $sformatf("first pulse %0d cycles after release", period_seen));
        repeat (1300) @(posedge clk);
        #2;
        check(last_width == 500, $sformatf("pulse %0d cycles wide", last_width));
        test_end;

        report;
    end

endmodule
