.. ============================================================================
.. record.rst : fifth whole-design place and route, four seeds
.. ============================================================================

===============================================
Run 5: Registered Read Value and Framer Fetch
===============================================

1. Run
======

``make pnr-seeds`` on the RTL of commit 46e5947: the register bank registers
its read value before the response, and the framer's input FIFO fetches on a
free stage instead of a pop. The four seeds ran side by side in about 30
minutes. ``ecppack`` packed the routed configuration of seed 1 into a
bitstream in 5 seconds (not committed).

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz). Hold is met on every clock of every seed, worst +0.228 ns.

==================  ==========  ======  ======  ======  ======
Clock               Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==================  ==========  ======  ======  ======  ======
clk_sys             125         98.89   95.03   93.76   96.14
clk_search          90          105.89  86.57   106.43  96.52
clk_check           75          103.09  113.31  122.67  98.23
eth_a_rxc           125         125.45  125.90  129.50  130.55
eth_b_rxc           125         129.42  139.84  121.83  131.68
cam_a_clk_word      40          136.13  137.68  141.22  130.07
cam_b_clk_word      40          129.55  127.76  138.37  131.86
==================  ==========  ======  ======  ======  ======

On the committed seed 1 every clock but clk_sys closes. The critical path of
clk_sys on seed 1::

  registers.access_address -> address decode (read_mapped) -> read mux over
  the counters, the configuration and the PLL lock copies -> registers.read_q,
  1.92 ns logic, 8.20 ns routing

On seed 2 clk_search missed on a path from a FIFO reset in the checker
through the frame store's ready to the search path's previous-line request
(2.06 ns logic, 9.49 ns routing).

3. Status
=========

clk_sys has now been attacked four times with different causes removed each
time (runs 2 to 5: reset copies and registered FIFO state; the register bank
request registered and the FCS input delayed; the sync limit, bus-pin
synchronizers, ``line_ready`` and the command decode; the read value
registered and the framer's fetch), and it has gone from 71.3 MHz (run 1) to
at best 102.4 MHz (run 4, seed 2). It stays in the known issues. Each
remaining path carries about 2 ns of logic and 8 ns of routing: the sys units
(register bank, framers, MACs, I2C and MDIO) sit along the top edge near the
PHY pins while the frame store sits at the bottom and the camera paths fill
the middle, so the register bank's read mux spans the die. The next steps are
a register bank read tree split by block over two cycles, placement regions
that keep the sys units together, and a registered store-ready to the search
path.
