<!-- ======================================================================== -->
<!-- README.md : risnjak-of census optical-flow unit                           -->
<!-- ======================================================================== -->

# risnjak-of

risnjak-of is the production image of a two-camera census optical-flow unit on
an LFE5U-85F, speed grade 7, in the CABGA554 package. Two 7:1 LVDS camera heads
(1280x800, 12-bit, 30 frames/s) feed it. For each camera it censuses every
frame with a 16-bit descriptor over a 7x7 window, runs a forward and a
backward Hamming search over +/-12 by +/-4 pixels, checks each forward vector
against the backward vector at its endpoint, fills holes from checked
neighbours, and sends one checked forward flow field per camera as UDP
datagrams on its own Gigabit Ethernet port (RGMII). The previous frame is held
in a 32-bit SDR SDRAM. Everything is written in Verilog.

The design is described in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, the pins in `doc/pinout.rst`, the
placement regions in `doc/floorplan.rst`, the flow in `doc/flow.rst`, the
release checks in `doc/verification.rst` and the review of the plan in
`doc/design_review.rst`.

## 1. Build and Test

The test command, which `.ci/run` calls, is:

    make test

It runs the pin check and its planted faults, the self-tests of the routed
crossing, pin-delay and region checks and of the synthesis summary on small
planted inputs, the region
repair on a small placed design with planted stray cells, the bit-exact
model and its unit tests, the self-tests of the simulation models in
`sim/models/`, every unit testbench, Verilator lint of the whole
design, the SymbiYosys proofs of the camera FIFO's pointer compare and of
its read reset under torn pointer captures, with their planted faults, the
top-level testbench against the model, synthesis with `synth_ecp5` (which
fails above the 152 block RAMs of the requirements), packing for the device with nextpnr-ecp5 (with the checks of
the pin registers in IOLOGIC), and the planted-fault (mutation) rows of
`tests/cases/mutations.tsv`. It ends with a line `N passed, N failed`.
`.ci/run` installs what is missing from Debian's packages and checks that
yosys, nextpnr-ecp5 and ecppack are on the path. The proof stage fails when
sby, yosys-smtbmc or yices-smt2 is missing.

The release runs are one target, run outside CI:

    make full

It runs the netlist smoke test, place and route on four seeds with the
floorplan, the full-size 1280x800 top-level runs in Verilator (pan, shear and
random motion, and pan with frames closed early by a CRC error, a line
timeout, a clock loss and a missed frame), line coverage, the out-of-context
runs of the units under `flow/ooc/`, the 800-line checker case, the
full-height search path run, the four-state run, the protocol models, the
routed crossing and pin-delay checks of every seed, and the bitstream of the
committed seed (2). `FULL_JOBS` (default 4) sets how many stages run at
once. Single stages are `make pnr SEED=n`, `make pnr-seeds`,
`make bitstream`, `make placement` and `make model` (the Murphi models; needs
Debian's `rumur`).

`build/` may be a link to a folder outside the checkout; every stage redoes
its work only when the content of its inputs changes. No bitstream, netlist or
log is committed. `runs/` keeps a short record of each run that decided
something.

## 2. Repository

| Path | Content |
|---|---|
| `rtl/` | the design; `risnjak_top.v` is the top level |
| `constraints/risnjak.lpf` | pins, I/O standards and clocks of the board |
| `model/` | bit-exact C++ model, sequence generator and their unit tests |
| `tests/cases/` | generator configurations, hand-worked cases, mutation table |
| `sim/models/` | simulation models of the ECP5 cells, SDRAM, PHY and camera head |
| `sim/unit/`, `sim/top/` | unit testbenches and the top-level testbench |
| `sim/gate/` | netlist smoke test and its block RAM model |
| `murphi/` | protocol models of the frame-store hand-over and the checker ring |
| `flow/`, `scripts/` | lint waivers, floorplan and region repair, out-of-context runs, report, pin, crossing and region checks |
| `doc/` | specification, interface, pinout, floorplan, flow, verification and review |
| `runs/` | records of place-and-route and out-of-context runs |

## 3. Status

Release 2.0 is commit 67a82ad, and release 1.0 is commit 4747b51. Release
2.0 adds the best-to-second-best match margin to every vector word and the
valid-pixel count to every end-of-frame datagram (datagram version 2,
VERSION 0x00020000), on the pins and clocks of release 1.0 (the constraint
file is unchanged). Its release run, `make full` on a clean clone of 67a82ad
with `build/` empty, passed 14 of its 17 stages in 65 minutes. It closed
every clock and hold on all four seeds with every constrained cell in its
region; the stages that failed are out-of-context figures against the
requirements table and the guideline (section 4). Unless a row names another
source, the figures of the release 2.0 table below come from that run,
recorded in `runs/release2_0/record.rst`. Records of every run are under
`runs/`; runs that name a commit outside the history are explained in
`doc/verification.rst` 8.

The release 2.1 function is in the RTL but is not released: an SDRAM
interface test after every initialization and a CRC-32 check word on every
stored line, reported through STORE_FAULT (end-of-frame status bit 6), the
per-camera STORE_ERRORS counters and the STORE_TEST registers (datagram
version 3, VERSION 0x00020100, specification 15). It is tested by the
frame-store fault bench, the unit benches and the top-level bench's
`store_check` and `store_test` scenarios in CI.

The current RTL (commit 72dbd9f) also holds every camera line start until
the census can take it, so a line that breaks in its first pixels and a
frame that follows the previous one with no vertical blanking are delivered
equal to the model. Lines 0 to 2 of such a frame are taken between the
previous frame's flush lines, so the camera FIFO is 2,048 x 18 and the
design takes 150 of the 152 block RAMs. A read reset of the camera FIFO
skips to an agreed commit one entry at a time, so the write side never sees
a mixed read pointer, a MISSED record carries CLOCK_LOST for a loss at any
time in its period, and the I2C master frees a head in any state before a
START and meets the Standard-mode START and STOP times. The figures of that
RTL are given below. Its later commits change tests, documents and run
records only.

| Item | Result | Source |
|---|---|---|
| Whole design, four seeds | every clock and hold met on all four seeds, the committed seed 2 among them: clk_sys 147.62, 144.55, 141.94 and 132.82 MHz against 125; clk_search 101.35, 94.83, 105.55 and 93.57 against 90; clk_check at least 83.51 against 75; clk_reg at least 77.82 against 50; receive clocks at least 138.10 against 125; word clocks at least 113.19 against 40; worst hold +0.228 ns | run 21, RTL of commit 72dbd9f, `runs/run21` |
| Synthesis | 41,533 LUT4 (9,140 in carry chains), 51,726 FFs, 150 of 208 EBR against the 152 budgeted, checked by the `synth` stage | run 21 |
| Floorplan, crossings, pin delays | every constrained cell in its region on all four seeds; crossing check 0 problems (37 table rows, 31 domain pairs, 20 dual-clock memories) and pin-delay check 0 problems on every seed | run 21, `routed-checks` |
| Bitstream | the routed seed 2 packs with ecppack | run 21, `bitstream` |
| Camera path alone | receiver 472 LUTs of 1,000 and 2 EBR of 2 with the FIFO built as instanced; word_clk 143.0, search_clk 140.4, sys_clk 190.8 MHz against 53.4, 120 and 166.7 | `flow/ooc/camera/run_ooc.sh` on commit 40a9ed6, seed 1 |
| Top-level bench, CI mode | 2,865 passed, 0 failed: `ci` 941, `store_check` 529, `store_test` 478, `line_break` 917 (broken lines, frames with no blanking, clock loss in missed periods, camera FIFO high water 1,282 of 2,048 with no line dropped), no RTL simulation check fired | `sim/top/run.sh --ci` on the RTL of run 21 |
| Line hold at a frame boundary | search-path unit bench 27 passed, 0 failed: lines 0 to 2 wait at most 0, 0.5 and 6.1 us at read times of 16.3, 29.7 and 35.4 us, and no later line waits | `sim/unit/search_path/run.sh` on the RTL of run 21, `doc/verification.rst` 10 |
| Camera FIFO | proof 6 passed, 0 failed: compare (k-induction, 2,048 entries), torn commit and read captures (PDR, 2 entries), three planted faults fail; camera unit bench 42 passed, 0 failed with the FIFO read-reset bench at 2,048 and 4,096 entries | `formal/camera_fifo/run.sh` and `sim/unit/camera/run_tests.sh` on the RTL of run 21, `doc/verification.rst` 9 and 11 |
| I2C master | every Standard-mode time asserted at the pins on every transaction of the unit bench, 15 passed, 0 failed in Icarus and Verilator: START hold 4.96 us, repeated START and STOP setup 5.04 us, SCL low 4.96 us, high 5.04 us, bus free at least 12.40 us | `sim/unit/system/run.sh` on the RTL of run 21 |
| Top-level bench, long mode | 2,176 passed, 0 failed | `sim/top/run.sh long` on commit fd93ac2, before the mends of run 21 |
| CI rehearsal | 26 stages passed, 0 failed, 2,293 s on a machine shared with place and route and simulation jobs (top-level bench 1,922 s, mutation 1,045 s); camera unit bench 42 passed with the FIFO read-reset bench, camera FIFO proof 6 passed, search-path unit bench 27 passed | `.ci/run` on a clean clone of commit 40a9ed6 with an empty HOME |

The table below gives the figures of release 2.0.

| Item | Result | Source |
|---|---|---|
| Pinout | 106 ports on 116 balls, banks, pairs, PLL and PCLK inputs checked against the package database; constraint file identical to release 1.0 | `scripts/check_pins.py`, in CI |
| Bit-exact model | 1280x800 pairs of pan, shear and random motion: invalid 0.24-1.03%, checked 65.7-93.8%, valid-pixel count 1,013,445-1,021,518, mean checked margin 0.82-1.68 | `make -C model full` on commit 73c0312, specification 5.4 |
| Protocol models | frame-store hand-over 21,368,318 states, checker ring 15,224 states, no error; each design rule turned off is caught | release run, `murphi` |
| CI rehearsal | `.ci/run` on a clean clone of 67a82ad with an empty HOME: 22 stages passed, 0 failed, 1,837 s beside the release run (top-level bench 1,549 s); on 31aa75c (documents changed only) 22 passed, 0 failed, 906 s on an otherwise idle machine (top-level bench 791 s) | `.ci/run`, commits 67a82ad and 31aa75c |
| Top-level bench, CI mode | 896 passed, 0 failed, every vector word with its margin, every end-of-frame count against its rows and the model | release run, `coverage` |
| Top-level bench, long mode | 2,125 passed, 0 failed, with ABORTED, UNPAIRED and MISSED datagrams | release run, `coverage` |
| Line coverage | 2,957 of 3,086 RTL lines, 95.8%, against 90%; 44 uncovered blocks, each with its reason | release run, `coverage`, `doc/verification.rst` 2 |
| Netlist smoke test | netlist 436 passed, 0 failed (four frames, sys reset by the pin, margins and counts compared); copy with one LUT inverted fails 145 checks; DP16KD model 99,995/0 and its crossed copy caught | release run, `netlist-smoke`, `doc/verification.rst` 3 |
| Four-state run (Icarus) | 59 passed, 0 failed; a copy without the frame-sync phase reset fails | release run, `four-state` |
| Full-size runs, 1280x800, three frames per camera | pan, shear and random 9,720 passed, 0 failed each; search row at most 3,285 cycles (36.5 us) against 3,600 (40 us); last end-of-frame datagram 438.8 us after the last line against 2 ms; checker FIFO peak 6 of 1,024 | release run, `top-full` |
| Latency of frames closed early, full size | 438.7 us with a CRC error on line 799, 446.7 us with a line timeout, 435.0 us with a clock loss inside line 799, MISSED sent 1.0 us after a dropped frame's period (pan close 9,704/0, loss 8,105/0, cut 9,712/0) | release run, `top-full` |
| Search path, full height | 19 passed, 0 failed; rows of 3,260 cycles against 3,600, margins compared | release run, `search-full` |
| Checker, 800 lines | 2,049,609 passed, 0 failed, a frame closed early among them | release run, `checker-full` |
| Synthesis | 39,527 LUT4 (47.3%, 9,084 in carry chains), 50,468 FFs, 150 of 208 EBR, 4 PLLs, 106 ports | release run, `pnr-seeds` |
| Engine alone | 6,145 LUTs against 6,000; 135.65, 142.65, 124.24 and 136.87 MHz against 120 | release run, `ooc-search_engine` |
| Checker alone | 1,838 LUT cells, 26 EBR against 24; clk 131.34-142.53 MHz against 100, search_clk 166.75-179.69 against 120 | release run, `ooc-checker` |
| Search path alone | 150.42 MHz against 120 MHz (seed 1) | release run, `ooc-search_path` |
| Camera path alone | word_clk 147.4, search_clk 147.2, sys_clk 184.8 MHz against 53.4, 120 and 166.7 MHz | release run, `ooc-camera` |
| Register domain alone | 1,949 LUT cells, 2 EBR; clk_reg 79.52 MHz against 66.7 MHz | release run, `ooc-registers` |
| Frame store alone | sys_clk 179.44, 164.58, 179.79 and 145.75 MHz against 166, seeds 2 and 4 missed; search_clk met | release run, `ooc-store` |
| Ethernet port alone | clk 174.16-181.03, rgmii_rxc 192.16-211.01 MHz against 166.7, check_clk at least 197.55 against 100, all met; 1,955 LUTs, 2 EBR | release run, `ooc-ethernet_port` |
| Whole design, four seeds | every clock and hold met on all four seeds, the committed seed 2 among them: clk_sys 138.14, 134.39, 126.79 and 137.02 MHz against 125; clk_search 95.86, 94.76, 104.16 and 97.13 against 90; clk_check at least 111.16 against 75; clk_reg at least 77.83 against 50; receive clocks at least 140.83 against 125; word clocks at least 121.37 against 40; worst hold +0.228 ns | release run, `pnr-seeds` |
| Floorplan regions | every constrained cell in its region on all four seeds, after the repair step moved 1, 0, 0 and 1 cells | release run, `scripts/region_check.py` |
| Crossings in the routed delays | every pair of domains listed, synchronized and within its bound on all four seeds, 0 problems (35 table rows, 31 domain pairs, 20 dual-clock memories) | release run, `routed-checks` |
| Pin delays in the routed SDF | every pin of every interface has its delay, 0 problems, on all four seeds; figures in specification 9.4 | release run, `routed-checks` |
| Bitstream | the routed seed 2 packs with ecppack | release run, `bitstream` |

Met: the pinout and its checks, the model with the margin and count, the
protocol models, the top-level tests with every vector word and count
compared, the full-size rate and latency in simulation with frames closed
early, line coverage, the netlist smoke test, the four-state run, synthesis,
every clock and hold on all four seeds with the floorplan held, the routed
crossing and pin-delay checks, and the bitstream. Open: the engine's LUT and
the checker's EBR figures against the requirements table, the frame store's
out-of-context guideline, and the other items of section 4. On the current
RTL, run 21 meets every clock and hold on all four seeds with the region,
crossing and pin-delay checks passed and the committed seed packed, the
design takes 150 of the 152 block RAMs, and the CI benches pass. No release
run was made on it (section 4). No ECO or metal-change script or patch
exists in the tree, because no layout has needed one.

## 4. Known Issues

1. **Requirements-table figures missed, as measured.** One engine takes 6,145
   LUTs against 6,000 with the margin, and each checker 26 EBR against 24,
   because no block shape holds 1,280 entries of 14 bits (specification 7.5
   and 14, design review R36 and R37). The `ooc-search_engine` and
   `ooc-checker` stages fail on these figures while their clocks are met.
   The whole design takes 150 EBR of the 152 budgeted (run 21). With the
   interface test and the two CRCs of each search-side port, the frame store
   takes 3,869 placed LUT cells against 3,000 (`runs/store_release21`), and
   the `ooc-store` stage fails on that figure on every seed.
2. **Out-of-context guideline (a third above the clock) missed on clk_sys**
   by the frame store on two seeds of four (155.18 and 164.99 MHz against
   166 on the release 2.1 RTL, 164.58 and 145.75 in release 2.0). The
   controller's remaining five-level decisions are now taken a cycle ahead
   and the controller alone reaches 199.60 MHz; the worst paths of all four
   seeds lie in the write FIFO's read side (`runs/store_release21`), with
   the FIFO blocks' output register in use (`runs/fifo_output_register`).
   The Ethernet port meets it on all four seeds since its reply bytes come
   from a shift register.
3. **I/O timing is budgeted with assumed device figures** (specification
   9.4). nextpnr's SDF writes no arcs for the I/O buffers and gives the global
   clock network no delay, so those parts of every interface budget stay
   assumed; the pad-to-IOLOGIC links come from the routed SDF. The camera
   sampling point assumes no skew between clock and data lanes. The PHY model
   checks the RGMII transmit clock phase against that budget's figures, with
   its assumed skew (design review R11).
4. **The static placer leaves a few cells outside their regions.** The
   pre-route repair step moves them back (0 to 1 cells a seed in the release
   run). Cells of a carry chain and distributed RAM are not moved; none
   strayed in that run. A block RAM whose region's sites are all taken
   cannot be moved back: in run 16 two framer FIFO blocks held to parts of
   row 22 failed the region check that way, and the release floorplan gives
   the top units' blocks the whole row.
5. **The static placer can stay in strict legalisation on one seed.** Seed 1
   of run 19 and seed 4 of run 21a (commit 787b748) did not leave "Strict
   legalising" in 45 and 70 minutes and were stopped, while the other seeds
   of those runs routed; camera A's region was about 72% full of flip-flops.
   Run 20 and run 21 routed all four seeds. The cause inside the placer was
   not found, so a release run can need its stalled seed run again.
6. **Netlist smoke test is short.** It runs four 16-line frames and the sys
   reset by the pin. The domain soft resets need 11 frames and are not run on
   the netlist, and the forced first-cycle register accesses, the FIFO probe,
   the sys PLL lock force and the receive-reset wait reach inside the unit,
   so the netlist bench leaves them out (`doc/verification.rst` 3). Verilator's
   circular-logic warnings on six multi-bit nets of the netlist are false
   loops (`doc/verification.rst` 3.4).
7. **Uncovered blocks that need a model fault.** Some uncovered blocks (in
   `camera_rx.v`, `command_rx.v` and `flow_framer.v`) need faults that the
   camera head or PHY model cannot make, or a check-domain reset timed
   against the framer; their reasons are read from the code
   (`doc/verification.rst` 2.3).
8. **Frames cut by a search-domain reset:** in the last six rows sent, the
   filled and invalid vectors depend on how many backward rows reached the
   checker before the cut, which specification 12.2 leaves undefined; the
   top-level bench compares the checked vectors there and the rows before
   them in full. The valid-pixel count of such a frame is checked against
   its row datagrams only.
9. **A line with a CRC error** reaches the census before its trailer is
   checked; its frame is flagged ERROR and padded from the next line
   (specification 2.3). A LINK_CONTROL change while a link runs sends the
   rest of the line in flight in the wrong order the same way.
10. **CI time.** `make test` now runs 26 stages. The rehearsal of commit
    ff6f4f0 passed its 25 stages in 525 s on an otherwise idle machine, and
    the rehearsals of commits 40a9ed6 and 7fc33c6 passed all 26 in 2,293 s
    (beside place and route jobs) and 2,324 s (alone; top-level bench
    1,990 s, mutation 1,104 s), over the twenty-minute aim. Under load the run is
    slower (release 2.0's rehearsals took up to 1,837 s beside a release
    run), so the run is within twenty minutes only on a lightly loaded
    machine.
11. **The full-size model cases request no checks.** `pan_full`, `shear_full`
    and `random_full` are measurements for specification 5.4 and print "no
    checks requested"; the short cases must request a check.
12. **Runs named by commits outside the history.** Some records and figures
    name commits that are not in the repository's history; their changes
    are in commits 514166b to 027bdb0, and those runs were not repeated
    unless a later run names a commit of the history (`doc/verification.rst`
    8). The figures of this README come from runs of commits in the history.
13. **Release 2.1 is not made.** The release 2.1 function, the local reset
    copies, the store's decisions taken a cycle ahead, the camera FIFO proof
    and the mends of run 21 are in, but no release run was made on them: the
    full-size runs, coverage, the netlist smoke test with the interface
    test's result, the four-state run, the Murphi models and the
    out-of-context runs other than the camera path's were not run on the
    current RTL (run 21 made place and route and the routed checks). The
    Murphi model of the frame-store hand-over does not hold the check burst.
14. **Store-fault cases tested at unit level only.** A line-check error before
    a missed period (design review R61) and errors of a frame whose successor
    starts before its end (R62) are tested in the Ethernet port and search
    path benches, and a bank line failing after initialization (R52) in the
    frame-store fault bench, not in the top-level bench.
15. **Address faults and the mode register.** The mode register is loaded
    through the address lines, so a fault on A4 to A6 can also change the
    CAS latency that a device uses. The simulation models take the mode as
    driven, so the lines that the interface test reports for such a fault on
    a board can differ from those of the models (specification 15.1).
16. **A bench's own wall-clock limit can turn load into a catch.** The
    mutation run counts a row as caught when its check fails by its own
    exit, and a bench that stops a correct but slowed run at its wall-clock
    limit (the frame-store bench's 1,800 s) exits failing. The frame-store
    rows take about nine minutes alone, so this needs the machine about
    three times slower than idle. It follows from reasoning, not from a run.
    The camera FIFO proof's `torn_capture` ran past its 300 s limit once
    under a load average of 20 to 28, which fails the stage.
17. **Reach of the tests of the link-check, line-hold and I2C mends.** The
    link check's random lockstep bench drives line_ready low only where
    release 1.0 reads it, so the hold of camera lines is tested by the
    directed unit cases and the top-level `line_break` scenario, which breaks
    lines 4, 13 and 15 at pixels 0, 22 and 100 only. The waits of lines 0 to
    2 at a frame boundary are tested in the search-path unit bench at three
    fixed read times; the top-level bench runs the store at camera pace only,
    where each camera FIFO peaks at 1,282 records. The I2C bench's retry
    after a reported failure did not run on the RTL, because every recovery
    there succeeded at the first write.
18. **Camera FIFO read reset: what the proof leaves out.** The torn-capture
    proof is made at 2 entries and the compare proof at 2,048; registers
    with a declared power-up value are proved from that value only. A reg
    reset clears the write pointers and can leave the read pointer more than
    the depth ahead of the commit; a read reset then loads the agreed commit
    at once, a jump of several code bits that is safe because the camera
    reset holds the write side for at least 30 us (specification 10). That
    is a timing argument, run in the camera FIFO bench (`fifo_reg`) but not
    proved. A reg reset so short that the read reset ends before the cleared
    commit arrives would leave the pointer ahead; this case is not tested.
    After a search reset the FIFO shows empty for up to 2,051 search cycles
    (22.8 us) while it skips, also when records after the target are
    already committed. The link check reads that flag in its drain after a
    clock loss, so a loss declared during the skip does not wait for those
    records. This follows from reading the RTL and was not tested.
