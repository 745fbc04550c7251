// ============================================================================
// tb_rgmii_phase.v : transmit clock shift against the PHY's window
// ============================================================================
`timescale 1ps/1fs

// One transmit path from the oscillator to the PHY model's pins
module rgmii_phase_lane #(
    parameter SHIFT  = -1,   // -1 keeps the setting of clock_reset
    parameter FRAMES = 4
) (
    input  wire clk_25m,
    input  wire reset_n,
    output reg  done
);

    // ------------------------------------------------------------------------
    // Clocks and the port's reset copy
    // ------------------------------------------------------------------------
    wire clk_sys;
    wire clk_rgmii_tx;
    wire sys_rst;
    wire rst;

    wire search_soft_reset = 1'b0;
    wire check_soft_reset  = 1'b0;
    wire clk_sdram, clk_search, clk_check, clk_reg;
    wire sys_pll_lock, core_pll_lock;
    wire reg_rst, search_rst, check_rst;

    generate
        if (SHIFT < 0) begin : kept
            clock_reset clocks (.*);
        end else begin : forced
            clock_reset #(.TX_CLOCK_SHIFT(SHIFT)) clocks (.*);
        end
    endgenerate

    // Transmit clock after clk_sys, ps. Edges at the same time may be seen in
    // either order, so a full period counts as none.
    real sys_edge;
    real phase;

    initial begin
        sys_edge = 0.0;
        phase    = -1.0;
    end

    always @(posedge clk_sys)
        sys_edge = $realtime;

    always @(posedge clk_rgmii_tx) begin
        if (rst === 1'b0) begin
            phase = $realtime - sys_edge;
            if (phase > 7999.0)
                phase = phase - 8000.0;
        end
    end

    reset_pipe port_reset (
        .clk    (clk_sys),
        .rst_in (sys_rst),
        .rst    (rst)
    );

    // ------------------------------------------------------------------------
    // Transmit cells and the PHY
    // ------------------------------------------------------------------------
    reg        tx_valid;
    reg  [7:0] tx_data;
    wire       txc;
    wire [3:0] txd;
    wire       tx_ctl;

    rgmii_tx transmit (
        .clk          (clk_sys),
        .clk_shifted  (clk_rgmii_tx),
        .rst          (rst),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .rgmii_txc    (txc),
        .rgmii_txd    (txd),
        .rgmii_tx_ctl (tx_ctl)
    );

    rgmii_phy_model #(
        .NAME ("L")
    ) phy (
        .txc    (txc),
        .txd    (txd),
        .tx_ctl (tx_ctl),
        .rxc    (),
        .rxd    (),
        .rx_ctl ()
    );

    // ------------------------------------------------------------------------
    // Flow datagrams of 64 bytes, every data bit toggling
    // ------------------------------------------------------------------------
    localparam LENGTH = 8 + 64;

    reg [7:0]  frame [0:LENGTH-1];
    reg [31:0] crc;
    reg [31:0] sum;
    integer    n;

    task put_frame;
        input [15:0] identification;
        begin
            for (n = 0; n < 7; n = n + 1)
                frame[n] = 8'h55;
            frame[7] = 8'hD5;

            // Broadcast from the unit's address
            for (n = 8; n < 14; n = n + 1)
                frame[n] = 8'hFF;
            {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} = 48'h02_52_46_00_00_00;
            {frame[20], frame[21]} = 16'h0800;

            // IPv4, 46 bytes, from 192.168.1.10 to broadcast
            {frame[22], frame[23], frame[24], frame[25]} = {16'h4500, 16'd46};
            {frame[26], frame[27], frame[28], frame[29]} = {identification, 16'h4000};
            {frame[30], frame[31], frame[32], frame[33]} = 32'h4011_0000;
            {frame[34], frame[35], frame[36], frame[37]} = 32'hC0A8010A;
            {frame[38], frame[39], frame[40], frame[41]} = 32'hFFFF_FFFF;
            sum = 32'd0;
            for (n = 22; n < 42; n = n + 2)
                sum = sum + {frame[n], frame[n+1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            {frame[32], frame[33]} = ~sum[15:0];

            // UDP from 50000 to 50001, payload of 18 bytes
            {frame[42], frame[43], frame[44], frame[45]} = {16'd50000, 16'd50001};
            {frame[46], frame[47], frame[48], frame[49]} = {16'd26, 16'd0};
            {frame[50], frame[51], frame[52], frame[53]} = 32'h00FF_55AA;
            for (n = 54; n < 68; n = n + 1)
                frame[n] = 8'd37 * n + identification[7:0];

            crc = 32'hFFFF_FFFF;
            for (n = 8; n < 68; n = n + 1)
                crc = phy.crc32_byte(crc, frame[n]);
            crc = ~crc;
            {frame[71], frame[70], frame[69], frame[68]} = crc;
        end
    endtask

    // Byte of the frame, then 16 idle cycles
    integer position;
    integer sent;

    initial begin
        tx_valid = 1'b0;
        tx_data  = 8'h00;
        done     = 1'b0;
        sent     = 0;
        position = 0;
        put_frame(0);
    end

    // rst is unknown at the first edges, before the reset sources reach it
    always @(posedge clk_sys) begin
        if (rst !== 1'b0) begin
            tx_valid <= 1'b0;
            tx_data  <= 8'h00;
        end else begin
            tx_valid <= sent < FRAMES && position < LENGTH;
            tx_data  <= (sent < FRAMES && position < LENGTH) ? frame[position] : 8'h00;
            position = position + 1;
            if (sent < FRAMES && position == LENGTH + 16) begin
                sent     = sent + 1;
                position = 0;
                put_frame(sent);
            end
            if (sent == FRAMES && position == 8)
                done <= 1'b1;
        end
    end

endmodule

module tb_rgmii_phase;

    `include "tb_check.vh"

    // ------------------------------------------------------------------------
    // Oscillator and reset pin
    // ------------------------------------------------------------------------
    reg clk_25m = 1'b0;
    reg reset_n = 1'b0;

    always #20000 clk_25m = !clk_25m;

    initial #2000000 reset_n = 1'b1;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    // The design's own setting, then settings in eighths of a 625 MHz VCO
    // period (0.2 ns each) at both edges of the window. With 0.5 ns of skew,
    // only 8 to 12 leave the PHY its 1.0 ns of setup and hold.
    localparam FRAMES = 4;

    wire [5:0] done;

    rgmii_phase_lane #(.FRAMES(FRAMES))             own      (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[0]));
    rgmii_phase_lane #(.FRAMES(FRAMES), .SHIFT(8))  shift_8  (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[1]));
    rgmii_phase_lane #(.FRAMES(FRAMES), .SHIFT(12)) shift_12 (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[2]));
    rgmii_phase_lane #(.FRAMES(FRAMES), .SHIFT(7))  shift_7  (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[3]));
    rgmii_phase_lane #(.FRAMES(FRAMES), .SHIFT(13)) shift_13 (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[4]));
    rgmii_phase_lane #(.FRAMES(FRAMES), .SHIFT(0))  shift_0  (.clk_25m(clk_25m), .reset_n(reset_n), .done(done[5]));

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task lane_passes;
        input   phase_seen;
        input integer edges;
        input integer timing_errors;
        input integer datagrams;
        input integer frame_errors;
        begin
            check(phase_seen, "transmit clock phase measured");
            check(edges > 0, "transmit clock edges seen");
            check(timing_errors == 0, "no setup or hold error");
            check(datagrams == FRAMES && frame_errors == 0, "every frame received whole");
        end
    endtask

    initial begin
        fork
            wait (&done);
            #(100.0e6);
        join_any
        test_begin("design's own shift inside the window");
        check(&done, "every lane sent its frames");
        $display("  transmit clock %0.3f ns after clk_sys", own.phase / 1000.0);
        lane_passes(own.phase >= 0.0, own.phy.txc_edges, own.phy.tx_timing_errors(0),
                    own.phy.flow_datagrams, own.phy.errors_total(0));
        test_end;

        test_begin("shift 8, setup 1.6 ns at the pins");
        check(shift_8.phase > 1599.0 && shift_8.phase < 1601.0, "transmit clock 1.6 ns after clk_sys");
        lane_passes(1'b1, shift_8.phy.txc_edges, shift_8.phy.tx_timing_errors(0),
                    shift_8.phy.flow_datagrams, shift_8.phy.errors_total(0));
        test_end;

        test_begin("shift 12, hold 1.6 ns at the pins");
        check(shift_12.phase > 2399.0 && shift_12.phase < 2401.0, "transmit clock 2.4 ns after clk_sys");
        lane_passes(1'b1, shift_12.phy.txc_edges, shift_12.phy.tx_timing_errors(0),
                    shift_12.phy.flow_datagrams, shift_12.phy.errors_total(0));
        test_end;

        test_begin("shift 7 fails setup");
        check(shift_7.phase > 1399.0 && shift_7.phase < 1401.0, "transmit clock 1.4 ns after clk_sys");
        check(shift_7.phy.tx_setup_errors > 0, "setup errors reported");
        check(shift_7.phy.tx_hold_errors == 0, "no hold error");
        test_end;

        test_begin("shift 13 fails hold");
        check(shift_13.phase > 2599.0 && shift_13.phase < 2601.0, "transmit clock 2.6 ns after clk_sys");
        check(shift_13.phy.tx_hold_errors > 0, "hold errors reported");
        check(shift_13.phy.tx_setup_errors == 0, "no setup error");
        test_end;

        test_begin("no shift fails");
        check(shift_0.phase > -1.0 && shift_0.phase < 1.0, "transmit clock on clk_sys");
        check(shift_0.phy.tx_timing_errors(0) > 0, "setup or hold errors reported");
        test_end;

        report;
    end

endmodule
