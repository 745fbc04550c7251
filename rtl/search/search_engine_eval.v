// ============================================================================
// search_engine_eval.v : one Hamming evaluator, two register stages
// ============================================================================

`default_nettype none

module search_engine_eval (
    input  wire        clk,
    input  wire [15:0] cand,
    input  wire        cand_invalid,
    input  wire [15:0] ref_desc,
    output reg  [4:0]  cost
);

    wire [15:0] diff = cand ^ ref_desc;

    // pair and quad counts
    wire [15:0] pair;
    wire [11:0] quad;
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : pair_count
            assign pair[2*k +: 2] = {1'b0, diff[2*k]} + {1'b0, diff[2*k+1]};
        end
        for (k = 0; k < 4; k = k + 1) begin : quad_count
            assign quad[3*k +: 3] = {1'b0, pair[4*k +: 2]} + {1'b0, pair[4*k+2 +: 2]};
        end
    endgenerate

    // half counts
    reg [3:0] count_low;
    reg [3:0] count_high;
    reg       invalid;
    always @(posedge clk) begin
        count_low  <= {1'b0, quad[2:0]} + {1'b0, quad[5:3]};
        count_high <= {1'b0, quad[8:6]} + {1'b0, quad[11:9]};
        invalid    <= cand_invalid;
    end

    // An excluded candidate reads as cost 31, above any real cost (16 at
    // most). The set maps onto the flip-flop's own synchronous set.
    always @(posedge clk) begin
        if (invalid)
            cost <= 5'd31;
        else
            cost <= {1'b0, count_low} + {1'b0, count_high};
    end

endmodule

`default_nettype wire
