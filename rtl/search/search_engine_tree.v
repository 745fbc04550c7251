// ============================================================================
// search_engine_tree.v : pipelined least-cost tree over rank-sorted leaves
// ============================================================================

`default_nettype none

// Leaves arrive sorted by rank, lowest at position 0, and keep that order in
// every phase. The left input of each node therefore always holds the lower
// ranks, so a tie goes left and no rank is compared. The winner's position
// is built one bit per level.
module search_engine_tree #(
    parameter LEAVES = 27,
    parameter LEVELS = 5
) (
    input  wire               clk,
    input  wire [5*LEAVES-1:0] leaf_cost,
    output wire [4:0]         best_cost,
    output wire [4:0]         best_position,
    output wire [4:0]         second_cost      // one cycle after best_cost
);

    // ------------------------------------------------------------------------
    // Level sizes and offsets in the flat node vectors
    // ------------------------------------------------------------------------
    function integer level_size(input integer level);
        integer k;
        begin
            level_size = LEAVES;
            for (k = 0; k < level; k = k + 1)
                level_size = (level_size + 1) / 2;
        end
    endfunction

    function integer level_offset(input integer level);
        integer k;
        begin
            level_offset = 0;
            for (k = 0; k < level; k = k + 1)
                level_offset = level_offset + level_size(k);
        end
    endfunction

    localparam integer NODES = level_offset(LEVELS + 1);

    wire [5*NODES-1:0] node_cost;
    wire [5*NODES-1:0] node_position;

    // second costs exist from level 1 up, so their index starts after the leaves
    wire [5*(NODES-LEAVES)-1:0] node_second;

    // ------------------------------------------------------------------------
    // Leaves
    // ------------------------------------------------------------------------
    genvar level, index;
    generate
        for (index = 0; index < LEAVES; index = index + 1) begin : leaf
            assign node_cost[5*index +: 5]     = leaf_cost[5*index +: 5];
            assign node_position[5*index +: 5] = 5'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Node levels
    // ------------------------------------------------------------------------
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : stage
            for (index = 0; index < level_size(level); index = index + 1) begin : node
                localparam integer LEFT  = level_offset(level - 1) + 2 * index;
                localparam integer RIGHT = LEFT + 1;
                localparam integer SELF  = level_offset(level) + index;

                reg [4:0] cost_q;
                reg [4:0] position_q;

                assign node_cost[5*SELF +: 5]     = cost_q;
                assign node_position[5*SELF +: 5] = position_q;

                if (2 * index + 1 < level_size(level - 1)) begin : pair
                    wire [4:0] cost_left      = node_cost[5*LEFT +: 5];
                    wire [4:0] cost_right     = node_cost[5*RIGHT +: 5];
                    wire [4:0] position_left  = node_position[5*LEFT +: 5];
                    wire [4:0] position_right = node_position[5*RIGHT +: 5];
                    wire       take_right     = cost_right < cost_left;

                    always @(posedge clk) begin
                        cost_q     <= take_right ? cost_right : cost_left;
                        position_q <= (take_right ? position_right : position_left)
                                    | ({4'd0, take_right} << (level - 1));
                    end

                    // The second cost is the least loser along the winner's
                    // path. It trails the best cost by one cycle so that no
                    // stage holds two compares in series.
                    reg [4:0] loser_q;
                    reg [4:0] second_q;

                    always @(posedge clk)
                        loser_q <= take_right ? cost_left : cost_right;

                    if (level == 1) begin : first
                        always @(posedge clk)
                            second_q <= loser_q;
                    end else begin : inner
                        reg        take_q;
                        wire [4:0] kept = take_q ? node_second[5*(RIGHT-LEAVES) +: 5]
                                                 : node_second[5*(LEFT-LEAVES) +: 5];
                        always @(posedge clk) begin
                            take_q   <= take_right;
                            second_q <= (loser_q < kept) ? loser_q : kept;
                        end
                    end

                    assign node_second[5*(SELF-LEAVES) +: 5] = second_q;
                end else begin : pass
                    always @(posedge clk) begin
                        cost_q     <= node_cost[5*LEFT +: 5];
                        position_q <= node_position[5*LEFT +: 5];
                    end

                    // a lone leaf has no other candidate
                    reg [4:0] second_q;
                    if (level == 1) begin : first
                        always @(posedge clk)
                            second_q <= 5'd31;
                    end else begin : inner
                        always @(posedge clk)
                            second_q <= node_second[5*(LEFT-LEAVES) +: 5];
                    end
                    assign node_second[5*(SELF-LEAVES) +: 5] = second_q;
                end
            end
        end
    endgenerate

    localparam integer TOP = level_offset(LEVELS);

    assign best_cost     = node_cost[5*TOP +: 5];
    assign best_position = node_position[5*TOP +: 5];
    assign second_cost   = node_second[5*(TOP-LEAVES) +: 5];

endmodule

`default_nettype wire
