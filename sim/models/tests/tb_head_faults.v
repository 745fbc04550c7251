// ============================================================================
// tb_head_faults.v : camera model line breaks, frame delays, timed stops
// ============================================================================
`timescale 1ps/1fs

module tb_head_faults;

    localparam      LINES     = 4;
    localparam real PERIOD_US = 400.0;
    localparam real EARLY_US  = 20.5;

    reg        fsync;
    wire       clock_pin;
    wire [3:0] data_pin;
    tri1       scl, sda;

    camera_head_model #(
        .FRAME_LINES    (LINES),
        .PPM            (50.0),
        .FRAME_DELAY_US (30.0)
    ) camera (
        .fsync  (fsync),
        .clk_p  (clock_pin),
        .data_p (data_pin),
        .scl    (scl),
        .sda    (sda)
    );

    // ------------------------------------------------------------------------
    // Faults, left out with +bad
    // ------------------------------------------------------------------------
    // Period 1: IDLE in place of pixel 5 of line 2. Period 2: TRAILER in
    // place of pixel 0 of line 1. Periods 3 and 4 back to back. No frame in
    // periods 5 and 7, the clock stopped 40 us into period 5 and from 60 us
    // before period 7, over its pulse.
    initial begin
        #1;
        if (!$test$plusargs("bad")) begin
            camera.period_break_line[1]  = 2;
            camera.period_break_pixel[1] = 5;
            camera.period_break_code[1]  = 4'h0;
            camera.period_break_line[2]  = 1;
            camera.period_break_pixel[2] = 0;
            camera.period_break_code[2]  = 4'h3;
            camera.period_delay_us[3]    = PERIOD_US + EARLY_US - LINES * 40.0;
            camera.period_delay_us[4]    = EARLY_US;
            camera.period_drop[5]        = 1'b1;
            camera.period_drop[7]        = 1'b1;
            camera.timed_stop_period     = 5;
            camera.timed_stop_offset_us  = 40.0;
            camera.timed_stop_us         = 60.0;
            wait (camera.timed_stop_period < 0);
            #(1.0e6);
            camera.timed_stop_period     = 6;
            camera.timed_stop_offset_us  = PERIOD_US - 60.0;
            camera.timed_stop_us         = 100.0;
        end
    end

    // Frame sync, 10 us pulses
    integer pulses;
    real    pulse_at [0:15];

    initial begin
        fsync  = 1'b0;
        pulses = 0;
        for (pulses = 0; pulses < 9; pulses = pulses + 1) begin
            #(PERIOD_US * 1.0e6 - 10.0e6);
            fsync = 1'b1;
            pulse_at[pulses + 1] = $realtime;
            #(10.0e6);
            fsync = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Words as sent
    // ------------------------------------------------------------------------
    integer    failures;
    integer    since_header;
    integer    header_line;
    reg [3:0]  header_tag;
    reg [3:0]  code;
    real       header_at [0:15][0:LINES-1];
    integer    tags_seen [0:15];
    integer    index;

    initial begin
        failures     = 0;
        since_header = -1;
        header_line  = -1;
        header_tag   = 4'd0;
        for (index = 0; index < 16; index = index + 1)
            tags_seen[index] = 0;
    end

    task require;
        input         condition;
        input [8*64-1:0] name;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at %0t", name, $realtime);
            end
        end
    endtask

    always @(camera.words_sent) begin
        code = camera.word[19:16];
        if (code == 4'h1) begin
            since_header = 0;
            header_line  = camera.word[9:0];
            header_tag   = camera.word[15:12];
            header_at[header_tag][header_line] = $realtime;
            if (header_line == 0)
                tags_seen[header_tag] = tags_seen[header_tag] + 1;
        end else if (since_header >= 0) begin
            since_header = since_header + 1;
        end

        // IDLE at pixel 5 of line 2, frame 1, and the line goes on
        if (header_tag == 4'd1 && header_line == 2) begin
            if (since_header == 5 || since_header == 7)
                require(code == 4'h2, "pixels beside the IDLE of frame 1 line 2");
            if (since_header == 6)
                require(code == 4'h0, "IDLE at pixel 5 of frame 1 line 2");
            if (since_header == 1281)
                require(code == 4'h3, "TRAILER of frame 1 line 2 in its place");
        end

        // TRAILER at pixel 0 of line 1, frame 2, and nothing after it
        if (header_tag == 4'd2 && header_line == 1) begin
            if (since_header == 1)
                require(code == 4'h3, "TRAILER at pixel 0 of frame 2 line 1");
            if (since_header > 1 && since_header < 1600)
                require(code == 4'h0, "IDLE after the early TRAILER of frame 2 line 1");
        end
    end

    // Clock pin edges inside the stops
    integer edges_in_stop;

    initial edges_in_stop = 0;

    always @(posedge clock_pin)
        if ((pulses >= 5 && $realtime > pulse_at[5] + 41.0e6 && $realtime < pulse_at[5] + 99.0e6)
                || (pulses >= 6 && $realtime > pulse_at[6] + (PERIOD_US - 59.0) * 1.0e6
                    && $realtime < pulse_at[6] + (PERIOD_US + 39.0) * 1.0e6))
            edges_in_stop = edges_in_stop + 1;

    initial begin
        wait (pulses == 9);
        #(PERIOD_US * 0.5e6);
        require(tags_seen[1] == 1 && tags_seen[2] == 1 && tags_seen[3] == 1 && tags_seen[4] == 1,
               "frames 1 to 4 sent");
        require(header_at[4][0] - header_at[3][LINES - 1] > 39.9e6
               && header_at[4][0] - header_at[3][LINES - 1] < 40.1e6,
               "frame 4 line 0 header 40 us after the last header of frame 3");
        require(header_at[3][0] - pulse_at[3] > (PERIOD_US + EARLY_US - LINES * 40.0 - 0.1) * 1.0e6,
               "frame 3 sent late");
        require(tags_seen[5] == 0 && tags_seen[7] == 0, "no frame in periods 5 and 7");
        require(edges_in_stop == 0 && camera.timed_stop_period < 0, "clock stopped in both stops");
        require(tags_seen[6] == 1 && tags_seen[8] == 1, "pulse of period 7 taken in the stop, frame 8 tag 8");
        if (failures == 0)
            $display("PASS camera model faults");
        else
            $display("FAIL camera model faults, %0d failures", failures);
        $finish;
    end

endmodule
