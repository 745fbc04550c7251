.. ============================================================================
.. record.rst : release run of release 2.0
.. ============================================================================

=========================
Release 2.0: Release Run
=========================

1. Run
======

``make full FULL_JOBS=5`` on a clean clone of commit 67a82ad, with
``build/`` empty, from 15:56 to 17:02 (five stages at once, with a CI
rehearsal of the same commit beside it). The RTL is that of release 2: the
match margin in every vector word and the valid-pixel count in every
end-of-frame datagram (risnjak-of Specification, sections 4.3, 5.3, 5.5 and
14), with the output-register FIFO blocks, the registered link check, the
SDRAM controller's command decision a cycle ahead, the camera FIFO's pointer
compare on registered Gray codes and the reply bytes from a shift register.
The floorplan holds the camera halves from Y 17, the store band, and the top
band for both ports and the register domain with their block RAM in row 22
(risnjak-of Floorplan, section 3). The summary of the target is given below.

::

  pass   netlist-smoke              3872 s
  pass   pnr-seeds                  3138 s
  pass   top-full                   3151 s
  pass   coverage                   2994 s
  pass   ooc-camera                   31 s
  fail   ooc-checker                  75 s
  pass   ooc-ethernet_port           135 s
  pass   ooc-registers                73 s
  fail   ooc-search_engine           379 s
  pass   ooc-search_path             281 s
  fail   ooc-store                   148 s
  pass   checker-full                 61 s
  pass   search-full                 371 s
  pass   four-state                  135 s
  pass   murphi                       60 s
  pass   routed-checks                86 s
  pass   bitstream                    11 s
  14 passed, 3 failed

A first ``make full`` on commit 73c0312 (the same RTL, floorplan and tests)
failed two stages that this run passes: ``murphi``, because ``rumur`` was not
installed on the machine (it was installed from Debian's packages before
this run), and ``routed-checks``, because the crossing check did not know
the reply's new payload shift register, which is loaded at the grant beside
``reply_copy`` under the same handshake (158 problems on that register's
inputs; commit 67a82ad names it in the reply capture rule). Its other stages
gave the figures below, except the netlist smoke test, which was stopped.

2. Place and Route
==================

Every clock and hold closes on all four seeds, as in release 1.0, and the
placements are those of run 17b (same netlist and floorplan).

==============  ==========  ======  ======  ======  ======  ============  ==============
Clock           Constraint  Seed 1  Seed 2  Seed 3  Seed 4  First run of  Release 1.0
                                                            release 2
==============  ==========  ======  ======  ======  ======  ============  ==============
clk_sys         125         138.14  134.39  126.79  137.02  122.47-140.19 125.82-139.37
clk_search      90          95.86   94.76   104.16  97.13   87.34-115.00  94.83-101.00
clk_check       75          114.57  114.72  111.16  115.31  96.96-113.40  109.12-114.74
clk_reg         50          79.54   77.83   79.12   78.95   79.35-84.53   79.26-80.91
eth_a_rxc       125         169.00  140.83  175.90  153.56  147.10-162.31 149.99-171.09
eth_b_rxc       125         167.95  156.52  162.28  171.12  150.04-160.21 150.88-155.96
cam_a_clk_word  40          128.70  136.02  128.42  141.22  113.42-137.31 123.20-125.99
cam_b_clk_word  40          126.86  128.88  121.37  128.25  129.40-138.62 112.35-121.45
==============  ==========  ======  ======  ======  ======  ============  ==============

::

  seed 1: pass, worst setup slack +0.679 ns, worst hold slack +0.228 ns
  seed 2: pass, worst setup slack +0.558 ns, worst hold slack +0.428 ns
  seed 3: pass, worst setup slack +0.113 ns, worst hold slack +0.228 ns
  seed 4: pass, worst setup slack +0.702 ns, worst hold slack +0.228 ns
  4 of 4 seeds close

The first run of release 2 is that of commit 6268cd9 (``runs/release2_first``,
a commit outside the history). The resources are compared below with release
1.0 (synthesis, and the packed cells of seed 2).

=================  ===========  ===========
Resource           Release 1.0  Release 2.0
=================  ===========  ===========
LUT4 (synthesis)   36,334       39,527
FF (synthesis)     47,932       50,468
DP16KD             134          150
TRELLIS_COMB       not kept     45,237
=================  ===========  ===========

The repair step moved 1, 0, 0 and 1 cells, and the region check passed on
every seed. On every seed the crossing check passed with 0 problems (35
table rows, 31 domain pairs, 20 dual-clock memories) and the pin-delay check
with 0 problems. ecppack packed seed 2's routed configuration, and
``placement.png`` is that seed's placement. The constraint file is the same
as release 1.0's (``git diff 4747b51 67a82ad -- constraints`` is empty).

The worst paths are those of run 17b: on seed 3, clk_sys from port A's sys
reset flip-flop (75,16) through the framer FIFO's read accept to its block's
enable at (6,22), 7.89 ns of which 6.37 ns routing; on seed 2, clk_search
from the search reset's flip-flop through the link check into its clean
count, 10.55 ns of which 7.87 ns routing.

3. Simulation
=============

The six full-size runs (1280x800, three frames a camera) passed 56,681
checks with 0 failed: pan, shear and random 9,720 each, pan close 9,704, pan
loss 8,105, pan cut 9,712. Every vector word is compared with the model,
margin included, and every end-of-frame count with the frame's row
datagrams and, where the model defines the frame, with the model. Every
search row took at most 3,285 cycles (36.5 us) against 3,600 (40 us), and the
checker FIFO peaked at 6 entries. The last end-of-frame datagram of a clean
frame left 438.7 to 438.8 us after the last line, against 2 ms; with a CRC
error on line 799 438.7 us, with a line timeout 446.7 us (bound 560.0 us),
with camera A's clock lost after its last line 438.7 us and inside line 799
435.0 us, and camera B's dropped frame sent MISSED 1.0 us after its period.

Line coverage of the ``ci`` run (896 passed, 0 failed) and the ``long`` run
(2,125 passed, 0 failed) was 2,957 of 3,086 lines (95.8%) against 90%, with
44 uncovered blocks, each with its reason in risnjak-of Release Checks,
section 2.3. The netlist smoke test passed: the DP16KD model 99,995 passed, 0
failed (its crossed copy 99,951 failed), the netlist 436 passed, 0 failed,
with the margin and the count compared, and the copy with ``abs_x [4]``
inverted failed 145 checks, 112 of them camera A frame comparisons. The full-height search path passed 19 of 19 with
rows of 3,260 cycles. The 800-line checker case passed 2,049,609 checks (a
second frame closed early). The four-state run passed 59 checks and its copy
without the frame-sync phase reset failed. The protocol models passed (frame
store 21,368,318 states, checker ring 15,224) and each rule turned off was
caught.

4. Failed Stages
================

Three out-of-context stages failed. The checker and the engine meet their
clocks and fail on the requirements table's figures, which are estimates
and were not padded or cut.

* ``ooc-checker``: clk 134.21, 131.34, 137.32 and 142.53 MHz against 100,
  search_clk 166.75-179.69 against 120, all met; 26 EBR against 24.
* ``ooc-search_engine``: 135.65, 142.65, 124.24 and 136.87 MHz against 120,
  all met; 6,145 LUTs against 6,000.
* ``ooc-store``: sys_clk 179.44, 164.58, 179.79 and 145.75 MHz against the
  166 MHz guideline, seeds 2 and 4 missed; search_clk 150.90-154.23 against
  120, met.

The Ethernet port alone, which missed the guideline on one seed in the first
run of release 2, meets it on all four (clk 174.16-181.03 MHz, rgmii_rxc
192.16-211.01 MHz against 166.7; 1,955 LUTs, 2 EBR), with the reply bytes
from a shift register. The camera path alone gives word_clk 147.4,
search_clk 147.2 and sys_clk 184.8 MHz against 53.4, 120 and 166.7 MHz; the
register domain 79.52 MHz against 66.7 (1,949 LUT cells, 2 EBR); the search
path 150.42 MHz against 120.

5. Not Checked
==============

Timing through the I/O buffers and the global clock network is budgeted with
assumed figures (risnjak-of Specification, section 9.4), because the SDF has
no arcs for them. No hardware was run.
