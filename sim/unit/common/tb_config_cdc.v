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

    initial begin
        #(dst_period * 0.77);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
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

    integer round;
    integer transfers;

    initial begin
        repeat (4) @(posedge src_clk);
        repeat (4) @(posedge dst_clk);
        #1;
        src_rst = 1'b0;
        @(posedge dst_clk);
        #1;
        dst_rst = 1'b0;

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
