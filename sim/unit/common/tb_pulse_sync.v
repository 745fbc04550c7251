// ============================================================================
// tb_pulse_sync.v : pulse_sync counts across unrelated clocks
// ============================================================================
`timescale 1ps / 1ps

module tb_pulse_sync;

    `include "tb_check.vh"

    real src_period = 25000.0;
    real dst_period = 8000.0;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;

    initial begin
        if (!$value$plusargs("src_period=%f", src_period)) src_period = 25000.0;
        if (!$value$plusargs("dst_period=%f", dst_period)) dst_period = 8000.0;
        $display("source clock %0.3f MHz, destination clock %0.3f MHz", 1.0e6 / src_period, 1.0e6 / dst_period);
        #(src_period * 0.29);
        forever #(src_period / 2.0) src_clk = ~src_clk;
    end

    initial begin
        #(dst_period * 0.61);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
    end

    reg  src_rst = 1'b1;
    reg  dst_rst = 1'b1;
    reg  src_pulse = 1'b0;
    wire dst_pulse;

    pulse_sync dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (dst_pulse)
    );

    // Counts
    integer sent = 0;
    integer received = 0;
    integer dst_high_run = 0;
    realtime last_sent_time = 0;
    realtime worst_latency = 0;

    // parity: the source toggle level implied by the pulses since its reset
    reg parity = 1'b0;

    always @(posedge src_clk)
        if (src_rst) begin
            parity = 1'b0;
        end else if (src_pulse) begin
            sent = sent + 1;
            parity = ~parity;
            last_sent_time = $realtime;
        end

    always @(posedge dst_clk) begin
        if (dst_pulse) begin
            received = received + 1;
            dst_high_run = dst_high_run + 1;
            if ($realtime - last_sent_time > worst_latency)
                worst_latency = $realtime - last_sent_time;
            check(dst_high_run == 1, "destination pulse longer than one cycle");
        end else begin
            dst_high_run = 0;
        end
    end

    // Pulses spaced by a given time, one source cycle wide
    task automatic send_pulses(input integer count, input real min_spacing, input real max_spacing);
        integer index;
        real spacing;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(posedge src_clk);
                #1;
                src_pulse = 1'b1;
                @(posedge src_clk);
                #1;
                src_pulse = 1'b0;
                spacing = min_spacing + (max_spacing - min_spacing) * ($urandom % 1000) / 1000.0;
                #(spacing);
            end
        end
    endtask

    task automatic settle;
        begin
            repeat (10) @(posedge dst_clk);
            repeat (4) @(posedge src_clk);
        end
    endtask

    // Start a test from equal counts and a chosen toggle level
    task automatic resync(input bit level);
        begin
            settle;
            if (parity != level)
                send_pulses(1, 0.0, 0.0);
            settle;
            received = sent;
        end
    endtask

    integer received_before;

    initial begin
        repeat (5) @(posedge src_clk);
        repeat (5) @(posedge dst_clk);
        #1;
        src_rst = 1'b0;
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b0;
        settle;

        // pulses spaced by three to six destination cycles all arrive
        test_begin("spaced_pulses_all_arrive");
        check(received == 0, "no pulse out of reset");
        send_pulses(300, 3.0 * dst_period, 6.0 * dst_period);
        settle;
        check(sent == 300 && received == sent, $sformatf("sent %0d, received %0d", sent, received));
        check(worst_latency <= 5.0 * dst_period + src_period,
              $sformatf("latency %0.1f ns", worst_latency / 1000.0));
        test_end;

        // pulses as close as the source allows when the source is slower
        test_begin("dense_pulses");
        received_before = received;
        send_pulses(100, (src_period > 3.0 * dst_period) ? 0.0 : 3.0 * dst_period,
                    (src_period > 3.0 * dst_period) ? 0.0 : 4.0 * dst_period);
        settle;
        check(received == sent, $sformatf("sent %0d, received %0d", sent, received));
        test_end;

        // destination reset alone, toggle high behind it
        test_begin("destination_reset_alone");
        resync(1'b1);
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b1;
        repeat (5) @(posedge dst_clk);
        #1;
        dst_rst = 1'b0;
        settle;
        check(received == sent, $sformatf("%0d spurious pulses after a destination reset", received - sent));
        received = sent;
        send_pulses(50, 3.0 * dst_period, 5.0 * dst_period);
        settle;
        check(received == sent, $sformatf("after the reset: sent %0d, received %0d", sent, received));
        test_end;

        // source reset alone, toggle high behind it
        test_begin("source_reset_alone");
        resync(1'b1);
        @(posedge src_clk);
        #1;
        src_rst = 1'b1;
        repeat (3) @(posedge src_clk);
        #1;
        src_rst = 1'b0;
        settle;
        check(received == sent, $sformatf("%0d spurious pulses after a source reset", received - sent));
        received = sent;
        send_pulses(50, 3.0 * dst_period, 5.0 * dst_period);
        settle;
        check(received == sent, $sformatf("after the reset: sent %0d, received %0d", sent, received));
        test_end;

        // a pulse in the first source cycle after a source reset, toggle low behind it
        test_begin("pulse_first_cycle_after_source_reset");
        resync(1'b0);
        @(posedge src_clk);
        #1;
        src_rst = 1'b1;
        repeat (2) @(posedge src_clk);
        #1;
        src_rst   = 1'b0;
        src_pulse = 1'b1;
        @(posedge src_clk);
        #1;
        src_pulse = 1'b0;
        settle;
        check(received == sent, $sformatf("sent %0d, received %0d", sent, received));
        test_end;

        // a pulse in the first destination cycle after a destination reset
        test_begin("pulse_first_cycle_after_destination_reset");
        resync(1'b0);
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b1;
        repeat (2) @(posedge dst_clk);
        #1;
        dst_rst = 1'b0;
        @(posedge dst_clk);
        send_pulses(1, 0.0, 0.0);
        settle;
        check(received == sent, $sformatf("sent %0d, received %0d", sent, received));
        received = sent;
        send_pulses(20, 3.0 * dst_period, 5.0 * dst_period);
        settle;
        check(received == sent, $sformatf("after the resets: sent %0d, received %0d", sent, received));
        test_end;

        report;
    end

endmodule
