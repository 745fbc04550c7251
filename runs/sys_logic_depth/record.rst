.. ============================================================================
.. record.rst : store write front end and framer pop, logic depth
.. ============================================================================

===============================================
System Clock Logic Depth: Store and Flow Framer
===============================================

1. Run
======

``flow/ooc/store/run_ooc.sh 1 2`` and ``flow/ooc/ethernet_port/run_ooc.sh 1 2``
were run with two nextpnr processes at a time (``OOC_JOBS=2``), on the tree of
commit 7a7fff3 (before) and of commit dde3250 (after). Both time the system
clock at 166 MHz. The Ethernet port script of commit 7a7fff3 stopped in
synthesis, because ``event_sync`` was missing from its sources, so the run
before was made with that source added and still without a ``reg_clk``
target. Seeds 3 and 4 were not run.

In the last whole-design run the system clock was set by two paths inside one
unit each::

  crossing[1].write_fifo.rd_in_reset -> beat_cut logic -> write_open CE
  logic -> write_column[0] CE, 2.12 ns logic in 8 LUTs, 9.13 ns
  framer.frame_open -> reset_seen -> fifo_was_reset -> input_fifo.rd_accept
  -> advance -> out_word CE, 8 LUTs, about 8 ns

2. Cause
========

In the SDRAM controller the line open decision of the write front end loaded
the row, parity and column of the line, and the column also counted on the
WRITE decision. The column enable therefore took the FIFO's empty and header
flags, the beat branch ahead of it (which looks at the same flags through the
beat mux) and the whole command decision. In the flow framer the pop decoded
the state, the reset flags, the frame state and the transmitter's take and
index. In both units the pop then went through ``rd_accept`` and ``advance``
of the FIFO, where synthesis merged the FIFO's reset and valid decode with
the pop into a chain of three LUTs.

3. Fix
======

The controller counts a column from a registered ``write_issued`` one cycle
after the WRITE. While a line is closed, its row and parity follow the next
header (held or at the head) and its column stays at 0, so the open decision
drives only ``write_open`` and ``header_held``. The beat branch and the line
branch are no longer in one priority chain, because a burst of a camera holds
that camera's ``write_busy``. The store testbench asserts that
``write_busy`` covers every burst and every column count.

The framer registers ``pop_armed`` (WAIT_ENTRY with no cut pending, or the
odd take of a vector word) and ``start_blocked`` (WAIT_ENTRY in an open
frame), so the pop is one LUT of two registers and the head kind. The reset
cut is left out of the pop, because the FIFO reads as empty in every cycle
in which ``reset_seen`` is high. The vector term relies on a row datagram
having an even length. The Ethernet port testbench compares the pop with its
decoded form on every cycle.

``async_fifo`` keeps ``read_ready`` (output word valid and no reset) as its
own net, so the reader's ``rd_en`` passes only ``rd_accept`` and ``advance``.
Cycle behaviour is unchanged in the framer and the FIFO. In the controller
only the internal column count moves by a cycle, so the throughput figures of
the specification (sections 6, 7.2 and 7.3) are unchanged.

4. Result
=========

The system clock figures of the two scripts are listed below (MHz, target
166). The line of commit 53b7854 has the controller change alone, before
the FIFO and framer changes.

==========================  ======  ======  ==============================
Unit and RTL                Seed 1  Seed 2  Unit alone (seed 1)
==========================  ======  ======  ==============================
Frame store, before         159.29  158.93  sdram_ctrl 189.68
Frame store, 53b7854       144.45  158.20  sdram_ctrl 176.15
Frame store, after          162.76  158.40  sdram_ctrl 176.15
Ethernet port clk, before   160.44  165.78
Ethernet port clk, after    161.76  167.00
==========================  ======  ======  ==============================

The frame store went from 1,835 to 1,829 LUT4 and from 1,698 to 1,700
flip-flops (208 CCU2C, 4 EBR), the Ethernet port from 1,732 to 1,747 LUTs and
from 2,808 to 2,810 flip-flops.

With the controller change alone, seed 1 of the store was set by the write
FIFO pop, which the FIFO change then removed::

  crossing[0].write_fifo.rd_in_reset -> controller pop -> rd_accept ->
  advance -> out_word CE, 1.50 ns logic in 5 LUTs, 5.42 ns routing, 6.92 ns

The worst system clock paths after the change are these::

  store seed 1: controller.act_idle -> command decision -> read_busy,
  1.50 ns logic in 5 LUTs, 4.64 ns routing, 6.14 ns
  store seed 2: crossing[1].write_fifo.memory DOB -> out_word, 5.05 ns
  clock to output, 1.27 ns routing, 6.31 ns
  Ethernet seed 1: transmitter.payload_index -> payload byte mux ->
  transmitter.payload_held, 1.50 ns logic in 5 LUTs, 4.68 ns routing, 6.18 ns
  Ethernet seed 2: framer.input_fifo.memory DOB -> out_word, 5.05 ns clock
  to output, 0.94 ns routing, 5.99 ns

Neither path of section 1 is the worst on any seed after the change. The
block RAM output of ``async_fifo`` is not registered in the EBR, so its
5.05 ns clock to output plus about 1 ns of routing bounds both units near
160 MHz out of context, and no change of logic depth moves that bound.
``sdram_ctrl`` alone fell from 189.68 to 176.15 MHz on its one seed, on a
command decision path in both runs. No whole-design place and route was run.
