.. ============================================================================
.. record.rst : eighth whole-design place and route, four seeds
.. ============================================================================

=====================================
Run 8: Every Clock Met on Four Seeds
=====================================

1. Run
======

``make pnr-seeds`` on the RTL of commit 6bba1e7, with the floorplan of that
commit: regions for the two camera halves and for the store band, which also
holds the clock and reset block, and merged logic left free
(``doc/floorplan.rst``). The RTL is that of run 7d and 7e: the register bus,
counters, frame sync and management masters in the 50 MHz reg domain, the
counters in block RAM, the SDRAM, I2C, MDIO and frame-sync pin registers in
IOLOGIC, the registered FIFO reset state, and the shortened store write front
end and framer pop. The four seeds ran side by side in about 28 minutes.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz), with run 5 seed 1 (commit 46e5947) for comparison.

==============  ==========  ============  ======  ======  ======  ======
Clock           Constraint  Run 5 seed 1  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ============  ======  ======  ======  ======
clk_sys         125         98.89         130.67  126.47  129.40  128.02
clk_search      90          105.89        100.50  99.65   95.23   103.62
clk_check       75          103.09        109.47  116.80  108.38  108.23
clk_reg         50          \-            79.82   80.04   79.74   81.59
eth_a_rxc       125         125.45        153.26  172.71  161.55  159.95
eth_b_rxc       125         129.42        148.02  154.87  146.61  164.37
cam_a_clk_word  40          136.13        119.03  137.40  123.30  131.29
cam_b_clk_word  40          129.55        126.01  118.93  114.63  116.75
==============  ==========  ============  ======  ======  ======  ======

Every clock meets its constraint on all four seeds, and hold is met on every
clock, worst +0.228 ns (seeds 2 to 4) and +0.363 ns (seed 1). The worst setup
slack is +0.347, +0.093, +0.272 and +0.189 ns. From the seeds' verdicts::

  seed 1: pass, worst setup slack +0.347 ns, worst hold slack +0.363 ns
  seed 2: pass, worst setup slack +0.093 ns, worst hold slack +0.228 ns
  seed 3: pass, worst setup slack +0.272 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.189 ns, worst hold slack +0.228 ns

3. Cause and Fix
================

clk_sys closes because it no longer spans the die: the register bus left it
for clk_reg (run 6), its remaining logic-deep paths inside the store and the
framers were cut (run 7d), and the camera halves stay on their sides (run
7e), so no camera path's logic lies between the store and the ports. The
remaining worst clk_sys paths are the framers' grant logic in the top band,
which no region holds.

4. Failed or Not Checked
========================

The region check fails on every seed: 27, 31, 17 and 32 constrained cells
lie outside their regions. Most are LUTs of the register bank's read and
write decode that synthesis named after the soft-reset and bit-order nets
of a camera path (for example
``camera_a.monitor.soft_reset_LUT4_A_Z_LUT4_Z_1_D_LUT4_Z``), which have no
source file of their own and drive only other LUTs of the same name, so the
rule that frees merged logic does not reach them. The others lie one tile
beyond a region's edge, such as a first synchronizer stage of camera A's
event counts at X 62. The static placer therefore keeps the regions for all
but 17 to 32 of about 78,000 constrained cells, and the ``pnr`` stage counts
each seed as failed for that reason alone.

Because the stage failed, ``make bitstream`` took seed 1 as not yet run and
placed and routed it again, which deleted its routed files; seed 1 was then
run again alone on the same inputs and gave the same figures. ecppack packed
its routed configuration into a bitstream in 6 seconds (not committed).

The routed checks passed on all four seeds (seed 1 after its rerun)::

  crossing check: pass, 0 problems  (35 table rows, 31 domain pairs,
                                     16 dual-clock memories)
  pin delays: pass, 0 problems

The worst crossing from a PLL lock into a reset synchronizer is 5.12 ns into
clk_sys on seed 1 (bound 8.0 ns), now that the clock and reset block sits in
the store band beside the lower PLLs; on run 7a seed 3, without a region, it
was 8.05 ns.

No full-size simulation, coverage or netlist run was made on this commit
itself. Their figures in the README come from commits with the same RTL and
bench.
