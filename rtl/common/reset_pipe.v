// ============================================================================
// reset_pipe.v : local copy of a synchronous domain reset
// ============================================================================
`default_nettype none

module reset_pipe #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst
);

    // Each unit takes its own copy, so the domain reset reaches it as a
    // flip-flop to flip-flop path and fans out locally. A copy lags the
    // domain reset by STAGES cycles at both edges.
    // The power-up value holds the unit in reset until the first clocks
    // Lint waiver: a copy can also clear registers asynchronously, as that
    // of the clock monitor does, and the user of such a copy is waived too.
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    (* keep = "true" *) reg [STAGES-1:0] stage = {STAGES{1'b1}};
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */

    // The attribute on the process keeps the copies of one domain apart.
    // On the register alone, synthesis merges every copy of a domain into
    // one flip-flop that drives all units across the die.
    generate
        if (STAGES == 1) begin : single
            (* keep *) always @(posedge clk)
                stage <= rst_in;
        end else begin : chain
            (* keep *) always @(posedge clk)
                stage <= {stage[STAGES-2:0], rst_in};
        end
    endgenerate

    assign rst = stage[STAGES-1];

endmodule

`default_nettype wire
