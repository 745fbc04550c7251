// ============================================================================
// tb_gray_sync.v : gray_sync count crossing, never torn
// ============================================================================
`timescale 1ps / 1ps

module tb_gray_sync;

    `include "tb_check.vh"

    localparam WIDTH = 16;

    real src_period = 8000.0;
    real dst_period = 11111.0;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;

    initial begin
        if (!$value$plusargs("src_period=%f", src_period)) src_period = 8000.0;
        if (!$value$plusargs("dst_period=%f", dst_period)) dst_period = 11111.0;
        $display("source clock %0.3f MHz, destination clock %0.3f MHz", 1.0e6 / src_period, 1.0e6 / dst_period);
        #(src_period * 0.43);
        forever #(src_period / 2.0) src_clk = ~src_clk;
    end

    initial begin
        #(dst_period * 0.17);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
    end

    reg              src_rst = 1'b1;
    reg              dst_rst = 1'b1;
    reg  [WIDTH-1:0] count = {WIDTH{1'b0}};
    wire [WIDTH-1:0] dst_count;

    gray_sync #(.WIDTH(WIDTH)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_count (count),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_count (dst_count)
    );

    // ------------------------------------------------------------------------
    // Source count, stepping by one when enabled
    // ------------------------------------------------------------------------
    integer step_percent = 100;
    reg     seen_value [0:65535];   // values the source count has held
    integer index;

    initial begin
        for (index = 0; index < 65536; index = index + 1)
            seen_value[index] = 1'b0;
        seen_value[0] = 1'b1;
    end

    always @(posedge src_clk) begin
        if (src_rst)
            count <= {WIDTH{1'b0}};
        else if (($urandom % 100) < step_percent)
            count <= count + 1'b1;
    end

    always @(count)
        seen_value[count] = 1'b1;

    // The word that crosses may change in one bit only per source cycle, and
    // only by a Gray step of the count.
    reg [WIDTH-1:0] crossing_before = {WIDTH{1'b0}};
    reg [WIDTH-1:0] crossing_change;
    reg             watch_crossing = 1'b0;

    always @(posedge src_clk) begin
        #1;
        crossing_change = dut.gray ^ crossing_before;
        if (watch_crossing && !src_rst)
            check($countones(crossing_change) <= 1,
                  $sformatf("crossing word changed in %0d bits", $countones(crossing_change)));
        crossing_before = dut.gray;
    end

    // ------------------------------------------------------------------------
    // Destination: every value is one the source had, never going back
    // ------------------------------------------------------------------------
    reg [WIDTH-1:0] dst_before = {WIDTH{1'b0}};
    reg             watch_order = 1'b0;

    always @(posedge dst_clk) begin
        #1;
        if (!dst_rst) begin
            check(seen_value[dst_count], $sformatf("destination %0d never held by the source", dst_count));
            if (watch_order)
                check(dst_count - dst_before < 16'h8000, $sformatf("destination went back from %0d to %0d", dst_before, dst_count));
        end
        dst_before = dst_count;
    end

    task automatic follows(input string what);
        integer cycles;
        begin
            cycles = 0;
            while (dst_count != count && cycles < 20) begin
                @(posedge dst_clk);
                #2;
                cycles = cycles + 1;
            end
            check(dst_count == count, $sformatf("%s: destination %0d, source %0d", what, dst_count, count));
            check(cycles <= 5, $sformatf("%s: took %0d destination cycles", what, cycles));
        end
    endtask

    integer round;

    initial begin
        repeat (4) @(posedge src_clk);
        repeat (4) @(posedge dst_clk);
        #1;
        src_rst = 1'b0;
        dst_rst = 1'b0;

        test_begin("count_every_cycle");
        watch_crossing = 1'b1;
        watch_order    = 1'b1;
        step_percent   = 100;
        repeat (3000) @(posedge src_clk);
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        follows("every cycle");
        test_end;

        test_begin("count_random_steps");
        for (round = 0; round < 10; round = round + 1) begin
            step_percent = 5 + ($urandom % 96);
            repeat (500) @(posedge src_clk);
        end
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        follows("random steps");
        test_end;

        // jump near the top with the checks off, then step across the wrap
        test_begin("count_wraps");
        watch_crossing = 1'b0;
        watch_order    = 1'b0;
        @(posedge src_clk);
        force count = 16'hFFE0;
        repeat (2) @(posedge src_clk);
        release count;
        follows("near the top");
        repeat (2) @(posedge src_clk);
        watch_crossing = 1'b1;
        watch_order    = 1'b1;
        step_percent   = 100;
        repeat (40) @(posedge src_clk);
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        check(count < 16'h0040, "source count wrapped");
        follows("after the wrap");
        test_end;

        // a destination reset alone: zero in reset, then the count again
        test_begin("destination_reset_alone");
        step_percent = 100;
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b1;
        repeat (3) @(posedge dst_clk);
        #2;
        check(dst_count == 0, "destination count zero in reset");
        dst_rst = 1'b0;
        watch_order = 1'b0;
        repeat (4) @(posedge dst_clk);
        watch_order = 1'b1;
        repeat (200) @(posedge src_clk);
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        follows("after a destination reset");
        test_end;

        // a source reset restarts the count at zero
        test_begin("source_reset_alone");
        step_percent = 100;
        watch_crossing = 1'b0;
        watch_order    = 1'b0;
        @(posedge src_clk);
        #1;
        src_rst = 1'b1;
        repeat (3) @(posedge src_clk);
        #1;
        src_rst = 1'b0;
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        follows("after a source reset");
        check(dst_count == 0, "count restarted at zero");
        repeat (2) @(posedge src_clk);
        watch_crossing = 1'b1;
        watch_order    = 1'b1;
        step_percent   = 100;
        repeat (500) @(posedge src_clk);
        step_percent = 0;
        repeat (2) @(posedge src_clk);
        follows("counting again");
        test_end;

        report;
    end

endmodule
