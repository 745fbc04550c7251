// ============================================================================
// tb_phy.v : RGMII PHY model, known frames and command loopback
// ============================================================================
`timescale 1ps/1fs

`ifndef FRAME_FILE
`define FRAME_FILE "frames.hex"
`endif
`ifndef OUT_FILE
`define OUT_FILE "received.txt"
`endif

module tb_phy;

    // ------------------------------------------------------------------------
    // Unit side transmitter: data on the clock edges, txc 2 ns later
    // ------------------------------------------------------------------------
    reg        clock;
    reg  [3:0] txd;
    reg        tx_ctl;
    reg        txc;
    reg  [11:0] frames [0:511];
    integer    index;
    integer    length;
    integer    count;

    initial begin
        clock = 1'b0;
        forever #4000 clock = !clock;
    end

    always @(clock)
        txc <= #2000 clock;

    task send_file_frame;
        integer n;
        begin
            length = frames[index];
            index  = index + 1;
            for (n = 0; n < length; n = n + 1) begin
                @(posedge clock);
                tx_ctl = 1'b1;
                txd    = frames[index + n][3:0];
                @(negedge clock);
                txd    = frames[index + n][7:4];
            end
            index = index + length;
            @(posedge clock);
            tx_ctl = 1'b0;
            txd    = 4'd0;
            repeat (16) @(posedge clock);
        end
    endtask

    wire       rxc_unused;
    wire [3:0] rxd_unused;
    wire       rx_ctl_unused;

    rgmii_phy_model #(
        .NAME          ("T"),
        .DATAGRAM_FILE (`OUT_FILE)
    ) phy (
        .txc    (txc),
        .txd    (txd),
        .tx_ctl (tx_ctl),
        .rxc    (rxc_unused),
        .rxd    (rxd_unused),
        .rx_ctl (rx_ctl_unused)
    );

    // ------------------------------------------------------------------------
    // Command loopback: a second model reads the first one's commands as
    // replies from the unit
    // ------------------------------------------------------------------------
    wire       loop_clock;
    wire [3:0] loop_data;
    wire       loop_control;

    rgmii_phy_model #(
        .NAME      ("H"),
        .HOST_PORT (16'd50002)
    ) host (
        .txc    (1'b0),
        .txd    (4'd0),
        .tx_ctl (1'b0),
        .rxc    (loop_clock),
        .rxd    (loop_data),
        .rx_ctl (loop_control)
    );

    rgmii_phy_model #(
        .NAME      ("L"),
        .HOST_MAC  (48'h02_52_46_00_00_00),
        .HOST_IP   (32'hC0A8010A),
        .HOST_PORT (16'd50002),
        .UNIT_MAC  (48'h02_00_00_00_00_64),
        .UNIT_IP   (32'hC0A80164)
    ) listener (
        .txc    (loop_clock),
        .txd    (loop_data),
        .tx_ctl (loop_control),
        .rxc    (),
        .rxd    (),
        .rx_ctl ()
    );

    integer failures;

    initial begin
        failures = 0;
        tx_ctl   = 1'b0;
        txd      = 4'd0;
        index    = 0;
        $readmemh(`FRAME_FILE, frames);
        #(1.0e6);

        // Good frame, then the same with a bad FCS
        send_file_frame;
        send_file_frame;
        if (phy.flow_datagrams != 1 || phy.fcs_errors != 1 || phy.errors_total(0) != 1)
            failures = failures + 1;
        $display("%0s phy: %0d flow datagrams, %0d FCS errors, %0d errors",
                 (failures == 0) ? "checked" : "FAIL", phy.flow_datagrams, phy.fcs_errors,
                 phy.errors_total(0));

        // Loopback command; +bad spoils its FCS
        host.send_command(16'h1234, 8'd1, 16'h0218, 32'hCAFE_F00D, $test$plusargs("bad"));
        #(2.0e6);
        if (listener.replies != 1 || listener.errors_total(0) != 0 || listener.reply_sequence != 16'h1234
                || listener.reply_op != 8'd1 || listener.reply_address != 16'h0218
                || listener.reply_data != 32'hCAFE_F00D)
            failures = failures + 1;
        $display("%0s loopback: %0d commands seen, %0d errors, data %h", (failures == 0) ? "checked" : "FAIL",
                 listener.replies, listener.errors_total(0), listener.reply_data);

        if (failures == 0)
            $display("PASS phy");
        else
            $display("FAIL phy: %0d failed checks", failures);
        $finish;
    end

endmodule
