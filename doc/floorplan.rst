.. ============================================================================
.. floorplan.rst : placement regions of the units
.. ============================================================================

==========
Floorplan
==========

1. Design
=========

The floorplan follows the pins of the board. Camera A enters on the left side
and camera B on the right, the SDRAM takes the lower sides and the bottom edge,
and both PHYs sit on the top edge. Each camera path (receiver, link check,
census, stripes, both search engines and the checker) is therefore placed in
its own half of the die, and the frame store with the clock and reset block
in the band below them, beside the SDRAM pins and the two lower PLLs. The
Ethernet ports and the register domain share the top band above the camera
halves, where the PHY pins are, and their block RAM lies in the nearest block
RAM row (row 22), because the band holds none.

The regions are made by ``flow/floorplan.py``, which nextpnr runs before
placement (``--pre-place``) on every place-and-route run of the Makefile. The
script holds the only table of regions and of the top-level instances that
belong to each. The stamp of the ``pnr`` stage hashes the script, so a change
of the table places and routes again.

2. Device Grid and Pins
=======================

Tile coordinates are those of nextpnr, with X from 0 at the left edge to 126
and Y from 0 at the top edge to 95. Logic tiles fill X 2 to 124 and Y 2 to
93, and each holds eight LUT4 and eight flip-flops. Rows 22, 46, 70 and 82
hold only block RAM (52 DP16KD each) and rows 10, 34 and 58 only multipliers,
so on this device block RAM is found in rows, not in columns. The block RAM of
a row stands in 52 columns from X 4 to 120, with 26 on each side of the split
between X 61 and X 62.

The pins of each interface lie at the tiles below (from the package database
of the installed prjtrellis).

==================  ====  ==================  ======================
Interface           Bank  Edge                Tiles
==================  ====  ==================  ======================
Camera A            7     left                X 0, Y 11 to 35
Camera B            2     right               X 126, Y 11 to 35
PHY A               0     top                 Y 0, X 49 to 65
PHY B               1     top                 Y 0, X 69 to 85
SDRAM bytes 0, 1    6     left                X 0, Y 71 to 89
SDRAM bytes 2, 3    3     right               X 126, Y 71 to 92
SDRAM address       4     bottom              Y 95, X 107 to 121
Oscillator, reset   6     left                X 0, Y 92
==================  ====  ==================  ======================

3. Regions
==========

Each region is one rectangle of tiles, and no logic tile belongs to two
regions. The regions and their fill are listed below (cells of the packed
netlist over the sites of the region, from the ``floorplan.txt`` report of
the release run of release 2.0, seed 2).

=========  ==================================  ===============  =====  =====  =====  ========
Region     Units                               Tiles            Logic  LUT    FF     EBR
                                                                tiles  fill   fill
=========  ==================================  ===============  =====  =====  =====  ========
camera_a   camera path A                       X 2-61,          3,600  63.8%  71.8%  68 of 78
                                               Y 17-81
camera_b   camera path B                       X 62-124,        3,780  61.0%  68.4%  68 of 78
                                               Y 17-81
store      frame store, clocks and resets      X 2-124,         1,353  21.7%  14.5%  8 of 52
                                               Y 82-93
top        Ethernet ports A and B, register    X 2-124,         1,722  40.6%  51.7%  none
           domain                              Y 2-16
top_ram    block RAM of the top region's       X 4-120, Y 22    none   none   none   6 of 52
           units
=========  ==================================  ===============  =====  =====  =====  ========

The block RAM region ``top_ram`` lies in block RAM row 22 alone, so it holds
no logic tile and shares only block RAM sites with the camera regions. It
holds the blocks of the top region's units (each port's framer input FIFO,
1,024 words of 36 bits in two blocks, and the register domain's counters),
because the top band has no block RAM. Before the top region, in the first
release run of the release 2 function and in run 14, seed 1 placed port B's
framer FIFO blocks in camera A's half, which drew the port's transmit grant
flip-flop to X 24 (clk_sys 122.47 and 117.51 MHz), and port A's command
parser had cells in camera A's region at Y 23 to 26 (eth_a_rxc within 0.06
ns on run 15, seed 3). Regions that held each camera's record FIFO blocks by
its pins (runs 15 to 17a) pulled the FIFO's read side and the link check to
the camera's corner, away from the search path, and closed fewer seeds on
clk_search than the floorplan without them (run 17).

The main sizes are derived as follows.

* A camera path of release 2 holds about 20,700 flip-flops, more than its
  LUTs, so the flip-flops size it. At 65% fill it needs 20,700 / (8 x 0.65)
  = 3,981 logic tiles. Half the die width (60 columns for camera A, 63 for
  camera B) over the 60 logic rows from Y 17 to 81 gives 3,600 and 3,780
  tiles, so camera A runs at 71.8%. Release 1.0 began the regions at Y 22,
  and with release 2 camera A's flip-flops filled 78.2% of that region (run
  12), at which two seeds of four stayed in the static placer's strict
  legalisation for more than 45 minutes. From Y 17 every seed of run 13 and
  of the release run left it within minutes.
* A camera path holds 68 block RAMs. A half row holds 26, so three rows (22,
  46 and 70) are the least it can use, and they are 87.2% full. The stripe
  buffers' 34 blocks are thereby spread over three rows 24 tiles apart, which
  the search path's window registers must reach (specification 7.5).
* The frame store needs about 460 logic tiles at 65%, but its pins lie on the
  left, right and bottom edges, so it takes the full width below the camera
  paths, with block RAM row 82. A region of two rectangles (that row and a
  band under it) stalled the placers (section 6), which costs the camera
  halves the five logic rows from 83 to 87.
* The top band, Y 2 to 16, holds the two Ethernet ports (about 1,900 LUT
  cells and 2,860 flip-flops each) and the register domain (about 1,500 LUT
  cells and 1,500 flip-flops): 7,123 flip-flops and 5,589 LUTs over its
  1,722 logic tiles (row 10 holds only multipliers), 51.7% and 40.6%. Its
  regions of run 7b and 7c were columns of 18 and 32 tiles, one a unit, at
  which the ports overflowed or the static placer stayed in strict
  legalisation; the full-width band left strict legalisation within ten minutes
  on every seed of runs 16a, 17 and the release run.

4. Membership
=============

A cell belongs to a region when the first part of its hierarchical name, with
any generate index removed, is one of the region's instances. Only logic
cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW and DP16KD) are constrained.
Pins, I/O registers, PLLs and clock buffers keep the sites that the
constraint file and the packer give them. Three rules extend or limit the
name match, because the packer names and pairs cells on its own.

* The feed-in and feed-out cells that the packer adds to a carry chain carry
  no hierarchical name. Each follows the nearest named cell of its chain,
  because a chain must lie in one region.
* The packer puts a flip-flop in the slice of the cell that drives its DI
  input. Synthesis merges identical logic of the two camera paths (the frame
  tag counts of both link checks), so a chain of camera A can drive a
  flip-flop of camera B. No placement meets both regions, so such a
  flip-flop is left free and marked. A free LUT that drives the DI input of a
  constrained flip-flop joins its region.
* Synthesis names a merged or moved cell after a net of any instance that
  it touches, so a name can point to the wrong instance. A cell whose source
  attribute names RTL files, none of them files of its instance (table
  SOURCES of the script), is left free. A LUT with no source file of its own
  that drives a cell of another instance's rule, or a cell that is itself
  left free, is left free as well, and the rule is applied again until no
  cell changes. In run 7e, before the first part of this rule, 23 to 31 such
  LUTs a seed were placed outside the region of their name, for example
  ``camera_a.search.wr_pix_valid_LUT4_B``, which drives the frame store's
  fill logic. In run 8, before the repeated part, 17 to 32 a seed were, most
  of them LUTs of the register bank's read and write decode named after a
  camera path's soft-reset and bit-order nets, which drive a LUT of the same
  name that in turn drives the register bank. The repeated rule frees 115
  cells of the run 8 netlist.
* A block RAM cell whose hierarchical name begins with a prefix of the
  block RAM table (``port_a.``, ``port_b.`` or ``registers.``) belongs to
  that table's region, before the rules above.
* Cells that no rule matches are left free: the small crossing and reset
  blocks of the top level (``sync_count_crossing``, ``checker_config``,
  ``check_reset_crossing``, their reset copies, the reset stages between the
  store band and the top band, and the store's two reset stages), the SDRAM
  pin registers of their I/O cells, and the cells freed as above.

The script fails the run before placement when an instance of its table
matches no cell (a renamed or removed instance), when a block RAM region
gets no cell, when a logic tile falls in
two regions, or when a region holds more cells of a type than it has sites.
New top-level instances, such as a register-domain block, must be added to
the table, or they stay free.

5. Repair and Checks
====================

The static placer does not hold every cell to its region (section 6). After
placement, and before routing, ``flow/region_repair.py`` (``--pre-route``)
moves each constrained cell that lies outside its region to the nearest free
site of that region at which every slice involved stays valid. A LUT and the
flip-flop on its F-to-DI link move together to the same position of one
slice, because nextpnr cannot route that link between slices. Cells of a
carry chain, block RAM and distributed RAM are not moved, and the report
lists them as left, so the region check then fails. The moves of each seed
are written to ``repair.txt`` beside its routed netlist.


``scripts/region_check.py`` reads the routed netlist of a seed and the table
of ``flow/floorplan.py``, and the ``pnr`` stage fails when it fails. It
applies the following rules.

=========================  =================================================
Rule                       Fault when
=========================  =================================================
Constraint                 a logic cell of a listed instance does not carry
                           the region of its instance
Placement                  a constrained cell lies outside its region's
                           rectangles, or has no BEL that can be parsed
Free mark                  a cell marked free is not a flip-flop whose DI
                           partner lies in another region or in none
Region names               a cell carries a region that the table lacks
Instances                  an instance of the table has no cell, a block
                           RAM region has no block, or no cell carries a
                           region at all
Inputs                     the netlist or the floorplan cannot be read, or
                           the netlist holds other than one module
=========================  =================================================

``scripts/test_region_repair.py`` (CI stage ``region-repair``) places a
design of four small counters named like the units of the table and two
ports, each with a block RAM named like the memories of the block RAM table,
moves camera A's logic into the top band and its record FIFO block into
camera B's half after placement (``tests/cases/region_repair_plant.py``)
and requires that the region check rejects that placement, and that with the
repair after the plant every moved cell returns, the design routes, and the
check passes. With the repair made a no-op the test fails.

``scripts/test_region_check.py`` (CI stage ``floorplan``) builds a small
placed netlist that passes, plants one fault of each kind in a copy, and
fails unless the check rejects every copy. The check also fails on the routed
netlist of the run without a floorplan (run N1), in which 81,495 logic cells
of listed instances carry no region.

6. Placer
=========

The project places with ``--placer static``. The static placer honours the
regions in the main but not strictly: the region check of run F1 finds 13 of
the 86,236 constrained cells outside their regions, eleven of them one tile
beyond the edge and two LUTs of port B inside port A's region. The repair
step of section 5 moves such cells back before routing. Three earlier
floorplans could not be placed, and the outcomes are listed below. Each run is
seed 1 on the netlist of run F1. The run without a floorplan (N1) was through
legalisation in about 8 minutes.

=====================================  ==========================================
Floorplan                              Outcome
=====================================  ==========================================
Camera halves closed around the top    static: in strict legalisation when
units, paired flip-flops constrained   stopped after 40 minutes; heap: gave up
                                       on a camera A carry chain after 10,000
                                       attempts
Rectangles, paired flip-flops          the same for both placers
constrained
Rectangles, paired flip-flops free,    static and heap: legalised, then the
store of two rectangles                annealing refinement stopped reporting
                                       after its fifth iteration (static for
                                       35 minutes, heap for 15, both stopped)
One rectangle a region (run F1)        static: placed and routed, 13 cells
                                       outside their regions; heap (no attempt
                                       limit): placed and routed, 12 cells
                                       outside their regions
=====================================  ==========================================

The cause of the first two was the paired flip-flop of section 4, which
tied a cell of camera B to a chain of camera A. Heap runs with camera A alone
in half the die legalised, which pointed to the pairing. The cause of the
third was not found inside the placer, whose source is not installed, and
the single rectangles avoid it. The heap placer also needed
``--placer-heap-cell-placement-timeout 0`` (no limit) with the third
floorplan, because with the default limit it gave up on a flip-flop of camera
B's checker (``frame_fill_min``) after 10,000 attempts. Both placers leave a
few cells outside their regions, so neither honours them strictly, and the
heap run of F1 reached clk_sys 87.47 MHz against 95.01 MHz for the static
one (recorded under ``runs/floorplan1/``).

With the table of run 7 (regions for both ports and the register domain as
well, run 7b), the ports outgrew their 18 columns (102.6% of the
flip-flops) and the script stopped the run. With the ports widened to 32
columns (run 7c) the static placer stayed in strict legalisation for over 20
minutes on all four seeds and the runs were stopped. The camera halves and
the store band alone (run 7e) placed in the usual time, and so does this
table, whose top region is one full-width band for the ports and the register
domain together (runs 16a and 17, each seed out of strict legalisation
within ten minutes).

7. Results
==========

Run 8 (commit 6bba1e7, four seeds, static placer, the regions of this
document) met every clock and hold on all four seeds, but the region check
failed on each: 27, 31, 17 and 32 of about 78,000 constrained cells lay
outside their regions, most of them the register-bank LUTs that the repeated
rule of section 4 now frees. Run 9 added that rule and the repair step, and
the region check passed on every seed after 3, 0, 1 and 0 cells were moved.
Runs 10 and 11 and the release run of release 1.0 (commit 4747b51) passed it
on every seed as well. In the release run every clock and hold closes on all
four seeds, with clk_sys at 125.82, 139.37, 138.72 and 128.47 MHz and
clk_search at 100.25, 96.25, 94.83 and 101.00 MHz. The placement picture of
its committed seed is ``runs/release1_0/placement.png``, and the earlier
runs are recorded under ``runs/run8/`` to ``runs/run11/``, ``runs/run7/``
and ``runs/floorplan1/``.

Release 2 added logic to every camera path, and its first release run
(commit 6268cd9) closed three seeds of four: seed 1 placed camera B's record
FIFO blocks 43 columns from the FIFO's logic and port B's framer FIFO blocks
in camera A's half (``runs/release2_first``, run 14). Run 15 held those
blocks to parts of row 22 and closed seed 1, but not seed 3; run 16 tried
the top band beside the floorplan without it, and run 17 the top band with
and without block RAM regions for the camera FIFOs (``runs/run15`` to
``runs/run17``). The floorplan of this document, the top band with the top
units' blocks in row 22 and no region for the camera FIFOs' blocks, closed
every clock and hold on all four seeds in run 17b and in the release run of
release 2.0 (commit 67a82ad), with clk_sys at 138.14, 134.39, 126.79 and
137.02 MHz and clk_search at 95.86, 94.76, 104.16 and 97.13 MHz, and the
region check passed on every seed after the repair step moved 1, 0, 0 and 1
cells. The placement picture of its committed seed is
``runs/release2_0/placement.png``.
