// ============================================================================
// region_repair_top.v : four small counters named like the floorplan's units
// ============================================================================

module region_repair_unit (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    reg [7:0]  state;
    reg [17:0] memory [0:511];
    reg [17:0] word;

    always @(posedge clk)
        state <= {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]} ^ load;

    always @(posedge clk) begin
        memory[{1'b0, state}] <= {2{load, state[0]}};
        word <= memory[{1'b1, load}];
    end

    assign value = state ^ word[7:0] ^ word[16:9];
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
