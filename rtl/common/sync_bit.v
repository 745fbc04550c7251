// ============================================================================
// sync_bit.v : multi-stage single-bit synchronizer
// ============================================================================
`default_nettype none

module sync_bit #(
    parameter STAGES      = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        if (rst)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule

`default_nettype wire
