// ============================================================================
// frame_sync.v : frame-sync pulse generator and sync count
// ============================================================================
`default_nettype none

module frame_sync #(
    parameter PULSE_CYCLES = 1250
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] sync_period,
    output reg         fsync,
    output reg  [15:0] sync_count
);

    reg [31:0] phase;

    // Period counter
    // A period register below the pulse width is raised to twice the pulse,
    // so a bad write can never hold the heads' sync line high.
    wire [31:0] period_limit = (sync_period < 2 * PULSE_CYCLES) ? 2 * PULSE_CYCLES : sync_period;

    always @(posedge clk) begin
        if (rst) begin
            phase      <= 32'd0;
            fsync      <= 1'b0;
            sync_count <= 16'd0;
        end else begin
            if (phase + 1 >= period_limit)
                phase <= 32'd0;
            else
                phase <= phase + 1;

            if (phase + 1 >= period_limit)
                sync_count <= sync_count + 1'b1;

            fsync <= (phase + 1 >= period_limit) || (phase + 1 < PULSE_CYCLES && fsync);
        end
    end

endmodule

`default_nettype wire
