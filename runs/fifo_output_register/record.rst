.. ============================================================================
.. record.rst : asynchronous FIFO read through the EBR output register
.. ============================================================================

======================================================
Asynchronous FIFO Read Through the EBR Output Register
======================================================

1. Run
======

``flow/ooc/ethernet_port/run_ooc.sh`` and ``flow/ooc/store/run_ooc.sh`` were
run on seeds 1 to 4 with three nextpnr processes at a time
(``OOC_JOBS=3``), on the RTL of commit 025d8c0. The figures before the change
are those of the release run of commit 4747b51, whose store, network and
common RTL is the same as that of commit 4543e64, on which the change was
made. Both scripts time the system clock against 166 MHz (``clk`` of the
Ethernet port at 166.7 MHz).

2. Cause
========

In the release run both units were limited by the block RAM read of
``async_fifo``. synth_ecp5 maps memories with REGMODE NOREG only, so the
FIFO's output stage (``out_word``) was a fabric register fed from the DP16KD
data output, 5.05 ns after the read clock::

  store seed 2: crossing[1].write_fifo.memory DOB -> out_word, 5.05 ns
  clock to output, 1.27 ns routing, 6.31 ns
  Ethernet seed 2: framer.input_fifo.memory DOB -> out_word, 5.05 ns clock
  to output, 0.94 ns routing, 5.99 ns

3. Fix
======

In synthesis a FIFO of 512 or 1,024 words instantiates DP16KD blocks of
1,024 x 18 with REGMODE_B OUTREG. The block's address register is the
memory stage, enabled by the fetch, and its output register is the output
stage, enabled by the advance and cleared by the read-side reset. The cycle
behaviour is that of the two fabric stages before, which simulation keeps,
and the data output now follows the read clock by 0.81 ns. The 512 x 36
shape is not used, because nextpnr connects its read reset to port A as
well, which runs on the write clock, so the four frame-store FIFOs take two
blocks each instead of one.

The whole design (``make synth``) has 138 DP16KD instead of 134, 16 of them
with REGMODE_B OUTREG (the two search-to-checker FIFOs, the two framer FIFOs
and the four frame-store FIFOs, two blocks each), 36,328 LUT4 instead of
36,334 and 47,663 flip-flops instead of 47,932.

4. Result
=========

The system clock figures are listed below (MHz, target 166).

==========================  ======  ======  ======  ======
Unit and RTL                Seed 1  Seed 2  Seed 3  Seed 4
==========================  ======  ======  ======  ======
Frame store, 4747b51        162.76  158.40  159.31  160.08
Frame store, 025d8c0        179.92  168.35  167.73  160.49
Ethernet port clk, 4747b51  162.92  166.83  161.39  165.48
Ethernet port clk, 025d8c0  155.21  179.69  173.19  170.74
==========================  ======  ======  ======  ======

The other clocks met on every seed: search_clk of the store 156.59 to
164.10 MHz against 120, and rgmii_rxc 179.24 to 193.42 and check_clk
201.09 to 210.04 MHz of the port against 166.7 and 100. The store went from
4 to 8 EBR (budget 8), with 1,810 LUT4, 208 CCU2C, 6 DPR16X4 and 1,570
flip-flops. The port has 1,743 LUTs of 2,500, 2,776 flip-flops and 2 EBR.

No path through a FIFO block is the worst on any seed. The paths left are in
the SDRAM controller's command decision and in the framer and transmitter,
five LUTs each::

  store seed 4: controller.halt_command -> command decision ->
  controller.open_row[1], 1.50 ns logic, 4.73 ns routing, 6.23 ns
  store seed 2: controller.halt_pop -> beat_cut -> controller.write_cut,
  1.50 ns logic, 4.44 ns routing, 5.94 ns
  Ethernet seed 1: framer.input_fifo.out_valid -> framer head gating ->
  transmitter payload byte mux -> transmitter.payload_held, 1.50 ns logic,
  4.94 ns routing, 6.44 ns
  Ethernet seed 3: framer.input_fifo.out_valid -> framer pop and half-row
  decision -> framer.datagram_length CE, 1.50 ns logic, 4.27 ns routing,
  5.77 ns

The guideline is met on three seeds of each unit and missed on store seed 4
(160.49 MHz) and Ethernet seed 1 (155.21 MHz). Ethernet seed 1 was 162.92 MHz
before, on the transmitter's payload byte path of the same depth, so the
spread between placements is larger than the gain on that seed.

5. Checks
=========

The store testbench (``sim/unit/store/run_store_tests.sh``) passed 3 of 3
and printed the same figures as on commit 4543e64, line for line, among them
a read latency of at most 16.26 us at camera pace and 29.58 us at full rate
against the 40 us line period, and read FIFO levels of at most 342 and 504.
The Ethernet port testbench passed 20 of 20 in Icarus and in Verilator. The
common-cell testbench passed 55 of 55, with the FIFO bench on the netlists of
the three block RAM shapes. The top-level testbench (``sim/top/run.sh``,
``ci`` mode) passed 820 of 820, as in the release run, and ``make lint`` was
clean. The netlist of ``make netlist-smoke`` (commit 5d1495f, the same RTL)
has the same 16 blocks with REGMODE_B OUTREG, and its smoke case
(``FRAMES=4``, ``ci`` mode, on ``sim/gate/DP16KD.v``) passed 400 of 400 in
46 minutes, as in the release run. The DP16KD model passed its RTL-memory
comparison (99,995 of 99,995) and its crossed copy failed (99,951 failed).
The planted netlist copy of that stage was not run, because it runs a
second bench beside the first.

No whole-design place and route was run, so the effect on the whole design's
clk_sys is not known, and the routed crossing and pin-delay checks were not
run on the new blocks. The DP16KD output register was not checked on a
device. The store testbench's planted faults (``faults`` mode) were not run.
