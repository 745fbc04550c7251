// ============================================================================
// store_watch.vh : record the previous frame that the store returns
// ============================================================================

    // Each line read back is written as "frame line pixels" to
    // previous_a.txt or previous_b.txt, so that the comparison can give the
    // model the frame that the store really held. The frame is numbered
    // epoch x 65536 + frame number, where epoch counts the sys resets.
    // The store port is sampled at the rising edge, before its registers
    // update, and only in cycles with something to record.
    localparam STORE_LINE = 1280;

    integer    epoch;

    integer    store_file      [0:1];
    integer    store_frame     [0:1];
    integer    store_queue     [0:1][0:3];
    integer    store_queued    [0:1];
    integer    store_pixels    [0:1];
    reg [11:0] store_line_data [0:1][0:STORE_LINE-1];
    integer    store_index;

    initial begin
        store_file[0] = $fopen({`CASE_DIR, "/previous_a.txt"}, "w");
        store_file[1] = $fopen({`CASE_DIR, "/previous_b.txt"}, "w");
        if (store_file[0] == 0 || store_file[1] == 0)
            $display("MODEL ERROR: cannot open the read-back record in %0s", `CASE_DIR);
        epoch = 0;
        for (store_index = 0; store_index < 2; store_index = store_index + 1) begin
            store_frame[store_index]  = -1;
            store_queued[store_index] = 0;
            store_pixels[store_index] = 0;
        end
    end

    task store_watch;
        input integer camera;
        input         frame_start;
        input [15:0]  frame_number;
        input         request;
        input [9:0]   line;
        input         flush;
        input         pixel_valid;
        input [11:0]  pixel;
        integer       k;
        begin
            if (frame_start)
                store_frame[camera] = epoch * 65536 + frame_number;

            if (pixel_valid && store_queued[camera] > 0) begin
                store_line_data[camera][store_pixels[camera]] = pixel;
                store_pixels[camera] = store_pixels[camera] + 1;
                if (store_pixels[camera] == STORE_LINE) begin
                    $fwrite(store_file[camera], "%0d %0d ", store_queue[camera][0] / 1024,
                            store_queue[camera][0] % 1024);
                    for (k = 0; k < STORE_LINE; k = k + 1)
                        $fwrite(store_file[camera], "%03x", store_line_data[camera][k]);
                    $fwrite(store_file[camera], "\n");
                    for (k = 0; k < 3; k = k + 1)
                        store_queue[camera][k] = store_queue[camera][k + 1];
                    store_queued[camera] = store_queued[camera] - 1;
                    store_pixels[camera] = 0;
                end
            end

            if (request && store_queued[camera] < 4 && store_frame[camera] >= 0) begin
                store_queue[camera][store_queued[camera]] = store_frame[camera] * 1024 + line;
                store_queued[camera] = store_queued[camera] + 1;
            end

            if (flush) begin
                store_queued[camera] = 0;
                store_pixels[camera] = 0;
            end
        end
    endtask

`ifdef NETLIST
`include "store_nets.vh"
`else
    // A store that is not ready, or whose read FIFO shows a reset, forgets its reads
    wire [1:0] store_flush = {
        dut.store.port_b.rst || !dut.store.port_b.store_ready || dut.store.port_b.reset_seen,
        dut.store.port_a.rst || !dut.store.port_a.store_ready || dut.store.port_a.reset_seen};
    wire [1:0] store_active = store_flush | {
        dut.camera_b.frame_start || dut.store.port_b.request_push || dut.store.port_b.rd_pix_valid,
        dut.camera_a.frame_start || dut.store.port_a.request_push || dut.store.port_a.rd_pix_valid};

    always @(posedge dut.clk_search) if (store_active[0])
        store_watch(0, dut.camera_a.frame_start, dut.camera_a.frame_number, dut.store.port_a.request_push,
                    dut.store.port_a.rd_line, store_flush[0], dut.store.port_a.rd_pix_valid, dut.store.port_a.rd_pix);

    always @(posedge dut.clk_search) if (store_active[1])
        store_watch(1, dut.camera_b.frame_start, dut.camera_b.frame_number, dut.store.port_b.request_push,
                    dut.store.port_b.rd_line, store_flush[1], dut.store.port_b.rd_pix_valid, dut.store.port_b.rd_pix);
`endif
