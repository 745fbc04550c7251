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

Release 1.0 is commit 4747b51. Its release run, `make full` on a clean clone
of that commit with `build/` empty, passed 14 of its 17 stages in 62 minutes;
the three that failed are out-of-context guideline stages (section 4). Unless
a row names another source, the figures below come from that run, recorded
in `runs/release1_0/record.rst`. Later commits leave the RTL as it is. They
change documents, the camera path's out-of-context top, the placer of the
checker's out-of-context run and the common-cell testbench, and the rows
that rest on them name their commit. Records of every run are under `runs/`.

| Item | Result | Source |
|---|---|---|
| Pinout | 106 ports on 116 balls, banks, pairs, PLL and PCLK inputs checked against the package database | `scripts/check_pins.py`, in CI |
| Bit-exact model | 1280x800 pairs of pan, shear and random motion: invalid 0.24-1.03%, checked 65.7-93.8% | `make -C model full`, specification 5.4 |
| Protocol models | frame-store hand-over 21,368,318 states, checker ring 15,224 states, no error; each design rule turned off is caught | release run, `murphi` |
| Unit testbenches | camera 32/0, search engine 22,426/0 (full rows), search path 18/0, checker 1,767,652/0, frame store 3 benches/0, common cells 35 runs/0 (with the THRESHOLD and FILL_MIN copy time), system 12 runs/0 (register domain also on its netlist), Ethernet port 20/0 in each simulator | `.ci/run` rehearsal on a clean clone of fefcd1e, 20 stages passed, 994 s |
| Top-level bench, CI mode (16-line frames, faults, each reset alone, both ports, camera A bit order reversed) | 820 passed, 0 failed | release run (`coverage`), and the `.ci/run` rehearsal of fefcd1e |
| Top-level bench, long mode (all link faults, sys PLL lock loss, register, MDIO, I2C fault and bad command cases) | 1,943 passed, 0 failed | release run, `coverage` |
| Line coverage | 2,976 of 3,112 RTL lines, 95.6%, against 90%; 48 uncovered blocks, each with its reason | release run, `coverage`, `doc/verification.rst` 2 |
| Netlist smoke test | netlist 400 passed, 0 failed (four frames, sys reset by the pin); copy with one LUT inverted fails 140 checks; DP16KD model 99,995/0 and its crossed copy caught | release run, `netlist-smoke`, `doc/verification.rst` 3 |
| Four-state run (Icarus), no unknown control output after reset or before the first clk_reg edge | 59 passed, 0 failed; a copy without the frame-sync phase reset fails | release run, `four-state` |
| Full-size runs, 1280x800, three frames per camera | pan, shear and random 9,698 passed, 0 failed each; search row at most 3,285 cycles (36.5 us) against 3,600 (40 us); last vector 438.7 us after the last line against 2 ms; checker FIFO peak 6 of 1,024 | release run, `top-full` |
| Latency of frames closed early, full size | 438.7 us with a CRC error on line 799, 446.7 us with a line timeout over it, 438.7 us with a clock loss after it and 435.0 us inside it, MISSED sent 1.0 us after a dropped frame's period and the next frame 438.7 us, against 2 ms (pan close 9,682/0, loss 8,079/0, cut 9,690/0) | release run, `top-full`, design review R3 |
| Checker, 800 lines | 2,049,609 passed, 0 failed | release run, `checker-full` |
| Search path, full height | 19 passed, 0 failed; rows of 3,260 cycles against 3,600 | release run, `search-full` |
| Synthesis | 36,334 LUT4 (43.4%, 8,540 in carry chains), 47,932 FFs, 134 of 208 EBR, 4 PLLs, 106 ports | release run, `make synth` |
| Packing | every port on its ball and I/O type, 15 of 15 FREQUENCY statements applied, 118 SDRAM and 18 reg-domain pin registers in IOLOGIC | `make pack`, in CI |
| Register domain alone | 1,939 LUT cells, 2 EBR against 2,000 and 2; clk_reg 79.57 MHz against 66.7 MHz (seed 1) | release run, `ooc-registers` |
| Search path alone | 150.42 MHz against 120 MHz (seed 1) | release run, `ooc-search_path` |
| Engine alone | 4,927 LUTs; 133.83, 139.66, 137.51 and 125.77 MHz against 120 MHz | release run, `ooc-search_engine` |
| Camera path alone | word_clk 145.4, search_clk 140.6, monitor register side 181.4 MHz against 53.4, 120 and 166.7 MHz (seed 1) | `flow/ooc/camera`, commit 3facd37 (the release run timed it with two ports undriven) |
| Checker alone | 1,751 LUT cells, 20 EBR; clk 123.98, 126.97, 135.59 and 119.96 MHz against 100, search_clk 165.0-189.5 against 120 (heap placer) | `flow/ooc/checker`, commit fefcd1e; the release run's static placer did not converge on seeds 1 to 3 |
| Frame store alone | sys_clk 162.76, 158.40, 159.31 and 160.08 MHz against the 166 MHz guideline, missed; search_clk met | release run, `ooc-store` |
| Ethernet port alone | clk 162.92, 166.83, 161.39 and 165.48 MHz against the 166.7 MHz guideline, one seed met; rgmii_rxc 181.4-207.4 MHz met | release run, `ooc-ethernet_port` |
| Whole design, four seeds | every clock and hold met on all four seeds, the committed seed 2 among them: clk_sys 125.82, 139.37, 138.72 and 128.47 MHz against 125; clk_search 100.25, 96.25, 94.83 and 101.00 against 90; clk_check at least 109.1 against 75; clk_reg at least 79.3 against 50; receive clocks at least 150.0 against 125; word clocks at least 112.4 against 40; worst hold +0.228 ns | release run, `pnr-seeds` |
| Floorplan regions | every constrained cell in its region on all four seeds, after the repair step moved 3, 0, 1 and 0 cells | release run, `scripts/region_check.py` |
| Crossings in the routed delays | every pair of domains listed, synchronized and within its bound on all four seeds, 0 problems (35 table rows, 31 domain pairs, 16 dual-clock memories) | release run, `routed-checks` |
| Pin delays in the routed SDF | every pin of every interface has its delay, 0 problems, on all four seeds; figures in specification 9.4 | release run, `routed-checks` |
| Bitstream | the routed seed 2 packs with ecppack | release run, `bitstream` |

Met: the pinout and its checks, the model and its fractions, the protocol
models, every unit and top-level test listed above, the full-size rate and
latency in simulation with frames closed early, line coverage, the netlist
smoke test, the four-state run, synthesis and packing for the device with
the pin registers in IOLOGIC, every clock and hold on all four seeds with the
floorplan held, the routed crossing and pin-delay checks, and the bitstream.
Open: the out-of-context guideline of the frame store and the Ethernet port,
the later release, and the other items of section 4.

## 4. Known Issues

1. **Little clk_sys and clk_search margin on some placements.** The release
   run closes every clock on all four seeds, but seed 1 closes clk_sys by
   0.052 ns, and runs 9 to 11 gave clk_sys 117.5 to 139.4 MHz and clk_search
   86.1 to 101.5 MHz over nine placements of the same or a proven-equal RTL.
   The longest logic is the SDRAM controller's command decision (seven to
   ten LUT levels from the bank flags and timers to the next job and timer
   loads) and camera B's link-check frame counts in clk_search. Run 9 missed
   clk_sys on seed 1 at 121.08 MHz, so the committed seed became 2; run 10,
   with the controller's busy flags rewritten (proven equal), closed one seed
   of four and was returned (`runs/run9`, `runs/run10`, `runs/run11`).
2. **Out-of-context guideline (a third above the clock) missed on clk_sys:**
   the frame store reaches 158.40-162.76 MHz and the Ethernet port's clk
   161.39-166.83 MHz against 166 MHz in the release run. Both are limited by
   the block RAM read of the asynchronous FIFO without the block's own output
   register (5.05 ns clock to output); using that register needs another read
   stage in the FIFO (`runs/sys_logic_depth`). The release run's
   `ooc-checker` stage also failed, because the static placer did not
   converge on three seeds of the checker alone; the stage uses the heap
   placer since commit fefcd1e and meets on all four, which the release run
   did not include.
3. **I/O timing is budgeted with assumed device figures** (specification
   9.4). nextpnr's SDF writes no arcs for the I/O buffers and gives the global
   clock network no delay, so those parts of every interface budget stay
   assumed; the pad-to-IOLOGIC links come from the routed SDF. The SDRAM
   read window has 1.85 ns on each side with SDRAM_CLOCK_SHIFT 17 in that
   budget. The camera sampling point assumes no skew between clock and data
   lanes. No simulation checks the RGMII transmit clock phase (design review
   R11).
4. **The static placer leaves a few cells outside their regions.** The
   pre-route repair step moves them back (1 to 6 cells a seed in runs 9 to
   11), after which they are routed like other cells. Cells of a carry chain
   and distributed RAM are not moved; none strayed in those runs.
5. **Floorplan without the ports and the register domain.** Regions for them
   made the ports overflow (run 7b) or kept the static placer in strict
   legalisation for over 20 minutes on every seed (run 7c); only the camera
   halves and the store band are constrained (`doc/floorplan.rst`).
6. **Netlist smoke test is short.** It runs four 16-line frames and the sys
   reset by the pin. The domain soft resets need 11 frames and are not run on
   the netlist, and the forced first-cycle register accesses, the FIFO probe,
   the sys PLL lock force and the receive-reset wait reach inside the unit,
   so the netlist bench leaves them out (`doc/verification.rst` 3). Verilator
   reports circular logic on six multi-bit nets of the netlist, not examined.
7. **Uncovered blocks that need a model fault.** Eight of the 48 uncovered
   blocks (in `camera_rx.v`, `link_check.v`, `command_rx.v` and
   `flow_framer.v`) need faults that the camera head or PHY model cannot
   make, or a check-domain reset timed against the framer; their reasons
   are read from the code (`doc/verification.rst` 2.3).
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
    (853 of 994 s in the rehearsal of fefcd1e), over the four minutes aimed at for that stage.
12. **Design review:** R12 (later release) is open, and R11 (RGMII transmit
    clock phase) rests on the budget alone.
