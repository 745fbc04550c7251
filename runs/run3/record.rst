.. ============================================================================
.. record.rst : third whole-design place and route, four seeds
.. ============================================================================

==============================================
Run 3: Pipelined Register Bank, Four Seeds
==============================================

1. Run
======

This is the first run through the project flow (``make pnr-seeds``), on the
RTL of commit 8b1a984: camera edge clock on CLKOS, SDRAM pin registers,
registered register-bank requests and the delayed FCS input. Synthesis took
5.5 minutes and the four seeds about 20 minutes side by side. Every FREQUENCY
statement of the LPF found its net (``check_pack.py``: 14 of 14). Utilization
after packing was 41,752 TRELLIS_COMB (49.9%), 45,465 TRELLIS_FF (54.4%), 80
TRELLIS_RAMW, 132 DP16KD (63.5%), 4 EHXPLLL and 106 TRELLIS_IO.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz).

==================  ==========  ======  ======  ======  ======
Clock               Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==================  ==========  ======  ======  ======  ======
clk_sys             125         89.73   96.64   87.80   98.02
clk_search          90          103.77  96.96   87.53   101.44
clk_check           75          116.21  118.29  117.58  109.22
eth_a_rxc           125         140.35  130.04  121.49  129.87
eth_b_rxc           125         133.14  125.23  131.63  128.92
cam_a_clk_word      40          123.30  132.64  127.63  129.79
cam_b_clk_word      40          134.30  133.01  130.77  130.92
==================  ==========  ======  ======  ======  ======

Hold, computed by ``timing_report.py`` from the routed SDF at both corners,
is met on every clock of every seed; the worst is +0.228 ns (clk_search, fast
corner, seeds 2 to 4). The SDF carries no clock-network delay, so clock skew
is not in these figures.

Lines from the critical paths::

  clk_sys, seed 4:    registers.sync_period -> sync_generator: period clamp
                      compare (CCU2C chain) -> limit mux -> phase compare
  clk_sys, seed 2:    camera_b_i2c: cam_b_scl pin, unsynchronized -> stretch
                      test -> timeout -> nack -> state, 2.12 ns logic,
                      8.22 ns routing
  clk_search, seed 3: camera_b.record_fifo.rd_data -> link check decode ->
                      search.line_ready (combinational) -> link.line_pad CE,
                      1.92 ns logic, 9.51 ns routing
  eth_a_rxc, seed 3:  command_parser.offset (16 bits) -> byte-position decode
                      -> compare_ok, 8.23 ns

3. Cause and Fix
================

clk_sys rose from 78.5-83.4 MHz in run 2 to 87.8-98.0 MHz, but still misses.
Three paths were left long by single-cycle logic: the frame-sync generator
clamped SYNC_PERIOD, selected the limit and compared the phase in one cycle,
the I2C masters used the bus pins unsynchronized (also a crossing fault), and
the search path offered its pad pacing (``line_ready``) combinationally to the
link check's decode. The fixes register the clamped period and the last phase,
put a two-stage synchronizer on SCL, SDA and MDIO, register ``line_ready``
(every term that can fall is moved by a line start, and line starts are a line
apart), and decode the command parser's byte position from six offset bits and
a flag instead of sixteen bits.

4. Not Checked
==============

No bitstream was packed from this run, because the committed seed missed. The
I/O paths are not timed by nextpnr (specification, section 9.4).
