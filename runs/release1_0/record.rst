.. ============================================================================
.. record.rst : release run of release 1.0
.. ============================================================================

=========================
Release 1.0: Release Run
=========================

1. Run
======

``make full`` on a clean clone of commit 4747b51, with ``build/`` empty, from
03:22 to 04:24 (61 minutes 43 seconds, four stages at once). The RTL is that
of run 8, run 9 and run 11, and synthesis wrote the same netlist byte for
byte. The closing summary of the target is given below.

::

  pass   netlist-smoke              3689 s
  pass   pnr-seeds                  2227 s
  pass   top-full                   2455 s
  pass   coverage                   2286 s
  pass   ooc-camera                   19 s
  fail   ooc-checker                1297 s
  fail   ooc-ethernet_port            74 s
  pass   ooc-registers                52 s
  pass   ooc-search_engine           182 s
  pass   ooc-search_path             156 s
  fail   ooc-store                   112 s
  pass   checker-full                 55 s
  pass   search-full                 303 s
  pass   four-state                  114 s
  pass   murphi                       59 s
  pass   routed-checks                81 s
  pass   bitstream                    11 s
  14 passed, 3 failed

2. Place and Route
==================

Every clock and hold closes on all four seeds, the committed seed 2 among
them, and the region check passes on all four. The figures are those of run
11 exactly (MHz).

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

::

  seed 1: pass, worst setup slack +0.052 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.721 ns, worst hold slack +0.228 ns
  seed 3: pass, worst setup slack +0.566 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.216 ns, worst hold slack +0.228 ns
  4 of 4 seeds close

The repair step moved 3, 0, 1 and 0 cells. On every seed the crossing check
passed with 0 problems (35 table rows, 31 domain pairs, 16 dual-clock
memories) and the pin-delay check with 0 problems. ecppack packed seed 2's
routed configuration, and ``placement.png`` is that seed's placement.

3. Simulation
=============

The six full-size runs (1280x800, three frames a camera) passed, 56,545
checks with 0 failed. Every search row took at most 3,285 cycles (36.5 us)
from start to last pair against 3,600 (40 us), and the checker FIFO peaked at
6 entries of 1,024.

=========  ======  =====================================================
Run        Passed  Last end-of-frame datagram after the last line
=========  ======  =====================================================
pan        9,698   438.7 us on every frame
shear      9,698   438.7 us on every frame
random     9,698   438.7 us on every frame
pan close  9,682   438.7 us, CRC error on line 799 of camera A;
                   446.7 us, line timeout over line 799 of camera B
                   (bound 560.0 us)
pan loss   8,079   438.7 us, camera A's clock lost 20 us after its last
                   line; camera B's dropped frame sent MISSED 1.0 us
                   after its period ended, and its next frame 438.7 us
pan cut    9,690   435.0 us, camera A's clock lost inside line 799
                   (bound 560.0 us)
=========  ======  =====================================================

Line coverage of the ``ci`` run (820 passed, 0 failed) and the ``long`` run
(1,943 passed, 0 failed) was 2,976 of 3,112 lines (95.6%) against 90%, with
48 uncovered blocks, each with its reason in ``doc/verification.rst``. The
netlist smoke test passed: the DP16KD model 99,995 passed, 0 failed (the
crossed copy 99,951 failed), the netlist 400 passed, 0 failed, and the copy
with ``abs_x [4]`` inverted failed 140 checks, 108 of them camera A frame
comparisons. The four-state run passed and its copy without the frame-sync
phase reset failed (``@@X misc outputs 0xx1111 at 10000.000 ns``). The
800-line checker case passed 2,049,609 checks and the full-height search path
19 of 19, with rows of 3,260 cycles. The protocol models passed (frame store
21,368,318 states, checker ring 15,224) and each rule turned off was caught.

4. Failed Stages
================

Three out-of-context stages failed.

* ``ooc-store``: sys_clk 162.76, 158.40, 159.31 and 160.08 MHz against the
  166 MHz guideline. The block RAM read of the asynchronous FIFO without
  its output register limits it, as before.
* ``ooc-ethernet_port``: clk 162.92, 166.83, 161.39 and 165.48 MHz against
  166.7 MHz, one seed met, for the same reason.
* ``ooc-checker``: seed 4 met both clocks (clk 123.69 MHz against 100,
  search_clk 174.67 against 120), but the static placer did not converge on
  seeds 1 to 3. After about 19,600 iterations and 21 minutes their block
  RAM overlap stayed at 15%, and the three nextpnr processes were stopped by
  hand, so the stage failed on their missing reports.

The whole design closes with these units, so the three misses are of the
out-of-context guideline, not of a clock.

5. Not Checked
==============

The camera path's out-of-context top left the clock monitor's asynchronous
reg reset and the link check's checker reset undriven, so ``ooc-camera``
timed it without them. It was corrected after the release (commit 3facd37).
No simulation reads the routed delays, and the I/O budgets keep their assumed
figures (specification 9.4).
