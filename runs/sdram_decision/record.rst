.. ============================================================================
.. record.rst : SDRAM command decision a cycle ahead
.. ============================================================================

=====================================
SDRAM Command Decision a Cycle Ahead
=====================================

1. Run
======

``flow/ooc/store/run_ooc.sh 1 2 3 4`` was run on the store RTL of release 1.0
(from commit 4543e64, whose store RTL is that of 4747b51) and after commits
8fd7ced, 0e8f0de, 8dd8451 and cb6a958, with two or three nextpnr processes at
a time. It times the system clock at 166 MHz. The netlists of three of these
runs were also placed and routed with the same nextpnr command after the
DP16KD cells were set to ``REGMODE_A`` and ``REGMODE_B`` ``OUTREG`` in the
JSON. Such a netlist reads a cycle late, so it was used for timing only, to
see the paths behind the block RAM read.

The whole design was synthesized with ``make synth`` and placed and routed
on seeds 1 to 4 with the rules of ``make pnr-seeds``, three seeds at a time,
on commit 5aa33c7 and on commit cb6a958. The logic depth of the controller
was counted in the synthesized netlists as LUT4 levels from a flip-flop or
port to each register input of ``store.controller``. For release 1.0 the
same count was made on a synthesis of its RTL with the flow's yosys command.

The store bench ``sim/unit/store/run_store_tests.sh`` was run on every
commit, and in its ``faults`` mode on 5aa33c7. The top-level bench in CI mode
was run on 8dd8451 and on cb6a958, the four-state run on 8dd8451.

2. Cause
========

In release 1.0 the command decision was combinational. It selected the open,
idle and timer flags of the job's bank and fed the command into the timer
loads, the bank state, the open rows, the next job and the busy flags, so
the longest paths of the store alone crossed the decision and then its
loads::

  seed 1: controller.act_idle -> command decision -> job_refresh_next
          -> read_busy, 1.50 ns logic in 5 LUTs, 4.64 ns routing, 6.14 ns
  seed 4: controller.halt_command -> command decision -> open_row,
          1.50 ns logic in 5 LUTs, 4.75 ns routing, 6.25 ns

In the whole design the same logic is mapped deeper than in the store
alone, where no register input of the controller is more than 5 LUT levels
deep. Synthesis deepens logic off the design's longest path to save LUTs,
and the longest logic of the whole design is 13 LUT levels (in the register
bank and a count crossing). In the whole-design netlist of release 1.0, 24
register inputs of the controller are 8 LUT levels deep.

3. Fix
======

Commit 8fd7ced decides every command a cycle ahead into an issue register,
from the job registers and from a clear flag that leads each bank and bus
timer by a cycle (its count is at most one). The decision assumes that
nothing is issued in the current cycle. A command either ends its job or
loads a wait of two cycles or more, so nothing can follow it in the next
cycle and a cycle with a command decides nothing. A halt still drops a data
command in the cycle it is issued. A job therefore issues nothing in its
first cycle, and the next job is taken in the cycle of the last one's READ,
WRITE or REFRESH, so that a busy controller keeps the command cycles of
release 1.0. A refresh being issued in that cycle is still counted as due,
so a second one is taken only if two are due. Only a job taken by an idle
controller issues its first command a cycle later.

With the decision off the paths, the write FIFO pop became the longest
(controller flags, two LUTs, then the FIFO's accept and advance). Commit
0e8f0de pops from flags armed a cycle ahead, so the read enable is one LUT of
four registers. The front end is armed only while its stream is neither
busy nor eligible, because only an eligible stream can become busy in the
next cycle. This can hold a pop back by a cycle, never add one. Commit
8dd8451 compares the row of both banks of a camera and lets the parity pick
the result, which takes the bank mux ahead of the compare out of the row hit
flags.

The whole-design run of 5aa33c7 then missed clk_sys on seed 2. Synthesis
had folded the issue flags through the take of the next job into the
registered busy flags, 10 LUT levels::

  seed 2: controller.halt_command -> do_read -> job_take -> job_refresh_next
          -> job_valid_next -> write_busy, 2.54 ns logic in 10 LUTs,
          6.16 ns routing, 8.70 ns

Commit cb6a958 decodes the busy flags from the job and burst registers they
were loaded from, so their values are unchanged, loads the next job's fields
whenever the current job does not hold, taken or not, and keeps the timer
loads as nets of their own. The deepest register input of the controller is
then 7 LUT levels (5 inputs), against 10 on 5aa33c7 and 8 (24 inputs) in
release 1.0. Keeping the take and the free slot as nets of their own, and
decoding the bank of each command into registered per-bank flags, were
tried in synthesis and gave 9 and 7 levels (10 inputs at 7), so neither was
committed.

4. Frame Store Alone
====================

The sys_clk figures of ``run_ooc.sh`` are listed below (MHz, target 166).
search_clk meets 120 MHz on every run (126.9 to 163.1 MHz).

=================  ======  ======  ======  ======  ================
Store RTL          Seed 1  Seed 2  Seed 3  Seed 4  sdram_ctrl alone
=================  ======  ======  ======  ======  ================
Release 1.0        162.76  158.40  159.31  160.08  176.15
8fd7ced            154.42  153.47  149.93  148.37  196.31
0e8f0de            153.16  162.52  161.71  153.54  196.00
8dd8451            162.36  158.83  161.11  153.56  190.01
cb6a958            155.59  161.19  152.72  158.43  192.68
=================  ======  ======  ======  ======  ================

The target is missed on every seed. From 0e8f0de on, every seed is set by
the write FIFO: its block RAM read into the fabric output register, which no
change of the controller moves, or on seed 3 of cb6a958 its own read side::

  cb6a958 seed 1: crossing[0].write_fifo.memory DOB7 -> out_word, 5.05 ns
                  clock to output, 1.38 ns routing, 6.43 ns
  cb6a958 seed 3: write_fifo.rd_in_reset -> read_ready -> rd_accept
                  -> advance -> out_word CE, 1.50 ns logic in 5 LUTs,
                  5.05 ns routing, 6.55 ns

After 8fd7ced alone, three seeds were set by the write FIFO pop, which
0e8f0de shortened::

  8fd7ced seed 4: controller.beat_cut -> 2 LUTs -> write_fifo.rd_accept
                  -> out_valid -> advance -> out_word CE, 1.50 ns logic,
                  5.24 ns routing, 6.74 ns

The figures with the block RAM output register set for timing are listed
below (MHz).

=================  ======  ======  ======  ======
Store RTL          Seed 1  Seed 2  Seed 3  Seed 4
=================  ======  ======  ======  ======
Release 1.0        171.70  167.06  156.94  169.35
0e8f0de            170.15  152.77  163.91  184.54
8dd8451            164.77  171.79  169.55  164.37
=================  ======  ======  ======  ======

In release 1.0 two of these seeds were set by the command decision (5.82
and 5.99 ns into open_row), and one by the controller pop into the FIFO's
advance. On 0e8f0de seed 1 was set by the row compare, 5.88 ns into
read_row_hit. On 8dd8451 no path crosses the command decision. Seeds 1 to 3
are set inside the FIFO's read side: seeds 1 and 2 from its reset or valid
state through read_ready, rd_accept and advance into the output register
enables, and seed 3 from its memory pointer through fetch into that
pointer's enable. In the netlist of 0e8f0de every LUT of the first chain has
two inputs. Seed 4 is set by the write fill, from the FIFO's level
subtraction through the fill test into write_eligible::

  8dd8451 seed 2: write_fifo.out_valid -> read_ready -> rd_accept
                  -> advance -> out_word CE, 1.50 ns logic in 5 LUTs,
                  4.32 ns routing, 5.82 ns
  8dd8451 seed 4: write_fifo.rd_pointer -> level carry chain -> fill test
                  -> write_eligible, 1.96 ns logic, 4.12 ns routing, 6.08 ns

The store of cb6a958 takes 1,816 LUT4, 208 CCU2C and 1,702 flip-flops in
synthesis (1,829, 208 and 1,700 in release 1.0). sdram_ctrl synthesized
alone takes 586 LUT4 and 460 flip-flops (567 and 458).

5. Whole Design
===============

The routed figures of ``scripts/timing_report.py`` for cb6a958 are listed
below (MHz), with those of the release run of release 1.0.

==============  ==========  ============  ======  ======  ======  ======
Clock           Constraint  Release 1.0   Seed 1  Seed 2  Seed 3  Seed 4
==============  ==========  ============  ======  ======  ======  ======
clk_sys         125         125.8-139.4   132.54  137.32  136.86  135.34
clk_search      90          94.8-101.0    97.24   91.02   91.93   92.06
clk_check       75          109.1-114.7   113.65  109.59  115.23  108.79
clk_reg         50          79.3-80.9     79.78   82.49   81.75   80.12
eth_a_rxc       125         150.0-171.1   156.59  149.12  164.12  156.13
eth_b_rxc       125         150.9-156.0   175.50  162.07  170.65  167.42
cam_a_clk_word  40          123.2-126.0   117.21  125.90  125.91  124.35
cam_b_clk_word  40          112.4-121.5   131.22  134.14  116.81  127.18
==============  ==========  ============  ======  ======  ======  ======

Every clock and hold closes on all four seeds, and the region check passes
on all four after the repair step moved 2, 0, 1 and 0 cells::

  seed 1: pass, worst setup slack +0.455 ns, worst hold slack +0.363 ns
  seed 2: pass, worst setup slack +0.125 ns, worst hold slack +0.428 ns
  seed 3: pass, worst setup slack +0.233 ns, worst hold slack +0.402 ns
  seed 4: pass, worst setup slack +0.249 ns, worst hold slack +0.402 ns
  4 of 4 seeds close

clk_sys rises from 125.8-139.4 to 132.5-137.3 MHz. clk_search is set on
seeds 2 to 4 by camera B's link-check frame counts, as in release 1.0, and
its slack on seed 2 is +0.646 ns.

On 5aa33c7 clk_sys gave 127.86, 114.88, 129.63 and 125.49 MHz, and seed 4
also missed clk_search (86.71 MHz) in camera B's link check. On cb6a958 no
worst clk_sys path passes the SDRAM controller. Seeds 1 to 3 are set in the
Ethernet framer's input FIFO and seed 4 in the store's read FIFO, all of
them instances of ``async_fifo``::

  seed 1: port_b.framer.input_fifo.wr_pointer_seen -> fetch (6 LUTs)
          -> ram_valid CE, 1.92 ns logic, 5.63 ns routing, 7.55 ns
  seed 2: port_a.framer.input_fifo.wr_gray_sync -> Gray to binary
          (10 LUTs) -> wr_pointer_seen, 2.54 ns logic, 4.74 ns routing,
          7.28 ns
  seed 4: store.crossing[1].read_fifo.rd_gray_sync -> Gray to binary
          -> rd_pointer_seen, 2.33 ns logic, 5.06 ns routing, 7.39 ns

The whole design takes 36,310 LUT4 and 47,934 flip-flops in synthesis
(36,334 and 47,932 in release 1.0).

6. Bench
========

The store bench gave 24 passed, 0 failed on 8dd8451 and on cb6a958, with
the figures of specification section 7.2. In ``faults`` mode on 5aa33c7 each
of the five planted faults was caught (store: 8 passed, 0 failed), the tRCD
fault of the model by the SDRAM model's own check. The new check, that no
write pop goes beyond its decoded form, reports no such cycle and none held
back::

  sdram: 1316 activates, 89488 write beats, 101760 read beats, 0 model errors
  sdram: write pops beyond the decoded form in 0 cycles, held back in 0

A copy of 0e8f0de without the ``header_held`` term of the armed flag fails
that check in 76 cycles, beside 58 mismatched read-back lines.

The top-level bench in CI mode (``sim/top/run.sh ci``) gave 820 passed,
0 failed, with no error of its SDRAM model, on 8dd8451 and on cb6a958. The
four-state run on the RTL (``sim/top/run.sh icarus``) gave 59 passed,
0 failed on 8dd8451.

7. Not Checked
==============

The four-state run and the store bench's ``faults`` mode were not repeated
on cb6a958, whose store bench figures are those of 8dd8451. The routed crossing and pin-delay checks, the netlist bench and
the bitstream were not run. The armed flags hold a pop back only when a
write line closes on a header while its stream is eligible, which the bench
does not reach. Since cb6a958 the busy flags are decoded from the registers
that the bench's ``write_busy`` check looks at, so that check holds by
construction. The FIFO with its block RAM output register set was only
placed and routed, not simulated.
