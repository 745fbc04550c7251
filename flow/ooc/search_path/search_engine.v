// ============================================================================
// search_engine.v : engine port load for out-of-context timing
// ============================================================================

`default_nettype none

// Captures every engine input at slot_start, as the engine's window
// registers do, and folds the captured bits into the outputs so that
// synthesis keeps the whole stripe read path.
module search_engine (
    input  wire          clk,
    input  wire          rst,
    input  wire          slot_start,
    input  wire          row_start,
    input  wire [287:0]  cand,
    input  wire [17:0]   cand_valid,
    input  wire [31:0]   ref_desc,
    input  wire [1:0]    ref_valid,
    output reg           result_valid,
    output reg  [1:0]    result_mask,
    output reg  [17:0]   result_vector,
    output reg  [9:0]    result_cost,
    output reg  [9:0]    result_margin
);

    reg [340:0] held;
    reg         fresh;

    always @(posedge clk) begin
        if (slot_start)
            held <= {row_start, cand, cand_valid, ref_desc, ref_valid};
        fresh <= slot_start && !rst;
    end

    integer b;
    reg [17:0] folded;
    always @(*) begin
        folded = 18'd0;
        for (b = 0; b < 341; b = b + 1)
            folded[b % 18] = folded[b % 18] ^ held[b];
    end

    always @(posedge clk) begin
        result_valid  <= fresh;
        result_mask   <= held[1:0];
        result_vector <= folded;
        result_cost   <= folded[9:0];
        result_margin <= folded[17:8];
    end

endmodule

`default_nettype wire
