// ============================================================================
// search_engine.v : behavioral search engine for the search_path testbench
// ============================================================================

`default_nettype none

`ifndef ENGINE_LATENCY
`define ENGINE_LATENCY 12
`endif

module search_engine #(
    parameter LATENCY = `ENGINE_LATENCY
) (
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

    // window of 9 rows by 26 columns, column 0 oldest
    reg [15:0] desc  [0:233];
    reg        valid [0:233];
    integer    rank  [0:224];

    integer r, c, p, q, key_p, key_q;

    function integer magnitude;
        input integer value;
        begin
            magnitude = (value < 0) ? -value : value;
        end
    endfunction

    function integer order_key;
        input integer dx;
        input integer dy;
        begin
            order_key = (((magnitude(dx) + magnitude(dy)) * 8 + magnitude(dy)) * 16 + (dy + 4)) * 32 + (dx + 12);
        end
    endfunction

    initial begin
        for (p = 0; p < 225; p = p + 1) begin
            key_p = order_key(p % 25 - 12, p / 25 - 4);
            rank[p] = 0;
            for (q = 0; q < 225; q = q + 1) begin
                key_q = order_key(q % 25 - 12, q / 25 - 4);
                if (key_q < key_p)
                    rank[p] = rank[p] + 1;
            end
        end
        for (p = 0; p < 234; p = p + 1) begin
            desc[p]  = 16'd0;
            valid[p] = 1'b0;
        end
    end

    function [4:0] popcount;
        input [15:0] value;
        integer b;
        begin
            popcount = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                popcount = popcount + {4'd0, value[b]};
        end
    endfunction

    // best candidate and margin for the reference at window column offset 0 or 1
    task best_of;
        input  [15:0] reference;
        input  integer first_column;
        output [8:0]  vector;
        output [4:0]  cost;
        output [4:0]  margin;
        integer best_cost, best_rank, second_cost, this_cost, this_rank, dx, dy;
        begin
            best_cost   = 99;
            best_rank   = 999;
            second_cost = 99;
            vector = 9'd0;
            for (r = 0; r < 9; r = r + 1) begin
                for (c = 0; c < 25; c = c + 1) begin
                    if (valid[r * 26 + first_column + c]) begin
                        dx = c - 12;
                        dy = r - 4;
                        this_cost = {27'd0, popcount(reference ^ desc[r * 26 + first_column + c])};
                        this_rank = rank[(dy + 4) * 25 + dx + 12];
                        if (this_cost < best_cost || (this_cost == best_cost && this_rank < best_rank)) begin
                            if (best_cost < second_cost)
                                second_cost = best_cost;
                            best_cost = this_cost;
                            best_rank = this_rank;
                            vector    = {dy[3:0], dx[4:0]};
                        end else if (this_cost < second_cost) begin
                            second_cost = this_cost;
                        end
                    end
                end
            end

            // no other valid candidate gives 16, no valid candidate cost 31
            if (best_cost == 99)
                best_cost = 31;
            cost   = best_cost[4:0];
            margin = (second_cost == 99) ? 5'd16 : second_cost[4:0] - best_cost[4:0];
        end
    endtask

    // fixed latency line
    reg        line_valid  [0:LATENCY-1];
    reg [1:0]  line_mask   [0:LATENCY-1];
    reg [17:0] line_vector [0:LATENCY-1];
    reg [9:0]  line_cost   [0:LATENCY-1];
    reg [9:0]  line_margin [0:LATENCY-1];

    reg [8:0] even_vector, odd_vector;
    reg [4:0] even_cost, odd_cost;
    reg [4:0] even_margin, odd_margin;
    integer k;

    // the window is shifted and searched within the same slot, so it is
    // updated with blocking assignments
    /* verilator lint_off BLKSEQ */
    always @(posedge clk) begin
        if (rst) begin
            for (k = 0; k < LATENCY; k = k + 1)
                line_valid[k] <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (slot_start) begin
                for (r = 0; r < 9; r = r + 1) begin
                    for (c = 0; c < 24; c = c + 1) begin
                        desc[r * 26 + c]  = desc[r * 26 + c + 2];
                        valid[r * 26 + c] = valid[r * 26 + c + 2] && !row_start;
                    end
                    desc[r * 26 + 24]  = cand[32 * r +: 16];
                    desc[r * 26 + 25]  = cand[32 * r + 16 +: 16];
                    valid[r * 26 + 24] = cand_valid[2 * r];
                    valid[r * 26 + 25] = cand_valid[2 * r + 1];
                end
                best_of(ref_desc[15:0], 0, even_vector, even_cost, even_margin);
                best_of(ref_desc[31:16], 1, odd_vector, odd_cost, odd_margin);
            end
            line_valid[0]  <= slot_start && (ref_valid != 2'b00);
            line_mask[0]   <= ref_valid;
            line_vector[0] <= {odd_vector, even_vector};
            line_cost[0]   <= {odd_cost, even_cost};
            line_margin[0] <= {odd_margin, even_margin};
            for (k = 1; k < LATENCY; k = k + 1) begin
                line_valid[k]  <= line_valid[k - 1];
                line_mask[k]   <= line_mask[k - 1];
                line_vector[k] <= line_vector[k - 1];
                line_cost[k]   <= line_cost[k - 1];
                line_margin[k] <= line_margin[k - 1];
            end
            result_valid  <= line_valid[LATENCY - 1];
            result_mask   <= line_mask[LATENCY - 1];
            result_vector <= line_vector[LATENCY - 1];
            result_cost   <= line_cost[LATENCY - 1];
            result_margin <= line_margin[LATENCY - 1];
        end
    end
    /* verilator lint_on BLKSEQ */

endmodule

`default_nettype wire
