// ============================================================================
// line_break_cases.vh : broken lines, frames back to back, clock loss
// ============================================================================

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    // The sync period is the least that the specification allows at this
    // frame height, so the blanking is the shortest a head may leave.
    localparam      BREAK_SYNC_PERIOD = FRAME_LINES * 2000 + 66667;
    localparam real BREAK_PERIOD_US   = BREAK_SYNC_PERIOD * 0.02;
    localparam real EARLY_US          = 20.5;
    localparam      BREAK_PERIODS     = 11;

    localparam [3:0] WORD_IDLE    = 4'h0;
    localparam [3:0] WORD_TRAILER = 4'h3;
    localparam [3:0] WORD_INVALID = 4'hB;

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------
    // A frame sent late in its window and the next one early put the next
    // line 0 header 40 us + gap after the last header of the late frame.
    task back_to_back;
        input integer late_period;
        input real    gap_us;
        begin
            camera_b.period_delay_us[late_period]     = BREAK_PERIOD_US + EARLY_US - FRAME_LINES * 40.0 - gap_us;
            camera_b.period_delay_us[late_period + 1] = EARLY_US;
        end
    endtask

    task break_line;
        input integer   camera;
        input integer   at_period;
        input integer   line;
        input integer   pixel;
        input [3:0]     code;
        begin
            if (camera == 0) begin
                camera_a.period_break_line[at_period]  = line;
                camera_a.period_break_pixel[at_period] = pixel;
                camera_a.period_break_code[at_period]  = code;
            end else begin
                camera_b.period_break_line[at_period]  = line;
                camera_b.period_break_pixel[at_period] = pixel;
                camera_b.period_break_code[at_period]  = code;
            end
        end
    endtask

    initial begin
        #(1.0e6);
        if (scenario == "line_break") begin
            // camera A: an IDLE word at pixel 22 of its last line, and an
            // invalid code at pixel 100 of line 13
            break_line(0, 3, FRAME_LINES - 1, 22, WORD_IDLE);
            break_line(0, 5, FRAME_LINES - 3, 100, WORD_INVALID);

            // camera A: no frame in periods 8 and 10. The clock stops 40 us
            // into period 8 for 60 us, and 60 us before period 10 for 100 us.
            camera_a.period_drop[8]       = 1'b1;
            camera_a.period_drop[10]      = 1'b1;
            camera_a.timed_stop_period    = 8;
            camera_a.timed_stop_offset_us = 40.0;
            camera_a.timed_stop_us        = 60.0;

            // camera B: frames back to back with no gap and with 40 us, then
            // a TRAILER in place of pixel 0 of line 4
            back_to_back(3, 0.0);
            back_to_back(6, 40.0);
            break_line(1, 9, 4, 0, WORD_TRAILER);
        end
    end

    // Sync pulses on the pin, for the time of a MISSED datagram
    integer break_pulses;

    initial break_pulses = 0;

    always @(posedge cam_a_fsync) begin
        break_pulses = break_pulses + 1;
        if (scenario == "line_break")
            $display("@@SYNC %0t period=%0d", $realtime, break_pulses);
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------
    task line_break_run;
        begin
            #(10.0e6);
            expect_write(1'b0, 16'h012C, 32'd1, "LINK_CONTROL A, bit 0 first");
            expect_write(1'b0, 16'h000C, BREAK_SYNC_PERIOD, "write SYNC_PERIOD, the least at this height");
            expect_read(1'b1, 16'h000C, BREAK_SYNC_PERIOD, 32'hFFFFFFFF, "SYNC_PERIOD on port B");
            store_status("power-up");

            // The second stop of camera A once the first has run
            wait (camera_a.timed_stop_period < 0);
            #(1.0e6);
            camera_a.timed_stop_period    = 9;
            camera_a.timed_stop_offset_us = BREAK_PERIOD_US - 60.0;
            camera_a.timed_stop_us        = 100.0;

            wait_period(BREAK_PERIODS, 1500.0);
            check(camera_a.timed_stop_period < 0, "both clock stops of camera A made", camera_a.timed_stop_period, -1);
            dump_counters;
            store_status("end");

            // Counters of the faults
            expect_read(1'b0, 16'h0114, 32'd2, 32'hFFFFFFFF, "SEQUENCE_ERRORS A, two broken lines");
            expect_read(1'b1, 16'h0214, 32'd1, 32'hFFFFFFFF, "SEQUENCE_ERRORS B, one broken line");
            expect_read(1'b0, 16'h011C, 32'd2, 32'hFFFFFFFF, "MISSED_FRAMES A");
            expect_read(1'b1, 16'h021C, 32'd0, 32'hFFFFFFFF, "MISSED_FRAMES B");
            expect_read(1'b0, 16'h0120, 32'd2, 32'hFFFFFFFF, "CLOCK_LOSSES A");
            expect_read(1'b1, 16'h0220, 32'd0, 32'hFFFFFFFF, "CLOCK_LOSSES B");
            expect_read(1'b0, 16'h010C, 32'd0, 32'hFFFFFFFF, "CRC_ERRORS A");
            expect_read(1'b1, 16'h020C, 32'd0, 32'hFFFFFFFF, "CRC_ERRORS B");
            expect_read(1'b0, 16'h0110, 32'd0, 32'hFFFFFFFF, "TAG_ERRORS A");
            expect_read(1'b1, 16'h0210, 32'd0, 32'hFFFFFFFF, "TAG_ERRORS B");
            expect_read(1'b0, 16'h0118, 32'd0, 32'hFFFFFFFF, "LINE_TIMEOUTS A");
            expect_read(1'b1, 16'h0218, 32'd0, 32'hFFFFFFFF, "LINE_TIMEOUTS B");
            read_register(1'b0, 16'h0104, result, status);
            read_register(1'b1, 16'h0108, result_b, status_b);
            check(status == 8'd0 && status_b == 8'd0 && result + result_b == BREAK_PERIODS - 2,
                  "every frame of camera A closed", result + result_b, BREAK_PERIODS - 2);
            read_register(1'b1, 16'h0204, result, status);
            read_register(1'b0, 16'h0208, result_b, status_b);
            check(status == 8'd0 && status_b == 8'd0 && result + result_b == BREAK_PERIODS,
                  "every frame of camera B closed", result + result_b, BREAK_PERIODS);
            fifo_report;
            finish_run;
        end
    endtask
