.. ============================================================================
.. record.rst : one Ethernet port out of context, four seeds
.. ============================================================================

======================================================
Ethernet Port Out of Context: Parser and Transmit Path
======================================================

1. Run
======

``flow/ooc/ethernet_port/run_ooc.sh`` synthesizes ``ethernet_port`` with
``synth_ecp5 -nowidelut`` and places and routes it with nextpnr-ecp5
``--out-of-context --placer static`` on seeds 1 to 4. The RGMII data and
control pins get pads on the balls of port B from the board constraints, so
that the DDR cells pack into their I/O logic as in the whole design. The
targets are a third above the running clocks: 166.7 MHz on ``rgmii_rxc``,
``clk`` and ``clk_shifted``, and 100 MHz on ``check_clk``. It was made on
the RTL of commit 869de0b (before) and of commit a7471e3 (after), two seeds
at a time.

In run 5, eth_b_rxc missed 125 MHz on seed 3 at 121.83 MHz, on a
command-parser path::

  port_b.receiver.rx_data[3] -> command_parser offset decode and byte
  compare (eight LUTs) -> command_parser.compare_ok, 2.12 ns logic,
  6.08 ns routing

2. Cause
========

Out of context the same parser path set the receive clock, and the transmit
byte path set ``clk``. Lines from the seed 2 report before the change::

  rgmii_rxc: receiver.rx_data -> offset decode -> MAC byte select and
  compare -> command_parser.compare_ok, 1.71 ns logic, 4.40 ns routing
  clk: transmitter.count -> reply and flow payload muxes -> header mux ->
  transmitter.tx_data, 1.92 ns logic, 6.70 ns routing

The parser decoded the byte offset, selected one of the port's ten address
bytes and compared the received byte with it in one cycle, straight from the
receiver's output register. The transmitter selected each byte from its
count through the framer's or the reply's payload mux, the header mux and the
state mux into ``tx_data``.

3. Fix
======

The parser takes the received byte into its own boundary register, with the
start delimiter and preamble compares made there. The offset decode and the
byte compare then take a register stage each. The port's MAC and IP bytes are
loaded into a shift register at the start delimiter and shifted out as they
are compared, so no mux selects among them. The decode is written as a select
chain, because yosys turned the case of constants into a ROM and moved the
offset register behind it, which put the offset increment in front of the
decode. The FCS residue is compared a cycle after the last byte, and the
CRC update is written as balanced parity trees.

The transmitter loads the 42 header bytes into a shift register at the start
and writes the lengths and the checksum into it while the checksum is summed.
Each checksum word is registered a step before it is added, one word per
step, so the checksum state takes 10 cycles instead of 7. It takes each payload byte a cycle before sending it,
so the framer's and the reply's byte muxes have a cycle of their own. The
framer shifts its 16 header bytes out the same way and registers the FIFO's
reset state and half-row level.

4. Result
=========

The figures of ``check_ooc.py`` are listed below (MHz). The synthesis of the
unit went from 1,644 to 1,683 LUTs (budget 2,500) and from 1,612 to 1,992
flip-flops, with 2 EBR (budget 4).

=========  ======  ======  ======  ======  ======  ======
Clock      Target  RTL     Seed 1  Seed 2  Seed 3  Seed 4
=========  ======  ======  ======  ======  ======  ======
rgmii_rxc  166.7   before  169.84  163.72  165.26  160.46
rgmii_rxc  166.7   after   184.60  185.22  174.95  203.92
clk        166.7   before  124.42  116.05  126.23  116.97
clk        166.7   after   161.19  161.08  162.15  155.23
check_clk  100.0   before  167.98  145.39  163.77  160.72
check_clk  100.0   after   178.60  181.29  180.67  182.62
=========  ======  ======  ======  ======  ======  ======

The receive clock now meets its target on every seed. ``clk`` misses by
0.17 to 0.44 ns on every seed, and each of the four critical paths starts
inside ``async_fifo``, the framer's input FIFO::

  seeds 1, 3: framer.input_fifo.memory (DP16KD, clock to output 5.05 ns)
  -> 1.16 and 1.12 ns routing -> input_fifo.out_word
  seed 2: input_fifo.rd_hold_count -> read-side reset decode (rd_empty)
  -> framer vector word -> transmitter.payload_held, 1.50 ns logic,
  4.71 ns routing
  seed 4: input_fifo.rd_hold_count -> read-side reset decode -> advance
  -> input_fifo.out_word enable, 1.50 ns logic, 4.94 ns routing

The block RAM is read without its output register, whose clock to output
leaves under 1 ns of the 6.0 ns period for routing and setup. Closing ``clk``
out of context needs the output register of the DP16KD, with one more cycle
of read latency in the FIFO's fetch stages, and a registered read-side reset
state. Both are changes to ``async_fifo``, which serves every crossing FIFO of
the design. At 125 MHz these paths have about 1.6 ns of slack. A scratch run
of seeds 1 and 2, with the read-side reset state registered in a copy of
``async_fifo`` that is not kept, reached 164.69 and 167.00 MHz on ``clk``,
with the block RAM read as the only critical path left.

5. Checks
=========

The RGMII pad check (``check_rgmii_io.py``) passed on the synthesized port:
each of the five receive pins feeds only its IDDRX1F, and each of the six
transmit pins (data, control and clock) is driven only by its ODDRX1F. On
the packed whole design of commit a7471e3 (``make pack``) it passed on the
22 pins of both ports, and on the routed netlist of run 5, seed 1, it also
found each I/O logic cell on the site of its pad. It flags the four faulty
pins of ``tests/cases/rgmii_io_faults.v`` in every run. The MDC, MDIO and
PHY reset pins belong to the management logic and are not checked here.

On commit a7471e3 the Ethernet unit bench passed 17 tests with both Icarus
and Verilator, ``sim/top/run.sh ci`` ended with 873 passed, 0 failed, and
the four-state run (``sim/top/run.sh icarus``) with 7 passed, 0 failed. With the command length limit moved from 58 to 57 bytes, the bench
failed ``command_length_limits``, and with the PHY error ignored it failed
``phy_error_byte``.

``make synth`` of the whole design on commit a7471e3 gave 36,539 LUT4,
46,320 flip-flops and 132 DP16KD, and ``make lint`` and ``make pack`` passed.

6. Not Checked
==============

Hold is not judged out of context. nextpnr routes the clocks on fabric there
(global routing of an out-of-context design ended in a router assertion),
so the skew it would judge is not that of the device. The whole design
checks hold on global clocks. The receive clock enters as a port, not
through its PCLK pad. The RTL of commit a7471e3 has not been placed and
routed in the whole design.
The other stages of ``make test`` (the other unit benches, the model and the
planted-fault run) were not run on this RTL.
