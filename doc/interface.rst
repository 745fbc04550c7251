.. ============================================================================
.. interface.rst : ports, datagrams and registers of the unit
.. ============================================================================

======================
risnjak-of Interface
======================

1. Ports
========

1.1 Port List
-------------

The top level has 106 ports on 116 balls. An LVDS port names the true pin,
and its complement ball is implied. The ports are listed below, with x
standing for a and b where both cameras or both Ethernet ports have the same
port.

==================  =====  ======  =================  ============  =======================================
Port                Width  Dir     Standard           Bank          Function
==================  =====  ======  =================  ============  =======================================
clk_25m                 1  in      LVCMOS33           6 (W2)        board oscillator, 25 MHz
reset_n                 1  in      LVCMOS33           6             asynchronous reset, active low
led                     1  out     LVCMOS33           3             status (section 1.2)
cam_a_clk_p             1  in      LVDS               7 (C2, C1)    camera A word clock, 40 MHz
cam_a_data_p            4  in      LVDS               7             camera A lanes 0 to 3, 280 Mb/s
cam_a_fsync             1  out     LVCMOS25           7             camera A frame sync
cam_a_scl               1  inout   LVCMOS25, OD       7             camera A I2C clock
cam_a_sda               1  inout   LVCMOS25, OD       7             camera A I2C data
cam_b_clk_p             1  in      LVDS               2 (C25, C26)  camera B word clock, 40 MHz
cam_b_data_p            4  in      LVDS               2             camera B lanes 0 to 3, 280 Mb/s
cam_b_fsync             1  out     LVCMOS25           2             camera B frame sync
cam_b_scl               1  inout   LVCMOS25, OD       2             camera B I2C clock
cam_b_sda               1  inout   LVCMOS25, OD       2             camera B I2C data
sdram_clk               1  out     LVCMOS33           3, 4, 6       SDRAM clock, 125 MHz
sdram_cke               1  out     LVCMOS33           3, 4, 6       SDRAM clock enable
sdram_cs_n              1  out     LVCMOS33           3, 4, 6       SDRAM chip select
sdram_ras_n             1  out     LVCMOS33           3, 4, 6       SDRAM command
sdram_cas_n             1  out     LVCMOS33           3, 4, 6       SDRAM command
sdram_we_n              1  out     LVCMOS33           3, 4, 6       SDRAM command
sdram_ba                2  out     LVCMOS33           3, 4, 6       SDRAM bank address
sdram_a                13  out     LVCMOS33           3, 4, 6       SDRAM address
sdram_dqm               4  out     LVCMOS33           3, 4, 6       SDRAM byte masks
sdram_dq               32  inout   LVCMOS33           3, 4, 6       SDRAM data
eth_x_rxc               1  in      LVCMOS25           0, 1          RGMII receive clock, 125 MHz, on A12
                                                                    (PCLKT0_0) for A and D13 (PCLKT1_0)
                                                                    for B
eth_x_rxd               4  in      LVCMOS25           0, 1          RGMII receive data
eth_x_rx_ctl            1  in      LVCMOS25           0, 1          RGMII receive control
eth_x_txc               1  out     LVCMOS25           0, 1          RGMII transmit clock, 125 MHz
eth_x_txd               4  out     LVCMOS25           0, 1          RGMII transmit data
eth_x_tx_ctl            1  out     LVCMOS25           0, 1          RGMII transmit control
eth_x_mdc               1  out     LVCMOS25           0, 1          MDIO clock, 2.08 MHz
eth_x_mdio              1  inout   LVCMOS25           0, 1          MDIO data
eth_x_reset_n           1  out     LVCMOS25           0, 1          PHY reset, active low
==================  =====  ======  =================  ============  =======================================

Port A of the Ethernet uses bank 0 and port B bank 1. The balls add up as
below.

=====================================  =====
Group                                  Balls
=====================================  =====
LVDS, two cameras of five pairs           20
Camera sideband (fsync, SCL, SDA)          6
SDRAM                                     57
RGMII, MDC and MDIO, two ports            28
PHY resets                                 2
Oscillator, reset, LED                     3
Total                                    116
=====================================  =====

1.2 Electrical and Static Behaviour
-----------------------------------

Banks 0, 1, 2 and 7 run at 2.5 V, and banks 3, 4 and 6 at 3.3 V. The LVDS
inputs use true differential pairs with the 100-ohm on-die termination. The
I2C pins are open drain (OD) and need pull-up resistors on the board.

While reset_n is low every domain is held in reset. The port states during a
reset are given in section 7. The led is high while the sys and core PLLs are
locked and both links are in link state 0 (section 3.4). It is decoded from
the PLL lock signals and the link states in the reg domain without a
register. The frame-sync, I2C, MDC and MDIO pins are driven and sampled by
registers in their I/O cells, clocked at 50 MHz (risnjak-of Specification,
section 9.4).

2. Camera Links
===============

The words, lines and frames of the link are defined in the risnjak-of
Specification, section 2. This section gives what the unit does at the link
ports.

2.1 Frame Sync
--------------

cam_a_fsync and cam_b_fsync pulse together, high for 500 reg cycles (10 us)
at the start of every period of SYNC_PERIOD reg cycles (20 ns each). The
frame-sync count steps one reg cycle before the pins rise. Both pins are low
from configuration and while the reg domain is in reset. A reset takes them
low at once, in mid-pulse too, also when the loss of the oscillator has
stopped the reg clock. The first pulse comes SYNC_PERIOD cycles after the reg
domain leaves reset. Each period takes SYNC_PERIOD at its start, so a write
applies to the period that begins with the next pulse. The value passes two
registers before the period counter, so a write that the register bank applies
less than two reg cycles before the count steps takes effect one pulse later.
The first period after a reset follows the register until its pulse. A value
below 1,000 is taken as 1,000, so the pin always returns low between pulses.

2.2 Input Conditions and Outcomes
---------------------------------

The outcome of each condition at a camera link is listed below. The status
bits are those of section 3.4 and the counters those of section 4.2. Line
numbers run from 0 to H-1, and line n is the line that was due.

+----------------------------------------------+----------------------------------------------------------+
| Condition                                    | Outcome                                                  |
+==============================================+==========================================================+
| Frame start with the expected tag, line 0    | Frame accepted, 2 x H row datagrams and an end-of-frame  |
| between 20 us and (sync period - 0.33 ms)    | datagram with status 0 unless RECOVERING or UNPAIRED is  |
| after the pulse, every line good and in      | set. FRAMES_GOOD or FRAMES_FLAGGED.                      |
| sequence                                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| CRC error in line n of an open frame         | Frame closed with ERROR. Line n keeps its pixels, lines  |
|                                              | n+1 to H-1 are pad lines. CRC_ERRORS, link state 1.      |
+----------------------------------------------+----------------------------------------------------------+
| Length or code error in line n of an open    | As for a CRC error, with the missing pixels of line n    |
| frame                                        | sent as 0 and SEQUENCE_ERRORS instead.                   |
+----------------------------------------------+----------------------------------------------------------+
| Tag of line n differs from the tag latched   | Frame closed with ERROR, lines n to H-1 padded,          |
| at the frame start                           | TAG_ERRORS, link state 1.                                |
+----------------------------------------------+----------------------------------------------------------+
| Line number not the previous plus 1, H or    | Frame closed with ERROR, lines n to H-1 padded,          |
| more, or a line 0 while a frame is open      | SEQUENCE_ERRORS, link state 1.                           |
+----------------------------------------------+----------------------------------------------------------+
| No header within 3,200 words of the previous | Frame closed with ERROR, lines n to H-1 padded,          |
| header of an open frame                      | LINE_TIMEOUTS, link state 1. A header that is the        |
|                                              | 3,200th parsed word after the previous one is in time.   |
+----------------------------------------------+----------------------------------------------------------+
| Line 0 with a wrong tag while up and no      | No frame, TAG_ERRORS, link state 1. The period ends with |
| frame open                                   | a MISSED datagram unless another frame start is accepted |
|                                              | in it.                                                   |
+----------------------------------------------+----------------------------------------------------------+
| Line other than 0 while up and no frame open | No frame, SEQUENCE_ERRORS, link state 1.                 |
+----------------------------------------------+----------------------------------------------------------+
| Two frame starts in successive periods in    | The second is accepted with the new offset               |
| link state 1 with the same tag difference    | (LINK_STATE[11:8]).                                      |
+----------------------------------------------+----------------------------------------------------------+
| Sync period with no accepted frame start     | End-of-frame datagram with MISSED and RECOVERING set and |
|                                              | rows sent 0, MISSED_FRAMES.                              |
+----------------------------------------------+----------------------------------------------------------+
| Second frame start with the expected tag in  | Not accepted. While up it is a line error, TAG_ERRORS,   |
| one sync period                              | link state 1 with RECOVERING.                            |
+----------------------------------------------+----------------------------------------------------------+
| Frame start while the previous frame is      | Dropped and recorded for offset learning, not accepted.  |
| padded                                       |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Stray word outside a line (any word other    | Ignored, SEQUENCE_ERRORS once per run of stray words.    |
| than IDLE and HEADER)                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Word whose framing lane does not read        | Skipped, not counted. Sixteen in succession are a clock  |
| 1100011                                      | loss.                                                    |
+----------------------------------------------+----------------------------------------------------------+
| Clock stopped or off rate, camera PLL        | Link state 3 within the detection time of the risnjak-of |
| unlocked, or framing pattern lost            | Specification, section 11.9, and CLOCK_LOSSES. The       |
|                                              | published lines are processed, then the open frame is    |
|                                              | closed with CLOCK_LOST and padded.                       |
+----------------------------------------------+----------------------------------------------------------+
| Clock back                                   | Link state 1 once the clock monitor finds the clock good |
|                                              | (section 11.9 of the Specification), then recovery as    |
|                                              | for any error.                                           |
+----------------------------------------------+----------------------------------------------------------+
| Line 0 outside the window                    | Not guaranteed, and can show as a tag error.             |
+----------------------------------------------+----------------------------------------------------------+
| Head bit order opposite to LINK_CONTROL[0]   | No frame start is recognized and no pixel is output.     |
|                                              | Every line counts once in SEQUENCE_ERRORS and every      |
|                                              | period in MISSED_FRAMES, link state 1 with the clock     |
|                                              | good.                                                    |
+----------------------------------------------+----------------------------------------------------------+
| LINK_CONTROL[0] changed while a frame is     | The line in flight ends with a code error, its pixels    |
| open                                         | after the change in the wrong order. The frame is closed |
|                                              | with ERROR and padded, then as in the row above until    |
|                                              | the orders agree, and recovery as for any error.         |
+----------------------------------------------+----------------------------------------------------------+

A frame that is accepted clean after an error carries RECOVERING in its
status, and exactly three clean frames do so before status 0 returns. The
link words are never acknowledged, and the unit never resets a camera head.

The order of the seven bits of each lane within a word depends on the head
and is not shown by word alignment, because the framing pattern 1100011
reads the same in both orders. LINK_CONTROL[0] selects it and is set at
bring-up. With the heads running, a link whose state stays 1 while
MISSED_FRAMES rises by one a period and SEQUENCE_ERRORS by about H a period
has the other order. After LINK_CONTROL[0] is changed, the next frame start
is accepted with RECOVERING and UNPAIRED, and status 0 returns after three
clean frames. A write of the value that it holds has no effect. The order is
not changed while a link runs.

3. Ethernet
===========

3.1 Frame Layout
----------------

Every datagram is an Ethernet II frame carrying IPv4 and UDP. The layout up
to the UDP payload is given below, in bytes from the first byte after the
start delimiter. Multi-byte fields are big-endian.

======  ====  ==================================================================
Offset  Size  Field
======  ====  ==================================================================
0       6     destination MAC
6       6     source MAC
12      2     EtherType 0x0800
14      1     version and header length 0x45
15      1     DSCP and ECN 0
16      2     IPv4 total length, 20 + 8 + payload
18      2     identification, counting datagrams of the port from 0 after reset
20      2     flags and fragment offset 0x4000 (DF)
22      1     TTL 64
23      1     protocol 17 (UDP)
24      2     IPv4 header checksum
26      4     source IP
30      4     destination IP
34      2     UDP source port
36      2     UDP destination port
38      2     UDP length, 8 + payload
40      2     UDP checksum 0
42      n     payload
======  ====  ==================================================================

A frame shorter than 60 bytes before the FCS is padded with zeros to 60
bytes. The 4-byte FCS follows. The address and port fields of the flow
datagrams come from the port's registers (section 4.1). A register reply goes
to the MAC, IP and UDP source port of its command, from the port's MAC and IP
and from UDP port 50002.

3.2 Row and End-of-Frame Datagrams
----------------------------------

The flow payload of types 1 (row) and 2 (end of frame) is given below, with
offsets from the start of the UDP payload.

======  ====  ==========================================  ==========================================
Offset  Size  Type 1, row                                 Type 2, end of frame
======  ====  ==========================================  ==========================================
0       2     magic 0x5246 ("RF")                         magic 0x5246
2       1     version 3                                   version 3
3       1     type 1                                      type 2
4       2     frame number                                frame number
6       2     row, 0 to H-1                               rows sent
8       2     first column, 0 or 640                      0
10      2     vector count, 640                           0
12      1     flags at the frame start (provisional)      final status
13      1     link state when this byte is sent           link state when this byte is sent
14      2     0                                           0
16      1280  640 vector words                            none
16      4     none                                        valid-pixel count
======  ====  ==========================================  ==========================================

The version byte is 3 in release 2.1, in which status bit 6 (STORE_FAULT,
section 3.4) has a meaning. The layout is that of release 2, which sent
version 2 and whose vector words carry the match margin and whose
end-of-frame datagrams carry the valid-pixel count. Release 1.0 sent version
1 with both fields 0. The valid-pixel count is the number of vector
words with state checked or filled in the frame's row datagrams, over the rows
counted in rows sent, and is defined in the risnjak-of Specification, section
5.5. It is 0 in a MISSED datagram.

A row datagram has 1,296 payload bytes (1,342 bytes on the wire) and an
end-of-frame datagram 20 (66 bytes on the wire). The vector words are
defined in the risnjak-of Specification, section 5.3, and word i of a row
datagram is the vector of column (first column + i).

The frame number is the value of the frame-sync count at the frame's accepted
start, and for a MISSED datagram the count of the period that had no frame.
Rows sent is the number of rows, counted from row 0, whose two datagrams were
both sent complete with the checker's output. It is H for every frame that is
not ABORTED, pad rows included, and 0 for a MISSED datagram.

3.3 Row Datagram Content
------------------------

A row datagram is started only when its 640 vectors are in the framer, so the
flow never underruns the wire. A datagram in transmission is always
completed. If a check-domain reset empties the framer during a row datagram,
its remaining vectors are sent as 0, and its row does not count in rows sent.
A row datagram of a row at or beyond rows sent has no meaning. Pad rows are
sent like other rows, with every vector 0 and the flags of the frame start.

3.4 Flags and Link State
------------------------

The flags byte of a row datagram and the status byte of an end-of-frame
datagram use the bits below.

===  ===========  ==============================================================
Bit  Name         Set when
===  ===========  ==============================================================
0    ERROR        a line error closed the frame (tag, sequence, CRC, length,
                  code, timeout) or a camera soft reset cut it
1    CLOCK_LOST   the link clock was lost during the frame or the missed period
2    RECOVERING   the flag was set at any time from the frame start to its close
3    UNPAIRED     the frame store did not hold the frame's immediate predecessor
4    ABORTED      a reset of the search or check domain cut the frame, and rows
                  from rows sent on were not delivered
5    MISSED       the sync period had no accepted frame (end of frame only)
6    STORE_FAULT  the SDRAM interface test failed, or a line that the frame's
                  search read failed its check (end of frame only)
7    reserved     0
===  ===========  ==============================================================

A frame is good when its final status is 0. In a row datagram only
RECOVERING and UNPAIRED can be set, because rows leave before the frame ends.
The final status is in the end-of-frame datagram. The status of an ABORTED
frame is the flags of its frame start with ABORTED added, and STORE_FAULT
when it applies.

STORE_FAULT is set in every end-of-frame datagram of both ports, MISSED and
ABORTED ones included, whose status byte is formed while the interface test
of the current initialization has failed (STORE_TEST[1:0] = 01, section 4.1).
It is also set for a paired frame whose search read a previous-frame line
whose check failed (risnjak-of Specification, section 15.2). The reads of a
frame marked UNPAIRED are not checked, so they never set it, and a MISSED
datagram carries it from the interface test only. A frame that a search or
check reset closes as ABORTED keeps the bit once a row record written after
the failed check has reached the checker or the framer that closes it. Row
datagram flags never carry the bit. Each failed check is also counted in
STORE_ERRORS (section 4.2).

The link state byte and LINK_STATE[1:0] use the encoding below. When several
apply, the first in the table is given.

=====  ===========  ===================================================
Value  Name         Meaning
=====  ===========  ===================================================
3      clock lost   the camera's clock is lost or not yet good, or the
                    camera domain is held by its CONTROL bit
1      discard      records are dropped until a frame start is accepted
2      recovering   up, with fewer than three clean frames
0      up           up and clean
=====  ===========  ===================================================

The link state in a datagram is sampled when its byte is sent, so it depends
on timing and is not compared with the model. The flags and status bytes are.

3.5 Datagram Order
------------------

Each port carries its own camera's flow. For every frame the port sends the
row datagrams in row order, first column 0 and then 640, and then the frame's
end-of-frame datagram. Frames follow in frame-number order, and a frame's
end-of-frame datagram comes before any datagram of a later frame. A MISSED
period has its end-of-frame datagram only. An ABORTED frame has its rows
below rows sent and its end-of-frame datagram. A frame whose start did not
reach the framer, because a search, check or sys domain reset cut it, has no
datagram, and the gap in frame numbers shows it.

3.6 Transmit Order and Replies
------------------------------

A datagram in transmission is never interrupted. When the transmitter is
free and both a reply and a flow datagram are ready, the reply goes first. A
port serves one command at a time (section 3.7), so at most one reply stands
between two flow datagrams. A command that finds no other command in service
waits at most for the flow datagram in transmission, and its reply leaves
within 15 us of the end of its command frame. A reply delays the next flow
datagram by at most 0.67 us.

3.7 Register Commands
---------------------

Register commands arrive as UDP datagrams on either port and are answered on
the same port. A received frame is taken as a command when all of the
following hold, and is dropped otherwise:

- the preamble bytes are 0x55 up to the start delimiter, no byte is marked as
  an error by the PHY, and the FCS is good,
- each byte of the destination MAC equals the byte of the port's MAC or 0xFF,
- the EtherType is 0x0800, the IPv4 header byte is 0x45 (no options), the
  fragment offset is 0 with MF clear, and the protocol is 17,
- each byte of the destination IP equals the byte of the port's IP or 0xFF,
- the UDP destination port is 50002,
- the frame has at least 58 bytes from the destination MAC to the FCS, which
  holds a 12-byte payload,
- the magic is 0x5243 and the op is 1 or 2.

The IPv4 and UDP checksums and lengths of a command are not checked, because
the FCS covers the frame. Payload byte 5 is not checked. The unit answers no
ARP or ICMP, so the host needs a static ARP entry for the port's IP. PAUSE
frames are counted in RX_FRAMES and otherwise ignored. The command and reply
payloads are given below.

======  ====  ===============================  ==========================================
Offset  Size  Command                          Reply
======  ====  ===============================  ==========================================
0       2     magic 0x5243 ("RC")              magic 0x5243
2       2     sequence                         sequence of the command
4       1     op, 1 read, 2 write              op of the command + 0x80
5       1     0                                status, 0 ok, 1 unmapped address, 2 timeout
6       2     byte address                     address of the command
8       4     write data (0 for a read)        read data, or the written value
======  ====  ===============================  ==========================================

Each command is answered by exactly one reply, unless it is dropped. Address
bits [1:0] are ignored. An unmapped address reads 0, ignores a write and
replies with status 1. A write to a read-only register has no effect and
replies with status 0. Status 2 is kept for a register whose access waits on
another clock domain. No register of this release does so, and the status is
not returned.

A port holds one command for the register bank while it serves another. It
serves a command from its arrival until its reply has been handed to the
transmit side, which holds one reply while it sends the one before. Commands
of one port are therefore executed and answered in order of arrival. A
command that arrives while another is held is dropped without a reply and
counted in RX_ERRORS. The host keeps one command outstanding per port and
resends after 1 ms without a reply. A resent write is executed again, which
matters only for counter clears and for I2C and MDIO commands.

3.8 Command Timing and Resets
-----------------------------

A command passes three clock domains: the receive clock of its port
(eth_x_rx, 125 MHz), the reg clock (50 MHz), where the register bank is
accessed, and the sys clock (125 MHz), on which the reply is sent. The cycles
that a command takes from the end of its frame on the receive pins are given
below.

==========================================  ===========================  ==========================================
Step                                        Cycles                       Note
==========================================  ===========================  ==========================================
Frame end to the held command               6 receive                    the end through the input cells and two
                                                                         input registers, then frame end, FCS
                                                                         and filter verdict, and the hold
Held command into the reg domain            4 to 5 reg                   three synchronizer stages and the take
Register access to the reply word           6 reg                        request, access, read, response, reply;
                                                                         3 more if the other port's access is in
                                                                         flight
Reply word to the transmit start            4 to 5 sys                   three synchronizer stages and the grant,
                                                                         after a flow datagram in transmission
Transmit start to the first reply byte      about 11 sys                 MAC and RGMII pipeline
Reply on the wire                           72 sys                       preamble, 60 bytes and FCS
==========================================  ===========================  ==========================================

A write takes effect two reg cycles after the command's request reaches the
register bank. Without a flow datagram in the way, the sum of the table is
about 0.4 us from the end of the command frame to the start of the reply,
which ends about 0.6 us later. The receive side needs its clock for 8 cycles
after the frame end, 6 for the held command and 2 more for the counts of
RX_FRAMES and RX_ERRORS, so a frame that ends fewer than 8 receive cycles
before RXC stops is counted when RXC returns, one that ends fewer than 6 is
also taken and answered then, and the 15 us reply bound of section 3.6 runs
from then. The cycles are counted from the first rising RXC edge with RX_DV
low.

What a command sees during and after a reset of each domain involved is
given below. A reset of the search, check or camera domains does not touch
commands.

==========  ===================================================  ===================================================
Reset       During the reset                                     After release
==========  ===================================================  ===================================================
reg         the port's receive side is held too, so arriving     registers hold their reset values and counters
            commands are dropped without reply and a held        read 0. A command that reaches the register bank
            command is lost. A command in execution is lost      in the first reg cycle after release is executed.
            without reply, and a write that it made takes its    The transmit side takes the reset MAC, IP and
            reset value. A reply already handed to the transmit  ports within a round trip of its copy (under
            side is still sent if the sys domain runs            0.3 us).
            (risnjak-of Specification, section 12.4).
sys         always with a reg reset. The transmitter stops, a    as for reg. The sys domain is released first, so
            reply in transmission is cut with a bad FCS, and a   no reply waits when commands are taken again.
            reply that waits is dropped.
eth_x_rx    held while the port's sys or reg reset is, so it     a frame that begins after release is received
            never occurs alone. A frame in reception and a       normally. A frame whose reception began before
            command held for the register bank are dropped.      release is received normally when the release
                                                                 fell within its preamble, and is otherwise
                                                                 dropped and counted in RX_ERRORS.
==========  ===================================================  ===================================================

4. Registers
============

4.1 Register Map
----------------

All registers are 32 bits wide and live in the reg domain. Unused bits read 0
and ignore writes, except I2C_COMMAND[30:24] and MDIO_COMMAND[15:11], which
read back what was written. The access types are ro (read only), rw (read and
write) and wc (read, and any write clears). The global registers are listed
below.

=======  =============  ======  ==========  ==================================================
Address  Name           Access  Reset       Content
=======  =============  ======  ==========  ==================================================
0x000    ID             ro      0x52464F31  "RFO1"
0x004    VERSION        ro      0x00020100  release 2.1
0x008    CONTROL        rw      0x00000000  soft resets, held while the bit is 1: [0] camera A,
                                            [1] camera B, [2] search, [3] check
0x00C    SYNC_PERIOD    rw      0x00196E6B  frame-sync period in reg cycles of 20 ns (1,666,667)
0x010    THRESHOLD      rw      0x00000001  [3:0] consistency threshold
0x014    FILL_MIN       rw      0x00000002  [3:0] hole-fill minimum neighbours, 0 to 8
0x018    SCRATCH        rw      0x00000000  no function
0x01C    STATUS         ro      live        [0] sys PLL lock, [1] core PLL lock, [2] camera A
                                            PLL lock, [3] camera B PLL lock
0x020    STORE_TEST     ro      live        SDRAM interface test: [0] done, [1] pass, [5:4]
                                            failing bank lines BA1, BA0, [11:8] failing DQM
                                            lines, [28:16] failing address lines A12 to A0
0x024    STORE_TEST_DQ  ro      live        [31:0] failing DQ lines
=======  =============  ======  ==========  ==================================================

FILL_MIN values 9 to 15 ask for more neighbours than a pixel has, so they
disable filling as 0 does. SYNC_PERIOD has the minimum given in the risnjak-of
Specification, section 2.4.

STORE_TEST and STORE_TEST_DQ hold the result of the interface test that the
frame store runs after each SDRAM initialization (risnjak-of Specification,
section 15.1). Both read 0 until the test ends, and then every field at once.
The result lives in the sys domain and is cleared only by a sys reset, which
starts a new initialization. A reset of the reg domain alone leaves it
readable from the first access after the reset.

Each camera has the block below at base 0x100 (camera A) or 0x200 (camera B).

======  ===============  ======  ==========  =================================================
Offset  Name             Access  Reset       Content
======  ===============  ======  ==========  =================================================
0x00    LINK_STATE       ro      0x00000003  [1:0] link state, [3:2] clean count, [4]
                                             RECOVERING, [11:8] offset, [12] clock good
0x04    FRAMES_GOOD      wc      0           counter
0x08    FRAMES_FLAGGED   wc      0           counter
0x0C    CRC_ERRORS       wc      0           counter
0x10    TAG_ERRORS       wc      0           counter
0x14    SEQUENCE_ERRORS  wc      0           counter
0x18    LINE_TIMEOUTS    wc      0           counter
0x1C    MISSED_FRAMES    wc      0           counter
0x20    CLOCK_LOSSES     wc      0           counter
0x24    I2C_COMMAND      rw      0x00000000  [7:1] device, [0] read, [15:8] register,
                                             [23:16] write data, [31] start (reads 0)
0x28    I2C_STATUS       ro      0x00000000  [0] busy, [1] nack, [15:8] read data
0x2C    LINK_CONTROL     rw      0x00000000  [0] deserializer bit order, 0 Q6 first in time,
                                             1 Q0 first
0x30    STORE_ERRORS     wc      0           counter
======  ===============  ======  ==========  =================================================

After a reg reset LINK_STATE reads 0x00000003 while the search domain is
still in reset, 0x00000013 from its release until the clock monitor finds the
camera's clock good, and 0x00001011 once it has (discard, RECOVERING, clock
good). LINK_STATE[12:2] is the link check's state, copied from the search
domain as one word. LINK_STATE[1:0] is set to 3 in the reg domain as soon as
the clock monitor declares the clock lost, a few cycles before bit 12
follows. While the search domain alone is held in reset, LINK_STATE reads
0x00000001 (discard), or 0x00000003 when the clock is lost.

Each Ethernet port has the block below at base 0x300 (port A) or 0x400
(port B), where p is 0 for A and 1 for B.

======  =============  ======  ==============  ================================================
Offset  Name           Access  Reset           Content
======  =============  ======  ==============  ================================================
0x00    MAC_HIGH       rw      0x00000252      [15:0] source MAC [47:32]
0x04    MAC_LOW        rw      0x46000000 + p  source MAC [31:0]
0x08    IP             rw      0xC0A8010A + p  source IP (192.168.1.10 + p)
0x0C    DEST_MAC_HIGH  rw      0x0000FFFF      [15:0] destination MAC [47:32]
0x10    DEST_MAC_LOW   rw      0xFFFFFFFF      destination MAC [31:0]
0x14    DEST_IP        rw      0xFFFFFFFF      destination IP
0x18    PORTS          rw      0xC350C351      [31:16] UDP source port (50000), [15:0]
                                               UDP destination port (50001)
0x1C    MDIO_COMMAND   rw      0x00000000      [4:0] PHY, [9:5] register, [10] read,
                                               [31:16] write data, a write starts
0x20    MDIO_STATUS    ro      0x00000000      [0] busy, [31:16] read data
0x24    TX_DATAGRAMS   wc      0               counter
0x28    RX_FRAMES      wc      0               counter
0x2C    RX_ERRORS      wc      0               counter
0x30    PHY_CONTROL    rw      0x00000000      [0] PHY reset asserted
======  =============  ======  ==============  ================================================

Every other address is unmapped.

4.2 Counters
------------

Every counter is 32 bits, wraps, and is cleared by any write. A read returns
all 32 bits of one value. The event that increments each counter, and where
it is counted, are listed below. The receiver and the link check count
independently, so a line with a wrong tag and a CRC error counts in both
TAG_ERRORS and CRC_ERRORS. A receiver event and a link-check event of
SEQUENCE_ERRORS count twice, also when they reach the reg domain in the same
cycle. Each event is counted once however close it follows another, because
the count crosses into the reg domain whole, and no event is lost at the event
rates of the risnjak-of Specification, section 11.10. A read returns the
count of the events that reached the reg domain up to the cycle before the
bank serves it, and it takes as many reg cycles as a read of any other
register (section 3.8).

===============  ===========  ==================================================================
Counter          Counted in   Increments on
===============  ===========  ==================================================================
FRAMES_GOOD      link check   each frame that the link check closes with status 0. A later
                              ABORTED does not change the count, and a frame cut by a search
                              reset is not counted.
FRAMES_FLAGGED   link check   each frame that the link check closes with a non-zero status,
                              MISSED periods not included. A frame is counted in FRAMES_GOOD or
                              FRAMES_FLAGGED when its last line or pad line has passed, so a
                              frame whose padding a search reset cuts is not counted.
CRC_ERRORS       receiver     each line with correct length and codes and a wrong CRC, in every
                              link state
TAG_ERRORS       link check   each LINE_START of an open frame whose tag differs from the
                              latched tag, and each line 0 with a wrong tag, or with the
                              expected tag in a sync period that already has an accepted
                              frame, while up with no frame open (link states 0 and 2)
SEQUENCE_ERRORS  receiver,    each line with a length or code error and each run of stray
                 link check   words (receiver, every link state), and each LINE_START of an
                              open frame with the latched tag and a wrong line number, and each
                              line other than 0 while up with no frame open (link check, link
                              states 0 and 2)
LINE_TIMEOUTS    receiver     each line timeout, in every link state
MISSED_FRAMES    link check   each sync period without an accepted frame start, except at the
                              first step after a search reset
CLOCK_LOSSES     reg monitor  each change of the camera's clock from good to lost, not at a reg
                              reset and not for a soft reset
STORE_ERRORS     store port   each previous-frame line read for a frame that is not UNPAIRED
                              whose check word differs from the one expected for its frame,
                              bank and line
TX_DATAGRAMS     MAC          each datagram sent complete, flow or reply
RX_FRAMES        MAC          each received frame with a correct preamble, no PHY error, a
                              good FCS and at least 64 bytes
RX_ERRORS        MAC          each other received frame, and each command dropped because
                              another was held (section 3.7). A frame whose reception began
                              before the receive domain left reset counts here, unless the
                              release fell within its preamble (section 3.8).
===============  ===========  ==================================================================

Events that occur while the counting domain is in reset are lost, and so are
events that reach the reg domain while it is in reset.

4.3 When Writes Take Effect
---------------------------

The time at which a write takes effect is given below.

==============================  ==============================================================
Register                        Takes effect
==============================  ==============================================================
CONTROL[2], CONTROL[3]          the units of the search or check domain enter reset within
                                five or six of its cycles and leave it seven or eight cycles
                                after the bit is cleared (two synchronizer and three release
                                stages, then two copy stages in the camera paths and three in
                                the frame store and the ports, risnjak-of Specification,
                                section 9.3)
CONTROL[0], CONTROL[1]          the camera domain enters reset one reg cycle after the write,
                                and leaves it three word-clock cycles after the bit is
                                cleared if its clock is good
SYNC_PERIOD                     from the period that begins with the next pulse (section 2.1)
THRESHOLD, FILL_MIN             from the next frame start of the checker that follows the
                                write by more than 17 check cycles (0.23 us), derived below
MAC, IP, DEST and PORTS         from the next datagram that begins on the port more than
                                0.3 us after the write. The command filter follows MAC and
                                IP within 0.3 us.
I2C_COMMAND, MDIO_COMMAND       a write to an idle master starts its transaction in the next
                                reg cycle. A write to a busy master is ignored (section 5).
PHY_CONTROL                     the pin follows one reg cycle after the write
LINK_CONTROL[0]                 the receiver sees words in the new order within three
                                word-clock cycles. A write while the clock is stopped applies
                                when it returns, and a camera soft reset keeps the setting
Counters                        cleared at once (section 5)
==============================  ==============================================================

THRESHOLD and FILL_MIN reach the checker through a held word with a toggle
handshake, which sends the word again after every acknowledge, and the
checker copies them at its frame start. In the worst case the write just
misses a round, which must end before the new value is sent. Each crossing
is counted with one cycle of the receiving clock for its routed delay, which
the risnjak-of Specification, section 10, bounds by 13.3 ns in both
directions, and up to one more before its first stage samples it. A first
stage that goes metastable takes the new level at the next edge at the
latest, so metastability adds no cycle of its own. The steps are listed
below, with a check cycle of 13.3 ns and a reg cycle of 20 ns.

==============================================  ===========  ==========
Step                                            Cycles       ns
==============================================  ===========  ==========
Round in progress, request into the check       5 check      66.7
domain (routed delay, first stage, two more
stages, capture)
Acknowledge back and new word loaded (routed    4 reg        80.0
delay, first stage, one more stage, load)
New word into the check domain                  5 check      66.7
Frame-start copy in the checker                 1 check      13.3
Total                                           17 check     226.7
==============================================  ===========  ==========

The routed delay of the acknowledge is counted as a whole reg cycle, so the
exact sum is 220.0 ns (16.5 check cycles). Without routed delay it is
180.0 ns (13.5 check cycles).

5. Requests That Meet
=====================

Wherever two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is given below.

+------------------------------------+--------------------------------------------------------------+
| Requests                           | Outcome                                                      |
+====================================+==============================================================+
| Writes to one register from the    | The register bank serves the two ports in round-robin order, |
| two Ethernet ports                 | one access every three reg cycles. The order is free, each   |
|                                    | access is atomic, and the value of the access served last    |
|                                    | stays. Each reply echoes its own data.                       |
+------------------------------------+--------------------------------------------------------------+
| Read and write of one register     | The read returns the whole old or the whole new value.       |
| from the two ports                 |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Commands on one port that arrive   | The first is held until the one being served has handed its  |
| while one is served                | reply to the transmit side. Another that arrives while one   |
|                                    | is held is dropped without a reply and counted in RX_ERRORS  |
|                                    | (section 3.7).                                               |
+------------------------------------+--------------------------------------------------------------+
| Write to THRESHOLD or FILL_MIN and | The copy takes the whole old or the whole new value. A write |
| the checker's frame-start copy     | that precedes a frame start by no more than the time of      |
|                                    | section 4.3 may apply to that frame or to the next, never as |
|                                    | a mix. Each checker copies at its own frame start, so the    |
|                                    | two cameras can change over at different frame numbers.      |
|                                    | THRESHOLD and FILL_MIN are written by two commands, so a     |
|                                    | frame that starts between them takes one new and one old     |
|                                    | value.                                                       |
+------------------------------------+--------------------------------------------------------------+
| Counter increment and a clearing   | The clear is applied first and then the events of that reg   |
| write in the same cycle            | cycle are added, so no event is lost.                        |
+------------------------------------+--------------------------------------------------------------+
| Counter increment and a read       | The read returns the value before or after the increment.    |
+------------------------------------+--------------------------------------------------------------+
| Change of link state and a read of | LINK_STATE[12:2] is one snapshot of the link check, never a  |
| LINK_STATE                         | mix of two states. LINK_STATE[1:0] reads 3 as soon as the    |
|                                    | clock is lost, a few cycles before bit 12 reads 0.           |
+------------------------------------+--------------------------------------------------------------+
| Write to a MAC or IP register and  | Each datagram uses the values at its first byte. A 48-bit    |
| the start of a datagram            | address written as two registers can be half updated in      |
|                                    | datagrams that start between the two writes.                 |
+------------------------------------+--------------------------------------------------------------+
| Write to SYNC_PERIOD and a pulse   | The period in progress keeps the old value. A write applied  |
|                                    | less than two reg cycles before the count steps takes effect |
|                                    | one pulse later (section 2.1).                               |
+------------------------------------+--------------------------------------------------------------+
| Write to LINK_CONTROL while the    | The receiver switches order within three word-clock cycles,  |
| link runs                          | in mid-line if a line is open. The frame in flight is closed |
|                                    | with ERROR and padded, and the link recovers as section 2.2  |
|                                    | gives. A write while the camera clock is stopped applies     |
|                                    | when it returns.                                             |
+------------------------------------+--------------------------------------------------------------+
| Register command and a reset of    | Section 3.8. A reset of a camera, the search or the check    |
| any domain                         | domain neither delays nor changes a command, because every   |
|                                    | register lives in the reg domain and no access waits on      |
|                                    | another domain.                                              |
+------------------------------------+--------------------------------------------------------------+
| Checker lookup and a write to the  | Never the same bank, as shown below.                         |
| backward ring                      |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Stripe write and the search window | Never the same row slot. A previous-frame line is read from  |
| reads                              | the SDRAM only on the stripe credit, and the current-frame   |
|                                    | ring has 29.6 us of slack (risnjak-of Specification, section |
|                                    | 6.3).                                                        |
+------------------------------------+--------------------------------------------------------------+
| Four SDRAM streams and refresh     | At each burst boundary the controller takes a refresh that   |
|                                    | is due, then a write burst, then a read burst. The two       |
|                                    | cameras alternate within the writes and within the reads, so |
|                                    | the order between cameras is free, and a stopped stream      |
|                                    | holds no other. Every line of every stream is served within  |
|                                    | one line period (risnjak-of Specification, section 7.2).     |
+------------------------------------+--------------------------------------------------------------+
| SDRAM write and read of one camera | Never the same address. The current frame is written to the  |
|                                    | camera's bank of the frame-number parity and the previous    |
|                                    | frame is read from its other bank (risnjak-of                |
|                                    | Specification, section 6.1). Lines of one stream are served  |
|                                    | in request order.                                            |
+------------------------------------+--------------------------------------------------------------+
| Second command to a busy I2C or    | The second command is ignored. The running transaction       |
| MDIO master, from either port      | completes, the command register keeps the running command,   |
|                                    | and the reply has status 0 and echoes the written value. The |
|                                    | host reads busy before it writes a command.                  |
+------------------------------------+--------------------------------------------------------------+
| Register reply and flow datagrams  | Section 3.6.                                                 |
| on one port                        |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Soft reset and frames in flight    | risnjak-of Specification, section 12.                        |
+------------------------------------+--------------------------------------------------------------+

The backward ring of a checker has eleven banks, one per row, and row w of
the running row count goes to bank w modulo 11. Pass p reads rows p-4 to p+4
and starts only when row p+4 is complete, so every row it reads is older than
the row being written. The writer opens row w only while at most six closed
rows wait for their pass, and the rows of a pass are released only when its
lookup pipeline is empty. A pass that runs while row w is written therefore
has p of at least w-6 and at most w-5, and it reads rows w-10 to w-1. These
lie in the ten banks other than w modulo 11. A lookup and a write never meet
in one bank, whatever the timing, and the checker needs no arbitration. The
writer waits for room only when the output has been held back for several
rows, which the rates of the risnjak-of Specification, section 7.1 rule out
in operation.

6. Management Masters
=====================

6.1 I2C
-------

Each camera has an I2C master on its own pins in the reg domain. SCL runs at
100 kHz, four quarters of 124 reg cycles and the four cycles in which the
released SCL is read back, 500 reg cycles. A START or repeated START takes
six quarters and a STOP five. A slow SCL rise on the board lengthens the
high phase, as a stretch by the head does. A write of I2C_COMMAND with
bit 31 set starts a transaction when the master is idle. With [0] = 0 the
master sends START, the address byte [7:0], the register [15:8], the data
[23:16] and STOP, 14,868 reg cycles (297.4 us). With [0] = 1 it sends
START, [7:1] with write, the register, a repeated START, [7:1] with read,
reads one byte, answers NACK and sends STOP, 20,116 reg cycles (402.3 us).
I2C_STATUS[0] is set from the start to the STOP. After a read without a
nack, I2C_STATUS[15:8] holds the byte read.

A START or repeated START is made only when SCL and SDA are both seen high.
SDA is pulled low two quarters after SCL is seen high, and SCL two quarters
after that. Every STOP is checked. SDA is pulled low while SCL is low, SCL
is released, SDA is released two quarters after SCL is seen high, and SDA
must be seen high one quarter later, before SCL falls again. When a head
still holds SDA (for its acknowledge or for a bit of a read), the attempt
was one more SCL pulse for the head, and the master repeats it, up to ten
attempts in all. Ten attempts free a head in any state, including a head
that has just acknowledged a read address and then sends a byte of zeros,
which holds SDA for nine SCL pulses.

The following table gives the shortest times at the pins, and the longest
for data valid, when SCL is seen high four reg cycles after its release.
Each meets its Standard-mode limit in the I2C-bus specification (UM10204).

==============================  ==========  =====  ===============
Time                            Reg cycles  us     Standard-mode
==============================  ==========  =====  ===============
SCL low (tLOW)                         248   4.96  at least 4.7 us
SCL high (tHIGH)                       252   5.04  at least 4.0 us
START hold (tHD;STA)                   248   4.96  at least 4.0 us
repeated START setup (tSU;STA)         252   5.04  at least 4.7 us
STOP setup (tSU;STO)                   252   5.04  at least 4.0 us
bus free (tBUF)                        620  12.40  at least 4.7 us
data setup (tSU;DAT)                   124   2.48  at least 250 ns
data valid (tVD;DAT)                   124   2.48  at most 3.45 us
==============================  ==========  =====  ===============

The master recovers the bus before a START when SDA is low, and when the bus
has not been freed since the reg reset, a stretch timeout or a failed
recovery. The recovery pulls SCL low and makes STOP attempts as above, and
the START follows. On a free bus it adds one SCL pulse and 1,244 reg cycles
(24.9 us) before the START. Each attempt on which a head holds SDA adds 624
reg cycles (12.5 us), so the recovery adds at most ten SCL pulses and
137.2 us.

The master waits at most 1 ms on each stretch of SCL by a head, and on SCL
low before a START. I2C_STATUS[1] reports every transaction that ended
without its bytes acknowledged or without a free bus, as the following table
gives. It stays set until the next transaction starts, and I2C_STATUS[0] is
cleared once the lines are left as given.

=====================================  ==============================  ======================
Event                                  Lines                           Next transaction
=====================================  ==============================  ======================
byte not acknowledged                  STOP after the acknowledge bit  starts as usual
SCL low for 1 ms                       both released at once, no STOP  begins with a recovery
ten STOP attempts failed               both released                   begins with a recovery
SDA low at the START after a recovery  both released                   begins with a recovery
SDA low at the repeated START          STOP as above, no read          starts as usual
=====================================  ==============================  ======================

6.2 MDIO
--------

Each Ethernet port has a clause 22 MDIO master on its own pins in the reg
domain, with MDC at 2.08 MHz (reg / 24). A write of MDIO_COMMAND starts a
transaction when the master is idle. It sends a preamble of 32 ones, the
start 01, op 10 for a read ([10] = 1) or 01 for a write, the PHY and register
addresses and the turnaround, and then transfers 16 data bits, 64 MDC periods
(30.72 us) in all. MDIO_STATUS[0] is set during the transaction, and after a
read MDIO_STATUS[31:16] holds the data, sampled at the rising edge of MDC. A
PHY may drive read data up to 300 ns after the rising edge of MDC at its pin
(risnjak-of Specification, section 9.4).

6.3 PHY Reset
-------------

eth_x_reset_n is driven by a register of the reg domain. It is low from
configuration, while the reg domain is in reset and while PHY_CONTROL[0] of
the port is 1. A reg reset takes it low at once, also when the loss of the
oscillator has stopped the reg clock. A sys reset always comes with a reg
reset, so it restarts the PHYs with the rest of the unit. The RGMII receive
domain of the port is reset only with the sys or reg domain, and it stays
active while PHY_CONTROL[0] holds the PHY in reset.

7. Resets at the Ports
======================

What the ports show while one domain is in reset is given below. The effect
on frames in flight is given in the risnjak-of Specification, section 12.

==========  ===================================================================================
Domain      At the ports
==========  ===================================================================================
cam_x       link words of the camera are ignored and not counted, link state 3, frame sync,
            I2C and the other camera go on
search      lines of both cameras are dropped after the receivers' checks and counts, open
            frames end with ABORTED end-of-frame datagrams, the SDRAM is refreshed but not
            written or read, frame sync goes on
check       open frames end with ABORTED end-of-frame datagrams, nothing is sent until the
            next frame start reaches the checker
reg         the search, check and camera domains are reset as well (risnjak-of
            Specification, section 12.4). Frame-sync pins low, eth_x_reset_n low, commands
            are dropped without reply, I2C and MDIO lines released with MDC low, link words
            of both cameras ignored until about 40 us after release. These pin states
            follow the reset at once, with or without the reg clock. The SDRAM keeps its
            contents, STORE_TEST keeps the interface test result and Ethernet transmit
            goes on with the frames in flight.
sys         every other domain is reset as well (risnjak-of Specification, section 12.5).
            As for reg, and in addition Ethernet transmit stops (a frame in transmission ends
            with a bad FCS), SDRAM CKE low with the command pins deselected and DQM high.
            STORE_TEST reads 0 until the interface test after the next initialization ends
==========  ===================================================================================

A transfer offered in the first microsecond after a reset ends is either
taken whole or refused whole, and every later transfer is taken by the normal
rules. A register command that arrives in that time is executed with its
reply or dropped without one, never executed in part. A register access that
reaches the register bank in the first reg cycle after its reset ends is
executed.
