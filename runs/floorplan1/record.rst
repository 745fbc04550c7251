.. ============================================================================
.. record.rst : first place and route with the floorplan
.. ============================================================================

====================================
Run F1: Floorplan That Follows Pins
====================================

1. Run
======

Run F1 placed and routed the RTL of commit 869de0b (the final RTL of the
README, with the combinational FIFO reset state) on seeds 1 and 2 with
``--placer static`` and the regions of commit 1d71ead, whose table the run
read from a copy of ``flow/floorplan.py`` for seed 1 and from the script
itself through ``make pnr SEED=2`` for seed 2. Seed 1 took 25 minutes. Run N1
is the same netlist, seed and options without ``--pre-place``, and took 44
minutes while more jobs shared the machine. Run 5 is the record of commit
46e5947. The commands were those of the ``pnr`` rule, with the outputs in
separate folders.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz). Hold is met on every clock of F1 and N1, worst +0.228 ns on each.

==============  ==========  ============  ============  =========  =========  =========
Clock           Constraint  Run 5 seed 1  Run 5 seed 2  N1 seed 1  F1 seed 1  F1 seed 2
==============  ==========  ============  ============  =========  =========  =========
clk_sys         125         98.89         95.03         95.32      95.01      96.25
clk_search      90          105.89        86.57         103.73     95.77      93.17
clk_check       75          103.09        113.31        92.49      111.25     104.61
eth_a_rxc       125         125.45        125.90        142.15     145.39     136.17
eth_b_rxc       125         129.42        139.84        136.93     140.43     134.79
cam_a_clk_word  40          136.13        137.68        134.14     128.62     144.05
cam_b_clk_word  40          129.55        127.76        138.66     137.02     138.75
==============  ==========  ============  ============  =========  =========  =========

The floorplan does not close clk_sys on either seed. Its critical path on seed
1 lies in and around the register bus region, from the access address through
the register bank's read mux to its read value::

  registers.access_address[15] (43,18) -> read mux LUTs at (23,14),
  (13,15), (14,14), (36,14) -> registers read value, 2.12 ns logic,
  8.40 ns routing

The mux LUTs carry names derived from the status LED output, so they match no
rule and are free, and the placer spreads them over the 32 columns of the top
band and past its left edge. On N1 the critical path of clk_sys ran through
the frame store's write FIFO reset and read enable across 70 columns (2.12 ns
logic, 8.37 ns routing), and on F1 it is no longer the worst. On seed 2 the
worst clk_sys path again runs from the register bank's access address (2.33 ns
logic, 8.06 ns routing). Against N1, seed 1 gains 19 MHz on clk_check and
loses 8 MHz on clk_search, which still meets 90 MHz on both seeds.

3. Region Check
===============

``scripts/region_check.py`` fails on both seeds of F1. The static placer left
13 of the constrained cells outside their regions on seed 1 and 3 on seed 2.
Three lines of the report of seed 1::

  FAIL placed outside its region: 13
       lock_crossing[3].lock_stage.stage_TRELLIS_FF_Q in registers at X48/Y21
       port_b.transmitter.done_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_D_Z_LUT4_Z in port_b at X84/Y13
       store.controller.read_word_TRELLIS_FF_Q_27 in store at X74/Y81

On seed 1, eleven lie one tile beyond the edge of their region, and two LUTs
of port B's command parser lie in port A's region (X 58 and X 62). On seed 2,
two read mux LUTs lie one column left of the register region and one LUT of
port B one column right of its region. Every other constrained cell (86,236 in
all) lies inside its region. The static placer therefore honours the regions
in the main but not strictly. The check also fails on N1, where no cell
carries a region.

The heap placer, with ``--placer-heap-cell-placement-timeout 0`` and the same
table on seed 1, gave clk_sys 87.47, clk_search 92.19, clk_check 110.01,
eth_a_rxc 151.10, eth_b_rxc 141.14 and word clocks 134.90 and 127.53 MHz, hold
worst +0.428 ns. It left 12 constrained cells outside their regions, among
them two flip-flops of the checker reset crossing at X48/Y21 and read word
registers of the frame store in row 81. Neither placer honours the regions
strictly.

4. Open
=======

Seeds 3 and 4 were not run. No seed of F1 passes the region check, so the
``pnr`` stage fails on both whatever their timing. The register bank's read
mux needs its cells in the register region (by a rule on their names or by the
two-cycle read tree of the known issues) before the floorplan can help
clk_sys.
