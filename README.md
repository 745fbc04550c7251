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
crossing, pin-delay and region checks on small planted inputs, the region
repair on a small placed design with planted stray cells, the bit-exact
model and its unit tests, every unit testbench, Verilator lint of the whole
design, the top-level testbench against the model, synthesis with
`synth_ecp5`, packing for the device with nextpnr-ecp5 (with the checks of
the pin registers in IOLOGIC), and the planted-fault (mutation) rows of
`tests/cases/mutations.tsv`. It ends with a line `N passed, N failed`.
`.ci/run` installs what is missing from Debian's packages and checks that
yosys, nextpnr-ecp5 and ecppack are on the path.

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

Release 1.0 is not yet made: its release run from a clean checkout has not
been run (section 4). The figures below come from commit 6bba1e7 and the
runs named with them, unless a row names another commit. Commits 09db267,
b4dc697, 7128c69 and 82c393a have the same RTL and bench as 6bba1e7. Records of every
run are under `runs/`.

| Item | Result | Source |
|---|---|---|
| Pinout | 106 ports on 116 balls, banks, pairs, PLL and PCLK inputs checked against the package database | `scripts/check_pins.py`, first commit |
| Bit-exact model | 1280x800 pairs of pan, shear and random motion: invalid 0.24-1.03%, checked 65.7-93.8% | `make -C model full`, specification 5.4 |
| Protocol models | frame-store hand-over 21.4 million states, checker ring 15,224 states, no error; each design rule turned off is caught | `make model`, commit 6dde519 |
| Unit testbenches | camera 32/0, search engine 22,426/0 (full rows), search path 18/0, checker 1,767,652/0, frame store 3 benches/0, common cells 31 runs/0, system 12 runs/0 (register domain also on its netlist), Ethernet port 19/0 in each simulator | `make test` in a `.ci/run` rehearsal on a clean clone of 82c393a |
| Top-level bench, CI mode (16-line frames, faults, each reset alone, both ports, camera A bit order reversed) | 820 passed, 0 failed | `.ci/run` rehearsal on a clean clone of 82c393a, 19 stages passed, 982 s |
| Top-level bench, long mode (all link faults, sys PLL lock loss) | 1,864 passed, 0 failed | `make coverage`, commit 09db267 |
| Line coverage | 2,899 of 3,112 RTL lines, 93.2%, against 90% | `make coverage`, commit 09db267, `doc/verification.rst` |
| Four-state run (Icarus), no unknown control output after reset or before the first clk_reg edge | 59 passed, 0 failed; a copy without the frame-sync phase reset fails | `sim/top/four_state.sh`, commit 09db267 |
| Full-size runs, 1280x800, three frames per camera | pan 9,698 passed, 0 failed on commit b4dc697 (RTL of 6bba1e7): search row at most 3,285 cycles (36.5 us) against 3,600 (40 us), last vector 438.7 us after the last line against 2 ms, checker FIFO peak 6 of 1,024; random 9,667/0 on commit 9d4ff09 RTL; shear 9,667/0 on commit 46e5947 | `sim/top/run.sh full pan` |
| Latency of frames closed early, full size | 434.7-446.4 us from the last line against 2 ms (CRC error on line 799, line timeout, clock loss, frame after a missed one) | `sim/top/run.sh full pan` with the faults close, loss and cut, commit 3421620, design review R3 |
| Synthesis | 36,334 LUT4 (43.4%, 8,540 in carry chains), 47,932 FFs, 134 of 208 EBR, 4 PLLs, 106 ports | `make synth`, 6bba1e7 |
| Packing | every port on its ball and I/O type, 15 of 15 FREQUENCY statements applied, 118 SDRAM and 18 reg-domain pin registers in IOLOGIC | `make pack` |
| Register domain alone | 1,946 LUT cells, 2 EBR against 2,000 and 2; clk_reg 81.3-82.4 MHz against 66.7 MHz (four seeds) | `flow/ooc/registers`, `runs/registers_ooc` |
| Search path alone | 148.9-157.6 MHz against 120 MHz (four seeds) | `flow/ooc/search_path`, commit 9d4ff09 |
| Engine alone | 4,927 LUTs, 125.8-139.7 MHz against 120 MHz (four seeds) | `flow/ooc/search_engine` |
| Checker alone | 1,793 LUTs, 20 EBR, 124.2-132.1 MHz against 100 MHz | `flow/ooc/checker` |
| Frame store alone | sys_clk 162.8 and 158.4 MHz against 166 MHz missed (seeds 1 and 2), search_clk met | `flow/ooc/store`, `runs/sys_logic_depth` |
| Ethernet port alone | rgmii_rxc 175.0-203.9 MHz met; clk 161.8 and 167.0 MHz against 166.7 MHz (seeds 1 and 2) | `flow/ooc/ethernet_port`, `runs/ethernet_ooc`, `runs/sys_logic_depth` |
| Whole design, four seeds | every clock and hold met on all four seeds: clk_sys 130.67, 126.47, 129.40 and 128.02 MHz against 125; clk_search 100.50, 99.65, 95.23, 103.62 against 90; clk_check at least 108.2 against 75; clk_reg at least 79.7 against 50; receive clocks at least 146.6 against 125; word clocks at least 114.6 against 40; worst hold +0.228 ns. The region check fails on each seed (17 to 32 cells outside their regions) | run 8 |
| Crossings in the routed delays | every pair of domains listed, synchronized and within its bound on all four seeds, 0 problems (35 table rows, 31 domain pairs, 16 dual-clock memories) | `scripts/crossing_check.py` (`make routed-checks`), run 8 |
| Pin delays in the routed SDF | every pin of every interface has its delay, 0 problems, on all four seeds; figures in specification 9.4 | `scripts/io_delays.py` (`make routed-checks`), run 8 |
| Bitstream | the routed seed 1 packs with ecppack (6 s) | run 8 |

Met: the pinout and its checks, the model and its fractions, the protocol
models, every unit and top-level test listed above, the full-size rate and
latency in simulation, line coverage, the four-state run, synthesis and
packing for the device with the pin registers in IOLOGIC, every clock and
hold on all four seeds of run 8, and the routed crossing and pin-delay
checks. Open: the release run, the region check of the floorplan, and the
items of section 4.

## 4. Known Issues

1. **Release 1.0 not made.** `make full` has not been run from a clean
   checkout of one commit. Its stages were run one by one on commits whose
   RTL and bench are those of run 8 (section 3), except the shear and random
   full-size runs, the out-of-context runs of the search engine and the
   checker, and the protocol models, which date from earlier RTL.
2. **The static placer does not keep every cell in its region.** On run 8,
   17 to 32 of about 78,000 constrained cells per seed lie outside their
   regions, so the `pnr` stage counts every seed as failed although nextpnr
   meets every clock and hold on all four. Most are LUTs of the register
   bank's decode that synthesis named after a camera path's soft-reset and
   bit-order nets; the rest lie one tile past a region's edge
   (`runs/run8/record.rst`). For the same reason `make bitstream` does not
   take seed 1 as closed, and runs it again; the bitstream of run 8 was
   packed with ecppack from the routed seed 1 directly.
3. **I/O timing is budgeted with assumed device figures** (specification
   9.4). nextpnr's SDF writes no arcs for the I/O buffers and gives the global
   clock network no delay, so those parts of every interface budget stay
   assumed; the pad-to-IOLOGIC links come from the routed SDF. The SDRAM
   read window has 1.85 ns on each side with SDRAM_CLOCK_SHIFT 17 in that
   budget. The camera sampling point assumes no skew between clock and data
   lanes.
4. **Netlist smoke test does not build with the present bench.** The reset
   cases of the `ci` mode force and read nets inside the unit that the
   flattened netlist does not have. It last passed (299 passed, 0 failed,
   four frames) on the RTL of commit 869de0b (`doc/verification.rst`,
   section 3.3).
5. **Uncovered blocks without a reason.** Line coverage is 93.2%, but the
   reasons of `doc/verification.rst` section 2.3 were given for the 61
   uncovered blocks of commit 0c2a1e2; the run at 09db267 leaves 62, whose
   changed blocks have no reason or test yet.
6. **Out-of-context guideline (a third above the clock) missed on clk_sys:**
   the frame store reaches 158.4-162.8 MHz and the Ethernet port's clk
   161.8-167.0 MHz against 166 MHz. Both are limited by the block RAM read of
   the asynchronous FIFO without the block's own output register (5.05 ns
   clock to output); using that register needs another read stage in the
   FIFO (`runs/sys_logic_depth`).
7. **Floorplan without the ports and the register domain.** Regions for them
   made the ports overflow (run 7b) or kept the static placer in strict
   legalisation for over 20 minutes on every seed (run 7c); only the camera
   halves and the store band are constrained (`doc/floorplan.rst`).
8. **Later release not built:** the best-to-second-best margin and the
   valid-pixel count. The engine with `MARGIN_ENABLE=1` takes 6,143 LUTs,
   143 over its 6,000 budget, and meets 120 MHz alone; the checker would need
   about 26 EBR (design review R12).
9. **Frames cut by a search-domain reset:** in the last six rows sent, the
    filled and invalid vectors depend on how many backward rows reached the
    checker before the cut, which specification 12.2 leaves undefined; the
    top-level bench compares the checked vectors there and the rows before
    them in full.
10. **A line with a CRC error** reaches the census before its trailer is
    checked; its frame is flagged ERROR and padded from the next line
    (specification 2.3). A LINK_CONTROL change while a link runs sends the
    rest of the line in flight in the wrong order the same way.
11. **CI time.** The top-level bench takes about 14 minutes of the CI run
    (982 s in all on 82c393a), over the four minutes aimed at for that
    stage.
12. **Design review row still open:** R12 (later release).
