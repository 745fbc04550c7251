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
crossing, pin-delay and region checks on small planted inputs, the bit-exact
model and its unit tests, every unit testbench, Verilator lint of the whole
design, the top-level testbench against the model, synthesis with
`synth_ecp5`, packing for the device with nextpnr-ecp5 (with the checks of
the pin registers in IOLOGIC), and the planted-fault (mutation) rows of
`tests/cases/mutations.tsv`. It ends with a line `N passed, N failed`.
`.ci/run` installs what is missing from Debian's packages and checks that
yosys, nextpnr-ecp5 and ecppack are on the path.

The release runs are one target, run outside CI:

    make full

It runs the full-size 1280x800 top-level runs in Verilator for pan, shear and
random motion, the out-of-context runs of the units under `flow/ooc/`, line
coverage, the netlist smoke test, the four-state run, the protocol models,
place and route on four seeds with the floorplan, the routed crossing and
pin-delay checks of every seed, and the bitstream. Single
stages are `make pnr SEED=n`, `make pnr-seeds`, `make bitstream`,
`make placement` and `make model` (the Murphi models; needs Debian's `rumur`).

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
| `flow/`, `scripts/` | lint waivers, floorplan, out-of-context runs, report, pin, crossing and region checks |
| `doc/` | specification, interface, pinout, floorplan, flow, verification and review |
| `runs/` | records of place-and-route and out-of-context runs |

## 3. Status

The figures below come from commit 6dde519 and the runs named with them; the
place-and-route figures come from run 5 (commit 46e5947), whose only RTL
difference from 6dde519 is the asynchronous FIFO's registered reset state
(section 4, item 3). Records of every run are under `runs/`.

| Item | Result | Source |
|---|---|---|
| Pinout | 106 ports on 116 balls, banks, pairs, PLL and PCLK inputs checked against the package database | `scripts/check_pins.py`, first commit |
| Bit-exact model | 1280x800 pairs of pan, shear and random motion: invalid 0.24-1.03%, checked 65.7-93.8% | `make -C model full`, specification 5.4 |
| Protocol models | frame-store hand-over 21.4 million states, checker ring 15,224 states, no error; each design rule turned off is caught | `make model` |
| Unit testbenches | camera 24/0, search engine 22,426/0 (full rows), search path 18/0, checker 1,627,284/0 (12 lines) and 2,049,609/0 (800 lines), frame store 22/0, common cells 31 runs/0, system 4 benches/0, Ethernet port 17/0 (commit a7471e3), model 28/0 | `make test` stages |
| Top-level bench, CI mode (16-line frames, faults, resets, both ports) | 873 passed, 0 failed | `sim/top/run.sh ci` in a `.ci/run` rehearsal on a clean clone of 6dde519: 17 stages passed, 789 s |
| Top-level bench, long mode (all link faults) | 1,660 passed, 0 failed | `sim/top/run.sh long`, commit 8b1a984 RTL |
| Four-state run (Icarus), no unknown control output after reset | 7 passed, 0 failed | `sim/top/run.sh icarus`, commit 6fa20fb RTL |
| Full-size runs, 1280x800, three frames per camera, pan, shear and random | 3 x 9,667 passed, 0 failed; search row at most 3,285 cycles (36.5 us) against 3,600 (40 us); last vector 0.438 ms after the last line against 2 ms; checker FIFO peak 6 of 1,024 | `sim/top/run.sh --full`, commit 46e5947 RTL (also passed on 8b1a984 and a634b19) |
| Synthesis | 36,428 LUTs (27,226 LUT4 and 4,601 CCU2C, 43.6%), 45,580 FFs, 132 of 208 EBR, 4 PLLs, 106 ports | `make synth`, commit 46e5947 |
| Packing | every port on its ball and I/O type, 14 of 14 FREQUENCY statements applied | `make pack` |
| Engine alone | 4,927 LUTs, 125.8-139.7 MHz against 120 MHz (four seeds) | `flow/ooc/search_engine` |
| Checker alone | 1,793 LUTs, 20 EBR, 124.2-132.1 MHz against 100 MHz | `flow/ooc/checker` |
| Frame store alone | 2,425 LUT cells, 4 EBR placed; sys_clk 135.8-144.5 MHz against 166 MHz missed, search_clk 134.7-139.8 MHz against 120 MHz met (four seeds) | `flow/ooc/store`, commit dc01051 RTL, record SDRAM Pin Registers in IOLOGIC |
| SDRAM pin registers | 118 of 120 in IOLOGIC, A[12:11] tied low; the check fails on a netlist without the attribute | `make pack`, commits 301e4dc and e0c81bd |
| Ethernet port alone | 1,683 LUTs, 2 EBR; rgmii_rxc 175.0-203.9 MHz against 166.7 MHz met; clk 155.2-162.2 MHz against 166.7 MHz missed; check_clk 178.6-182.6 MHz against 100 MHz (four seeds); RGMII pins on their IDDRX1F and ODDRX1F cells only | `flow/ooc/ethernet_port`, commit a7471e3, `runs/ethernet_ooc` |
| Whole design, seed 1 | clk_search 105.9, clk_check 103.1, eth_a_rxc 125.45, eth_b_rxc 129.4, word clocks 136.1 and 129.6 MHz all met; clk_sys 98.9 MHz against 125 MHz missed; hold met on every clock (worst +0.228 ns) | run 5 |
| Bitstream | the routed seed 1 packs with ecppack | run 5 |

Met: the pinout and its checks, the model and its fractions, the protocol
models, every unit and top-level test listed above, the full-size rates and
latency in simulation, synthesis and packing for the device, hold, and every
clock of the committed seed except clk_sys. Open: clk_sys closure, and the
items of section 4.

## 4. Known Issues

1. **clk_sys misses 125 MHz.** Best 102.4 MHz (run 4, seed 2); 98.9 MHz on the
   committed seed (run 5). Four runs each removed a different cause (reset
   nets across the die, the register bank's one-cycle read, the frame-sync
   limit, unsynchronized bus pins, the framer's fetch). What remains is
   routing: the register bank's read mux spans the die, because the sys units
   sit along the top edge by the PHY pins and the frame store at the bottom.
   Next: a two-cycle read tree split by block, placement regions for the sys
   units. Other clocks meet on the committed seed but not on every seed
   (clk_search 86.6 and eth_b_rxc 121.8 MHz on seeds 2 and 3 of run 5).
2. **No place and route of the final RTL.** Run 5 used commit 46e5947. The
   final RTL differs from it in the FIFO reset state of item 3 and in the
   search path's registered store busy (commit 9d4ff09), neither of which has
   been placed and routed.
3. **Asynchronous FIFO reset state not placed and routed.** The FIFO's
   in-reset state and flags are registered again (commit dccf592). The frame
   that the checker testbench lost with the earlier registered state came
   from the testbench, which wrote a frame start at a fixed cycle count after
   a checker reset, on the last cycle in which the FIFO refuses writes
   (`runs/fifo_reset/record.rst`). No whole-design place and route includes
   the registered state yet.
4. **I/O timing is budgeted by hand, with assumed figures** (specification
   9.4). nextpnr times no pin path and models neither the global clock
   network's delay nor the I/O buffers. The SDRAM read window has 1.85 ns on
   each side only with SDRAM_CLOCK_SHIFT 17; clock_reset still holds 29,
   which leaves no setup at the input register in that budget. The camera
   sampling point assumes no skew between clock and data lanes; the IDDR71B
   bit order (Q6 first in time) is taken from the project's own model.
5. **Crossings not checked against the routed netlist** (design review R9).
6. **Release checks not run:** line coverage of the testbench, the gate-level
   smoke test on the synthesized netlist, and a release from a clean checkout
   (`make full`).
7. **Later release not built:** the best-to-second-best margin and the
   valid-pixel count. The engine with `MARGIN_ENABLE=1` takes 6,143 LUTs,
   143 over its 6,000 budget, and meets 120 MHz alone.
8. **Out-of-context guideline (a third above the clock):** the frame store
   reaches 135.8-144.5 MHz on clk_sys against 166 MHz (four seeds). Every
   worst path starts in the asynchronous FIFO's combinational reset state;
   with that state registered (an uncommitted copy), the four seeds reached
   149.1-162.5 MHz, three of them then limited by the FIFO's block RAM read
   into a fabric register (5.05 ns clock to output). The search path
   reaches 122.7-125.7 MHz against 120 MHz, with 0.2-0.4 ns to spare.
   reaches 144.9 MHz on clk_sys against 166 MHz; the search path 122.7-125.7
   MHz against 120 MHz, with 0.2-0.4 ns to spare. The Ethernet port's clk
   reaches 155.2-162.2 MHz against 166.7 MHz, on paths that start inside the
   framer's async_fifo: the block RAM read without its output register
   (5.05 ns clock to output) and the read-side reset decode
   (`runs/ethernet_ooc`).
   reaches 144.9 MHz on clk_sys against 166 MHz. The search path reaches
   148.9-157.6 MHz against 120 MHz on four seeds with the static placer
   (commit 9d4ff09, `runs/search_path_ooc/record.rst`).
9. **Frames cut by a search-domain reset:** the last six rows sent may hold
   invalid vectors where their windows reached past the cut (specification
   12.2); the top-level bench compares only their headers.
10. **A line with a CRC error** reaches the census before its trailer is
    checked; its frame is flagged ERROR and padded from the next line
    (specification 2.3).
11. **UNPAIRED frames** are compared by header only in the top-level bench,
    because their vectors depend on what the store held.
12. **Design review rows still open:** R3 (last vector of an error frame not
    measured against 2 ms), R9, R12, R15 (sys and Ethernet receive resets,
    and an access in the first cycle after a reset ends).
