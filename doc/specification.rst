.. ============================================================================
.. specification.rst : design specification of the census flow unit
.. ============================================================================

==========================
risnjak-of Specification
==========================

1. Design
=========

The unit receives two 1280x800 cameras of 12-bit luma at 30 frames per second
over seven-to-one LVDS links and returns one checked forward flow field per
camera, each on its own Gigabit Ethernet port. It is built on an LFE5U-85F
(speed grade 7, CABGA554, 83,640 LUTs, 208 EBR, four PLLs). The two camera
paths are identical and share only the SDRAM frame store, the PLLs and the
register bus, so a fault on one link never reaches the other path.

Each camera path works as follows. The receiver deserializes the link, checks
every line and hands complete lines to the search domain. There the link check
compares each line with the unit's frame-sync count, and the line is censused,
written to the SDRAM and matched against the previous frame, which is read
back line by line and censused the same way. The forward engine finds for
every previous-frame pixel its best match in the current frame, and the
backward engine does the reverse. The consistency checker looks up the
backward vector at every forward endpoint, keeps the pairs that agree within
THRESHOLD and fills holes from checked neighbours. The flow framer sends each
row as two UDP datagrams and closes every frame with an end-of-frame datagram
that carries its final status.

The units, their clock domains and their budgets are listed below. The LUT and
EBR figures are estimates that the measured figures replace.

=============================================  =====  =============  =========  ========
Unit                                           Count  Domain         LUTs each  EBR each
=============================================  =====  =============  =========  ========
Camera link receiver, tag and CRC check            2  cam_a, cam_b       1,000         2
Live-frame line buffers and census                 2  search             1,200         7
Frame store, SDRAM controller and arbiter          1  sys                3,000         8
Search stripe buffers with census                  2  search             2,000        34
Census Hamming search engine                       4  search             6,000         0
Consistency checker and hole fill                  2  check              4,000        24
Gigabit MAC, RGMII, flow framer                    2  sys, eth_x_rx      2,500         4
Register bus, frame sync, counters                 1  sys                2,000         2
Total                                                                   50,400       152
=============================================  =====  =============  =========  ========

The totals are 60% of the LUTs and 73% of the EBR of the device.

The bit-exact model (C++) defines every stage of sections 3 to 5, including
the border rules, tie-breaking, the consistency rule and the hole-fill rule.
The RTL is compared with it datagram by datagram, and every invalid-fraction
figure of the project comes from it.

2. Camera Link
==============

2.1 Lanes and Word Alignment
----------------------------

Each camera drives four data lanes and one clock lane. A lane carries seven
bits per word, and a 28-bit word arrives in every cycle of the 40 MHz word
clock, at 280 Mb/s per lane. Lane k (cam_x_data_p[k]) carries word bits
[7k+6:7k], bit 7k+6 first in time. The clock lane carries 1100011 in every
word, written with the first bit in time on the left, and feeds only the
camera PLL.

Lane 3 is the framing lane and carries the constant 1100011 as well. The
clock pair cannot be deserialized, because an IDDR71B must be the only load of
its pin and the pin feeds the PLL. No rotation of 1100011 other than the
identity reproduces it, so the receiver slips the word boundary (ALIGNWD)
until lane 3 reads 1100011, and the loss of that pattern is one of the three
signs of a lost clock (section 11.9). The pattern reads the same in both bit
orders, so alignment does not depend on the order of the deserializer's
outputs. The data bit order assumes that output Q6 holds the first bit in
time. This is taken from the project's simulation model of IDDR71B and has
not been checked on hardware.

2.2 Words
---------

A word holds the framing pattern in bits [27:21], one reserved bit [20],
which is sent as 0 and ignored, a code in bits [19:16] and a payload in bits
[15:0]. The codes are listed below.

======  =======  ============================================
Code    Name     Payload
======  =======  ============================================
4'h0    IDLE     0
4'h1    HEADER   {tag[3:0], 2'b00, line[9:0]}
4'h2    PIXEL    {4'h0, pixel[11:0]}
4'h3    TRAILER  crc[15:0]
others  invalid  none
======  =======  ============================================

2.3 Lines and CRC
-----------------

A line is one HEADER, exactly 1,280 PIXEL words and one TRAILER, followed by
IDLE words up to a line period of 1,600 words (318 IDLE words). Any other
sequence inside a line is a length error. This covers an IDLE, HEADER or
TRAILER before the 1,280th pixel and a 1,281st pixel. A HEADER that cuts a
line short also begins the next line. An invalid code inside a line is a code
error. Outside a line every word other than IDLE and HEADER is a stray word,
which is ignored and counted once per run.

The TRAILER carries a CRC-16 with polynomial 0x1021 and initial value 0xFFFF,
without reflection or final XOR (CRC-16/CCITT-FALSE, check value 0x29B1 for
the ASCII string "123456789"). It is computed most significant bit first over
the 16-bit payloads of the HEADER and of the 1,280 PIXEL words, 1,281 x 16
bits in all.

A line is good when its length, codes and CRC are correct. The receiver writes
each line into its camera FIFO as records (section 7.4) and makes the line
visible to the search domain only when its LINE_END record has been written.
A line that fails its checks therefore never reaches the census, the frame
store or the search.

2.4 Frames and Frame Sync
-------------------------

A frame is lines 0 to H-1 in order, with H = 800 (the parameter FRAME_LINES,
reduced for short-frame tests). The unit pulses cam_a_fsync and cam_b_fsync
together, active high and 10 us wide, every SYNC_PERIOD sys cycles. It keeps
one 16-bit frame-sync count, which steps at the rising edge of every pulse. A
head increments its own 4-bit frame tag on every pulse it receives and sends
its next frame with the new tag. The expected tag of a camera is
count[3:0] + offset (modulo 16), where the per-camera offset is 0 after reset
and is learned as described in section 11.4.

The HEADER of line 0 must begin between 20 us and (sync period - 0.33 ms)
after the rising edge of the pulse that starts the frame, and both limits are
tested. A frame start is judged once line 0 is complete, about 32 us after its
header, and the latest limit keeps this judgement well before the next step
of the count. The frame is thus judged against the count of its own
sync period. A frame start outside the window can be judged against the wrong
count, which shows as a tag error.

The camera timing at the reset value of SYNC_PERIOD is given below.

==========================  =============================  ==========================
Quantity                    Value                          Derivation
==========================  =============================  ==========================
Word clock                  40 MHz                         one pixel per word
Line period                 1,600 words, 40.0 us           1,282 words of line, 318 IDLE
Active frame                800 lines, 32.0 ms             800 x 40 us
Sync period                 4,166,667 cycles, 33.333 ms    30 Hz at 125 MHz
Vertical blanking           1.333 ms                       33.333 - 32.0 ms
Average pixel rate          30.72 Mpixel/s                 1280 x 800 x 30
Pixel rate within a line    32.0 Mpixel/s                  1280 / 40 us
Line 0 window               20 us to 33.0 ms               33.333 - 0.33 ms
Line timeout                3,200 words, 80 us             two line periods
==========================  =============================  ==========================

SYNC_PERIOD must be at least FRAME_LINES x 5,000 + 166,667 cycles, the frame
time plus the 1.333 ms of vertical blanking for which sections 7 and 8 are
derived. At H = 800 this minimum is the reset value.

3. Census
=========

The luma L(x, y) of a frame is 12 bits, with x in 0 to 1279 and y in 0 to
H-1. The census descriptor of a pixel has 16 bits. Each bit compares the
pixel with one position of a sparse 4 x 4 grid in its 7 x 7 window. With the
offsets O = {-3, -1, +1, +3}, bit b = 4i + j belongs to the position
dy = O[i], dx = O[j] for i and j in 0 to 3. The bit is 1 when (x + dx, y + dy)
is inside the image and L(x + dx, y + dy) > L(x, y), and 0 otherwise. A
position outside the image and an equal value both give 0. A pad line
(section 11.8) is part of the image with L = 0.

The current frame is censused as it arrives (live census), and the previous
frame is censused the same way as it is read back from the SDRAM.

4. Search
=========

4.1 Cost and Winner
-------------------

The forward search takes the previous-frame descriptor P(x, y) as reference
and the current-frame descriptors C(x + dx, y + dy) as candidates. The
backward search takes C(x, y) as reference and P(x + dx, y + dy) as
candidates. Both cover dx in -12 to 12 and dy in -4 to 4 (225 candidates),
and a candidate outside the image is excluded. Every reference pixel has a
winner, because the candidate (0, 0) is always inside.

The cost of a candidate is popcount(reference XOR candidate), 0 to 16. The
winner is the candidate with the least pair (cost, rank). The rank orders all
225 offsets by the key (\|dx\| + \|dy\|, \|dy\|, dy, dx) ascending, which
begins (0, 0), (-1, 0), (1, 0), (0, -1), (0, 1), (-2, 0), (2, 0), (-1, -1),
(1, -1), (-1, 1), (1, 1), (0, -2), (0, 2). The key gives a total order, so
the winner does not depend on the order of evaluation. The winner is the
search vector, 9 bits {dy[3:0], dx[4:0]} in two's complement. In 9-bit
buffers the code dx = 5'b10000 with dy = 0 stands for no vector.

4.2 Engine Schedule
-------------------

Each camera has a forward and a backward engine of 90 Hamming evaluators. An
engine evaluates the 450 candidates of two reference pixels in one slot of
five 90 MHz cycles. In slot k of a row (k = 0 to 651) it loads candidate
columns 2k-12 and 2k-11 of the nine window rows (dy = -4 to 4) and the
reference pixels 2k-24 and 2k-23, which are valid when 0 or more. The window
then spans the 26 columns 2k-36 to 2k-11, which hold the 25 candidate columns
of each reference pixel. Slots 0 to 11 fill the window, and slots 12 to 651
give the 1,280 results. A row takes 652 slots (3,260 cycles), and a result
leaves at most four slots after the slot that completes it.

Two cycles per pixel would need 113 evaluators (225 / 2) and does not fit the
6,000-LUT budget of an engine together with its control and the margin of the
later release. Three cycles per pixel would take 42.7 us per row and cannot
keep up with the camera.

5. Consistency Check and Hole Fill
==================================

5.1 Consistency Rule
--------------------

The forward vector f = (dx, dy) at previous-frame pixel (x, y) ends at
e = (x + dx, y + dy), which is always inside the image. The checker reads the
backward vector b = (bx, by) at e and marks the pixel checked when
\|dx + bx\| + \|dy + by\| <= THRESHOLD. THRESHOLD is a register (0 to 15,
reset value 1).

Output row y is the forward field of previous-frame row y. It is a pad row
when line y of the current frame is a pad line. Every vector of a pad row is
invalid, and none of its pixels is checked.

5.2 Hole Fill
-------------

The hole fill works on the checked map alone, and a filled vector never serves
as a neighbour. Each pixel, in raster order, gets one of three results:

- A checked pixel gives its own forward vector with state checked.
- Otherwise the checked 8-neighbours inside the image are counted. When the
  count is at least FILL_MIN, the pixel takes the forward vector of the first
  checked neighbour in the order W (x-1, y), E (x+1, y), N (x, y-1),
  S (x, y+1), NW, NE, SW, SE, with state filled.
- Otherwise the pixel is invalid.

FILL_MIN is a register (0 to 8, reset value 2), and 0 disables filling.
THRESHOLD and FILL_MIN are copied into the checker domain at its frame start,
so every frame is processed with one value of each.

5.3 Vector Word
---------------

Every output vector is a 16-bit word with the fields below. An invalid vector
is 16'h0000.

=====  ======  ==================================================
Bits   Field   Value
=====  ======  ==================================================
4:0    dx      two's complement, -12 to 12
8:5    dy      two's complement, -4 to 4
10:9   state   0 invalid, 1 checked, 2 filled, 3 reserved
15:11  margin  0 in release 1 (section 13)
=====  ======  ==================================================

6. Frame Store
==============

6.1 Mapping and Packing
-----------------------

The SDRAM is 32 bits wide, with four banks of 8,192 rows of 512 columns.
Camera A owns banks 0 and 1 and camera B banks 2 and 3. The current frame is
written to bank 2 x cam + frame_number[0] (cam 0 for A, 1 for B), and the
previous frame is read from the camera's other bank, so the line being written
and the line being read never share a bank. Line n of a frame occupies row n.
Pixel i of a line occupies bits [12i+11:12i] of a 15,360-bit line, and word j
holds bits [32j+31:32j], which gives 480 words at columns 0 to 479. The frame
number is defined in section 11.2. Pad lines are written like other lines.

The SDRAM runs on the 125 MHz sys clock with the parameters below, in clock
cycles.

=========================  ======  ===================================
Parameter                  Cycles  Note
=========================  ======  ===================================
CAS latency                     3
tRCD                            3
tRP                             3
tRAS                            6
tRC                             8
tWR                             2
tRFC                            9
Refresh interval              976  8,192 refreshes per 64 ms
Burst length                    8  sequential, set in the mode register
=========================  ======  ===================================

After reset the controller waits 200 us, precharges all banks, issues eight
AUTO REFRESH commands and loads the mode register. The frame store accepts no
data before this sequence ends (section 12.4).

6.2 Arbitration and Refresh
---------------------------

Four streams use the SDRAM (camera A write, camera A read, camera B write and
camera B read). The arbiter serves the streams that have work in round-robin
order. A grant is a run of bursts of eight words within one SDRAM row, at most
one line (60 bursts). The arbiter is work-conserving, so a stream without work
takes no time and a stream that stops never holds the others. Refresh has
priority once it is due and is issued at the next burst boundary. The load is
derived in section 7.2.

6.3 Read Credit and Stripe Slack
--------------------------------

The read of previous-frame line n is requested when current line n begins in
the search domain, and at most two reads per camera are outstanding. A request
is issued only when the search domain returns a credit stating that the
stripe row which the line's census will fill holds no row of an active search
window. Without this interlock a fast read-back overwrites window row r-4
while row r is still searched. An assertion checks that no stripe write, in
either frame's stripe, lands in a row of an active window.

The current-frame stripe is written at the camera's pace and cannot be held
back. Its slack is derived here. Current census row r replaces row r-10
when line r+3 is taken into the search domain, and the last search row that
reads row r-10 is row r-6. Row r-6 can start once line r+1 has been taken and
ends at most 14.2 us (taking line r+1) plus 36.2 us (one search row) later.
Line r+3 is taken 80 us after line r+1, which leaves 29.6 us of slack when the
search is not held by a previous-frame line.

7. Rates, Buffers and Memory
============================

7.1 Rates
---------

The rates of one camera path are derived below.

===========================  ================  ==============================================
Quantity                     Value             Derivation
===========================  ================  ==============================================
Search row time              36.2 us           652 slots x 5 cycles / 90 MHz
Search slack per line        3.8 us (9.4%)     40.0 - 36.2 us
Search rate within a row     35.3 Mpixel/s     1280 / 36.2 us, peak 36 Mpixel/s
Checker row time             17.1 us           1,280 lookups, one per 75 MHz cycle
Checker row on the wire      21.8 us           two row datagrams (section 7.3)
Checker margin               2.1               36.2 us / 17.1 us
Search-to-checker entries    35.3 M/s          one entry per pixel with both vectors
===========================  ================  ==============================================

The search never stalls the camera because its row time is shorter than the
line period. The checker issues exactly one backward lookup per cycle, and its
rate does not depend on the motion (the bank argument is in the
risnjak-of Interface, section 5). A checker row, including any wait for the
Ethernet, takes at most 23.1 us (21.8 us of wire time and two replies of
0.67 us) against 36.2 us for a search row. The checker therefore takes the
search's output without ever holding it back.

7.2 SDRAM Load
--------------

In one line period (5,000 sys cycles) each stream moves one line of 480
words. The load of all four streams in one line period is derived below for
the worst case, in which every burst opens and closes its own row.

==============================  ===========  ========================================
Item                            Cycles       Derivation
==============================  ===========  ========================================
Data                            1,920        4 streams x 480 words
Row overhead per burst          2,160        240 bursts x 9 (tRCD + CL + tRP)
Refresh                         61           5.12 refreshes x (tRFC + tRP)
Worst case                      4,141        83% of 5,000
One row opening per line        about 2,020  40% of 5,000
==============================  ===========  ========================================

A write burst costs at most 16 cycles (3 + 8 + 2 + 3) and a read burst 17
(3 + 3 + 8 + 3), and the table uses 17 for both. Averaged over the frame the
traffic is 4 x 30.72 Mpixel/s x 12 bits = 1,475 Mb/s, 53% of 2,800 Mb/s (the
bus at 70% efficiency). While a frame is padded, one camera moves a line every
36.2 us, and the worst case rises to about 4,350 cycles of 5,000 (87%). In
every case the arbiter completes each line of each stream within one line
period of its arrival.

7.3 Ethernet
------------

Each camera's flow leaves on its own port. The wire figures are derived below
(preamble and start delimiter 8 bytes, inter-frame gap 12 bytes).

===============================  ================  ==========================================
Quantity                         Value             Derivation
===============================  ================  ==========================================
Row datagram on the wire         1,342 bytes       14 + 20 + 8 + 1,296 payload + 4 FCS
Row datagram with overhead       10.9 us           1,362 byte times x 8 ns
One row (two datagrams)          21.8 us           54.5% of the 40 us line period
End-of-frame datagram            0.69 us           66 bytes + 20
Register reply                   0.67 us           64 bytes + 20 (padded to the minimum)
Average wire rate                523 Mb/s          1,600 x 1,362 x 8 bits x 30 Hz
Average payload rate             492 Mb/s          30.72 Mpixel/s x 16 bits
800 rows back to back            17.4 ms           800 x 21.8 us
===============================  ================  ==========================================

Received PAUSE frames are ignored so that the 2 ms deadline holds.

7.4 Buffer Depths
-----------------

The buffer depths of one camera path are derived below.

==========================  ================  ===================================================
Buffer                      Depth             Derivation
==========================  ================  ===================================================
Camera FIFO                 2,048 x 18        a line of 1,282 records is drained at one record per
                                              90 MHz cycle (14.2 us) from its LINE_END on. The
                                              next HEADER comes 8.0 us after the TRAILER, so 251
                                              records of the next line arrive during the drain.
                                              The peak is 1,533 records.
Live luma rows              7 rows            six rows of the 7 x 7 window and the row being
                                              written
Stripe rows                 10 per frame      nine window rows (dy = -4 to 4) and the row being
                                              written, for the current and the previous frame
Frame-store FIFOs           1,024 x 36 each   two lines of 480 words, for write and read of each
                                              camera. Every line is served within one line period
                                              (section 7.2), and two reads are outstanding at most.
Search-to-checker FIFO      1,024 x 36        fills at 35.3 M/s and the checker takes an entry in
                                              every cycle (section 7.1). An assertion checks that
                                              it never reports full.
Backward ring               10 rows           a lookup for row y reads rows y-4 to y+4 while row
                                              y+5 is written
Forward rows                6 rows            row y waits until backward row y+4 is complete while
                                              row y+5 arrives
Hole-fill rows              4 rows            rows y-1 to y+1 of the checked map while row y+2 is
                                              written
Framer FIFO                 1,024 x 36        a checker row fills it at 75 M/s and the wire drains
                                              it at 58.7 M/s once 640 vectors are in. The peak in
                                              a row is about 780 entries. In the frame tail the
                                              checker waits on it.
==========================  ================  ===================================================

The camera FIFO carries 18-bit records {kind[1:0], data[15:0]}. Its record
kinds are listed below.

====  ==========  ====================================================================
Kind  Name        Data
====  ==========  ====================================================================
0     PIXEL       {4'h0, pixel[11:0]}
1     LINE_START  {tag[3:0], 2'b00, line[9:0]}
2     LINE_END    [0] good, [1] CRC error, [2] length or code error
3     EVENT       [3:0] event, 1 line timeout, 2 clock lost (inserted by the search side)
====  ==========  ====================================================================

7.5 EBR Organization
--------------------

The organization below follows from the depths of section 7.4. One DP16KD
holds 1,024 x 18, 512 x 36 or 2,048 x 9 bits.

===================================  ======  =======  ====================================================
Unit (per instance)                  Budget  Derived  Content
===================================  ======  =======  ====================================================
Camera link receiver                      2        2  camera FIFO, 2 x 1,024 x 18
Live-frame line buffers and census        7        7  seven luma rows, 427 x 36 each (three pixels a word)
Frame store                               8        8  four FIFOs of 1,024 x 36
Search stripe buffers with census        34       32  seven previous-frame luma rows, and 20 descriptor
                                                      rows of 20,480 bits (409,600 bits) in at least 25
                                                      blocks of 16,384 useful bits
Consistency checker and hole fill        24       22  input FIFO 2, backward ring 10 (640 x 18 each, two
                                                      vectors a word), forward rows 6 (1,280 x 9), hole-fill
                                                      rows 4 (1,280 x 9)
Gigabit MAC, RGMII, flow framer           4        2  framer FIFO, 1,024 x 36
Register bus, frame sync, counters        2        0  no buffer is required
===================================  ======  =======  ====================================================

The derived total is 138 of the 152 budgeted EBR. Each stripe must give the
nine window words and one reference word of its frame in every slot of five
cycles, ten reads per slot, while the census of its frame writes one word of
two descriptors every two pixels.

**Measured organization.** (measured figures pending) The stripe packing into
EBR, the port schedule of the stripe reads and the measured EBR count of each
unit are entered here from the units' synthesis reports.

8. Latency
==========

The last checked vector of a frame must leave within 2 ms of that camera's
last line. The time from the end of line 799 to the last bit of the
end-of-frame datagram is derived below.

===========================================  ========  =============================================
Step                                         Time      Derivation
===========================================  ========  =============================================
Take line 799 into the search domain         14.2 us   1,282 records at 90 MHz
Search rows 792 to 799                       289.8 us  8 x 36.2 us, forward row y needs line y+7
Engine and crossing latency                  0.3 us    four slots and the FIFO pointers
First 640 vectors of row 794 in the framer   8.5 us    640 lookups at 75 MHz
Rows 794 to 799 on the wire                  130.8 us  12 x 10.9 us, the fill of row 794 needs
                                                       checked row 795 and so waits for row 799
End-of-frame datagram                        0.7 us    section 7.3
Total                                        0.44 ms   margin 1.56 ms against 2 ms
===========================================  ========  =============================================

A frame closed early meets the same bound, counted from when its last line was
due, plus the time taken to close it. A line timeout closes the frame at most
80 us after the last header, and pad lines then enter at the search row rate,
which is faster than the line rate. The last pad line therefore enters at most
36.2 us after the camera's last line was due. A clock loss is declared within
100 us, and the last line is then padded in one search row. The worst case is
about 0.44 + 0.14 = 0.58 ms. A reply that is sent between two datagrams delays
the next one by 0.67 us (risnjak-of Interface, section 3.6), at most 8 us over
the twelve datagrams of the tail.

9. Clocks and Resets
====================

9.1 Clock Domains
-----------------

The logic clock domains are listed below.

==========  =======  ============================================  ==================================================
Domain      Clock    Source                                        Contents
==========  =======  ============================================  ==================================================
cam_a       40 MHz   upper-left PLL, 140 MHz edge clock / 3.5      receiver A, write side of camera FIFO A
cam_b       40 MHz   upper-right PLL, as for cam_a                 receiver B, write side of camera FIFO B
search      90 MHz   lower-right PLL                               link check, census, stripes, engines
check       75 MHz   lower-right PLL                               checkers and hole fill
sys         125 MHz  lower-left PLL                                frame store, framers, MAC transmit, register bank,
                                                                   frame sync, counters, clock monitors, I2C, MDIO
eth_a_rx    125 MHz  PHY A receive clock, A12 (PCLKT0_0)           RGMII and MAC receive A, command parser A
eth_b_rx    125 MHz  PHY B receive clock, D13 (PCLKT1_0)           RGMII and MAC receive B, command parser B
==========  =======  ============================================  ==================================================

The receiver's parallel port is timed on the divided word clock, and that
clock, not the 140 MHz edge clock, goes with the data across the unit
boundary. The SDRAM clock pin and the two RGMII transmit clocks are outputs of
the lower-left PLL with their own phases. They form no clock domain of their
own, and their timing is given by the I/O budgets of those interfaces.

9.2 PLLs
--------

The four PLLs are used as below. Two PLLs serve the 25 MHz oscillator,
because one VCO (400 to 800 MHz) cannot give 90, 75 and 125 MHz.

============  =======================================  ==================  ===============================================
PLL           Input                                    VCO                 Outputs
============  =======================================  ==================  ===============================================
Upper left    camera A clock, C2 (bank 7)              560 MHz             140 MHz edge clock, 40 MHz through CLKDIVF
Upper right   camera B clock, C25 (bank 2)             560 MHz             as for camera A
Lower left    25 MHz oscillator, W2 (bank 6)           500 MHz             125 MHz sys, 125 MHz SDRAM clock phase,
                                                                           125 MHz RGMII transmit phase, 25 MHz cascade
Lower right   25 MHz cascade from the lower left       450 MHz             90 MHz search (/5), 75 MHz check (/6)
============  =======================================  ==================  ===============================================

9.3 Reset Plan
--------------

Every domain has its own reset, asserted asynchronously and released
synchronously after three cycles of its own clock. The sources are listed
below.

==========  ==================================================  ==================================================
Domain      Asserted by                                         Released when
==========  ==================================================  ==================================================
cam_x       reset_n, CONTROL soft-reset bit, loss of the        all sources clear, PLL locked, last monitor window
            camera's clock (section 11.9), sys reset            in range and 1,000 words with the clock pattern
search      reset_n, lower-right PLL lock, CONTROL[2]           all sources clear
check       reset_n, lower-right PLL lock, CONTROL[3]           all sources clear
sys         reset_n, lower-left PLL lock                        all sources clear
eth_x_rx    reset_n, PHY_CONTROL[0] of the port                 all sources clear
==========  ==================================================  ==================================================

The word aligner and the edge counter of the clock monitor run on the camera
word clock but are reset only by reset_n and the camera PLL's lock, so they
keep working while the rest of the camera domain is held in reset. The
lower-right PLL takes its reference from the lower-left one, and a loss of
lock in the lower-left PLL also resets the search and check domains.

No port accepts a transfer while the logic behind it is in reset. A FIFO
whose sides are in different domains is held in reset while either side is,
and leaves reset only after both sides have been reset, so a side whose clock
has stopped keeps the FIFO empty to its reader and full to its writer. A port
accepts transfers from the first cycle in which both of its sides are out of
reset, and a transfer offered before that is refused as described for that
port. Section 12 gives what a reset of one domain alone does to the frames in
flight.

10. Clock Crossings
===================

All multi-bit data crosses in asynchronous FIFOs with Gray-coded pointers.
Configuration is held in sys registers and copied by each domain at its own
frame boundary, so a register access never waits on another domain. The routed
delay of every crossing path, from its launching flop to the first
synchronizer flop, is bounded by the shorter of the two clock periods. Every
crossing is listed below (x stands for camera A and B).

==  ================  ================  =============================================  ==============================================  =======
No  From              To                Content                                        Method                                          Bound
==  ================  ================  =============================================  ==============================================  =======
1   cam_x             search            line records                                   camera FIFO, write pointer published at         11.1 ns
                                                                                       each LINE_END
2   search            sys               current luma, camera x                         async FIFO 1,024 x 36                           8.0 ns
3   sys               search            previous luma, camera x                        async FIFO 1,024 x 36                           8.0 ns
4   search            sys               previous-line read request (line, parity),     request FIFO in the frame store, two entries    8.0 ns
                                        issued on the stripe credit
5   search            check             pairs, rows and frame records, camera x        async FIFO 1,024 x 36                           11.1 ns
6   check             sys               vector words and frame records, camera x       async FIFO 1,024 x 36 in the framer             8.0 ns
7   eth_x_rx          sys               register commands                              async FIFO of whole commands                    8.0 ns
8   sys               check             THRESHOLD, FILL_MIN                            config_cdc, copied at the checker frame start   8.0 ns
9   sys               search            frame-sync count                               gray_sync (steps by one), held while sys is     8.0 ns
                                                                                       in reset
10  search            sys               link state, clean count, offset                config_cdc, never torn                          8.0 ns
11  cam_x             sys               receiver events (CRC, length or code,          pulse_sync, one toggle per event                8.0 ns
                                        stray run, timeout)
12  search            sys               link-check events (tag, sequence, missed)      pulse_sync, at most one event per line          8.0 ns
13  cam_x             sys               word-clock edge count                          4-bit Gray counter outside the camera reset,    8.0 ns
                                                                                       sampled every sys cycle, summed per 10 us
14  cam_x             sys               PLL lock, clock-pattern flag                   sync_bit                                        8.0 ns
15  sys               cam_x, search,    soft resets and clock-loss reset               reset_sync in the destination                   8.0 ns
                      check, eth_x_rx
16  search, check,    search, check     reset state of the other domain, for frame     sync_bit                                        8.0 ns
    sys                                 closure and RECOVERING
==  ================  ================  =============================================  ==============================================  =======

Crossing 11 counts every event even at one per word, because a 40 MHz event
level lasts more than three sys cycles. Crossing 12 never merges two events,
because the search domain raises at most one event per line. The search and
check clocks come from one VCO but are treated as asynchronous.

Every wait on another domain or on an outside device is bounded. The
link check waits for a line at most 3,200 words (section 11.7), and a stopped
camera clock ends the wait through the clock monitor (section 11.9). The
search waits for a previous-frame line only while sys is out of reset, and the
arbiter serves every line within one line period (section 7.2). The checker
waits on the framer only while the framer's side is out of reset, and the wire
drains a row in 21.8 us. The framer waits for a datagram's vectors only while
the check domain is out of reset. The I2C master waits on a stretched clock at
most 1 ms (risnjak-of Interface, section 6.1).

11. Link Errors and Recovery
============================

11.1 States and Flags
---------------------

The link check of a camera runs in the search domain and is either UP or
DISCARD. It keeps the flag RECOVERING with a clean-frame count of 0 to 3, the
offset, and the expected tag of the open frame. Every frame record carries a
status byte with the bits ERROR, CLOCK_LOST, RECOVERING, UNPAIRED, ABORTED
and MISSED, whose positions are given in the risnjak-of Interface, section
3.4. A frame is good when its final status is 0.

The scheme detects a fault locally and recovers from it without resetting
the camera head, as proposed in Ideas for Error Detection and Recovery in
ATLAS Readout Systems, section "Principle of the error-detection and
error-recovery scheme".

11.2 Frame Start, Frame Number and Expected Tag
-----------------------------------------------

A frame start is a good line 0. It is accepted when its tag equals the
expected tag, the previous frame is fully closed (including its padding), no
frame start has been accepted in the current sync period and the frame store
is ready. At an accepted frame start the expected tag is latched, and every
line of that frame is compared with the latched tag, even lines that arrive
after the next step of the count. The frame number is the
value of the frame-sync count at the accepted frame start and names the sync
period of the frame.

11.3 Line Errors and Discard
----------------------------

Each of the following is a line error:

- a line that is not good (length, code or CRC),
- a tag that differs from the latched tag,
- a line number that is not the previous one plus 1, or is H or more,
- a line 0 while a frame is open,
- a line timeout (section 11.7),
- in UP with no frame open, a good line that is not an acceptable frame start.

On a line error the open frame is closed with ERROR and padded (section 11.8),
the camera enters DISCARD, RECOVERING is set and the clean count restarts. In
DISCARD every record is dropped until a frame start is accepted. Discarding
until the tags agree at a frame start follows Ideas for Error Detection and
Recovery in ATLAS Readout Systems, section "Comments on implementation".

11.4 Offset Learning
--------------------

A head that missed a sync pulse, or a unit reset while the heads kept
running, leaves the head's tag at a constant distance from the count, and
without learning the tags would never agree again. In DISCARD a frame start
whose tag equals count[3:0] + offset is accepted, subject to the other
conditions of section 11.2. Otherwise the difference
d = tag - count[3:0] (modulo 16) is recorded with the count. When the
previous recorded frame start was at count - 1 with the same d, the offset
becomes d and this frame start is accepted. A frame start that caused the
entry into DISCARD is the first recorded one, and a frame start that arrives
while a frame is padded is recorded but not accepted.

Two successive frame starts are needed because a 4-bit tag agrees by chance
once in 16 frames. An offset register and a match on consecutive low-order
bits follow Ideas for Error Detection and Recovery in ATLAS Readout Systems,
section "Comments on implementation", and DCC2 Specification, section
"Resynchronization Logic".

11.5 Clean Frames, RECOVERING and UNPAIRED
------------------------------------------

A clean frame is an accepted frame that closes without ERROR, CLOCK_LOST or
ABORTED. RECOVERING is set at power-up, by a line error, a missed frame, a
clock loss and a reset of the search, check or sys domain, and each of these
restarts the clean count. It is cleared when the clean count reaches 3 at a
frame close. The RECOVERING bit of a status byte is set when the flag was set
at any time from the frame start to the frame close, so exactly three clean
frames after an error carry RECOVERING. Clearing the flag only after several
clean events follows Ideas for Error Detection and Recovery in ATLAS Readout
Systems, section "Comments on implementation".

UNPAIRED is set for a frame when the frame store does not hold its immediate
predecessor. This is the case when the previous accepted frame did not close
clean or its frame number is not this frame number minus 1, and for the first
frame after a reset.

11.6 Missed Frames
------------------

A sync period without an accepted frame start is a link error. At each step of
the frame-sync count, if no frame start was accepted since the previous step,
MISSED_FRAMES increments, RECOVERING is set and the clean count restarts. A
MISSED record with the number of the missed period goes down the pipe and
becomes an end-of-frame datagram with status MISSED and no rows, and the next
frame is UNPAIRED. The record also carries CLOCK_LOST when the camera's clock
was lost during the period. With section 11.2 every sync period yields exactly
one end-of-frame datagram per camera, in frame-number order, except across a
domain reset (section 12). The first step after a reset of the search or sys
domain does not count.

11.7 Line Timeout
-----------------

While a frame is open, the next line must begin within two line periods
(3,200 words) of the previous header. Otherwise the receiver writes a
line-timeout EVENT, and the link check closes the frame with ERROR and pads
it. The receiver counts the words, and a frame is open for it from a header
with a line number below H-1 to the next header. A frame start that arrives
while the frame is padded is not accepted. Section 8 shows that a timed-out
frame finishes within 2 ms of when its last line was due.

11.8 Padding and End-of-Frame Record
------------------------------------

Every frame is closed in order by an end-of-frame record, which travels with
the line records through the search, the checker and the framer and becomes
the end-of-frame datagram. It carries the frame's final status. A frame that
is closed early by a line error, a line timeout, a camera reset or a clock
loss is completed by pad lines for its remaining line numbers, beginning with
the first line that failed or did not arrive. A pad line has every pixel 0 and
the pad flag. Pad lines are generated as fast as the stripe buffer takes them,
and records that arrive from the camera meanwhile are read and dropped at
once. Pad rows are sent like other rows. The frame therefore always finishes
in time, and a frame already closed as good always completes. Padding a
missing fragment with an empty block follows DCC2 Specification, section
"Resynchronization Logic", and closing every event with a trailer follows its
section "Operational Summary".

A frame cut by a domain reset is closed with ABORTED instead and is not
padded. Its rows that were not delivered are not sent, and its end-of-frame
datagram gives the number of rows sent. Padding such a frame would put up to
800 rows, 17.4 ms of Ethernet time (section 7.3), in front of the next frame
and break its 2 ms deadline.

11.9 Clock Loss
---------------

Clock loss is judged in the sys domain from the camera word clock itself,
because a PLL that loses its reference keeps running at a wrong rate. A
camera is declared lost when any of the following holds:

- a 10 us window (1,250 sys cycles) counts a number of word-clock edges
  outside 396 to 404 (400 plus or minus 1%),
- the camera PLL drops lock,
- the aligned framing lane shows a pattern other than 1100011 in 16 successive
  words.

Loss is declared within 100 us, well inside the required 1 ms. It asserts the
camera domain's reset and increments CLOCK_LOSSES. Camera FIFO writes stop,
and the FIFO keeps its contents and its write pointer. The search domain
drains the complete lines, and only then is the FIFO reset. If a frame is
open, the search side then inserts a clock-lost EVENT, and the link check
closes the frame with CLOCK_LOST, pads it and enters DISCARD. A partial line
is lost with the FIFO reset and padded. A frame whose last line was complete
before the loss closes as good. The camera domain is released as given in
section 9.3, and the link recovers through DISCARD.

11.10 Counters
--------------

Every event above has its own counter, readable at any time without affecting
the data path, as in DCC2 Specification, section "Monitoring Counters". The
counters and the point where each is counted are defined in the risnjak-of
Interface, section 4.2.

12. Reset of One Domain
=======================

This section gives what a reset of one clock domain alone does. The other
domains keep running, and the rules of section 9.3 apply to every port. A
reset of a data domain leaves the registers unchanged, as for the data-path
resynchronization of DCC2 Specification, section "TTC Broadcast Commands".

12.1 Camera Domain
------------------

A camera domain is reset by its CONTROL bit or by a clock loss. The receiver
stops writing at once, and the search domain drains the complete lines of the
camera FIFO before the FIFO is reset, as for a clock loss (section 11.9). The
open frame is then closed with ERROR after a soft reset, or with CLOCK_LOST
after a clock loss, and padded, and the camera enters DISCARD. After release
the receiver realigns and the link recovers through DISCARD. The other camera
is not affected.

12.2 Search Domain
------------------

The link checks, the census, the stripes and the engines of both cameras
restart. The camera FIFOs and the frame-store ports of the search side refuse
transfers, and the receivers' lines are dropped. The checker closes each frame
that it has open with ABORTED, and the framer sends its end-of-frame datagram
with the number of rows sent. After release each camera is in DISCARD with
RECOVERING set and its offset at 0, and its next accepted frame is UNPAIRED.
The first step of the count after release does not count as a missed frame.

12.3 Check Domain
-----------------

The check domain holds the checkers of both cameras. Its input FIFOs refuse
the search's entries, which are dropped, and the search continues at the
camera's pace. The framer of each camera closes the frame it has open with
ABORTED and sends its end-of-frame datagram with the number of rows sent.
RECOVERING is set on both cameras and the clean counts restart. After release
each checker drops entries up to the next frame start and restarts there. A
frame whose start reached neither the checker nor the framer produces no
datagram, and the gap in frame numbers shows it.

12.4 Sys Domain
---------------

The registers return to their reset values, and the counters to 0. The
frame-sync pins stay low, the count restarts at 0, and the first pulse comes
one SYNC_PERIOD after release. The frame store reinitializes the SDRAM, and
its contents are lost. The framers and MACs stop. A datagram in transmission
is cut and shows as a frame with a bad FCS, and commands that arrive are
dropped without reply. Each link check closes its open frame with ABORTED and
without padding, the search drops the rest of that frame, and RECOVERING is
set. The checkers' output is dropped while the framers are in reset, and the
checkers keep pace with the search. The link check ignores the count while
sys is in reset and treats the restart of the count as a new start, for which
no missed frame is counted. The restarted count no longer matches the heads'
tags, and the offset is relearned as in section 11.4. The first frame after
release is UNPAIRED, and the framer sends nothing before the first frame
start that reaches it.

The clock monitors belong to the sys domain and restart with the camera
clocks not yet good. A sys reset therefore also holds both camera domains in
reset until their monitors find the clocks good again, one window and 1,000
words (about 35 us) after release. This counts as no clock loss, and the
frames in flight are already closed with ABORTED.

12.5 Ethernet Receive Domain
----------------------------

A frame in reception is dropped. The command FIFO holds whole commands only,
so no partial command reaches the register bank. Transmission on the port and
the other port are not affected.

13. Protocol Models
===================

Two Murphi models check the protocols whose ordering rules are a main job of
their blocks. They are run by ``make model`` with Rumur outside CI, and each
finishes in under a minute. Every design rule that a model needs is a named
constant, and ``murphi/run.sh`` also runs each model with each rule turned
off and fails unless that run finds an error. The rules below are therefore
the ones the models showed to be necessary.

13.1 Frame-Store Hand-Over
--------------------------

The first model (``murphi/frame_store.m``) holds one camera's search-side
writer and reader, the write FIFO (three lines), the read request and
response FIFOs, the system-side write and read engines, the SDRAM rows of both
banks and a two-slot stripe ring. The second camera is reduced to its demand
for the SDRAM bus. Frames are two lines of two words, frame numbers run modulo
four, and frames may be dropped, closed early with pad lines, or cut by a
search-domain reset at any point. It checks that every response belongs to
the oldest outstanding request, that a frame marked paired reads only complete
lines of its predecessor, that no read-back lands in a stripe slot in use,
that no engine holds the bus while its FIFO stalls it, and that there is no
deadlock. It explores 21 million states.

The rules it requires are listed in the following table.

===================  ======================================================  =====================================
Rule                 Requirement                                             Failure found without it
===================  ======================================================  =====================================
ABORT_ON_RESET       A system-side engine that moves a line through a        The write engine takes the next
                     FIFO abandons the line when that FIFO shows a reset     header as line data, or the read
                     (``wr_reset`` or ``rd_reset`` of async_fifo).           engine fills the fresh response FIFO
                                                                             with stale words.
WHOLE_LINE_ONLY      A line write starts only when the whole line is         An engine holds the bus while its
                     queued, and a line read only when the response FIFO     FIFO stalls it, and the other streams
                     has room for the whole line.                            wait.
DRAIN_BEFORE_START   A frame starts only after the previous frame's writes   A paired frame reads the row of the
                     have left the write FIFO.                               frame before its predecessor.
CREDIT_BEFORE_READ   A previous-frame line is requested only when its        A read-back overwrites a stripe slot
                     stripe slot is free (section 6.3).                      that the search still uses.
===================  ======================================================  =====================================

The model also decided that the pairing check belongs to the request, not to
the frame open when the response arrives, because the reads of a frame's last
lines can still be outstanding when the next frame starts. DRAIN_BEFORE_START
holds in the unit by timing, because the vertical blanking (1.33 ms) is far
longer than the drain of one line (under 10 us), and the frame-store
testbench asserts it at every frame start.

13.2 Checker Ring Pipeline
--------------------------

The second model (``murphi/checker_ring.m``) runs the checker cycle by cycle:
the ring writer, the lookup issue, the registered bank read, the compare and
checked-map write, and the hole fill with output back-pressure. Rows are two
pixels, frames three rows, the vertical range plus or minus one row, the
backward ring four rows (2 x DY + 2, as ten rows are for plus or minus four),
the forward store three rows and the checked map four rows. Every table
carries the row it holds, so each read is checked against the row it was
meant to see. It checks that a lookup reads its endpoint row, that no bank is
read and written in one cycle, that forward rows and checked-map rows are not
overwritten before use, and that there is no deadlock.

The rules it requires are listed in the following table.

======================  =================================================  =====================================
Rule                    Requirement                                        Failure found without it
======================  =================================================  =====================================
RUNNING_ROW_INDEX       Ring banks are indexed by a row count that runs    With 800 mod 10 = 0 the error hides,
                        across frames, not by the row number.              but any other height lets the next
                                                                           frame's row 0 overwrite a bank the
                                                                           tail check still reads.
CHECK_WAITS_FOR_ROWS    Row y is checked only after backward rows up to    A lookup reads a bank not yet
                        min(y + 4, H - 1) are completely written.          written.
CHECK_WAITS_FOR_FILL    Row y is checked only when its checked-map slot    Under framer back-pressure the check
                        no longer holds a row the fill still needs.        overwrites a checked row in use.
GATE_ON_OLDEST_LOOKUP   The ring writer is gated by the oldest row still   The issue stage has moved to the next
                        in the lookup pipeline, not by the issue row.      row while the last lookup of the row
                                                                           before still has to read its bank,
                                                                           and the writer overwrites that bank.
======================  =================================================  =====================================

Each counterexample is a directed case in the checker testbench: frame
heights that are not a multiple of ten, the last lookup of a row reaching
back four rows at the moment the writer starts a new row, and output
back-pressure during the frame tail.

13.3 What the Models Leave Out
------------------------------

Rates are left out. Whether a FIFO can fill is settled by the derivations of
section 7 and by assertions in the full-height runs. Vector values, costs and
the consistency rule are left out of the ring model, which checks addresses
and ownership only. The frame-store model has one camera in full and no
refresh, and it shortens frames to two lines of two words.

14. Later Release
=================

The later release adds the best-to-second-best margin to each vector and a
valid-pixel count to each frame, on the same pins and clocks. The margin is
the second least cost over the other valid candidates minus the best cost,
saturated to 31, and 16 when only one candidate is valid. It fills bits
15:11 of the vector word and travels as a 5-bit field with the forward vector.
The valid-pixel count of a frame is the number of output vectors whose state
is checked or filled, and it is sent in the end-of-frame datagram. The
forward rows of the checker grow to 14 bits, which no single EBR shape holds
for 1,280 entries, so the checker grows to about 26 EBR and each engine to
about 5,700 LUTs.
