// ============================================================================
// search_engine.v : census Hamming search, 225 candidates per pixel
// ============================================================================

`default_nettype none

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

    // ------------------------------------------------------------------------
    // Evaluator geometry
    // ------------------------------------------------------------------------
    // Each window row holds 24 columns in a shift chain that steps one column
    // at the end of phases 0 and 2. Ten evaluators per row sit on fixed taps.
    // Direct evaluators read taps 0, 5, 10, 15, 20 and see the chain one phase
    // ahead of the delayed evaluators, which read taps 3, 8, 13, 18, 23
    // through one register. Together a direct and a delayed evaluator cover
    // five dx values of both reference pixels in one slot:
    //
    //   phase             0      1      2      3      4
    //   direct  (d)       E d    E d+1  O d    E d+2  O d+1
    //   delayed (d+3)     E d+3  O d+2  E d+4  O d+3  O d+4
    //
    // with d = -12, -7, -2, 3, 8 (E even reference, O odd reference).
    localparam integer COLUMNS = 24;

    function integer magnitude(input integer value);
        magnitude = (value < 0) ? -value : value;
    endfunction

    function integer base_dx(input integer delayed, input integer block);
        base_dx = (delayed != 0) ? 5 * block - 9 : 5 * block - 12;
    endfunction

    // Leaf classes. Within a class every evaluator moves dx by the same
    // offset in each phase and dx never changes sign, so the rank order of
    // the class is the same in all five phases.
    //   0  direct,  blocks 0-2, dx <= 0      2  delayed, blocks 0-1, dx < 0
    //   1  direct,  blocks 3-4, dx > 0       3  delayed, blocks 2-4, dx >= 0
    function integer class_delayed(input integer class_index);
        class_delayed = (class_index >= 2) ? 1 : 0;
    endfunction

    function integer class_first_block(input integer class_index);
        case (class_index)
            0:       class_first_block = 0;
            1:       class_first_block = 3;
            2:       class_first_block = 0;
            default: class_first_block = 2;
        endcase
    endfunction

    function integer class_size(input integer class_index);
        class_size = (class_index == 0 || class_index == 3) ? 27 : 18;
    endfunction

    function integer member_dx(input integer class_index, input integer member);
        member_dx = base_dx(class_delayed(class_index),
                            class_first_block(class_index) + member / 9);
    endfunction

    function integer member_dy(input integer member);
        member_dy = member % 9 - 4;
    endfunction

    // order key (|dx|+|dy|, |dy|, dy > 0, dx > 0), unique per (dx, dy)
    function integer order_key(input integer dx, input integer dy);
        order_key = 32 * (magnitude(dx) + magnitude(dy)) + 4 * magnitude(dy)
                  + 2 * (dy > 0 ? 1 : 0) + (dx > 0 ? 1 : 0);
    endfunction

    function integer member_position(input integer class_index, input integer member);
        integer other;
        integer key;
        begin
            key = order_key(member_dx(class_index, member), member_dy(member));
            member_position = 0;
            for (other = 0; other < class_size(class_index); other = other + 1)
                if (order_key(member_dx(class_index, other), member_dy(other)) < key)
                    member_position = member_position + 1;
        end
    endfunction

    function integer evaluator_index(input integer class_index, input integer member);
        evaluator_index = 45 * class_delayed(class_index) + 5 * (member % 9)
                        + class_first_block(class_index) + member / 9;
    endfunction

    // phase-0 key fields of a member: {|dx|+|dy|, |dy|, dy > 0, zero}
    // where zero marks dx = 1 in class 3, which reaches dx = 0 in phase 1
    function integer member_fields(input integer class_index, input integer member);
        integer dx;
        integer dy;
        begin
            dx = member_dx(class_index, member);
            dy = member_dy(member);
            member_fields = 32 * (magnitude(dx) + magnitude(dy)) + 4 * magnitude(dy)
                          + 2 * (dy > 0 ? 1 : 0) + (dx == 1 ? 1 : 0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot inputs and phase
    // ------------------------------------------------------------------------
    reg  [287:0] in_cand;
    reg  [17:0]  in_cand_invalid;
    reg  [31:0]  in_ref;
    reg          in_row_start;
    reg          slot_loaded;
    reg  [4:0]   phase;

    always @(posedge clk) begin
        if (slot_start) begin
            in_cand         <= cand;
            in_cand_invalid <= ~cand_valid;
            in_ref          <= ref_desc;
            in_row_start    <= row_start;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_loaded <= 1'b0;
            phase       <= 5'd0;
        end else begin
            slot_loaded <= slot_start;
            phase       <= {phase[3:0], slot_loaded};
        end
    end

    // phase tags follow the data down the pipeline
    localparam integer TAG_DEPTH = 11;
    reg [5*TAG_DEPTH-1:0] phase_line;
    always @(posedge clk) begin
        if (rst)
            phase_line <= {5*TAG_DEPTH{1'b0}};
        else
            phase_line <= {phase_line[5*TAG_DEPTH-6:0], phase};
    end

    wire [4:1] key_tag    = phase_line[5*6+1 +: 4];
    wire [4:0] acc_tag    = phase_line[5*9 +: 5];
    wire [4:0] second_tag = phase_line[5*10 +: 5];

    reg out_last;
    always @(posedge clk) begin
        if (rst)
            out_last <= 1'b0;
        else
            out_last <= second_tag[4];
    end

    // reference validity, slot_loaded to output
    localparam integer VALID_DEPTH = 18;
    reg [2*VALID_DEPTH-1:0] valid_line;
    always @(posedge clk) begin
        if (rst)
            valid_line <= {2*VALID_DEPTH{1'b0}};
        else if (slot_start)
            valid_line <= {valid_line[2*VALID_DEPTH-3:0], ref_valid};
        else
            valid_line <= {valid_line[2*VALID_DEPTH-3:0], 2'b00};
    end

    // ------------------------------------------------------------------------
    // Reference buses
    // ------------------------------------------------------------------------
    reg [15:0] ref_direct;
    reg [15:0] ref_delayed;
    always @(posedge clk) begin
        ref_direct  <= (phase[1] | phase[3])            ? in_ref[31:16] : in_ref[15:0];
        ref_delayed <= (phase[0] | phase[2] | phase[3]) ? in_ref[31:16] : in_ref[15:0];
    end

    // ------------------------------------------------------------------------
    // Window rows and evaluators
    // ------------------------------------------------------------------------
    wire window_shift = phase[0] | phase[2];
    wire window_clear = rst | (slot_loaded & in_row_start);

    wire [5*90-1:0] eval_cost;

    genvar row, block;
    generate
        for (row = 0; row < 9; row = row + 1) begin : window_row
            reg  [16*COLUMNS-1:0] column;
            reg  [COLUMNS-1:0]    column_invalid;

            wire [15:0] next_column  = phase[0] ? in_cand[32*row +: 16] : in_cand[32*row+16 +: 16];
            wire        next_invalid = phase[0] ? in_cand_invalid[2*row] : in_cand_invalid[2*row+1];

            always @(posedge clk)
                if (window_shift)
                    column <= {next_column, column[16*COLUMNS-1:16]};

            always @(posedge clk) begin
                if (window_clear)
                    column_invalid <= {COLUMNS{1'b1}};
                else if (window_shift)
                    column_invalid <= {next_invalid, column_invalid[COLUMNS-1:1]};
            end

            for (block = 0; block < 5; block = block + 1) begin : tap
                localparam integer DIRECT  = 5 * block;
                localparam integer DELAYED = 5 * block + 3;

                reg [15:0] delayed_column;
                reg        delayed_invalid;
                always @(posedge clk) begin
                    delayed_column  <= column[16*DELAYED +: 16];
                    delayed_invalid <= column_invalid[DELAYED];
                end

                search_engine_eval direct_eval (
                    .clk          (clk),
                    .cand         (column[16*DIRECT +: 16]),
                    .cand_invalid (column_invalid[DIRECT]),
                    .ref_desc     (ref_direct),
                    .cost         (eval_cost[5*(5*row+block) +: 5])
                );

                search_engine_eval delayed_eval (
                    .clk          (clk),
                    .cand         (delayed_column),
                    .cand_invalid (delayed_invalid),
                    .ref_desc     (ref_delayed),
                    .cost         (eval_cost[5*(45+5*row+block) +: 5])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Class trees and order keys
    // ------------------------------------------------------------------------
    // class result {cost[4:0], key[9:0]}, second cost one cycle later
    wire [15*4-1:0] class_result;
    wire [5*4-1:0]  class_second;

    // dx offset per phase: direct 0 1 0 2 1, delayed 0 -1 1 0 1
    wire [1:0] direct_offset = {key_tag[3], key_tag[1] | key_tag[4]};
    wire       delayed_up    = key_tag[2] | key_tag[4];
    wire       delayed_down  = key_tag[1];

    genvar class_index, member;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : leaf_class
            localparam integer SIZE = class_size(class_index);

            // leaves and key fields in rank order
            wire [5*SIZE-1:0] leaf_cost;
            wire [10*32-1:0]  fields_table;
            for (member = 0; member < SIZE; member = member + 1) begin : leaf
                localparam integer POSITION = member_position(class_index, member);
                localparam integer EVAL     = evaluator_index(class_index, member);
                localparam integer FIELDS   = member_fields(class_index, member);
                assign leaf_cost[5*POSITION +: 5]     = eval_cost[5*EVAL +: 5];
                assign fields_table[10*POSITION +: 10] = FIELDS[9:0];
            end
            if (SIZE < 32) begin : unused_fields
                assign fields_table[10*32-1:10*SIZE] = {10*(32-SIZE){1'b0}};
            end

            wire [4:0] best_cost;
            wire [4:0] best_position;
            wire [4:0] second_cost;

            search_engine_tree #(
                .LEAVES        (SIZE),
                .LEVELS        (5)
            ) tree (
                .clk           (clk),
                .leaf_cost     (leaf_cost),
                .best_cost     (best_cost),
                .best_position (best_position),
                .second_cost   (second_cost)
            );

            wire [9:0] fields = fields_table[10*best_position +: 10];

            // distance at this phase
            reg [4:0] distance;
            reg       dx_positive;
            always @(*) begin
                if (class_index < 2) begin
                    if (class_index == 0)
                        distance = fields[9:5] - {3'd0, direct_offset};
                    else
                        distance = fields[9:5] + {3'd0, direct_offset};
                end else begin
                    if (class_index == 2)
                        distance = fields[9:5] - {4'd0, delayed_up} + {4'd0, delayed_down};
                    else
                        distance = fields[9:5] + {4'd0, delayed_up} - {4'd0, delayed_down};
                end
                case (class_index)
                    0, 2:    dx_positive = 1'b0;
                    1:       dx_positive = 1'b1;
                    default: dx_positive = ~(fields[0] & delayed_down);
                endcase
            end

            reg [14:0] result_q;
            reg [4:0]  second_q;
            always @(posedge clk) begin
                result_q <= {best_cost, distance, fields[4:1], dx_positive};
                second_q <= second_cost;
            end
            assign class_result[15*class_index +: 15] = result_q;
            assign class_second[5*class_index +: 5]   = second_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merges and accumulation
    // ------------------------------------------------------------------------
    // Least (cost, key) wins. Each second cost trails its best by one cycle
    // and keeps the least loser, as in the class trees.
    function [4:0] least(input [4:0] first, input [4:0] other);
        least = (other < first) ? other : first;
    endfunction

    // class pairs
    wire take_direct  = class_result[15 +: 15] < class_result[0 +: 15];
    wire take_delayed = class_result[45 +: 15] < class_result[30 +: 15];

    reg [14:0] direct_best;
    reg [14:0] delayed_best;
    reg        direct_take;
    reg        delayed_take;
    reg [4:0]  direct_loser;
    reg [4:0]  delayed_loser;
    always @(posedge clk) begin
        direct_best   <= take_direct  ? class_result[15 +: 15] : class_result[0 +: 15];
        delayed_best  <= take_delayed ? class_result[45 +: 15] : class_result[30 +: 15];
        direct_take   <= take_direct;
        delayed_take  <= take_delayed;
        direct_loser  <= take_direct  ? class_result[10 +: 5]  : class_result[25 +: 5];
        delayed_loser <= take_delayed ? class_result[40 +: 5]  : class_result[55 +: 5];
    end

    reg [4:0] direct_second;
    reg [4:0] delayed_second;
    always @(posedge clk) begin
        direct_second  <= least(direct_loser,  direct_take  ? class_second[5 +: 5]  : class_second[0 +: 5]);
        delayed_second <= least(delayed_loser, delayed_take ? class_second[15 +: 5] : class_second[10 +: 5]);
    end

    // both types, and both held for the accumulators
    wire take_both = delayed_best < direct_best;

    reg [14:0] both_best;
    reg [14:0] direct_hold;
    reg [14:0] delayed_hold;
    reg        both_take;
    reg [4:0]  both_loser;
    always @(posedge clk) begin
        both_best    <= take_both ? delayed_best : direct_best;
        direct_hold  <= direct_best;
        delayed_hold <= delayed_best;
        both_take    <= take_both;
        both_loser   <= take_both ? direct_best[14:10] : delayed_best[14:10];
    end

    reg [4:0] both_second;
    reg [4:0] direct_hold_second;
    reg [4:0] delayed_hold_second;
    always @(posedge clk) begin
        both_second         <= least(both_loser, both_take ? delayed_second : direct_second);
        direct_hold_second  <= direct_second;
        delayed_hold_second <= delayed_second;
    end

    // even: phase 0 both, 1 direct, 2 delayed, 3 direct
    // odd:  phase 1 delayed, 2 direct, 3 delayed, 4 both
    reg  [14:0] even_acc;
    reg  [14:0] odd_acc;
    wire [14:0] even_in   = acc_tag[2] ? delayed_hold : direct_hold;
    wire [14:0] odd_in    = acc_tag[2] ? direct_hold : acc_tag[3] ? delayed_hold : both_best;
    wire        even_take = even_in < even_acc;
    wire        odd_take  = odd_in < odd_acc;

    reg         even_take_q;
    reg         odd_take_q;
    reg  [4:0]  even_loser;
    reg  [4:0]  odd_loser;
    always @(posedge clk) begin
        if (acc_tag[0])
            even_acc <= both_best;
        else if (acc_tag[1] | acc_tag[2] | acc_tag[3])
            even_acc <= even_take ? even_in : even_acc;

        if (acc_tag[1])
            odd_acc <= delayed_hold;
        else if (acc_tag[2] | acc_tag[3] | acc_tag[4])
            odd_acc <= odd_take ? odd_in : odd_acc;

        even_take_q <= even_take;
        odd_take_q  <= odd_take;
        even_loser  <= even_take ? even_acc[14:10] : even_in[14:10];
        odd_loser   <= odd_take  ? odd_acc[14:10]  : odd_in[14:10];
    end

    reg  [4:0] even_second;
    reg  [4:0] odd_second;
    wire [4:0] even_in_second = second_tag[2] ? delayed_hold_second : direct_hold_second;
    wire [4:0] odd_in_second  = second_tag[2] ? direct_hold_second
                              : second_tag[3] ? delayed_hold_second : both_second;
    always @(posedge clk) begin
        if (second_tag[0])
            even_second <= both_second;
        else if (second_tag[1] | second_tag[2] | second_tag[3])
            even_second <= least(even_loser, even_take_q ? even_in_second : even_second);

        if (second_tag[1])
            odd_second <= delayed_hold_second;
        else if (second_tag[2] | second_tag[3] | second_tag[4])
            odd_second <= least(odd_loser, odd_take_q ? odd_in_second : odd_second);
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    function [8:0] vector_of(input [9:0] key);
        reg [4:0] dx_magnitude;
        reg [3:0] dy_magnitude;
        begin
            dy_magnitude = {1'b0, key[4:2]};
            dx_magnitude = key[9:5] - {2'd0, key[4:2]};
            vector_of    = {key[1] ? dy_magnitude : -dy_magnitude,
                            key[0] ? dx_magnitude : -dx_magnitude};
        end
    endfunction

    // 16 when no second valid candidate exists
    function [4:0] margin_of(input [4:0] best, input [4:0] second);
        margin_of = (second == 5'd31) ? 5'd16 : second - best;
    endfunction

    // best values first, margins one cycle later with the outputs
    reg [17:0] staged_vector;
    reg [9:0]  staged_cost;
    always @(posedge clk) begin
        if (second_tag[4]) begin
            staged_vector <= {vector_of(odd_acc[9:0]), vector_of(even_acc[9:0])};
            staged_cost   <= {odd_acc[14:10], even_acc[14:10]};
        end
    end

    wire [1:0] out_valid = valid_line[2*(VALID_DEPTH-1) +: 2];

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_mask  <= 2'b00;
        end else begin
            result_valid <= out_last & (|out_valid);
            result_mask  <= out_last ? out_valid : 2'b00;
        end
    end

    always @(posedge clk) begin
        if (out_last) begin
            result_vector <= staged_vector;
            result_cost   <= staged_cost;
            result_margin <= {margin_of(staged_cost[9:5], odd_second),
                              margin_of(staged_cost[4:0], even_second)};
        end
    end

endmodule

`default_nettype wire
