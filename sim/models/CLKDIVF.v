// ============================================================================
// CLKDIVF.v : behavioural edge clock divider, 2.0 and 3.5
// ============================================================================
`timescale 1ps/1fs

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0",

    // Model setting: output follows the input edge by this delay, so that
    // words sampled on the divided clock never race the last edge clock sample
    parameter real MODEL_DELAY = 10.0
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    // Output period in input half periods, high for the first HIGH of them
    localparam integer HALVES = (DIV == "3.5") ? 7 : 4;
    localparam integer HIGH   = (DIV == "3.5") ? 4 : 2;

    integer count;
    reg     slip_request;
    reg     align_seen;

    initial begin
        CDIVX        = 1'b0;
        count        = HALVES - 1;
        slip_request = 1'b0;
        align_seen   = 1'b0;
        if (DIV != "3.5" && DIV != "2.0")
            $display("MODEL ERROR: %m CLKDIVF DIV %0s is not modelled", DIV);
    end

    // ALIGNWD rising edge slips the output by one input period
    always @(posedge ALIGNWD)
        slip_request = 1'b1;

    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            count        = HALVES - 1;
            slip_request = 1'b0;
            CDIVX        <= #(MODEL_DELAY) 1'b0;
        end else if (CLKI === 1'b1 || CLKI === 1'b0) begin
            if (slip_request && count == HALVES - 1 && CLKI) begin
                // hold two half periods
                slip_request = 1'b0;
                count        = HALVES - 3;
            end
            count = (count == HALVES - 1) ? 0 : count + 1;
            CDIVX <= #(MODEL_DELAY) (count < HIGH);
        end
    end

endmodule
