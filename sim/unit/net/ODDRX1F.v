// ============================================================================
// ODDRX1F.v : behavioural DDR output cell for simulation
// ============================================================================
`timescale 1ns / 1ps

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    parameter GSR = "ENABLED";

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    // D0 while SCLK is high, D1 while it is low
    assign Q = SCLK ? first : second;

endmodule
