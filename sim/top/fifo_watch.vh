// ============================================================================
// fifo_watch.vh : camera FIFO high-water mark and dropped lines
// ============================================================================

    // The level is taken as the write side sees it, write_pointer less
    // read_seen, which is what its full flag compares. It runs a few records
    // above the true count while the read pointer crosses over. A line is
    // dropped at a commit that finds the group overflowed (dropping) or the
    // FIFO full (store low) outside a camera reset.
    localparam FIFO_PEAK_LIMIT = 1769;

    integer fifo_high [0:1];
    integer fifo_drops [0:1];

    initial begin
        fifo_high[0]  = 0;
        fifo_high[1]  = 0;
        fifo_drops[0] = 0;
        fifo_drops[1] = 0;
    end

    task fifo_watch;
        input integer camera;
        input integer level;
        input         commit;
        input         overflowed;
        begin
            if (level > fifo_high[camera])
                fifo_high[camera] = level;
            if (commit && overflowed) begin
                fifo_drops[camera] = fifo_drops[camera] + 1;
                $display("@@FIFODROP %0s %0t", camera ? "B" : "A", $realtime);
            end
        end
    endtask

`ifndef NETLIST
    // pointers wrap at twice the depth
    integer fifo_span;

    initial fifo_span = 1 << $bits(dut.camera_a.record_fifo.write_pointer);

    wire [15:0] fifo_write_a = dut.camera_a.record_fifo.write_pointer;
    wire [15:0] fifo_seen_a  = dut.camera_a.record_fifo.read_seen;
    wire [15:0] fifo_write_b = dut.camera_b.record_fifo.write_pointer;
    wire [15:0] fifo_seen_b  = dut.camera_b.record_fifo.read_seen;

    always @(posedge dut.camera_a.record_fifo.wr_clk)
        fifo_watch(0, (fifo_write_a - fifo_seen_a + fifo_span) % fifo_span,
                   !dut.camera_a.record_fifo.wr_rst && dut.camera_a.record_fifo.wr_en
                   && dut.camera_a.record_fifo.wr_commit,
                   dut.camera_a.record_fifo.dropping || !dut.camera_a.record_fifo.store);

    always @(posedge dut.camera_b.record_fifo.wr_clk)
        fifo_watch(1, (fifo_write_b - fifo_seen_b + fifo_span) % fifo_span,
                   !dut.camera_b.record_fifo.wr_rst && dut.camera_b.record_fifo.wr_en
                   && dut.camera_b.record_fifo.wr_commit,
                   dut.camera_b.record_fifo.dropping || !dut.camera_b.record_fifo.store);
`endif

    task fifo_report;
        begin
`ifdef NETLIST
            check(1'b0, "camera FIFO watch, not in the netlist", 0, 1);
`else
            $display("@@FIFO A high water %0d records, %0d lines dropped; B high water %0d records, %0d lines dropped; limit %0d of %0d",
                     fifo_high[0], fifo_drops[0], fifo_high[1], fifo_drops[1], FIFO_PEAK_LIMIT,
                     fifo_span / 2);
            check(fifo_high[0] > 0 && fifo_high[0] <= FIFO_PEAK_LIMIT, "camera FIFO A high water within 1,769",
                  fifo_high[0], FIFO_PEAK_LIMIT);
            check(fifo_high[1] > 0 && fifo_high[1] <= FIFO_PEAK_LIMIT, "camera FIFO B high water within 1,769",
                  fifo_high[1], FIFO_PEAK_LIMIT);
            check(fifo_drops[0] == 0, "camera FIFO A dropped no line", fifo_drops[0], 0);
            check(fifo_drops[1] == 0, "camera FIFO B dropped no line", fifo_drops[1], 0);
`endif
        end
    endtask
