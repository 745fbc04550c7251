.. ============================================================================
.. record.rst : whole-design run after the link check and FIFO mends
.. ============================================================================

=======
Run 20
=======

1. Run
======

Commit 369462e holds the RTL of run 19 (commit 1bb6f85) with the mends
below. A LINE_START in PASS, and line 0 after a frame
accept, wait for the search path's registered line_ready. A MISSED record
takes CLOCK_LOST from a flag set whenever the clock was lost in its sync
period. The camera FIFO is 4,096 x 18 at its instance, because a frame can
follow the previous one with no vertical blanking (specification 7.4), and a
read reset loads its read pointer only from an agreed commit sample. The I2C
master makes checked STOP attempts and a START only on a free bus. Later
commits change tests, documents and run records, not the RTL, the
constraints or the floorplan.

On a clean clone with ``build/`` empty, ``make synth`` and ``make -j4
pnr-seeds`` ran on a machine with little other load (load average 3 to 8 on
15 cores), and took 13 minutes together. ``make routed-checks`` then ran on
all four seeds, and ``make bitstream`` packed seed 2. The constraint file is
the same as at commit 4747b51 (empty diff).

Synthesis gives 40,946 LUT4 (9,132 in carry chains), 51,710 flip-flops and
154 DP16KD, against 40,884, 51,692 and 150 in run 19. The four added blocks
are the two camera FIFOs' second halves.

2. Results
==========

The Fmax of each clock is compared below with run 19 (MHz). All four seeds
meet every clock and hold, and every seed gives a result.

==========  ==========  ======  ======  ======  ======  ======
Clock       Constraint  Run     Seed 1  Seed 2  Seed 3  Seed 4
==========  ==========  ======  ======  ======  ======  ======
clk_sys     125         19      --      139.55  142.47  137.08
clk_sys     125         20      143.64  144.97  139.00  132.38
clk_search  90          19      --      103.34  103.65  104.94
clk_search  90          20      96.23   104.93  98.72   101.61
clk_check   75          19      --      96.28   101.35  109.97
clk_check   75          20      105.85  110.95  114.53  109.49
clk_reg     50          19      --      78.45   78.41   78.33
clk_reg     50          20      79.85   78.56   80.58   79.33
eth_a_rxc   125         20      163.13  190.66  173.37  154.75
eth_b_rxc   125         20      146.52  152.70  140.55  140.19
word A      40          20      119.20  120.74  114.26  116.25
word B      40          20      119.49  111.45  105.36  114.50
==========  ==========  ======  ======  ======  ======  ======

Worst hold slack is +0.228 ns (seeds 2 to 4) and +0.402 ns (seed 1). The
worst paths, from nextpnr's critical path reports, are::

  clk_sys     seeds 1, 2  port_a.framer.state -> frame_fault / row_valid, 6.9 to 7.0 ns
              seeds 3, 4  port_b.address_sys_copy handshake -> dst_data, 7.2 to 7.6 ns
  clk_search  seeds 1, 4  camera_b.search.line_ready_q -> link.clean_count, 9.9 to 10.4 ns
              seed 2      forward engine reference delay -> evaluation count, 9.5 ns
              seed 3      link frame_number -> unpaired, 10.1 ns

The new line_ready term of the link check's start_in is the worst
clk_search path on seeds 1 and 4, through the line-fault decode into the
clean count. It is 6.9% above the clock on seed 1, the lowest figure of the
run. No reset register starts a worst path.

The region check passes on all four seeds after the repair step (seed 4
moved 3 cells). The crossing check passes with 0 problems on every seed (37
table rows, 31 domain pairs, 24 dual-clock memories), and so does the
pin-delay check. The routed seed 2 packs with ecppack. Seed 1, which stayed
in strict legalisation in run 19, routed in the same time as the others.

3. Not Run
==========

The release stages (full-size runs, coverage, netlist smoke test, four-state
run, Murphi models and out-of-context runs) were not run on this commit.
``scripts/reset_paths.py`` was not run; the statement on reset paths comes
from the start points of the critical path reports. The picture shows
seed 2.
