.. ============================================================================
.. record.rst : search path event pop and marker from registered terms
.. ============================================================================

=============================
Search Path Frame-Event Queue
=============================

1. Run
======

The integrated release 2.1 tree was synthesized with ``make synth`` and
placed and routed by the ``pnr`` rule on seeds 2 and 4 side by side (one
``make -j2`` on both seed targets), once on commit f52e89b (before) and once
on commit 422d9a7 (after), with other work on the machine. The search path
script ``flow/ooc/search_path/run_ooc.sh`` was run on seeds 1 and 2 for both
commits. The arrivals into the marker and out of ``phase`` were summed from
the routed SDF along the worst arc into each register, as
``scripts/reset_paths.py`` does, and are given without setup. The same sum
gives 12.03 ns plus 0.36 ns of setup on seed 2 of the local reset run, which
is the 12.38 ns that nextpnr reported there.

2. Cause
========

In the local reset run (commit 71fae93) clk_search missed on seeds 2 and 4
on the search path's frame-event queue::

  seed 2: camera_a search phase (8,73) -> frame events (51,39)
          -> marker (27,20), 7 LUTs, 12.38 ns, 10.11 ns routing
  seed 4: camera_a search phase (10,80) -> frame events -> marker (30,18),
          7 LUTs, 11.91 ns, 9.64 ns routing

The pop decision (``drain_done``, ``idle_take``, ``drain_lone``) compared
``phase``, ``state`` and ``drain_count`` and read the queue head through the
read mux of the four entries, and the marker's load and its record mux took
the pop and the row mark (``phase``, ``slot``, ``state``). The ``phase``
register also drives the stripe read schedule and the engine slot controls,
so it is placed by the engines at the bottom of the camera's half, and every
such path crossed the region in one cycle.

3. Fix
======

Every term of the pop and of the row mark is compared a cycle ahead and
registered, so it equals the old compare of the present cycle. The terms
and the sources they are taken from are listed below.

==================  =================================================
Register            Taken from
==================  =================================================
``scheduler_idle``  set by ``drain_done``, cleared by a START taken
``drain_last``      DRAIN, ``drain_count`` 11 and ``phase`` 3
``row_mark``        RUN, ``slot`` 9 and ``phase`` 4
``mark_row``        ``row``
``mark_pad``        pad flag of the row's virtual line
``event_next``      queue entry at the head after the pop, or the entry
                    written in the same cycle when it lands there
``event_ready``     queue count after the push and the pop
==================  =================================================

The record mux no longer tests ``drain_done``, because a drain pop always
has a FRAME_END at the head. No cycle is added to the marker stream, so the
order and the timing of the search-to-checker stream are those of the
commit before. The unit testbench was built once more with the output
stamped by cycle, and the stamped streams of both commits were compared in
45 runs (15 scenarios, engine latency 1, 12 and 19). All 45 are equal.
Two simulation checks compare the registered terms and the head copy with
their definitions. The first fails on a ``drain_last`` taken in phase 2 and
the second on a head copy without the write pass-through, in 4 and 8 cycles
of the ``pace`` scenario. The stream comparison misses the first of these
faults.

4. Results
==========

Synthesis gives 40,995 LUT4 and 51,650 flip-flops (before 40,864 and
51,572), and 150 DP16KD. The search path script gives the figures below
(MHz, target 120).

==============  ========  =======  =======================================
Figure          Before    After    Worst path after
==============  ========  =======  =======================================
LUT4            385       411
TRELLIS_FF      394       433
Fmax, seed 1    147.36    144.84   stripe buffer block output to its hold
                                   register, 5.05 ns clock-to-out
Fmax, seed 2    155.47    143.08   ``state`` through the window reach
                                   adder to ``row_reach``
==============  ========  =======  =======================================

The Fmax of the two clocks that the change touches is compared below with the
local reset run and with the commit before (MHz).

==========  ==========  =====================  ======  ======
Clock       Constraint  Run                    Seed 2  Seed 4
==========  ==========  =====================  ======  ======
clk_search  90          local resets, 71fae93  80.77   83.93
clk_search  90          before, f52e89b        104.94  101.80
clk_search  90          after, 422d9a7         114.14  101.58
clk_sys     125         local resets, 71fae93  146.89  150.33
clk_sys     125         before, f52e89b        122.29  92.78
clk_sys     125         after, 422d9a7         121.30  124.08
==========  ==========  =====================  ======  ======

The placements of the integrated tree differ from those of the local reset
run. On commit f52e89b the queue was not the worst clk_search path of either
seed, but its paths still crossed the region from ``phase``. The arrivals on
the search path's own paths are given below (ns).

=====================  ======  ======  ======  ======  ======  ======
Path                   71fae93         f52e89b         422d9a7
---------------------  --------------  --------------  --------------
\                      Seed 2  Seed 4  Seed 2  Seed 4  Seed 2  Seed 4
=====================  ======  ======  ======  ======  ======  ======
Into marker, camera A  12.03   11.56   9.14    7.55    6.49    6.91
Into marker, camera B  9.61    8.29    7.60    8.60    5.84    5.59
From phase, camera A   12.03   11.56   8.57    7.55    6.53    6.38
From phase, camera B   9.63    8.41    7.43    8.60    6.38    6.19
=====================  ======  ======  ======  ======  ======  ======

After the change the worst path into the marker starts at ``event_ready``,
``marker_hold``, ``drain_last`` or ``scheduler_idle`` beside the queue, on
both seeds and cameras, and the longest path from ``phase`` ends at the
scheduler's own ``state``. The
worst path of each clock after the change is listed below.

======  ====================================================  =======  =======
Seed    Worst path                                            Total    Routing
======  ====================================================  =======  =======
2       clk_search: store write FIFO ``wr_pointer`` (61,83)   8.76 ns  6.11 ns
        -> fill compare -> port A ``word_done`` -> FIFO
        ``wr_gray`` (62,87)
2       clk_sys: store controller ``test_index`` (89,89) ->   8.24 ns  5.91 ns
        ``access_line``, ``access_bank`` -> ``test_read`` ->
        ``test_end`` -> ``init_state`` (82,90), 9 LUTs
4       clk_search: camera A link check ``in_pad`` (56,66)    9.84 ns  6.74 ns
        -> ``clean_count`` (57,60), 11 LUTs
4       clk_sys: store controller ``test_index`` (82,91) ->   8.06 ns  5.93 ns
        ``access_row``, ``access_bank`` -> ``test_read`` ->
        ``test_end`` -> ``ready`` (72,91), 8 LUTs
======  ====================================================  =======  =======

Both seeds close clk_search and miss clk_sys on the SDRAM interface test's
read-back decision in the frame store controller, which release 2.1 added::

  seed 2: fail, worst setup slack -0.244 ns, worst hold slack +0.363 ns
  seed 4: fail, worst setup slack -0.059 ns, worst hold slack +0.228 ns

Commit f52e89b misses clk_sys on the same two seeds, on seed 2 by the same
interface test path (8.18 ns) and on seed 4 by port B's ``flow_grant``,
placed at (15,3), 91 columns from its reset logic (10.78 ns, 9.34 ns
routing). The other clocks close on both seeds of both commits, and hold
closes (worst +0.228 ns). The region check passes on all four placements,
and the repair step moved 1 and 1 cells after the change (3 and 7 before).

5. Not Checked
==============

Seeds 1 and 3 were not placed. The routed crossing and pin-delay checks, the
netlist smoke test and the other release stages were not run. The clk_sys
misses lie in the frame store and were left to it.
