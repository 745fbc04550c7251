// ============================================================================
// reset_cases.vh : each domain reset alone, in mid-traffic
// ============================================================================

    // ------------------------------------------------------------------------
    // Domains and their reset nets
    // ------------------------------------------------------------------------
    // The register bus clock and reset are REG_CLOCK and REG_RESET of the
    // bench, the sys domain in this release.
    localparam CAMERA_A = 0,
               CAMERA_B = 1,
               SEARCH   = 2,
               CHECK    = 3,
               SYS      = 4,
               RECEIVE  = 5;

    localparam real MID_FRAME_US  = 30.0 + 8 * 40.0 + 20.0;   // camera A, line 8
    localparam real TAIL_US       = 30.0 + FRAME_LINES * 40.0 + 10.0;  // camera A done, B in its last line
    localparam real BLANKING_US   = 1500.0;
    localparam real HOLD_US       = 20.0;

    // ------------------------------------------------------------------------
    // Register access in the first register cycle after a reset ends
    // ------------------------------------------------------------------------
    // A command from the pins cannot be placed on one cycle, so a port B read
    // is forced onto the register bank's request inputs from the end of the
    // armed reset until the next register clock edge. Port B's command unit
    // is idle then and ignores the response. The bank must choose the
    // request at that edge, execute it at the next one and answer it.
    integer bank_armed;
    reg     bank_done;
    reg     bank_in_time;
    reg     [1:0]  bank_status;
    reg     [31:0] bank_data;

    initial begin
        bank_armed = -1;
        bank_done  = 1'b0;
    end

`ifndef NETLIST
    task bank_first_cycle;
        input [15:0] address;
        integer      cycles;
        begin
            bank_armed   = -1;
            bank_in_time = 1'b0;
            #1;
            force dut.request         = 2'b10;
            force dut.request_write   = 2'b00;
            force dut.request_address = {address, 16'd0};
            @(posedge `REG_CLOCK);
            #1;
            release dut.request;
            release dut.request_write;
            release dut.request_address;
            @(posedge `REG_CLOCK);
            bank_in_time = dut.registers.registers.access && dut.registers.registers.access_port;
            cycles = 0;
            while (!dut.registers.registers.response[1] && cycles < 8) begin
                @(posedge `REG_CLOCK);
                cycles = cycles + 1;
            end
            bank_status = dut.registers.registers.response_status;
            bank_data   = dut.registers.registers.response_data;
            bank_done   = 1'b1;
        end
    endtask

    always @(negedge dut.camera_a.camera_rst) if (bank_armed == CAMERA_A) bank_first_cycle(16'h0100);
    always @(negedge dut.camera_b.camera_rst) if (bank_armed == CAMERA_B) bank_first_cycle(16'h0200);
    always @(negedge dut.search_rst)          if (bank_armed == SEARCH)   bank_first_cycle(16'h0100);
    always @(negedge dut.check_rst)           if (bank_armed == CHECK)    bank_first_cycle(16'h0100);
    always @(negedge dut.registers.registers.rst)       if (bank_armed == SYS)      bank_first_cycle(16'h0000);
`endif

    task bank_result;
        input [8*24-1:0] name;
        input integer    sys;
        integer          waited;
        begin
            waited = 0;
            while (!bank_done && waited < 100) begin
                #(1.0e6);
                waited = waited + 1;
            end
            check(bank_done, {"reset end seen, ", name}, waited, 0);
            bank_armed = -1;
            bank_done  = 1'b0;
            $display("@@FIRST %0s: bank access from the first register cycle, status %0d, data %h",
                     name, bank_status, bank_data);
            check(bank_in_time && bank_status == 2'd0 && (!sys || bank_data == 32'h52464F31),
                  {"bank access in the first cycle, ", name}, {bank_in_time, 29'd0, bank_status}, 0);
        end
    endtask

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

`ifndef NETLIST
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
`endif

    // ------------------------------------------------------------------------
    // Data-domain resets by their CONTROL bits
    // ------------------------------------------------------------------------
    // The bit is set on port A at the given time and cleared on port A after
    // HOLD_US, and a register access is forced in the first register cycle
    // after the domain's reset ends.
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
                    check(state_a == 32'd1 && state_b == 32'd1,
                          "LINK_STATE 1 in a search reset (interface 4.1)", {state_a[15:0], state_b[15:0]},
                          32'h0001_0001);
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
        input [8*24-1:0]     name;
        reg   [3:0]          bits;
        begin
            bits = 4'b0001 << domain;
            wait_period(at_period, at_us);
            $display("@@RESET %0s period %0d at %0t", name, at_period, $realtime);
            expect_write(1'b0, 16'h0008, {28'd0, bits}, "soft reset asserted");
            probe_armed = (domain == CHECK);
            #(HOLD_US * 0.5e6);
            link_state_hold(domain);
            #(HOLD_US * 0.5e6);

            bank_armed = domain;
            expect_write(1'b0, 16'h0008, 32'd0, "soft reset released");
`ifndef NETLIST
            bank_result(name, 0);
`endif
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
`ifndef NETLIST
            if (by_lock)
                force dut.clocks.sys_pll.LOCK = 1'b0;
            else
`endif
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
            bank_armed = SYS;
            phy_a.expected_id = 16'd0;
            phy_b.expected_id = 16'd0;
`ifndef NETLIST
            if (by_lock)
                release dut.clocks.sys_pll.LOCK;
            else
`endif
                reset_n = 1'b1;

            // A command whose frame starts in the first receive cycle after
            // the port's reset ends is executed with its reply or dropped
            // whole
`ifndef NETLIST
            @(negedge dut.port_a.rx_rst);
            @(posedge eth_a_rxc);
`endif
            cut_a = phy_a.errors_total(0) - errors_a;
            cut_b = phy_b.errors_total(0) - errors_b;
            check(cut_a <= 1 && cut_b <= 1, "at most one datagram cut per port", {cut_a[15:0], cut_b[15:0]}, 0);
            phy_a.access(8'd2, 16'h0018, 32'h5A5A_0001, value, reply);
            read_register(1'b0, 16'h0018, readback, readback_status);
            $display("@@FIRST receive A: command from the first cycle after the reset, reply %h, SCRATCH %h",
                     reply, readback);
`ifndef NETLIST
            bank_result("sys", 1);
`endif
            check(readback_status == 0 && ((reply == 8'd0 && readback == 32'h5A5A_0001)
                                           || (reply == 8'hFF && readback == 32'd0)),
                  "command at the receive reset's end whole or dropped", readback, 32'h5A5A_0001);
            wait (!port_b_busy);
            check(port_b_status == 8'hFF, "command in the sys reset dropped", {24'd0, port_b_status}, 32'hFF);

            // Registers at their reset values, camera A's bit order and the
            // period set again
            expect_read(1'b1, 16'h012C, 32'd0, 32'hFFFFFFFF, "LINK_CONTROL A after the sys reset");
            expect_write(1'b0, 16'h012C, 32'd1, "LINK_CONTROL A, bit 0 first, after the sys reset");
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
