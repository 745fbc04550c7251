// ============================================================================
// camera_fifo_tear.sv : read reset proof under a torn commit capture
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
    input wire [PTR-1:0] tear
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
    // ended, so that the write side sees the read pointer as loaded.
    assign wr_init = !powered;

    reg [2:0] read_edges = 3'd0;
    reg       read_ready = 1'b0;
    reg [1:0] camera_wait = 2'd0;

    always @(posedge rd_clk) begin
        if (read_edges != 3'd4)
            read_edges <= read_edges + 3'd1;
        if (read_edges == 3'd4 && !rd_rst)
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

endmodule

`default_nettype wire
