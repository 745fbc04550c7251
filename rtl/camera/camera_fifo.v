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
    reg [PTR-1:0] read_gray;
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
    // reset, so that a read reset reloads the read pointer from a live value.
    (* async_reg = "true" *) reg [PTR-1:0] commit_gray_meta;
    (* async_reg = "true" *) reg [PTR-1:0] commit_gray_sync;
    reg [PTR-1:0] commit_seen;

    wire [PTR-1:0] commit_next = to_binary(commit_gray_sync);

    reg [PTR-1:0] commit_gray_seen;

    always @(posedge rd_clk) begin
        commit_gray_meta <= commit_gray;
        commit_gray_sync <= commit_gray_meta;
        commit_seen      <= commit_next;
        commit_gray_seen <= commit_gray_sync;
    end

    // Read side, first word fall-through
    // The block RAM output is registered once more in fabric before rd_data,
    // because its clock-to-output delay leaves too little of the search cycle.
    reg  [PTR-1:0]   read_pointer;
    reg  [WIDTH-1:0] memory_q;
    reg              memory_valid;
    reg              pointers_equal;
    wire             load_output    = memory_valid && (!rd_valid || rd_pop);
    wire             fetch          = !pointers_equal && (!memory_valid || load_output);

    assign rd_empty = pointers_equal && !memory_valid;

    always @(posedge rd_clk) begin
        if (fetch)
            memory_q <= memory[read_pointer[PTR-2:0]];
        if (load_output)
            rd_data <= memory_q;
    end

    // The pointer compare is registered from the next values of both
    // pointers, so that the fetch, which enables the block RAM, is one LUT
    // from registers. Run 13 placed the fetch by the block RAM, 33 columns
    // from the compare. The compares are made on Gray codes held in
    // registers, since two pointers are equal exactly when their Gray codes
    // are: read_gray is the code of read_pointer, read_step_gray that of the
    // pointer after it, and commit_gray_seen that of commit_seen. Each
    // compare is then two levels of LUTs from registers, with no Gray decode
    // and no carry chain before it (run 16: 20 levels with both). Each is
    // kept as a net of its own, so that synthesis takes the fetch, which
    // arrives late from the link check's pop, and the pointer load only into
    // the last LUTs before pointers_equal. Without the keep it selected the
    // read pointer by the fetch and compared after it, five LUTs from the
    // fetch (run 15, seed 3).
    reg  [PTR-1:0] read_step_gray;
    wire [PTR-1:0] read_step  = read_pointer + {{(PTR-1){1'b0}}, 1'b1};
    (* keep = "true" *) wire equal_hold = read_gray == commit_gray_sync;
    (* keep = "true" *) wire equal_step = read_step_gray == commit_gray_sync;
    (* keep = "true" *) wire equal_load = commit_gray_seen == commit_gray_sync;

    // Read pointer load
    // The commit moves by a whole line, so its code changes in several bits
    // at once and a sample taken during the change can mix the two codes. A
    // read reset therefore loads the read pointer only from a sample that
    // the sample before it agrees with (agreed), and holds it otherwise,
    // so that it never moves back and the write side never sees a mixed
    // value. The FIFO stays empty until that load, which may come after the
    // reset ends (reload). In normal reading a mixed sample lasts one cycle,
    // in which the read pointer takes at most one step, to an entry that the
    // new commit covers.
    reg  agreed;
    reg  reload;
    wire pointer_load = rd_rst || reload;

    always @(posedge rd_clk) begin
        agreed <= equal_load;
        reload <= pointer_load && !agreed;
    end

    always @(posedge rd_clk)
        pointers_equal <= pointer_load ? (!agreed || equal_load) : fetch ? equal_step : equal_hold;

    always @(posedge rd_clk) begin
        if (pointer_load) begin
            if (agreed) begin
                read_pointer   <= commit_seen;
                read_gray      <= commit_gray_seen;
                read_step_gray <= to_gray(commit_seen + {{(PTR-1){1'b0}}, 1'b1});
            end
            memory_valid   <= 1'b0;
            rd_valid       <= 1'b0;
        end else begin
            if (fetch) begin
                read_pointer   <= read_step;
                read_gray      <= to_gray(read_step);
                read_step_gray <= to_gray(read_step + {{(PTR-1){1'b0}}, 1'b1});
            end

            if (fetch)
                memory_valid <= 1'b1;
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
    // The Gray compares stand for the binary ones of the pointers: after the
    // first read reset, and outside a read reset and its load,
    // pointers_equal must equal the binary compare of the read pointer with
    // the commit pointer seen in the same cycle.
`ifndef SYNTHESIS
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge rd_clk) begin
        if (rd_rst)
            reset_seen <= 1'b1;
        if (reset_seen && !rd_rst && !reload && pointers_equal !== (read_pointer == commit_seen))
            $display("ERROR %m: pointers_equal %b against read pointer %h and commit %h (t=%0t)",
                     pointers_equal, read_pointer, commit_seen, $time);
    end
`endif

endmodule

`default_nettype wire
