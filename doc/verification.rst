.. ============================================================================
.. verification.rst : coverage, netlist smoke test and four-state run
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

==========  =========================================================  ===========
Mode        Content                                                    Simulator
==========  =========================================================  ===========
``ci``      14 frames of 16 lines, CRC error, clock stop, four soft    Verilator
            resets, I2C, two commands at once
``long``    28 frames, adds tag and sequence errors, a dropped frame,  Verilator
            lines that stop, a missed sync pulse, a head reboot, a
            clock stop in blanking, the sys PLL lock loss, and the
            register, MDIO, I2C fault and bad command cases of
            ``register_cases.vh``
``icarus``  reset and one register read, no frames                     Icarus
``full``    three 1280x800 frames per camera, without faults or with   Verilator
            the frames closed early (``close``, ``loss``, ``cut``)
==========  =========================================================  ===========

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

The figures below come from ``make -j2 coverage BUILD=build/flow`` at commit
10fe5d4, whose RTL is that of commit 09db267. The ``ci`` and ``long`` runs
closed with 820 and 1,943 passed, 0 failed, and the seven bad inputs were
all caught. The total is 2,976 of 3,112 lines, 95.6%, against the 90%
needed, and 48 blocks are left uncovered. Forty-four files are counted,
and the 28 files at 100% are left out of the table. The release run of
release 1.0 (commit 4747b51) gave the same totals, blocks and counts.

========================================  =====  =======  ======
File                                      Lines  Covered  Share
========================================  =====  =======  ======
``rtl/camera/camera_fifo.v``                 68       65   95.6%
``rtl/camera/camera_rx.v``                   95       89   93.7%
``rtl/camera/link_check.v``                 232      227   97.8%
``rtl/checker/checker_path.v``                6        5   83.3%
``rtl/checker/consistency_checker.v``       360      346   96.1%
``rtl/net/command_rx.v``                    154      153   99.4%
``rtl/net/crc32_byte.v``                      6        0    0.0%
``rtl/net/flow_framer.v``                   133      120   90.2%
``rtl/net/mac_tx.v``                        124      123   99.2%
``rtl/search/live_census.v``                102      100   98.0%
``rtl/search/search_engine.v``              181      135   74.6%
``rtl/search/search_engine_tree.v``          19        7   36.8%
``rtl/search/search_path.v``                232      216   93.1%
``rtl/store/sdram_ctrl.v``                  363      357   98.3%
``rtl/store/store_port.v``                   72       70   97.2%
``rtl/system/i2c_master.v``                 136      134   98.5%
Total                                     3,112    2,976   95.6%
========================================  =====  =======  ======

The same target at commit 70676f5, before the ``long`` mode had the cases
below, gave 2,899 of 3,112 lines (93.2%) and 62 uncovered blocks, the
figures of commit 09db267, with 820 and 1,864 passed, 0 failed. There the
``long`` run was started again alone with the target's command, because the
first start failed when the two runs built the model at the same time. The
earlier figure, 2,715 of 2,930 lines (92.7%), came from commit 0c2a1e2,
whose RTL is that of commit 869de0b.

The ``long`` mode runs the cases of ``sim/top/register_cases.vh`` after the
I2C accesses. They are listed in the following table with the blocks that
they reach and the planted fault that each was seen to fail on. The seven
faults were planted together in a copy of the tree, and ``FRAMES=4 bash
sim/top/run.sh long`` ran there and in the unchanged tree. The unchanged tree
failed only its time-out (402 passed, 1 failed), because the ``long`` mode
needs 28 frames, and the copy failed the nine checks named below as well.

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
merged with ``ci`` and ``long`` it leaves the total at 2,715 lines and the
same 61 uncovered blocks. ``make coverage`` therefore runs ``ci`` and ``long``
only. The ``pan`` and ``shear`` full-size runs were not run with coverage.

2.3 Uncovered Blocks
--------------------

Every block that the run of section 2.2 leaves uncovered is listed below with
the condition that reaches it and the reason that the bench does not. The
blocks are grouped by reason, and the line numbers are those of commit
10fe5d4, whose RTL is that of commit 09db267. The run lists no block as not
run on a covered line.

The first group is code that runs at elaboration only, or only under a
parameter setting that this release does not use.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``search/search_engine.v``
     - 42-113
     - constant functions of the evaluator geometry
     - evaluated at elaboration only
   * - ``search/search_engine_tree.v``
     - 26-40
     - constant functions of the tree level sizes and offsets
     - evaluated at elaboration only
   * - ``net/crc32_byte.v``
     - 13-18
     - serial CRC-32 function that gives the parity taps
     - evaluated at elaboration only, in the tap parameters
   * - ``search/search_engine.v``
     - 452-453, 483-484
     - match margin output, ``MARGIN_ENABLE`` set
     - parameter of the later release, 0 in this one

The second group is the simulation checks inside ``ifndef SYNTHESIS``, which
print an error only on a design fault.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``search/live_census.v``
     - 285, 287
     - line start while busy, pixel outside a line
     - printed only on a design fault
   * - ``search/search_path.v``
     - 663-664, 666-667, 670, 672, 674, 676, 678, 680, 682, 684, 686
       (11 blocks)
     - stripe writes inside an active window, event and request queue
       overflow, results out of step, marker collision, frame events out of
       order, pixel in a line-end cycle
     - printed only on a design fault

The third group is defensive branches that the logic around them cannot
reach.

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
     - 569; 230, 303; 269
     - ``default`` of a state case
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

The fourth group is records out of the order that the unit upstream sends.
Each is reachable only by driving the unit's input directly.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``checker/consistency_checker.v``
     - 200-201, 224-226, 229-231, 237-240, 246
     - a record other than a start or a MISSED end between frames, a pair
       outside a row, a row past the last line, a start or a MISSED end
       inside an open frame
     - the search path closes every frame with an end record before the
       next start, and sends pairs inside rows only
   * - ``net/flow_framer.v``
     - 156-161, 174-175, 189
     - a start inside an open frame, a row with no frame open, a vector word
       where a start, row or end is expected
     - the checker ends every frame before the next start and sends the
       1,280 vectors of a row after its row entry; a check-domain reset
       empties the FIFO and closes the frame in the framer itself

The fifth group is overflows that the rates exclude.

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - File
     - Lines
     - Condition
     - Reason
   * - ``camera/camera_fifo.v``
     - 96-97, 106
     - camera FIFO overflow, the line is dropped at its commit
     - a committed line is drained at one record per 90 MHz cycle, so the
       peak is 1,533 of 2,048 records (specification, section 7.4), and the
       FIFO is held in reset with the search domain
   * - ``checker/checker_path.v``
     - 69
     - checker input FIFO full, sets the overflow flag
     - the checker takes an entry in every 75 MHz cycle against 35.3 M/s
       from the search (specification, section 7.4), and the full-size runs
       check that the flag stays clear
   * - ``store/store_port.v``
     - 95
     - store write FIFO full at a word boundary, the line is abandoned
     - the FIFO holds a whole line (481 of 512 entries) and every line is
       written within one line period (specification, section 7.4)
   * - ``store/sdram_ctrl.v``
     - 641-643, 659-661
     - a write burst meets the header of the next line, so the line is cut
       and the header held for the next line
     - follows only from a line abandoned at ``store_port.v`` 95, because
       the link check fills every cut line to 1,280 pixels and a search
       reset empties the write FIFO

The last group is faults and timings that the bench does not make. The link
and receive faults need a fault that the camera head or PHY model does not
have, and the framer case needs a reset timed against the framer's state.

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
     - a line cut short by the next header or by idle words; the head model
       sends every line whole or stops it (line timeout)
   * - ``camera/link_check.v``
     - 274
     - a line other than line 0 arrives where a frame start is expected,
       with the link up
     - a head that drops line 0 of a frame (the model's line skip on line 0)
   * - ``camera/link_check.v``
     - 405-407
     - line 0 arrives while the previous frame is still being padded
     - a frame cut near its start, followed by the next frame before its
       pad rows are out
   * - ``camera/link_check.v``
     - 451
     - clock loss or camera reset while a cut frame is being padded
     - clock stop within the pad time of a frame cut by an error
   * - ``net/command_rx.v``
     - 184
     - a received frame with RX_ER
     - a PHY model that signals a receive error
   * - ``net/flow_framer.v``
     - 196-197
     - check-domain reset while the framer waits for half a row
     - a check-domain soft reset timed against the framer's state, while
       camera traffic runs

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
the NORMAL, WRITETHROUGH or READBEFOREWRITE write mode. Any other setting
ends the run with a ``MODEL ERROR``. The specify blocks of the yosys models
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
memory of each shape that the design uses (1,024 x 18 on one clock, 512 x 36
written and read on two clocks with a reset read register, and 2,048 x 9 read
before write). It is synthesized the same way, and ``tb_ram_shapes.v``
compares the netlist with the RTL on 100,000 cycles of random traffic. A
copy of the model with two byte lanes crossed must fail the same comparison.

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
modules. The cause of the UNOPTFLAT warnings was not examined. Simulation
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
