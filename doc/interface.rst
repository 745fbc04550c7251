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
eth_x_mdc               1  out     LVCMOS25           0, 1          MDIO clock, 2.5 MHz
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
reset are given in section 7. The led is high when the sys and core PLLs are
locked and both links are in link state 0 (up).

2. Camera Links
===============

The words, lines and frames of the link are defined in the risnjak-of
Specification, section 2. This section gives what the unit does at the link
ports.

2.1 Frame Sync
--------------

cam_a_fsync and cam_b_fsync pulse together, high for 1,250 sys cycles
(10 us) at the start of every period of SYNC_PERIOD sys cycles. The frame-sync
count steps at the rising edge. Both pins are low while the sys domain is in
reset, and the first pulse comes SYNC_PERIOD cycles after the sys domain
leaves reset. A write to SYNC_PERIOD applies to the period that begins with
the next pulse.

2.2 Input Conditions and Outcomes
---------------------------------

The outcome of each condition at a camera link is listed below. The status
bits are those of section 3.4 and the counters those of section 4.2. Line
numbers run from 0 to H-1.

+----------------------------------------------+----------------------------------------------------------+
| Condition                                    | Outcome                                                  |
+==============================================+==========================================================+
| Frame start with the expected tag, line 0    | Frame accepted, 2 x H row datagrams and an end-of-frame  |
| between 20 us and (sync period - 0.33 ms)    | datagram with status 0 unless RECOVERING or UNPAIRED is  |
| after the pulse, every line good and in      | set. FRAMES_GOOD or FRAMES_FLAGGED.                      |
| sequence                                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| CRC error in line n of an open frame         | Frame closed with ERROR, lines n to H-1 padded,          |
|                                              | CRC_ERRORS, link state 1.                                |
+----------------------------------------------+----------------------------------------------------------+
| Length or code error in line n of an open    | As for a CRC error, with SEQUENCE_ERRORS.                |
| frame                                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Tag of line n differs from the tag latched   | As for a CRC error, with TAG_ERRORS.                     |
| at the frame start                           |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Line number not the previous plus 1, H or    | As for a CRC error, with SEQUENCE_ERRORS.                |
| more, or a line 0 while a frame is open      |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| No header within 3,200 words of the previous | Frame closed with ERROR and padded from the missing line |
| header of an open frame                      | on, LINE_TIMEOUTS.                                       |
+----------------------------------------------+----------------------------------------------------------+
| Good line 0 with a wrong tag while up and no | No frame, TAG_ERRORS, link state 1. The period ends with |
| frame open                                   | a MISSED datagram.                                       |
+----------------------------------------------+----------------------------------------------------------+
| Two frame starts in successive periods in    | The second is accepted with the new offset               |
| link state 1 with the same tag difference    | (LINK_STATE[11:8]).                                      |
+----------------------------------------------+----------------------------------------------------------+
| Sync period with no accepted frame start     | End-of-frame datagram with MISSED and RECOVERING set and |
|                                              | rows sent 0, MISSED_FRAMES.                              |
+----------------------------------------------+----------------------------------------------------------+
| Frame start while the previous frame is      | Dropped, not accepted.                                   |
| padded                                       |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Stray word outside a line (any word other    | Ignored, SEQUENCE_ERRORS once per run of stray words.    |
| than IDLE and HEADER)                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Clock stopped or off rate, camera PLL        | Frame closed with CLOCK_LOST and padded, CLOCK_LOSSES,   |
| unlocked, or clock pattern absent in 16      | link state 3 within 100 us.                              |
| words                                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| Clock back                                   | Link state 1 after 1,000 words with the clock pattern,   |
|                                              | then recovery as for any error.                          |
+----------------------------------------------+----------------------------------------------------------+
| Line 0 outside the window                    | Not guaranteed, and can show as a tag error.             |
+----------------------------------------------+----------------------------------------------------------+

A frame that is accepted clean after an error carries RECOVERING in its
status, and exactly three clean frames do so before status 0 returns. The
link words are never acknowledged, and the unit never resets a camera head.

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
2       1     version 1                                   version 1
3       1     type 1                                      type 2
4       2     frame number                                frame number
6       2     row, 0 to H-1                               rows sent
8       2     first column, 0 or 640                      0
10      2     vector count, 640                           0
12      1     flags at the frame start (provisional)      final status
13      1     link state when the datagram is built       link state when the datagram is built
14      2     0                                           0
16      1280  640 vector words                            none
16      4     none                                        valid-pixel count, 0 in release 1
======  ====  ==========================================  ==========================================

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

===  ==========  ==============================================================
Bit  Name        Set when
===  ==========  ==============================================================
0    ERROR       a line error closed the frame (tag, sequence, CRC, length,
                 code, timeout) or a camera soft reset cut it
1    CLOCK_LOST  the link clock was lost during the frame or the missed period
2    RECOVERING  the flag was set at any time from the frame start to its close
3    UNPAIRED    the frame store did not hold the frame's immediate predecessor
4    ABORTED     a domain reset cut the frame, and rows from rows sent on were
                 not delivered
5    MISSED      the sync period had no accepted frame (end of frame only)
7:6  reserved    0
===  ==========  ==============================================================

A frame is good when its final status is 0. In a row datagram only
RECOVERING and UNPAIRED can be set, because rows leave before the frame ends.
The final status is in the end-of-frame datagram.

The link state byte and LINK_STATE[1:0] use the encoding below. When several
apply, the first in the table is given.

=====  ===========  ===================================================
Value  Name         Meaning
=====  ===========  ===================================================
3      clock lost   the camera's clock is lost or not yet good
1      discard      records are dropped until a frame start is accepted
2      recovering   up, with fewer than three clean frames
0      up           up and clean
=====  ===========  ===================================================

The link state in a datagram is sampled when the datagram is built, so it
depends on timing and is not compared with the model. The flags and status
bytes are.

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

Flow datagrams take precedence over register replies. A reply is sent between
two flow datagrams, at most one reply in each gap, and never interrupts a
datagram. When no flow datagram is ready, replies go out in order. A reply
that is the only one pending leaves within 15 us of the end of its command
frame. A reply delays the next flow datagram by at most 0.67 us.

3.7 Register Commands
---------------------

Register commands arrive as UDP datagrams on either port and are answered on
the same port. A received frame is taken as a command when all of the
following hold, and is dropped otherwise:

- the FCS is good,
- the destination MAC is the port's MAC or the broadcast address,
- the EtherType is 0x0800, the IPv4 header has no options, is not fragmented
  and carries protocol 17,
- the destination IP is the port's IP or 255.255.255.255,
- the UDP destination port is 50002 and the payload has at least 12 bytes,
- the magic is 0x5243 and the op is 1 or 2.

The IPv4 and UDP checksums of a command are not checked, because the FCS
covers the frame. The unit answers no ARP or ICMP, so the host needs a static
ARP entry for the port's IP. PAUSE frames are counted in RX_FRAMES and
otherwise ignored. The command and reply payloads are given below.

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

Commands of one port are executed in order of arrival, and each is answered
by exactly one reply. Address bits [1:0] are ignored. An unmapped address
reads 0, ignores a write and replies with status 1. A write to a read-only
register has no effect and replies with status 0. Status 2 is kept for a
register whose access waits on another clock domain. No register of this
release does so, and the status is not returned. The command FIFO of a port
holds at least four commands, and a command that finds it full is dropped
without a reply. The host keeps one command outstanding per port and resends
after 1 ms without a reply. A resent write is executed again, which matters
only for counter clears and for I2C and MDIO commands.

4. Registers
============

4.1 Register Map
----------------

All registers are 32 bits wide and live in the sys domain. Unused bits read 0
and ignore writes. The access types are ro (read only), rw (read and write)
and wc (read, and any write clears). The global registers are listed below.

=======  ===========  ======  ==========  ==================================================
Address  Name         Access  Reset       Content
=======  ===========  ======  ==========  ==================================================
0x000    ID           ro      0x52464F31  "RFO1"
0x004    VERSION      ro      0x00010000  release 1.0
0x008    CONTROL      rw      0x00000000  soft resets, held while the bit is 1: [0] camera A,
                                          [1] camera B, [2] search, [3] check
0x00C    SYNC_PERIOD  rw      0x003F940B  frame-sync period in sys cycles (4,166,667)
0x010    THRESHOLD    rw      0x00000001  [3:0] consistency threshold
0x014    FILL_MIN     rw      0x00000002  [3:0] hole-fill minimum neighbours, 0 to 8
0x018    SCRATCH      rw      0x00000000  no function
0x01C    STATUS       ro      live        [0] sys PLL lock, [1] core PLL lock, [2] camera A
                                          PLL lock, [3] camera B PLL lock
=======  ===========  ======  ==========  ==================================================

FILL_MIN values 9 to 15 ask for more neighbours than a pixel has, so they
disable filling as 0 does. SYNC_PERIOD has the minimum given in the risnjak-of
Specification, section 2.4.

Each camera has the block below at base 0x100 (camera A) or 0x200 (camera B).

======  ===============  ======  ==========  =================================================
Offset  Name             Access  Reset       Content
======  ===============  ======  ==========  =================================================
0x00    LINK_STATE       ro      0x00000013  [1:0] link state, [3:2] clean count, [4]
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
======  ===============  ======  ==========  =================================================

LINK_STATE reads 0x00000013 until the clock monitor finds the camera's clock
good, and 0x00001011 once it has (discard, RECOVERING, clock good).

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
all 32 bits of one value. The event that increments each counter, and where it
is counted, are listed below. A line is counted in at most one of CRC_ERRORS,
TAG_ERRORS and SEQUENCE_ERRORS, in the order length or code, CRC, tag,
sequence.

===============  ===========  ==================================================================
Counter          Counted in   Increments on
===============  ===========  ==================================================================
FRAMES_GOOD      framer       each end-of-frame datagram with status 0
FRAMES_FLAGGED   framer       each end-of-frame datagram with a non-zero status and MISSED clear
CRC_ERRORS       receiver     each line with correct length and codes and a wrong CRC, in every
                              link state
TAG_ERRORS       link check   each good line whose tag differs from the expected or latched
                              tag, judged in link states 0 and 2
SEQUENCE_ERRORS  receiver,    each line with a length or code error and each run of stray
                 link check   words outside a line (receiver, every state), and each good line
                              with a line-number error or a good line other than a frame start
                              while up with no frame open (link check, states 0 and 2)
LINE_TIMEOUTS    receiver     each line timeout, in every link state
MISSED_FRAMES    link check   each sync period without an accepted frame start
CLOCK_LOSSES     sys monitor  each change of the camera's clock from good to lost
TX_DATAGRAMS     MAC          each datagram sent, of any type
RX_FRAMES        MAC          each received frame with a good FCS
RX_ERRORS        MAC          each received frame with a bad FCS, or shorter than 64 or longer
                              than 1,522 bytes
===============  ===========  ==================================================================

Events counted while the counting domain is in reset are lost.

4.3 When Writes Take Effect
---------------------------

The time at which a write takes effect is given below.

==============================  ==============================================================
Register                        Takes effect
==============================  ==============================================================
CONTROL                         the target domain enters reset within four of its cycles, and
                                leaves it three cycles after the bit is cleared
SYNC_PERIOD                     from the period that begins with the next pulse
THRESHOLD, FILL_MIN             from the next frame start of the check domain that follows
                                the write by more than 16 check cycles (0.21 us)
MAC, IP, DEST and PORTS         from the next datagram that begins on the port
I2C_COMMAND, MDIO_COMMAND       a transaction starts when the master is idle (section 6)
PHY_CONTROL                     at once
Counters                        cleared at once (section 5)
==============================  ==============================================================

5. Requests That Meet
=====================

Wherever two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is given below.

+------------------------------------+--------------------------------------------------------------+
| Requests                           | Outcome                                                      |
+====================================+==============================================================+
| Writes to one register from the    | The register bank serves the two command FIFOs in round-     |
| two Ethernet ports                 | robin order, one access per sys cycle. The order is free,    |
|                                    | each access is atomic, and the value of the access served    |
|                                    | last stays. Each reply echoes its own data.                  |
+------------------------------------+--------------------------------------------------------------+
| Read and write of one register     | The read returns the whole old or the whole new value.       |
| from the two ports                 |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Write to THRESHOLD or FILL_MIN and | The copy takes the whole old or the whole new value. A write |
| the checker's frame-boundary copy  | that arrives within 16 check cycles of a frame start may     |
|                                    | apply to that frame or to the next, never as a mix.          |
+------------------------------------+--------------------------------------------------------------+
| Counter increment and a clearing   | The clear is applied first and then the increment, so the    |
| write in the same cycle            | counter reads 1 and no event is lost.                        |
+------------------------------------+--------------------------------------------------------------+
| Counter increment and a read       | The read returns the value before or after the increment.    |
+------------------------------------+--------------------------------------------------------------+
| Change of link state and a read of | LINK_STATE is one consistent snapshot, never a mix of two    |
| LINK_STATE                         | states.                                                      |
+------------------------------------+--------------------------------------------------------------+
| Write to a MAC or IP register and  | Each datagram uses the values at its first byte. A 48-bit    |
| the start of a datagram            | address written as two registers can be half updated in      |
|                                    | datagrams that start between the two writes.                 |
+------------------------------------+--------------------------------------------------------------+
| Write to SYNC_PERIOD and a pulse   | The period in progress keeps the old value.                  |
+------------------------------------+--------------------------------------------------------------+
| Checker lookup and a write to the  | Never the same bank, as shown below.                         |
| backward ring                      |                                                              |
+------------------------------------+--------------------------------------------------------------+
| Four SDRAM streams and refresh     | The arbiter serves the streams with work in round-robin      |
|                                    | order and is work-conserving, so the order between streams   |
|                                    | is free and a stopped stream holds no other. Refresh goes    |
|                                    | first once due, at the next burst boundary. Every line of    |
|                                    | every stream is served within one line period (risnjak-of    |
|                                    | Specification, section 7.2).                                 |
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

The backward ring of a checker has ten banks, one per row (bank = row modulo
10). The checker starts forward row y only when backward row y+4 is complete,
and its lookups for row y read rows y-4 to y+4. A row takes the checker at
most 23.1 us, including any wait for the wire and two replies, and the search
delivers a row in 36.2 us. The processing of row y therefore ends before
backward row y+6 begins, and while backward row w is written the only row
processed is w-5. Its lookups read rows w-9 to w-1, which are the nine banks
other than w modulo 10. In the frame tail no row is written. The next frame's
row r goes to bank r modulo 10 no sooner than r x 36.2 us after the tail
begins, while the last tail row that reads that bank ends by r x 23.1 us. A
lookup and a write therefore never meet in one bank, and the checker needs no
arbitration.

6. Management Masters
=====================

6.1 I2C
-------

Each camera has an I2C master on its own pins in the sys domain, at 100 kHz.
A write of I2C_COMMAND with bit 31 set starts a transaction when the master
is idle. With [0] = 0 the master sends START, the address byte [7:0], the
register [15:8], the data [23:16] and STOP, 29 SCL periods (290 us). With
[0] = 1 it sends START, [7:1] with write, the register, a repeated START,
[7:1] with read, reads one byte, answers NACK and sends STOP, 39 SCL periods
(390 us). I2C_STATUS[0] is set from the start to the STOP.

When a byte is not acknowledged, the master sends STOP at once and sets
I2C_STATUS[1], which stays set until the next transaction starts. The master
waits at most 1 ms on a head that stretches SCL, and then releases both lines
and sets I2C_STATUS[1]. After a read without a nack, I2C_STATUS[15:8] holds
the byte read. Before its first transaction after reset the master sends nine
SCL pulses and a STOP, which frees a head left holding SDA.

6.2 MDIO
--------

Each Ethernet port has a clause 22 MDIO master on its own pins in the sys
domain, with MDC at 2.5 MHz (sys / 50). A write of MDIO_COMMAND starts a
transaction when the master is idle. It sends a preamble of 32 ones, the
start 01, op 10 for a read ([10] = 1) or 01 for a write, the PHY and register
addresses and the turnaround, and then transfers 16 data bits, 64 MDC periods
(25.6 us) in all. MDIO_STATUS[0] is set during the transaction, and after a
read MDIO_STATUS[31:16] holds the data, sampled at the rising edge of MDC.

6.3 PHY Reset
-------------

eth_x_reset_n is low while reset_n is low and while PHY_CONTROL[0] of the
port is 1, and the RGMII receive domain of the port is held in reset during
the same time. A sys reset alone leaves the PHYs running, because a PHY reset
would restart link negotiation, which takes far longer than the sys reset.

7. Resets at the Ports
======================

What the ports show while one domain is in reset is given below. The effect
on frames in flight is given in the risnjak-of Specification, section 12.

==========  ===================================================================================
Domain      At the ports
==========  ===================================================================================
cam_x       link words of the camera are ignored, frame sync, I2C and the other camera go on
search      lines of both cameras are dropped after the receivers' checks and counts, open
            frames end with ABORTED end-of-frame datagrams, frame sync goes on
check       open frames end with ABORTED end-of-frame datagrams, nothing is sent until the
            next frame start reaches the checker
sys         frame-sync pins low, Ethernet transmit stops (a frame in transmission ends with a
            bad FCS), commands are dropped without reply, I2C and MDIO lines released with MDC
            low, SDRAM deselected (sdram_cs_n high), link words of both cameras ignored until
            about 35 us after release
eth_x_rx    frames received on the port are dropped and not counted
==========  ===================================================================================

A transfer offered in the first microsecond after a reset ends is either
taken whole or refused whole, and every later transfer is taken by the normal
rules. A register command that arrives in that time is executed with its
reply or dropped without one, never executed in part. A register access that
reaches the register bank in the first sys cycle after its reset ends is
executed.
