.. ============================================================================
.. record.rst : first whole-design run with the release 2 function
.. ============================================================================

=================================================
Run 12: First Whole-Design Run of Release 2
=================================================

1. Run
======

``make synth`` and ``make pnr-seeds`` on a scratch merge of main at 9efd1d8
(checker, framer and register bank of release 2), the frame-store branch at
8dd8451 (SDRAM commands decided a cycle ahead, first form), the FIFO branch
at 5d1495f (output-register blocks) and the engines with the margin always
on. It was run to start closure from a real report, before the function's
tests were complete.

Synthesis gave 39,263 LUT4 (9,004 in carry chains), 50,341 FFs and 150 of
208 DP16KD, against 36,334, 47,932 and 134 in the release run of release
1.0. The camera regions held 18,300 and 18,351 LUTs and 20,650 and 20,647
flip-flops, 69.3% and 78.2% of camera A's sites (release 1.0: 63.9% and
73.6%).

2. Result
=========

Seeds 1 and 2 stayed in the static placer's strict legalisation ("Strict
legalising 64967 cells") for more than 45 minutes and were stopped by hand.
Seeds 3 and 4 routed and missed clk_sys.

==============  ==========  ======  ======
Clock           Constraint  Seed 3  Seed 4
==============  ==========  ======  ======
clk_sys         125         112.46  116.21
clk_search      90          99.42   93.69
clk_check       75          107.38  106.68
clk_reg         50          80.29   82.10
eth_a_rxc       125         159.54  182.18
eth_b_rxc       125         164.55  170.85
cam_a_clk_word  40          120.00  116.36
cam_b_clk_word  40          121.11  120.74
==============  ==========  ======  ======

::

  seed 3: fail, worst setup slack -0.892 ns, worst hold slack +0.363 ns
  seed 4: fail, worst setup slack -0.605 ns, worst hold slack +0.402 ns

Both clk_sys paths run from the controller's halt flag through the issue
flags and the job choice into the busy flags, eight LUT levels::

  seed 3: store.controller.halt_command -> issue_write -> job_valid_next
          -> job_refresh_next -> write_busy, 2.33 ns logic, 6.56 ns routing
  seed 4: store.controller.halt_command -> issue_write -> job_valid_next
          -> job_refresh_next -> read_busy, 8.60 ns

3. Cause and Fix
================

The first form of the cycle-ahead decision took the next job in the cycle of
the last one's command, which put the issue flags in series with the job
choice and the busy flags. The frame-store change was reworked so that the
busy flags are decoded from the job and burst registers and the job's
fields load whenever the current job does not hold. The camera regions grew
by five logic rows each (from Y 17 instead of 22, commit aa39959), which
takes camera A to 71.7% of its flip-flop sites.

4. Not Checked
==============

The region check passed on seeds 3 and 4 (one cell moved on seed 3). The
crossing and pin-delay checks, the bitstream and every simulation were not
run on this merge. No placement picture is kept, because no seed closed.
