.. ============================================================================
.. record.rst : frame store of release 2.1 alone, timing and size
.. ============================================================================

==================================================
Release 2.1 Out of Context: Frame Store
==================================================

1. Run
======

Release 2.1 adds the line check word and the SDRAM interface test to the
frame store (risnjak-of Specification, sections 6 and 15). The store was
timed alone with ``flow/ooc/store/run_ooc.sh 1 2 3 4`` (static placer,
sys_clk 166 MHz and search_clk 120 MHz), with ``OOC_JOBS`` at 1 or 2, on the
RTL of commits 5d9d814, 4872966 and f7b7c68 and on the intermediate trees
named below. The store bench (``sim/unit/store/run_store_tests.sh``) was run
on every one of them.

2. Cause
========

With the check word in place the search clock fell to 101.6 to 108.6 MHz. The
CRC step was written bit by bit, as the check word is defined, and synthesis
mapped it into XOR chains of seven LUTs, which ran from the write CRC into the
write FIFO's data pins::

  port_b.write_crc -> crc_next (7 LUTs) -> write_fifo.wr_data
  -> ram.DIA8, 9.55 ns

On the system clock the worst paths of commit 5d9d814 lay in the write FIFO's
read side, and next to them in the controller: the halt into the command
decision and its loads, the beat pop through the cut flag into write_cut, the
request FIFO pop and, once those were gone, the write FIFO's level through
the fill test::

  5d9d814 seed 1: write_fifo.rd_in_reset -> read_ready -> rd_accept
                  -> advance -> out_load -> ram.OCEB, 1.93 ns logic
                  in 6 LUTs, 6.90 ns
  seed 1, before f7b7c68: write_fifo.rd_pointer -> level carry chain
                  -> fill test -> write_eligible, 2.11 ns logic, 6.04 ns

3. Fix
======

Commit 5d9d814 writes each bit of the CRC step as the parity of a fixed set of
bits of crc ^ data, which maps into balanced trees of four levels, and starts
the read CRC from the descriptor through the same step. Commit 4872966 takes
the halt into the data issue flags, so that no gate follows them, registers
the beat pop as beat_live, and pops the request FIFOs from flags armed a cycle
ahead. Commit f7b7c68 registers the eight-word test as write_queued from the
level less the word popped in that cycle, and keeps the shared part of the
data decision as a net. No command moves, but a write burst whose eighth word
has just arrived becomes eligible a cycle later.

4. Result
=========

The clock figures are listed below (MHz). search_clk is given as the range
over the four seeds.

=============================  ======  ======  ======  ======  ===============
sys_clk (target 166)           Seed 1  Seed 2  Seed 3  Seed 4  search_clk
=============================  ======  ======  ======  ======  ===============
Release 2.0 (67a82ad)          179.44  164.58  179.79  145.75  150.90-154.23
Bitwise CRC step               146.11  161.58  148.88  153.75  101.61-108.55
5d9d814                        144.91  159.34  154.70  149.57  136.00-144.55
4872966                        151.01  168.83  163.37  167.31  140.27-146.97
f7b7c68                        162.89  160.26  183.52  169.23  122.94-140.61
=============================  ======  ======  ======  ======  ===============

sdram_ctrl alone gives 170.50, 179.79 and 178.28 MHz on 5d9d814, 4872966 and
f7b7c68. On f7b7c68 no worst path passes the controller. Seeds 1 and 2 are
set inside the write FIFO's read side, in async_fifo::

  seed 1: write_fifo.out_valid -> read_ready -> rd_accept -> advance
          -> out_load -> ram.OCEB, 1.93 ns logic, 6.14 ns
  seed 2: write_fifo.ram_pointer -> pointer compare -> fetch -> ram.CEB,
          1.80 ns logic, 6.24 ns

A copy of async_fifo whose block enables were written from the stage flags
and a pop net of its own was proven equal to the committed one (yosys
equiv_simple and equiv_induct on seven shapes, with a wrong copy failing) and
timed with the controller of f7b7c68 less write_queued. It gave 157.48,
154.37, 173.64 and 166.50 MHz, the worst paths moving to the enable of
ram_valid and to the pointer compare, so it was not committed.

The store of f7b7c68 takes 3,196 LUT4, 212 CCU2C, 6 DPR16X4, 2,297
flip-flops and 8 EBR in synthesis, 3,850 LUT cells placed, against 1,874 LUT4
in release 2.0 and the requirements table's 3,000 LUTs. Each search-side port
grows from 444 to 925 LUT4, of which the two CRC steps take about 176 each,
and the controller from 586 to 954 LUT4 with the interface test. The EBR
figure is met.

The store bench gave 29 passed, 0 failed on f7b7c68, with the figures of
specification section 7.2 and the interface test in 1,728 cycles. Its seven
planted faults, run three at a time with the runner's build and run commands,
were each caught by their named check, the two new ones by the interface test
check (read delay of four) and the line check (a flipped stored bit). A copy
of the controller that pops every beat of the check burst failed the write
pop check in 184 cycles, and one that arms the request pop without the line
state failed the request pop check in 12,920 cycles.

5. Not Checked
==============

The 166 MHz guideline is missed on seeds 1 and 2 of f7b7c68, and the LUT
figure of the requirements table on every seed. The whole design was not
placed and routed with this store, and the top-level bench was not run,
because the store's new ports are wired into the top outside this change.
