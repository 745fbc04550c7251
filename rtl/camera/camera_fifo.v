// ============================================================================
// camera_fifo.v : camera record FIFO with committed line groups
// ============================================================================
`default_nettype none

module camera_fifo #(
    parameter WIDTH      = 18,
    parameter DEPTH_LOG2 = 11
) (
    // camera domain
    input  wire             wr_clk,
    input  wire             wr_init,     // asynchronous, power-on only
    input  wire             wr_rst,      // camera domain reset, drops the open group
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,   // with wr_en, publishes the group

    // search domain
    input  wire             rd_clk,
    input  wire             rd_rst,      // empties the FIFO
    input  wire             rd_pop,      // rd_data shows the head entry while rd_valid
    output reg  [WIDTH-1:0] rd_data,
    output reg              rd_valid,
    output wire             rd_empty     // nothing held beyond rd_data
);

    localparam PTR = DEPTH_LOG2 + 1;

    reg [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];

    // Gray helpers
    function [PTR-1:0] to_gray;
        input [PTR-1:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [PTR-1:0] to_binary;
        input [PTR-1:0] gray;
        integer i;
        begin
            for (i = 0; i < PTR; i = i + 1)
                to_binary[i] = ^(gray >> i);
        end
    endfunction

    // Read pointer seen from the camera domain
    // read_gray is the code of the read pointer, and like it takes only its
    // power-up value (read side, below).
    /* verilator lint_off PROCASSINIT */
    reg [PTR-1:0] read_gray = {PTR{1'b0}};
    /* verilator lint_on PROCASSINIT */
    (* async_reg = "true" *) reg [PTR-1:0] read_gray_meta;
    (* async_reg = "true" *) reg [PTR-1:0] read_gray_sync;
    reg [PTR-1:0] read_seen;

    // The write pointers take an asynchronous power-on reset because the
    // camera clock may be absent. They are static at its release, since the
    // receiver is held in the camera reset much longer.
    always @(posedge wr_clk or posedge wr_init) begin
        if (wr_init) begin
            read_gray_meta <= {PTR{1'b0}};
            read_gray_sync <= {PTR{1'b0}};
            read_seen      <= {PTR{1'b0}};
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_seen      <= to_binary(read_gray_sync);
        end
    end

    // Write side
    reg [PTR-1:0] write_pointer;
    reg [PTR-1:0] commit_pointer;
    reg [PTR-1:0] commit_gray;
    reg           dropping;

    wire full = (write_pointer[PTR-1] != read_seen[PTR-1])
             && (write_pointer[PTR-2:0] == read_seen[PTR-2:0]);
    wire store = wr_en && !full && !dropping && !wr_rst;
    wire [PTR-1:0] write_next = write_pointer + {{(PTR-1){1'b0}}, store};

    always @(posedge wr_clk) begin
        if (store)
            memory[write_pointer[PTR-2:0]] <= wr_data;
    end

    // A group that overflows is dropped whole at its commit.
    always @(posedge wr_clk or posedge wr_init) begin
        if (wr_init) begin
            write_pointer  <= {PTR{1'b0}};
            commit_pointer <= {PTR{1'b0}};
            commit_gray    <= {PTR{1'b0}};
            dropping       <= 1'b0;
        end else if (wr_rst) begin
            write_pointer <= commit_pointer;
            dropping      <= 1'b0;
        end else if (wr_en && wr_commit) begin
            if (dropping || !store) begin
                write_pointer <= commit_pointer;
                dropping      <= 1'b0;
            end else begin
                write_pointer  <= write_next;
                commit_pointer <= write_next;
                commit_gray    <= to_gray(write_next);
            end
        end else begin
            write_pointer <= write_next;
            if (wr_en && !store)
                dropping <= 1'b1;
        end
    end

    // Commit pointer seen from the search domain. These stages take no
    // reset, so that a read reset takes its skip target from a live value.
    // They start at the cleared commit, as configuration leaves them,
    // because the compares of the read side take no reset either. The first
    // stage declares no power-up value, since the proofs replace it with a
    // capture model, and simulation sets it at time 0 instead.
    (* async_reg = "true" *) reg [PTR-1:0] commit_gray_meta;
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [PTR-1:0] commit_gray_sync = {PTR{1'b0}};
    reg [PTR-1:0] commit_gray_seen = {PTR{1'b0}};
    reg [PTR-1:0] commit_seen      = {PTR{1'b0}};
    /* verilator lint_on PROCASSINIT */

`ifndef SYNTHESIS
    initial commit_gray_meta = {PTR{1'b0}};
`endif

    always @(posedge rd_clk) begin
        commit_gray_meta <= commit_gray;
        commit_gray_sync <= commit_gray_meta;
        commit_gray_seen <= commit_gray_sync;
        commit_seen      <= to_binary(commit_gray_sync);
    end

    // Read side, first word fall-through
    // The block RAM output is registered once more in fabric before rd_data,
    // because its clock-to-output delay leaves too little of the search cycle.
    // The read pointer, its codes and their compare take no reset. They
    // start from power-up values that match the cleared write side. The
    // pointer then moves by single steps only, except after a reg reset
    // (below), so that the write side never samples a code that changes in
    // more than one bit.
    /* verilator lint_off PROCASSINIT */
    reg  [PTR-1:0]   read_pointer   = {PTR{1'b0}};
    reg  [PTR-1:0]   read_step_gray = {{(PTR-1){1'b0}}, 1'b1};
    reg              pointers_equal = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg  [WIDTH-1:0] memory_q;
    reg              memory_valid;
    reg              skipping;
    wire             load_output    = memory_valid && (!rd_valid || rd_pop);
    wire             fetch          = !pointers_equal && (!memory_valid || load_output);

    assign rd_empty = !memory_valid && (pointers_equal || skipping || rd_rst);

    always @(posedge rd_clk) begin
        if (fetch)
            memory_q <= memory[read_pointer[PTR-2:0]];
        if (load_output)
            rd_data <= memory_q;
    end

    // The pointer compares are registered from the next values of the
    // pointers, so that the fetch, which enables the block RAM, is one LUT
    // from registers. Run 13 placed the fetch by the block RAM, 33 columns
    // from the compare. The compares are made on Gray codes held in
    // registers, since two pointers are equal exactly when their Gray codes
    // are: read_gray is the code of read_pointer, read_step_gray that of the
    // pointer after it, commit_gray_seen that of the commit seen and
    // target_gray that of the skip target. Each compare is then two levels
    // of LUTs from registers, with no Gray decode and no carry chain before
    // it (run 16: 20 levels with both). Each is kept as a net of its own, so
    // that synthesis takes the fetch, which arrives late from the link
    // check's pop, only into the last LUTs before pointers_equal and
    // skipping. Without the keep it selected the read pointer by the fetch
    // and compared after it, five LUTs from the fetch (run 15, seed 3).
    reg  [PTR-1:0] target_gray;
    wire [PTR-1:0] read_step = read_pointer + {{(PTR-1){1'b0}}, 1'b1};
    (* keep = "true" *) wire equal_hold  = read_gray == commit_gray_sync;
    (* keep = "true" *) wire equal_step  = read_step_gray == commit_gray_sync;
    (* keep = "true" *) wire target_hold = read_gray == target_gray;
    (* keep = "true" *) wire target_step = read_step_gray == target_gray;
    (* keep = "true" *) wire agreed      = commit_gray_seen == commit_gray_sync;

    // Skip target
    // The commit moves by a whole line, so its code changes in several bits
    // at once and a sample taken during the change can mix the two codes.
    // The target is therefore taken only from a sample that agrees with the
    // one before it. It is retaken in every such cycle of a read reset, and
    // after the reset ends until one is taken (reload), which is at the
    // latest two cycles later.
    reg  reload;
    wire target_wait = rd_rst || reload;
    wire target_load = target_wait && agreed;

    always @(posedge rd_clk) begin
        reload <= target_wait && !agreed;
        if (target_load)
            target_gray <= commit_gray_seen;
    end

    // Pointer ahead of a cleared commit
    // A reg reset clears the write pointers, which can leave the commit more
    // than the depth behind the read pointer, and a skip from there would
    // run around the whole pointer range. A read reset then loads the agreed
    // commit into the read pointer at once. The camera reset that comes with
    // the reg reset holds the write side for tens of microseconds, so the
    // jump of the read code has settled long before the write side next
    // stores. The agreement is taken a cycle late, which keeps its compare
    // off the pointer load, and then holds for the commit seen now.
    /* verilator lint_off PROCASSINIT */
    reg agreed_before = 1'b0;
    /* verilator lint_on PROCASSINIT */

    wire [PTR-1:0] unread        = commit_seen - read_pointer;
    wire           pointer_ahead = unread[PTR-1] && |unread[PTR-2:0];
    wire           pointer_load  = target_wait && agreed_before && pointer_ahead;

    always @(posedge rd_clk)
        agreed_before <= agreed;

    // Skip
    // A read reset empties the FIFO by reading it at one entry per cycle up
    // to the target and discarding what it reads. The read pointer follows
    // the commit seen as in normal reading, where a mixed sample lasts one
    // cycle, in which the pointer takes at most one step, to an entry that
    // the new commit covers. An agreed target is therefore never behind the
    // pointer, and the skip ends when the pointer reaches it.
    wire pointers_equal_next = pointer_load ? agreed : fetch ? equal_step : equal_hold;
    wire target_equal_next   = fetch ? target_step : target_hold;

    always @(posedge rd_clk) begin
        pointers_equal <= pointers_equal_next;
        skipping       <= target_wait ? !(agreed && pointers_equal_next)
                                      : skipping && !target_equal_next;
    end

    // Read pointer and output stages
    always @(posedge rd_clk) begin
        if (pointer_load) begin
            read_pointer   <= commit_seen;
            read_gray      <= to_gray(commit_seen);
            read_step_gray <= to_gray(commit_seen + {{(PTR-1){1'b0}}, 1'b1});
        end else if (fetch) begin
            read_pointer   <= read_step;
            read_gray      <= to_gray(read_step);
            read_step_gray <= to_gray(read_step + {{(PTR-1){1'b0}}, 1'b1});
        end

        if (rd_rst) begin
            memory_valid <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            if (fetch)
                memory_valid <= !skipping;
            else if (load_output)
                memory_valid <= 1'b0;

            if (load_output)
                rd_valid <= 1'b1;
            else if (rd_pop)
                rd_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // simulation checks
    // ------------------------------------------------------------------------
    // The Gray compares stand for the binary ones of the pointers. From the
    // end of the first read reset on, pointers_equal must equal the binary
    // compare of the read pointer with the commit pointer seen, and outside a
    // read reset and its target load, a skip must go on exactly until the
    // read pointer equals the target.
`ifndef SYNTHESIS
    reg reset_seen;
    reg checking;
    reg reset_before;
    reg skipping_before;

    wire [PTR-1:0] target = to_binary(target_gray);

    initial begin
        reset_seen = 1'b0;
        checking   = 1'b0;
    end

    always @(posedge rd_clk) begin
        reset_before    <= rd_rst;
        skipping_before <= skipping;
        if (rd_rst)
            reset_seen <= 1'b1;
        if (reset_seen && !rd_rst)
            checking <= 1'b1;

        if (checking && pointers_equal !== (read_pointer == commit_seen))
            $display("ERROR %m: pointers_equal %b against read pointer %h and commit %h (t=%0t)",
                     pointers_equal, read_pointer, commit_seen, $time);
        if (checking && !reset_before && !reload
                && skipping !== (skipping_before && read_pointer != target))
            $display("ERROR %m: skipping %b against read pointer %h and target %h (t=%0t)",
                     skipping, read_pointer, target, $time);
    end
`endif

endmodule

`default_nettype wire
