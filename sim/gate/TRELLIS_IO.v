// ============================================================================
// TRELLIS_IO.v : ECP5 pad buffer for the netlist bench
// ============================================================================
`timescale 1ps/1fs

// Stands in for the installed model, which compares T with z. The Verilator
// build then takes T for a tristate top-level port and stops. This file is
// read as a source file, so it takes precedence over the library copy.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else if (DIR == "BIDIR") begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_pad
            initial begin
                $display("MODEL ERROR: %m TRELLIS_IO direction %0s is not modelled", DIR);
                $finish;
            end
        end
    endgenerate

endmodule
