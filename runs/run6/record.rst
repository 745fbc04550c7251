.. ============================================================================
.. record.rst : sixth whole-design place and route, reg domain
.. ============================================================================

==============================================
Run 6: Register Bus in Its Own 50 MHz Domain
==============================================

1. Run
======

The register bank, frame sync, counters, clock-monitor reference side, I2C,
MDIO, PHY reset and soft resets left clk_sys for clk_reg, 50 MHz from CLKOS2
of the lower-right PLL (risnjak-of Specification, section 9). clk_sys keeps
the frame store with its SDRAM pins and each port's framer, MAC and RGMII
transmit. One seed was routed with ``make pnr SEED=1`` twice:

- 6a, RTL of commit 732530c, the domain split alone,
- 6b, RTL of commit e540f2a, which also keeps the reset copies apart.

The reg-domain logic alone (``register_domain``) was timed out of context
with ``flow/ooc/registers/run_ooc.sh`` (seed 1) on the RTL of e540f2a.

2. Out of Context
=================

The out-of-context figures of the reg domain are given below, against the
target of 66.7 MHz (50 MHz and a third) and the LUT budget of 2,000 of the
register bus, frame sync and counters.

=================  ===========  ===========
Figure             Result       Target
=================  ===========  ===========
clk_reg            109.31 MHz   66.7 MHz
LUT4 (synthesis)   2,238        \-
CCU2C              496          \-
TRELLIS_COMB       3,388        2,000
TRELLIS_FF         1,995        \-
=================  ===========  ===========

The clock closes with a wide margin; its worst path runs from the latched
access address through the read mux into the registered read value. The LUT
budget is missed. The same logic at commit 869de0b, before this change,
synthesizes to about 3,250 LUTs (register bank 1,658 LUT4 and 355 CCU2C,
frame sync 38 and 86, each I2C master 182 and 17, each MDIO master 97 and 11,
counted as LUT4 plus twice CCU2C from ``synth_ecp5`` of each module alone),
so the miss predates the change. Most of it is the 22 counters of 32 bits
with their adders and the 32-bit read mux.

3. Whole Design
===============

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz) with those of run 5, seed 1 (commit 46e5947).

==================  ==========  ======  ======  ======
Clock               Constraint  Run 5   6a      6b
==================  ==========  ======  ======  ======
clk_sys             125         98.89   75.02   99.77
clk_reg             50          \-      104.16  102.35
clk_search          90          105.89  80.21   100.81
clk_check           75          103.09  82.40   98.46
eth_a_rxc           125         125.45  130.58  124.92
eth_b_rxc           125         129.42  140.47  123.73
cam_a_clk_word      40          136.13  132.59  128.78
cam_b_clk_word      40          129.55  129.89  132.22
==================  ==========  ======  ======  ======

Hold is met on every clock of both runs, worst +0.363 ns in 6a and +0.228 ns
in 6b (clk_search, fast corner).

In 6a clk_sys has no register-bank path left, its 12,966 endpoints being
the frame store, the framers, the MACs and their pins. Its critical path
starts at a single reset flop::

  port_a.address_sys_copy.dst_rst (49,89) -> port_a_rst, 4.20 ns, to
  port_b.framer.input_fifo.rd_hold (43,19) -> fifo_reset -> rd_accept ->
  advance (2.14 ns) -> port_b.framer.input_fifo.out_word CE,
  1.71 ns logic, 11.62 ns routing

Synthesis had merged every reset_pipe copy of clk_sys (frame store, port A,
port B) into one flip-flop, because the keep attribute sat on the register
and not on the process. The one flop sits by the SDRAM banks and drives both
ports at the top edge, and the framer's FIFO reset state is combinational
from it. Commit e540f2a puts the attribute on the process. Synthesis then
gives 47,555 flip-flops against 47,509, 46 more, about 23 two-stage copies
that had been merged in every domain. The same merge applies to the RTL of
runs 2 to 5, whose netlists were not kept, so their per-unit reset copies
were most likely merged as well.

In 6b clk_sys reaches 99.77 MHz. Its critical path lies inside the frame
store at the bottom edge, from the store's own reset copy through the
combinational reset state of an asynchronous FIFO to its RAM pointer::

  store.controller.rst (38,75) -> store_sys_rst, 3.73 ns, to
  store.crossing[0].write_fifo.rd_hold (94,86) -> rd_in_reset ->
  rd_accept -> out_valid -> fetch -> write_fifo.ram_pointer CE,
  1.71 ns logic, 8.31 ns routing

The register bank is no longer in the domain, and the worst path stays
within the frame store. The other clk_sys paths were not listed one by one,
so it is not shown that none of them joins the store to a port or one port
to the other. Both receive clocks miss by a
little in 6b (eth_a_rxc by 0.005 ns, eth_b_rxc by 0.082 ns), on the command
parser's field compare against the port address copy (2.12 ns logic,
5.88 ns routing). They met in run 5 with 0.1 ns and more to spare, and the
compare logic is unchanged, so placement spread is the likely cause.

The placement of 6b (``placement.png``, drawn by ``scripts/placement_png.py``
from the routed netlist) shows the reg-domain units between the two ports at
the top edge and the frame store at the bottom.

The clk_search miss of 6a lies inside the search path of camera B (state to
the marker reset through slot and event_pop, 1.86 ns logic, 10.61 ns
routing) and is not touched by this change.

4. Status
=========

clk_sys still misses 125 MHz, by 2.0 ns on seed 1, but the cause has moved.
The register read mux and the reset net across the die are gone, and the
worst path is now the asynchronous FIFO's combinational reset state inside
the frame store. The receive clocks miss by under 0.1 ns on this seed. Only seed 1 was
routed, and no bitstream was packed. The reg domain meets 50 MHz with 10 ns
of slack, and its LUT budget is missed as before the change.
