.. ============================================================================
.. record.rst : whole-design run of the release 2.1 RTL after run 18
.. ============================================================================

=======
Run 19
=======

1. Run
======

Commit 1bb6f85 holds the release 2.1 function with the interface test of
specification 15.1 after its review, the sequencer's slot-end flags
registered, the transmit grants loaded from kept decisions, the local reset
copies and the search path's registered frame-event terms. Later commits
change tests, documents and run records, not the RTL, the constraints or the
floorplan. On a clean clone with ``build/`` empty, ``make synth`` and ``make
-j4 pnr-seeds`` ran on a machine shared with a CI rehearsal and other
simulations. The routed crossing and pin-delay checks were run on seeds 2 to
4, and the routed seed 2 was packed with ecppack.

Synthesis gives 40,884 LUT4 (9,136 in carry chains), 51,692 flip-flops and
150 DP16KD, against 39,527, 50,468 and 150 in release 2.0. The constraint
file is the same as at commit 4747b51.

2. Results
==========

The Fmax of each clock is compared below with the release run of release 2.0
and with run 18 (MHz). Seeds 2 to 4 meet every clock and hold, and the
region check passes on them after the repair step moved 0, 3 and 1 cells.

==========  ==========  ===========  ======  ======  ======  ======
Clock       Constraint  Run          Seed 1  Seed 2  Seed 3  Seed 4
==========  ==========  ===========  ======  ======  ======  ======
clk_sys     125         release 2.0  138.14  134.39  126.79  137.02
clk_sys     125         run 18       85.71   121.30  96.54   124.08
clk_sys     125         run 19       --      139.55  142.47  137.08
clk_search  90          release 2.0  95.86   94.76   104.16  97.13
clk_search  90          run 18       105.76  114.14  104.69  101.58
clk_search  90          run 19       --      103.34  103.65  104.94
clk_check   75          run 19       --      96.28   101.35  109.97
clk_reg     50          run 19       --      78.45   78.41   78.33
==========  ==========  ===========  ======  ======  ======  ======

On seeds 2 to 4 clk_sys is 9.7 to 14.0% above its clock and clk_search 14.8
to 16.6%, above the 131.25 and 94.5 MHz that release 2.1 aims at. No reset
path is the worst path of any clock. The worst paths are::

  clk_sys     seed 2  port_b.framer.state -> datagram_request, 7 LUTs, 7.17 ns
              seeds 3, 4  port B address copy into its sys word, 7.0 to 7.3 ns
  clk_search  seeds 2, 3  link check into clean_count, 11 LUTs, 9.65 ns
              seed 4  store write FIFO read side into its block, 9.53 ns
  clk_check   checker column vector and issue logic, 9.1 to 10.4 ns
  clk_reg     register bank read through its memory, 12.75 ns

Worst hold slack is +0.228 ns. The crossing check passes with 0 problems on
seeds 2 to 4 (37 table rows, 31 domain pairs, 20 dual-clock memories), and
so does the pin-delay check. The bitstream of seed 2 packs.

3. Seed 1
=========

Seed 1 stayed in the static placer's strict legalisation of 66,939 cells
for over 45 minutes, and its log did not move in that time, while the other
three seeds routed. It gave no result before this record was written, so the
run does not show every clock on all four seeds.

4. Not Run
==========

The release stages (full-size runs, coverage, netlist smoke test, four-state
run, Murphi models and out-of-context runs) were not run on this commit. The
picture shows seed 2.
