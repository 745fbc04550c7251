// ============================================================================
// rgmii_io_faults.v : RGMII pins with fabric logic at the pad
// ============================================================================
`default_nettype none

module rgmii_io_faults (
    input  wire       clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [9:0] captured
);

    // rxd[1] passes a fabric flop before its IDDRX1F
    reg delayed;
    always @(posedge clk)
        delayed <= rgmii_rxd[1];

    wire [3:0] capture_in = {rgmii_rxd[3:2], delayed, rgmii_rxd[0]};

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_lane
            IDDRX1F receive (
                .D    (capture_in[lane]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q0   (captured[lane]),
                .Q1   (captured[lane+4])
            );
        end
    endgenerate

    // rx_ctl reaches a LUT beside its IDDRX1F
    wire control_rise;
    wire control_fall;

    IDDRX1F control (
        .D    (rgmii_rx_ctl),
        .SCLK (clk),
        .RST  (1'b0),
        .Q0   (control_rise),
        .Q1   (control_fall)
    );

    assign captured[8] = control_rise;
    assign captured[9] = control_fall ^ rgmii_rx_ctl;

    // txd[2] leaves through a LUT after its ODDRX1F
    wire [3:0] transmit_out;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : transmit_lane
            ODDRX1F transmit (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (captured[lane]),
                .D1   (captured[lane+4]),
                .Q    (transmit_out[lane])
            );
        end
    endgenerate

    assign rgmii_txd = {transmit_out[3], transmit_out[2] ^ captured[9], transmit_out[1:0]};

    ODDRX1F control_out (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (captured[8]),
        .D1   (captured[8]),
        .Q    (rgmii_tx_ctl)
    );

    // txc from a fabric flop
    reg clock_out;
    always @(posedge clk)
        clock_out <= ~clock_out;

    assign rgmii_txc = clock_out;

endmodule

`default_nettype wire
