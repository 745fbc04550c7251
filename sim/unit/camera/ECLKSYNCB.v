// ============================================================================
// ECLKSYNCB.v : edge clock gate stand-in for the camera testbench
// ============================================================================
`timescale 1ps/1fs

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stopped = 1'b0;

    always @(negedge ECLKI) stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule
