// ============================================================================
// tb_register_domain.v : reg-domain pins at power-up and oscillator loss
// ============================================================================
`timescale 1ns / 1ps

module tb_register_domain;

    `include "tb_check.vh"

    // ------------------------------------------------------------------------
    // Board oscillator, which the bench can stop, and the clock tree
    // ------------------------------------------------------------------------
    reg clk_25m = 1'b0;
    reg oscillator_on = 1'b1;
    reg reset_n = 1'b0;

    always #20 if (oscillator_on) clk_25m = ~clk_25m;

    wire clk_sys, clk_sdram, clk_rgmii_tx, clk_search, clk_check, clk_reg;
    wire sys_pll_lock, core_pll_lock;
    wire sys_rst, reg_rst, search_rst, check_rst;

    clock_reset clocks (
        .clk_25m           (clk_25m),
        .reset_n           (reset_n),
        .search_soft_reset (1'b0),
        .check_soft_reset  (1'b0),
        .clk_sys           (clk_sys),
        .clk_sdram         (clk_sdram),
        .clk_rgmii_tx      (clk_rgmii_tx),
        .clk_search        (clk_search),
        .clk_check         (clk_check),
        .clk_reg           (clk_reg),
        .sys_pll_lock      (sys_pll_lock),
        .core_pll_lock     (core_pll_lock),
        .sys_rst           (sys_rst),
        .reg_rst           (reg_rst),
        .search_rst        (search_rst),
        .check_rst         (check_rst)
    );

    integer reg_edges = 0;

    always @(posedge clk_reg)
        reg_edges = reg_edges + 1;

    // ------------------------------------------------------------------------
    // Register domain, and a clock monitor wired as in the camera path
    // ------------------------------------------------------------------------
    reg  [1:0]  request = 2'b00;
    reg  [1:0]  request_write = 2'b00;
    reg  [31:0] request_address = 32'd0;
    reg  [63:0] request_data = 64'd0;
    wire [1:0]  response;
    wire [31:0] response_data;
    wire [1:0]  response_status;
    wire [1:0]  fsync;
    wire [1:0]  scl_release, sda_release;
    wire [1:0]  mdc, mdio_out, mdio_release;
    wire [1:0]  phy_reset_n;

    // Interface test result as the sys domain holds it
    reg         store_test_done   = 1'b0;
    reg  [51:0] store_test_result = 52'd0;

    // The top level's stage between the clock block and the register domain
    wire reg_rst_staged;

    reset_pipe #(.STAGES(1)) registers_reset (.clk(clk_reg), .rst_in(reg_rst), .rst(reg_rst_staged));

    // Default parameters, so that the synthesized netlist can stand in
    register_domain dut (
        .clk_reg           (clk_reg),
        .reg_rst           (reg_rst),
        .reg_rst_staged    (reg_rst_staged),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .soft_reset        (),
        .threshold         (),
        .fill_min          (),
        .link_control      (),
        .mac_address       (),
        .ip_address        (),
        .dest_mac_address  (),
        .dest_ip_address   (),
        .udp_ports         (),
        .pll_locks         ({2'b11, core_pll_lock, sys_pll_lock}),
        .link_state        (26'd0),
        .camera_steps      (64'd0),
        .network_steps     (24'd0),
        .store_steps       (8'd0),
        .store_test_done   (store_test_done),
        .store_test_result (store_test_result),
        .fsync             (fsync),
        .sync_count        (),
        .scl_release       (scl_release),
        .sda_release       (sda_release),
        .scl_in            (scl_release),
        .sda_in            (sda_release),
        .mdc               (mdc),
        .mdio_out          (mdio_out),
        .mdio_release      (mdio_release),
        .mdio_in           (mdio_release | mdio_out),
        .phy_reset_n       (phy_reset_n)
    );

    reg word_clk = 1'b0;
    always #12.5 word_clk = ~word_clk;

    wire monitor_rst;
    wire camera_rst, camera_down;

    reset_pipe monitor_copy (.clk(clk_reg), .rst_in(reg_rst), .rst(monitor_rst));

    clock_monitor monitor (
        .reg_clk      (clk_reg),
        .reg_rst      (monitor_rst),
        .reg_arst     (reg_rst),
        .soft_reset   (1'b0),
        .word_clk     (word_clk),
        .pll_lock     (1'b1),
        .pattern_lost (1'b0),
        .phy_stop     (),
        .phy_reset    (),
        .camera_rst   (camera_rst),
        .camera_down  (camera_down),
        .clock_lost   (),
        .loss_event   ()
    );

    // ------------------------------------------------------------------------
    // Register writes on port 0
    // ------------------------------------------------------------------------
    task automatic write_register(input [15:0] address, input [31:0] data);
        integer cycles;
        begin
            @(posedge clk_reg);
            #1;
            request[0]            = 1'b1;
            request_write[0]      = 1'b1;
            request_address[15:0] = address;
            request_data[31:0]    = data;
            cycles = 0;
            @(posedge clk_reg);
            while (!response[0] && cycles < 20) begin
                @(posedge clk_reg);
                cycles = cycles + 1;
            end
            check(response[0] === 1'b1, $sformatf("no response to the write of %h", address));
            #1 request[0] = 1'b0;
        end
    endtask

    // A read on port 0, started in the cycle after the call
    task automatic read_register(input [15:0] address, output [31:0] value);
        integer cycles;
        begin
            @(posedge clk_reg);
            #1;
            request[0]            = 1'b1;
            request_write[0]      = 1'b0;
            request_address[15:0] = address;
            cycles = 0;
            @(posedge clk_reg);
            while (!response[0] && cycles < 20) begin
                @(posedge clk_reg);
                cycles = cycles + 1;
            end
            check(response[0] === 1'b1, $sformatf("no response to the read of %h", address));
            value = response_data;
            #1 request[0] = 1'b0;
        end
    endtask

    // Every pin as a reset leaves it: fsync, MDC and PHY reset low, every
    // open-drain and MDIO line released, and the camera held down
    task automatic check_pins_reset(input string when);
        begin
            check(fsync === 2'b00, $sformatf("%s: fsync %b, expected 00", when, fsync));
            check(mdc === 2'b00, $sformatf("%s: MDC %b, expected 00", when, mdc));
            check(phy_reset_n === 2'b00, $sformatf("%s: PHY reset_n %b, expected 00", when, phy_reset_n));
            check(scl_release === 2'b11 && sda_release === 2'b11,
                  $sformatf("%s: I2C releases SCL %b SDA %b, expected 11", when, scl_release, sda_release));
            check(mdio_release === 2'b11, $sformatf("%s: MDIO release %b, expected 11", when, mdio_release));
            check(camera_down === 1'b1 && camera_rst === 1'b1,
                  $sformatf("%s: camera down %b, camera reset %b, expected 1", when, camera_down, camera_rst));
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    reg [31:0] value;
    integer  edges_at_loss;
    integer  sample;
    realtime pulse_at;
    realtime stopped_at;
    realtime lost_at;

    // The clock monitor releases the camera after three good windows
    task automatic wait_camera_up(input real limit_us);
        realtime began;
        begin
            began = $realtime;
            while (camera_down !== 1'b0 && $realtime - began < limit_us * 1000.0)
                #100;
        end
    endtask

    initial begin
        // From configuration until clk_reg runs
        test_begin("pins_before_the_first_reg_edge");
        #300;
        check(reg_edges == 0, $sformatf("%0d clk_reg edges before the PLLs lock", reg_edges));
        check_pins_reset("before the first clk_reg edge");
        test_end;

        #700 reset_n = 1'b1;
        wait (reg_rst === 1'b0);
        repeat (8) @(posedge clk_reg);

        // Pins driven in operation: a frame-sync pulse, the PHYs out of
        // reset, an MDIO frame and an I2C bus clear in progress
        test_begin("pins_in_operation");
        write_register(16'h000C, 32'd1000);
        wait_camera_up(100.0);
        wait (fsync === 2'b00);
        wait (fsync === 2'b11);
        pulse_at = $realtime;
        write_register(16'h031C, 32'h0000_0421);
        write_register(16'h0124, 32'h8055_0278);
        #1500;
        check(fsync === 2'b11, $sformatf("fsync %b in the pulse", fsync));
        check(phy_reset_n === 2'b11, $sformatf("PHY reset_n %b, expected released", phy_reset_n));
        check(mdio_release[0] === 1'b0, "MDIO A not driven during its frame");
        check(camera_down === 1'b0 && camera_rst === 1'b0, "camera not up with a good word clock");
        test_end;

        // Oscillator stopped 2 us into the pulse: the lower-left PLL drops
        // its lock, the lower-right PLL is held in reset and clk_reg stops
        test_begin("oscillator_stop_in_a_sync_pulse");
        #(2000.0 - ($realtime - pulse_at));
        oscillator_on = 1'b0;
        stopped_at = $realtime;
        wait (sys_pll_lock === 1'b0);
        lost_at = $realtime;
        edges_at_loss = reg_edges;
        #1;
        check(reg_rst === 1'b1, "reg reset not asserted at the loss of lock");
        check_pins_reset("at the loss of lock");
        for (sample = 0; sample < 200; sample = sample + 1) begin
            #1000;
            check_pins_reset($sformatf("%0d us after the loss of lock", sample + 1));
        end
        check(reg_edges - edges_at_loss <= 1,
              $sformatf("%0d clk_reg edges in 200 us without the oscillator", reg_edges - edges_at_loss));
        $display("  oscillator stopped %0.0f ns into the pulse, lock lost %0.0f ns later, %0d clk_reg edges after it",
                 stopped_at - pulse_at, lost_at - stopped_at, reg_edges - edges_at_loss);
        test_end;

        // The oscillator returns: the PLLs lock and the pins follow the
        // registers again
        test_begin("oscillator_return");
        oscillator_on = 1'b1;
        wait (reg_rst === 1'b0);
        repeat (8) @(posedge clk_reg);
        check(phy_reset_n === 2'b11, $sformatf("PHY reset_n %b after the return", phy_reset_n));
        check(mdio_release === 2'b11 && mdc === 2'b00, "MDIO idle after the return");
        check(scl_release === 2'b11 && sda_release === 2'b11, "I2C idle after the return");
        test_end;

        // The interface test result reads 0 until done, then the held word
        test_begin("store_test_result");
        read_register(16'h0020, value);
        check(value === 32'h0, $sformatf("STORE_TEST %h before done", value));
        store_test_result = {32'h4000_0002, 13'h0101, 4'h4, 2'b01, 1'b0};
        #50 store_test_done = 1'b1;
        read_register(16'h0020, value);
        check(value === 32'h0101_0411, $sformatf("STORE_TEST %h after done, expected 01010411", value));
        read_register(16'h0024, value);
        check(value === 32'h4000_0002, $sformatf("STORE_TEST_DQ %h after done, expected 40000002", value));
        test_end;

        // The result is held in the sys domain, so a reg reset leaves it
        // readable from the first access after the reset
        test_begin("store_test_after_reg_reset");
        oscillator_on = 1'b0;
        wait (reg_rst === 1'b1);
        #20000 oscillator_on = 1'b1;
        wait (reg_rst === 1'b0);
        read_register(16'h0020, value);
        check(value === 32'h0101_0411, $sformatf("STORE_TEST %h in the first access after a reg reset", value));
        read_register(16'h0024, value);
        check(value === 32'h4000_0002, $sformatf("STORE_TEST_DQ %h after a reg reset", value));
        store_test_done = 1'b0;
        repeat (3) @(posedge clk_reg);
        read_register(16'h0020, value);
        check(value === 32'h0, $sformatf("STORE_TEST %h after done fell", value));
        test_end;

        report;
    end

    initial begin
        #2_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
