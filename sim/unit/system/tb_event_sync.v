// ============================================================================
// tb_event_sync.v : event counts into the 50 MHz reg clock
// ============================================================================
`timescale 1ns / 1ps

module tb_event_sync;

    `include "tb_check.vh"

    // Clocks: reg 50 MHz, RGMII 125 MHz, camera word 40 MHz with drift
    reg reg_clk  = 1'b0;
    reg fast_clk = 1'b0;
    reg word_clk = 1'b0;

    always #10     reg_clk  = ~reg_clk;
    always #4      fast_clk = ~fast_clk;
    always #12.507 word_clk = ~word_clk;

    reg fast_event = 1'b0;
    reg word_event = 1'b0;

    wire [3:0] fast_step;
    wire [3:0] word_step;
    wire       fast_pulse;

    event_sync fast_crossing (
        .src_clk   (fast_clk),
        .src_event (fast_event),
        .dst_clk   (reg_clk),
        .dst_step  (fast_step)
    );

    event_sync word_crossing (
        .src_clk   (word_clk),
        .src_event (word_event),
        .dst_clk   (reg_clk),
        .dst_step  (word_step)
    );

    // The toggle synchronizer that the count replaces, fed the same events
    pulse_sync fast_toggle (
        .src_clk   (fast_clk),
        .src_rst   (1'b0),
        .src_pulse (fast_event),
        .dst_clk   (reg_clk),
        .dst_rst   (1'b0),
        .dst_pulse (fast_pulse)
    );

    // ------------------------------------------------------------------------
    // Totals on both sides
    // ------------------------------------------------------------------------
    integer fast_sent = 0;
    integer word_sent = 0;
    integer fast_seen = 0;
    integer word_seen = 0;
    integer toggle_seen = 0;
    integer step_max = 0;
    integer lag_worst = 0;

    always @(posedge fast_clk) if (fast_event) fast_sent = fast_sent + 1;
    always @(posedge word_clk) if (word_event) word_sent = word_sent + 1;

    always @(posedge reg_clk) begin
        #1;
        fast_seen   = fast_seen + fast_step;
        word_seen   = word_seen + word_step;
        toggle_seen = toggle_seen + fast_pulse;
        if (fast_step > step_max) step_max = fast_step;
        if (word_step > step_max) step_max = word_step;
        if (fast_sent - fast_seen > lag_worst) lag_worst = fast_sent - fast_seen;
        check(fast_seen <= fast_sent && word_seen <= word_sent, "more events counted than sent");
    end

    task automatic settle;
        repeat (8) @(posedge reg_clk);
        #2;
    endtask

    task automatic fast_burst(input integer cycles, input integer spacing);
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(posedge fast_clk);
                #1 fast_event = (cycle % spacing) == 0;
            end
            @(posedge fast_clk);
            #1 fast_event = 1'b0;
        end
    endtask

    task automatic word_burst(input integer cycles, input integer spacing);
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(posedge word_clk);
                #1 word_event = (cycle % spacing) == 0;
            end
            @(posedge word_clk);
            #1 word_event = 1'b0;
        end
    endtask

    integer round;
    integer toggle_lost;

    initial begin
        // power-up values settle without any reset
        settle;

        test_begin("single_events");
        fast_burst(200, 37);
        word_burst(200, 23);
        settle;
        check(fast_seen == fast_sent, $sformatf("125 MHz source: %0d counted of %0d", fast_seen, fast_sent));
        check(word_seen == word_sent, $sformatf("40 MHz source: %0d counted of %0d", word_seen, word_sent));
        test_end;

        test_begin("event_every_source_cycle");
        fast_burst(5000, 1);
        settle;
        check(fast_seen == fast_sent, $sformatf("125 MHz, every cycle: %0d counted of %0d", fast_seen, fast_sent));
        check(step_max < 16, $sformatf("largest step %0d fits four bits", step_max));
        test_end;

        test_begin("event_every_second_word");
        word_burst(5000, 2);
        settle;
        check(word_seen == word_sent, $sformatf("40 MHz, every second word: %0d counted of %0d", word_seen, word_sent));
        test_end;

        test_begin("random_bursts");
        for (round = 0; round < 4000; round = round + 1) begin
            @(posedge fast_clk);
            #1 fast_event = ($random & 3) != 0;
            if (round % 3 == 0) begin
                word_event = ($random & 1);
            end
        end
        @(posedge fast_clk);
        #1 fast_event = 1'b0;
        word_event = 1'b0;
        settle;
        check(fast_seen == fast_sent && word_seen == word_sent,
              $sformatf("random: %0d of %0d and %0d of %0d", fast_seen, fast_sent, word_seen, word_sent));
        check(lag_worst <= 8, $sformatf("counted total at most %0d events behind", lag_worst));
        test_end;

        // The same totals expose the toggle synchronizer, which merges events
        // closer than the reg period, so these checks can fail.
        test_begin("toggle_synchronizer_loses_events");
        toggle_lost = fast_sent - toggle_seen;
        check(toggle_lost > 0, $sformatf("toggle synchronizer counted %0d of %0d", toggle_seen, fast_sent));
        test_end;

        report;
    end

endmodule
