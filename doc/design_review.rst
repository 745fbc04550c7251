.. ============================================================================
.. design_review.rst : faults found in the plan and their tests
.. ============================================================================

==========================
risnjak-of Design Review
==========================

1. Method
=========

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan step by step and recomputed its
rates, buffer depths, clock crossings, resources and pins. Only faults that
could be shown with a failing case were kept. R1 to R12 come from that
review. R13 to R17 come from a second review of the plan, which settled five
rules that the first had left open. R18 to R22 are faults found in the design
since, by the pinout smoke run, the top-level bench, the first place and route
and the protocol models. R23 to R27 come from the review of the change that
moved the register bus, frame sync, management masters and clock monitors
into their own 50 MHz reg domain, and R28 to R35 are faults found in the
design since, by the testbenches, the routed checks and place and route.
R36 to R50 come from the review of the release 2 definitions of the match
margin, the valid-pixel count and the datagram version. R36 to R40 are
faults, and R41 to R50 are the cases that review worked through and found
to hold, each kept with the test that covers it. The tests and their
results are in the risnjak-of Release Checks, section 7. R51 to R55 come
from the review of the release 2.1 plan for the SDRAM interface test and the
line check word (Spec 15), and R56 to R65 from the review of its first
definition in the specification. R66 to R68 are faults found in the design
since, by the search-path testbench, by reasoning about the camera FIFO and
by the I2C bench. The line hold at a frame boundary that mends R66 had no
separate review. Later work that changes the architecture is reviewed the
same way and adds rows here.

A row's status is open until the test or run in its last column exists and
passes, and it is then marked covered. A test is named by its script and,
where the script runs several, by its case. The unit testbenches run in
``make test``, and so do the cases of the top-level bench in CI mode
(``sim/top/run.sh ci``). Sections cited are those of the risnjak-of
Specification (Spec) and the risnjak-of Interface (Interface).

2. Findings
===========

The findings, their fixes and the tests that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 23 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - When a head's clock stops, the camera PLL runs free and the camera
       domain keeps toggling, so a monitor in that domain never sees the
       loss. Once the camera reset held the monitor, the loss could never
       clear.
     - major
     - Word-clock edges are counted in 10 us windows of the reg clock (500
       cycles), with PLL lock and the framing-lane pattern as further
       signs. The monitor is outside the camera reset, and the domain is
       released after 1,000 good words with lock (Spec 9.3, 11.9).
     - Camera unit testbench (``sim/unit/camera/run_tests.sh``), cases
       loss_mid_line, loss_mid_frame, loss_blanking, loss_after_last_line,
       loss_lock and loss_window, with a PLL stand-in that runs free and
       the clock's return. On the RTL of commit 70676f5 (32 passed, 0
       failed) the loss is declared 0.51 to 0.52 us after a cut by the
       framing-lane pattern, 0.13 us after a loss of lock and 3.83 us
       after a cut by the edge windows alone. Top-level CI bench: camera B
       clock stop mid-frame while camera A runs, CLOCK_LOSSES B read as 1
       on both ports.
     - covered
   * - R2
     - Head tag and unit count step on the same pulse, so a unit reset while
       the heads run, a head reboot or a missed or extra pulse leaves a
       permanent offset, and discard never ends.
     - major
     - A per-camera offset is learned in DISCARD from two successive frame
       starts with the same difference, followed by three clean frames.
       RECOVERING is set at power-up and by a search or sys reset
       (Spec 11.4, 11.5).
     - Camera unit testbench, cases head_reboot and missed_sync: offset
       relearned, exactly three RECOVERING frames after each disturbance.
       The top-level long scenario (``sim/top/run.sh long``) runs both
       causes but is not in CI.
     - covered
   * - R3
     - A CRC error on line 799 left the frame open until the next frame start,
       1.7 ms later or never if that tag also failed. A clock loss in the
       tail aborted a frame that had arrived clean.
     - major
     - An in-band end-of-frame record closes every frame with its status. It
       is sent at the last line or on entering DISCARD, and inserted by the
       search side on clock loss after the drain. Missing rows are padded,
       invalid and flagged (Spec 11.8).
     - Camera unit testbench, cases crc_error and loss_after_last_line (the
       frame closed good). Top-level CI bench: CRC error on line 5 of
       camera A with the frame closed ERROR and padded. Full-size runs
       (``sim/top/run.sh full pan close``, ``loss`` and ``cut``, release
       run of release 1.0): the last end-of-frame datagram 438.7 us after
       line 799 with a CRC error in it, 446.7 us with a line timeout over
       it, 438.7 us and 435.0 us with a clock loss after and inside it,
       MISSED 1.0 us after a dropped frame's period, and 438.7 us for the
       frame after it, against the derived bounds of Spec 8 and the 2 ms
       limit.
     - covered
   * - R4
     - A register access that waits on camera A's domain after its clock stops
       never completes, so command handling on both ports, I2C and MDIO stop.
     - major
     - Camera settings are held in reg registers and copied at frame
       boundaries, events are counted in the reg domain from synchronized
       counts, no register access waits on another domain, and every wait
       is bounded (Spec 10).
     - Top-level CI bench: LINK_STATE of both cameras read on both ports
       while camera A, and then camera B, is held in reset by CONTROL
       (check "LINK_STATE read in a domain reset"), and the counters of
       both cameras read on both ports after camera B's clock stop.
     - covered
   * - R5
     - Rows leave about eleven lines after they arrive, so an error on line
       799 comes after about 785 rows went out marked clean.
     - major
     - An end-of-frame datagram carries the final status, and the row flags
       are documented as provisional (Interface 3.2, 3.4).
     - Top-level CI bench: ``sim/top/compare.py`` compares every end-of-frame
       datagram, status byte included, with the outcome that the rule of
       Spec 11.5 gives for its frame.
     - covered
   * - R6
     - Two cycles per pixel needs 113 evaluators. The evaluators and minimum
       tree alone took 5,651 of the 6,000 LUTs of an engine, and 7,342 with
       the second-best cost of the later release.
     - major
     - Each engine has 90 evaluators and takes two pixels per five-cycle
       slot, 36.2 us per row (Spec 4.2).
     - Engine out-of-context run (``flow/ooc/search_engine/run_ooc.sh``,
       release run of release 1.0): 4,927 LUTs, 125.8 to 139.7 MHz on four
       seeds at a 120 MHz target. Search-path unit testbench
       (``sim/unit/search_path/run.sh``) at 16 lines in CI and at 800
       lines (``FULL_HEIGHT=1``, release run): rows of 3,260 cycles against
       3,600. Full-size pan, shear and random runs (release run): every row
       within 3,285 cycles.
     - covered
   * - R7
     - The plan gave the previous-frame read both one line ahead and at the
       start of line n. With the earlier read, or a fast read-back, previous
       census row r+6 overwrites the slot of row r-4 while row r is searched,
       which corrupts every dy = -4 candidate on random motion.
     - major
     - The previous-line read is issued only on a stripe credit, and the
       current-frame slack (29.6 us) is derived and guarded by an assertion
       (Spec 6.3).
     - Search-path unit testbench, case burst: lines held for the CRC,
       zero-wait store, random motion, with the assertion that no stripe
       write lands in an active window. Case overrun-detected shows the
       assertion fire on a 3,000-cycle line.
     - covered
   * - R8
     - The two engines together produce up to twice one engine's rate, and in
       the frame tail the search-to-checker backlog grew by about 427 entries
       per row.
     - minor
     - One FIFO entry per pixel carries both vectors, in a FIFO of 1,024
       entries (Spec 7.4).
     - Checker unit testbench (``sim/unit/checker/run_checker_tests.sh``),
       case hold: an output hold that drives the input to the ring limit.
       Full-size pan, shear and random runs (release run of release 1.0):
       check "checker FIFO never full" on both cameras, peak 6 of 1,024
       entries. The 800-line checker case (``run_checker_tests.sh
       verilator full``, release run): 2,049,609 passed, 0 failed.
     - covered
   * - R9
     - The frame-sync count into the tag check, the read request and the
       stripe credit were missing from the crossing list. A count
       synchronized bit by bit can read 0111 to 1000 wrongly for a cycle and
       discard a camera for three frames.
     - minor
     - All three are listed, and the count crosses from the reg domain in
       Gray code (Spec 10).
     - Top-level CI bench with drifting camera clocks. Routed crossing check
       (``scripts/crossing_check.py``) on run 8 and on the release run of
       release 1.0: every pair of domains that
       the routed netlist connects is listed, ends at a synchronizer or a
       guarded register, and is within its row's bound.
     - covered
   * - R10
     - A 3x3 fill rule needs checked rows y-1 to y+1 while row y+2 is written,
       four rows and not two.
     - minor
     - The hole-fill buffer is sized from the model's rule, four rows
       (Spec 7.4).
     - Checker unit testbench, cases holes and random: hole fields at
       FILL_MIN 0, 1, 2, 5 and 8 compared with the bench's own reference.
       Top-level CI bench: every vector compared with the model.
     - covered
   * - R11
     - The SDRAM clock pin and the RGMII transmit clock need different phases,
       and the plan gave them one.
     - minor
     - Each has its own output of the lower-left PLL (Spec 9.2).
     - I/O budgets of Spec 9.4, with the assumed figures marked and the
       device delays from the pin-delay check (``scripts/io_delays.py``)
       on run 8. Top-level CI bench: the SDRAM model's setup, hold and
       read-window checks at SDRAM_CLOCK_SHIFT 17, and the PHY model's
       transmit setup and hold checks on both ports (1.0 ns plus 0.5 ns of
       assumed skew) at TX_CLOCK_SHIFT 10. Ethernet port unit testbench
       (``sim/unit/net/run.sh``), bench ``rgmii_phase``: settings 8 and 12
       pass, and 7, 13 and 0 are caught.
     - covered
   * - R12
     - The 5-bit margin makes forward entries 14 bits, and no EBR shape holds
       1,280 of them in one block, so the checker grows to about 26 EBR.
     - minor
     - Release 2 (Spec 7.5 and 14).
     - Checker out-of-context run of the release run of release 2.0
       (``ooc-checker``, ``runs/release2_0``): 26 EBR, listed as a missed
       figure (R36).
     - covered
   * - R13
     - A head that misses a sync pulse sends no frame in that period. The unit
       sent nothing for the period, the next frame was paired with a frame
       two periods old without a flag, and the clean count went on.
     - major
     - A sync period without an accepted frame start is a link error.
       MISSED_FRAMES counts it, RECOVERING is set, the clean count restarts,
       an end-of-frame datagram with MISSED is sent and the next frame is
       UNPAIRED (Spec 11.6).
     - Camera unit testbench, cases dropped_frame and missed_sync, with the
       next frame UNPAIRED and three RECOVERING frames. The top-level
       long scenario runs both but is not in CI.
     - covered
   * - R14
     - A head that stops sending in mid-frame with its clock running (line 400
       never begins) left the frame open until the next frame start, about
       17 ms later and far past the 2 ms deadline.
     - major
     - When the next line of an open frame has not begun within 3,200 words
       of the previous header, the frame is closed with ERROR and padded, and
       it finishes within 2 ms of when its last line was due. A frame start
       during padding is not accepted (Spec 8, 11.7).
     - Camera unit testbench, cases line_timeout and timeout_full (lines
       stopping with the clock running, the frame closed by the line
       timeout 80.15 us after the last header and finished 140 us
       before its last line was due, on the RTL of commit 70676f5), and
       case pad_refused (a frame start during
       padding dropped).
     - covered
   * - R15
     - A checker reset at row 400 left the framer on an open frame. Padding its
       400 rows would take 8.7 ms of wire time (800 rows take 17.4 ms) and
       push the next frame past its 2 ms deadline.
     - major
     - A check-domain reset sets RECOVERING on both cameras and closes the
       frames in progress with ABORTED. The checker restarts at the next
       frame start, undelivered rows are not sent, and the end-of-frame
       datagram gives the rows sent. Resets of the search, camera and sys
       domains alone are defined the same way (Spec 11.8, 12).
     - Top-level CI bench: each camera, search and check domain reset alone
       mid-frame through CONTROL, the board reset (reg, sys and Ethernet
       receive domains together, Spec 12.4 to 12.6) mid-frame, and in long
       mode the sys PLL's lock taken away. The other camera is compared
       with the model throughout, a register read is forced into the first
       reg cycle after each reset ends, a command starts in the first
       receive cycle after the receive reset, and every FIFO and port is
       watched for a transfer taken in reset (``sim/top/port_watch.v``).
       The reg domain alone is reset in the Ethernet port unit testbench
       (``sim/unit/net/run.sh``).
     - covered
   * - R16
     - Resetting the camera FIFO at the moment of clock loss threw away
       complete lines that had already arrived, so a frame whose last line
       was in the FIFO closed as CLOCK_LOST. A FIFO reset with the writer's
       clock stopped left its pointers inconsistent.
     - major
     - On clock loss the writes stop and the FIFO keeps its contents and
       write pointer. The search side drains the complete lines, and only
       then is the FIFO reset and a clock-lost record inserted if a frame is
       open. A FIFO leaves reset only after both sides have been reset
       (Spec 9.3, 11.9).
     - Camera unit testbench, cases loss_after_last_line (frame closed good)
       and loss_mid_line (partial line dropped and padded), each with the
       clock's return.
     - covered
   * - R17
     - A head whose line 0 begins late in the period sends most of the frame
       after the next step of the count. Comparing each line with the live
       count flagged every later line as a tag error and discarded a good
       frame in every period.
     - major
     - The expected tag is latched at each frame start and all lines of that
       frame are compared with it. Line 0 must begin between 20 us and
       (sync period - 0.33 ms) after the frame-sync edge (Spec 2.4, 11.2).
     - Camera unit testbench, cases late_early_limit (line 0 at 20 us) and
       late_late_limit (at sync period - 0.33 ms), with full 1,280-pixel
       lines, every frame good.
     - covered

   * - R18
     - The plan deserializes the clock lane to align words and to watch its
       pattern. The clock pair must feed its PLL, and an IDDR71B must be the
       only load of its pin, so the clock lane cannot be deserialized.
     - major
     - Lane 3 carries the framing pattern 1100011 in every word, and the
       receiver aligns on it and watches it (Spec 2.1, 2.2).
     - Pinout smoke place and route (``flow/smoke/run.sh``) with the
       receivers on the real pins, outside CI. Camera unit testbench and
       top-level CI bench align on lane 3.
     - covered
   * - R19
     - The PLL feedback puts CLKOP on the clock pin's edges, which are bit
       boundaries, so an edge clock taken from CLKOP samples every lane at
       its transitions.
     - major
     - The edge clock comes from CLKOS, one VCO period (half a bit) later
       (Spec 9.2, 9.4).
     - Top-level CI bench with the IDDR71B model's setup and hold window
       check, which ``sim/top/compare.py`` fails on any MODEL ERROR line:
       window hits on every lane before, none after.
     - covered
   * - R20
     - The frame store's read delay assumed pin registers that the top level
       did not have, and with the SDRAM clock at 180 degrees no clk_sys edge
       falls inside the read data window (tAC 5.4 ns, tOH 2.7 ns).
     - major
     - Every SDRAM pin is registered in its IOLOGIC and the SDRAM clock
       runs SDRAM_CLOCK_SHIFT after clk_sys, set from the budget (Spec 9.4).
     - Top-level CI bench: every paired frame's vectors match the model
       through the SDRAM model with its timing checks.
     - covered
   * - R21
     - Each domain reset left one flip-flop and reached every unit as a
       logic net across the die, into combinational FIFO reset state; the
       first whole-design run closed clk_sys at 71 MHz.
     - major
     - Each unit takes its own pipelined copy of its domain resets, and the
       FIFO registers its reset state (Spec 9.3).
     - Whole-design place and route, runs 1 to 3.
     - covered
   * - R22
     - In the checker's ring the issue stage moves to the next row while the
       last lookup of the row before has still to read its bank, so a writer
       gated by the issue row overwrites that bank.
     - major
     - The writer is gated by the oldest row in the lookup pipeline
       (Spec 13.2).
     - Murphi model of the checker ring (``make model``, which runs
       ``murphi/run.sh``) with GATE_ON_OLDEST_LOOKUP turned off (error
       found) and on (no error), outside CI.
     - covered
   * - R23
     - SYNC_PERIOD at 1,000, the oscillator stopped 2 us into a frame-sync
       pulse. The lower-left PLL loses its lock and holds the lower-right
       PLL in reset, so clk_reg stops, and every reg-domain pin register
       keeps its level for as long as the oscillator is gone: frame sync
       high, eth_x_reset_n released, MDC, I2C and MDIO as they stood. The
       camera PLL resets and camera-down flags, which took a pipelined copy
       of the reg reset, never assert.
     - major
     - Every reg-domain pin register is cleared or preset asynchronously by
       the reg reset level itself, as are the camera PLL resets and the
       camera-down flags. The I/O-cell registers keep their placement with
       a shared asynchronous set or reset (Spec 9.3, 9.4).
     - System unit testbench (``sim/unit/system/run.sh``, register
       domain): oscillator stopped 2 us into a pulse with an MDIO frame
       and an I2C bus clear running, every pin and the camera-down flag
       checked each microsecond for 200 us without a clk_reg edge.
       Four-state top-level run (``sim/top/four_state.sh``, Icarus, not in
       CI): the same stop for 10 us, with the camera PLL resets and camera
       domain resets checked too. Both fail on the earlier RTL. The pack check
       (``scripts/check_pack.py`` in ``make pack``) finds the 18 pin
       registers in IOLOGIC with the reset as their asynchronous set or
       reset.
     - covered
   * - R24
     - The I2C and MDIO release registers had no initial value. A gate-level
       run of the register domain with the ECP5 cell models showed
       cam_a_scl, cam_a_sda and eth_a_mdio driven to 0 with the reg reset
       asserted and no clk_reg edge, so the pads were pulled low from
       configuration until clk_reg ran.
     - minor
     - Every reg-domain pin register powers up at its reset value, and the
       release registers are preset by the reg reset (Spec 9.4).
     - System unit testbench (register domain), on the RTL and on its
       synthesized netlist with the ECP5 cell models, and the four-state
       top-level run: every pin checked before the first clk_reg edge. On
       the earlier RTL the releases read unknown in Icarus, low in
       Verilator and low in the netlist.
     - covered
   * - R25
     - Write SCRATCH 0xAAAA0001 with sequence 1 and take the reply, stop RXC
       (a PHY in reset may), reset the reg domain for 5 us. The receive side
       cleared its request toggle and held command only on RXC edges while
       the reg side cleared its acknowledge, so after release the reg side
       executed the write again and replied with sequence 1 again. When RXC
       returned, the receive reset cleared the toggle, and an all-zero
       command was executed and answered to MAC 00:00:00:00:00:00.
     - major
     - The held command and its request toggle take power-up values only,
       the reg-side request synchronizer is not reset, and the reg side
       takes the request as acknowledged while it is in reset (Spec 9.3).
     - Ethernet port testbench (``sim/unit/net/run.sh``), reset with RXC
       stopped: no reply while RXC is stopped or after it returns, and
       SCRATCH reads its reset value.
       It fails on the earlier RTL with both replies.
     - covered
   * - R26
     - The crossing check had no rule for the sys-side capture of the
       register reply (reply_copy of the Ethernet port, crossing row 26), so
       every routed seed would report reg to sys faults.
     - minor
     - A reply capture rule, with its reason, beside the other guards in
       the crossing check (Spec 10).
     - Routed-check self-test (``scripts/test_routed_checks.sh``): a
       held-reply design passes only with the rule, and fails when the
       capture lies in another file, is renamed or its row does not name
       the handshake. Routed crossing check on run 8: 0 problems on all
       four seeds.
     - covered
   * - R27
     - The time for THRESHOLD and FILL_MIN to reach the checker was given as
       24 check cycles (0.32 us) in Interface 4.3 and as 16 in Interface 5,
       neither derived.
     - minor
     - One figure, derived from the handshake round trip, the transfer and
       the copy cycle: 17 check cycles (0.23 us), stated in Interface 4.3
       and referred to from section 5. The second cycle of each crossing is
       counted for its routed delay (Spec 10), not for resolution.
     - Common cell testbench (``sim/unit/common/run.sh``, case
       write_to_copy_latency, commit 95563e8): 2,000 writes at 50 and
       75 MHz, each at a new check phase, worst 12.50 check cycles in
       Icarus and Verilator, and 14.99 with 13.2 ns of routed delay on
       every crossing (Icarus), against 17. One more request stage planted
       in the delayed copy gives 17.49 and fails the case. The checker's
       frame-start copy is one register in the bench, as in the RTL, and the
       checker itself is not simulated there.
     - covered

   * - R28
     - With the FIFO's reset state registered, the checker testbench lost a
       frame after a checker reset. The bench wrote that frame's start in
       the last cycle in which the FIFO still refused writes, 40 search
       cycles after the reset, and the checker dropped the whole frame.
     - minor
     - The bench writes the first frame start in the first cycle the port
       takes writes. The FIFO registers its reset state on both sides, each
       side's stretched reset passes a register before it crosses, and the
       FIFO takes nothing in the first cycle of its own reset (Spec 9.3).
     - Common cell testbench (``sim/unit/common/run.sh``, async_fifo):
       registered flags and first write after a read reset. Checker
       testbench, case reset_start: a frame start refused and one in the
       first free cycle after resets of 1, 2, 3 and 20 cycles (run record
       Lost Frame After a Checker Reset).
     - covered
   * - R29
     - The camera FIFO stored a record on the first edge of a camera reset,
       and the link check popped one on the first edge of a search reset,
       because both took their valid from the other side of the reset.
     - minor
     - The store and the pop are gated by the side's own reset.
     - Top-level CI bench with the port watches (``sim/top/port_watch.v``),
       at the camera and search resets and the board reset.
     - covered
   * - R30
     - yosys merged identical reset copies of one domain across units, so one
       clk_sys flip-flop drove the frame store and both ports, and clk_sys
       closed at 75 MHz.
     - major
     - The process of each reset copy carries the keep attribute, so each
       unit keeps its own copy.
     - Whole-design place and route, runs 6 and 8 (the synthesized netlist
       holds a reset copy per unit).
     - covered
   * - R31
     - The Interface said LINK_STATE reads 0 while the search domain is
       held, and the Specification and the RTL give 1 (discard).
     - minor
     - The Interface gives 1, or 3 when the clock is lost (Interface 4.1).
     - Top-level CI bench: LINK_STATE of both cameras read during the
       search reset (check "LINK_STATE 1 in a search reset (interface
       4.1)").
     - covered
   * - R32
     - The deserializer's bit order comes from the project's own model, and
       the framing pattern 1100011 reads the same in both orders, so word
       alignment cannot show a reversed order. A head of the other order
       gives no frame at all.
     - major
     - LINK_CONTROL[0] selects the order, with the present order as reset
       value, and the bring-up procedure is given (Interface 2.2, 4.1).
     - Camera unit testbench, cases clean_reversed, order_mismatch_head,
       order_mismatch_rx, order_switch, order_switch_back, order_upset and
       order_upset_reversed: both settings against a head of each order.
       Top-level CI bench: camera A's head sends bit 0 first with
       LINK_CONTROL A set, camera B the reset order.
     - covered
   * - R33
     - One 125 MHz domain held the frame store at the bottom edge, the
       framers and MACs at the top edge and the register bank's
       single-cycle read mux over counters, configuration and status from
       everywhere; four runs each removed a path and clk_sys stayed at 94 to
       102 MHz.
     - major
     - The register bus, counters, frame sync, I2C, MDIO, clock monitors and
       soft resets run in their own 50 MHz reg domain, and clk_sys holds
       only the frame store and each port's framer and MAC (Spec 9, 10).
       R23 to R27 came from the review of this change.
     - Whole-design place and route, run 8: clk_sys 126.5 to 130.7 MHz on
       four seeds. Release run of release 1.0: 125.82 to 139.37 MHz on four
       seeds.
     - covered
   * - R34
     - The SDRAM pin registers sat in the fabric, so their delay to the pad
       changed with every placement: 1.0 to 4.8 ns to the pad and up to
       7.3 ns on an output enable in run 5, against 1.5 ns in the budget.
     - major
     - Every SDRAM output, output-enable and input register is placed in
       its pin's IOLOGIC, and the SDRAM clock shift is set from the new
       budget (Spec 9.4).
     - Pack check (``scripts/check_pack.py`` in ``make pack``): every SDRAM
       pin register in IOLOGIC, failing on a netlist built without the
       attribute (run record SDRAM Pin Registers in IOLOGIC). Pin-delay
       check (``scripts/io_delays.py``) on the four seeds of run 8 and of the
       release run of release 1.0.
     - covered
   * - R35
     - The register bus, frame sync and counters took 3,388 LUTs against
       their budget of 2,000, most of it in 22 32-bit counters.
     - minor
     - The counters live in block RAM, swept one word a cycle with a 6-bit
       accumulator per counter (Spec 11.10).
     - Register bank testbench (``sim/unit/system/run.sh``,
       register_bank): counts at the highest event rate, a clear during
       counts, a read while the same word is written. Out of context
       (``flow/ooc/registers/run_ooc.sh``, run record Reg Domain Out of
       Context): 1,946 LUTs and 2 EBR.
     - covered

   * - R36
     - The 14-bit forward and checked-map rows of Spec 14 in 1,024 x 18
       blocks. The forward rows (7 x 1,280 = 8,960 entries) take 9 blocks
       (8,960 / 1,024 = 8.75) instead of 5, and each of the two
       checked-map rows takes 2 (1,280 entries) instead of 1. With the
       input FIFO (2) and the backward ring (11), a checker needs 26 EBR
       against its budget of 24, and the two checkers 52 against 48. The
       design total rises from 134 to 146, inside the 152 budgeted and the
       device's 208, but the checker's own line is missed by 2. Spec 14
       gives no count, and Spec 7.5 still lists rows of 8,960 x 9 and
       1,280 x 9. This recomputes R12.
     - minor
     - Spec 7.5 and 14 give the release 2 organization and its count. The
       checker is brought to 24, for example with both checked-map rows of
       a column in one 36-bit word written with byte enables (3 blocks of
       512 x 36) and a search-to-checker FIFO of 512 x 36 if Spec 7.4 can
       derive that depth (R8 saw a peak of 6 entries). Otherwise the 26 EBR
       stand as a missed target with this cause.
     - Whole-design synthesis of release 2 (``make synth``): DP16KD of each
       checker and of the design. Checker out-of-context run
       (``flow/ooc/checker/run_ooc.sh``).
     - covered
   * - R37
     - One search engine with the margin, synthesized alone. The last
       figure in the Specification (Spec 14 as written at commit f470988,
       removed by 4543e64) is 4,941 LUT4 and 601 CCU2C, 6,143 LUT cells
       against the engine budget of 6,000. That is 2.4% over, 24,572
       against 24,000 for the four engines, and 24.7% above the 4,927 of
       release 1.0, where the requirements expect growth under a tenth.
       Spec 14 now describes the tree without a figure, so the miss is no
       longer stated.
     - minor
     - The engine with the tree of Spec 14 is synthesized out of context
       and its figure is given in Spec 14. Above 6,000 it is listed as a
       missed target with its cause. Only the forward margin leaves the
       search (Spec 4.3), so the backward engines need not compute one.
     - Engine out-of-context run (``flow/ooc/search_engine/run_ooc.sh``)
       on the release 2 RTL.
     - covered
   * - R38
     - The first frame after power-up, closed without a line error. By
       Spec 11.5 it is clean, and it is UNPAIRED because it follows a reset
       of the search domain. The first item of Spec 5.5 makes its count the
       model's count, and the fourth says that the model does not define
       its vectors. The frame after a MISSED period meets the same
       contradiction, and so does an UNPAIRED frame closed early by a CRC
       error with the second item.
     - minor
     - Spec 5.5 says that the count of every frame that is not UNPAIRED
       equals the model's count over its rows sent, and that the count of
       an UNPAIRED frame is checked against its own row datagrams only.
     - Top-level bench: the end-of-frame count of every frame against the
       checked and filled words of its row datagrams, and against the model
       for every frame that is not UNPAIRED, the first frame of the run
       included.
     - covered
   * - R39
     - A forward result with margin 7. The PAIR row of the search-to-checker
       table in Spec 7.4 still gives bits 22:18 as "margin (0)", while Spec
       14 carries the forward margin there, so a checker bench written from
       Spec 7.4 drives 0 and never exercises the margin path. Spec 4.2
       still refers to the margin of "the later release".
     - minor
     - The PAIR row reads "[22:18] forward margin, 0 to 16 (section 4.3)",
       and Spec 4.2 refers to section 4.3.
     - Checker bench with PAIR margins from 0 to 16, compared as whole
       vector words, and its 800-line case. Search engine bench, margin
       compared on full rows.
     - covered
   * - R40
     - A reference pixel whose only valid candidate is (0, 0), at cost 0.
       Spec 4.3 gives margin 16, but the tree of Spec 14 has no rest at its
       root. If an excluded candidate enters the tree with the cost 31 that
       Spec 4.1 gives for no valid candidate, the tree gives 31, outside 0
       to 16, and a clamp at 16 still gives 15 for a lone candidate of cost
       16. An engine given no valid candidate returns cost 31 with no
       margin defined.
     - minor
     - Spec 14 states that an excluded candidate enters the tree with
       cost 31 and that a second cost of 31 gives the margin 16, and Spec
       4.3 gives 16 with no other valid candidate and with none (cost
       31).
     - Model unit case (``model/tests``, test_search) for the rule. No image
       reaches it, because every pixel of a 1,280-wide image has at least
       13 valid candidates (65 from a height of 5). The search engine
       bench drives one valid candidate through all nine window rows and
       compares its margin of 16. An engine with no valid candidate is not
       driven by any bench, so that case is unchecked in the RTL.
     - covered
   * - R41
     - Ties at the best cost and a second best equal to the best. In a flat
       region where every descriptor is 0x0000, all 225 candidates cost 0,
       the winner is (0, 0) by rank and the margin is 0 (word 0x0200 when
       checked). With cost 3 at (0, 0), 2 at (-1, 0) and (1, 0) and at
       least 4 elsewhere, the winner is (-1, 0) by rank and the margin is
       0. The tree agrees, since the pair of (0, 0) and (-1, 0) keeps 2 with
       a rest of 3, and merging (1, 0) keeps a rest of min(2, 3) = 2.
     - none
     - None, because the definition and the tree give 0 whatever the ranks.
     - Model unit case (test_search) for both ties. Search engine bench,
       margin compared on full rows, a flat row included.
     - covered
   * - R42
     - Corner and edge pixels. The corner pixel (0, 0) has dx 0 to 12 and dy
       0 to 4 inside the image, 65 valid candidates. A top-edge pixel has
       125, a left-edge pixel 117 and an interior pixel 225, so the
       lone-candidate 16 never occurs. A real 16 does. A pixel one code
       darker than a flat patch of at least 31 x 15 pixels (or brighter,
       depending on the sense of the census comparison) has the complement
       of every other descriptor in its search range. In a static scene its
       winner (0, 0) costs 0 and every other candidate 16, so the margin
       is 16 and the checked word is 0x8200. The margin is 0 to 16, the
       5-bit field holds it, 17 to 31 never occur, and no saturation is
       left in the definitions.
     - none
     - None, because the range, the field and the cases agree.
     - Model unit case (test_search) with the odd pixel in a flat patch at
       a corner, an edge and the interior. Search engine bench on full
       rows, rows 0 and H-1 included. Checker 800-line case, compared as
       whole vector words.
     - covered
   * - R43
     - A filled vector. Pixel (x, y) is unchecked and its W neighbour is
       checked with vector (3, -1) and margin 5. The pixel takes that
       vector and that margin with state filled, word 0x2DE3. The
       neighbour's margin travels with its vector through the 14-bit
       checked map, and a neighbour in row y+1 comes from the lookup
       stream, which carries the same 14 bits.
     - none
     - None, because the margin and the vector always come from one
       checked neighbour.
     - Checker bench, cases holes and random at FILL_MIN 0, 1, 2, 5 and 8,
       compared as whole vector words, and its 800-line case.
     - covered
   * - R44
     - An invalid vector and a pad row. An invalid vector is 0x0000 with
       margin 0. A pad-row pixel below two checked pixels would be filled
       by Spec 5.2 alone, but Spec 5.1 and 5.3 make every vector of a pad
       row 0x0000, so a pad row adds 0 to the count.
     - none
     - None, because Spec 5.1, 5.3 and 5.5 agree.
     - Top-level bench, CRC error on line 5 of camera A: every vector word
       of the padded frame and its count compared with the model.
     - covered
   * - R45
     - A frame closed early by a CRC error on line 5. Line 5 keeps its
       pixels and is not a pad line, and lines 6 to 799 are pad lines.
       Rows sent is 800, rows 0 to 5 give their checked and filled words,
       and rows 6 to 799 give none, which is the model's count for the
       padded frame.
     - none
     - None, apart from the UNPAIRED case of R38.
     - Top-level bench, the same case as R44, count compared with the row
       datagrams and the model.
     - covered
   * - R46
     - A reset of the check domain during the second datagram of row 400.
       The datagram is completed with 0 words, rows sent is 400, and row
       400 adds nothing, its first datagram included, because the count
       covers only the rows in rows sent. A check reset between the two
       datagrams of row 400 gives the same. A search reset during a row
       datagram leaves the framer running, the datagram completes, and its
       row counts only if the checker delivered both halves. The count is
       kept in the framer's clk_sys domain, which neither reset touches.
     - none
     - None. The framer holds a row's count until the row's second
       datagram ends.
     - Top-level bench: check reset during the second datagram of a row
       and between its two datagrams, search reset during a row datagram,
       each with the count compared with the row datagrams below rows
       sent and with the model.
     - covered
   * - R47
     - A MISSED period. Its end-of-frame datagram has rows sent 0, a count
       of 0 and version 2, and its payload stays at 20 bytes.
     - none
     - None, because Spec 5.5 and Interface 3.2 agree.
     - Top-level long scenario, the dropped frame of R13 (not in CI).
       Model unit case (test_datagram) for the MISSED datagram.
     - covered
   * - R48
     - A full frame. Its 1,024,000 vectors need 20 bits, since 2^19 is
       524,288 and 2^20 is 1,048,576, and the count reaches 1,024,000 when
       every vector is checked or filled. The 4-byte field at offset 16
       holds it, and the end-of-frame datagram stays at 20 payload bytes
       and 66 on the wire.
     - none
     - None, because the field is wider than the count.
     - Model unit case (test_datagram) with a count of 1,024,000.
       Full-size pan run (``sim/top/run.sh full``), whose count of about
       1,021,440 (the fractions of Spec 5.4, commit 8b1a984) exceeds 2^19
       and fails a 19-bit counter.
     - covered
   * - R49
     - A receiver given datagrams of both releases. Release 1.0 sends
       version 1 with margin and count 0, release 2 sends version 2 in
       every row and end-of-frame datagram, and VERSION reads 0x00020000
       instead of 0x00010000.
     - none
     - None, because every datagram carries its version byte.
     - Top-level bench: version byte 2 in every flow datagram and VERSION
       read as 0x00020000.
     - covered
   * - R50
     - The rates with the margin. The checker reads each forward row entry
       and checked-map entry in the same access as before, now 14 bits
       wide. The framer counts a word's state bits while its two bytes are
       sent, and the tree keeps the rest's cost beside the winner in each
       node. Nothing new costs a cycle per vector, and the row and
       end-of-frame datagrams keep their sizes, so the 523 Mb/s of Spec
       7.3 stands.
     - none
     - None.
     - Full-size pan, shear and random runs (release run): row times and
       the checker FIFO peak. Search-path bench at 800 lines
       (``FULL_HEIGHT=1``). Checker 800-line case.
     - covered
   * - R51
     - The line check flags every UNPAIRED frame. After power-up, any reset
       or a MISSED period the first frame reads a bank that holds power-up
       contents, test words or frame N-3, every check word mismatches, and
       STORE_FAULT fires on every healthy board at start-up and in the
       commonest link-error cases.
     - serious
     - The read request carries a check-enable bit, low for an UNPAIRED
       frame, whose mismatches are neither flagged nor counted (Spec 15.2).
     - Top-level CI bench (``sim/top/run.sh ci``): every case of the
       ``ci``, ``store_check`` and ``store_test`` scenarios checks bit 6 of
       every end-of-frame status and reads STORE_ERRORS, with power-up,
       every reset case and the MISSED and UNPAIRED frames on a healthy
       SDRAM model.
     - covered
   * - R52
     - The check word does not identify the camera. Both cameras share the
       frame number, and line n is row n for both. With BA1 shorted to
       ground after the power-up test, camera B overwrites camera A's rows
       with its own valid check words, and camera A's search runs against
       B's image unflagged.
     - serious
     - The bank, camera and frame parity, enters the CRC, and the read side
       expects its own (Spec 15.2).
     - Frame-store fault bench (``sim/unit/store/run_store_tests.sh``),
       cases "other camera's lines" (BA1 stuck at 0 after initialization)
       with the check enabled and disabled. The top-level bench has no
       bank fault after initialization.
     - covered
   * - R53
     - The address test reads back only the base. With row lines A3 and A4
       bridged, the writes meant for rows 8 and 16 both land in row 24, row
       0 is never touched, and a base-only read-back passes.
     - minor
     - Every test address holds its own address and every one is read back
       (Spec 15.1).
     - Frame-store fault bench: bridged address lines, wired AND and
       wired OR, against the result that the rules of Spec 15.1 give.
     - covered
   * - R54
     - The test result is lost on a reset of the reg domain alone. A lock
       loss of the lower-right PLL resets the reg domain while the sys
       domain runs on, and a result held in reg registers would read as not
       done and stop STORE_FAULT.
     - minor
     - The result lives in the sys domain and is cleared only when an
       initialization starts (Spec 15.1).
     - Top-level CI bench, scenario ``store_test``: DQ line 7 stuck at
       1, STORE_TEST and STORE_TEST_DQ read before and after a reg-domain
       reset alone, and STORE_FAULT in every end-of-frame datagram of both
       cameras before and after it.
     - covered
   * - R55
     - ABORTED frames lose the line-check result. A stored line is corrupt
       and a search or check reset cuts the frame later. The ABORTED status
       is built from the frame-start flags, so STORE_FAULT never reaches the
       datagram although rows near the bad line were sent.
     - minor
     - A store-fault bit travels with the ROW records and is ORed into the
       status, ABORTED included (Spec 15.3).
     - Top-level CI bench, scenario ``store_check``: flipped stored lines
       read by paired frames, then a search-domain reset, with STORE_FAULT
       in the ABORTED end-of-frame status.
     - covered
   * - R56
     - A stuck or bridged A3, A4 or A5 line is reported as DQ lines. With A3
       stuck at 0 the DQ step's bursts for columns 8, 24, 40 and 56 land on
       those for 0, 16, 32 and 48, both walking patterns read back wrong on
       every line, all 32 DQ lines fail, and the later steps, which leave
       out failing DQ bits, report no address line. 6 of the 30 stuck
       address and bank cases and 38 of the 156 bridges fail this way.
     - serious
     - The DQ and DQM steps use one location and read each burst back
       before the next is written. Before every read burst the controller
       drives 0 on DQ, so a burst sent to an unopened bank reads back
       without the tag (Spec 15.1).
     - Frame-store fault bench: A4 stuck at 0, A3 and A4 bridged, A3
       bridged to BA0 and A12 to BA1, with the result that the rules of
       Spec 15.1 give. A3 and A5 stuck are not among its cases. Frame-store
       bench main run:
       every test access and write beat at the pins against Spec 15.1, and
       the zero drive before every test read.
     - covered
   * - R57
     - A DQM line stuck at 1 never lets its lane be written, so the lane
       reads back constant, its eight DQ lines fail, and the DQM step, which
       leaves out failing DQ bits, reports no DQM line.
     - minor
     - A DQM line also fails when all eight DQ lines of its lane fail, and
       the table of Spec 15.1 gives that outcome.
     - Frame-store fault bench: DQM line stuck at 1.
     - covered
   * - R58
     - The test result would reach the framers over a single-cycle clk_sys
       path from the store band at the bottom to the top band, more than 66
       tile rows, which Spec 9.1 rules out.
     - serious
     - The failure bit reaches each framer through one register per region
       crossing. It is static after the test, and the first frame follows
       a sync period later.
     - Run 19: routed timing and the region check on all four seeds. The
       result passes a free register and one in each port.
     - open
   * - R59
     - At power-up the search domain can still be in reset during the whole
       interface test, because the lower-right PLL locks after the
       lower-left one at no bounded time. The search side's FIFO resets then
       hold the store's abort, which clears the read capture, and a test
       built on that capture reads no data and fails on a healthy board.
     - serious
     - The test and its read capture depend on the sys reset alone and
       ignore the FIFO reset view until the store is ready (Spec 15.1).
     - Frame-store bench main run: an initialization with the search
       reset held through the whole test passes, with the abort high in
       every test cycle. A copy whose read capture is cleared by the halt
       fails it.
     - covered
   * - R60
     - The check burst would wait for eight queued words, like any other
       burst, but it has one. Line n's check word then waits for line n+1's
       header and six words, and line 799's for the next frame, or for ever
       when the camera stops.
     - minor
     - The check burst of a line is eligible when one entry is queued.
     - Frame-store bench main run: every line read back with its check
       word enabled, 201 lines and no error, and the stored check words of
       the written lines against the definition.
     - covered
   * - R61
     - A MISSED datagram inherits the previous frame's STORE_FAULT. The
       flag set by frame 100's line-check error is cleared only at the next
       frame start, so the MISSED record of period 101 carries it.
     - minor
     - The flags are kept per frame parity and taken into a frame's
       FRAME_END only, and a MISSED record never carries the line-check
       flag (Spec 15.3).
     - Ethernet port bench, case store_fault_in_frame_end: a fault row,
       a FRAME_END and then a MISSED record, whose status must be 0x20. The
       top-level bench has no line-check error before a missed period.
     - covered
   * - R62
     - The next frame's line 0 may reach the search domain 29 us after the
       last line, while FRAME_END of the older frame is written about
       339 us after its last header. A single flag cleared at the new
       frame start loses the older frame's STORE_FAULT.
     - minor
     - One flag per frame parity, the parity returned with each line-check
       error, and the checker and framer OR their frame's flag into every
       FRAME_END (Spec 15.3).
     - Search-path bench, scenarios fault and fault-overlap: line-check
       errors of frames whose successors start before their FRAME_END, at
       least four such early starts required. Fails with one flag (22
       mismatches). Not run at the top level.
     - covered
   * - R63
     - The address step opens rows up to 4,096 (A12), and the simulation
       models of the SDRAM hold only the rows that frames use, so they stop
       on the first test access to a higher row.
     - minor
     - The models keep rows beyond their frame rows in a side store.
     - Top-level CI bench and frame-store bench: the interface test
       passes on the healthy models before any frame.
     - covered
   * - R64
     - The frame-number comparison that sets UNPAIRED wraps at 2^16. A
       camera that returns after exactly 65,536 sync periods with its first
       frame numbered one above its last clean frame is taken as paired,
       and the line check cannot see it, because the stored descriptor
       matches.
     - minor
     - The previous frame is forgotten at every missed step and at a clock
       loss.
     - Link-check bench (``sim/unit/link_check/run.sh``), case
       unpaired_after_65536_missed_periods; the release 1.0 link check and a
       copy without the fix fail it.
     - covered
   * - R65
     - Three claims of the first definition were wrong: a failed BA0 merges a
       camera's two banks, which the check sees only where the current
       write reaches a row before its read; a DQM line stuck at 0 after the
       test is never seen; and the test takes microseconds, not tens of
       them. The documents also lacked the new crossing, counters,
       registers, version and load figures.
     - minor
     - Spec 15 states each, and Spec 6, 7, 10 and 11.10 and Interface 3 and
       4 carry the change.
     - Documents: Spec 6.1, 6.4, 7.2, 7.4, 10, 11.10 and 15, Interface
       3.2, 3.4, 4.1 and 4.2.
     - covered
   * - R66
     - A line 0 that follows the previous frame's last line by one line
       period waited 63 to 82 us for that frame's last flush line, so the
       camera FIFO needed 4,096 entries and the design 154 EBR against 152.
       With lines taken between the live census's flush lines only, the
       previous-frame census still read the new frame after its last flush,
       and at the worst-case read time lines 9 to 15 waited up to 42.7 us,
       which a 2,048-entry FIFO cannot hold.
     - major
     - Flush lines only read the line buffers, and both census units take
       line k (k = 0 to 2) once flush k is done (Spec 6.3 and 7.4).
     - Search-path bench, cases boundary-16, boundary-30 and boundary-35
       and their later-lines results; top-level ``line_break`` with the
       camera FIFO's high water; the block RAM check of ``synth`` and the
       EBR check of the camera path's out-of-context run.
     - covered
   * - R67
     - A read reset loaded the camera FIFO's read pointer from the agreed
       commit sample in one cycle, so its Gray code changed in several bits,
       and the write side's synchronizer could capture a mix that reads as
       full and drops a line committed after the reset.
     - major
     - The read reset skips to its target one entry per search cycle (Spec
       10).
     - ``formal/camera_fifo``, task ``torn_capture`` with the write side's
       capture torn; camera unit bench, FIFO runs of
       ``camera_fifo_tb.v``.
     - covered
   * - R68
     - START hold, repeated START setup and STOP setup of the I2C master
       were one quarter (2.48 to 2.56 us), below Standard-mode.
     - minor
     - Those quarters run twice (Interface 6.1).
     - I2C unit bench, Standard-mode limits asserted at the pins on every
       transaction.
     - covered

3. Checked and Found Sound
==========================

The review recomputed the figures below and found no fault in them:

- the SDRAM load, 1,475 Mb/s, about 2,000 of 5,000 cycles per line with both
  cameras aligned (Spec 7.2),
- the Ethernet rate, about 523 Mb/s on the wire (Spec 7.3),
- the checker's single lookup per cycle and its ten-row backward ring
  (Interface 5),
- the pins per bank (32, 40, 32, 48, 14, 48, 32 and 13, 259 in all), the
  dedicated PLL and PCLK inputs and the edge-clock reach of each PLL,
- the VCO settings of the four PLLs (Spec 9.2),
- the latency of a normal frame (Spec 8).
