.. ============================================================================
.. record.rst : reg domain out of context, counters in block RAM
.. ============================================================================

============================================================
Reg Domain Out of Context: Counters and Read-Back in EBR
============================================================

1. Run
======

``flow/ooc/registers/run_ooc.sh`` synthesizes ``register_domain`` (register
bank, frame sync, both I2C and both MDIO masters) with ``synth_ecp5
-nowidelut`` and places and routes it with nextpnr-ecp5 ``--out-of-context
--placer static``. ``check_ooc.py`` fails on more than 2,000 placed LUT cells
(TRELLIS_COMB), more than 2 DP16KD, or clk_reg below 66.7 MHz, a third above
its 50 MHz. The run before the change was made on commit 5350d07 with seed 1,
and the run after on commit 43857ca with seeds 1 to 4.

2. Cause
========

Before the change the reg domain took 3,380 LUT cells against its budget of
2,000 and used no block RAM. Lines from the seed 1 summary::

  synthesis: 2230 LUT4, 496 CCU2C, 1997 TRELLIS_FF, 0 DP16KD
  placed: 3380 TRELLIS_COMB, 1997 TRELLIS_FF
  FAIL 3380 LUTs over the budget of 2000

A synthesis of the register bank alone with the hierarchy kept gave 1,694
LUT4 and 355 CCU2C, against about 870 LUT cells for the frame sync and the
four management masters together. The 22 counters were 32-bit registers,
each with its own adder, clear mux and a place in a 32-bit read mux, and the
read mux also selected among the network registers of both ports,
SYNC_PERIOD, SCRATCH and the I2C and MDIO commands.

3. Fix
======

The counters moved into a block RAM with a free-running 6-bit accumulator
each, swept one word per reg cycle (risnjak-of Specification, section 11.10).
The read-back of the wide rw registers comes from copies in the same memory.
Leaving out the read of the network registers alone saved 248 LUT4 in a trial
synthesis. An uncommitted version with 32-bit words cleared each accumulator
when its word was visited, and synthesis of the domain with the hierarchy kept
(``synth_ecp5 -nowidelut -noflatten``) gave 1,444 LUT4 and 235 CCU2C in one
DP16KD, about 1,914 LUT cells before placement. Storing the accumulator value
with the count in 38-bit words removed the clear muxes, and the same synthesis
gave 1,306 LUT4 and 238 CCU2C in two DP16KD, within the budget of 2 EBR. The
read latency in reg cycles is unchanged.

4. Result
=========

The figures of ``check_ooc.py`` are listed below.

=========  ======  =============  ==========  ======  ========================
RTL        Seed    TRELLIS_COMB   TRELLIS_FF  DP16KD  clk_reg (target 66.7)
=========  ======  =============  ==========  ======  ========================
5350d07    1       3,380          1,997       0       105.33 MHz
43857ca    1       1,946          1,513       2       81.32 MHz
43857ca    2       1,946          1,513       2       82.37 MHz
43857ca    3       1,946          1,513       2       81.85 MHz
43857ca    4       1,946          1,513       2       82.12 MHz
=========  ======  =============  ==========  ======  ========================

The register bank bench (``sim/unit/system/run.sh``) passes 16 of 16 tests
in Icarus and in Verilator on the RTL of commit 43857ca. Its highest-rate test compared
2,272 counter reads over 313 sweeps and saw a longest gap of 33 cycles between
two visits of one counter. Copies of the RTL with one fault each were run in
Icarus against the same bench, and each failed the tests listed below.

===================================================  ==================================================
Fault in the copy                                    Tests that failed
===================================================  ==================================================
5-bit accumulators                                   counters_highest_rate
previous word not forwarded (read of the word        counters, clear_and_event_same_cycle,
written at the same edge)                            counter_clear_during_counts, counter_read_in_flight,
                                                     counters_highest_rate
a clear that keeps the old count                     counters, counter_burst_steps,
                                                     clear_and_event_same_cycle,
                                                     counter_clear_during_counts, counter_read_in_flight,
                                                     counters_highest_rate
===================================================  ==================================================

After the change the worst path on seed 1 runs from the block RAM's read data
through the 32-bit sum into ``response_data``. The
margin under the LUT budget is 54 cells. ``check_ooc.py`` was also run on the
seed 1 report with the DP16KD count set to 3 and with it removed, and it
failed both.

On the RTL of commit 43857ca, ``make lint synth pack`` passes, and the whole
design synthesizes to 36,374 LUT4 and 134 DP16KD. The four-state run
(``sim/top/run.sh icarus``) gives 7 passed, 0 failed. The top-level bench
(``sim/top/run.sh ci``) gives 814 passed, 4 failed, and its output is the same
line for line on commit 5350d07, before the change. The failures are three
reset-order violations at camera A's checker input FIFO and their summary::

  FAIL bench tb_top.dut.camera_a.consistency.search_fifo.reset_watch.violation:
  read taken in its own reset at 16375879.143 ns

The whole design was not placed and routed with this change.
