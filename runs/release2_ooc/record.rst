.. ============================================================================
.. record.rst : checker and Ethernet port alone with release 2
.. ============================================================================

=======================================================
Release 2 Out of Context: Checker and Ethernet Port
=======================================================

1. Run
======

Release 2 widens the checker's forward and checked-map rows from 9 to 14
bits, so that a vector word carries its match margin (risnjak-of
Specification, sections 5.3 and 14), and adds the valid-pixel count to the
framer's end-of-frame datagram (section 5.5). Both units were timed alone with
their own scripts:

- ``flow/ooc/checker/run_ooc.sh`` (heap placer, clk 100 MHz and search_clk
  120 MHz). Seed 1 was run on the RTL of commits be44050, eda24bc and
  106416e, and seeds 2 to 4 on 106416e alone, with the same nextpnr command
  and one seed at a time.
- ``flow/ooc/ethernet_port/run_ooc.sh`` (static placer, 166.7 MHz on
  ``clk`` and ``rgmii_rxc``, 100 MHz on ``check_clk``) on 106416e, with
  ``OOC_JOBS=1``.

2. Cause
========

The first version kept the forward rows as one memory of 8,960 x 14, which
synth_ecp5 maps onto nine 1,024 x 18 blocks. The read then passed a nine-way
mux between the block outputs and the first register, and on seed 1 clk fell
from 123.98 MHz (release 1.0, commit fefcd1e) to 107.85 MHz. Lines from the
seed 1 report of be44050::

  clk-to-q  5.05  5.05 Source consistency.forward_ring.memory.0.0.DOB4
  ...       four LUT4 of the block select
  setup     0.00  9.27 Source consistency.s1_forward_TRELLIS_FF_Q_5.DI
  5.88 ns logic, 3.39 ns routing

3. Fix
======

The forward rows are nine explicit blocks of 1,024 x 14. Every block's word
is held in flops, and the word of the addressed block is selected a cycle
later, as the backward ring already does. A first version (eda24bc) added a
pipeline stage for the hold and reached 132.29 MHz on seed 1. The blocks now
take the sequencer's issue address directly, so their words come out a cycle
earlier and the hold fits in the latency of release 1.0 (106416e). The
checker's unit bench gives the same latency figures as before the change.

4. Result
=========

The clock figures of the checker alone are listed below (MHz). On 106416e
the forward rows are on no critical path. The critical path of clk is the
read of the input FIFO on seed 1 (``search_fifo.memory`` to ``out_word``,
5.05 ns logic and 2.09 ns routing), the threshold compare into
``col_vector`` and ``col_margin`` on seeds 2 and 3 (7.30 and 7.57 ns), and
the sequencer's issue address enable on seed 4 (7.76 ns).

============  ==========  =======  =======  =======  =======
RTL           Clock       Seed 1   Seed 2   Seed 3   Seed 4
============  ==========  =======  =======  =======  =======
fefcd1e       clk         123.98   126.97   135.59   119.96
be44050       clk         107.85
eda24bc       clk         132.29
106416e       clk         140.19   136.89   132.05   128.80
106416e       search_clk  168.61   154.66   147.71   160.51
============  ==========  =======  =======  =======  =======

The Ethernet port's figures on 106416e are listed below (MHz). On every seed
the limit of ``clk`` is the framer FIFO's block RAM read without the block's
output register (``framer.input_fifo.memory`` DOB to ``out_word``, 6.11 to
6.23 ns). This is the path of known issue 2 of release 1.0, and the
count's logic is not on it.

=========  ======  =======  =======  =======  =======
Clock      Target  Seed 1   Seed 2   Seed 3   Seed 4
=========  ======  =======  =======  =======  =======
clk        166.7   162.68   161.08   163.67   160.49
rgmii_rxc  166.7   185.22   181.92   208.99   202.84
check_clk  100.0   198.53   185.60   213.63   200.88
=========  ======  =======  =======  =======  =======

Release 1.0 reached 162.92, 166.83, 161.39 and 165.48 MHz on ``clk``, one
seed met. With release 2 no seed meets the guideline, so
``ethernet_port/run_ooc.sh`` ends with ``ooc: FAIL``.

The synthesis of each unit alone against the budget of the unit table
(risnjak-of Specification, section 1) is listed below. LUTs count a CCU2C
and a TRELLIS_DPR16X4 as two LUT4 each. The release 1.0 columns are a
synthesis of commit 4543e64 with the same commands.

====================  ======  ==========  ==========  ======  ==========  ==========
Unit                  Budget  LUTs 1.0    LUTs 2      Budget  EBR 1.0     EBR 2
                      LUTs                            EBR
====================  ======  ==========  ==========  ======  ==========  ==========
Checker, hole fill     4,000       1,453       1,573      24          20          26
Ethernet port          2,500       1,750       1,844       4           2           2
====================  ======  ==========  ==========  ======  ==========  ==========

The checker placed takes 1,855 TRELLIS_COMB and 1,487 flip-flops, and the
Ethernet port 1,922 and 2,896. The checker takes two EBR over its budget,
so ``ooc_summary.py`` prints ``FAIL EBR count 26 against budget 24`` and
``checker/run_ooc.sh`` exits non-zero, although every seed meets both clocks.
The whole design (``make synth`` on 106416e) takes 36,789 LUT4, 48,578
flip-flops and 146 DP16KD, against 36,334, 47,932 and 134 in release 1.0.
The engines of that commit still send a margin of 0, so its LUT figure does
not yet include their margin logic.

5. Not Checked
==============

The committed unit benches expect the values of release 1.0. The checker
bench feeds margin 0 in every PAIR entry and passes (883,823 passed, 0
failed, Verilator), so it does not check the margin. The Ethernet port bench
fails 4 of its 20 tests in Icarus and in Verilator, only on the version byte
(2 against 1) and on the count of its two-row frame (1,280 against 0), and
the register bank bench fails 3 of its 16 tests on VERSION in Icarus. A copy of the
checker's case generator with a random margin in every PAIR entry and the
rule of section 5.3 in its reference passed all 14 cases on 106416e and
failed all 14 on release 1.0. A copy of the Ethernet port bench that expects
version 2 and the count, with a check-domain reset in the second datagram of
a row, passed all 21 tests, and failed when the cut row's words were added
to the total. Neither copy is committed. The whole design was not placed and
routed.
