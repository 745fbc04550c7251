// ============================================================================
// IDDRX1F.v : behavioural DDR input cell
// ============================================================================
`timescale 1ps/1fs

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // Q0 is D at a rising edge, Q1 is D at the falling edge after it, and
    // both appear at the next rising edge.
    reg rise_sample;
    reg fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0          = 1'b0;
        Q1          = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            Q0          <= rise_sample;
            Q1          <= fall_sample;
            rise_sample <= D;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule
