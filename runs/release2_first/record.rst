.. ============================================================================
.. record.rst : first release run of the release 2 function
.. ============================================================================

=================================================
Release 2 Function: First Release Run
=================================================

Commit 6268cd9 is not in the repository's history; its changes are in
commits 514166b to 027bdb0 (risnjak-of Release Checks, section 8). This run
did not close seed 1 and is not the release run of release 2.0.

1. Run
======

``make full`` on a clean clone of commit 6268cd9, with ``build/`` empty, from
10:12 to 11:46 (four stages at once, with other work on the machine, which
made the netlist smoke test the last stage at 93 minutes).
The RTL is that of release 2: the match margin in every vector word and the
valid-pixel count in every end-of-frame datagram (risnjak-of Specification,
sections 4.3, 5.3, 5.5 and 14), the output-register FIFO blocks, the
registered link check, the Gray decode as a parity per bit, and the camera
regions from Y 17. The frame store's command decision is that of release
1.0. The summary of the target is given below.

::

  pass   pnr-seeds                  2924 s
  pass   top-full                   3287 s
  pass   coverage                   2954 s
  pass   ooc-camera                   29 s
  fail   ooc-checker                  48 s
  fail   ooc-ethernet_port            94 s
  pass   ooc-registers                61 s
  fail   ooc-search_engine           196 s
  pass   ooc-search_path             181 s
  fail   ooc-store                   118 s
  pass   checker-full                 78 s
  pass   murphi                       64 s
  pass   four-state                  151 s
  pass   bitstream                    26 s
  pass   routed-checks               175 s
  pass   search-full                 436 s
  pass   netlist-smoke              5586 s
  13 passed, 4 failed

2. Place and Route
==================

Seeds 2, 3 and 4 close every clock and hold, the committed seed 2 among them,
so the stage passes by the sign-off rule (the committed seed and one other).
Seed 1 misses clk_search and clk_sys. Release 1.0 closed all four seeds.

==============  ==========  ======  ======  ======  ======  ==============
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4  Release 1.0
==============  ==========  ======  ======  ======  ======  ==============
clk_sys         125         122.47  140.19  128.02  136.04  125.82-139.37
clk_search      90          87.34   95.74   115.00  104.13  94.83-101.00
clk_check       75          113.40  111.53  110.01  96.96   109.12-114.74
clk_reg         50          80.76   84.53   79.35   82.37   79.26-80.91
eth_a_rxc       125         154.63  147.10  162.31  161.24  149.99-171.09
eth_b_rxc       125         150.99  160.21  158.60  150.04  150.88-155.96
cam_a_clk_word  40          137.31  122.59  113.42  124.52  123.20-125.99
cam_b_clk_word  40          136.89  129.40  134.59  138.62  112.35-121.45
==============  ==========  ======  ======  ======  ======  ==============

::

  seed 1: fail, worst setup slack -0.338 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.666 ns, worst hold slack +0.363 ns
  seed 3: pass, worst setup slack +0.189 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.649 ns, worst hold slack +0.228 ns
  3 of 4 seeds close

The resources of the design are compared below with the release run of
release 1.0 (synthesis, and the packed cells of seed 2).

=================  ===========  ===========
Resource           Release 1.0  Release 2
=================  ===========  ===========
LUT4 (synthesis)   36,334       39,191
FF (synthesis)     47,932       50,370
DP16KD             134          150
TRELLIS_COMB       not kept     44,885
=================  ===========  ===========

The repair step moved 2, 1, 1 and 0 cells, and the region check passed on
every seed. On every seed the crossing check passed with 0 problems (35 table
rows, 31 domain pairs, 20 dual-clock memories, four more than release 1.0
from the output-register FIFO blocks) and the pin-delay check with 0
problems. ecppack packed seed 2's routed configuration, and
``placement.png`` is that seed's placement.

Seed 1's two failing paths::

  clk_search: camera_b.record_fifo.read_pointer -> pointer compare, 4 LUTs
              routing 3.36 ns (109,21) -> (83,49), fetch
              routing 2.87 ns (83,49) -> (109,23), read_gray CE, 11.45 ns
  clk_sys:    port_b.flow_grant (109,42) routing 3.13 ns -> (86,11),
              reply_grant, tx_start, routing 3.03 ns -> flow_grant LSR,
              8.16 ns, 6.72 ns of it routing

The clk_search path is the camera FIFO fetch of run 13, seed 1. The clk_sys
path is three LUTs of the port's transmit arbiter, whose grant flip-flop was
placed 31 rows below the port, in camera B's region, next to the framer's
FIFO blocks. Commit 24390a0 registers the camera FIFO's pointer compare (run
14). The grant was not changed.

3. Simulation
=============

The six full-size runs (1280x800, three frames a camera) passed 56,681
checks with 0 failed: pan, shear and random 9,720 each, pan close 9,704, pan
loss 8,105, pan cut 9,712. Every vector word is compared with the model,
margin included, and every end-of-frame count with the frame's row
datagrams and, where the model defines the frame, with the model. Every
search row took at most 3,285 cycles (36.5 us) against 3,600 (40 us), and the
checker FIFO peaked at 6 entries.

=========  ======  =====================================================
Run        Passed  Last end-of-frame datagram after the last line
=========  ======  =====================================================
pan        9,720   438.7 to 438.8 us
shear      9,720   438.7 to 438.8 us
random     9,720   438.7 to 438.8 us
pan close  9,704   438.7 us, CRC error on line 799 of camera A;
                   446.7 us, line timeout of camera B (bound 560.0 us)
pan loss   8,105   438.7 us, camera A's clock lost after its last line;
                   camera B's dropped frame sent MISSED 1.0 us after its
                   period ended
pan cut    9,712   435.0 us, camera A's clock lost inside line 799
                   (bound 560.0 us)
=========  ======  =====================================================

Line coverage of the ``ci`` run (896 passed, 0 failed) and the ``long`` run
(2,125 passed, 0 failed) was 2,971 of 3,098 lines (95.9%) against 90%, with
43 uncovered blocks. The netlist smoke test passed: the DP16KD model 99,995 passed, 0 failed
(its crossed copy 99,951 failed), the netlist 436 passed, 0 failed, with the
margin and the count compared, and the copy with ``abs_x [4]`` inverted
failed 145 checks, 112 of them camera A frame comparisons. The full-height
search path passed 19 of 19 with rows
of 3,260 cycles. The 800-line checker case passed 2,049,609 checks (a
second frame closed early, 1,023,160 checked and 13,605 filled words). The
four-state run passed 59 checks and its copy without the frame-sync phase
reset failed. The protocol models passed (frame store 21,368,318 states,
checker ring 15,224) and each rule turned off was caught.

4. Failed Stages
================

Four out-of-context stages failed. The checker and the engine meet their
clocks and fail on the requirements table's figures, which are estimates
and were not padded or cut.

* ``ooc-checker``: clk 134.21, 131.34, 137.32 and 142.53 MHz against 100,
  search_clk 166.75-179.69 against 120, all met; 26 EBR against 24.
* ``ooc-search_engine``: 135.65, 142.65, 124.24 and 136.87 MHz against 120,
  all met; 6,145 LUTs against 6,000.
* ``ooc-ethernet_port``: clk 177.78, 158.98, 172.53 and 170.21 MHz against
  166.7, seed 2 missed.
* ``ooc-store``: sys_clk 167.42, 153.61, 164.74 and 168.12 MHz against 166,
  seeds 2 and 3 missed.
