.. ============================================================================
.. record.rst : ninth whole-design place and route, four seeds
.. ============================================================================

=========================================
Run 9: Regions Held, clk_sys Missed Once
=========================================

1. Run
======

``make pnr-seeds`` on commit 9396c5d, with the synthesized netlist of run 8
(the RTL is that of commit 6bba1e7). The floorplan frees mapped logic whose
output reaches a free cell, repeated to a fixed point, and the new pre-route
step ``flow/region_repair.py`` moves cells that the placer leaves outside
their regions back in (``doc/floorplan.rst``, sections 4 and 5). The four
seeds ran side by side in about 24 minutes.

2. Result
=========

The region check passes on all four seeds. The repair step found 3, 0, 1 and
0 cells outside their regions after placement and moved each of them, for
example on seed 3::

  moved camera_a.consistency.consistency.backward_ring[1].row_bank.wr_en_LUT4_Z to X29/Y25/SLICED.K1
  1 cells outside their regions after placement, 1 moved, 0 left
  region_check: pass, every constrained cell lies inside its region

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz), with run 8 for comparison.

==============  ==========  ============  ======  ======  ======  ======
Clock           Constraint  Run 8 seeds   Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ============  ======  ======  ======  ======
clk_sys         125         126.5-130.7   121.08  139.37  138.72  128.47
clk_search      90          95.2-103.6    99.67   96.25   94.83   101.00
clk_check       75          108.2-116.8   111.35  109.12  109.61  114.74
clk_reg         50          79.7-81.6     81.49   79.26   80.58   80.01
eth_a_rxc       125         153.3-172.7   161.63  149.99  171.09  161.55
eth_b_rxc       125         146.6-164.4   154.82  150.88  155.96  154.08
cam_a_clk_word  40          119.0-137.4   128.63  124.69  123.44  123.20
cam_b_clk_word  40          114.6-126.0   116.95  116.47  121.45  112.35
==============  ==========  ============  ======  ======  ======  ======

From the seeds' verdicts::

  seed 1: fail, worst setup slack -0.259 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.721 ns, worst hold slack +0.228 ns
  seed 3: pass, worst setup slack +0.566 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.216 ns, worst hold slack +0.228 ns
  FAIL committed seed 1 does not close

3. Cause and Fix
================

The placement picture (``placement.png``) is that of seed 1. Its worst
clk_sys path runs inside the SDRAM controller, seven LUT levels from an
open-bank flag to a read-busy flag (2.12 ns logic, 6.14 ns routing)::

  Source store.controller.bank_open_TRELLIS_FF_Q_2.Q
  ...    store.controller.job_valid_next_LUT4_Z.F
  Sink   store.controller.read_busy_TRELLIS_FF_Q_1.DI
  2.12 ns logic, 6.14 ns routing

The busy flags were taken from the next job-valid state, which depends on
the refresh decision, and that decision checks every open bank. A data job
never ends through a refresh, so commit ff877cd forms the flags from a
data-job term that leaves the refresh decision out. yosys ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` prove the new controller equal
to the old (769 of 769 equivalence cells), and the same proof fails when
``halt_command`` is left out of the new term. The store testbench passes on
the new controller (3 passed, 0 failed). Run 10 places the change.

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream and every simulation were
not run on this run's routed results.
