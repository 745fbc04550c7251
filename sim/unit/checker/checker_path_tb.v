// ============================================================================
// checker_path_tb.v : checker_path testbench against the reference
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module checker_path_tb;

    parameter FRAME_LINES  = 12;
    parameter MAX_COMMANDS = 1 << 22;
    parameter MAX_EXPECTED = 1 << 22;

    localparam [3:0] WRITE         = 4'd0;
    localparam [3:0] CONFIG        = 4'd1;
    localparam [3:0] CHECKER_RESET = 4'd2;
    localparam [3:0] SEARCH_RESET  = 4'd3;
    localparam [3:0] FINISH        = 4'd4;
    localparam [3:0] REFUSED_WRITE = 4'd5;
    localparam [3:0] FREE_WRITE    = 4'd6;

    // ------------------------------------------------------------------------
    // Clocks and plusargs
    // ------------------------------------------------------------------------
    integer search_half;
    integer check_half;
    integer ready_percent;
    integer seed;
    integer timeout_cycles;
    integer stall_period;
    integer stall_length;
    integer expect_ring_wait;
    integer hold_pass;
    integer hold_cycles;
    reg [1023:0] stimulus_file;
    reg [1023:0] expected_file;

    reg search_clk = 1'b0;
    reg clk        = 1'b0;

    initial begin
        if (!$value$plusargs("search_half=%d", search_half)) search_half = 5556;
        if (!$value$plusargs("check_half=%d", check_half))   check_half  = 6667;
        if (!$value$plusargs("ready=%d", ready_percent))     ready_percent = 90;
        if (!$value$plusargs("seed=%d", seed))               seed = 1;
        if (!$value$plusargs("timeout=%d", timeout_cycles))  timeout_cycles = 2000000;
        if (!$value$plusargs("stall_period=%d", stall_period)) stall_period = 0;
        if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
        if (!$value$plusargs("expect_ring_wait=%d", expect_ring_wait)) expect_ring_wait = 0;
        if (!$value$plusargs("hold_pass=%d", hold_pass))     hold_pass = 0;
        if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 0;
        if (!$value$plusargs("stimulus=%s", stimulus_file))  stimulus_file = "stimulus.hex";
        if (!$value$plusargs("expected=%s", expected_file))  expected_file = "expected.hex";
    end

    always #(search_half) search_clk = ~search_clk;
    always #(check_half)  clk        = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         search_rst = 1'b1;
    reg         rst        = 1'b1;
    reg         in_valid   = 1'b0;
    reg  [35:0] in_data    = 36'd0;
    reg  [3:0]  threshold  = 4'd1;
    reg  [3:0]  fill_min   = 4'd2;
    reg         out_ready  = 1'b0;
    wire        in_full;
    wire        overflow;
    wire        out_valid;
    wire [35:0] out_data;
    wire        dropped_entry;
    wire        dropped_row;

    checker_path #(.FRAME_LINES(FRAME_LINES)) dut (
        .search_clk    (search_clk),
        .search_rst    (search_rst),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_full       (in_full),
        .overflow      (overflow),
        .clk           (clk),
        .rst           (rst),
        .threshold     (threshold),
        .fill_min      (fill_min),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_ready     (out_ready),
        .dropped_entry (dropped_entry),
        .dropped_row   (dropped_row)
    );

    // ------------------------------------------------------------------------
    // Score
    // ------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;
    integer reported = 0;

    // invariants count only when they fail
    task require;
        input       condition;
        input [8*64-1:0] what;
        begin
            if (condition !== 1'b1) begin
                failed = failed + 1;
                if (reported < 20)
                    $display("FAIL %0s at %0t", what, $time);
                reported = reported + 1;
            end
        end
    endtask

    task check;
        input       condition;
        input [8*64-1:0] what;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 20)
                    $display("FAIL %0s at %0t", what, $time);
                reported = reported + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected stream
    // ------------------------------------------------------------------------
    reg [63:0] commands [0:MAX_COMMANDS-1];
    reg [39:0] expected [0:MAX_EXPECTED-1];
    integer    expected_count;
    integer    command_count;
    integer    out_index = 0;
    integer    file;
    integer    scan;
    reg [63:0] word;

    initial begin
        command_count = 0;
        file = $fopen(stimulus_file, "r");
        if (file == 0) begin
            $display("FAIL cannot open stimulus");
            $display("0 passed, 1 failed");
            $finish;
        end
        scan = $fscanf(file, "%h\n", word);
        while (scan == 1) begin
            commands[command_count] = word;
            command_count = command_count + 1;
            scan = $fscanf(file, "%h\n", word);
        end
        $fclose(file);

        expected_count = 0;
        file = $fopen(expected_file, "r");
        if (file == 0) begin
            $display("FAIL cannot open expected");
            $display("0 passed, 1 failed");
            $finish;
        end
        scan = $fscanf(file, "%h\n", word);
        while (scan == 1) begin
            expected[expected_count] = word[39:0];
            expected_count = expected_count + 1;
            scan = $fscanf(file, "%h\n", word);
        end
        $fclose(file);
        $display("loaded %0d commands, %0d expected entries", command_count, expected_count);
    end

    // ------------------------------------------------------------------------
    // Output side: random ready, compare every entry
    // ------------------------------------------------------------------------
    integer random_state;
    integer check_cycles = 0;
    integer frame_ends_out = 0;
    integer tail_worst = 0;
    integer tail_cycles;
    reg     jump_pending = 1'b0;
    reg     rst_held = 1'b0;
    reg     rst_held_twice = 1'b0;
    reg     reset_jump = 1'b0;
    reg [35:0] compare_mask;

    // frame-end timing, by frame number
    reg [63:0] last_pair_time [0:4095];
    reg [63:0] pair_time = 64'd0;

    initial random_state = seed;

    // Holding the output as a chosen pass starts stops that pass near its
    // first columns while the input runs on to the ring limit.
    integer hold_left = 0;

    always @(posedge clk) begin
        if (hold_cycles != 0 && dut.consistency.sq_state == 3'd2
            && dut.consistency.pass == hold_pass)
            hold_left <= hold_cycles;
        else if (hold_left != 0)
            hold_left <= hold_left - 1;
    end

    always @(posedge clk) begin
        check_cycles <= check_cycles + 1;
        // random ready, with long holds when a stall period is given
        out_ready    <= ($unsigned($random(random_state)) % 100) < ready_percent
                     && !(stall_period != 0 && check_cycles % stall_period < stall_length)
                     && hold_left == 0;
    end

    always @(posedge clk) begin
        rst_held       <= rst;
        rst_held_twice <= rst_held;
        if (rst) begin
            if (jump_pending)
                reset_jump <= 1'b1;
            jump_pending = 1'b0;
            // synchronous reset, registered once more in the unit: outputs
            // are defined from its third edge on
            if (rst_held_twice)
                require(out_valid === 1'b0, "out_valid low in reset");
        end else begin
            if (reset_jump) begin
                // skip to the segment after the reset
                while (out_index < expected_count && expected[out_index][36] !== 1'b1)
                    out_index = out_index + 1;
                if (out_index < expected_count)
                    out_index = out_index + 1;
                reset_jump <= 1'b0;
                check(out_valid === 1'b0, "out_valid low after reset");
            end else if (out_valid && out_ready) begin
                while (out_index < expected_count && expected[out_index][36] === 1'b1)
                    out_index = out_index + 1;
                if (out_index >= expected_count) begin
                    check(1'b0, "output beyond the expected stream");
                    $display("  got %09h", out_data);
                end else begin
                    // bit 37 leaves a row record's store fault bit free
                    compare_mask = expected[out_index][37] ? ~(36'd1 << 11) : {36{1'b1}};
                    if ((out_data & compare_mask) !== (expected[out_index][35:0] & compare_mask) && reported < 20)
                        $display("  entry %0d: got %09h expected %09h", out_index, out_data,
                                 expected[out_index][35:0]);
                    check((out_data & compare_mask) === (expected[out_index][35:0] & compare_mask), "output entry");
                    out_index = out_index + 1;
                end
                if (out_data[35:34] == 2'd3 && !out_data[8] && !out_data[4]) begin
                    tail_cycles = ($time - last_pair_time[out_data[27:16]]) / (2 * check_half);
                    if (tail_cycles > tail_worst)
                        tail_worst = tail_cycles;
                    frame_ends_out = frame_ends_out + 1;
                end
            end
        end
    end

    integer drops_seen = 0;
    integer ring_waits = 0;
    integer most_ahead = 0;
    always @(posedge clk) begin
        if (dropped_entry === 1'b1)
            drops_seen = drops_seen + 1;
    end

    // ------------------------------------------------------------------------
    // Search side: run the command list
    // ------------------------------------------------------------------------
    integer command;
    integer gap;
    integer refused = 0;
    integer free_waits = 0;
    integer expected_drops = 0;
    integer wait_cycles;
    reg     finished = 1'b0;

    task write_entry;
        input [35:0] value;
        begin
            // driven on the falling edge, sampled on the next rising edge
            if (in_full)
                refused = refused + 1;
            in_valid <= 1'b1;
            in_data  <= value;
            @(negedge search_clk);
            in_valid <= 1'b0;
        end
    endtask

    task wait_writable;
        begin
            while (in_full)
                @(negedge search_clk);
        end
    endtask

    initial begin : stimulus
        #1;
        repeat (8) @(negedge search_clk);
        search_rst <= 1'b0;
        @(negedge clk);
        rst <= 1'b0;
        @(negedge search_clk);
        wait_writable;

        for (command = 0; command < command_count; command = command + 1) begin
            word = commands[command];
            gap  = word[59:44];
            case (word[63:60])
                WRITE: begin
                    repeat (gap) @(negedge search_clk);
                    write_entry(word[35:0]);
                    if (word[35:34] == 2'd0)
                        pair_time = $time;
                    if (word[35:34] == 2'd3 && !word[8])
                        last_pair_time[word[27:16]] = pair_time;
                end

                CONFIG: begin
                    wait_cycles = 0;
                    while (out_index < word[35:8] && wait_cycles < timeout_cycles) begin
                        @(negedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    check(out_index >= word[35:8], "output caught up before settings change");
                    repeat (4) @(negedge clk);
                    threshold <= word[3:0];
                    fill_min  <= word[7:4];
                    @(negedge search_clk);
                end

                CHECKER_RESET: begin
                    @(negedge clk);
                    jump_pending = 1'b1;
                    rst <= 1'b1;
                    repeat (gap) @(negedge clk);
                    rst <= 1'b0;
                    @(negedge search_clk);
                    while (!in_full)
                        @(negedge search_clk);
                end

                SEARCH_RESET: begin
                    // drained as seen from the write side, so nothing is in flight
                    while (dut.fifo_write_level != 11'd0 || !dut.fifo_empty
                           || dut.consistency.skid_count != 2'd0)
                        @(negedge clk);
                    repeat (4) @(negedge clk);
                    @(negedge search_clk);
                    search_rst <= 1'b1;
                    repeat (gap) @(negedge search_clk);
                    search_rst <= 1'b0;
                    @(negedge search_clk);
                    // first cycle after the reset: the write is refused
                    check(in_full === 1'b1, "write refused after search reset");
                    write_entry(36'h0_0000_0055);
                    refused = refused - 1;
                    wait_writable;
                end

                // a frame start inside the window after a checker reset
                REFUSED_WRITE: begin
                    check(in_full === 1'b1, "port refuses while the checker reset is seen");
                    write_entry(word[35:0]);
                end

                // a frame start in the first cycle the port takes writes
                FREE_WRITE: begin
                    if (word[40])
                        check(in_full === 1'b1, "port still refusing before the free write");
                    if (in_full)
                        free_waits = free_waits + 1;
                    wait_writable;
                    check(in_full === 1'b0, "free write offered while the port takes writes");
                    write_entry(word[35:0]);
                end

                FINISH: begin
                    expected_drops = word[31:0];
                end

                default: begin
                    check(1'b0, "known stimulus command");
                end
            endcase
        end

        // drain
        wait_cycles = 0;
        while (out_index < expected_count && wait_cycles < timeout_cycles) begin
            @(negedge clk);
            while (out_index < expected_count && expected[out_index][36] === 1'b1)
                out_index = out_index + 1;
            wait_cycles = wait_cycles + 1;
        end
        repeat (200) @(negedge clk);
        finished = 1'b1;

        check(out_index == expected_count, "every expected entry received");
        if (out_index != expected_count)
            $display("  received up to %0d of %0d", out_index, expected_count);
        check(out_valid === 1'b0, "nothing left at the output");
        check(overflow === 1'b0, "no overflow");
        check(drops_seen == expected_drops - refused, "dropped entries");
        $display("dropped %0d (reference %0d, refused by the FIFO %0d)", drops_seen,
                 expected_drops, refused);
        $display("frame ends %0d, worst last-pair to frame-end %0d checker cycles",
                 frame_ends_out, tail_worst);
        $display("input held for ring space %0d cycles, at most %0d rows ahead",
                 ring_waits, most_ahead);
        $display("frame starts held for the first free cycle %0d", free_waits);
        if (ready_percent == 100)
            check(ring_waits == 0, "input never held for ring space with the output free");
        if (expect_ring_wait != 0)
            check(ring_waits > 0, "input reached the ring limit");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------
    always @(posedge search_clk) begin
        if (!search_rst && in_valid && in_full && !dut.fifo_write_reset)
            require(1'b0, "search write into a full FIFO");
    end

    always @(posedge clk) begin
        if (!rst && out_valid)
            require(^out_data !== 1'bx, "output known");
        if (!rst && dut.consistency.in_state == 2'd2 && !dut.consistency.row_open
            && dut.consistency.skid_has && dut.consistency.head_kind == 2'd1
            && !dut.consistency.ring_room)
            ring_waits = ring_waits + 1;
        if (!rst && dut.consistency.rows_ahead > most_ahead)
            most_ahead = dut.consistency.rows_ahead;
    end

    initial begin
        #(64'd1000000000000);
        $display("FAIL global timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
