// ============================================================================
// store_nets.vh : store read-back record from the netlist's nets
// ============================================================================

    // The flat netlist keeps each RTL net under its full path as one escaped
    // name. The store port's request_push is merged into LUTs there, so it
    // is formed again from rd_req and rd_busy as in store_port.v.
    wire [1:0] store_request = {
        dut.netlist.\store.port_b.rd_req  && !dut.netlist.\store.port_b.rd_busy ,
        dut.netlist.\store.port_a.rd_req  && !dut.netlist.\store.port_a.rd_busy };

    wire [1:0] store_flush = {
        dut.netlist.\store.port_b.rst  || !dut.netlist.\store.port_b.store_ready
            || dut.netlist.\store.port_b.reset_seen ,
        dut.netlist.\store.port_a.rst  || !dut.netlist.\store.port_a.store_ready
            || dut.netlist.\store.port_a.reset_seen };
    wire [1:0] store_active = store_flush | store_request | {
        dut.netlist.\camera_b.frame_start  || dut.netlist.\store.port_b.rd_pix_valid ,
        dut.netlist.\camera_a.frame_start  || dut.netlist.\store.port_a.rd_pix_valid };

    always @(posedge dut.netlist.clk_search) if (store_active[0])
        store_watch(0, dut.netlist.\camera_a.frame_start , dut.netlist.\camera_a.frame_number , store_request[0],
                    dut.netlist.\store.port_a.rd_line , store_flush[0], dut.netlist.\store.port_a.rd_pix_valid ,
                    dut.netlist.\store.port_a.rd_pix );

    always @(posedge dut.netlist.clk_search) if (store_active[1])
        store_watch(1, dut.netlist.\camera_b.frame_start , dut.netlist.\camera_b.frame_number , store_request[1],
                    dut.netlist.\store.port_b.rd_line , store_flush[1], dut.netlist.\store.port_b.rd_pix_valid ,
                    dut.netlist.\store.port_b.rd_pix );
