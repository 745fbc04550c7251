// ============================================================================
// crossing_case.v : two receive clocks and one synchronized flag
// ============================================================================
`default_nettype none

module crossing_case (
    input  wire eth_a_rxc,
    input  wire eth_b_rxc,
    input  wire eth_a_rx_ctl,
    output wire led
);

    // Source flag
    reg flag = 1'b0;

    always @(posedge eth_a_rxc)
        flag <= eth_a_rx_ctl;

    // Two-stage synchronizer
    (* async_reg = "true" *) reg flag_meta = 1'b0;
    (* async_reg = "true" *) reg flag_sync = 1'b0;
    reg flag_seen = 1'b0;

    always @(posedge eth_b_rxc) begin
        flag_meta <= flag;
        flag_sync <= flag_meta;
        flag_seen <= flag_sync;
    end

`ifdef UNSYNCHRONIZED
    // Planted fault: the flag is also sampled with no synchronizer
    reg flag_direct = 1'b0;

    always @(posedge eth_b_rxc)
        flag_direct <= ~flag;

    assign led = flag_seen ^ flag_direct;
`elsif REPLY
    // Held reply, copied whole once its toggle has crossed
    reg [7:0] reply = 8'd0;
    reg       reply_toggle = 1'b0;

    always @(posedge eth_a_rxc) begin
        if (eth_a_rx_ctl) begin
            reply        <= reply + 8'd1;
            reply_toggle <= ~reply_toggle;
        end
    end

    (* async_reg = "true" *) reg toggle_meta = 1'b0;
    (* async_reg = "true" *) reg toggle_sync = 1'b0;
    reg       toggle_seen = 1'b0;
    reg [7:0] reply_copy = 8'd0;

    always @(posedge eth_b_rxc) begin
        toggle_meta <= reply_toggle;
        toggle_sync <= toggle_meta;
        toggle_seen <= toggle_sync;
        if (toggle_sync != toggle_seen)
            reply_copy <= reply;
    end

    assign led = flag_seen ^ (^reply_copy);
`elsif RESULT
    // Result word set once with its done flag, sampled while done is
    // synchronized high
    reg       done = 1'b0;
    reg [7:0] count = 8'd0;
    reg [7:0] result = 8'd0;

    always @(posedge eth_a_rxc) begin
        count <= count + 8'd1;
        if (eth_a_rx_ctl && !done) begin
            result <= count;
            done   <= 1'b1;
        end
    end

    (* async_reg = "true" *) reg done_meta = 1'b0;
    (* async_reg = "true" *) reg done_sync = 1'b0;
    reg [7:0] store_read = 8'd0;

    always @(posedge eth_b_rxc) begin
        done_meta  <= done;
        done_sync  <= done_meta;
        store_read <= done_sync ? result : 8'd0;
    end

    assign led = flag_seen ^ (^store_read);
`else
    assign led = flag_seen;
`endif

endmodule

`default_nettype wire
