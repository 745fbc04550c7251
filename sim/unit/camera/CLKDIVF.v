// ============================================================================
// CLKDIVF.v : edge clock divider stand-in, divide by 3.5
// ============================================================================
`timescale 1ps/1fs

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "3.5"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    integer phase = 6;

    initial begin
        CDIVX = 1'b0;
        if (DIV != "3.5")
            $display("CLKDIVF stand-in: DIV %s not modelled", DIV);
    end

    // Seven edge-clock edges per output period, high for four of them
    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            phase = 6;
            CDIVX <= 1'b0;
        end else begin
            phase = (phase == 6) ? 0 : phase + 1;
            CDIVX <= (phase < 4);
        end
    end

endmodule
