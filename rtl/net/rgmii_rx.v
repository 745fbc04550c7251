// ============================================================================
// rgmii_rx.v : RGMII receive through DDR input cells
// ============================================================================
`default_nettype none

module rgmii_rx (
    input  wire       rgmii_rxc,    // PHY receive clock, also the domain clock
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    input  wire       rst,
    output reg        rx_valid,
    output reg        rx_error,
    output reg  [7:0] rx_data
);

    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_control;
    wire       fall_control;

    // The PHY delays its receive clock, so data is sampled on both edges
    // of rgmii_rxc directly.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_lane
            IDDRX1F data_cell (
                .D    (rgmii_rxd[lane]),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (rise_data[lane]),
                .Q1   (fall_data[lane])
            );
        end
    endgenerate

    IDDRX1F control_cell (
        .D    (rgmii_rx_ctl),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (rise_control),
        .Q1   (fall_control)
    );

    always @(posedge rgmii_rxc) begin
        if (rst) begin
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
            rx_data  <= 8'h00;
        end else begin
            rx_valid <= rise_control;
            rx_error <= rise_control ^ fall_control;
            rx_data  <= {fall_data, rise_data};
        end
    end

endmodule

`default_nettype wire
