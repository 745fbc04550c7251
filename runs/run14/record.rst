.. ============================================================================
.. record.rst : camera FIFO compare and SDRAM decision after release 2
.. ============================================================================

=====================================================
Run 14: Camera FIFO Compare and SDRAM Decision
=====================================================

1. Run
======

``make synth`` and ``make pnr-seeds`` on commit 7a7b6ff: release 2 (6268cd9)
with the camera FIFO's pointer compare registered (24390a0) and the SDRAM
command decision taken a cycle ahead (``runs/sdram_decision``). The four
seeds ran side by side beside a CI rehearsal.

2. Result
=========

Seeds 2, 3 and 4 close every clock and hold. Seed 1 misses clk_search and
clk_sys, as in the release run. The region check passed on every seed after
the repair step moved 0, 2, 0 and 3 cells.

==============  ==========  ======  ======  ======  ======  ==============
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4  Release run
==============  ==========  ======  ======  ======  ======  ==============
clk_sys         125         117.51  145.45  133.96  132.29  122.47-140.19
clk_search      90          87.50   93.62   101.64  100.86  87.34-115.00
clk_check       75          105.05  108.86  109.87  105.61  96.96-113.40
clk_reg         50          79.79   81.40   80.82   80.61   79.35-84.53
eth_a_rxc       125         151.22  146.20  165.48  151.06  147.10-162.31
eth_b_rxc       125         160.36  154.23  172.00  155.84  150.04-160.21
cam_a_clk_word  40          121.74  128.53  120.18  125.82  113.42-137.31
cam_b_clk_word  40          116.86  138.66  116.52  122.47  129.40-138.62
==============  ==========  ======  ======  ======  ======  ==============

::

  seed 1: fail, worst setup slack -0.510 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.430 ns, worst hold slack +0.402 ns
  seed 3: pass, worst setup slack +0.535 ns, worst hold slack +0.447 ns
  seed 4: pass, worst setup slack +0.441 ns, worst hold slack +0.363 ns
  3 of 4 seeds close

3. Cause
========

Neither change removed seed 1's misses, because both paths are set by
routing to cells placed far from their logic, not by logic depth::

  clk_search: camera_b.record_fifo.pointers_equal (113,24)
              routing 3.60 ns -> fetch LUT (70,48), by the FIFO's block RAM
              routing 3.86 ns -> (113,21), four LUTs back to
              pointers_equal, 11.10 ns
  clk_sys:    port_b.flow_grant (24,27) routing 3.28 ns -> (76,15),
              three LUTs, routing 3.20 ns -> flow_grant LSR, 8.51 ns,
              7.07 ns of it routing

The compare is now a register, but the fetch LUT still sits by the camera
FIFO's block RAM, 43 columns from the rest of the FIFO, and the fetch also
feeds the next value of the compare. Port B's transmit grant was placed in
camera A's region, beside the framer's FIFO blocks, 52 columns from its
port. The SDRAM controller is on no seed's worst path. The next fix is to
keep these cells near their logic: the camera FIFO's blocks and fetch in the
camera's own corner, and the port's grant and framer FIFO in the top band,
or a registered copy of the grant for the framer.

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream and the simulations of the
release were not run on this commit; the CI rehearsal of f728c53, which has
the same RTL, passed 22 of 22 stages. The placement picture is that of seed
1.
