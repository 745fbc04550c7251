.. ============================================================================
.. record.rst : second whole-design place and route
.. ============================================================================

=============================================
Run 2: Reset Copies and Registered FIFO State
=============================================

1. Run
======

The RTL is that of commit f470988 without the interface fixes and clock
names that went into the same commit while the run was going. It has the
per-unit reset copies, the registered FIFO reset state and the registered
command compare. Synthesis and placement and routing are as in run 1,
with seeds 1, 2 and 3 side by side; each took about 40 minutes. Utilization of
seed 3 after packing was 42,303 TRELLIS_COMB (50%), 44,885 TRELLIS_FF (53%) and
132 DP16KD (63%).

2. Result
=========

Every clock but clk_sys closes on all three seeds. The routed figures are
listed below (MHz).

==================  ==========  ======  ======  ======
Clock               Constraint  Seed 1  Seed 2  Seed 3
==================  ==========  ======  ======  ======
clk_sys             125         78.53   78.98   83.44
clk_search          90          94.55   101.16  100.18
clk_check           75          109.42  119.77  105.54
eth_a_rxc           125         130.75  130.09  133.14
eth_b_rxc           125         131.32  125.74  126.74
camera_a.word_clk   40          126.15  121.51  124.91
camera_b.word_clk   40          126.82  124.77  130.11
==================  ==========  ======  ======  ======

Compared with run 1, clk_sys rose from 71.3 to 78.5-83.4 MHz and clk_search
from 81.1 to 94.6-101.2 MHz. The routed critical path of clk_sys on seed 3::

  port_b.command_unit.response -> request eligibility -> port select
  -> registers: counter index subtract (CCU2C) -> read mux over 22 counters
  and 30 registers -> registers.response_data, 2.91 ns logic, 9.07 ns routing

3. Cause and Fix
================

The register bank chose a port, decoded the address, cleared counters and
read its whole map in the cycle of the request. The chosen request is now
registered and served in the next cycle, and no new request is chosen while
one is in flight. A second sys path that the placer's estimate also showed,
from the payload mux through the Ethernet CRC, is cut by letting the FCS take
each byte from the transmit register one cycle after it is sent.

4. Not Checked
==============

Hold was not analysed and no bitstream was made. The camera edge and word
clock constraints still did not find their nets; nextpnr derived them.
