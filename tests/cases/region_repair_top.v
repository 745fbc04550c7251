// ============================================================================
// region_repair_top.v : four small counters named like the floorplan's units
// ============================================================================

module region_repair_unit (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    reg [7:0] state;

    always @(posedge clk)
        state <= {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]} ^ load;

    assign value = state;
endmodule

module region_repair_top (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    wire [7:0] a, b, c, d;

    region_repair_unit camera_a (.clk(clk), .load(load),      .value(a));
    region_repair_unit camera_b (.clk(clk), .load(a),         .value(b));
    region_repair_unit store    (.clk(clk), .load(b),         .value(c));
    region_repair_unit clocks   (.clk(clk), .load(c),         .value(d));

    assign value = d;
endmodule
