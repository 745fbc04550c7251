.. ============================================================================
.. record.rst : store-fault path, units out of context
.. ============================================================================

==================================================
Store-Fault Path: Units Out of Context
==================================================

1. Run
======

The release 2.1 store-fault path adds logic to four units: the search path
(frame numbers, check enable, store-fault flag), the checker and the framer
(ROW bit 11 and status bit 6) and the register domain (STORE_TEST,
STORE_TEST_DQ and two STORE_ERRORS counters). Each unit was run out of
context with its own script on the RTL of commit 2881f1d (release 2.0,
before) and of commit 5a0085f (after), one seed each unless stated.

2. Register Domain
==================

The first form read the two result words through the bank's read mux, from
a 52-bit copy taken in the reg domain at the rise of the synchronized done.
It missed the LUT budget. Lines from the seed 1 summary::

  synthesis: 1344 LUT4, 244 CCU2C, 1580 TRELLIS_FF, 2 DP16KD
  placed: 2018 TRELLIS_COMB, 1580 TRELLIS_FF, 2 DP16KD
  FAIL 2018 LUTs over the budget of 2000

A synthesis without the two words in the read mux gave 52 LUT4 less, so the
mux was the cost and the two counters were not (six CCU2C). The words now
join the reply in a register of their own beside ``read_q``
(``store_read``), held at 0 for every other access by its synchronous reset.
That register samples the sys word directly while the synchronized done is
high, so the reg-domain copy was dropped. The flags of the 20 memory words
that no access reaches were left without a load. The figures of
``flow/ooc/registers/run_ooc.sh`` are listed below.

=======  ====  ============  ==========  ======  =======================
RTL      Seed  TRELLIS_COMB  TRELLIS_FF  DP16KD  clk_reg (target 66.7)
=======  ====  ============  ==========  ======  =======================
2881f1d  1     1,949         1,513       2       79.52 MHz
5a0085f  1     1,971         1,551       2       80.69 MHz
5a0085f  2     1,971         1,551       2       79.80 MHz
5a0085f  3     1,971         1,551       2       79.33 MHz
5a0085f  4     1,971         1,551       2       80.44 MHz
=======  ====  ============  ==========  ======  =======================

The margin under the LUT budget is 29 cells. The worst path on seed 1 still
runs from the block RAM's read data through the 32-bit sum into
``response_data``.

3. Other Units
==============

The figures of the other three units are listed below. The search path
harness drives the new input and folds the new outputs, so the new logic is
kept.

=====================  =============  ========  =======  ===================
Unit, script           Figure         2881f1d   5a0085f  Target
=====================  =============  ========  =======  ===================
search_path            LUT4           377       379
search_path            CCU2C          133       141
search_path            TRELLIS_FF     325       391
search_path harness    Fmax, seed 1   150.42    151.42   120 MHz
ethernet_port          clk, seed 1    175.87    172.24   166.7 MHz
ethernet_port          LUTs           1,955     1,957    2,500
checker_path           clk, seed 1    134.21    132.14   100 MHz
checker_path           search_clk     166.75    156.10   120 MHz
checker_path           TRELLIS_COMB   1,838     1,868
=====================  =============  ========  =======  ===================

The critical path of the search path harness is unchanged (scheduler state
through the window reach adder). The checker script exits with a failure on
both commits, because it counts 26 EBR against its budget of 24, which the
record of the release 2 run explains. The whole design was not placed and
routed with this change.
