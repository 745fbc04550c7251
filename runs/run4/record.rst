.. ============================================================================
.. record.rst : fourth whole-design place and route, four seeds
.. ============================================================================

=========================================
Run 4: Registered Sync Limit and Bus Pins
=========================================

1. Run
======

``make pnr-seeds`` on the RTL of commit a634b19: the frame-sync limit and
last phase registered, SCL, SDA and MDIO synchronized, ``line_ready``
registered and the command parser's byte position decoded from six bits.
Packing found all 14 FREQUENCY statements. The four seeds ran side by side in
about 20 minutes.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz). Hold is met on every clock of every seed, worst +0.228 ns.

==================  ==========  ======  ======  ======  ======
Clock               Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==================  ==========  ======  ======  ======  ======
clk_sys             125         78.86   102.36  95.20   94.63
clk_search          90          78.96   99.05   97.59   103.83
clk_check           75          118.30  112.88  111.21  117.61
eth_a_rxc           125         121.42  142.94  129.50  139.57
eth_b_rxc           125         133.74  149.41  136.84  132.93
cam_a_clk_word      40          136.50  135.63  139.98  127.81
cam_b_clk_word      40          133.19  117.22  123.96  120.77
==================  ==========  ======  ======  ======  ======

The best clk_sys (seed 2) rose from 98.0 to 102.4 MHz; seed 1 fell on two
clocks. The seed 1 log was overwritten by a rerun of that seed before its
paths were read. Lines from the other seeds::

  clk_sys, seed 2: registers.access_address -> address decode -> read mux
                   -> response_status -> registers.response_data,
                   2.12 ns logic, 7.64 ns routing
  clk_sys, seed 3: port_a.transmitter.count -> framer byte-position compare
                   (CCU2C) -> pop -> input_fifo.rd_accept -> advance -> fetch
                   -> memory CEB, 10.50 ns

3. Cause and Fix
================

Both paths end in a single-cycle decision that does not need to be. The
register bank now registers its read value before the response, one more
cycle on a register access. The framer's input FIFO no longer fetches on the
pop (``FETCH_ON_POP`` 0): a fetch waits for a free stage, so the framer's
pop decision stays off the memory enable. The framer pops at most every other
cycle, and the FIFO then still gives two words in three cycles.
