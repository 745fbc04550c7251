// ============================================================================
// region_repair_top.v : small counters named like the floorplan's units
// ============================================================================

module region_repair_ram (
    input  wire       clk,
    input  wire [7:0] state,
    input  wire [7:0] load,
    output reg [17:0] word
);
    reg [17:0] memory [0:511];

    always @(posedge clk) begin
        memory[{1'b0, state}] <= {2{load, state[0]}};
        word <= memory[{1'b1, load}];
    end
endmodule

// The block RAM of each unit is named like the memories that the floorplan
// holds to block RAM regions (camera record FIFOs, port framer FIFOs).
module region_repair_unit (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    reg [7:0]  state;
    wire [17:0] word;

    always @(posedge clk)
        state <= {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]} ^ load;

    region_repair_ram record_fifo (.clk(clk), .state(state), .load(load), .word(word));

    assign value = state ^ word[7:0] ^ word[16:9];
endmodule

module region_repair_framer (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    reg [7:0]  state;
    wire [17:0] word;

    always @(posedge clk)
        state <= state + load;

    region_repair_ram input_fifo (.clk(clk), .state(state), .load(load), .word(word));

    assign value = state ^ word[7:0] ^ word[16:9];
endmodule

module region_repair_port (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    region_repair_framer framer (.clk(clk), .load(load), .value(value));
endmodule

module region_repair_top (
    input  wire       clk,
    input  wire [7:0] load,
    output wire [7:0] value
);
    wire [7:0] a, b, c, d, e, f, g;

    region_repair_unit camera_a (.clk(clk), .load(load),      .value(a));
    region_repair_unit camera_b (.clk(clk), .load(a),         .value(b));
    region_repair_unit store    (.clk(clk), .load(b),         .value(c));
    region_repair_unit clocks   (.clk(clk), .load(c),         .value(d));

    region_repair_port port_a   (.clk(clk), .load(d),         .value(e));
    region_repair_port port_b   (.clk(clk), .load(e),         .value(f));
    region_repair_unit registers (.clk(clk), .load(f),        .value(g));

    assign value = g;
endmodule
