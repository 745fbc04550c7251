// ============================================================================
// config_cdc.v : quasi-static word crossing with toggle handshake
// ============================================================================
`default_nettype none

module config_cdc #(
    parameter WIDTH       = 32,
    parameter RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data
);

    // Source hold register and request
    reg  [WIDTH-1:0] hold;
    reg              request;
    reg              pending;
    wire             acknowledge_sync;

    always @(posedge src_clk) begin
        if (src_rst) begin
            hold    <= RESET_VALUE;
            request <= 1'b0;
            pending <= 1'b1;
        end else if (request == acknowledge_sync && (pending || hold != src_data)) begin
            hold    <= src_data;
            request <= ~request;
            pending <= 1'b0;
        end
    end

    // Destination capture
    wire request_sync;
    reg  acknowledge;

    sync_bit #(.STAGES(3)) request_stage (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (request),
        .q   (request_sync)
    );

    // hold is stable from one request toggle until its acknowledge returns,
    // so it is sampled here without a synchronizer.
    always @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_data    <= RESET_VALUE;
            acknowledge <= 1'b0;
        end else if (request_sync != acknowledge) begin
            dst_data    <= hold;
            acknowledge <= request_sync;
        end
    end

    sync_bit #(.STAGES(3)) acknowledge_stage (
        .clk (src_clk),
        .rst (src_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

endmodule

`default_nettype wire
