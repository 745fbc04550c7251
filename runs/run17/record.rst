.. ============================================================================
.. record.rst : Gray pointer compare and the top band, two floorplans
.. ============================================================================

=========================================================
Run 17: Gray Pointer Compare and the Top Band
=========================================================

1. Run
======

``make synth`` once and ``make pnr-seeds`` twice on commit 0d797c2 (the
camera FIFO's compare on registered Gray codes, commit b696ce7, and the top
band for both ports and the register domain, with their block RAM in row 22),
eight seeds side by side beside a CI rehearsal:

* 17a: the camera record FIFOs' blocks held to parts of row 22 by their
  camera's pins, as in runs 15 and 16;
* 17b: the same floorplan without those two block RAM regions, so that the
  camera FIFOs' blocks are placed anywhere in their camera's region.

Synthesis: 39,527 LUT4 (9,084 in carry chains), 50,468 flip-flops, 150 of
208 DP16KD.

2. Result
=========

17b closes every clock and hold on all four seeds, with every constrained
cell inside its region (the repair step moved 1, 0, 0 and 1 cells). 17a
closes seeds 1 and 2 and misses clk_search on seeds 3 and 4.

======================  ======  ======  ======  ======  ======  ======  ======  ======
Clock (MHz)             17a 1   17a 2   17a 3   17a 4   17b 1   17b 2   17b 3   17b 4
======================  ======  ======  ======  ======  ======  ======  ======  ======
clk_sys (125)           139.24  144.89  129.37  151.15  138.14  134.39  126.79  137.02
clk_search (90)         92.96   101.40  86.81   88.96   95.86   94.76   104.16  97.13
clk_check (75)          114.86  117.63  117.32  117.48  114.57  114.72  111.16  115.31
clk_reg (50)            79.70   76.45   77.98   79.43   79.54   77.83   79.12   78.95
eth_a_rxc (125)         153.56  174.00  177.46  173.16  169.00  140.83  175.90  153.56
eth_b_rxc (125)         169.12  166.56  159.82  167.22  167.95  156.52  162.28  171.12
cam_a_clk_word (40)     130.99  137.76  126.36  131.89  128.70  136.02  128.42  141.22
cam_b_clk_word (40)     129.05  128.97  125.30  126.07  126.86  128.88  121.37  128.25
======================  ======  ======  ======  ======  ======  ======  ======  ======

::

  17b seed 1: pass, worst setup slack +0.679 ns, worst hold slack +0.228 ns
  17b seed 2: pass, worst setup slack +0.558 ns, worst hold slack +0.428 ns
  17b seed 3: pass, worst setup slack +0.113 ns, worst hold slack +0.228 ns
  17b seed 4: pass, worst setup slack +0.702 ns, worst hold slack +0.228 ns
  4 of 4 seeds close

3. Paths
========

The camera FIFO's compare is on no seed's worst path. The worst clk_search
paths are the search path's frame-event queue (17a seeds 3 and 4, 17b seed
1): from the search phase through the event entry and its pop into the
marker registers, eight LUTs with hops of 3.3 to 4.0 ns across camera B's
region, and on 17b seed 2 the search reset's flip-flop, 3 ns from the link
check's clean count. The worst clk_sys paths of 17b seeds 2 and 3 run from
a port's sys reset flip-flop, 2.7 to 3.9 ns away, through the framer FIFO's
read accept into its block's enable (7.44 and 7.89 ns, of which 5.9 and 6.4
ns routing), since the top units' blocks may take any site of row 22. With
the camera FIFOs' blocks held by the pins (17a), the link check follows them
towards the camera's corner and the search path's event logic is stretched
between them and the stripes.

4. Decision
===========

Commit 73c0312 takes the floorplan of 17b: the top band for the ports and
the register domain, their blocks in row 22, and no block RAM region for the
camera FIFOs. The release run of release 2.0 is made on that commit.

5. Not Checked
==============

The crossing and pin-delay checks, the bitstream and the simulations of the
release were not run in this run; the release run runs them. The placement
picture is that of 17b, seed 2.
