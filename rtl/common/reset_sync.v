// ============================================================================
// reset_sync.v : asynchronous assert, synchronous release reset
// ============================================================================
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    (* async_reg = "true" *) reg [2:0] stage;

    always @(posedge clk or posedge arst) begin
        if (arst)
            stage <= 3'b111;
        else
            stage <= {stage[1:0], 1'b0};
    end

    assign rst = stage[2];

endmodule

`default_nettype wire
