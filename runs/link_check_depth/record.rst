.. ============================================================================
.. record.rst : link check logic depth in the search clock
.. ============================================================================

=============================
Link Check Logic Depth
=============================

1. Cause
========

In runs 8 to 11 the longest clk_search paths ran through the link check of
camera A or B, from the record FIFO's output register or ``line_next`` to
the clean-frame count, ``recovering``, ``close_status`` or the enables of
``accepted``, ``frame_number`` and ``learn_delta``. Run 10 missed on seed 1
with one of them::

  Source camera_b.record_fifo.rd_data_TRELLIS_FF_Q_7.Q
  Sink   camera_b.link.clean_count_TRELLIS_FF_Q.DI
  2.96 ns logic, 8.66 ns routing, 86.11 MHz

The record's tag and number were compared with the expected tag (an adder
of the count and the offset), the learned difference (a subtractor), the
frame's tag and the next line number, and the result went through the
priority chain of every state register. In the netlist of run 11 the deepest
of these cones was 11 LUT4 levels, counted by a walk over the synthesized
JSON that is not part of the flow. The same RTL synthesized alone maps to 7
levels. ABC maps each cone of the whole
design against the design's longest logic (13 levels, in the Gray decode of
the frame-sync count crossing), so a cone is deepened wherever that saves
LUTs, and only flip-flops bound it.

2. Fix
======

Commit 0cf386b changes ``rtl/camera/link_check.v`` as follows:

- A LINE_START is popped into a pending register. Its tag and number
  compares are registered in that cycle, and the record is acted on one
  cycle later, while the next record waits. A step of the count is the only
  change of the compared values in that cycle, and the record waits one
  cycle more after it.
- The sequencer is one-hot, and every state register takes a flat
  expression of named events instead of a priority chain.
- The pixel count, the line count and the pairing with the predecessor keep
  ``pixel_full``, ``line_last`` and ``unpaired`` as registers, each formed
  from the next values of its operands.

Every output of the new link check equals that of release 1.0 in every
cycle when release 1.0 reads each LINE_START in the cycle in which the new
one acts on it. ``sim/unit/link_check/run.sh`` checks this on eight seeds of
300,000 cycles of records with tag, sequence, length, code and timeout
faults, resets, camera loss, checker resets, jumps of the count and long
holds of the pad requests. A LINE_START read one cycle later is the same as
one that reaches the head of the FIFO a cycle later, so no outcome of
risnjak-of Specification, section 11 changes.

The three link check blocks that the top-level bench leaves uncovered
(risnjak-of Release Checks, section 2.3) are reached by this comparison: a
line other than line 0 where a frame start is expected with the link up, a
line 0 while the previous frame is padded, and a clock loss while a cut
frame is padded. A probe added for one run of four seeds counted 53, 66 and
5 of them. The rewrite folds them into expressions, so line coverage no
longer lists them.

3. Result
=========

``make pnr-seeds`` was run on the RTL of commit 0cf386b, which also holds
the engines with the match margin (commit fc14260). The run was made before
two comments and a constant name of the link check were edited, and
``make synth`` of commit 0cf386b gives the same cell counts as the netlist
that was placed. The deepest link check cone of that netlist is 10 LUT4
levels, against 11 in run 11. Every clock and hold closes on all four seeds,
the worst setup slack being +0.249 ns and the worst hold slack +0.363 ns, and
the region check passes. The clk_search figures are listed below against
run 11.

==============================  ======  ======  ======  ======
clk_search (MHz, target 90)     Seed 1  Seed 2  Seed 3  Seed 4
==============================  ======  ======  ======  ======
Run 11 (commit b62b1f4)         100.25  96.25   94.83   101.00
Commit 0cf386b                  98.95   104.87  107.27  111.47
==============================  ======  ======  ======  ======

The critical clk_search path of each seed is now one of these::

  seed 1: camera_a.record_fifo.commit_seen -> read_pointer CE (FIFO fetch)
  seed 2: sync_count_crossing.gray_sync_q -> dst_count (13 LUTs of Gray decode)
  seed 3: camera_a.search.slot -> camera_a.search.state
  seed 4: camera_a.record_fifo.read_pointer -> link.loss_now -> clean_count LSR

Only seed 4 ends in the link check, through the FIFO's empty flag into the
clock-loss drain. The other clocks of this run are listed below.

==============  ==========  ======  ======  ======  ======
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ======  ======  ======  ======
clk_sys         125         129.52  132.49  130.14  129.02
clk_check       75          107.47  110.68  109.41  104.91
clk_reg         50          80.81   81.75   80.83   82.10
eth_a_rxc       125         139.68  146.31  158.23  169.92
eth_b_rxc       125         161.73  139.08  143.04  157.21
cam_a_clk_word  40          115.90  114.76  116.39  120.47
cam_b_clk_word  40          129.85  127.16  132.89  126.20
==============  ==========  ======  ======  ======  ======

The benches gave the results below on the RTL of commit 0cf386b. The link
check comparison was run with the bench as the commit of this table leaves
it, with long holds of the pad requests.

=======================================  ==========================================================
Run                                      Result
=======================================  ==========================================================
``sim/unit/camera/run_tests.sh``         32 passed, 0 failed
``sim/unit/link_check/run.sh``           8 seeds equal to release 1.0, planted fault found
The same with ``CYCLES=1000000``         8 seeds equal, 31,580 frame starts, 11,872 of them good
``sim/top/run.sh ci``                    820 passed, 0 failed
=======================================  ==========================================================

4. Not Checked
==============

The crossing and pin-delay checks, the bitstream, the long and full-size
top-level runs and the netlist smoke test were not run on this tree. The comparison with
release 1.0 runs at 4 lines of 3 pixels, so that frames end often, and the
camera unit bench covers full-length lines. The paths of seeds 1 and 2 lie
in the camera FIFO and the frame-sync count crossing and were not changed.
