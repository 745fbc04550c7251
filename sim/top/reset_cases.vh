// ============================================================================
// reset_cases.vh : each domain reset alone, in mid-traffic
// ============================================================================

    // ------------------------------------------------------------------------
    // Domains and their reset nets
    // ------------------------------------------------------------------------
    // The sys domain holds the register bus, frame sync and counters in this
    // release, so a command into those registers meets the sys reset. The
    // SYS_REGISTERS name marks where a separate register domain would split.
    localparam CAMERA_A = 0,
               CAMERA_B = 1,
               SEARCH   = 2,
               CHECK    = 3,
               SYS      = 4,
               RECEIVE  = 5;

    localparam real SYS_CYCLE_NS  = 8.0;
    localparam real MID_FRAME_US  = 30.0 + 8 * 40.0 + 20.0;   // camera A, line 8
    localparam real TAIL_US       = 30.0 + FRAME_LINES * 40.0 + 10.0;  // camera A done, B in its last line
    localparam real BLANKING_US   = 1500.0;
    localparam real HOLD_US       = 20.0;

    real released [0:5];
    real served_b;

    always @(negedge dut.camera_a.camera_rst) released[CAMERA_A] = $realtime;
    always @(negedge dut.camera_b.camera_rst) released[CAMERA_B] = $realtime;
    always @(negedge dut.search_rst)          released[SEARCH]   = $realtime;
    always @(negedge dut.check_rst)           released[CHECK]    = $realtime;
    always @(negedge dut.sys_rst)             released[SYS]      = $realtime;
    always @(negedge dut.port_a.rx_rst)       released[RECEIVE]  = $realtime;

    // Edge at which the register bank executes a port B access
    always @(posedge dut.clk_sys)
        if (dut.registers.access && dut.registers.access_port)
            served_b = $realtime;

    // ------------------------------------------------------------------------
    // First-cycle write into the search-to-checker FIFO
    // ------------------------------------------------------------------------
    // After a check reset the top-level traffic rarely offers a pair in the
    // first cycle in which the FIFO takes writes again, so one is forced
    // there when the search offers none. The checker drops every entry up to
    // its next frame start, so the probe changes no datagram, and the FIFO
    // watch checks that it is taken and read back unchanged.
    reg     probe_armed;
    integer probes;

    initial begin
        probe_armed = 1'b0;
        probes      = 0;
    end

    always @(negedge dut.camera_a.consistency.search_fifo.wr_reset) begin
        if (probe_armed) begin
            probe_armed = 1'b0;
            if (!dut.camera_a.consistency.search_fifo.wr_en) begin
                force dut.camera_a.consistency.search_fifo.wr_en   = 1'b1;
                force dut.camera_a.consistency.search_fifo.wr_data = 36'h0_0000_1234;
                @(posedge dut.clk_search);
                #1;
                release dut.camera_a.consistency.search_fifo.wr_en;
                release dut.camera_a.consistency.search_fifo.wr_data;
            end
            probes = probes + 1;
            $display("@@FIRST check: pair offered in the first write cycle at %0t", $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Data-domain resets by their CONTROL bits
    // ------------------------------------------------------------------------
    // The bit is set on port A at the given time and cleared on port A after
    // HOLD_US. Port B reads LINK_STATE of camera A so that it reaches the
    // register bank about when the domain leaves reset (lag_ns after the
    // clearing write is sent). The offset actually reached is logged.
    task link_state_hold;
        input integer domain;
        reg   [31:0]  state_a;
        reg   [31:0]  state_b;
        reg   [7:0]   status_a;
        reg   [7:0]   status_b;
        begin
            read_register(1'b0, 16'h0100, state_a, status_a);
            read_register(1'b1, 16'h0200, state_b, status_b);
            check(status_a == 0 && status_b == 0, "LINK_STATE read in a domain reset", {status_a, status_b}, 0);
            case (domain)
                CAMERA_A: check(state_a[1:0] == 2'd3 && state_b[1:0] != 2'd3,
                                "link state 3 on camera A alone", {state_a[15:0], state_b[15:0]}, 32'h0003_0000);
                CAMERA_B: check(state_b[1:0] == 2'd3 && state_a[1:0] != 2'd3,
                                "link state 3 on camera B alone", {state_a[15:0], state_b[15:0]}, 32'h0000_0003);
                SEARCH: begin
                    check(state_a[1:0] == 2'd1 && state_b[1:0] == 2'd1,
                          "link state 1 in a search reset (spec 12.2)", {state_a[15:0], state_b[15:0]},
                          32'h0001_0001);
                    check(state_a == 32'd0 && state_b == 32'd0,
                          "LINK_STATE 0 in a search reset (interface 4.1)", {state_a[15:0], state_b[15:0]}, 0);
                end
                CHECK: check(state_a[4] && state_b[4], "RECOVERING set by a check reset",
                             {state_a[15:0], state_b[15:0]}, 32'h0010_0010);
                default: ;
            endcase
        end
    endtask

    task domain_reset;
        input integer        at_period;
        input real           at_us;
        input integer        domain;
        input real           lag_ns;
        input [8*16-1:0]     name;
        reg   [3:0]          bits;
        reg   [31:0]         state;
        reg   [7:0]          state_status;
        real                 offset;
        begin
            bits = 4'b0001 << domain;
            wait_period(at_period, at_us);
            $display("@@RESET %0s period %0d at %0t", name, at_period, $realtime);
            expect_write(1'b0, 16'h0008, {28'd0, bits}, "soft reset asserted");
            probe_armed = (domain == CHECK);
            #(HOLD_US * 0.5e6);
            link_state_hold(domain);
            #(HOLD_US * 0.5e6);

            served_b   = 0.0;
            port_b_lag = lag_ns * 1000.0;
            port_b_job(8'd1, 16'h0100, 32'd0);
            expect_write(1'b0, 16'h0008, 32'd0, "soft reset released");
            wait (!port_b_busy);
            port_b_lag   = 0.0;
            state        = port_b_result;
            state_status = port_b_status;
            offset = (served_b - released[domain]) / (SYS_CYCLE_NS * 1000.0);
            $display("@@FIRST %0s: port B access served %0.1f sys cycles after the reset ended, LINK_STATE A %h",
                     name, offset, state);
            check(state_status == 8'd0, "access as the reset ends", {24'd0, state_status}, 0);
            expect_read(1'b1, 16'h0008, 32'd0, 32'hFFFFFFFF, "CONTROL clear after the soft reset");
            expect_read(1'b0, 16'h0000, 32'h52464F31, 32'hFFFFFFFF, "other port after the soft reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sys reset, which restarts every domain
    // ------------------------------------------------------------------------
    real    sys_reset_time;
    integer sys_reset_period;
    integer errors_a, errors_b;

    // The pin, or a loss of lock in the sys PLL model, which also resets the
    // core PLL and stops the search and check clocks until it locks again
    task sys_reset_case;
        input integer at_period;
        input real    at_us;
        input         by_lock;
        reg   [31:0]  value;
        reg   [7:0]   reply;
        reg   [31:0]  readback;
        reg   [7:0]   readback_status;
        begin
            wait_period(at_period, at_us);
            sys_reset_time   = $realtime;
            sys_reset_period = period;
            errors_a         = phy_a.errors_total(0);
            errors_b         = phy_b.errors_total(0);
            $display("@@SYSRESET %0t period=%0d lock=%0d", $realtime, period, by_lock);

            // A command that arrives in the reset is dropped without reply
            port_b_job(8'd2, 16'h0018, 32'hDEAD_0001);
            if (by_lock)
                force dut.clocks.sys_pll.LOCK = 1'b0;
            else
                reset_n = 1'b0;
            #(2.0e6);
            check(!cam_a_fsync && !cam_b_fsync, "frame sync low in the sys reset", {cam_a_fsync, cam_b_fsync}, 0);
            check(!eth_a_reset_n && !eth_b_reset_n, "PHY resets asserted in the sys reset",
                  {eth_a_reset_n, eth_b_reset_n}, 0);
            check(!sdram_cke && sdram_cs_n && sdram_dqm == 4'hF, "SDRAM idle in the sys reset",
                  {sdram_cke, sdram_cs_n, sdram_dqm}, 32'h1F);
            check(!eth_a_tx_ctl && !eth_b_tx_ctl, "transmit stopped in the sys reset",
                  {eth_a_tx_ctl, eth_b_tx_ctl}, 0);
            epoch = epoch + 1;
            phy_a.expected_id = 16'd0;
            phy_b.expected_id = 16'd0;
            if (by_lock)
                release dut.clocks.sys_pll.LOCK;
            else
                reset_n = 1'b1;

            // A command whose frame starts in the first receive cycle after
            // the port's reset ends is executed with its reply or dropped
            // whole
            @(negedge dut.port_a.rx_rst);
            @(posedge eth_a_rxc);
            cut_a = phy_a.errors_total(0) - errors_a;
            cut_b = phy_b.errors_total(0) - errors_b;
            check(cut_a <= 1 && cut_b <= 1, "at most one datagram cut per port", {cut_a[15:0], cut_b[15:0]}, 0);
            phy_a.access(8'd2, 16'h0018, 32'h5A5A_0001, value, reply);
            read_register(1'b0, 16'h0018, readback, readback_status);
            $display("@@FIRST receive A: command from the first cycle after the reset, reply %h, SCRATCH %h",
                     reply, readback);
            check(readback_status == 0 && ((reply == 8'd0 && readback == 32'h5A5A_0001)
                                           || (reply == 8'hFF && readback == 32'd0)),
                  "command at the receive reset's end whole or dropped", readback, 32'h5A5A_0001);
            wait (!port_b_busy);
            check(port_b_status == 8'hFF, "command in the sys reset dropped", {24'd0, port_b_status}, 32'hFF);

            // Registers at their reset values, the period set again
            expect_write(1'b0, 16'h000C, SYNC_PERIOD, "write SYNC_PERIOD after the sys reset");
            expect_read(1'b1, 16'h0010, 32'd1, 32'hFFFFFFFF, "THRESHOLD after the sys reset");
            expect_read(1'b1, 16'h0014, 32'd2, 32'hFFFFFFFF, "FILL_MIN after the sys reset");
            expect_read(1'b0, 16'h010C, 32'd0, 32'hFFFFFFFF, "CRC_ERRORS A after the sys reset");
            expect_read(1'b1, 16'h0220, 32'd0, 32'hFFFFFFFF, "CLOCK_LOSSES B after the sys reset");
            read_register(1'b0, 16'h0100, value, reply);
            check(reply == 0 && (value == 32'h3 || value == 32'h13 || value == 32'h1011),
                  "LINK_STATE A after the sys reset", value, 32'h1011);
        end
    endtask
