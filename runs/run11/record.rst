.. ============================================================================
.. record.rst : eleventh whole-design place and route, four seeds
.. ============================================================================

============================================
Run 11: Every Clock and Region on Four Seeds
============================================

1. Run
======

``make pnr-seeds`` on commit b62b1f4: the RTL of run 8 and run 9, the
floorplan of run 9, and the repair step that also moves block RAM and breaks
ties between equal sites by name. Synthesis was run afresh and wrote a
netlist identical, byte for byte, to that of run 8. The four seeds ran side
by side in about 27 minutes.

2. Result
=========

Every clock and hold closes on all four seeds, and the region check passes
on all four. The repair step moved 3, 0, 1 and 0 cells. Seeds 2, 3 and 4
have no cell to move, or the one of run 9, and give the figures of run 9
exactly, so the flow repeats from the same inputs. On seed 1 the three
cells moved to other sites of equal distance than in run 9, and clk_sys
closes at 125.82 MHz where run 9 missed at 121.08 MHz.

==============  ==========  ======  ======  ======  ======
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ======  ======  ======  ======
clk_sys         125         125.82  139.37  138.72  128.47
clk_search      90          100.25  96.25   94.83   101.00
clk_check       75          111.35  109.12  109.61  114.74
clk_reg         50          80.91   79.26   80.58   80.01
eth_a_rxc       125         161.68  149.99  171.09  161.55
eth_b_rxc       125         154.18  150.88  155.96  154.08
cam_a_clk_word  40          125.99  124.69  123.44  123.20
cam_b_clk_word  40          116.56  116.47  121.45  112.35
==============  ==========  ======  ======  ======  ======

From the seeds' verdicts::

  seed 1: pass, worst setup slack +0.052 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.721 ns, worst hold slack +0.228 ns
  seed 3: pass, worst setup slack +0.566 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.216 ns, worst hold slack +0.228 ns
  4 of 4 seeds close

3. Cause and Fix
================

Nothing was changed after this run. Seed 1's pass on a few moved cells shows
how little margin clk_sys has on some placements: runs 9 to 11 give it
117.5 to 139.4 MHz over nine placements of the same RTL or of a proven-equal
one. The release run repeats this run from a clean checkout.

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream and every simulation were
left to the release run. The placement picture is that of seed 2, the
committed seed.
