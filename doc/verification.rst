.. ============================================================================
.. verification.rst : release checks, margin and count tests
.. ============================================================================

=============================
risnjak-of Release Checks
=============================

1. Design
=========

The release checks below run the top-level testbench (``sim/top/tb_top.v``
with ``sim/top/run.sh``) in three further ways: with Verilator line coverage,
on the synthesized netlist, and in Icarus with four-state logic. The bench
drives both camera links from camera head models, answers the SDRAM and both
PHYs with their models, and ``sim/top/compare.py`` compares every datagram
with the bit-exact model. Each check is a stage of ``make full``, outside CI,
and every time it runs it is also run on a planted bad input, which it must
reject.

The bench modes used are listed in the following table.

==============  =========================================================  ===========
Mode            Content                                                    Simulator
==============  =========================================================  ===========
``ci``          14 frames of 16 lines, CRC error, clock stop, four soft    Verilator
                resets, I2C, two commands at once
``long``        28 frames, adds tag and sequence errors, a dropped frame,  Verilator
                lines that stop, a missed sync pulse, a head reboot, a
                clock stop in blanking, the sys PLL lock loss, and the
                register, MDIO, I2C fault and bad command cases of
                ``register_cases.vh``
``line_break``  11 periods at the least sync period, broken lines, camera  Verilator
                B frames without blanking, clock loss in missed periods,
                camera FIFO high-water mark (section 10)
``icarus``      reset and one register read, no frames                     Icarus
``full``        three 1280x800 frames per camera, without faults or with   Verilator
                the frames closed early (``close``, ``loss``, ``cut``)
==============  =========================================================  ===========

2. Line Coverage
================

2.1 Method
----------

``make coverage`` builds the bench with ``--coverage-line`` (``COVERAGE_FILE``
names the data file that ``run.sh`` writes) and runs the ``ci`` and ``long``
modes side by side. ``scripts/coverage_report.py`` merges the two files with
``verilator_coverage --write-info`` and counts the lines of every file under
``rtl/``. A line is covered when any block that holds it ran in any instance.
The report prints each file's covered and total lines, the total, and every
uncovered block (file and lines). It fails when the total is below 90%, when
a coverage file is missing, is not a Verilator coverage file or holds a line
it cannot parse, when a file of ``rtl/`` with an ``always``, ``initial``,
``function`` or ``task`` has no line points (so it was not built into the
bench), and when a bench log does not close with ``0 failed``.

A block that never ran can share its lines with a block that did, as in an
``if`` written on one line with its statement. Its lines count as covered, so
the report also reads the points of the data files and lists every such
block under "Blocks not run on covered lines". The arms of a ``?:`` operator
are not blocks and are not listed.

Verilator places line points in procedural blocks and functions only.
Continuous assignments and instances carry none, so ``camera_path.v`` and
``clock_reset.v`` have no lines to count. Code that elaboration leaves out (a
generate branch not built) has no points either. Constant functions that
elaboration evaluates keep their points and count as uncovered.

Before the report, ``scripts/test_coverage_report.sh`` feeds it seven bad
inputs derived from the ``ci`` data, and each must be caught with its own
message: a missing file, a file cut in mid-line, the same data with every
count set to zero, an RTL copy with one extra file holding an ``always``
block, the same with one holding only a function, the data with one one-line
``if`` set to zero while its line stays covered, and a bench log closing with
``1 failed``. The report of commit 70676f5 passed the function-only file and
did not list the hidden ``if``, and both faults were added for that reason.

2.2 Result
----------

The figures below come from the release run of release 2.0, ``make full``
on a clean clone of commit 67a82ad, whose coverage stage runs ``make -j2
coverage``. The ``ci`` and ``long`` runs closed with 896 and 2,125 passed, 0
failed, and the seven bad inputs were all caught. The total is 2,957 of 3,086
lines, 95.8%, against the 90% needed. Forty-four blocks are left uncovered,
and no block is listed as not run on a covered line. Forty-four files are
counted. The first release run of the release 2 function (commit 6268cd9)
gave 2,971 of 3,098 lines and 43 blocks; the SDRAM controller's command
decision a cycle ahead has 23 lines fewer, and the camera FIFO's registered
Gray compares and its simulation check 12 more, two of them the check's
error print, the one block added.

The files below 100% are listed in the following table beside their figures
in the release run of release 1.0 (commit 4747b51). ``link_check.v`` is
listed as well, because it was below 100% in release 1.0. The other 28 files
are at 100% in both runs.

========================================  =====  =======  ======  ==============
File                                      Lines  Covered  Share   Release 1.0
========================================  =====  =======  ======  ==============
``rtl/camera/camera_fifo.v``                 79       74   93.7%  65 of 68
``rtl/camera/camera_rx.v``                   95       89   93.7%  89 of 95
``rtl/camera/link_check.v``                 191      191  100.0%  227 of 232
``rtl/checker/checker_path.v``                6        5   83.3%  5 of 6
``rtl/checker/consistency_checker.v``       363      349   96.1%  346 of 360
``rtl/net/command_rx.v``                    154      153   99.4%  153 of 154
``rtl/net/crc32_byte.v``                      6        0    0.0%  0 of 6
``rtl/net/flow_framer.v``                   147      134   91.2%  120 of 133
``rtl/net/mac_tx.v``                        124      123   99.2%  123 of 124
``rtl/search/live_census.v``                102      100   98.0%  100 of 102
``rtl/search/search_engine.v``              179      137   76.5%  135 of 181
``rtl/search/search_engine_tree.v``          32       20   62.5%  7 of 19
``rtl/search/search_path.v``                232      216   93.1%  216 of 232
``rtl/store/sdram_ctrl.v``                  340      334   98.2%  357 of 363
``rtl/store/store_port.v``                   72       70   97.2%  70 of 72
``rtl/system/i2c_master.v``                 136      134   98.5%  134 of 136
Total                                     3,086    2,957   95.8%  2,976 of 3,112
========================================  =====  =======  ======  ==============

The release 1.0 run gave 48 uncovered blocks, with 820 and 1,943 passed, 0
failed. The change of the total comes from six files. The link check was
rewritten with flat state updates (commit 0cf386b) and has 41 lines fewer,
all of its lines now covered. The second-cost logic of the tree, the margin
words of the checker's forward rows and the valid-pixel count of the framer
add 13, 3 and 14 lines. The engine lost the ``MARGIN_ENABLE`` branch, and the
camera FIFO's Gray decode is one line shorter. Every line that carries a point and was added or changed since
release 1.0 ran in the ``ci`` or the ``long`` run.

The ``long`` mode runs the cases of ``sim/top/register_cases.vh`` after the
I2C accesses. They were added in release 1.0, when they took the RTL of
commit 09db267 from 62 uncovered blocks (2,899 of 3,112 lines, 93.2%, at
commit 70676f5) to 48. They are listed in the following table with the
blocks that they reach and the planted fault that each was seen to fail on.
The files that they reach are unchanged since release 1.0 apart from one
line of ``register_bank.v``, so the line numbers hold at commit 67a82ad. The
seven faults were planted together in a copy of the tree, and
``FRAMES=4 bash sim/top/run.sh long`` ran there and in the unchanged tree.
The unchanged tree failed only its time-out (402 passed, 1 failed), because
the ``long`` mode needs 28 frames, and the copy failed the nine checks named
below as well. This planted-fault run is that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Case
     - Blocks reached
     - Planted fault, failing check
   * - reset value, write and read back of THRESHOLD, FILL_MIN and every
       port register of both ports, STATUS, an unmapped offset in a camera
       and a port block
     - ``register_bank.v`` writes, reads and reset values
     - PORTS reset value 0xC350C350 in the register memory: ``reset value
       0318`` and ``0418``
   * - MDIO write on port A and read on port B, busy during the frame
     - ``mdio_master.v`` 97-125
     - read data shifted in as 0: ``MDIO done 0400``
   * - I2C write to the absent address 0x50 on camera A
     - ``i2c_master.v`` 220, 231-232
     - NACK never set: ``I2C NACK, not busy``
   * - camera B's SCL held low for 1.1 ms during an I2C write
     - ``i2c_master.v`` 141-148
     - stretch limit never reached: ``I2C stretch timeout``
   * - the last command sent again with a destination MAC byte changed and
       its FCS made good
     - ``command_rx.v`` 172
     - a field mismatch leaves the frame matched: ``no reply to another MAC``
   * - the last command sent again with 0x5A in its preamble
     - ``command_rx.v`` 196
     - preamble not checked: ``no reply to a bad preamble``, ``RX_ERRORS A,
       bad preamble``
   * - six reads back to back on port A while a flow datagram leaves it,
       RX_ERRORS cleared by a write
     - ``command_rx.v`` 283-284, counter clear of ``register_bank.v``
     - a dropped command not counted: ``command burst, dropped ones
       counted`` (3 replies, 0 dropped counted)

A full-size run added no line at commit 0c2a1e2. The ``full random`` run with
coverage on that RTL (``COVERAGE_FILE=... TAG=_coverage bash sim/top/run.sh full random``,
9,667 passed, 0 failed, 3,469 s of simulation) covers 2,503 lines alone, and
merged with ``ci`` and ``long`` it leaves the total at 2,715 of 2,930 lines
and the same 61 uncovered blocks. ``make coverage`` therefore runs ``ci`` and
``long`` only. The release run of release 2.0 measured these two modes only, so
no full-size run counts toward its figures. The ``pan`` and ``shear`` full-size runs were not
run with coverage.

2.3 Uncovered Blocks
--------------------

Every block that the run of section 2.2 leaves uncovered is listed below with
the condition that reaches it and the reason that the bench does not. The
blocks are grouped by reason, and the line numbers are those of commit
67a82ad (release 2.0). Forty-three blocks are code of release 1.0, moved by
the lines added or removed above them, and each keeps its release 1.0
reason. The one other is the error print of the camera FIFO's simulation
check. None lies in the code that release 2 added for the margin or the
valid-pixel count.

The first group (three blocks) is code that runs at elaboration only.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``search/search_engine.v``
     - 40-111
     - constant functions of the evaluator geometry and the leaf order
     - evaluated at elaboration only
   * - ``search/search_engine_tree.v``
     - 25-39
     - constant functions of the tree level sizes and offsets
     - evaluated at elaboration only
   * - ``net/crc32_byte.v``
     - 13-18
     - serial CRC-32 function that gives the parity taps
     - evaluated at elaboration only, in the tap parameters

The second group (14 blocks) is the simulation checks inside ``ifndef
SYNTHESIS``, which print an error only on a design fault.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``camera/camera_fifo.v``
     - 209-210
     - the registered pointer compare differs from the binary compare of
       the read and commit pointers
     - printed only on a design fault; a copy whose next read code is left
       unchanged at a fetch prints it and fails 30 of the camera bench's 32
       tests
   * - ``search/live_census.v``
     - 285, 287
     - line start while busy, pixel outside a line
     - printed only on a design fault
   * - ``search/search_path.v``
     - 663-664, 666-667, 670, 672, 674, 676, 678, 680, 682, 684, 686
       (11 blocks)
     - stripe writes inside an active window, event and request queue
       overflow, two frame events in one cycle, a read request refused by
       the store, results out of step, marker collision, frame events out
       of order, pixel in a line-end cycle
     - printed only on a design fault

The third group (eight blocks) is defensive branches that the logic around
them cannot reach.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``search/search_path.v``
     - 611-613
     - a result pair with only its odd pixel valid
     - both bits of ``ref_valid`` are ``engine_refs``
   * - ``net/mac_tx.v``
     - 254
     - ``default`` of the state case
     - the case names all eight state values
   * - ``checker/consistency_checker.v``, ``net/flow_framer.v``,
       ``system/i2c_master.v``
     - 578; 246, 336; 269
     - ``default`` of a case on the state register
     - the state register is loaded with named states only (7, 5 and 6 of 8
       values)
   * - ``system/i2c_master.v``
     - 111
     - ``byte_word`` at position 3
     - called with positions 0 to 2 only, because byte 2 ends in STOP
   * - ``store/store_port.v``
     - 180
     - a read word waits while no line is outstanding
     - a word is popped only while a line is outstanding, and each request
       returns the 480 words that its 1,280 pixels take exactly

The fourth group (eight blocks) is records out of the order that the unit
upstream sends. Each is reachable only by driving the unit's input directly.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``checker/consistency_checker.v``
     - 203-204, 227-229, 232-234, 240-243, 249
     - a record other than a start or a MISSED end between frames, a pair
       outside a row, a row past the last line, a start or a MISSED end
       inside an open frame
     - the search path closes every frame with an end record before the
       next start, and sends pairs inside rows only
   * - ``net/flow_framer.v``
     - 166-171, 186-187, 202
     - a start inside an open frame, a row with no frame open, a vector word
       where a start, row or end is expected
     - the checker ends every frame before the next start and sends the
       1,280 vectors of a row after its row entry. A check-domain reset
       empties the FIFO and closes the frame in the framer itself.

The fifth group (six blocks) is overflows that the rates exclude. The depths
and rates are those of the risnjak-of Specification, section 7.4.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``camera/camera_fifo.v``
     - 95-96, 105
     - camera FIFO overflow, the line is dropped at its commit
     - the derived peak is 1,769 of 2,048 records, for a frame that follows
       the previous one with no vertical blanking (specification 7.4), and
       while the search domain is held in reset the read side reads on to
       the commit pointer at one entry per search cycle, faster than the
       camera writes
   * - ``checker/checker_path.v``
     - 69
     - checker input FIFO full, sets the overflow flag
     - the checker takes an entry in every 75 MHz cycle against 35.3 M/s
       from the search, and the full-size runs check that the flag stays
       clear
   * - ``store/store_port.v``
     - 95
     - store write FIFO full at a word boundary, the line is abandoned
     - the FIFO holds a whole line (481 of 512 entries) and every line is
       written within one line period
   * - ``store/sdram_ctrl.v``
     - 668-670, 685-687
     - a write burst meets the header of the next line, so the line is cut
       and the header held for the next line
     - follows only from a line abandoned at ``store_port.v`` 95, because
       the link check fills every cut line to 1,280 pixels and a search
       reset empties the write FIFO

The last group (five blocks) is faults and timings that the bench does not
make. The receive faults need a fault that the camera head or PHY model does
not have, and the framer case needs a reset timed against the framer's
state.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Test needed
   * - ``camera/camera_rx.v``
     - 82
     - word alignment gives up after 16 slips
     - a head whose clock lane never shows 1100011
   * - ``camera/camera_rx.v``
     - 93
     - an aligned link sees 16 words without the clock-lane pattern
     - clock-lane pattern corrupted for 16 words with the clock running
   * - ``camera/camera_rx.v``
     - 179-183
     - a line ends on a word other than its trailer, or its trailer comes
       early
     - a line cut short by the next header or by idle words. The head
       model sends every line whole or stops it (line timeout).
   * - ``net/command_rx.v``
     - 184
     - a received frame with RX_ER
     - a PHY model that signals a receive error
   * - ``net/flow_framer.v``
     - 209-210
     - check-domain reset while the framer waits for half a row
     - a check-domain soft reset timed against the framer's state, while
       camera traffic runs

2.4 Blocks of Release 1.0 No Longer Listed
------------------------------------------

Five blocks of the release 1.0 run are not in the list above. They are given
in the following table with their release 1.0 lines (commit 09db267) and the
code that holds them at commit 67a82ad.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Release 1.0
     - Condition
     - Release 2
   * - ``search/search_engine.v``
     - 452-453
     - ``margin_of``, the match margin of one pixel
     - covered at 449-451, called for every result
   * - ``search/search_engine.v``
     - 483-484
     - margin output under ``MARGIN_ENABLE``
     - covered at 479-480, because the parameter was removed and the
       margin is always sent
   * - ``camera/link_check.v``
     - 274
     - a line other than line 0 where a frame start is expected, with the
       link up
     - a term of the assignment to ``event_sequence`` at 482
   * - ``camera/link_check.v``
     - 405-407
     - line 0 while the previous frame is still being padded
     - the term ``padded_start`` of ``recorded`` at 231-232, whose block at
       344-347 also runs for a line 0 refused while idle
   * - ``camera/link_check.v``
     - 451
     - clock loss or camera reset while a cut frame is being padded
     - the block at 317-318, whose condition holds for a loss in every
       state but idle

The three link check blocks are gone, because
the rewritten link check holds their conditions in expressions that line
coverage does not split. Their lines run in other cases, so line coverage
cannot show whether the top-level bench makes these three cases. The tests
that release 1.0 named for them would show it: a head that drops line 0 of a
frame, a frame cut near its start followed by the next frame before its pad
rows are out, and a clock stop within the pad time of a frame cut by an
error.


3. Netlist Smoke Test
=====================

3.1 Netlist
-----------

``make netlist-smoke`` synthesizes the RTL with the options of ``make synth``
(``synth_ecp5 -nowidelut``) and writes the flat netlist with ``write_verilog
-noexpr``. The bench's frames have 16 lines, and ``FRAME_LINES`` sizes
counters and compares throughout the design, so the top-level parameters are
first set to the bench's values with ``chparam``: ``FRAME_LINES`` 16,
``SDRAM_INIT_CYCLES`` 2,000 and ``CAMERA_LOCK_WORDS`` 100. The netlist tested
therefore differs from the production netlist in those three constants only.
The stage keeps its own content stamp, so the netlist is rebuilt only when the
RTL, the options or yosys change.

The top module is renamed ``risnjak_netlist``, and ``sim/gate/wrapper.py``
writes a ``risnjak_top`` shell with the three parameters around it. The shell
ends the run with a ``MODEL ERROR`` when the bench sets a value other than
the one synthesized.

The cells of the netlist of commit f069eb6 and their simulation models are
listed in the following table. The models of the installed yosys are read in
place from its share folder. Its ECP5 ``cells_sim.v`` is not read, because
the DP16KD in it declares the ports and parameters only, so every block RAM
would read zero. Its TRELLIS_IO compares the T input with z, which the
Verilator build takes for a tristate top-level port and rejects, so
``sim/gate/TRELLIS_IO.v`` is read as a source file and takes precedence over
the library copy.

=====================================  ======  =============================================
Cell                                   Count   Model
=====================================  ======  =============================================
LUT4, TRELLIS_FF, TRELLIS_DPR16X4      75,779  yosys ``ecp5/common_sim.vh``
CCU2C                                   4,266  yosys ``ecp5/ccu2c_sim.vh``
TRELLIS_IO (I2C, MDIO, SDRAM data)         38  ``sim/gate/TRELLIS_IO.v``
DP16KD                                    134  ``sim/gate/DP16KD.v``
EHXPLLL, ECLKSYNCB, CLKDIVF                 8  ``sim/models``
IDDR71B, IDDRX1F, ODDRX1F                  31  ``sim/models``
=====================================  ======  =============================================

``sim/gate/DP16KD.v`` models the shapes that the yosys block RAM mapping
writes: both ports 9 or 18 bits wide with byte enables on the low address
pins, or 36 bits written on port A and read on both output groups of port B,
without output register, with a synchronous or asynchronous read reset and
the NORMAL, WRITETHROUGH or READBEFOREWRITE write mode. The 9- and 18-bit
shapes may also use the output register (OUTREG), which loads on OCE and is
cleared by RST, as in the blocks that ``async_fifo`` instantiates. Any other
setting ends the run with a ``MODEL ERROR``. The common-cell testbench runs
the FIFO bench on the synthesized FIFO of each of its block RAM shapes with
this model, and a copy of the model whose output register ignores OCE must
fail there. The specify blocks of the yosys models
are ignored by Verilator, so the run is zero-delay and checks function, not
timing.

The netlist bench is built with ``NETLIST`` defined, which ``sim/top/run.sh``
sets whenever ``DESIGN_SOURCES`` replaces the RTL. Its C++ is compiled at
``-O1`` and its run-once code at ``-O0``, in three jobs for each of the two
benches that run side by side, where the RTL bench uses ``-O2``. gcc 12 is
superlinear at ``-O2`` on the netlist's long evaluation functions: one 2.7 MB
file of the bench generated from commit f069eb6 took 707 s at ``-O2``, 38 s
at ``-O1`` and 15 s at ``-O0``.

3.2 Checks
----------

The stage first checks the DP16KD model. ``sim/gate/ram_shapes.v`` holds one
memory of each shape that synth_ecp5 infers in the design (1,024 x 18 on one
clock, 512 x 36 written and read on two clocks with a reset read register,
and 2,048 x 9 read before write). It is synthesized the same way, and
``tb_ram_shapes.v`` compares the netlist with the RTL on 100,000 cycles of
random traffic. A copy of the model with two byte lanes crossed must fail the
same comparison.

The smoke case is the ``ci`` mode with four frames (``FRAMES=4``). Both
cameras run through the link, census, search, checker and framer, and every
datagram is compared with the model. Camera A's head sends each lane bit 0
first, with LINK_CONTROL A set over port A before the first frame. The case
also contains register access on both ports and to an unmapped address, two
writes at once, I2C on both heads, a CRC error on camera A in period 4, a
clock stop on camera B in period 3, and the counters read after those faults.
A sys reset by the pin follows in the middle of period 5. The outputs are
checked in the reset, a command sent in it must be dropped, a command sent
as the pin is released must be executed whole or dropped, and the registers
must read their reset values afterwards. The frames of the two periods after
the reset are compared in an epoch of their own. The soft resets of single
domains need 11 frames and do not run in this case.

The comparison gives the model the previous frame that the store returned,
which the bench records from the store's read port. In the netlist the same
nets are read under their flattened names (``sim/gate/store_nets.vh``).
Synthesis merged the port's ``request_push`` into LUTs, so it is formed again
from ``rd_req`` and ``rd_busy`` as in ``store_port.v``. A net that a later
synthesis renames stops the build, and a missing record fails the comparison.

``NETLIST`` leaves out the parts of the bench listed in the following table,
because they force or read nets inside the unit that the flat netlist does
not have under their RTL names. The reset cases keep every check that uses
only the unit's ports.

=====================================  ===================================================
Left out                               Nets inside the unit
=====================================  ===================================================
Register read in the first register    a port B read forced onto the register bank's
cycle after each reset, and its two    request inputs (``dut.request``), the bank's
checks (reset end seen, access in      response, ``dut.clk_reg`` and each domain's reset
the first cycle)
Write into the search-to-checker       the write port of camera A's
FIFO in its first cycle after a check  ``consistency.search_fifo``, forced
reset
Command timed to the first receive     the receive reset ``dut.port_a.rx_rst``; the
clock edge after port A's receive      command is sent as the pin is released instead
reset
Sys reset by the sys PLL's lock        the lock output ``dut.clocks.sys_pll.LOCK``,
(``long`` mode)                        forced; the pin is used instead
Reset assertions at every crossing     bound to ``async_fifo``, ``camera_fifo``,
port (``sim/top/port_watch.v``)        ``store_port``, ``register_bank`` and
                                       ``command_rx``, which the flat netlist no longer
                                       contains as modules
=====================================  ===================================================

A copy of the netlist in which the LUT4 driving bit 4 of camera A's ``|dx|``
sum in the consistency check (``abs_x [4]``) has its truth table inverted
runs beside it, and it must fail on camera A's frame comparisons. The stage
passes only when all four outcomes hold.

3.3 Result
----------

The stage was run twice while the machine carried other work (load average
7 to 36 on 15 cores), on the RTL of commit 70676f5. The netlist was
synthesized by the stage's own rule (``make build/flow/gate/netlist.v
BUILD=build/flow``), and ``make netlist-smoke BUILD=build/flow`` then ran to
the end on it each time. The first run, on the files of commit f069eb6, left
the whole sys reset case out and ended 1 ms into period 5. The second, on
the files of commit 8d9e33b, runs the smoke case of section 3.2. Both
benches are built and run side by side. The times are given in the following
table, beside those of the earlier run on the RTL of commit 869de0b, whose
steps were run by hand with two build jobs for each bench and ``-O2``.

=============================  ===============  ================  ================
Step                           Commit 869de0b   Commit f069eb6    Commit 8d9e33b
=============================  ===============  ================  ================
Netlist synthesis              6 min 42 s       7 min 11 s        same netlist
DP16KD model checks            not recorded     38 s              5 s (objects kept)
Verilator build, each bench    about 100 min    12 min 58 s       14 min 46 s
Simulation, each bench         952 s (11 ms)    1,253 s (11 ms)   1,628 s (16 ms)
``make netlist-smoke``         not run          34 min 42 s       42 min 2 s
=============================  ===============  ================  ================

The outcomes of commit 8d9e33b are given in the following table.

=======================================  ===============================================
Run                                      Result
=======================================  ===============================================
DP16KD model against RTL memories        99,995 passed, 0 failed
Same, two byte lanes crossed             44 passed, 99,951 failed
Netlist, ``ci`` mode, four frames        400 passed, 0 failed; every frame of both
                                         cameras, before and after the sys reset,
                                         compared in full
Netlist with ``abs_x [4]`` inverted      260 passed, 140 failed, all 140 on vector
                                         words of camera A (frames 1 to 4, and frame 2
                                         after the sys reset); camera B passes
=======================================  ===============================================

The store read-back of every frame was whole on both ports, so no frame
was compared by its header only. The command sent as the pin was released
was dropped whole (reply 0xFF, SCRATCH still 0), which the check allows. End
to end, with the synthesis, the stage took 49 minutes 13 seconds, against
about 123 minutes summed from the steps of the earlier run.

The release run of release 1.0 (``make full`` on a clean clone of commit
4747b51, with the other release stages beside it) gave the same outcomes:
99,995 passed and 99,951 failed on the two DP16KD models, 400 passed, 0
failed on the netlist, and 260 passed, 140 failed on the planted copy, 108
of them camera A frame comparisons. The stage took 3,689 seconds there,
synthesis included, and its simulations 1,407 and 1,338 seconds.

The release run of release 2 (commit 6268cd9) gave 99,995 passed and 99,951
failed on the two DP16KD models, 436 passed, 0 failed on the netlist, whose
datagrams are compared by ``compare.py`` with the margin, the version byte
and the valid-pixel count, and 291 passed, 145 failed on the planted copy,
112 of them camera A frame comparisons. The stage took 5,586 seconds on a
loaded machine. The release run of release 2.0 (commit 67a82ad) gave the
same counts on every part, in 3,872 seconds.

The first run gave 307 passed, 0 failed on the netlist, and 199 passed, 108
failed on the planted copy, all 108 on vector words of camera A's frames 1
to 4. The RTL bench with the same four frames and the sys reset
(``FRAMES=4 sh sim/top/run.sh ci``, commit 8d9e33b) gave 423 passed, 0
failed. The 23 checks more than on the netlist are the two first-cycle
checks of the sys reset and the 21 port watches that ``NETLIST`` leaves out,
and every datagram check is the same in both.

The Verilator build warns of circular logic (UNOPTFLAT) on six multi-bit nets
of the netlist (``phase_line`` of both forward engines, ``table_fixed`` and
``reply`` of both command units), and of the duplicate TRELLIS_IO and BB
modules. The UNOPTFLAT warnings come from no combinational loop (section
3.4). Simulation
was slower than on commit 869de0b (8.8 and 9.6 us per second on commits
f069eb6 and 8d9e33b, against 11.6). The runs at ``-O1`` carried a
heavier load, so the share of the optimization level in that figure is not
known.

The parameter guard of the shell was seen to fail once on a one-cell netlist
built the same way: the shell written for ``FRAME_LINES`` 16 and a bench
setting 17 ended with ``MODEL ERROR netlist built with FRAME_LINES = 16,
bench sets 17``.

The first netlist run read the installed ``cells_sim.v``. It sent no flow
datagram, and every frame was counted missed, because every block RAM read
zero. That run led to the DP16KD model above.

At commit 09db267 the netlist bench did not build, because the reset cases
added to the ``ci`` mode force and read nets inside the unit. With those
cases left out, the build stopped again on the installed TRELLIS_IO model,
which the RTL's pad buffers now map to. Both are fixed as described above.
The stage is not part of ``make test``, because it takes about 50 minutes.

3.4 Circular Logic Warnings
---------------------------

The six UNOPTFLAT warnings were traced in the netlist that the stage's own
rule writes (``make build/flow/gate/netlist.v``, RTL of commit 4543e64),
whose verilation with Verilator 5.046 gives the same six warnings. For each net Verilator
names a single continuous assignment as the whole loop. Yosys writes that
assignment when it has merged bits of a named RTL vector into other nets:
flip-flops that always hold the same value become one, bits that never
leave their power-up value become constants, and the RTL name is kept on
bits whose logic now runs under other names. The assignment then gives some
bits of the vector the value of other bits of the same vector. Verilator
orders a vector as one variable, so it takes a vector read on the right of
its own assignment for a loop, although no bit depends on itself.

Each bit of the six vectors was followed through every assignment of the
netlist to the cell output or constant that drives it. Every chain ends
after one step at a flip-flop, a LUT or a constant, and no bit reaches
itself. The findings are given in the following table. The nets of camera B
and port B are built like those of camera A and port A, bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 26 8 46 20

   * - Net (RTL file)
     - Bits
     - Drivers in the netlist
     - Finding
   * - ``camera_a.search.u_forward.phase_line`` and the same in camera B
       (``search/search_engine.v``)
     - 55
     - A delay line of the phase tags, which are themselves a shift of
       ``slot_loaded``, so taps of equal delay are equal. 10 bits are
       flip-flops of the net, 33 bits take the value of those, 6 bits that
       of the flip-flops of ``phase``, and 6 bits that of flip-flops of the
       backward engine (``delayed_down``, ``phase_line [54]``), which runs
       on the same slot starts.
     - false loop, bits independent
   * - ``port_a.command_parser.table_fixed`` and the same in port B
       (``net/command_rx.v``)
     - 17
     - Bit 3 is a LUT of ``offset``, and bit 11 takes its value. Bits 5 and
       13 are constant 0 and bits 8 and 9 constant x. Eleven bits are driven
       by nothing, directly or through one step. Only bit 3 is read by a
       cell, because the compare registers were rebuilt from ``offset``
       under other names.
     - false loop, bits independent
   * - ``port_a.command_unit.reply`` and the same in port B
       (``net/reg_command.v``)
     - 208
     - 169 bits are flip-flops of the net. The 13 bits that are 1 in every
       reply (in the source port, the magic word and the top bit of the op
       code) load the same value as ``reply [111]`` and take its value. 26
       bits are 0 in every reply and are constant.
     - false loop, bits independent
   * - all six
     -
     - yosys ``scc -specify`` finds no loop in the whole netlist (below)
     - no RTL change
   * - planted: LUT of ``table_fixed [3]`` fed back to its own input
     -
     - yosys ``scc -specify`` finds exactly one loop, that LUT
     - caught

The whole netlist was checked with yosys 0.69 as shown below. The arcs are
those of the specify blocks of the installed ECP5 models: LUT4 and CCU2C
from every input to their outputs, and TRELLIS_DPR16X4 from its read
address. TRELLIS_FF is replaced by a module with its ports and parameters
and no arcs (``ff.v``), and TRELLIS_IO by one with arcs from I and T to O
(``io.v``, ``specify (I => O) = 0; (T => O) = 0; endspecify``). The PLL,
DDR and block RAM cells have no arcs.

::

    read_verilog -lib -specify +/ecp5/cells_sim.v
    read_verilog -lib +/ecp5/cells_bb.v
    read_verilog -lib -overwrite ff.v
    read_verilog -lib -specify -overwrite io.v
    read_verilog build/flow/gate/netlist.v
    hierarchy -top risnjak_netlist
    scc -specify

It found 0 loops in 25 s. With the library's own TRELLIS_FF, which has an
arc from LSR to Q, it found 22 loops. Each of them closes through the LSR
input of flip-flops in the synchronous LSR_OVER_CE mode (143 flip-flops in
all), where that arc does not hold, because the library gives it for
SRMODE ASYNC only. The warnings stay in the build log, and they cost only
evaluation time. The check and the bit tracing were run once by hand and
are not part of the stage.

4. Four-State Run
=================

``sim/top/four_state.sh`` runs ``sim/top/run.sh icarus``: Icarus
(``-g2012``) with ``XCHECK`` defined, so the bench keeps four-state values and
no register starts at a known value unless the design resets it. The unit is
held in reset for 2 us. From 8 us after ``reset_n`` rises, and for 60 us, the
bench flags any output below that holds an X or a Z, at the start of that
window and at every change inside it, and it reads ID on port A in the
window. No frame reaches the unit in the window, because the first frame-sync
pulse comes one SYNC_PERIOD after reset.

The outputs checked are listed in the following table. ``sdram_dq`` is left
out, because the unit releases it to Z whenever it is not writing, and the
I2C and MDIO lines read 1 through their pull-ups when released.

==========  ========================================================================
Group       Outputs
==========  ========================================================================
misc        ``led``, ``cam_a_fsync``, ``cam_b_fsync``, ``cam_a_scl``, ``cam_a_sda``,
            ``cam_b_scl``, ``cam_b_sda``
SDRAM       ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
            ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
Ethernet    ``eth_x_txc``, ``eth_x_txd``, ``eth_x_tx_ctl``, ``eth_x_mdc``,
            ``eth_x_mdio``, ``eth_x_reset_n`` of both ports
==========  ========================================================================

The script then copies ``rtl/``, ``sim/``, ``model/`` and ``tests/`` to
``build/four_state/tree`` and removes the reset of the frame-sync phase
counter (``phase <= 32'd0`` in the reset branch of ``frame_sync.v``). The same
run on that copy must fail on an unknown output. The stage passes only when
the RTL passes and the copy fails.

The results are given in the following table (``bash sim/top/four_state.sh``
on the RTL of commit 869de0b, 5 minutes for both runs).

==========================  ======================================================
Run                         Result
==========================  ======================================================
RTL, commit 09db267         59 passed, 0 failed, with the oscillator stop and the
                            pins before the first clk_reg edge
RTL                         7 passed, 0 failed
Phase reset removed         fails: ``@@X misc outputs 0xx1111 at 10000.000 ns``,
                            both frame-sync pins unknown from the first cycle
                            watched
==========================  ======================================================

5. Transmit Clock Phase
=======================

5.1 Check
---------

The PHY model (``sim/models/rgmii_phy_model.v``) checks every change of TXD
and TX_CTL against both edges of TXC at the unit's pins, with the figures of
the RGMII transmit budget (risnjak-of Specification, section 9.4). The clock
and the data take the same pad delay, buffer and board path, so their common
delay cancels, and the skew between them can move the data either way. The
model therefore asks for the PHY's setup and hold plus the skew on each
side. Its parameters are listed in the following table.

================  ==========  ================================================
Parameter         Value       Source
================  ==========  ================================================
``TX_SETUP``      1.0 ns      RGMII, at the PHY's pins
``TX_HOLD``       1.0 ns      RGMII, at the PHY's pins
``TX_SKEW``       0.5 ns      data against TXC, either way, assumed (a)
Needed            1.5 ns      setup and hold at the unit's pins
================  ==========  ================================================

Only a change between 0 and 1 counts as a TXC edge. A violation is counted
in ``tx_setup_errors`` or ``tx_hold_errors`` and printed as a ``MODEL
ERROR`` line, the first four of each kind on each port. Every run of the
top-level bench ends with the checks ``PHY A transmit setup and hold`` and
``PHY B transmit setup and hold``, which fail on any violation and on a port
whose TXC never toggled. ``compare.py`` fails every run whose log holds a
``MODEL ERROR`` line, so the netlist and four-state runs count a violation
too. The models have no delay, so TXD changes on the edges of clk_sys and
TXC follows TX_CLOCK_SHIFT eighths of a VCO period (0.2 ns each) later.
Settings 8 to 12 meet the budget (risnjak-of Specification, section 9.4).

5.2 Wrong Settings
------------------

``sim/unit/net/tb_rgmii_phase.v`` runs in ``sim/unit/net/run.sh``, in
Icarus and Verilator, and so in every ``make test``. It holds six transmit
paths fed by one 25 MHz oscillator. Each path has ``clock_reset`` with both
PLL models, the port's reset copy, ``rgmii_tx`` with the ODDRX1F model and
the PHY model, and sends four 64-byte flow datagrams in which every data
bit toggles. One path keeps the design's TX_CLOCK_SHIFT, and the others
override it. Each path measures its TXC delay after clk_sys, so a setting
that does not reach the PLL fails the bench. The cases are listed in the
following table.

========  =============  =============  ==========================================
Setting   Setup at pins  Hold at pins   Must
========  =============  =============  ==========================================
own, 10   2.0 ns         2.0 ns         pass, with every datagram received whole
8         1.6 ns         2.4 ns         pass, with every datagram received whole
12        2.4 ns         1.6 ns         pass, with every datagram received whole
7         1.4 ns         2.6 ns         fail setup, and hold not
13        2.6 ns         1.4 ns         fail hold, and setup not
0         0              0              fail
========  =============  =============  ==========================================

At a setting of 0 the data and TXC change in the same instant, so the PHY
model also samples wrong bytes and rejects every frame. At 7 and 13 the
model still samples every byte right, because it has no delay, so only the
setup and hold check can fail those settings.

5.3 Results
-----------

The results are given in the following table. The copy with a setting of 7
is a copy of ``rtl/``, ``sim/``, ``model/`` and ``tests/`` in which only the
default of TX_CLOCK_SHIFT in ``clock_reset.v`` was changed, run with four
frames like the netlist smoke case.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``JOBS=3 sh sim/top/run.sh ci``, commit c367c31
     - 822 passed, 0 failed, with both transmit checks passing and no
       ``MODEL ERROR`` line, in 15.5 minutes
   * - ``UNIT_SIMULATORS=icarus bash sim/unit/net/run.sh``, commit c367c31
     - ``rgmii_phase`` 6 passed, 0 failed, and ``ethernet_port`` 20 passed,
       0 failed, in 11 s
   * - The same bench in Verilator with the options of ``run_lib.sh`` and
       ``-j 3``, commit c367c31
     - 6 passed, 0 failed, built in 21 s and run in 0.07 s
   * - The same bench with ``TX_SKEW`` set to 0 in the model (Icarus,
       commit c367c31)
     - 4 passed, 2 failed: settings 7 and 13 are not caught, which shows
       that the skew is applied
   * - ``FRAMES=4 sh sim/top/run.sh ci`` on the copy with TX_CLOCK_SHIFT 7,
       commit cdda233
     - 422 passed, 3 failed: ``PHY A transmit setup and hold`` (3,745,834
       violations), ``PHY B transmit setup and hold`` (3,645,336) and the
       ``MODEL ERROR`` lines (setup 1.400 ns against 1.500 ns). Every
       datagram compared equal.
   * - ``bash sim/top/four_state.sh``, commit cdda233
     - RTL 59 passed, 0 failed, without a ``MODEL ERROR`` line, and the copy
       without the phase reset caught, in 2 minutes

The netlist smoke test, the ``long`` mode, the full-size runs and line
coverage were not run with the check.

6. Simulation Model Self-Tests
==============================

6.1 Tests
---------

The models that the benches use in place of the board (``sim/models/``) are
tested on their own by ``sim/models/tests/run_tests.sh``, which is the CI
stage ``sim-models``. Every test is also run on a bad input, and the stage
fails unless each good run passes and each bad run fails. The tests are
listed in the following table.

=======================  ===============================================  ==============================================
Model                    Good run                                         Bad runs, each must fail
=======================  ===============================================  ==============================================
PLL                      25 MHz in, output frequencies, phases, lock      26 MHz in
Camera head through      lines aligned on lane 3, CRC check value of      lanes sampled on the unshifted clock, which
the deserializer         ``123456789``                                    must also raise the sampling window check
PHY                      known frames, a bad FCS dropped, command         the command's FCS spoiled
                         loopback, payload written to a file
SDRAM                    initialization, masked write burst, read         ten protocol and timing violations, each
                         back, refresh for 30 intervals                   stopping the model with its own message, and
                                                                          the return delay 0.2 ns short
=======================  ===============================================  ==============================================

6.2 SDRAM Read Window
---------------------

The SDRAM model returns its read data T_RETURN = 4.55 ns late, so a beat of
CL 3 is on the net from 5.4 + 4.55 - 8 = 1.95 ns to 2.7 + 4.55 = 7.25 ns
after its SDRAM clock edge (tAC and tOH of the risnjak-of Specification,
section 9.4). No edge of the model's own clock falls inside that window. The
design samples on clk_sys, which leads the SDRAM clock by SDRAM_CLOCK_SHIFT
17 (3.4 ns), so at 4.6 ns after the edge, with 2.65 ns each side. The bench
checks every beat of the read burst at 2.0, 4.6 and 7.2 ns, where it must
hold the written word, and at 1.9 and 7.3 ns, where it must not. With the
return delay set 0.2 ns short, the window starts before the 1.9 ns probe and
ends before the 7.2 ns probe, and the bench fails.

6.3 Results
-----------

The results are given in the following table. The planted fault was run in a
copy of commit c6839e3 (``git archive``) under ``build/plant/tree``, with
``make build/flow/test/sim-models.result``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``sh sim/models/tests/run_tests.sh``, commit 9efd1d8
     - 18 passed, 1 failed: ``sdram``, every read beat taken at the CL 3
       edge, beat 0 as Z and the others as the previous beat scrambled
   * - The bench of commit 9efd1d8 with T_RETURN set to 0 in the model
     - passes, so the bench had been written for a model without the
       return delay
   * - ``sh sim/models/tests/run_tests.sh``, commit f890f75
     - 20 passed, 0 failed, in 14 s
   * - Stage ``sim-models`` (``make build/flow/test/sim-models.result``),
       commit c6839e3
     - pass, in 13 s
   * - Stage ``sim-models`` on the copy with the tRP check of ACTIVE eased
       to ``T_RP - 2`` in ``sdram_model.v``
     - fail in 14 s, 19 passed, 1 failed: ``sdram stops on trp``

7. Match Margin and Valid-Pixel Count
=====================================

7.1 Tests
---------

The margin (risnjak-of Specification, sections 4.3 and 5.3) and the
valid-pixel count (section 5.5) are checked in each unit that makes or carries
them, and again end to end. Every test compares whole 16-bit vector words, so
a word with a wrong margin fails like one with a wrong vector. The tests are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Test
     - Rule checked
     - Reference and stimulus
   * - ``sim/unit/search_engine``
     - margin of every engine result, ties at the best cost (margin 0), one
       valid candidate (16)
     - a brute-force search in the bench, whose margin is the least cost of a
       second pass over every valid candidate but the winner; short rows of
       seven descriptor modes, and 48 rows of 1,280 pixels of an 800-line
       image (rows 0 to 4, 399, 400 and 795 to 799, every column). A margin
       with no valid candidate is not defined and is not compared.
   * - ``sim/unit/checker``
     - a checked word carries its own margin, a filled word the margin of
       the first checked neighbour (W, E, N, S, NW, NE, SW, SE), an invalid
       or pad word is 0x0000
     - ``checker_cases.py``, which gives every forward vector a random
       margin of 0 to 16 in PAIR bits 22:18; all 14 short cases and the
       800-line case
   * - ``sim/unit/net/tb_ethernet_port.v``
     - version 2 in every flow datagram, and each end-of-frame count against
       the checked and filled words pushed below rows sent
     - a count that restarts with the next frame, a pad row, reserved state 3,
       a check-domain reset between a row's halves and inside its first
       datagram, a frame start inside an open frame, MISSED
   * - ``sim/unit/system/tb_register_bank.v``, ``sim/top/tb_top.v``
     - VERSION reads 0x00020000
     - register reads on both ports
   * - ``sim/top/compare.py``
     - every vector word against the model, every datagram's version byte,
       every end-of-frame count against its frame's row datagrams below rows
       sent, and against the model's count where the model defines the frame
     - the ``ci``, ``long`` and ``full`` modes of the top-level bench

The model defines the count of a frame whose previous frame the store
returned whole (clean frames, frames closed early and UNPAIRED frames), of a
check-reset frame over its rows below rows sent, and of a MISSED datagram (0).
After a search-domain reset the last six rows sent are open (section 12.2),
so such a frame is checked against its own rows only.

Each test fails when it did not meet the cases that it is meant for. The
engine bench requires ties at the best cost and margins of 16, and in the
image run pixels with all nine window rows and corner pixels. The checker run
requires, over its cases, a checked word, a filled word whose own margin
differs from the one it takes, a filled word with another checked neighbour
of a different margin, and invalid and pad words whose input margin is not
0.

The netlist smoke test (section 3) runs the same ``run.sh`` and
``compare.py``, so the margins and counts of the netlist are compared in the
same way.

7.2 Results
-----------

The runs below were made on commit 2a9d85e, which merges the checker,
framer and VERSION register of commit 153288d, the model of commit d0c81b2
and the engine of commit 8be6739, except where a row names another commit.
Their results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - ``bash sim/unit/search_engine/run.sh`` (commit ab531dc)
     - lint clean; Icarus 3,621 passed, 0 failed; Verilator seeds 1 to 3
       10,325 passed, 0 failed each; seven full rows 25,629 passed, 0
       failed; 48 image rows 156,831 passed, 0 failed, with 62,730 margins
       compared, 39,368 ties at the best cost and 198 margins of 16
   * - ``bash sim/unit/checker/run_checker_tests.sh`` (commit c25a814, same
       checker)
     - 1,767,652 passed, 0 failed over the 14 cases in both simulators,
       12 min 21 s
   * - ``bash sim/unit/checker/run_checker_tests.sh verilator full``
       (commit 2d5896a, same checker)
     - 2,049,609 passed, 0 failed; 1,023,160 checked, 13,605 filled
       (12,868 whose own margin differs), 939,852 invalid and 12,024 pad
       words with an input margin set
   * - ``bash sim/unit/net/run.sh``
     - 25 passed, 0 failed in Icarus and in Verilator
   * - ``bash sim/unit/system/run.sh``
     - 12 passed, 0 failed, ``register_bank`` 16 passed, 0 failed in each
       simulator
   * - ``bash sim/top/run.sh ci``
     - 894 passed, 0 failed; every end datagram of both cameras (11, and 1
       after the sys reset) checked against its rows, and 10 and 1 of them
       against the model's count
   * - ``bash sim/top/run.sh ci`` (commit 556e13e, with the link check of
       commit 863371f)
     - 894 passed, 0 failed
   * - ``bash sim/top/run.sh long``
     - 2,123 passed, 0 failed; 28 and 2 end datagrams of each camera checked
       against their rows, and 26 and 2 against the model's count. Over
       both cameras they include 23 frames whose status holds at most
       RECOVERING, 7 frames closed early, 6 ABORTED and 18 UNPAIRED frames,
       and 6 MISSED datagrams.

Each new check was seen to fail on a bad input. On the release 1.0 RTL and
model (commit 788a07b before the merges), ``bash sim/top/run.sh ci`` gave 869
passed, 25 failed: VERSION, the version byte of both ports in both epochs,
and the count of each of the 20 frames whose rows held a checked or filled
word. With the checker, framer and model of release 2 and the release 1.0
engine, whose margin output is 0 (commit 2d5896a), it gave 438 passed, 456
failed, every failure a vector word whose margin differs from the model's.
A copy of the CI run of commit 2a9d85e with one count raised by one failed
both count checks of that frame. On the release 1.0 RTL the engine bench failed every
margin check with ``MARGIN_ENABLE`` at 0 and passed with it forced to 1, the
checker cases failed on the margin bits of their words, and the port and
register benches failed only on the version byte, the count bytes and
VERSION.

Before these checks the comparison of an end-of-frame datagram stopped at
byte 16, so its count was not compared with the model.

7.3 Planted Faults
------------------

Each unit changed by release 2 has planted rows in
``tests/cases/mutations.tsv``, drawn with ``scripts/mutate.py draw --file``
and ``--match`` and committed before they were run
(``scripts/mutate.py run --rows``). They are listed in the following table.

====  ===================================  ===============================  =================
Id    Place                                Fault                            Outcome
====  ===================================  ===============================  =================
M005  ``checker/hole_fill.v`` 167          ``8'b???????2``                  does not build,
                                                                            pruned
M006  ``net/flow_framer.v`` 147            row sum steps in every cycle     caught by the
                                           without a counted word           port bench
M007  ``checker/hole_fill.v`` 169          N is never taken first           caught by the
                                                                            checker cases
M008  ``search/search_engine_tree.v`` 124  lone leaf's second cost 30       caught by the
                                                                            engine bench
M009  ``search/search_engine_tree.v`` 109  ``<`` becomes ``<=`` in the      equivalent
                                           least of two second costs
M010  ``search/search_engine.v`` 425       the even pixel's second cost     caught by the
                                           accumulated in the wrong phases  engine bench
====  ===================================  ===============================  =================

M008 passed the engine bench of commit f461b83, whose one valid candidate
was always in the centre window row. The fault reaches the margin only when
the one valid candidate is the last leaf of a 27-leaf class, at dy = 4. The
candidate now steps through all nine window rows, and three short runs and
the full-row run fail on the margin. M009 was proved equal to the unchanged
tree for 27 and 18 leaves with yosys (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``), a proof that fails on the tree of M008. No other
line of the tree's second-cost update takes an operator, so M010 was drawn
from the engine's accumulation of the second cost.

The whole table was run once (``python3 scripts/mutate.py run --build
build/flow --jobs 2``, commit 2a9d85e). M006, M007, M008 and M010 were
caught, and so were the four rows of release 1.0, but the run failed,
because the baseline of ``sim/unit/search_path/run.sh`` fails on the
unchanged tree (7 passed, 11 failed). That bench's reference still expects
a margin of 0 in every PAIR entry, which the engine now fills. The
reference gives the margin since commit afdeb31, and the bench passes 18 of
18. In the CI rehearsal of commit 4d1df0d (``.ci/run`` on a clean clone, 22
stages passed, 0 failed) the stage ``mutation`` passed in 452 s: every
baseline passed, M001 to M004, M006, M007, M008 and M010 were caught, and
M009 is listed as equivalent.

7.4 Not Run
-----------

The release run of release 2.0 (``make full`` on commit 67a82ad) ran these
checks at full size, with the same counts as the first release run of the
release 2 function (commit 6268cd9). The six full-size runs passed 56,681 checks with 0
failed, every vector word compared with its margin and every end-of-frame
count against its row datagrams and the model, and they keep the row time
and the 2 ms latency checks of release 1.0. Line coverage of that run is
given in section 2. The netlist smoke test goes through ``compare.py`` as
well, so it compares the same vector words, version bytes and counts.

8. Commit Names Outside the History
===================================

Some runs recorded in this document, in the specification, in the design
review and under ``runs/`` name commits that are not in the repository's
history. Their changes were committed again, without the intermediate
history, as the six commits from 514166b to 027bdb0 (the model's margin and
count, the release 2 function with its benches, the closure changes of the
FIFO, link check, camera FIFO and SDRAM controller with their benches, the
flow, the documents, and the run records). A figure that names one of these
commits was made on that commit and was not repeated on the new ones, except
where a later run names a commit of the history. The commits concerned are
025d8c0, 0cf386b, 0e8f0de, 106416e, 153288d, 23c19ac, 24390a0, 280202a,
2a9d85e, 2d5896a, 4543e64, 4d1df0d, 556e13e, 5aa33c7, 5d1495f, 6268cd9,
788a07b, 7a7b6ff, 863371f, 89934a3, 8be6739, 8dd8451, 8fd7ced,
9efd1d8, aa39959, ab531dc, afdeb31, be44050, c25a814, c367c31, c6839e3,
c7e0cce, cb6a958, cdda233, d0c81b2, eda24bc, f461b83, f728c53, f890f75 and
fc14260. In particular the first release run of release 2 (commit 6268cd9,
``runs/release2_first``) is not release 2.0: release 2.0 is the commit that
the README names, with its own release run.

9. Camera FIFO Pointer Compare
==============================

9.1 Property
------------

The camera FIFO fetches from its block RAM while ``pointers_equal`` is low.
That register is loaded from compares of Gray codes held in registers (the
codes of the read pointer, of the pointer after it and of the seen commit
pointer, each against the synchronized commit code), not from the binary
pointers. The simulation check of ``camera_fifo.v`` requires that, from the
end of the first read reset on, ``pointers_equal`` equals the binary compare
of ``read_pointer`` with ``commit_seen``, and that outside a read reset and
its target load a skip goes on exactly until the read pointer reaches its
target. The proof of the compare
shows the same in every reachable state of the FIFO with 18-bit words, 2,048
entries and 12-bit pointers, the module's default size and the size that the
camera paths build (specification 7.4).

A second property covers a capture that tears. When a pointer code changes
in several bits at once, the first synchronizer stage of the other domain
can take each changing bit at its old or its new value. This is modelled
for the search domain's capture of the commit code and for the camera
domain's capture of the read code. Every word that the FIFO shows, also
after a read reset, must be one that the write side has committed, in write
order. The read pointer seen by the write side (``read_seen``, from which
``full`` is computed) must never fall behind its earlier value nor pass the
read pointer, so that ``full`` is true only of a read pointer that the read
side has held, and no store may reach an entry that the read side has not
fetched. Both properties are the CI stage ``camera-fifo-proof`` of ``make
test``.

9.2 Method
----------

``formal/camera_fifo/run.sh`` runs SymbiYosys on ``camera_fifo.sby`` in
``mode prove``, which is k-induction with yosys-smtbmc and the yices solver,
at depth 12. The script reads the RTL and the harness
``camera_fifo_proof.sv`` with ``read_slang`` and ``SYNTHESIS`` defined, so the
simulation check itself is not in the model. The harness reaches the FIFO's
registers by hierarchical names.

Both clock domains are modelled with ``multiclock on``. The write and read
clocks are free inputs, so either can rise in any step, alone or with the
other, and ``wr_init`` can change in any step. Every register of the FIFO
starts at any value, except those that the RTL declares with a power-up
value (the read pointer, its two codes, ``pointers_equal``, the second commit
synchronizer stage, ``commit_gray_seen`` and ``commit_seen``), which start at
it as after configuration. Every input is free. The harness holds no
assumption. The read reset comes through ``reset_pipe``, connected as in
``camera_path.v``, and its power-up value holds the reset over the first two
read clock edges. The block RAM and the read data are outside the cone of the
assertions and drop out of the model.

The assertions are listed in the following table. The first is the property,
and the others make it inductive. Each is proved, none is assumed.

=============  ====================================  ===============================================
Assertion      Checked                               Content
=============  ====================================  ===============================================
compare        after the first read reset edge,      ``pointers_equal`` equals ``read_pointer ==
               outside the read reset and its        commit_seen`` (the simulation check)
               target load
power_up       before the first read clock edge      reset copy at its power-up value, no reset seen
held           until an agreed target load after     read reset or its target load in progress
               the first read clock edge (loaded)
empty          while the target load goes on after   ``skipping`` high, nothing in the output
               the read reset                        stages or shown
commit_code    after the first read clock edge       ``commit_gray_seen`` is the code of
                                                     ``commit_seen``
read_code,     in every state                        ``read_gray`` and ``read_step_gray`` are the
step_code                                            codes of ``read_pointer`` and of
                                                     ``read_pointer + 1``
registered     after loaded, outside the load        as ``compare``, in every state
=============  ====================================  ===============================================

Every assertion is checked in every step. A read clock edge can follow any
step, so every state that the simulation check could sample is covered.

The ``.sby`` file holds four tasks. ``as_built`` is the FIFO unchanged.
``free_capture`` makes the first stage of the commit synchronizer a cut point
(``cutpoint``) that takes any value in every step, so the search domain can
capture any code, as it can when a commit changes several code bits at once
or a stage resolves late. The runner runs both on the RTL, and each must
report PASS. It then copies ``camera_fifo.v``, ``reset_pipe.v`` and the
harness to ``camera_fifo/planted_tree`` in its build folder, deletes the
line that loads ``read_step_gray`` at a fetch with ``sed``, and runs
``as_built`` there. That run must report FAIL with a base-case
counterexample of ``compare``. This is the planted fault of section 2.3, for which the camera
bench fails 30 of its 32 tests.

``torn_capture`` runs the harness ``camera_fifo_tear.sv`` on a FIFO two
entries deep, with the unbounded engine (abc ``scorr`` and ``pdr``), so the
block RAM stays in the model. The first stages of both pointer
synchronizers (``commit_gray_meta`` and ``read_gray_meta``) are cut points
driven by models on the solver's step clock. At a clock edge of its own
domain each stage takes the code of the step before, as a flip-flop does,
and when the code changes in that step each bit may take its new value
instead, chosen by a free input (``tear`` for the commit code and
``read_tear`` for the read code). The write side's stage keeps its clear by
``wr_init``. Every word carries its write position counted over one more
bit than the pointers, so a word from an entry not written in this lap is
seen. The camera reset is held until three camera clock edges after the
power-on read reset has ended with the read pointer at the commit pointer.
From that release on, the harness counts the read pointer and ``read_seen``
over laps as well. A step of either is taken as its forward distance
modulo 4 (the range of the 2-bit pointers), so a value one entry behind
reads as a step of 3.

The assertions of ``camera_fifo_tear.sv`` are listed in the following
table. Each is proved, and only the power-on sequence and the two capture
models are assumed.

=============  ====================================  ===============================================
Assertion      Checked                               Content
=============  ====================================  ===============================================
committed      every new word after the first read   the word lies below the commit pointer, by at
               reset                                 most the depth plus 2 entries
in_order       every new word but the first after    the word is the one after the word before
               a read reset
seen_start     at the camera release                 ``read_seen`` equals ``read_pointer``
read_forward   after the release                     the read pointer steps forward by at most the
                                                     depth
seen_within    after the release                     the read pointer leads the ``read_seen`` of the
                                                     step before by at most the depth
seen_between   after the release                     ``read_seen`` has stepped from its value of the
                                                     step before by no more than the read pointer
                                                     leads that value
full_held      after the release, while ``full``     the write pointer leads ``read_seen`` by
                                                     exactly the depth
no_overwrite   after the release, while ``store``    the write pointer leads the read pointer by
                                                     less than the depth
=============  ====================================  ===============================================

``seen_within`` and ``seen_between`` together place every ``read_seen`` in
ring order between its earlier value and the present read pointer.

``torn_commit`` is the same harness with the read code captured whole and
only ``committed`` and ``in_order`` kept (``chformal -remove``). The runner
runs ``torn_capture`` on the RTL, which must pass. On the planted copy above
it runs ``torn_commit``, which must fail on ``committed`` or ``in_order``.
That copy is run with the read pointer checks removed, because they can end
its counterexample before a wrong word is shown. In a second copy
(``camera_fifo/planted_seen_tree``) the write side takes the synchronized
read code as a binary pointer, without its Gray decode, and ``torn_capture``
must fail there on one of ``read_forward``, ``seen_start``, ``seen_within``,
``seen_between``, ``full_held`` or ``no_overwrite``. A missing tool, an
undecided proof, an error, a substitution that does not change exactly one
line or a run past 300 s (``FORMAL_LIMIT``) fails the stage.

9.3 Results
-----------

The results of ``run.sh`` on the RTL of commit 72dbd9f, the RTL of run 21,
are given in the following table. Times are wall clock on a machine with a
load average of about 5 on 15 cores.

===================================  =========================================================
Run                                  Result
===================================  =========================================================
``as_built``, RTL                    PASS, successful proof by k-induction, 2 s
``free_capture``, RTL                PASS, successful proof by k-induction, 1 s
``torn_capture``, RTL                PASS by PDR in 52 s
``as_built``, planted copy           FAIL in 2 s, ``compare`` at step 7, ``step_code``
                                     at step 5 and ``registered`` at step 7
``torn_commit``, planted copy        FAIL in 11 s, ``committed`` at step 49
``torn_capture``, planted seen copy  FAIL in 6 s, ``seen_between`` at step 32
``bash formal/camera_fifo/run.sh``   6 passed, 0 failed
===================================  =========================================================

The run time of ``torn_capture`` depends on the load of the machine. Under a
load average of 20 to 28 it ran past the runner's limit of 300 s once.

``torn_capture`` fails on the RTL of commit a2a5a2f, whose read reset loaded
the read pointer from the agreed commit sample in one cycle. It fails in
10 s on ``seen_between`` at step 34 or 35 (PDR finds a different trace in
each run). In the trace ending at step 35 the write side has stored two
entries, so ``full`` is true against ``read_seen`` at 0. At step 31 a read
reset loads the agreed commit sample 2 into the read pointer, so
``read_gray`` changes from 00 to 11, and a camera clock edge in the same
step captures 10 (``read_tear`` 10), the code of 3. Two camera clock edges
later ``read_seen`` is 3, which in ring order is one entry ahead of the read
pointer and three ahead of the ``read_seen`` before it. With two entries
this value leaves ``full`` correct in the trace, but at a larger size the
same mix can show a false ``full``, which drops the line being written.
``torn_commit`` fails on two earlier versions of the read reset. The RTL of
release 2.1's function (commit e2c0333), which loaded the read pointer from
one sample, fails ``in_order`` at step 35, and commit 98f5aa7, which loaded
the newest sample in every cycle until two agreed, fails ``committed`` at
step 47.

In the counterexample of ``as_built`` on the planted copy the read side
fetches at two read clock edges in a row after its reset. At the second
fetch the next read code keeps the value of the pointer before, so at step 7
the read pointer equals the commit pointer while ``pointers_equal`` stays
low, and the FIFO can fetch past the commit pointer. The base case covers 12 steps, up to six rising edges of each clock. The
invariants are inductive at depth 1 (both tasks pass there), so the depth is
set by the base case, which must reach this counterexample. At depth 7 the
planted copy fails on ``step_code`` only.

The runner was also seen to fail on its own faults. Without ``sby`` on the
path it stops with ``sby not found``. With ``FORMAL_LIMIT=1`` every run
fails as a time-out. A planted substitution that matches no line is reported
as changing 0 lines and fails the stage. With the ``power_up`` assertion
reduced to true, both k-induction tasks on the RTL end UNKNOWN (induction
fails on ``registered``) and the stage fails.

9.4 Limits
----------

The proof holds for the FIFO behind the reset copy of ``camera_path.v``. The
seen commit registers take no reset, so a read reset at the first read clock
edge alone can load a compare that does not match the pointers. With the
read reset taken as a free input instead, ``compare`` fails at step 1.

The proof covers the compare only. It does not show that a captured commit
code is one that the write side held, and it says nothing of the data order.
It is made on the RTL as ``read_slang`` reads it, where synthesis reads the
RTL with ``read_verilog``, and not on the netlist. The simulation check stays
in the RTL and runs in every bench that holds the FIFO.

The torn-capture proof is made at two entries only. Its pointers have 2
bits, and the harness takes every step of the read pointer as a forward
one, so a step back by the whole depth would read as a step forward and
pass ``read_forward``. A mixed code at this size is at most one entry off,
so the run does not show the false ``full`` that a larger FIFO can reach.
The write side is cleared by ``wr_init`` at power-on only, so the load of a
read pointer left ahead of a commit cleared by a reg reset, which changes
the read code in several bits while the camera domain is held, is outside
the proof. The camera FIFO bench (section 11) runs it. Registers with a
declared power-up value are proved from that value only, so a read pointer
corrupted in operation is not covered.

10. Frame Boundary Without Blanking
===================================

10.1 Tests
----------

A frame whose line 0 HEADER follows the previous frame's last HEADER by one
line period takes its lines 0 to 2 between the previous frame's flush lines,
and each of them waits at most as long as the table of the risnjak-of
Specification, section 6.3, gives for the read time R. The camera FIFO holds
the waiting lines within the peak of section 7.4. The tests are listed in
the following table. All of them run in CI, the unit cases in the stage
``unit-search_path`` and ``line_break`` in ``top-bench``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - Stimulus
     - Checks
   * - ``sim/unit/search_path``, ``boundary-16``
     - three frames of 16 lines, the second and third without blanking.
       Each line is offered 2,889 cycles (32.1 us) after its HEADER and
       held until line_ready. Every read takes 1,467 cycles (16.3 us) from
       request to last pixel.
     - Every checker-stream entry equals the reference, so the census rows
       of the flush lines are exact. Lines 0 to 2 are taken within 0 cycles
       of their offer plus 45 cycles of slack. A held line starts only in
       the cycle after line_ready was high. At least one line of the new
       frame starts before the first word of census row H-1 (the last flush
       row) on the live census output.
   * - ``boundary-30``
     - as ``boundary-16``, every read 2,673 cycles (29.7 us)
     - the same, with limits of 18, 18 and 0 cycles (0.2, 0.2 and 0 us)
       for lines 0 to 2
   * - ``boundary-35``
     - two frames, the second without blanking, every read 3,186 cycles
       (35.4 us)
     - the same, with limits of 531, 531 and 189 cycles (5.9, 5.9 and
       2.1 us)
   * - ``boundary-16-later-lines`` and the same for 30 and 35
     - the three cases above
     - lines 3 and later taken within the 45 cycles of slack
   * - ``unready-detected``
     - ``boundary-35`` with every line started at its offer
       (``+ignore_ready``)
     - the bench must report a line started while line_ready was low
   * - ``sim/top``, ``line_break``
     - camera B's frames of periods 4 and 7 begin 40 and 80 us after the
       last HEADER of the frame before, at camera pace
     - each camera FIFO's level at most 1,769 records, and no line dropped
       by it

The slack of 45 cycles covers what the table of waits leaves out: its
rounding, the census of the last line read after the pixel that ends R, the
registered row start, credit and line_ready, and the flush start. These add
up to about 28 cycles. The FIFO level is taken from ``write_pointer`` less
``read_seen`` in the camera domain of ``camera_fifo.v``, the compare of its
full flag, and a line is counted as dropped at a commit that finds the
FIFO full or the line overflowed (``dropping``).

10.2 Results
------------

The runs on the RTL of commit 39a0314, the RTL of run 21, are given in the
following table. Times are counted from the previous frame's last HEADER.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``bash sim/unit/search_path/run.sh``
     - 27 passed, 0 failed
   * - ``boundary-16``
     - in both boundaries lines 0 to 2 waited 0 cycles, flushes 0 to 2 ended
       at 60.7, 100.7 and 140.7 us (table 60.6, 100.7 and 140.7), lines 0
       and 1 were started before the last flush, and no later line waited
   * - ``boundary-30``
     - in both boundaries lines 0 to 2 waited 42, 42 and 0 cycles (0.5, 0.5
       and 0 us), flushes ended at 72.5, 112.5 and 148.8 us (table 72.3,
       112.3 and 148.5), lines 0 and 1 were started before the last flush,
       and no later line waited
   * - ``boundary-35``
     - lines 0 to 2 waited 552, 552 and 212 cycles (6.1, 6.1 and 2.4 us),
       flushes ended at 78.2, 118.2 and 154.4 us (table 78.0, 118.0 and
       154.2), lines 0 and 1 were started before the last flush, and no
       later line waited
   * - ``unready-detected``
     - 16 lines reported as started while line_ready was low
   * - ``bash sim/top/run.sh line_break``
     - 917 passed, 0 failed. Each camera FIFO peaked at 1,282 records,
       and no line was dropped.

Each camera FIFO peaks at one whole line when its LINE_END is written. The
1,533 records of section 7.4 add the 251 records of the next line that
arrive while the line drains, and the drain removes records faster than they
arrive.

The wait and order checks were seen to fail on the RTL of commit a2a5a2f, in
which line 0 of a frame waits for the previous frame's last flush line. The
unit cases reported the errors below, and the checker stream still equalled
the reference, as the old order is slower but not wrong.

==============  ===========================  ===========================  ======================
Case            Waits of lines 0 to 2        Lines before the last flush  Result
==============  ===========================  ===========================  ======================
boundary-16     5,692, 3,383, 1,074 cycles   0                            8 errors
boundary-35     7,412, 5,103, 2,794 cycles   0                            4 errors
==============  ===========================  ===========================  ======================

``line_break`` on the same RTL with the camera FIFO's ``DEPTH_LOG2`` set to
11 gave 780 passed, 137 failed. Camera B's FIFO reached 2,048 records and
dropped line 1 of the frame of period 4, so both FIFO checks failed. So did
SEQUENCE_ERRORS B, and 134 comparisons of camera B's frames 4 to 7.

The later-lines check was seen to fail on the RTL of commit 2f9a545, in
which the previous-frame census took the new frame's lines only after its
last flush and then one per read time. In ``boundary-35`` lines 9 to 15
waited 3,843 down to 1,803 cycles (42.7 to 20.0 us), because search row 0,
which gives the credit of line 9, ended at about 474 us.

11. Camera FIFO Read Reset
==========================

11.1 Testbench
--------------

``sim/unit/camera/camera_fifo_tb.v`` tests the read reset of the camera FIFO
(risnjak-of Specification, sections 10 and 12.2) on the FIFO alone. It is
built at 2,048 and 4,096 entries and runs in ``sim/unit/camera/run_tests.sh``,
the CI stage ``unit-camera``. The camera side writes lines of 2 to 1,282
records at up to one record per 40 MHz cycle and commits each with its last
record. Every record carries the write position that it is stored at,
counted over laps, so a lost, repeated or stale record is seen. The search
side runs at 90 MHz and pops at random. Read resets of random length come at
random times, in the middle of lines and of the skip before them.

The bench also tears the write side's capture of the read code. When the
code changed less than 2 ns before a camera edge, the first synchronizer
stage is set after the edge to a mix of the old and the new code. Where a
mix exists that the write side would read as full, that mix is taken,
otherwise one at random.

The checks are listed in the following table. The simulation check of
``camera_fifo.v`` runs as well, and its error print fails the test.

=====================================  ===================================================
Check                                  Fails when
=====================================  ===================================================
One-bit read code                      the read code changes in more than one bit while
                                       the camera side is out of reset
Pointer seen by the write side         the write side's decoded read pointer is none of
                                       the last 16 values that the read pointer held
No false full                          a record is refused as full in a run whose
                                       reader never stalls
Nothing shown in a reset               a word is shown in a read reset after its first
                                       cycle
Empty during the skip                  rd_valid is high or rd_empty low before the skip
                                       ends
Skip time                              the skip ends later than cycle max(N, 2) + 1 after
                                       the reset, N as in the specification's bound
Skip target                            the target lies outside the commits of the
                                       fourth-last cycle of the reset and the first
                                       cycle after it
Words                                  the first word after a reset is not the one at
                                       the target, a later word does not follow the one
                                       before, or a word is not committed or lies more
                                       than the depth plus 2 below the commit
Drain                                  a committed record is left unread at the end
=====================================  ===================================================

The runs are listed in the following table. Each runs at both depths.

================  ====================================================================
Run               Settings
================  ====================================================================
``fifo_resets``   40 read resets of 1 to 300 cycles, the reader popping in 90% of
                  cycles
``fifo_short``    200 read resets of 1 to 3 cycles
``fifo_stall``    as ``fifo_resets``, with reader stalls of up to 6,000 cycles, so
                  that the FIFO fills and resets meet a long skip. Refusals as full
                  are counted, not failed.
``fifo_reg``      eight read resets, the first four with a reg reset that clears the
                  write side and holds the camera side for 40 us
``fifo_drift``    as ``fifo_resets``, with a camera period of 24,987 ps
================  ====================================================================

11.2 Results
------------

The results of ``bash sim/unit/camera/run_tests.sh`` are given in the
following table. The run passed 42 tests, 0 failed, the 32 tests of the
camera bench among them. N is the largest number of entries skipped after a
reset end.

===================  ===========  =========  ======  ==============  ===========
Run                  Resets, cut  Words      N       Torn captures   Full
===================  ===========  =========  ======  ==============  ===========
``fifo_resets``, 11  40, 1        44,357     899     4,448           0
``fifo_short``, 11   200, 0       260,893    1,169   24,972          0
``fifo_stall``, 11   40, 2        18,444     1,841   4,833           9 (stalls)
``fifo_reg``, 11     8, 0         10,573     1,914   949             0
``fifo_drift``, 11   40, 1        59,566     899     5,272           0
``fifo_resets``, 12  40, 1        44,357     899     4,448           0
``fifo_short``, 12   200, 0       260,893    1,169   24,972          0
``fifo_stall``, 12   40, 6        17,589     2,950   5,268           0
``fifo_reg``, 12     8, 0         13,686     135     1,153           0
``fifo_drift``, 12   40, 1        59,566     899     5,272           0
===================  ===========  =========  ======  ==============  ===========

A reset that comes before the skip of the one before it has ended cuts that
skip, which is then not timed. With 4,096 entries the reg resets left the
read pointer more than the depth ahead of the cleared commit, and the
pointer was loaded at once. With 2,048 entries they left it at most the
depth behind, and the skip took up to 1,915 cycles, most of them while the
camera side was held.

11.3 Planted Faults
-------------------

Copies of ``camera_fifo.v`` with one line changed were run by hand against
the bench, and each failed. They are listed in the following table with the
errors that the bench counted.

============================================  =====================  ======================================
Fault                                         Run                    Failure
============================================  =====================  ======================================
every read reset loads the agreed commit      ``fifo_resets`` with   25 errors. Of the 20 printed, 14 are
into the read pointer, a jump of several      a 12 ns tear window    the one-bit read code and 6 the
code bits                                                            pointer seen by the write side.
a word fetched in the skip is shown           ``fifo_resets``        7,634 errors: empty during the skip
                                                                     and words
the target compares exchanged                 ``fifo_resets``        32 errors: skip time and first word,
                                                                     and the simulation check of the skip
no load of a pointer ahead of the commit,     ``fifo_reg``, 4,096    1 error: a false full, 74 us into the
so a reg reset leaves a skip around the       entries                run
pointer range
============================================  =====================  ======================================

The last fault passes ``fifo_reg`` at 2,048 entries. There the skip around
the pointer range ends about 4 us after the camera side is released, before
the read pointer passes the position that the write side would read as
full.

11.4 Limits
-----------

The tear is a model of a capture during a change, applied after the edge,
and not metastability. It is aimed at a false full only where a mix gives
one, and with the skip no mix can, because every change of the read code is
one bit. The bench tests the runs above and is not a proof. A reg reset
whose search reset ends before the cleared commit reaches the read side is
not tested. The read pointer is then not loaded, and the FIFO reads on past
the cleared commit.
