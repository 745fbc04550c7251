// ============================================================================
// store_cases.vh : frame-store integrity cases, STORE_FAULT and its registers
// ============================================================================

    // ------------------------------------------------------------------------
    // Stored line corrupted between its write and its read
    // ------------------------------------------------------------------------
    // Line LINE of the frame of the period before PERIOD is in row LINE of
    // bank {camera, frame[0]}. The bit is flipped shortly after the pulse
    // that starts PERIOD, before that period's frame reads the line.
    task flip_stored;
        input integer camera;
        input integer at_period;
        input integer line;
        input integer word;
        input integer bit_index;
        begin
            wait_period(at_period, 10.0);
            sdram.flip_bit(2 * camera + ((at_period - 1) & 1), line, word, bit_index);
            $display("@@FLIP camera=%0s period=%0d line=%0d word=%0d bit=%0d", camera ? "b" : "a", at_period,
                     line, word, bit_index);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reg-domain reset alone, by a loss of lock in the lower-right PLL
    // ------------------------------------------------------------------------
    // The sys domain runs on, so the frame store keeps its contents and the
    // interface-test result. The registers return to their reset values, and
    // camera A's bit order and the sync period are set again.
    task reg_reset_case;
        input integer at_period;
        input real    at_us;
        begin
            wait_period(at_period, at_us);
            $display("@@REGRESET %0t period=%0d", $realtime, period);
`ifndef NETLIST
            force dut.clocks.core_pll.LOCK = 1'b0;
            #(2.0e6);
            check(dut.reg_rst && !dut.clocks.sys_rst, "reg domain alone in reset", {dut.reg_rst, dut.clocks.sys_rst},
                  32'h2);
            epoch = epoch + 1;
            release dut.clocks.core_pll.LOCK;
            @(negedge dut.reg_rst);
`endif
            #(2.0e6);
            store_status("after the reg reset");
            expect_write(1'b0, 16'h012C, 32'd1, "LINK_CONTROL A, bit 0 first, after the reg reset");
            expect_write(1'b0, 16'h000C, SYNC_PERIOD, "write SYNC_PERIOD after the reg reset");
            expect_read(1'b1, 16'h0004, 32'h00020100, 32'hFFFFFFFF, "VERSION after the reg reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    // Periods compared before the end or the reset, as in the comparison
    localparam      CHECK_PERIODS = 8;
    localparam      TEST_PERIODS  = 5;
    localparam      STORE_EPOCH   = 3;
    localparam real LATE_LINE_US  = 30.0 + 12 * 40.0 + 20.0;   // camera A, line 12

    task store_setup;
        begin
            #(10.0e6);
            expect_write(1'b0, 16'h012C, 32'd1, "LINK_CONTROL A, bit 0 first");
            expect_write(1'b0, 16'h000C, SYNC_PERIOD, "write SYNC_PERIOD");
            expect_read(1'b1, 16'h0004, 32'h00020100, 32'hFFFFFFFF, "VERSION on port B");
            wait_period(1, 100.0);
            store_status("power-up");
        end
    endtask

    // Healthy pins. A bit of camera A's line 3 is flipped before frame 4
    // reads it, and one of camera B's line 1 before frame 6 reads it, which
    // a search reset then cuts at camera A's line 12.
    task store_check_run;
        begin
            store_setup;
            flip_stored(0, 4, 3, 100, 5);
            flip_stored(1, 6, 1, 200, 11);
            domain_reset(6, LATE_LINE_US, SEARCH, "search, after a bad line");
            store_status("after the search reset");
            wait_period(CHECK_PERIODS, 1500.0);
            store_status("end");
            expect_write(1'b0, 16'h0130, 32'd0, "clear STORE_ERRORS A");
            expect_read(1'b1, 16'h0130, 32'd0, 32'hFFFFFFFF, "STORE_ERRORS A cleared");
            expect_read(1'b0, 16'h0230, store_errors_b, 32'hFFFFFFFF, "STORE_ERRORS B kept");
            finish_run;
        end
    endtask

    // DQ 7 stuck at 1 from power-up, so the interface test fails. A reg reset
    // alone in the last compared frame, then STORE_EPOCH periods after it.
    task store_test_run;
        begin
            store_setup;
            wait_period(TEST_PERIODS - 1, 1500.0);
            store_status("before the reg reset");
            reg_reset_case(TEST_PERIODS, MID_FRAME_US);
            wait_period(TEST_PERIODS + STORE_EPOCH, 1500.0);
            store_status("end");
            $display("@@EPOCH periods=%0d", STORE_EPOCH);
            finish_run;
        end
    endtask

    initial begin
        #1;
        if (scenario == "store_test")
            sdram.inject("dq_stuck1", 7, 7, 0.0);
    end
