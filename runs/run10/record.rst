.. ============================================================================
.. record.rst : tenth whole-design place and route, four seeds
.. ============================================================================

=============================================
Run 10: Proven-Equal Controller, Placed Worse
=============================================

1. Run
======

``make pnr-seeds`` on commit ff877cd, synthesized afresh. The only change
from run 9 is the SDRAM controller's busy flags, formed from a data-job term
without the refresh decision (``runs/run9/record.rst``, section 3). The four
seeds ran side by side in about 33 minutes, with synthesis and a CI run
beside them.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz), with run 9 for comparison.

==============  ==========  ============  ======  ======  ======  ======
Clock           Constraint  Run 9 seeds   Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ============  ======  ======  ======  ======
clk_sys         125         121.1-139.4   121.67  117.47  133.51  132.14
clk_search      90          94.8-101.0    86.11   96.54   101.52  90.46
clk_check       75          109.1-114.7   115.79  107.79  87.96   110.90
clk_reg         50          79.3-81.5     79.46   80.30   82.77   83.04
eth_a_rxc       125         150.0-171.1   161.58  162.60  154.37  159.85
eth_b_rxc       125         150.9-156.0   150.24  159.62  167.06  162.07
cam_a_clk_word  40          123.2-128.6   136.52  129.53  132.03  123.47
cam_b_clk_word  40          112.4-121.5   121.79  128.67  128.29  117.59
==============  ==========  ============  ======  ======  ======  ======

From the seeds' verdicts::

  seed 1: fail, worst setup slack -0.502 ns, worst hold slack +0.228 ns
  seed 2: fail, worst setup slack -0.513 ns, worst hold slack +0.363 ns
  seed 3: fail, placement outside the floorplan (seed 3: pass, worst setup
          slack +0.510 ns, worst hold slack +0.228 ns)
  seed 4: pass, worst setup slack +0.056 ns, worst hold slack +0.363 ns
  FAIL committed seed 1 does not close

On seed 3 the placer left a block RAM of camera B's checker in camera A's
half, which the repair step did not move::

  left camera_b.consistency.consistency.forward_ring.memory.0.2 at X60/Y22, not movable

3. Cause and Fix
================

The change removed the path of run 9, and the placement moved the worst
clk_sys path to the controller's bank timers: ten LUT levels from an
activate-idle flag through the refresh and command decision to the timer
load (seed 2, 2.33 ns logic, 6.18 ns routing). On seed 1 clk_search missed
in camera B's link check, from the record FIFO's output register to the
clean-frame count, with 2.56 ns of routing on its first net::

  Source store.controller.act_idle_TRELLIS_FF_Q_1.Q
  Sink   store.controller.act_wait[0]_TRELLIS_FF_Q_1.DI
  2.33 ns logic, 6.18 ns routing

  Source camera_b.record_fifo.rd_data_TRELLIS_FF_Q_7.Q
  Sink   camera_b.link.clean_count_TRELLIS_FF_Q.DI
  2.96 ns logic, 8.66 ns routing

Both paths were there in run 9, with enough slack on its seeds. The change
brought no margin of its own, so commit 921e8cd returns the controller to its
form of run 8 and run 9. The repair step now moves block RAM, and seed 2,
which closed on run 9, becomes the committed seed (commit b62b1f4). The
command decision of the controller and the link check's frame counts remain
the longest logic of clk_sys and clk_search, and they close on some seeds
and miss on others.

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream and every simulation were
not run on this run's routed results. The placement picture is that of seed
2.
