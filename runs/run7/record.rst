.. ============================================================================
.. record.rst : seventh whole-design place and route, five variants
.. ============================================================================

===================================================
Run 7: Register Domain, Shorter sys Paths, Regions
===================================================

1. Runs
=======

Five runs of ``make pnr-seeds`` (four seeds each, static placer) were made on
the RTL after the register bus moved to its own 50 MHz domain (run 6), with
the frame store's SDRAM pin registers in IOLOGIC, the registered FIFO reset
state and the counters in block RAM:

====  ========  ====================================================  ================================
Run   Commit    RTL and floorplan                                     Outcome
====  ========  ====================================================  ================================
7a    5350d07   reg domain and IOLOGIC pins, no floorplan             routed, no seed closes
7b    7a7fff3   floorplan with regions for both ports, the reg        stopped in the floorplan script:
                domain, both camera halves and the store              ports over capacity
7c    4f25f69   7b with 32-column port regions, counters in block    static placer in strict
                RAM                                                   legalisation for over 20 minutes
                                                                      on all four seeds, stopped
7d    dcf123e   store write front end and framer pop shortened,       routed, seeds 1 and 4 meet
                no floorplan                                          every clock
7e    dcf123e   7d with regions for the camera halves and the store   routed, seeds 2, 3 and 4 meet
                only                                                  every clock
====  ========  ====================================================  ================================

2. Results
==========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz, seeds 1 to 4), against run 5 seed 1 (commit 46e5947).

==============  ===  ======  ===============================  ===============================  ===============================
Clock           MHz  Run 5   7a                               7d                               7e
==============  ===  ======  ===============================  ===============================  ===============================
clk_sys         125  98.89   124.29, 109.48, 120.96, 126.33   131.51, 102.80, 122.29, 129.65   123.32, 129.08, 125.69, 143.91
clk_search      90   105.89  89.76, 110.91, 115.33, 76.96     90.99, 89.65, 100.41, 98.88      100.73, 92.27, 97.19, 99.66
clk_check       75   103.09  109.36, 118.05, 113.57, 108.01   106.68, 109.48, 100.48, 108.27   106.91, 120.41, 105.32, 116.12
clk_reg         50   \-      106.87, 106.58, 101.54, 105.24   75.86, 80.70, 81.46, 80.49       79.56, 79.62, 78.38, 82.25
eth_a_rxc       125  125.45  151.77, 163.56, 174.49, 159.31   161.66, 169.52, 153.73, 151.56   147.93, 174.73, 160.08, 136.30
eth_b_rxc       125  129.42  151.10, 137.31, 147.99, 138.58   131.91, 160.62, 137.78, 142.96   165.86, 159.52, 147.04, 153.49
cam_a_clk_word  40   136.13  127.67, 123.41, 131.94, 130.62   128.92, 128.72, 129.20, 121.60   121.94, 121.05, 135.80, 127.16
cam_b_clk_word  40   129.55  132.68, 146.33, 135.87, 136.93   117.55, 105.91, 109.97, 111.73   116.08, 119.77, 117.14, 110.71
==============  ===  ======  ===============================  ===============================  ===============================

Hold is met on every clock of every seed, worst +0.228 ns (clk_search, fast
corner). clk_reg fell from about 105 to about 80 MHz when the counters moved
into block RAM, against its 50 MHz constraint.

3. Cause and Fix
================

With the register bus gone from clk_sys, its worst paths in 7a were inside
one unit each: the frame store's write front end, from a FIFO reset flag
through eight LUT levels to a column counter enable (seeds 2 and 3), and the
framer's pop into its input FIFO, also eight levels (seeds 1 and 4). Both
were cut to at most three levels from registers before 7d. clk_search
missed on seeds 1 and 4 of 7a because camera B's search logic was spread
across the die, for example::

  camera_b.search.state (85,40) -> routing 3.70 ns -> (9,40) ->
  ... routing 4.44 ns -> (97,37) -> camera_b.search.marker LSR,
  2.06 ns logic, 10.93 ns routing

The regions that follow the pins (``flow/floorplan.py``) keep each camera
path in its own half. With regions for the two ports and the register bus as
well, the ports outgrew their 18 columns (7b: 102.6% of the flip-flops) and,
widened to 32 columns, the static placer did not leave strict legalisation
(7c). With the camera halves and the store band alone (7e) placement runs
normally and three seeds close. Seed 1 of 7e misses clk_sys by 0.109 ns on a
path inside port A, which no region holds::

  port_a.flow_grant -> port_a.reply_grant LUT -> port_a.flow_grant LSR,
  1.23 ns logic, 6.88 ns routing

The region check of 7e failed on every seed: 23 to 31 of about 78,000
constrained cells lay outside their region. Every one of the ten listed per
seed was a LUT with no source file of its own, named after a net of a camera
path, and most of them drive a cell of another instance, for example
``camera_a.search.wr_pix_valid_LUT4_B``, which drives the frame store's fill
logic. Such a LUT is now left free (run 8).

4. Not Checked
==============

The routed crossing and pin-delay checks were run on 7a seed 3 only, where
they found six pairs of domains that the crossing table did not list; the
rows were added. No bitstream was packed from run 7.
