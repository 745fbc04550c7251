// ============================================================================
// camera_fifo_tear.sv : read reset proof under torn pointer captures
// ============================================================================
`default_nettype none

// The two clocks are free inputs of a multiclock model (sby multiclock on),
// and a step is one tick of the solver's own clock (step_clock). The FIFO is
// built two entries deep, so that the unbounded engine can hold its memory.
module camera_fifo_tear #(
    parameter DEPTH_LOG2 = 1,
    parameter PTR        = DEPTH_LOG2 + 1
) (
    input wire           wr_clk,
    input wire           wr_rst,
    input wire           wr_en,
    input wire           wr_commit,
    input wire           rd_clk,
    input wire           search_rst,
    input wire           rd_pop,
    input wire [PTR-1:0] tear,
    input wire [PTR-1:0] read_tear
);

    (* gclk *) wire step_clock;

    // FIFO with its read reset copy
    // Every word carries the write position that it is stored at, counted
    // over one more bit than the FIFO's pointers (laps), so that a word read
    // from an entry that was not written in this lap is seen.
    localparam LAP = PTR + 1;

    wire           wr_init;
    wire [LAP-1:0] wr_data;
    wire           rd_rst;
    wire [LAP-1:0] rd_data;
    wire           rd_valid;

    reset_pipe search_copy (.clk(rd_clk), .rst_in(search_rst), .rst(rd_rst));

    camera_fifo #(
        .WIDTH      (LAP),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) fifo (
        .wr_clk    (wr_clk),
        .wr_init   (wr_init),
        .wr_rst    (wr_rst),
        .wr_en     (wr_en),
        .wr_data   (wr_data),
        .wr_commit (wr_commit),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_pop    (rd_pop),
        .rd_data   (rd_data),
        .rd_valid  (rd_valid),
        .rd_empty  ()
    );

    // Torn capture of the commit code
    // The first synchronizer stage is cut free and held to this model. At a
    // read clock edge it takes the commit code of the step before, as a
    // flip-flop does, except that a bit that changes in the same step can
    // resolve to its new value instead (tear, one free choice per bit).
    // Between read clock edges it holds.
    reg           powered = 1'b0;
    reg           rd_clk_before;
    reg [PTR-1:0] commit_gray_before;
    reg [PTR-1:0] meta_before;

    always @(posedge step_clock) begin
        powered            <= 1'b1;
        rd_clk_before      <= rd_clk;
        commit_gray_before <= fifo.commit_gray;
        meta_before        <= fifo.commit_gray_meta;
    end

    wire           read_edge = rd_clk && !rd_clk_before;
    wire [PTR-1:0] capture   = commit_gray_before ^ (tear & (commit_gray_before ^ fifo.commit_gray));

    always @*
        torn_capture: assume (fifo.commit_gray_meta == (read_edge ? capture : meta_before));

    // Torn capture of the read code
    // The write side's first synchronizer stage follows the same model on
    // camera clock edges, with a free choice of its own (read_tear). It
    // keeps its asynchronous clear by wr_init.
    reg           wr_clk_before;
    reg [PTR-1:0] read_gray_before;
    reg [PTR-1:0] read_meta_before;

    always @(posedge step_clock) begin
        wr_clk_before    <= wr_clk;
        read_gray_before <= fifo.read_gray;
        read_meta_before <= fifo.read_gray_meta;
    end

    wire           write_edge   = wr_clk && !wr_clk_before;
    wire [PTR-1:0] read_capture = read_gray_before ^ (read_tear & (read_gray_before ^ fifo.read_gray));

    always @*
        torn_read_capture: assume (fifo.read_gray_meta == (wr_init ? {PTR{1'b0}}
                                   : write_edge ? read_capture : read_meta_before));

    // Pointers counted over laps
    // The write pointer steps back by at most the FIFO depth, when a group
    // is dropped, and the commit pointer only moves forward.
    reg [LAP-1:0] write_before  = {LAP{1'b0}};
    reg [LAP-1:0] commit_before = {LAP{1'b0}};

    wire [PTR-1:0] write_step  = fifo.write_pointer - write_before[PTR-1:0];
    wire [PTR-1:0] commit_step = fifo.commit_pointer - commit_before[PTR-1:0];
    wire [LAP-1:0] write_lap   = write_before + {{(LAP-PTR){write_step[PTR-1]}}, write_step};
    wire [LAP-1:0] commit      = commit_before + {{(LAP-PTR){1'b0}}, commit_step};

    always @(posedge step_clock) begin
        write_before  <= write_lap;
        commit_before <= commit;
    end

    assign wr_data = write_lap;

    // Power-on resets
    // The camera side is cleared in the first step only. The read reset is
    // held over the first four read clock edges, long enough to fill every
    // synchronizer stage, because those stages take no reset. The camera
    // reset is held until three camera clock edges after the read reset has
    // ended with the read pointer at the commit pointer, so that the write
    // side sees the read pointer as loaded.
    assign wr_init = !powered;

    reg [2:0] read_edges = 3'd0;
    reg       read_ready = 1'b0;
    reg [1:0] camera_wait = 2'd0;

    always @(posedge rd_clk) begin
        if (read_edges != 3'd4)
            read_edges <= read_edges + 3'd1;
        if (read_edges == 3'd4 && !rd_rst && fifo.read_pointer == fifo.commit_pointer)
            read_ready <= 1'b1;
    end

    always @(posedge wr_clk)
        if (read_ready && camera_wait != 2'd3)
            camera_wait <= camera_wait + 2'd1;

    always @* begin
        if (read_edges != 3'd4)
            power_on_read: assume (search_rst);
        if (camera_wait != 2'd3)
            power_on_camera: assume (wr_rst);
    end

    // Words shown against the commit pointer
    // A new word is one that rd_data did not hold over the last read clock
    // edge. Every word shown must lie below the commit pointer and at most
    // two entries more than the FIFO depth below it, since the entries that
    // rd_data and the fetch register hold are free for writing. Every word
    // after the first since a read reset must follow the one before it.
    localparam [LAP-1:0] REACH = (1 << DEPTH_LOG2) + 2;

    reg           armed    = 1'b0;
    reg           retained = 1'b0;
    reg           fresh    = 1'b1;
    reg [LAP-1:0] last_tag;

    wire [LAP-1:0] behind   = commit - rd_data;
    wire           new_word = rd_valid && !retained;

    always @(posedge rd_clk) begin
        retained <= rd_valid && !rd_pop && !rd_rst;

        if (rd_rst) begin
            armed <= 1'b1;
            fresh <= 1'b1;
        end else if (new_word) begin
            fresh    <= 1'b0;
            last_tag <= rd_data;
        end
    end

    always @*
        if (armed && new_word) begin
            committed: assert (behind != 0 && behind <= REACH);
            if (!fresh)
                in_order: assert (rd_data == last_tag + 1'b1);
        end

    // Read pointer seen by the write side
    // From the camera release on, the read pointer and read_seen are counted
    // over laps as well. At the release read_seen must equal the read
    // pointer. After it, read_seen must never fall behind its value of the
    // step before nor pass the read pointer, which itself may lead it by at
    // most the FIFO depth. Full must then mean that the write pointer is
    // exactly the depth ahead of a value the read pointer has held, and no
    // store may reach an entry that the read side has not fetched.
    localparam [LAP-1:0] DEPTH = 1 << DEPTH_LOG2;

    wire released = camera_wait == 2'd3;

    reg           watching = 1'b0;
    reg [LAP-1:0] read_before;
    reg [LAP-1:0] seen_before;

    wire [PTR-1:0] read_advance = fifo.read_pointer - read_before[PTR-1:0];
    wire [PTR-1:0] seen_advance = fifo.read_seen - seen_before[PTR-1:0];
    wire [LAP-1:0] read_lap     = watching ? read_before + {{(LAP-PTR){1'b0}}, read_advance}
                                           : {{(LAP-PTR){1'b0}}, fifo.read_pointer};
    wire [LAP-1:0] seen_lap     = watching ? seen_before + {{(LAP-PTR){1'b0}}, seen_advance}
                                           : {{(LAP-PTR){1'b0}}, fifo.read_seen};
    wire [LAP-1:0] seen_reach   = read_lap - seen_before;

    always @(posedge step_clock) begin
        watching    <= released;
        read_before <= read_lap;
        seen_before <= seen_lap;
    end

    always @* begin
        if (released && !watching)
            seen_start: assert (fifo.read_seen == fifo.read_pointer);
        if (watching) begin
            read_forward: assert (read_advance <= DEPTH);
            seen_within:  assert (seen_reach <= DEPTH);
            seen_between: assert (seen_advance <= seen_reach);
            if (fifo.full)
                full_held: assert (write_lap - seen_lap == DEPTH);
            if (fifo.store)
                no_overwrite: assert (write_lap - read_lap < DEPTH);
        end
    end

endmodule

`default_nettype wire
