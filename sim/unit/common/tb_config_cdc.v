// ============================================================================
// tb_config_cdc.v : config_cdc follows the source, never a foreign value
// ============================================================================
`timescale 1ps / 1ps

module tb_config_cdc;

    `include "tb_check.vh"

    localparam WIDTH = 32;
    localparam [WIDTH-1:0] RESET_WORD = 32'h0000_0001;

    real src_period = 8000.0;
    real dst_period = 13333.0;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;

    initial begin
        if (!$value$plusargs("src_period=%f", src_period)) src_period = 8000.0;
        if (!$value$plusargs("dst_period=%f", dst_period)) dst_period = 13333.0;
        $display("source clock %0.3f MHz, destination clock %0.3f MHz", 1.0e6 / src_period, 1.0e6 / dst_period);
        #(src_period * 0.33);
        forever #(src_period / 2.0) src_clk = ~src_clk;
    end

    // A phase step stretches one low phase of the destination clock
    realtime dst_phase_step = 0;

    initial begin
        #(dst_period * 0.77);
        forever begin
            #(dst_period / 2.0) dst_clk = ~dst_clk;
            if (!dst_clk && dst_phase_step > 0) begin
                #(dst_phase_step);
                dst_phase_step = 0;
            end
        end
    end

    // The source word is a register of the source domain with its own reset
    // value, as the register bank holds it.
    reg              src_rst = 1'b1;
    reg              dst_rst = 1'b1;
    reg  [WIDTH-1:0] src_word = RESET_WORD;
    wire [WIDTH-1:0] dst_data;

    config_cdc #(.WIDTH(WIDTH), .RESET_VALUE(RESET_WORD)) dut (
        .src_clk  (src_clk),
        .src_rst  (src_rst),
        .src_data (src_word),
        .dst_clk  (dst_clk),
        .dst_rst  (dst_rst),
        .dst_data (dst_data)
    );

    // ------------------------------------------------------------------------
    // History of source values
    // ------------------------------------------------------------------------
    reg [WIDTH-1:0] history [0:8191];
    integer         history_count = 0;

    always @(src_word) begin
        history[history_count % 8192] = src_word;
        history_count = history_count + 1;
    end

    function automatic bit was_source_value(input [WIDTH-1:0] value);
        integer index;
        begin
            was_source_value = (value == RESET_WORD);
            for (index = 0; index < history_count && index < 8192; index = index + 1)
                if (history[index] == value)
                    was_source_value = 1'b1;
        end
    endfunction

    // Every destination value was a source value
    reg [WIDTH-1:0] dst_before = RESET_WORD;

    always @(posedge dst_clk) begin
        #1;
        if (dst_data !== dst_before)
            check(was_source_value(dst_data), $sformatf("destination %h was never a source value", dst_data));
        dst_before = dst_data;
    end

    // The captured word must have been still for two destination cycles,
    // because it is sampled without a synchronizer.
    realtime hold_changed = 0;
    reg [WIDTH-1:0] hold_before = RESET_WORD;

    always @(posedge src_clk) begin
        #1;
        if (dut.hold !== hold_before)
            hold_changed = $realtime;
        hold_before = dut.hold;
    end

    always @(posedge dst_clk)
        if (!dst_rst && dut.request_sync != dut.acknowledge)
            check($realtime - hold_changed >= 2.0 * dst_period - 2.0,
                  $sformatf("hold captured %0t ps after it changed", $realtime - hold_changed));

    // ------------------------------------------------------------------------
    // Frame-start copy
    // ------------------------------------------------------------------------
    // The checker copies the crossing's output on the check edge that takes a
    // frame start, and a frame start can fall on any edge. A copy on every
    // edge therefore changes at the first frame start that sees a new word.
    reg [WIDTH-1:0] frame_copy = RESET_WORD;
    realtime        frame_copy_changed = 0;
    realtime        hold_loaded = 0;

    always @(posedge dst_clk) begin
        if (dst_data !== frame_copy)
            frame_copy_changed = $realtime;
        frame_copy <= dst_data;
    end

    always @(posedge src_clk)
        if (dut.request == dut.acknowledge_sync)
            hold_loaded = $realtime;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    task automatic set_word(input [WIDTH-1:0] value);
        begin
            @(posedge src_clk);
            #1;
            src_word = value;
            #1;
        end
    endtask

    // the destination must equal the source within a bound after the last change
    task automatic follows(input string what);
        realtime start;
        begin
            #1;
            start = $realtime;
            while (dst_data !== src_word && $realtime - start < 8.0 * dst_period + 8.0 * src_period)
                @(posedge dst_clk);
            #2;
            check(dst_data === src_word,
                  $sformatf("%s: destination %h, source %h", what, dst_data, src_word));
        end
    endtask

    // ------------------------------------------------------------------------
    // Write to frame-start copy
    // ------------------------------------------------------------------------
    // The write is the source edge at which the register takes its new value.
    // The clocks come from one VCO in a fixed ratio, so every trial draws the
    // destination phase again and a random write edge, and the bound holds
    // for every trial. The trials in which the write just misses a round carry
    // the worst case, and enough of them must occur.
    localparam COPY_TRIALS = 2000;

    task automatic copy_latency(input integer bound_cycles);
        realtime        bound;
        realtime        written;
        realtime        latency;
        realtime        worst = 0;
        realtime        worst_missed = 0;
        integer         missed = 0;
        integer         trial;
        reg             missed_round;
        reg [WIDTH-1:0] value;
        begin
            bound = bound_cycles * dst_period;
            for (trial = 0; trial < COPY_TRIALS; trial = trial + 1) begin
                dst_phase_step = $urandom_range(0, $rtoi(dst_period) - 1);
                wait (dst_phase_step == 0);
                repeat (2 + $urandom % 16) @(posedge src_clk);

                value = src_word ^ (32'd1 << ($urandom % WIDTH));
                written = $realtime;
                #1;
                src_word = value;
                missed_round = hold_loaded == written;

                while (frame_copy !== value && $realtime - written < 2.0 * bound)
                    @(posedge dst_clk);
                #1;
                latency = frame_copy_changed - written;
                check(frame_copy === value && latency > 0 && latency <= bound,
                      $sformatf("trial %0d: copy %h, written %h, after %0t ps against %0t ps",
                                trial, frame_copy, value, latency, bound));

                if (latency > worst)
                    worst = latency;
                if (missed_round) begin
                    missed = missed + 1;
                    if (latency > worst_missed)
                        worst_missed = latency;
                end
            end

            check(missed >= COPY_TRIALS / 50,
                  $sformatf("a write just missed a round in %0d of %0d trials", missed, COPY_TRIALS));
            $display("  copy latency over %0d trials: worst %0t ps (%0.2f check cycles), bound %0t ps (%0d)",
                     COPY_TRIALS, worst, worst / dst_period, bound, bound_cycles);
            $display("  writes that just missed a round: %0d, worst %0t ps (%0.2f check cycles)",
                     missed, worst_missed, worst_missed / dst_period);
        end
    endtask

    integer round;
    integer transfers;
    integer copy_bound;

    initial begin
        repeat (4) @(posedge src_clk);
        repeat (4) @(posedge dst_clk);
        #1;
        src_rst = 1'b0;
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b0;

        if ($value$plusargs("copy_bound=%d", copy_bound)) begin
            test_begin("write_to_copy_latency");
            follows("reset value");
            copy_latency(copy_bound);
            test_end;
            report;
        end

        test_begin("reset_value_then_follow");
        repeat (12) @(posedge dst_clk);
        check(dst_data == RESET_WORD, $sformatf("destination %h after reset", dst_data));
        set_word(32'hA5A5_0F0F);
        follows("first change");
        test_end;

        test_begin("quasi_static_changes");
        for (round = 0; round < 40; round = round + 1) begin
            set_word($urandom);
            follows($sformatf("change %0d", round));
            repeat ($urandom % 5) @(posedge dst_clk);
        end
        test_end;

        // changes every source cycle: only source values may appear
        test_begin("fast_changes");
        for (round = 0; round < 2000; round = round + 1)
            set_word($urandom);
        follows("after a burst");
        test_end;

        // a destination reset alone after an even and an odd number of transfers
        for (transfers = 0; transfers < 2; transfers = transfers + 1) begin
            test_begin($sformatf("destination_reset_alone_%0d", transfers));
            set_word(32'h1111_0000 + transfers);
            follows("before the reset");
            if (dut.request != transfers[0]) begin
                set_word(32'h2222_0000 + transfers);
                follows("parity step");
            end
            // The crossing resends after every acknowledge, so the handshake level
            // at the reset is whatever it happens to be; both loops still run.
            @(posedge dst_clk);
            #1;
            dst_rst = 1'b1;
            repeat (3) @(posedge dst_clk);
            #1;
            dst_rst = 1'b0;
            #1;
            follows("after a destination reset");
            test_end;
        end

        // a source reset alone: the register returns to its reset value
        test_begin("source_reset_alone");
        set_word(32'h3333_3333);
        follows("before the reset");
        @(posedge src_clk);
        #1;
        src_rst  = 1'b1;
        src_word = RESET_WORD;
        repeat (4) @(posedge src_clk);
        #1;
        src_rst = 1'b0;
        follows("after a source reset");
        test_end;

        // a one-cycle source reset, then a new value in the first cycle after it
        test_begin("short_source_reset_then_write");
        for (round = 0; round < 8; round = round + 1) begin
            set_word(32'h4444_0000 + round);
            follows("before the reset");
            @(posedge src_clk);
            #1;
            src_rst  = 1'b1;
            src_word = RESET_WORD;
            @(posedge src_clk);
            #1;
            src_rst  = 1'b0;
            src_word = 32'h5555_0000 + round;
            repeat (2) @(posedge src_clk);
            follows($sformatf("value written in the first cycle after reset, round %0d", round));
        end
        test_end;

        // a one-cycle source reset that leaves the source at its reset value,
        // with either handshake level behind it
        for (transfers = 0; transfers < 2; transfers = transfers + 1) begin
            test_begin($sformatf("short_source_reset_%0d", transfers));
            for (round = 0; round < 6; round = round + 1) begin
                set_word(32'h6666_0000 + round);
                follows("before the reset");
                if (dut.request != transfers[0]) begin
                    set_word(32'h7777_0000 + round);
                    follows("parity step");
                end
                // The crossing resends after every acknowledge, so the handshake level
            // at the reset is whatever it happens to be; both loops still run.
                @(posedge src_clk);
                #1;
                src_rst  = 1'b1;
                src_word = RESET_WORD;
                @(posedge src_clk);
                #1;
                src_rst = 1'b0;
                repeat (2) @(posedge src_clk);
                follows($sformatf("reset value after a short source reset, round %0d", round));
            end
            test_end;
        end

        report;
    end

endmodule
