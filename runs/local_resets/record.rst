.. ============================================================================
.. record.rst : reset copies in every unit's region
.. ============================================================================

===================
Local Reset Copies
===================

1. Run
======

The RTL of commit 71fae93 was synthesized with ``make synth`` and placed and
routed by the ``pnr`` rule of the Makefile on seeds 3 and 2 side by side
(one ``make -j2`` on both seed targets), then on seeds 1 and 4 the same way,
with other work on the machine. The netlist, the floorplan and the
constraints are otherwise those of the release run of release 2.0
(``runs/release2_0``, whose placements are those of run 17b). The routed
crossing and pin-delay checks were run on seeds 2 and 3, and
``scripts/reset_paths.py`` on all four seeds of both runs.

2. Cause
========

In release 2.0 each unit took one registered copy of each domain reset, two
stages from the domain reset, and the shared crossings took the domain
resets themselves. The copy of a port spread over the whole top band
(901 loads from X 6 to 66 on seed 3), and a camera path's search copy over
its whole half (518 loads). Two clocks had their worst path there::

  seed 3 clk_sys:    port_a sys copy (75,16) -> framer FIFO read_ready
                     -> rd_accept -> advance -> out_load -> block OCEB (6,22)
                     7.89 ns, 6.37 ns routing, 4 LUTs, slack 0.113 ns
  seed 2 clk_search: camera_a search copy (55,60) -> link check, 9 LUTs
                     -> clean_count (60,24), 10.55 ns, 7.87 ns routing

The search reset also reached both link checks through the gate of the
checker-reset crossing, with 6.31 to 7.53 ns of arrival from the clock
block on seeds 2 and 3.

3. Fix
======

Each domain reset enters a region through a stage of its own there, and
every unit, or part of a unit that spreads over its region, takes its own
copy of that stage (risnjak-of Specification, section 9.3). The camera
paths keep a lag of 2, with copies for the link check, the camera FIFO
read side, the search path, the checker, its FIFO's two sides, the clock
monitor and the link-state crossing. The ports and the register domain
take one free stage at the top level and one in the top band, a lag of 3,
with copies for the framer and each side of its FIFO, the transmitter, the
transmit PHY, the command side, the register bank, the frame sync and the
masters. The shared crossings take two-stage copies. Each side of
``async_fifo`` registers its reset input beside the FIFO, and its callers
feed it the stage ahead of their own copy, so the FIFO still takes nothing
in the first cycle of a reset and no reset net reaches its accept terms
from across the die. The frame store keeps its lag of 3.

Synthesis gives 39,558 LUT4 and 50,507 flip-flops (release 2.0 39,527 and
50,468) and 150 DP16KD. Seed 2 packs 45,268 TRELLIS_COMB (45,237).

4. Results
==========

The Fmax of the two clocks that the change aims at is compared below with
the release run of release 2.0 (MHz).

==========  ==========  ===========  ======  ======  ======  ======
Clock       Constraint  Run          Seed 1  Seed 2  Seed 3  Seed 4
==========  ==========  ===========  ======  ======  ======  ======
clk_sys     125         release 2.0  138.14  134.39  126.79  137.02
clk_sys     125         this run     140.61  146.89  133.76  150.33
clk_search  90          release 2.0  95.86   94.76   104.16  97.13
clk_search  90          this run     101.46  80.77   96.99   83.93
==========  ==========  ===========  ======  ======  ======  ======

The other clocks close on every seed: clk_check 105.25 to 114.89 MHz,
clk_reg 78.50 to 79.23, eth_a_rxc 157.31 to 162.76, eth_b_rxc 151.54 to
163.72, cam_a_clk_word 116.32 to 137.02 and cam_b_clk_word 124.47 to
135.94. Hold closes on every seed (worst +0.228 ns). Seeds 1 and 3 pass, and
seeds 2 and 4 fail on clk_search::

  seed 1: pass, worst setup slack +0.888 ns, worst hold slack +0.228 ns
  seed 2: fail, worst setup slack -1.270 ns, worst hold slack +0.402 ns
  seed 3: pass, worst setup slack +0.524 ns, worst hold slack +0.228 ns
  seed 4: fail, worst setup slack -0.804 ns, worst hold slack +0.363 ns

No reset register starts the worst path of any clock on any seed. The worst
clk_sys and clk_search paths are listed below.

======  =====================================================  ========  =======
Seed    Worst path                                             Total     Routing
======  =====================================================  ========  =======
1       clk_sys: port_b config copy request_sync (79,15) ->    7.11 ns   6.24 ns
        dst_data (44,15), 2 LUTs
1       clk_search: camera_a search phase (17,79) -> frame     9.86 ns   7.58 ns
        events -> marker (36,27), 7 LUTs
2       clk_sys: store controller halt_command (74,90) ->      6.81 ns   4.89 ns
        read_turn (71,89), 7 LUTs
2       clk_search: camera_a search phase (8,73) -> frame      12.38 ns  10.11 ns
        events (51,39) -> marker (27,20), 7 LUTs
3       clk_sys: port_b transmitter count (99,9) -> count      7.48 ns   5.35 ns
        (99,8), 8 LUTs
3       clk_search: camera_a link check in_fill (59,39) ->     10.31 ns  7.21 ns
        clean_count (61,27), 11 LUTs
4       clk_sys: port_b transmitter count (100,12) -> count    6.65 ns   4.53 ns
        (100,11), 8 LUTs
4       clk_search: camera_a search phase (10,80) -> frame     11.91 ns  9.64 ns
        events -> marker (30,18), 7 LUTs
======  =====================================================  ========  =======

The two failures are the search path's frame-event queue, which was the
worst clk_search path of seeds 1, 3 and 4 in release 2.0 (9.60 to 10.43
ns). Its hops run from the row scheduler's phase by the engines at the
bottom of camera A's half to the event queue at Y 39 and the marker at
Y 20, and the placement moved with the netlist. The reset copies are not
on it.

The longest path from a reset register to a register of its own clock
(``scripts/reset_paths.py``, arrival without setup) is given below. In
release 2.0 it was the port's sys copy into its framer FIFO and the camera
search copy into the link check, and now it is a port's transmitter copy
into its configuration copy and a link check's own copy.

==========  ===========  ======  ======  ======  ======
Clock       Run          Seed 1  Seed 2  Seed 3  Seed 4
==========  ===========  ======  ======  ======  ======
clk_sys     release 2.0  6.55    7.22    7.66    7.07
clk_sys     this run     6.36    5.19    6.31    5.34
clk_search  release 2.0  8.79    10.20   8.24    8.99
clk_search  this run     7.56    7.18    7.47    8.28
==========  ===========  ======  ======  ======  ======

The longest path from a framer FIFO's read-side copy takes 4.51 to 5.49 ns
on the four seeds, where the port's copy took up to 7.66 ns into the same
FIFO in release 2.0. The region
check passes on every seed, and the repair step moved 0, 2, 0 and 5 cells.
On seeds 2 and 3 the crossing check passes with 0 problems (35 table rows,
31 domain pairs, 20 dual-clock memories), and so does the pin-delay check.

The search and check domain resets leave the clock block in registers
that synthesis names after a net of camera A (for example
``camera_a.search_entry.rst_in``), so the floorplan holds them in camera
A's region, at its bottom edge beside the store band (X 50 to 61, Y 73 to
80), as in release 2.0.

5. Not Checked
==============

The routed crossing and pin-delay checks were not run on seeds 1 and 4. No
release stage (full-size runs, coverage, netlist smoke test, four-state
run) was run on this commit.
