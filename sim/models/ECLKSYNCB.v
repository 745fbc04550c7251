// ============================================================================
// ECLKSYNCB.v : behavioural edge clock gate, stops low
// ============================================================================
`timescale 1ps/1fs

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is taken only while the clock is low, so no pulse is cut
    reg stopped;

    initial stopped = 1'b0;

    always @(ECLKI or STOP)
        if (!ECLKI)
            stopped = STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule
