// ============================================================================
// latency_cases.vh : full-size frames closed early, for the release run
// ============================================================================

    // Fault set from +faults=NAME, none by default
    reg [8*16-1:0] fault_set;
    integer        last_line;

    initial begin
        if (!$value$plusargs("faults=%s", fault_set))
            fault_set = "";
        last_line = FRAME_LINES - 1;
        #(1.0e6);

        // CRC error on the last line of A, line timeout over the last line of B
        if (fault_set == "close") begin
            camera_a.crc_period        = 2;
            camera_a.crc_line          = last_line;
            camera_b.lines_stop_period = 2;
            camera_b.lines_stop_line   = last_line;
        end

        // A loses its clock 20 us after a clean last line, B drops a frame
        if (fault_set == "loss") begin
            camera_a.clock_stop_period = 2;
            camera_a.clock_stop_word   = FRAME_LINES * 1600 + 800;
            camera_a.clock_stop_us     = 200.0;
            camera_b.drop_period       = 2;
        end

        // A loses its clock inside its last line
        if (fault_set == "cut") begin
            camera_a.clock_stop_period = 2;
            camera_a.clock_stop_word   = last_line * 1600 + 700;
            camera_a.clock_stop_us     = 200.0;
        end
    end

    // Sync pulses on the pin, for the time of a MISSED datagram. Pulse n
    // starts period n, so it ends period n - 1.
    integer sync_pulses;

    initial sync_pulses = 0;

    always @(posedge cam_a_fsync) begin
        sync_pulses = sync_pulses + 1;
        $display("@@SYNC %0t period=%0d", $realtime, sync_pulses);
    end

    // Counters that each fault set must leave, in place of the clean ones
    task expect_fault_counters;
        begin
            if (fault_set == "close") begin
                expect_read(1'b0, 16'h010C, 32'd1, 32'hFFFFFFFF, "CRC_ERRORS A, last line");
                expect_read(1'b1, 16'h0218, 32'd1, 32'hFFFFFFFF, "LINE_TIMEOUTS B, last line");
            end else if (fault_set == "loss") begin
                expect_read(1'b0, 16'h0120, 32'd1, 32'hFFFFFFFF, "CLOCK_LOSSES A, tail");
                expect_read(1'b1, 16'h021C, 32'd1, 32'hFFFFFFFF, "MISSED_FRAMES B");
            end else if (fault_set == "cut") begin
                expect_read(1'b0, 16'h0120, 32'd1, 32'hFFFFFFFF, "CLOCK_LOSSES A, last line");
                expect_counters(16'h0200, "B", frames_ended_b);
            end else begin
                check(1'b0, "known fault set", 0, 0);
            end
        end
    endtask
