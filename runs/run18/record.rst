.. ============================================================================
.. record.rst : first whole-design run of the release 2.1 RTL
.. ============================================================================

=======
Run 18
=======

1. Run
======

The RTL of commit 422d9a7 holds the release 2.1 function (the SDRAM interface
test in its first definition, the line check word, STORE_FAULT and the
registers), the local reset copies of ``runs/local_resets`` and the search
path's frame-event pop and marker load from registered terms. It was
synthesized once with ``make synth`` and placed and routed on seeds 2 and 4
with the ``pnr`` rule, and on seeds 1 and 3 with the same nextpnr command on
the same netlist, all four on a machine shared with other work. The
floorplan and constraints are those of release 2.0. The region check was run
on every seed. The routed crossing and pin-delay checks, the bitstream and
the release stages were not run.

Synthesis gives 40,995 LUT4 (9,136 in carry chains), 51,650 flip-flops and
150 DP16KD, against 39,527, 50,468 and 150 in release 2.0.

2. Results
==========

The Fmax of each clock is compared below with the release run of release 2.0
(MHz). Hold is met on every seed, and every constrained cell is in its
region after the repair step (5, 1, 1 and 1 cells moved).

==========  ==========  ===========  ======  ======  ======  ======
Clock       Constraint  Run          Seed 1  Seed 2  Seed 3  Seed 4
==========  ==========  ===========  ======  ======  ======  ======
clk_sys     125         release 2.0  138.14  134.39  126.79  137.02
clk_sys     125         run 18       85.71   121.30  96.54   124.08
clk_search  90          release 2.0  95.86   94.76   104.16  97.13
clk_search  90          run 18       105.76  114.14  104.69  101.58
clk_check   75          run 18       113.74  116.32  106.27  112.11
clk_reg     50          run 18       79.85   77.42   81.28   77.64
==========  ==========  ===========  ======  ======  ======  ======

clk_search closes on every seed with 12.9 to 26.8% to spare, against 80.77
and 83.93 MHz on seeds 2 and 4 before the frame-event change. Its worst paths
are now the link check's pad state into its clean count (seeds 1 and 4, 11
LUTs) and the frame store's write FIFO pointers (seeds 2 and 3). clk_sys
fails on every seed, for two causes::

  seeds 2, 4  store.controller.test_index -> access fields -> test_read
              -> test_end -> init_state / ready, 9 LUTs, 8.24 and 8.06 ns
  seeds 1, 3  port_b.flow_grant (X6/Y11 and X23/Y8) -> reply_grant,
              tx_start and its own set term at X109 -> flow_grant,
              10.23 and 8.92 ns of routing in 11.67 and 10.36 ns

3. Cause and Fix
================

The interface-test sequencer decodes its slot and access counters into the
end of the test through nine LUTs in one cycle. The test is not timing
critical, so its decisions can be registered a cycle ahead.

Port B's flow grant is a flip-flop whose reset and set terms synthesis folded
into a net of its own. Every connection of the flip-flop lies at X109 to
X119, and the placer put it at the left end of the top band on both seeds,
where it found a slice for its control set. The transmit grants are now
loaded from kept decisions, so they take only the transmit reset, which many
flip-flops of the port share.

The picture shows seed 2.
