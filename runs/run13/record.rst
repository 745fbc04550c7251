.. ============================================================================
.. record.rst : release 2 function with the larger camera regions
.. ============================================================================

=================================================
Run 13: Release 2 Function, Larger Camera Regions
=================================================

1. Run
======

``make synth`` and ``make pnr-seeds`` on commit 280202a: the release 2
checker, framer and register bank, the engines with the margin always on,
the registered link check, the FIFO blocks with the output register and the
camera regions from Y 17 (commit aa39959). The frame store is that of
release 1.0. The four seeds ran side by side in about 55 minutes beside other
work.

Synthesis gave 39,119 LUT4 (9,036 in carry chains), 50,370 FFs and 150
DP16KD. Camera A's region is now 63.6% full of LUTs and 71.8% of flip-flops
(78.2% in run 12), and every seed left the strict legalisation within
minutes. The repair step moved 0, 5, 2 and 0 cells, and the region check
passed on all four seeds.

2. Result
=========

Seeds 2, 3 and 4 close every clock and hold. Seed 1 misses clk_search by
0.112 ns.

==============  ==========  ======  ======  ======  ======
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ======  ======  ======  ======
clk_sys         125         130.26  133.01  126.92  133.28
clk_search      90          89.10   107.03  93.94   96.23
clk_check       75          105.08  113.57  111.96  108.50
clk_reg         50          79.51   82.61   77.13   82.11
eth_a_rxc       125         145.92  165.54  146.03  155.47
eth_b_rxc       125         158.68  144.43  157.70  153.37
cam_a_clk_word  40          129.87  123.81  120.95  124.42
cam_b_clk_word  40          121.98  114.10  123.56  122.35
==============  ==========  ======  ======  ======  ======

::

  seed 1: fail, worst setup slack -0.112 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.482 ns, worst hold slack +0.402 ns
  seed 3: pass, worst setup slack +0.121 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.497 ns, worst hold slack +0.402 ns
  3 of 4 seeds close

3. Cause and Fix
================

Seed 1's clk_search path is camera B's FIFO fetch. The compare of the read
pointer with the committed pointer takes four LUTs, and the fetch LUT was
placed 33 columns away, by the block RAM that it enables::

  camera_b.record_fifo.commit_seen -> memory_valid logic (4 LUTs)
    routing 2.87 ns (108,27) -> (75,47), fetch
    routing 3.32 ns (75,47) -> (110,26), read_pointer CE, 11.22 ns

Seed 1's clk_sys path, met at 130.26 MHz, is the frame-store read FIFO's
Gray decode, which synthesis mapped to a chain of nine LUTs::

  store.crossing[0].read_fifo.rd_gray_sync[8] -> nine LUTs
    -> rd_pointer_seen, 7.68 ns

The SDRAM command decision of runs 9 to 12 is no longer the worst clk_sys
path on any seed. Commit 6268cd9 writes every Gray decode (the FIFOs, the
frame-sync count crossing and the event counters) as a parity per bit, which
maps to two LUT levels. The camera FIFO's fetch was not changed.

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream and the simulations were
left to the release run. The placement picture is that of seed 2.
