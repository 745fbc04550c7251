.. ============================================================================
.. record.rst : FIFO fetch and reply bytes, with and without a top band
.. ============================================================================

=========================================================
Run 16: FIFO Fetch and Reply Bytes, Two Floorplans
=========================================================

1. Run
======

``make synth`` once and ``make pnr-seeds`` twice on commit 25da939 (the
camera FIFO's next compare kept for each value of the fetch, and the reply
bytes from a shift register, ``runs/run15``), eight seeds side by side:

* 16a: the floorplan of run 15 with a region for both ports and the
  register domain in the top band (X 2 to 124, Y 2 to 16), the ports' framer
  FIFO blocks in parts of row 22 near their PHYs (X 40 to 61 and 62 to 84),
  and the register domain's blocks in row 22 (X 28 to 96);
* 16b: the floorplan of run 15 unchanged.

Regions for the ports and the register domain made the static placer stall
in strict legalisation in run 7c, when they were columns of 18 and 32 tiles.
The band of 16a, 41% of its LUT sites and 52% of its flip-flop sites full,
left strict legalisation within a few minutes on every seed.

2. Result
=========

======================  ======  ======  ======  ======  ======  ======  ======  ======
Clock (MHz)             16a 1   16a 2   16a 3   16a 4   16b 1   16b 2   16b 3   16b 4
======================  ======  ======  ======  ======  ======  ======  ======  ======
clk_sys (125)           153.59  131.29  145.07  133.46  139.94  126.07  141.52  143.80
clk_search (90)         93.15   93.16   96.39   85.23   85.87   99.60   94.16   89.13
clk_check (75)          107.42  115.85  108.64  119.96  114.55  105.26  114.76  116.25
clk_reg (50)            79.94   79.47   80.41   80.86   80.86   83.17   82.00   79.64
eth_a_rxc (125)         157.26  149.70  161.47  168.80  142.19  145.69  150.20  156.18
eth_b_rxc (125)         144.43  137.17  153.59  158.03  132.80  154.94  165.62  170.62
cam_a_clk_word (40)     118.99  120.50  113.42  118.54  115.38  113.37  116.95  114.81
cam_b_clk_word (40)     138.41  126.01  119.16  120.32  113.15  117.11  129.13  135.30
======================  ======  ======  ======  ======  ======  ======  ======  ======

16a closes seeds 1 and 2 with every clock and hold and the regions held.
Seed 3 meets every clock but fails the region check: the static placer left
one framer block of each port in row 22 just outside its part (X 37 and X
87), and the repair step found no free site in those parts, because camera
A's and B's blocks fill them. Seed 4 misses clk_search. 16b closes seed 3
only: seeds 1 and 4 miss clk_search, and seed 2 fails the region check on a
framer block in the same way. The top band raises the lowest clk_sys of four
seeds from 126.07 to 131.29 MHz and the lowest eth_a_rxc from 142.19 to
149.70 MHz.

3. Cause
========

The worst clk_search path of 16a seeds 1 and 4 and of 16b seed 1 is the
camera FIFO's pointer compare itself, now that the fetch enters it last: from
the read pointer through the carry chain of the next pointer, the Gray decode
of the commit pointer and the compare, nine LUTs and a chain of six CCU2C
(16a seed 4, 11.73 ns)::

  camera_b.record_fifo.read_pointer (112,24) -> carry chain (116,20)-(117,20)
  -> 8 LUTs (112,20)-(113,25) -> next_if_fetch (112,26) -> pointers_equal

On 16a seed 2 and 16b seed 1 the read reset reaches the same compare from
the search reset's flip-flop 3.1 to 3.9 ns away, because the reset entered
the kept nets. The others are the search path's control (``row_done``,
``state`` and ``slot``), with hops of 2 to 4 ns across the camera region,
the limit of release 1.0.

4. Fix
======

Commit b696ce7 compares the pointers on Gray codes held in registers: the
code of the read pointer, of the pointer after it, and of the seen commit
pointer, against the synchronized commit code. Two pointers are equal
exactly when their codes are, so the compare is two LUT levels from
registers with no decode and no carry chain, and the read reset and the
fetch enter only the last LUTs. A simulation check in the FIFO prints an
error when ``pointers_equal`` differs from the binary compare of the read
and commit pointers; the camera bench fails a test on any such line, and
with the next read code left unchanged at a fetch 30 of its 32 tests fail.
Commit 0d797c2 takes the top band of 16a and gives the top units' blocks the
whole of row 22 instead of parts of it. Run 17 places these with and without
the camera FIFOs' block RAM regions.

5. Not Checked
==============

The crossing and pin-delay checks, the bitstream and the simulations of the
release were not run on this commit. The placement picture is that of 16a,
seed 1.
