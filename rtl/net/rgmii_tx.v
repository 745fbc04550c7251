// ============================================================================
// rgmii_tx.v : RGMII transmit through DDR output cells
// ============================================================================
`default_nettype none

module rgmii_tx (
    input  wire       clk,          // 125 MHz system clock
    input  wire       clk_shifted,  // 125 MHz, 90 degrees later
    input  wire       rst,
    input  wire       tx_valid,
    input  wire [7:0] tx_data,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    // Output registers ahead of the DDR cells
    reg       valid_q;
    reg [7:0] data_q;

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            data_q  <= 8'h00;
        end else begin
            valid_q <= tx_valid;
            data_q  <= tx_data;
        end
    end

    // Data and control, low nibble on the rising edge
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_lane
            ODDRX1F data_cell (
                .SCLK (clk),
                .RST  (rst),
                .D0   (data_q[lane]),
                .D1   (data_q[lane+4]),
                .Q    (rgmii_txd[lane])
            );
        end
    endgenerate

    ODDRX1F control_cell (
        .SCLK (clk),
        .RST  (rst),
        .D0   (valid_q),
        .D1   (valid_q),
        .Q    (rgmii_tx_ctl)
    );

    // Transmit clock from the shifted clock, so its edges fall mid-bit
    ODDRX1F clock_cell (
        .SCLK (clk_shifted),
        .RST  (rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule

`default_nettype wire
