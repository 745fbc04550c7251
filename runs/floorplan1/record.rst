.. ============================================================================
.. record.rst : first place and route with the floorplan
.. ============================================================================

====================================
Run F1: Floorplan That Follows Pins
====================================

1. Run
======

Run F1 placed and routed the RTL of commit 869de0b (the final RTL of the
README, with the combinational FIFO reset state) on seed 1 with
``--placer static`` and the regions of commit 1d71ead, whose table the run
read from a copy of ``flow/floorplan.py``. It took 25 minutes. Run N1 is the
same netlist, seed and options without ``--pre-place``, and took 44 minutes
on a busier machine. Run 5 is the record of commit 46e5947. The commands were
those of the ``pnr`` rule, with the outputs in separate folders.

2. Result
=========

The routed setup figures of ``scripts/timing_report.py`` are listed below
(MHz). Hold is met on every clock of F1 and N1, worst +0.228 ns.

==================  ==========  ============  ======  ======
Clock               Constraint  Run 5 seed 1  N1      F1
==================  ==========  ============  ======  ======
clk_sys             125         98.89         95.32   95.01
clk_search          90          105.89        103.73  95.77
clk_check           75          103.09        92.49   111.25
eth_a_rxc           125         125.45        142.15  145.39
eth_b_rxc           125         129.42        136.93  140.43
cam_a_clk_word      40          136.13        134.14  128.62
cam_b_clk_word      40          129.55        138.66  137.02
==================  ==========  ============  ======  ======

The floorplan does not close clk_sys. Its critical path on F1 lies wholly in
the register bus region, from the access address through the register
bank's read mux to its read value::

  registers.access_address[15] (43,18) -> read mux LUTs at (23,14),
  (13,15), (14,14), (36,14) -> registers read value, 2.12 ns logic,
  8.40 ns routing

The mux LUTs carry names derived from the status LED output, so they match
no rule and are free, and the placer spreads them over the 32 columns of the
top band and past its left edge. On N1 the critical path of clk_sys ran
through the frame store's write FIFO reset and read enable across 70 columns
(2.12 ns logic, 8.37 ns routing), and on F1 it is no longer the worst. clk_check
gains 19 MHz and clk_search loses 8 MHz against N1 and still meets 90 MHz.

3. Region Check
===============

``scripts/region_check.py`` fails on F1. The static placer left 13 of the
constrained cells outside their regions::

  FAIL placed outside its region: 13
       lock_crossing[3].lock_stage.stage_TRELLIS_FF_Q in registers at X48/Y21
       port_b.transmitter.done_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_D_Z_LUT4_Z in port_b at X84/Y13
       store.controller.read_word_TRELLIS_FF_Q_27 in store at X74/Y81

Eleven lie one tile beyond the edge of their region, and two LUTs of port B's
command parser lie in port A's region (X 58 and X 62). Every other
constrained cell (86,236 in all) lies inside its region. The static placer
therefore honours the regions in the main but not strictly. The check also
fails on N1, where no cell carries a region.

4. Open
=======

Only seed 1 of F1 was routed with the final table. The heap placer was not
carried through routing with it, and no seed of F1 passes the region check.
The register bank's read mux needs its cells in the register region (by a
rule on their names or by the two-cycle read tree of the known issues) before
the floorplan can help clk_sys.
