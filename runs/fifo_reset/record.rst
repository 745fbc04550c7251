.. ============================================================================
.. record.rst : lost frame after a checker reset, FIFO reset state registered
.. ============================================================================

==============================================
Lost Frame After a Checker Reset
==============================================

1. Failure
==========

With the registered reset state of the asynchronous FIFO (commit f470988), the
reset case of the checker unit bench lost one whole frame after a checker
reset. The Verilator run of ``run_checker_tests.sh verilator reset`` on the
tree of commit 46e5947 ended::

  FAIL every expected entry received
    received up to 80718 of 96092
  FAIL dropped entries
  dropped 26903 (reference 11530, refused by the FIFO 1)
  73040 passed, 2 failed

The Icarus run of the same case did not finish within 30 minutes and was
stopped, because the bench waits up to 20 million cycles for entries that
never come.

2. Cause
========

The case ends with a checker reset of 3 cycles. The bench then waits until
in_full is high and writes the next frame start 40 search cycles later,
without looking at in_full again. The search side of the FIFO refuses writes
from the moment it sees the checker side held until it sees the hold end,
about 42 search cycles here (3 + 32 checker cycles). The registered state
ends that window one search cycle later than the combinational state. A
trace of the failing run shows the frame start offered on the search edge at
which ``rd_rst_seen`` had already fallen while ``wr_in_reset_q`` was still
high, so ``wr_full`` was high and the write was refused. The checker, which
drops entries after its reset until a frame start, then dropped the whole
frame (15,373 entries, the difference between the two drop counts). The FIFO
obeyed its own flag. The bench expected the window to end at a fixed cycle
count and had no margin.

3. Proof
========

The unchanged bench was run with the frame start after that reset moved by
one search cycle. The results of the reset case are listed below.

====================================  ===  ==========  ===========================
FIFO reset state                      Gap  Simulator   Result
====================================  ===  ==========  ===========================
combinational (commit 6dde519)        39   Verilator   73,040 passed, 2 failed
combinational (commit 6dde519)        40   Icarus      88,416 passed, 0 failed
combinational (commit 6dde519)        41   Verilator   88,416 passed, 0 failed
registered (commit 46e5947)           40   Verilator   73,040 passed, 2 failed
registered (commit 46e5947)           41   Verilator   88,416 passed, 0 failed
====================================  ===  ==========  ===========================

The combinational FIFO fails in exactly the same way one cycle earlier, so
the loss follows from where the frame start falls against the end of the
window, not from either form of the FIFO.

4. Fix
======

The bench now writes the first frame start after a checker reset in the
first cycle in which the port takes writes. A new case, ``reset_start``,
writes a frame start inside the window, which the port must refuse and whose
frame the checker must drop, and a frame start in the first free cycle after
resets of 1, 2, 3 and 20 checker cycles, one of them cut mid-row. The FIFO
registers its reset state on both sides, registers its stretched reset
before it crosses, and takes no transfer in the first cycle of its own reset.
The common bench gains ``registered_flags``, which fails when any FIFO output
changes away from an edge of its own clock.

The results on the commit that carries the fix (dccf592) are listed below.

=====================================================  ==================================
Run                                                    Result
=====================================================  ==================================
checker ``reset``, Icarus and Verilator                88,419 passed, 0 failed each
checker ``reset_start``, Icarus                        70,184 passed, 0 failed
checker ``reset_start``, Verilator                     70,178 passed, 0 failed
checker ``reset``, FIFO of 46e5947, new bench          88,419 passed, 0 failed (Verilator)
checker ``reset_start``, FIFO of 46e5947, new bench    70,178 passed, 0 failed (Verilator)
all 14 checker cases, Icarus and Verilator             28 runs, 1,767,652 passed, 0 failed
common cells (``sim/unit/common/run.sh``)              31 runs passed, 0 failed
``registered_flags``, FIFO of 6dde519                  failed on all 10 runs
``registered_flags``, FIFO of 46e5947                  failed on all 10 runs
``reset_start``, wr_full without the reset state       failed, global time-out (Verilator)
``reset_start``, hold of 2 cycles instead of 32        10,699 failed (Verilator)
``sim/top/run.sh ci`` on 9d4ff09                       873 passed, 0 failed
=====================================================  ==================================

5. Not Covered
==============

The registered FIFO has not been placed and routed in the whole design.
