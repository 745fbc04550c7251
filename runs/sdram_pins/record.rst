.. ============================================================================
.. record.rst : SDRAM pin registers in IOLOGIC, frame store alone
.. ============================================================================

=====================================
SDRAM Pin Registers in IOLOGIC
=====================================

1. Runs
=======

Three kinds of run decided this change. The whole design was synthesized and
packed with ``make synth pack`` on the RTL of commit 301e4dc, and the same
netlist was placed and routed once with the flow's options and ``--sdf`` on
seed 1. A copy of that RTL without the ``syn_useioff`` attributes was
synthesized and packed the same way, to see the pack check fail. The frame
store was run alone on seeds 1 to 4 with the static placer, on the store RTL
of commit 869de0b and of commit dc01051, each with the committed FIFO and
with a copy of the FIFO whose in-reset state is registered (the copy is not
committed). ``make synth pack`` passed again on commit e0c81bd with the same
118 registers in IOLOGIC.

The benches ran on the RTL of commit 1c237d6, which differs from e0c81bd
only in the power-up value of the tristate registers. The top-level bench
in CI mode gave 873 passed, 0 failed, and the full-size pan run
(``sim/top/run.sh full pan``) 9,667 passed, 0 failed, with a search row of
at most 3,285 cycles and the last vector 0.438 ms after the last line. The
store unit bench with its five planted faults gave 8 passed, 0 failed on
e0c81bd, and the four-state Icarus run (``sim/top/run.sh icarus``) 7
passed, 0 failed there, with no unknown SDRAM control output after reset.

2. Pin Registers and SDF
========================

Packing placed 118 of the 120 pin registers of ``sdram_pins`` in IOLOGIC:
24 output registers less A[12:11], and an output, a tristate and an input
register on each of the 32 data pins. A[12:11] are constant low in the
controller, so synthesis removes their registers and ties the two pins low.
``scripts/check_pack.py`` reports, on the packed and on the routed netlist::

  sdram    118 pin registers in IOLOGIC on clk_sys, 2 pins tied low (sdram_a[11], sdram_a[12])

On the netlist without the attribute it failed with 56 problems, one for
each SDRAM pin whose registers stayed in the fabric, and two for the totals::

  FAIL     sdram pin sdram_a[0]: no IOLOGIC at X107/Y95/PIOA, its registers are in the fabric
  FAIL     sdram: 0 registers and 2 tied pins, expected 120 in all

The 32 tristate registers were first merged into one by synthesis, and an
inferred tristate reached T through an inverter LUT. Each pin register is
now a kept cell of its own, and the data pins use instantiated BB buffers.

The routed SDF gives these figures for the SDRAM pins::

  $gbuf$clk_sys/CLKO -> pins.dq_pin[3].buffer$IOL/CLK        0 ps
  $gbuf$clk_sdram/CLKO -> sdram_clk$tr_io$IOL/CLK            0 ps
  pins.dq_pin[3].buffer$IOL/IOLDO -> pins.dq_pin[3].buffer    100 ps
  pins.dq_pin[3].buffer$IOL/IOLTO -> pins.dq_pin[3].buffer     50 ps
  pins.dq_pin[3].buffer/O -> pins.dq_pin[3].buffer$IOL/PADDI   50 ps
  IOLOGIC CLK -> INFF 500 ps, setup of TXDATA0 and TSDATA0 100 ps, hold 0

nextpnr models the global clock network without delay and has no delay for
the I/O buffers or for the input register's sample of the pad, so the
specification's budget (section 9.4) takes those as assumed figures. With
them the read window is centred by SDRAM_CLOCK_SHIFT 17 (3.4 ns) and a read
delay of five cycles, 1.85 ns on each side. The setting of 29 (5.8 ns) that
clock_reset still holds leaves no setup at the input register in that
budget. The paths from the controller into the IOLOGIC and back are
ordinary clk_sys paths. On this seed the longest route into a pin register
was 4.81 ns (sdram_dq_out to TXDATA0 of DQ[2]) and out of one 3.65 ns (INFF
to the controller's read_word), both within the 8 ns period.

The whole design missed clk_sys on this seed (89.2 MHz against 125 MHz) on a
path from the framer's FIFO reset state into the frame store's request FIFO:
synthesis had merged the two units' reset copies and the hold logic behind
them. The store now registers its own resets in kept cells.

3. Frame Store Alone
====================

The sys_clk figures of the whole store are listed below (MHz, target 166),
from ``flow/ooc/store/run_ooc.sh`` and the same nextpnr command on the
registered-FIFO copy.

=====================================  ======  ======  ======  ======
Store RTL, FIFO                        Seed 1  Seed 2  Seed 3  Seed 4
=====================================  ======  ======  ======  ======
869de0b, committed FIFO                139.00  146.41  128.95  141.88
dc01051, committed FIFO                135.81  137.80  140.57  144.45
869de0b, registered FIFO state         155.79  157.51  155.88  158.63
dc01051, registered FIFO state         159.24  149.08  162.50  162.21
=====================================  ======  ======  ======  ======

search_clk meets 120 MHz on every run (134.7 to 139.8 MHz with dc01051 and
the committed FIFO). The store takes 2,425 LUT cells, 1,674 flip-flops and
4 EBR placed. sdram_ctrl alone reaches 189.7 MHz and store_port alone
181.2 MHz on seed 1.

The target is missed. With the committed FIFO every worst path starts at a
FIFO's reset hold counter and passes four LUTs of its combinational in-reset
state before the FIFO's own read stage or the controller::

  seed 2: write_fifo.rd_hold_count -> rd_hold -> rd_in_reset (4.00 ns)
          -> write_open -> write_column CE, 1.71 ns logic, 7.26 ns
  seed 4: read_fifo.wr_hold_count -> wr_in_reset (4.24 ns) -> wr_accept
          -> wr_gray CE, 6.92 ns

4. Cause and Fix
================

With the FIFO state registered, the original controller was limited on two
seeds by the FIFO's block RAM read and on two by its own logic: halt through
the command decision into open_row (seed 2, 6.35 ns), and job_valid through
the busy flag and the write pop into the FIFO's read stage (seed 3,
6.41 ns). The controller now registers each stream's busy flag from the
next job and burst state, reserves read room one cycle after the READ from
a register, tests the write fill with an OR of its high bits instead of a
compare after the FIFO's subtraction, and gives the command decision and the
FIFO pops their own copies of halt. Its cycle behaviour is unchanged (the
store bench gives the same beats, latencies and FIFO levels), so the figures
of specification sections 6 and 7.2 stand. Seeds 1, 3 and 4 then stop at
the block RAM read, 4.85 to 5.05 ns from clock to output into the FIFO's
fabric output register, which leaves about 1 ns of routing at 166 MHz.
Seed 2 stops in the controller's write front end (FIFO empty flag to
write_row, five LUTs, 6.71 ns).

Two causes lie in the asynchronous FIFO: the combinational in-reset state
and the block RAM read without its output register. Reaching 166 MHz needs
both fixed there. The front end that opens a write line is the next path of
the controller.

5. Not Checked
==============

No place and route of the whole design was run after commit 301e4dc, so the
store's own reset copies and the controller changes have not been seen in a
whole-design clk_sys figure. The I/O buffer delays, the global clock skew
and the input register's setup and hold are assumed, because nextpnr does
not model them. SDRAM_CLOCK_SHIFT 17 is not yet set in clock_reset, so the
top-level bench runs at 29 with 0.25 ns of simulated setup. The registered
FIFO state was only placed and routed, not simulated.
