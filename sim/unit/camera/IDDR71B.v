// ============================================================================
// IDDR71B.v : 7:1 input deserializer stand-in with word slip
// ============================================================================
`timescale 1ps/1fs

module IDDR71B #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q6,
    output reg  Q5,
    output reg  Q4,
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);

    // Samples on both edge clock edges, newest in bit 0
    reg [13:0] history = 14'd0;
    integer    slip    = 0;

    always @(posedge ECLK or negedge ECLK)
        history <= {history[12:0], D};

    // Q6 is the first bit in time. Each ALIGNWD moves the word boundary by
    // one bit.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip = 0;
            {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'd0;
        end else begin
            if (ALIGNWD)
                slip = (slip == 6) ? 0 : slip + 1;
            {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= history[slip +: 7];
        end
    end

endmodule
