// ============================================================================
// camera_fifo_proof.sv : proof harness of the camera FIFO pointer compare
// ============================================================================
`default_nettype none

// The two clocks are free inputs of a multiclock model (sby multiclock on).
// Either clock can rise in any step, alone or with the other, and wr_init can
// change in any step. Every register of the FIFO starts at any value, and no
// input is constrained, so the harness holds no assumption.
module camera_fifo_proof (
    input wire        wr_clk,
    input wire        wr_init,
    input wire        wr_rst,
    input wire        wr_en,
    input wire [17:0] wr_data,
    input wire        wr_commit,
    input wire        rd_clk,
    input wire        search_rst,
    input wire        rd_pop
);

    localparam PTR = 12;

    function automatic [PTR-1:0] gray(input [PTR-1:0] binary);
        gray = binary ^ (binary >> 1);
    endfunction

    // FIFO as built, with its read reset copy
    // The read reset comes through the reset copy of camera_path, whose
    // power-up value holds the FIFO in reset for its first two read clock
    // edges. Its input and every FIFO input are left free.
    wire rd_rst;

    reset_pipe search_copy (.clk(rd_clk), .rst_in(search_rst), .rst(rd_rst));

    camera_fifo fifo (
        .wr_clk    (wr_clk),
        .wr_init   (wr_init),
        .wr_rst    (wr_rst),
        .wr_en     (wr_en),
        .wr_data   (wr_data),
        .wr_commit (wr_commit),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_pop    (rd_pop),
        .rd_data   (),
        .rd_valid  (),
        .rd_empty  ()
    );

    // Read clock history
    // The seen commit registers take no reset, so a read reset at the first
    // read clock edge can load a compare that does not match the pointers.
    // The reset copy holds the reset over the second edge, and the FIFO goes
    // on loading until it loads an agreed sample at a later edge (loaded).
    reg started    = 1'b0;
    reg loaded     = 1'b0;
    reg reset_seen = 1'b0;

    wire pointer_load = rd_rst || fifo.reload;

    always @(posedge rd_clk) begin
        started <= 1'b1;
        if (rd_rst)
            reset_seen <= 1'b1;
        if (pointer_load && fifo.agreed && started)
            loaded <= 1'b1;
    end

    // Registered compare against the binary compare
    // This is the simulation check of camera_fifo.v. It is asserted in every
    // step, and the next read clock edge can come after any step, so every
    // state that the simulation check could sample is covered. While a read
    // reset waits for an agreed sample to take its skip target from
    // (reload), the FIFO skips and shows itself empty.
    wire binary_equal = fifo.read_pointer == fifo.commit_seen;

    always @*
        if (reset_seen && !pointer_load)
            compare: assert (fifo.pointers_equal == binary_equal);

    // Invariants for the induction
    always @* begin
        if (!started)
            power_up: assert (search_copy.stage == 2'b11 && !reset_seen && !loaded);
        if (!loaded)
            held: assert (pointer_load);
        if (started && fifo.reload)
            empty: assert (fifo.skipping && !fifo.memory_valid && !fifo.rd_valid);
        if (started)
            commit_code: assert (fifo.commit_gray_seen == gray(fifo.commit_seen));
        read_code: assert (fifo.read_gray == gray(fifo.read_pointer));
        step_code: assert (fifo.read_step_gray == gray(fifo.read_pointer + 1'b1));
        if (loaded && !fifo.reload)
            registered: assert (fifo.pointers_equal == binary_equal);
    end

endmodule

`default_nettype wire
