.. ============================================================================
.. record.rst : search path out of context, registered store busy
.. ============================================================================

==============================================
Search Path Out of Context
==============================================

1. Cause
========

On seed 2 of run 5, clk_search missed 90 MHz (86.57 MHz) on the path below,
taken from the routed report of that seed::

  store_search_rst (reset copy) -> store.port_a.store_ready_LUT4_D
  -> store.port_b.reset_seen_LUT4_C -> camera_b.search.permit_prev_q_LUT4
  -> camera_b.search.prev_issue -> camera_b.search.u_prev.start
  -> u_prev.column_step (LSR), 2.06 ns logic, 9.49 ns routing

The search path used the frame store's rd_busy in the same cycle to issue
the previous-line request, and rd_busy is a gate of the store's ready, reset
and FIFO flags. The search path now takes rd_busy one cycle old
(``rd_busy_q``), so the path ends at a register beside the store's port. A
request can be refused only if busy rises by itself between the two cycles.
It rises by itself with a second outstanding line, which the census
interlock never allows, and otherwise with a store reset, which resets the
search domain as well. A simulation check in the search path reports every
request that the store refuses.

Out of context, the critical path ran from the request queue through the
compare prev_line < 3 into prev_issue. That test is now made when a request
is queued and kept as a twelfth bit of the entry.

2. Result
=========

``flow/ooc/search_path/run_ooc.sh`` (``--placer static``, target 120 MHz) was
run on the RTL of commit 6dde519 and on commit 9d4ff09. The figures are
listed below.

==============================  ==========  ==========
Figure                          6dde519     9d4ff09
==============================  ==========  ==========
search_path LUT4                373         377
search_path TRELLIS_FF          324         325
Whole harness LUT4              1,632       1,636
Fmax, seed 1 (MHz)              138.12      150.42
Fmax, seed 2 (MHz)              134.70      152.04
Fmax, seed 3 (MHz)              127.94      157.58
Fmax, seed 4 (MHz)              140.19      148.92
==============================  ==========  ==========

The figure of 122.7 to 125.7 MHz given before came from the placer that
nextpnr uses by default, not the static placer, so it does not compare with
this table. The new critical path on seed 1 runs from the scheduler state
through the window reach adder (``reach_next``). The script fails when
nextpnr does not report a pass at 120 MHz. Run with the clock constrained to
200 MHz instead, it stopped with ``ERROR: Max frequency ... 150.42 MHz (FAIL
at 200.00 MHz)`` and exit status 1.

Whole-design synthesis (``make synth``) of commit ff00849 gives 36,432 LUT4
and 45,602 flip-flops, against 36,428 and 45,580 for commit 46e5947, and
``make pack`` passes.

The benches on commit 9d4ff09 gave the results below. The full-size figures
are those of run 5's RTL (3,285 cycles, 438.4 us, peak 6) to the cycle.

==========================================  ============================================
Run                                         Result
==========================================  ============================================
``sim/unit/search_path/run.sh``             18 passed, 0 failed, rows of 3,260 cycles
``sim/top/run.sh ci``                       873 passed, 0 failed
``sim/top/run.sh full random``              9,667 passed, 0 failed, no check reported
Search row, full size, both cameras         at most 3,285 cycles (36.50 us) against 3,600
Last vector after the last line             438.4 us against 2,000 us
Checker FIFO peak                           6 of 1,024
==========================================  ============================================

The pan and shear full-size runs were not repeated.

3. Not Covered
==============

The whole design has not been placed and routed with this change, so the
seed 2 path is not yet shown closed in place. The top-level CI bench never
holds a previous-line request against a high rd_busy: with the busy term
removed from the issue condition it still passes (873 passed, 0 failed), so
the one-cycle-old busy is covered by the reasoning of section 1 and by the
search path's refusal check, not by a case that reaches it. That check was
seen to fail once: with the census and busy terms both removed from the
issue condition, the search path unit bench reported ``previous-line request
refused by the store`` in its pad and fast cases (run stopped after them).
