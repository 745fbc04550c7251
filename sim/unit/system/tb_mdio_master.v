// ============================================================================
// tb_mdio_master.v : mdio_master against a clause 22 PHY register model
// ============================================================================
`timescale 1ns / 1ps

module tb_mdio_master;

    `include "tb_check.vh"

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg         rst = 1'b1;
    reg         start = 1'b0;
    reg  [31:0] command = 32'd0;
    wire        busy;
    wire [15:0] read_data;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_release;
    wire        mdio_oe = !mdio_release;

    // bus with a pull-up, PHY drive 300 ns after the rising MDC edge (the most
    // that clause 22 allows)
    reg  phy_drive = 1'b0;
    reg  phy_out = 1'b1;
    wire mdio = mdio_oe ? mdio_out : (phy_drive ? phy_out : 1'b1);

    mdio_master dut (
        .clk       (clk),
        .rst       (rst),
        .pin_rst   (rst),
        .start     (start),
        .command   (command),
        .busy      (busy),
        .read_data (read_data),
        .mdc       (mdc),
        .mdio_out  (mdio_out),
        .mdio_release (mdio_release),
        .mdio_in   (mdio)
    );

    // ------------------------------------------------------------------------
    // PHY model, address 5, 32 registers
    // ------------------------------------------------------------------------
    localparam [4:0] PHY_ADDRESS = 5'd5;

    reg [15:0] phy_registers [0:31];
    integer    contention = 0;
    integer    frames_seen = 0;
    integer    mdc_rises = 0;
    reg [63:0] last_frame;

    always @(posedge mdc) mdc_rises = mdc_rises + 1;

    always @(mdio_oe or phy_drive)
        if (mdio_oe && phy_drive)
            contention = contention + 1;

    task automatic sample(output bit value);
        begin
            @(posedge mdc);
            value = mdio;
        end
    endtask

    integer register_index;
    initial
        for (register_index = 0; register_index < 32; register_index = register_index + 1)
            phy_registers[register_index] = 16'h1000 + register_index;

    always begin : phy
        integer ones;
        integer index;
        bit     value;
        reg [1:0]  start_bits;
        reg [1:0]  op;
        reg [4:0]  address;
        reg [4:0]  register_address;
        reg [15:0] data;

        // preamble of at least 32 ones, then 01
        ones = 0;
        value = 1'b1;
        while (!(ones >= 32 && value == 1'b0)) begin
            sample(value);
            if (value) ones = ones + 1;
            else if (ones < 32) ones = 0;
        end
        sample(value);
        if (value != 1'b1) disable phy;
        sample(op[1]);
        sample(op[0]);
        for (index = 4; index >= 0; index = index - 1) sample(address[index]);
        for (index = 4; index >= 0; index = index - 1) sample(register_address[index]);
        frames_seen = frames_seen + 1;

        if (op == 2'b10 && address == PHY_ADDRESS) begin
            // read: release during the first turnaround bit, drive 0, then data
            data = phy_registers[register_address];
            @(posedge mdc);
            #300 phy_drive = 1'b1;
            phy_out = 1'b0;
            for (index = 15; index >= 0; index = index - 1) begin
                @(posedge mdc);
                #300 phy_out = data[index];
            end
            @(posedge mdc);
            #300 phy_drive = 1'b0;
            phy_out = 1'b1;
        end else if (op == 2'b01) begin
            sample(start_bits[1]);
            sample(start_bits[0]);
            for (index = 15; index >= 0; index = index - 1) sample(data[index]);
            if (start_bits == 2'b10 && address == PHY_ADDRESS)
                phy_registers[register_address] = data;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    task automatic transaction(input bit read, input [4:0] phy_address, input [4:0] register_address,
                               input [15:0] data, output integer rises, output real duration_us);
        integer first;
        realtime began;
        begin
            @(posedge clk);
            #1;
            command = {data, 5'd0, read, register_address, phy_address};
            start = 1'b1;
            first = mdc_rises;
            began = $realtime;
            @(posedge clk);
            #1 start = 1'b0;
            check(busy, "busy after start");
            while (busy && $realtime - began < 100_000.0)
                @(posedge clk);
            #1;
            check(!busy, "transaction did not end");
            rises = mdc_rises - first;
            duration_us = ($realtime - began) / 1000.0;
        end
    endtask

    // MDC period in reg cycles while busy
    integer  high_cycles = 0;
    integer  low_cycles = 0;
    integer  period_min = 1000;
    integer  period_max = 0;
    integer  run = 0;
    reg      mdc_before = 1'b0;
    integer  last_rise_cycle = -1;
    integer  cycle = 0;

    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (mdc && !mdc_before) begin
            if (last_rise_cycle >= 0 && cycle - last_rise_cycle < 200) begin
                if (cycle - last_rise_cycle < period_min) period_min = cycle - last_rise_cycle;
                if (cycle - last_rise_cycle > period_max) period_max = cycle - last_rise_cycle;
            end
            last_rise_cycle = cycle;
        end
        mdc_before = mdc;
    end

    integer rises;
    real    duration;

    initial begin
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        repeat (10) @(posedge clk);

        test_begin("idle_after_reset");
        check(!busy && !mdc && !mdio_oe, "idle, MDC low, MDIO released");
        test_end;

        test_begin("write_transaction");
        transaction(1'b0, PHY_ADDRESS, 5'd9, 16'hBEEF, rises, duration);
        check(phy_registers[9] == 16'hBEEF, $sformatf("PHY register 9 holds %h", phy_registers[9]));
        check(phy_registers[8] == 16'h1008 && phy_registers[10] == 16'h100A, "neighbouring registers untouched");
        check(rises >= 64 && rises <= 65, $sformatf("%0d MDC periods, expected 64", rises));
        check(period_min == 24 && period_max == 24, $sformatf("MDC period %0d to %0d reg cycles, expected 24", period_min, period_max));
        check(duration >= 30.72 && duration <= 31.2, $sformatf("write took %0.2f us, expected 30.72", duration));
        check(!mdio_oe && !mdc, "released and MDC low after the write");
        test_end;

        test_begin("read_transaction");
        phy_registers[3] = 16'h5AC3;
        transaction(1'b1, PHY_ADDRESS, 5'd3, 16'h0000, rises, duration);
        check(read_data == 16'h5AC3, $sformatf("read %h, expected 5ac3", read_data));
        check(contention == 0, $sformatf("%0d bus contentions", contention));
        transaction(1'b1, PHY_ADDRESS, 5'd9, 16'hFFFF, rises, duration);
        check(read_data == 16'hBEEF, $sformatf("read back %h, expected beef", read_data));
        test_end;

        test_begin("other_phy_address");
        transaction(1'b0, 5'd6, 5'd9, 16'h1234, rises, duration);
        check(phy_registers[9] == 16'hBEEF, "write to another PHY address ignored");
        transaction(1'b1, 5'd6, 5'd9, 16'h0000, rises, duration);
        check(read_data == 16'hFFFF, $sformatf("read of an absent PHY gives %h, expected the pull-up", read_data));
        test_end;

        test_begin("reset_mid_transaction");
        @(posedge clk);
        #1 command = {16'hAAAA, 5'd0, 1'b0, 5'd12, PHY_ADDRESS};
        start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        #5000;
        rst = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check(!busy && !mdio_oe && !mdc, "released with MDC low in reset");
        rst = 1'b0;
        // the PHY model sees the cut frame as noise and waits for a new preamble
        transaction(1'b0, PHY_ADDRESS, 5'd12, 16'h4321, rises, duration);
        check(phy_registers[12] == 16'h4321, $sformatf("write after reset: register 12 holds %h", phy_registers[12]));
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
