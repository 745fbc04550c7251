// ============================================================================
// port_watch.v : reset assertions bound to every crossing port
// ============================================================================
`timescale 1ps/1fs

// ----------------------------------------------------------------------------
// Asynchronous FIFO
// ----------------------------------------------------------------------------
// Sampled at the rising edges, before the registers there update. A word
// must not be taken while either side is held, allowing the two
// synchronizer stages and the registered reset state through which a side
// sees the other's registered hold (specification 9.3). A side's own reset
// is the FIFO's copy of its reset input, on the same edge as the unit on
// that side. In the first cycle of that reset its flags cannot show it yet,
// and the FIFO takes nothing then, so a transfer counts only where the FIFO
// takes it. Every word read must be the oldest word written and not dropped
// by a reset.
module fifo_watch #(
    parameter WIDTH = 36
) (
    input wire             wr_clk,
    input wire             wr_rst,
    input wire             wr_en,
    input wire [WIDTH-1:0] wr_data,
    input wire             wr_full,
    input wire             wr_hold,
    input wire             wr_held,
    input wire             wr_reset,
    input wire             rd_clk,
    input wire             rd_rst,
    input wire             rd_en,
    input wire [WIDTH-1:0] rd_data,
    input wire             rd_empty,
    input wire             rd_hold,
    input wire             rd_held,
    input wire             rd_reset
);

    localparam SEEN_CYCLES = 4;
    localparam SLOTS       = 4096;

    reg [WIDTH-1:0] written [0:SLOTS-1];
    integer         head, tail;
    integer         far_read_held, far_write_held;
    integer         violations, taken, refused, releases, first_offers, first_taken, read_total;
    reg             write_was_reset, read_was_reset;

    initial begin
        head            = 0;
        tail            = 0;
        far_read_held   = 0;
        far_write_held  = 0;
        violations      = 0;
        taken           = 0;
        refused         = 0;
        releases        = 0;
        first_offers    = 0;
        first_taken     = 0;
        read_total      = 0;
        write_was_reset = 1'b1;
        read_was_reset  = 1'b1;
    end

    task violation;
        input [8*40-1:0] what;
        begin
            violations = violations + 1;
            if (violations <= 4)
                $display("@@CHECK FAIL %m: %0s at %0t", what, $realtime);
        end
    endtask

    // Write side
    always @(posedge wr_clk) begin
        far_read_held = rd_held ? far_read_held + 1 : 0;

        // Words taken before the writer saw the reader's reset are dropped
        // with it. Words queued before a reset of the writer alone can still
        // be read until the reader sees that reset.
        if (wr_reset && !write_was_reset && rd_reset)
            tail = head;
        if (!wr_reset && write_was_reset) begin
            releases = releases + 1;
            if (wr_en)
                first_offers = first_offers + 1;
            if (wr_en && !wr_full && !wr_rst)
                first_taken = first_taken + 1;
        end

        if (wr_en && (wr_full || wr_rst) && wr_reset)
            refused = refused + 1;
        if (wr_en && !wr_full && !wr_rst) begin
            if (wr_hold)
                violation("write taken in its own reset");
            if (far_read_held >= SEEN_CYCLES)
                violation("write taken while the reader is held");
            if (tail - head >= SLOTS)
                violation("more words queued than the watch holds");
            written[tail % SLOTS] = wr_data;
            tail  = tail + 1;
            taken = taken + 1;
        end
        write_was_reset = wr_reset;
    end

    // Read side
    always @(posedge rd_clk) begin
        far_write_held = wr_held ? far_write_held + 1 : 0;

        if (rd_reset && !read_was_reset)
            head = tail;

        if (rd_en && !rd_empty && !rd_rst) begin
            if (rd_hold)
                violation("read taken in its own reset");
            if (far_write_held >= SEEN_CYCLES)
                violation("read taken while the writer is held");
            if (head >= tail)
                violation("word read that was never written");
            else if (rd_data !== written[head % SLOTS])
                violation("word read differs from the word written");
            head       = head + 1;
            read_total = read_total + 1;
        end
        read_was_reset = rd_reset;
    end

    final begin
        $display("@@PORT %m: %0d written, %0d read, %0d refused in reset, %0d write releases, %0d offered in the first cycle, %0d taken there",
                 taken, read_total, refused, releases, first_offers, first_taken);
        if (violations == 0)
            $display("@@CHECK PASS %m: no transfer in reset, every word read as written");
        else
            $display("@@CHECK FAIL %m: %0d reset or order violations", violations);
    end

endmodule

// ----------------------------------------------------------------------------
// Single-domain ports: a transfer with its logic in reset
// ----------------------------------------------------------------------------
module reset_port_watch #(
    parameter [8*24-1:0] NAME = "port"
) (
    input wire clk,
    input wire in_reset,
    input wire transfer
);

    integer violations;
    integer transfers;

    initial begin
        violations = 0;
        transfers  = 0;
    end

    always @(posedge clk) begin
        if (transfer) begin
            transfers = transfers + 1;
            if (in_reset) begin
                violations = violations + 1;
                if (violations <= 4)
                    $display("@@CHECK FAIL %m: %0s transfer in reset at %0t", NAME, $realtime);
            end
        end
    end

    final begin
        $display("@@PORT %m: %0d %0s transfers", transfers, NAME);
        if (violations == 0)
            $display("@@CHECK PASS %m: no %0s transfer in reset", NAME);
    end

endmodule

bind async_fifo fifo_watch #(.WIDTH(WIDTH)) reset_watch (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst_local),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_hold  (wr_hold),
    .wr_held  (wr_held),
    .wr_reset (wr_reset),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst_local),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_hold  (rd_hold),
    .rd_held  (rd_held),
    .rd_reset (rd_reset)
);

// Camera record FIFO: a record stored or popped
bind camera_fifo reset_port_watch #(.NAME("camera record write")) write_watch (
    .clk      (wr_clk),
    .in_reset (wr_rst),
    .transfer (store)
);

bind camera_fifo reset_port_watch #(.NAME("camera record read")) read_watch (
    .clk      (rd_clk),
    .in_reset (rd_rst),
    .transfer (rd_pop && rd_valid)
);

// Frame store search side: a line taken or a read requested
bind store_port reset_port_watch #(.NAME("store line start")) line_watch (
    .clk      (clk),
    .in_reset (rst || !store_ready),
    .transfer (wr_line_start && store_ready && !write_full)
);

bind store_port reset_port_watch #(.NAME("store read request")) request_watch (
    .clk      (clk),
    .in_reset (rst || !store_ready || read_reset),
    .transfer (request_push)
);

// Register bank: an access served
bind register_bank reset_port_watch #(.NAME("register access")) access_watch (
    .clk      (clk),
    .in_reset (rst),
    .transfer (access)
);

// Command crossing into the sys domain: a command handed over
bind command_rx reset_port_watch #(.NAME("command hand-over")) command_watch (
    .clk      (clk),
    .in_reset (rst),
    .transfer (command_valid)
);
