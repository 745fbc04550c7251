// ============================================================================
// tb_search_engine.v : random slot traffic against a brute-force search
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_search_engine;

    parameter MAX_WIDTH = 1280;

    localparam integer MAX_COLUMNS = MAX_WIDTH + 40;
    localparam integer LATENCY     = 19;
    localparam integer QUEUE       = 64;

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------
    integer seed;
    integer rows;
    integer width;
    integer image_height;
    integer fault_slot;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rows=%d", rows))
            rows = 12;
        if (!$value$plusargs("width=%d", width))
            width = 96;
        if (!$value$plusargs("image_height=%d", image_height))
            image_height = 0;
        if (!$value$plusargs("fault=%d", fault_slot))
            fault_slot = -1;
        if (width > MAX_WIDTH || width < 2 || width % 2 != 0) begin
            $display("FAIL: width %0d not supported", width);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          slot_start = 1'b0;
    reg          row_start = 1'b0;
    reg  [287:0] cand = 288'd0;
    reg  [17:0]  cand_valid = 18'd0;
    reg  [31:0]  ref_desc = 32'd0;
    reg  [1:0]   ref_valid = 2'd0;
    wire         result_valid;
    wire [1:0]   result_mask;
    wire [17:0]  result_vector;
    wire [9:0]   result_cost;
    wire [9:0]   result_margin;

    always #5 clk = ~clk;

    search_engine dut (
        .clk           (clk),
        .rst           (rst),
        .slot_start    (slot_start),
        .row_start     (row_start),
        .cand          (cand),
        .cand_valid    (cand_valid),
        .ref_desc      (ref_desc),
        .ref_valid     (ref_valid),
        .result_valid  (result_valid),
        .result_mask   (result_mask),
        .result_vector (result_vector),
        .result_cost   (result_cost),
        .result_margin (result_margin)
    );

    // ------------------------------------------------------------------------
    // Rank table, straight from the ordering rule
    // ------------------------------------------------------------------------
    function integer magnitude(input integer value);
        magnitude = (value < 0) ? -value : value;
    endfunction

    // (|dx|+|dy|, |dy|, dy, dx) ascending
    function earlier(input integer ax, input integer ay, input integer bx, input integer by);
        begin
            if (magnitude(ax) + magnitude(ay) != magnitude(bx) + magnitude(by))
                earlier = (magnitude(ax) + magnitude(ay) < magnitude(bx) + magnitude(by));
            else if (magnitude(ay) != magnitude(by))
                earlier = (magnitude(ay) < magnitude(by));
            else if (ay != by)
                earlier = (ay < by);
            else
                earlier = (ax < bx);
        end
    endfunction

    integer rank_table [0:224];
    integer ax, ay, bx, by;
    initial begin
        for (ay = -4; ay <= 4; ay = ay + 1)
            for (ax = -12; ax <= 12; ax = ax + 1) begin
                rank_table[(ay + 4) * 25 + ax + 12] = 0;
                for (by = -4; by <= 4; by = by + 1)
                    for (bx = -12; bx <= 12; bx = bx + 1)
                        if (earlier(bx, by, ax, ay))
                            rank_table[(ay + 4) * 25 + ax + 12] = rank_table[(ay + 4) * 25 + ax + 12] + 1;
            end
        // spot checks of the listed start of the order
        if (rank_table[4 * 25 + 12] != 0 || rank_table[4 * 25 + 11] != 1 ||
            rank_table[4 * 25 + 13] != 2 || rank_table[3 * 25 + 12] != 3 ||
            rank_table[5 * 25 + 12] != 4 || rank_table[4 * 25 + 10] != 5 ||
            rank_table[3 * 25 + 11] != 7 || rank_table[5 * 25 + 13] != 10 ||
            rank_table[2 * 25 + 12] != 11) begin
            $display("FAIL: rank table does not match the listed order");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Row images: column c is stored at index c + 12
    // ------------------------------------------------------------------------
    reg [15:0] cand_image [0:9*MAX_COLUMNS-1];
    reg        cand_ok    [0:9*MAX_COLUMNS-1];
    reg [15:0] ref_image  [0:MAX_COLUMNS-1];

    function [15:0] random_word(input integer unused);
        random_word = $random(seed);
    endfunction

    // mode 0 uniform, 1 few patterns (many ties), 2 sparse valid,
    // 3 one valid candidate per pixel (every 25th column, in a window row
    // that steps with the column), 4 all equal, 5 rows missing,
    // 6 one reference word against its complement with a few candidates
    // nearer (margins up to 16)
    //
    // image_row >= 0 gives the window rows of that row of an image_height
    // frame: a window row is present when it lies inside the frame, and
    // every candidate inside the image is valid.
    task fill_row(input integer mode, input integer image_row);
        integer row, column, index, flips, bit_index, lone_row;
        reg [15:0] patterns [0:3];
        reg        row_ok [0:8];
        reg [15:0] near;
        begin
            for (index = 0; index < 4; index = index + 1)
                patterns[index] = random_word(0);
            lone_row = $unsigned($random(seed)) % 9;
            for (row = 0; row < 9; row = row + 1)
                if (image_row >= 0)
                    row_ok[row] = (image_row + row - 4 >= 0) && (image_row + row - 4 < image_height);
                else
                    row_ok[row] = (mode != 5) || (row == 4) || (($random(seed) & 1) != 0);
            for (column = -12; column < width + 28; column = column + 1) begin
                case (mode)
                    1:       ref_image[column + 12] = patterns[$random(seed) & 3] ^ (16'd1 << ($random(seed) & 15));
                    4, 6:    ref_image[column + 12] = patterns[0];
                    default: ref_image[column + 12] = random_word(0);
                endcase
                for (row = 0; row < 9; row = row + 1) begin
                    index = row * MAX_COLUMNS + column + 12;
                    case (mode)
                        1:       cand_image[index] = patterns[$random(seed) & 3] ^ (16'd1 << ($random(seed) & 15));
                        4:       cand_image[index] = patterns[0];
                        6: begin
                            cand_image[index] = ~patterns[0];
                            if (($random(seed) & 63) == 0) begin
                                // flip a random number of bits back towards the reference
                                near  = patterns[0];
                                flips = $unsigned($random(seed)) % 17;
                                for (bit_index = 0; bit_index < flips; bit_index = bit_index + 1)
                                    near[bit_index] = ~near[bit_index];
                                cand_image[index] = near;
                            end
                        end
                        default: cand_image[index] = random_word(0);
                    endcase
                    if (image_row >= 0)
                        cand_ok[index] = 1'b1;
                    else
                        case (mode)
                            2:       cand_ok[index] = (($random(seed) & 15) == 0);
                            3:       cand_ok[index] = (column >= 0) && (column % 25 == 0)
                                                   && (row == (column / 25 + lone_row) % 9);
                            default: cand_ok[index] = (($random(seed) & 15) != 0) || (row == 4);
                        endcase
                    if (column < 0 || column >= width || !row_ok[row])
                        cand_ok[index] = 1'b0;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected result of one reference pixel
    // ------------------------------------------------------------------------
    // The margin is the least cost of the other valid candidates less the
    // winner's cost, 16 with one valid candidate. With none it is not
    // defined, and it is not compared.
    reg [8:0] expect_vector;
    reg [4:0] expect_cost;
    reg [4:0] expect_margin;
    reg       expect_margin_defined;

    integer margins_compared  = 0;
    integer best_ties         = 0;
    integer margins_of_16     = 0;
    integer margins_undefined = 0;
    integer edge_pixels       = 0;
    integer corner_pixels     = 0;
    integer full_windows      = 0;
    integer margin_seen [0:16];
    integer margin_index;
    initial
        for (margin_index = 0; margin_index <= 16; margin_index = margin_index + 1)
            margin_seen[margin_index] = 0;

    task search_pixel(input integer x);
        integer dx, dy, cost, rank, best_rank, best_cost, column, index, valid_count, rows_present;
        integer bit_index;
        integer costs [0:224];
        integer at_best, second;
        reg [15:0] diff;
        begin
            best_cost    = 99;
            best_rank    = 999;
            valid_count  = 0;
            rows_present = 0;
            expect_vector = 9'd0;
            for (dy = -4; dy <= 4; dy = dy + 1) begin
                if (cand_ok[(dy + 4) * MAX_COLUMNS + x + 12])
                    rows_present = rows_present + 1;
                for (dx = -12; dx <= 12; dx = dx + 1) begin
                    column = x + dx;
                    index  = (dy + 4) * MAX_COLUMNS + column + 12;
                    costs[(dy + 4) * 25 + dx + 12] = -1;
                    if (cand_ok[index]) begin
                        valid_count = valid_count + 1;
                        diff = cand_image[index] ^ ref_image[x + 12];
                        cost = 0;
                        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                            cost = cost + diff[bit_index];
                        costs[(dy + 4) * 25 + dx + 12] = cost;
                        rank = rank_table[(dy + 4) * 25 + dx + 12];
                        if (cost < best_cost || (cost == best_cost && rank < best_rank)) begin
                            best_cost = cost;
                            best_rank = rank;
                            expect_vector = {dy[3:0], dx[4:0]};
                        end
                    end
                end
            end

            // second pass over every valid candidate but the winner
            second  = 99;
            at_best = 0;
            for (index = 0; index < 225; index = index + 1)
                if (costs[index] >= 0 && rank_table[index] != best_rank) begin
                    if (costs[index] < second)
                        second = costs[index];
                    if (costs[index] == best_cost)
                        at_best = at_best + 1;
                end

            // no valid candidate: every cost reads 31, so rank 0 wins
            if (valid_count == 0) begin
                best_cost     = 31;
                expect_vector = 9'd0;
            end
            expect_cost           = best_cost[4:0];
            expect_margin_defined = (valid_count != 0);
            if (valid_count == 1)
                expect_margin = 5'd16;
            else if (valid_count > 1)
                expect_margin = second - best_cost;
            else
                expect_margin = 5'd0;

            if (expect_margin_defined) begin
                margin_seen[expect_margin] = margin_seen[expect_margin] + 1;
                if (at_best != 0)
                    best_ties = best_ties + 1;
                if (expect_margin == 5'd16)
                    margins_of_16 = margins_of_16 + 1;
            end else begin
                margins_undefined = margins_undefined + 1;
            end
            if (image_height != 0) begin
                if (x < 12 || x >= width - 12)
                    edge_pixels = edge_pixels + 1;
                if ((x < 12 || x >= width - 12) && rows_present < 9)
                    corner_pixels = corner_pixels + 1;
                if (rows_present == 9)
                    full_windows = full_windows + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected-result queue and checker
    // ------------------------------------------------------------------------
    reg [1:0]  queue_mask   [0:QUEUE-1];
    reg [17:0] queue_vector [0:QUEUE-1];
    reg [9:0]  queue_cost   [0:QUEUE-1];
    reg [9:0]  queue_margin [0:QUEUE-1];
    reg [1:0]  queue_defined [0:QUEUE-1];
    integer    queue_time   [0:QUEUE-1];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    cycle = 0;
    integer    passed = 0;
    integer    failed = 0;
    integer    reported = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check(input condition, input [8*40-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 20) begin
                    reported = reported + 1;
                    $display("FAIL at cycle %0d: %0s", cycle, what);
                    if (what == "latency")
                        $display("      latency %0d cycles", cycle - queue_time[queue_head % QUEUE]);
                end
            end
        end
    endtask

    reg [17:0] field_mask;
    reg [9:0]  cost_mask;
    reg [9:0]  margin_mask;
    always @(posedge clk) begin
        if (result_valid) begin
            if (queue_head == queue_tail) begin
                check(1'b0, "result without a slot");
            end else begin
                field_mask = {{9{queue_mask[queue_head % QUEUE][1]}}, {9{queue_mask[queue_head % QUEUE][0]}}};
                cost_mask  = {{5{queue_mask[queue_head % QUEUE][1]}}, {5{queue_mask[queue_head % QUEUE][0]}}};
                check(cycle - queue_time[queue_head % QUEUE] == LATENCY, "latency");
                check(result_mask == queue_mask[queue_head % QUEUE], "mask");
                check(((result_vector ^ queue_vector[queue_head % QUEUE]) & field_mask) == 18'd0, "vector");
                check(((result_cost ^ queue_cost[queue_head % QUEUE]) & cost_mask) == 10'd0, "cost");
                margin_mask = cost_mask & {{5{queue_defined[queue_head % QUEUE][1]}},
                                           {5{queue_defined[queue_head % QUEUE][0]}}};
                if (margin_mask != 10'd0) begin
                    check(((result_margin ^ queue_margin[queue_head % QUEUE]) & margin_mask) == 10'd0, "margin");
                    margins_compared = margins_compared + (margin_mask[0] ? 1 : 0) + (margin_mask[5] ? 1 : 0);
                end
                if (((result_margin ^ queue_margin[queue_head % QUEUE]) & margin_mask) != 10'd0 && reported < 20)
                    $display("      got margin %0d/%0d, expected %0d/%0d (even/odd, mask %b%b)",
                             result_margin[4:0], result_margin[9:5], queue_margin[queue_head % QUEUE][4:0],
                             queue_margin[queue_head % QUEUE][9:5], margin_mask[5], margin_mask[0]);
                if (((result_vector ^ queue_vector[queue_head % QUEUE]) & field_mask) != 18'd0 && reported < 20)
                    $display("      got vector %h cost %h, expected %h cost %h (mask %b)",
                             result_vector, result_cost, queue_vector[queue_head % QUEUE],
                             queue_cost[queue_head % QUEUE], queue_mask[queue_head % QUEUE]);
                queue_head = queue_head + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot driver
    // ------------------------------------------------------------------------
    integer slot_count = 0;

    task scramble_inputs;
        integer index;
        begin
            for (index = 0; index < 9; index = index + 1)
                cand[32*index +: 32] = {random_word(0), random_word(0)};
            cand_valid = $random(seed);
            ref_desc   = {random_word(0), random_word(0)};
            ref_valid  = $random(seed);
            row_start  = $random(seed);
        end
    endtask

    task drive_slot(input integer k, input integer first);
        integer row, column, index, x;
        reg [17:0] vector;
        reg [9:0]  cost;
        reg [9:0]  margin;
        reg [1:0]  defined;
        begin
            x = 2 * k - 24;
            for (row = 0; row < 9; row = row + 1) begin
                for (column = 0; column < 2; column = column + 1) begin
                    index = row * MAX_COLUMNS + 2 * k - 12 + column + 12;
                    cand[32*row + 16*column +: 16] = cand_image[index];
                    cand_valid[2*row + column]     = cand_ok[index];
                end
            end
            // fault injection: the device sees a perfect match that the
            // model does not know about
            if (slot_count == fault_slot)
                cand[4*32 +: 16] = ref_image[x + 12];
            ref_desc[15:0]  = ref_image[x + 12];
            ref_desc[31:16] = ref_image[x + 13];
            ref_valid[0]    = (x >= 0 && x < width);
            ref_valid[1]    = (x + 1 >= 0 && x + 1 < width);
            row_start       = first;
            slot_start      = 1'b1;

            if (ref_valid != 2'b00) begin
                vector = 18'd0;
                cost   = 10'd0;
                margin = 10'd0;
                defined = 2'b00;
                if (ref_valid[0]) begin
                    search_pixel(x);
                    vector[8:0] = expect_vector;
                    cost[4:0]   = expect_cost;
                    margin[4:0] = expect_margin;
                    defined[0]  = expect_margin_defined;
                end
                if (ref_valid[1]) begin
                    search_pixel(x + 1);
                    vector[17:9] = expect_vector;
                    cost[9:5]    = expect_cost;
                    margin[9:5]  = expect_margin;
                    defined[1]   = expect_margin_defined;
                end
                queue_mask[queue_tail % QUEUE]   = ref_valid;
                queue_vector[queue_tail % QUEUE] = vector;
                queue_cost[queue_tail % QUEUE]   = cost;
                queue_margin[queue_tail % QUEUE] = margin;
                queue_defined[queue_tail % QUEUE] = defined;
                queue_time[queue_tail % QUEUE]   = cycle;
                queue_tail = queue_tail + 1;
            end
            slot_count = slot_count + 1;

            @(posedge clk);
            #1;
            slot_start = 1'b0;
            scramble_inputs;
            repeat (4) begin
                @(posedge clk);
                #1;
                scramble_inputs;
            end
        end
    endtask

    task idle(input integer cycles);
        begin
            repeat (cycles) begin
                @(posedge clk);
                #1;
                scramble_inputs;
            end
        end
    endtask

    // gaps: mostly back to back, sometimes a few idle cycles
    task run_row(input integer mode, input integer gap_mode, input integer image_row);
        integer k, slots;
        begin
            fill_row(mode, image_row);
            slots = (width + 24) / 2;
            for (k = 0; k < slots; k = k + 1) begin
                drive_slot(k, k == 0);
                if (gap_mode != 0 && ($random(seed) & 7) == 0)
                    idle($random(seed) & 7);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Image rows of a full-size run
    // ------------------------------------------------------------------------
    // The top five and bottom five rows lack window rows, the middle rows
    // have all nine. Each of the 12 rows is run with each descriptor mode
    // once every 48 rows.
    function integer image_row_of(input integer index);
        integer slot;
        begin
            slot = index % 12;
            if (slot < 5)
                image_row_of = slot;
            else if (slot < 7)
                image_row_of = image_height / 2 - 6 + slot;
            else
                image_row_of = image_height - 12 + slot;
        end
    endfunction

    function integer image_mode(input integer index);
        case ((index + index / 12) % 4)
            0:       image_mode = 0;
            1:       image_mode = 1;
            2:       image_mode = 4;
            default: image_mode = 6;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer row_index;
    integer stop_slot;
    initial begin
        #1;
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        scramble_inputs;
        idle(3);

        for (row_index = 0; row_index < rows; row_index = row_index + 1) begin
            if (image_height != 0)
                run_row(image_mode(row_index), row_index % 3, image_row_of(row_index));
            else
                run_row(row_index % 7, row_index % 3, -1);
            idle(($random(seed) & 15) == 0 ? 0 : ($random(seed) & 31));
        end

        // reset in mid-row drops the slots in flight, then a slot right after
        fill_row(0, -1);
        stop_slot = 20;
        for (row_index = 0; row_index < stop_slot; row_index = row_index + 1)
            drive_slot(row_index, row_index == 0);
        rst = 1'b1;
        @(posedge clk);
        #1;
        queue_head = queue_tail;
        rst = 1'b0;
        run_row(1, 0, -1);

        idle(LATENCY + 10);
        check(queue_head == queue_tail, "results missing at end");

        // the run must have met the cases it is meant for
        check(margins_compared > 0, "margins compared");
        check(best_ties > 0, "ties at the best cost");
        check(margins_of_16 > 0, "margins of 16");
        if (image_height != 0) begin
            check(full_windows > 0, "pixels with all nine window rows");
            check(corner_pixels > 0, "corner pixels");
        end

        $display("%0d slots driven", slot_count);
        $display("%0d margins compared, %0d not defined (no valid candidate), %0d ties at the best cost, %0d of 16",
                 margins_compared, margins_undefined, best_ties, margins_of_16);
        $display("%0d pixels with nine window rows, %0d in the 12 edge columns, %0d of them with rows outside",
                 full_windows, edge_pixels, corner_pixels);
        for (margin_index = 0; margin_index <= 16; margin_index = margin_index + 1)
            $write("%0s%0d", margin_index == 0 ? "margin histogram " : " ", margin_seen[margin_index]);
        $write("\n");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
