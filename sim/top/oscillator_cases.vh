// ============================================================================
// oscillator_cases.vh : reg-domain pins without a running reg clock
// ============================================================================

    // ------------------------------------------------------------------------
    // Pins in their reset states
    // ------------------------------------------------------------------------
    // Frame sync, MDC and PHY resets low, every I2C and MDIO line released
    // to its pull-up, the camera PLLs and camera domains held in reset.
    integer reg_edges;

    initial reg_edges = 0;

    always @(posedge dut.clk_reg)
        reg_edges = reg_edges + 1;

    task check_reg_pins;
        input [8*24-1:0] when;
        begin
            check(cam_a_fsync === 1'b0 && cam_b_fsync === 1'b0, {"fsync low, ", when},
                  {cam_a_fsync, cam_b_fsync}, 0);
            check(eth_a_mdc === 1'b0 && eth_b_mdc === 1'b0 && eth_a_reset_n === 1'b0 && eth_b_reset_n === 1'b0,
                  {"MDC and PHY resets low, ", when}, {eth_a_mdc, eth_b_mdc, eth_a_reset_n, eth_b_reset_n}, 0);
            check(cam_a_scl === 1'b1 && cam_a_sda === 1'b1 && cam_b_scl === 1'b1 && cam_b_sda === 1'b1
                  && eth_a_mdio === 1'b1 && eth_b_mdio === 1'b1, {"I2C and MDIO released, ", when},
                  {cam_a_scl, cam_a_sda, cam_b_scl, cam_b_sda, eth_a_mdio, eth_b_mdio}, 6'h3F);
            check(dut.camera_a.phy.pll_reset === 1'b1 && dut.camera_b.phy.pll_reset === 1'b1
                  && dut.camera_a.camera_rst === 1'b1 && dut.camera_b.camera_rst === 1'b1,
                  {"camera resets, ", when},
                  {dut.camera_a.phy.pll_reset, dut.camera_b.phy.pll_reset,
                   dut.camera_a.camera_rst, dut.camera_b.camera_rst}, 4'hF);
        end
    endtask

    // ------------------------------------------------------------------------
    // Before the first reg clock edge, and with the oscillator stopped in a
    // frame-sync pulse
    // ------------------------------------------------------------------------
    // The case waits for the first register access of the main sequence to
    // end, because the register tasks of the bench are shared.
    integer  checks_before;
    integer  edges_at_loss;
    integer  sample;
    realtime pulse_at;
    realtime stopped_at;

    initial begin
        #(1.0e6);
        check(reg_edges == 0, "no clk_reg edge before the PLLs lock", reg_edges, 0);
        check_reg_pins("before clk_reg");

        checks_before = passed + failed;
        wait (watching);
        wait (passed + failed > checks_before);
        expect_write(1'b1, 16'h000C, 32'd1000, "SYNC_PERIOD 1,000 for the pulse case");
        wait (cam_a_fsync === 1'b1);
        pulse_at = $realtime;
        #(2.0e6);
        check(cam_a_fsync === 1'b1 && cam_b_fsync === 1'b1 && eth_a_reset_n === 1'b1,
              "fsync high, PHY released before the stop", {cam_a_fsync, cam_b_fsync, eth_a_reset_n}, 3'b111);

        force clk_25m = 1'b0;
        stopped_at = $realtime;
        wait (dut.sys_pll_lock === 1'b0);
        edges_at_loss = reg_edges;
        #(1000);
        check_reg_pins("at the lock loss");
        for (sample = 0; sample < 10; sample = sample + 1) begin
            #(1.0e6);
            check_reg_pins("oscillator stopped");
        end
        check(reg_edges - edges_at_loss <= 1, "no clk_reg edge while the oscillator is stopped",
              reg_edges - edges_at_loss, 0);
        $display("@@OSCILLATOR stopped %0.3f us into the pulse, %0d clk_reg edges in 10 us after the lock loss",
                 (stopped_at - pulse_at) / 1.0e6, reg_edges - edges_at_loss);
        release clk_25m;
    end
