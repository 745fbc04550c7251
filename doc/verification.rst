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
            lines that stop, a missed sync pulse, a head reboot and a
            clock stop in blanking
``icarus``  reset and one register read, no frames                     Icarus
``full``    three 1280x800 frames per camera, no faults                Verilator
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
it cannot parse, when a file of ``rtl/`` with an ``always`` or ``initial``
block has no line points (so it was not built into the bench), and when a
bench log does not close with ``0 failed``.

Verilator places line points in procedural blocks only. Continuous
assignments and instances carry none, so ``camera_phy.v``, ``camera_path.v``,
``frame_store.v`` and ``clock_reset.v`` have no lines to count. Code that
elaboration leaves out (a generate branch not built) has no points either.
Constant functions that elaboration evaluates keep their points and count as
uncovered.

Before the report, ``scripts/test_coverage_report.sh`` feeds it five bad
inputs derived from the ``ci`` data, and each must fail with its own message:
a missing file, a file cut in mid-line, the same data with every count set to
zero, an RTL copy with one extra procedural file, and a bench log closing
with ``1 failed``.

2.2 Result
----------

The figures below come from ``make coverage`` at commit 09db267. The ``ci``
and ``long`` runs closed with 820 and 1,864 passed, 0 failed, and the five bad
inputs were all rejected. The total is 2,899 of 3,112 lines, 93.2%,
against the 90% needed. Forty-four files are counted, and the 26 files at
100% are left out of the table. The earlier figure, 2,715 of 2,930 lines (92.7%),
came from commit 0c2a1e2, whose RTL is that of commit 869de0b.

========================================  =====  =======  ======
File                                      Lines  Covered  Share
========================================  =====  =======  ======
``rtl/camera/camera_fifo.v``                 68       65   95.6%
``rtl/camera/camera_rx.v``                   95       89   93.7%
``rtl/camera/link_check.v``                 232      227   97.8%
``rtl/checker/checker_path.v``                6        5   83.3%
``rtl/checker/consistency_checker.v``       360      346   96.1%
``rtl/net/command_rx.v``                    154      149   96.8%
``rtl/net/crc32_byte.v``                      6        0    0.0%
``rtl/net/flow_framer.v``                   133      120   90.2%
``rtl/net/mac_tx.v``                        124      123   99.2%
``rtl/search/live_census.v``                102      100   98.0%
``rtl/search/search_engine.v``              181      135   74.6%
``rtl/search/search_engine_tree.v``          19        7   36.8%
``rtl/search/search_path.v``                232      216   93.1%
``rtl/store/sdram_ctrl.v``                  363      357   98.3%
``rtl/store/store_port.v``                   72       70   97.2%
``rtl/system/i2c_master.v``                 136      124   91.2%
``rtl/system/mdio_master.v``                 57       32   56.1%
``rtl/system/register_bank.v``              188      150   79.8%
Total                                     3,112    2,899   93.2%
========================================  =====  =======  ======

A full-size run added no line at commit 0c2a1e2. The ``full random`` run with
coverage on that RTL (``COVERAGE_FILE=... TAG=_coverage bash sim/top/run.sh full random``,
9,667 passed, 0 failed, 3,469 s of simulation) covers 2,503 lines alone, and
merged with ``ci`` and ``long`` it leaves the total at 2,715 lines and the
same 61 uncovered blocks. ``make coverage`` therefore runs ``ci`` and ``long``
only. The ``pan`` and ``shear`` full-size runs were not run with coverage.

2.3 Uncovered Blocks
--------------------

The reasons below were given for the 61 uncovered blocks of commit 0c2a1e2.
The run at commit 09db267 leaves 62 blocks uncovered (``build/flow/coverage/
report.txt`` lists them); the blocks of the RTL changed since have not yet
been given a reason here.

Every uncovered block of that run is listed below with the condition
that reaches it. Where the bench can reach it, the last column names the
test that would. The line numbers are those of commit 869de0b.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - File
     - Lines
     - Condition
     - Reason or test
   * - ``search/search_engine.v``
     - 42-113
     - constant functions of the evaluator geometry
     - evaluated at elaboration only, never at run time
   * - ``search/search_engine_tree.v``
     - 26-40
     - constant functions of the tree levels
     - evaluated at elaboration only
   * - ``search/search_engine.v``
     - 452-453, 483-484
     - match margin output, ``MARGIN_ENABLE`` set
     - parameter of the later release, 0 in this one
   * - ``search/live_census.v``
     - 285, 287
     - error messages of the census line checks
     - simulation-only checks, printed only on a design fault
   * - ``search/search_path.v``
     - 649-670 (10 blocks)
     - error messages of the stripe window, event queue and result checks
     - simulation-only checks, printed only on a design fault
   * - ``search/search_path.v``
     - 597-599
     - a result pair with only its odd pixel valid
     - not reachable, both bits of ``ref_valid`` are one signal
   * - ``checker/consistency_checker.v``,
       ``net/flow_framer.v``, ``net/mac_tx.v``,
       ``system/i2c_master.v``
     - 569; 219; 271; 69, 227
     - ``default`` branch of a case whose values are all decoded
     - not reachable
   * - ``checker/checker_path.v``
     - 69
     - checker input FIFO full, sets the overflow flag
     - not reachable at the search rate (specification, section 7); the
       full-size run checks that the flag stays clear
   * - ``checker/consistency_checker.v``
     - 200-201, 224-226, 229-231, 237-240, 246
     - input records out of the search path's order: a record other than a
       start or MISSED end between frames, a pair outside a row, a row past
       the last line, a start or a MISSED end inside an open frame
     - the search path never sends them; reachable only by driving the
       checker's input directly
   * - ``net/flow_framer.v``
     - 145-150, 163-164, 178
     - a start inside an open frame, a row with no frame open, an unknown
       record
     - the checker closes every frame before the next start and sends only
       known records; reachable only by driving the framer's input directly
   * - ``net/flow_framer.v``
     - 185-186
     - check-domain reset while the framer waits for half a row
     - test: a check-domain soft reset timed inside a row's queueing, while
       camera traffic runs
   * - ``camera/camera_fifo.v``
     - 96-97, 106
     - camera FIFO overflow, the line is dropped at its commit
     - not reachable while the search domain runs, because it reads faster
       than a camera writes and its reset empties the FIFO
   * - ``camera/camera_rx.v``
     - 82
     - word alignment gives up after 16 slips
     - test: a head whose clock lane never shows 1100011
   * - ``camera/camera_rx.v``
     - 93
     - an aligned link sees 16 words without the clock-lane pattern
     - test: clock-lane pattern corrupted for 16 words with the clock running
   * - ``camera/camera_rx.v``
     - 179-183
     - a line ends on a word other than its trailer after a full line
     - test: a line cut short by the next line's header
   * - ``store/sdram_ctrl.v``
     - 582-587, 596-601
     - a write burst meets the next line's header, so the line is cut and the
       header held for the next line
     - expected from the same cut line as ``camera_rx.v`` 179-183, if the cut
       line reaches the store (not confirmed)
   * - ``camera/link_check.v``
     - 274
     - a line other than line 0 arrives where a frame start is expected,
       with the link up
     - test: a head that drops line 0 of a frame
   * - ``camera/link_check.v``
     - 405-407
     - line 0 arrives while the previous frame is still being padded
     - test: a frame cut near its start, followed by the next frame before
       its pad rows are out (a head that restarts at once)
   * - ``camera/link_check.v``
     - 451
     - clock loss or camera reset while a cut frame is being padded
     - test: clock stop within the pad time of a frame cut by an error
   * - ``store/store_port.v``
     - 95
     - store write FIFO full at a word boundary, the line is abandoned
     - not reachable at the bench's SDRAM load; needs the SDRAM writes held
       off longer than the FIFO lasts
   * - ``store/store_port.v``
     - 169
     - a read word merged while the read side is not ready or the line has
       ended
     - no test identified
   * - ``net/command_rx.v``
     - 107, 112, 122
     - received frame not addressed to the unit, with RX_ER, or with a bad
       preamble
     - test: the PHY model sending such frames between commands
   * - ``net/command_rx.v``
     - 195-196
     - a command arrives while the previous one is still held for the
       register bank, and is dropped
     - test: two commands on one port back to back, without waiting for the
       reply
   * - ``system/i2c_master.v``
     - 99-106, 178, 189-190
     - SCL held low past the stretch limit; a head that does not acknowledge
     - test: a head model that stretches SCL too long, and an I2C access to
       an absent device
   * - ``system/mdio_master.v``
     - 57-85
     - every MDIO frame
     - test: MDIO write and read on each port through MDIO_COMMAND, with a
       PHY model that answers MDIO
   * - ``system/register_bank.v``
     - 184-185, 199-220, 242-243, 245, 256, 261-269, 273-274
     - writes of THRESHOLD, FILL_MIN and every port register, reads of
       THRESHOLD, FILL_MIN, STATUS and the port registers, an unmapped
       offset in a camera or port block
     - test: write and read back every rw register (THRESHOLD and FILL_MIN
       at their reset values, so the model still holds), read STATUS and one
       unmapped offset per block
   * - ``system/register_bank.v``
     - 133-134, 144-145
     - a write that clears a camera or port counter
     - test: clear a counter by a write and read 0 back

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
