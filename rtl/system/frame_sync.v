// ============================================================================
// frame_sync.v : frame-sync pulse generator and sync count
// ============================================================================
`default_nettype none

module frame_sync #(
    parameter PULSE_CYCLES = 500
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] sync_period,
    output reg         fsync,
    output reg  [15:0] sync_count
);

    reg [31:0] phase;
    reg [31:0] period_next;
    reg [31:0] period_latched;
    reg [31:0] last_phase;
    reg        first_period;

    // Period counter
    // The period register is taken at each period start, so a write never
    // cuts the period in progress. The first period after reset follows the
    // register until its pulse. A value below twice the pulse width is
    // raised to that, so a bad write can never hold the sync line high. The
    // limit is registered twice, so a write takes two cycles to be seen.
    wire wrap = phase >= last_phase;

    always @(posedge clk) begin
        if (rst) begin
            phase          <= 32'd0;
            period_next    <= 2 * PULSE_CYCLES;
            period_latched <= 2 * PULSE_CYCLES;
            last_phase     <= 2 * PULSE_CYCLES - 1;
            first_period   <= 1'b1;
            fsync          <= 1'b0;
            sync_count     <= 16'd0;
        end else begin
            period_next <= (sync_period < 2 * PULSE_CYCLES) ? 2 * PULSE_CYCLES : sync_period;
            last_phase  <= (first_period ? period_next : period_latched) - 1;

            if (wrap) begin
                phase          <= 32'd0;
                period_latched <= period_next;
                first_period   <= 1'b0;
                sync_count     <= sync_count + 1'b1;
            end else begin
                phase <= phase + 1;
            end

            fsync <= wrap || (phase + 1 < PULSE_CYCLES && fsync);
        end
    end

endmodule

`default_nettype wire
