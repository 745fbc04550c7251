// ============================================================================
// ODDRX1F.v : behavioural DDR output cell, D0 in the high half
// ============================================================================
`timescale 1ps/1fs

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    // Both bits are taken at the rising edge, D0 goes out while SCLK is
    // high and D1 while it is low.
    reg first;
    reg second;

    initial begin
        first  = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
