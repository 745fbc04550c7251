// ============================================================================
// IDDRX1F.v : behavioural DDR input cell for simulation
// ============================================================================
`timescale 1ns / 1ps

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    parameter GSR = "ENABLED";

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK) rise_sample <= D;
    always @(negedge SCLK) fall_sample <= D;

    // Both samples of one clock period appear together at the next rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

endmodule
