.. ============================================================================
.. record.rst : block RAM regions for the camera and framer FIFOs
.. ============================================================================

===================================================
Run 15: Block RAM Regions for the FIFOs
===================================================

1. Run
======

``make synth`` and ``make pnr-seeds`` on commit 56ebfcb: the RTL of commit
027bdb0 (the release 2 function with the camera FIFO's registered compare and
the SDRAM decision a cycle ahead) and the floorplan's block RAM regions,
which hold the blocks of the camera record FIFOs and of the port framer FIFOs
to parts of block RAM row 22 near their pins (risnjak-of Floorplan, section
3). The four seeds ran side by side beside a CI rehearsal. Synthesis: 39,279
LUT4 (9,036 in carry chains), 50,374 flip-flops, 150 of 208 DP16KD.

2. Result
=========

Seed 1, which missed clk_search and clk_sys in run 14 and in the first
release run of the release 2 function, now closes. Seed 3 misses clk_search.
The region check passed on every seed, after the repair step moved 0, 0, 1
and 0 cells.

==============  ==========  ======  ======  ======  ======
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ======  ======  ======  ======
clk_sys         125         125.94  127.06  126.29  132.89
clk_search      90          94.61   99.30   87.05   93.60
clk_check       75          114.98  110.90  112.94  117.43
clk_reg         50          83.26   81.74   80.35   79.61
eth_a_rxc       125         154.56  127.78  125.90  158.30
eth_b_rxc       125         141.58  152.67  139.06  163.53
cam_a_clk_word  40          129.30  131.56  131.86  138.52
cam_b_clk_word  40          134.05  122.31  120.22  133.89
==============  ==========  ======  ======  ======  ======

::

  seed 1: pass, worst setup slack +0.060 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.130 ns, worst hold slack +0.363 ns
  seed 3: fail, worst setup slack -0.376 ns, worst hold slack +0.447 ns
  seed 4: pass, worst setup slack +0.427 ns, worst hold slack +0.363 ns
  3 of 4 seeds close

3. Cause
========

With its block RAM held near camera A's pins, the record FIFO's read logic
sits there too, far from the link check that pops it. The worst clk_search
path of seeds 1 and 3 runs from the link check's state through four LUTs to
the pop, one LUT to the FIFO's fetch, 2.2 to 3.6 ns of routing to the FIFO,
and then five more LUTs into ``pointers_equal``::

  seed 3: camera_a.link.in_fill (61,65) -> 4 LUTs -> fetch (56,57)
          routing 3.60 ns -> 5 LUTs at (23,26)-(23,28) -> pointers_equal,
          11.49 ns

Synthesis had selected the read pointer by the fetch and compared the
selected pointer with the commit pointer after it, so the fetch, which
arrives last, went through the whole compare. The worst clk_sys path of
seeds 1 and 2 runs from the transmitter's payload index through the port's
12-way mux of reply bytes and the flow byte mux into the held byte, six LUTs
(7.94 and 7.87 ns). On seeds 2 and 3, eth_a_rxc is within 0.06 to 0.23 ns,
on paths of port A's command parser whose cells lie in camera A's region at
Y 23 to 26, with hops of 1.9 to 2.8 ns: the ports have no region.

4. Fix
======

Commit 25da939 keeps the FIFO's next compare value for each value of the
fetch as a net of its own, so that the fetch is one LUT from
``pointers_equal``; the function is unchanged. Yosys proves the new FIFO
equal to the old one with ``DEPTH_LOG2`` 4 and the memory mapped to
flip-flops (``proc; memory; async2sync; equiv_make; equiv_simple -seq 2;
equiv_induct -seq 2; equiv_status -assert``), and the same proof fails on a
copy with the two next values swapped. At the default depth the memory
stays a cell that the proof cannot model, so that depth was not proved. The same commit sends
the reply bytes from a shift register loaded at the grant, so the payload
byte is one mux from registers; the port bench passes 25 of 25 on Icarus and
on Verilator. Run 16 places it with and without a region for the ports and
the register domain in the top band.

5. Not Checked
==============

The crossing and pin-delay checks, the bitstream and the simulations of the
release were not run on this commit. The placement picture is that of seed
3.
