.. ============================================================================
.. record.rst : search engine with the match margin, out of context
.. ============================================================================

====================================
Search Engine with the Match Margin
====================================

1. Run
======

``flow/ooc/search_engine/run_ooc.sh`` was run on commit fc14260, in which
every engine computes the margin and the MARGIN_ENABLE parameter is gone.
The script synthesizes one engine with synth_ecp5 and places and routes it
out of context at 120 MHz on seeds 1 to 4, one nextpnr process per seed.

2. Result
=========

The figures are listed below against the release run of release 1.0, in
which the engine had no margin.

==============================  ===========  ===========
Figure                          Release 1.0  fc14260
==============================  ===========  ===========
LUT4                            3,925        4,943
CCU2C                           501          601
LUTs (LUT4 + 2 x CCU2C)         4,927        6,145
Flip-flops                      7,009        8,007
Fmax, seed 1 (MHz)              133.83       135.65
Fmax, seed 2 (MHz)              139.66       142.65
Fmax, seed 3 (MHz)              137.51       124.24
Fmax, seed 4 (MHz)              125.77       136.87
==============================  ===========  ===========

Every seed meets 120 MHz. On every seed the critical path runs from a
reference register into an evaluator's half count, with 1.71 ns of logic,
for example on seed 3::

  Source ref_delayed_TRELLIS_FF_Q_1.Q
  Sink   window_row[6].tap[4].delayed_eval.count_low_TRELLIS_FF_Q_3.DI
  1.71 ns logic, 6.34 ns routing

The margin adds 1,218 LUTs and 998 flip-flops. The script ends with
``FAIL: 6145 LUTs over 6000``, because the engine exceeds its 6,000-LUT
budget by 145 LUTs. A synthesis of the engine before this commit with
MARGIN_ENABLE set gave 4,941 LUT4 and 601 CCU2C, so removing the parameter
changed the count by two LUT4 and left the logic as it was.

3. Not Checked
==============

No slack figure of the margin's own paths was taken, because nextpnr reports
only the worst path of a clock. The engine was not placed inside the whole
design with a floorplan region of its own.
