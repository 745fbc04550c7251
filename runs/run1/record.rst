.. ============================================================================
.. record.rst : first whole-design place and route
.. ============================================================================

=========================================
Run 1: First Whole-Design Place and Route
=========================================

1. Run
======

The whole design was synthesized with ``synth_ecp5 -nowidelut`` and placed and
routed by nextpnr-ecp5 (``--85k --package CABGA554 --speed 7 --placer static``)
with the project LPF, seeds 1 and 2 side by side. The RTL is that of commit
4fe0a72 except ``rtl/common/async_fifo.v``, which was an earlier revision of
the registered read side (full raised one entry early, registered levels).
Seed 2 finished after 35 minutes; seed 1 was stopped during routing once the
cause below was found. No hold analysis and no bitstream were made in this run.

Utilization after packing is given below (seed 2).

==============  =========  ======
Resource        Used       Share
==============  =========  ======
TRELLIS_COMB    42,736     51%
TRELLIS_FF      44,733     53%
DP16KD          132        63%
EHXPLLL         4          100%
TRELLIS_IO      106        29%
==============  =========  ======

2. Result
=========

Four clocks missed. The routed figures of seed 2 are listed below.

==================  ===========  ===========  ======
Clock               Constraint   Fmax         Result
==================  ===========  ===========  ======
clk_sys             125 MHz      71.27 MHz    FAIL
clk_search          90 MHz       81.08 MHz    FAIL
clk_check           75 MHz       95.41 MHz    pass
eth_a_rxc           125 MHz      121.83 MHz   FAIL
eth_b_rxc           125 MHz      119.36 MHz   FAIL
camera_a.word_clk   40 MHz       125.11 MHz   pass
camera_b.word_clk   40 MHz       130.58 MHz   pass
==================  ===========  ===========  ======

Lines from the placer's critical paths::

  clk_sys:    camera_a.link_event_crossing[0].crossing.dst_rst (sys reset copy)
              routing 6.39 ns -> port_b.framer.input_fifo.rd_hold -> fifo_reset
              -> framer state -> input_fifo.advance -> out_word CE, 2.12 ns logic,
              11.91 ns routing
  clk_search: search_rst routing 4.65 ns -> store.crossing[1].read_fifo.rd_hold
              -> read_reset -> request_fifo.wr_accept -> full_flag carry chain
  eth_b_rxc:  port_b.command_parser.offset -> eight levels of the byte-compare
              case -> match CE

3. Cause and Fix
================

The sys and search resets are synchronous resets from one flip-flop each in
the clock and reset block. They reached every unit as general routing across
the die, and in each FIFO they entered a combinational in-reset state that fed
the flags and, through the framer and frame-store engines, long logic chains.
The fix gives every unit its own two-stage copy of each domain reset
(``reset_pipe``), which nextpnr places near the unit's loads, and registers the
in-reset state on both sides of ``async_fifo`` so that a reset ends at one
flip-flop there. The command parser's receive path compared each byte against
a 16-bit offset decode in one cycle; the compare is now registered and applied
to the match flag one byte later.

4. Not Checked
==============

Hold was not analysed. The camera edge and word clock constraints of the LPF
did not find their nets (they were inside ``camera_path``), so nextpnr derived
those clocks from the PLL and divider; the word clocks passed at their derived
40 MHz. Both were fixed for the next run.
