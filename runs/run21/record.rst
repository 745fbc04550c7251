.. ============================================================================
.. record.rst : whole-design run after the line-hold, FIFO and I2C mends
.. ============================================================================

=======
Run 21
=======

1. Run
======

Commit 72dbd9f holds the RTL of run 20 (commit 369462e) with the three mends
below. The run was made on a clone of commit 952d774 with the camera FIFO of
commit ea3a412 copied in. Its RTL files are byte for byte those of commit
72dbd9f (one SHA-256 over the sorted files of ``rtl/``), and later commits
change tests, documents and run records only. The constraint file is the same
as at commit 4747b51 (empty diff), and the floorplan, the region repair and
the place-and-route options are those of run 20.

* The live and previous-frame census units take lines 0 to 2 of a frame
  between the previous frame's flush lines, which no longer write the line
  buffers. A line 0 one line period behind the previous frame's last line
  waits at most 5.9 us instead of 63 to 82 us (specification 6.3), so the
  camera FIFO is back to 2,048 x 18, two DP16KD per camera (7.4).
* A read reset of the camera FIFO skips to an agreed commit sample one entry
  per search cycle instead of loading the read pointer, so the write side's
  two synchronizer stages see only one-bit changes of the read code
  (specification 10).
* The I2C master holds START, repeated START and STOP for two quarters, which
  meets Standard-mode at the pins (interface 6.1).

On a clean clone with ``build/`` empty, ``make synth`` and ``make -j4
pnr-seeds`` ran beside simulation jobs (load average 5 to 16 on 15 cores) and
took 48 minutes together. ``make routed-checks`` then ran on all four seeds,
and ``make bitstream`` packed seed 2.

Synthesis gives 41,533 LUT4 (9,140 in carry chains), 51,726 flip-flops and
150 DP16KD, against 40,946, 51,710 and 154 in run 20. The synthesis summary
checks the block RAM total against the 152 of the requirements and passes.
The flush offset takes about 140 LUTs in each of the four census units.

The camera path's out-of-context run (``flow/ooc/camera/run_ooc.sh``, seed
1, on commit 40a9ed6 with the same RTL) builds the FIFO at the 2,048 entries
of its instance and passes: the receiver takes 472 LUTs of 1,000 and 2 EBR
of 2, and word_clk, search_clk and sys_clk reach 143.0, 140.4 and 190.8 MHz
against 53.4, 120 and 166.7 MHz.

An earlier run of commit 787b748 (run 21a), with the census change for the
live census only, the 2,048-entry FIFO and neither the FIFO nor the I2C
mend, met every clock and hold on seeds 1 to 3 (clk_search 101.06, 94.57 and
103.08 MHz, clk_sys 134.59, 128.75 and 150.69 MHz). Seed 4 stayed in the
static placer's strict legalisation for 70 minutes and was stopped. After
that run the unit bench showed lines 9 to 15 of a frame without blanking
waiting up to 42.7 us at the worst-case read time, because the
previous-frame census still read the new frame only after its last flush,
and the previous-frame census was given the same rule before run 21.

2. Results
==========

The Fmax of each clock is compared below with run 20 (MHz). All four seeds
meet every clock and hold, and every seed gives a result.

==========  ==========  ======  ======  ======  ======  ======
Clock       Constraint  Run     Seed 1  Seed 2  Seed 3  Seed 4
==========  ==========  ======  ======  ======  ======  ======
clk_sys     125         20      143.64  144.97  139.00  132.38
clk_sys     125         21      147.62  144.55  141.94  132.82
clk_search  90          20      96.23   104.93  98.72   101.61
clk_search  90          21      101.35  94.83   105.55  93.57
clk_check   75          20      105.85  110.95  114.53  109.49
clk_check   75          21      106.48  108.42  83.51   119.73
clk_reg     50          20      79.85   78.56   80.58   79.33
clk_reg     50          21      78.36   78.47   77.82   78.00
eth_a_rxc   125         21      158.18  142.94  172.41  166.69
eth_b_rxc   125         21      160.98  138.10  148.88  156.91
word A      40          21      128.07  129.65  126.65  133.05
word B      40          21      120.38  118.47  113.19  119.42
==========  ==========  ======  ======  ======  ======  ======

Worst hold slack is +0.228 ns (seeds 2 to 4) and +0.363 ns (seed 1). The
worst paths, from nextpnr's critical path reports, are::

  clk_search  seeds 1, 4  camera_a.search.line_ready_q -> link.clean_count, 9.9 and 10.7 ns
              seed 2      camera_b.link.in_fill -> link.clean_count, 10.6 ns
              seed 3      camera_b.search.wr_line_start -> store write FIFO block, 9.5 ns
  clk_sys     seed 1      controller.sdram_dq_oe -> DQ output enable, 6.8 ns
              seed 2      port_b.store_failed_q -> framer.header_bytes, 6.9 ns
              seed 3      port_b.transmitter.count, 7.1 ns
              seed 4      port_b.transmit_copy -> address_sys_copy.dst_data, 7.5 ns

The lowest clk_search figures (94.83 and 93.57 MHz) lie on the link check's
path into its clean count, which was the worst path of run 20 on two seeds
as well. Neither new census logic nor the camera FIFO's skip starts a worst
path. No reset register starts a worst path.

The region check passes on all four seeds after the repair step (2, 2, 2
and 0 cells moved). The crossing check passes with 0 problems on every seed
(37 table rows, 31 domain pairs, 20 dual-clock memories, four fewer than in
run 20 with the smaller camera FIFOs), and so does the pin-delay check. The
routed seed 2 packs with ecppack. Camera A's region holds 72.4% of its
flip-flop sites, as in run 21a, and no seed stalled this time.

3. Not Run
==========

The release stages (full-size runs, coverage, netlist smoke test, four-state
run, Murphi models and the out-of-context runs other than the camera path's)
were not run on this commit. ``scripts/reset_paths.py`` was not run; the statement on
reset paths comes from the start points of the critical path reports. The
picture shows seed 2.
