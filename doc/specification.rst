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
EBR figures are the budget. The measured EBR count of each unit is given in
section 7.5.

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
Register bus, frame sync, counters                 1  reg                2,000         2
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
identity reproduces it. After every release of the camera domain the receiver
therefore slips the word boundary (ALIGNWD) one bit at a time until lane 3
reads 1100011 in three successive words, and the loss of that pattern is one
of the three signs of a lost clock (section 11.9). The pattern reads the same
in both bit orders, so alignment does not depend on the order of the
deserializer's outputs. The data bit order assumes that output Q6 holds the
first bit in time. This is taken from the project's simulation model of
IDDR71B and has not been checked on hardware.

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

Payload bits [11:10] of a HEADER and [15:12] of a PIXEL are ignored. A word
whose framing lane does not read 1100011 is skipped before it is parsed, and
it neither counts towards a line nor towards the line timeout.

2.3 Lines and CRC
-----------------

A line is one HEADER, exactly 1,280 PIXEL words and one TRAILER, followed by
IDLE words up to a line period of 1,600 words (318 IDLE words). Inside a line
the receiver expects a PIXEL until 1,280 have arrived and then the TRAILER.
Any other word ends the line with a length or code error. A HEADER that ends a
line this way is dropped with it, so the line it starts is lost as well, and
it does not restart the line timeout (section 11.7), which keeps running from
the broken line's own header. Outside a line every word other than IDLE and
HEADER is a stray word, which is ignored. A run of stray words is counted
once, and the words left over from a broken line belong to its error and start
no run. Stray words that follow those leftovers with no IDLE between continue
the leftovers' run and are not counted.

The TRAILER carries a CRC-16 with polynomial 0x1021 and initial value 0xFFFF,
without reflection or final XOR (CRC-16/CCITT-FALSE, check value 0x29B1 for
the ASCII string "123456789"). It is computed most significant bit first over
the 16-bit payloads of the HEADER and of the 1,280 PIXEL words, 1,281 x 16
bits in all.

A line is good when its length, codes and CRC are correct. The receiver writes
each line into its camera FIFO as records (section 7.4) and publishes the
records to the search domain only together with the line's LINE_END record or
a line-timeout EVENT. Records that are not yet published are dropped when the
camera domain is reset, so a line cut by a clock loss never reaches the search
domain. The link check passes each pixel on as it reads it, before it reaches
the line's LINE_END. The pixels of a published line that fails its length,
code or CRC check therefore do reach the census and the frame store, and the
link check then closes the frame with ERROR (section 11.8).

2.4 Frames and Frame Sync
-------------------------

A frame is lines 0 to H-1 in order, with H = 800 (the parameter FRAME_LINES,
reduced for short-frame tests). The unit pulses cam_a_fsync and cam_b_fsync
together every SYNC_PERIOD reg cycles (risnjak-of Interface, section 2.1). It
keeps one 16-bit frame-sync count, which steps at the rising edge of every
pulse. A head increments its own 4-bit frame tag on every pulse it receives
and sends its next frame with the new tag. The expected tag of a camera is
count[3:0] + offset (modulo 16), where the per-camera offset is 0 after a
reset of the search domain and is learned as described in section 11.4.

The HEADER of line 0 must begin between 20 us and (sync period - 0.33 ms)
after the rising edge of the pulse that starts the frame, and both limits are
tested. A frame start is judged once line 0 has been published, about 32 us
after its header, and the latest limit keeps this judgement well before the
next step of the count. The frame is thus judged against the count of its own
sync period. A frame start outside the window can be judged against the wrong
count, which shows as a tag error.

The camera timing at the reset value of SYNC_PERIOD is given below.

==========================  =============================  ==========================
Quantity                    Value                          Derivation
==========================  =============================  ==========================
Word clock                  40 MHz                         one pixel per word
Line period                 1,600 words, 40.0 us           1,282 words of line, 318 IDLE
Active frame                800 lines, 32.0 ms             800 x 40 us
Sync period                 1,666,667 cycles, 33.333 ms    30 Hz at 50 MHz
Vertical blanking           1.333 ms                       33.333 - 32.0 ms
Average pixel rate          30.72 Mpixel/s                 1280 x 800 x 30
Pixel rate within a line    32.0 Mpixel/s                  1280 / 40 us
Line 0 window               20 us to 33.0 ms               33.333 - 0.33 ms
Line timeout                3,200 words, 80 us             two line periods
==========================  =============================  ==========================

SYNC_PERIOD must be at least FRAME_LINES x 2,000 + 66,667 cycles, the frame
time plus 1.333 ms. At H = 800 this minimum is the reset value. The window
does not bound the vertical blanking between two frames from below. A head
that starts one frame late in its window and the next early can send the next
line 0 one line period after the last line of the frame before, and sections
6.3 and 7.4 are derived for that case.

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
frame is censused the same way as it is read back from the SDRAM. The census
of line y is complete when line y+3 has been taken, and after line H-1 each
census unit runs three flush lines of zeros to complete rows H-3 to H-1.

4. Search
=========

4.1 Cost and Winner
-------------------

The forward search takes the previous-frame descriptor P(x, y) as reference
and the current-frame descriptors C(x + dx, y + dy) as candidates. The
backward search takes C(x, y) as reference and P(x + dx, y + dy) as
candidates. Both cover dx in -12 to 12 and dy in -4 to 4 (225 candidates),
and a candidate outside the image is excluded. Every reference pixel has a
winner, because the candidate (0, 0) is always inside. An engine given no
valid candidate would return (0, 0) with cost 31.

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
leaves at most four slots after the slot that completes it. The two engines
of a camera run in lock step on the same slots.

Search row y needs census rows up to min(y + 4, H - 1) of both frames, so it
starts once line min(y + 7, H + 2) of both frames has been taken, counting the
flush lines of section 3. Rows follow each other without a gap while their census
rows are ready.

Two cycles per pixel would need 113 evaluators (225 / 2) and does not fit the
6,000-LUT budget of an engine together with its control and the match margin
(section 4.3). Three cycles per pixel would take 42.7 us per row and cannot
keep up with the camera.

4.3 Match Margin
----------------

The margin of a search result is the least cost over the other valid
candidates minus the winner's cost, 0 to 16. A candidate whose cost equals
the winner's gives a margin of 0, whatever the ranks. With only one valid
candidate the margin is 16, and so it is with none, when the cost is 31
(section 4.1). Neither can happen inside a 1280x800 image, where a corner
pixel has 65 valid candidates, and they are defined only so that the engine's
output is never undefined. Both engines compute the margin, and
only the forward margin is carried to the checker.

5. Consistency Check and Hole Fill
==================================

5.1 Consistency Rule
--------------------

The forward vector f = (dx, dy) at previous-frame pixel (x, y) ends at
e = (x + dx, y + dy), which is always inside the image. The checker reads the
backward vector b = (bx, by) at e and marks the pixel checked when
\|dx + bx\| + \|dy + by\| <= THRESHOLD. THRESHOLD is a register (0 to 15,
reset value 1). The checker also leaves a pixel unchecked when a vector code
is out of range or the endpoint row was not received, although the search
never produces either case.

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
THRESHOLD and FILL_MIN are copied into the checker at its frame start, so
every frame is processed with one value of each.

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
15:11  margin  forward match margin, 0 to 16 (section 4.3)
=====  ======  ==================================================

A checked vector carries the margin of its own forward search result. A
filled vector carries the margin of the neighbour whose forward vector it
takes, because the margin belongs to that match and the two travel together
through the checked map. The pixel's own forward result was rejected, so its
margin describes no vector that is sent. An invalid vector, and so every
vector of a pad row, is 16'h0000 with margin 0.

5.4 Measured Fractions and Margins
----------------------------------

The bit-exact model was run on three generated 1280x800 sequences of three
frames each (``make -C model full``, commit 73c0312, whose model is that of
commit 514166b, THRESHOLD 1, FILL_MIN 2; commit c7e0cce gave the same
figures). Each frame pair gives the fractions of output vectors that are invalid,
checked and filled, its valid-pixel count (section 5.5) and the fraction that
equals the generator's true motion, listed below. The fractions are the same
as those of commit 8b1a984, because the margin changes no vector.

==============================================  ====  =======  =======  ======  ===========  ==========
Sequence (true motion per frame)                Pair  Invalid  Checked  Filled  Valid count  True match
==============================================  ====  =======  =======  ======  ===========  ==========
pan_full, (5, -2) everywhere                    0     0.0025   0.9383   0.0592    1,021,463  0.8847
                                                1     0.0024   0.9382   0.0594    1,021,518  0.8845
shear_full, dx -12 to 12 over rows, dy -4 to    0     0.0060   0.6839   0.3101    1,017,856  0.4746
4 over columns                                  1     0.0063   0.6835   0.3103    1,017,595  0.4758
random_full, smooth field, peaks 15 and 5,      0     0.0066   0.6727   0.3208    1,017,283  0.4678
4.6% of pixels beyond the search range          1     0.0103   0.6575   0.3322    1,013,445  0.4549
==============================================  ====  =======  =======  ======  ===========  ==========

The invalid fraction is small because the hole fill takes any unchecked
vector with two checked neighbours. About 4% of the pixels of these textures
are local extrema, whose descriptor is 0x0000 or 0xFFFF; their costs tie over
many candidates, and the rank order then gives short vectors that the
backward search often confirms, so 8.5% of the checked vectors of the pan are
more than one pixel from the true motion.

The margins of the same runs are listed below. The mean is given for the
checked and the filled vectors apart. Columns 0 to 5 give the fraction of the
checked and filled vectors together that has that margin, and p50 and p90 are
the least margins whose cumulative fraction reaches 0.5 and 0.9.

===========  ====  ============  ===========  ======  ======  ======  ======  ======  ======  ===  ===
Sequence     Pair  Mean checked  Mean filled  0       1       2       3       4       5       p50  p90
===========  ====  ============  ===========  ======  ======  ======  ======  ======  ======  ===  ===
pan_full     0     1.680         1.405        0.1596  0.2891  0.3178  0.1958  0.0371  0.0006  2    3
             1     1.680         1.398        0.1599  0.2888  0.3177  0.1957  0.0371  0.0006  2    3
shear_full   0     0.894         0.849        0.3828  0.4077  0.1614  0.0430  0.0050  0.0001  1    2
             1     0.897         0.851        0.3816  0.4083  0.1612  0.0438  0.0050  0.0001  1    2
random_full  0     0.836         0.811        0.4041  0.4081  0.1479  0.0359  0.0039  0.0001  1    2
             1     0.818         0.792        0.4123  0.4072  0.1433  0.0334  0.0037  0.0001  1    2
===========  ====  ============  ===========  ======  ======  ======  ======  ======  ======  ===  ===

No vector of the six pairs has a margin above 5. A candidate whose descriptor
is independent of the reference costs 3 or less with a probability of
697/65,536 (1.1%), so about 2.4 of the 224 other candidates are expected at
such a cost, and the least of them is usually 2 or 3. The pan moves by whole
pixels without noise, so its true match costs 0 and its median margin is 2.
The shear and the random field move by fractions of a pixel, so their true
match seldom has the reference's descriptor, and their margins are smaller.

5.5 Valid-Pixel Count
---------------------

The valid-pixel count of a frame is the number of vector words with state
checked or filled that the frame's row datagrams carried, over the rows
counted in rows sent (risnjak-of Interface, section 3.2). The framer counts
the words as it sends them and gives the count in the end-of-frame datagram.
A frame has 1,024,000 vectors, so the count needs 20 bits, and it is sent as
a 32-bit field. The count of each kind of frame follows from the rule:

- A clean frame counts every checked and filled vector of its 800 rows.
- A frame closed early counts the rows before its pad rows, and pad rows add
  nothing.
- An ABORTED frame counts only the rows in rows sent. A row datagram cut by a
  reset of the check domain does not count, not even the words that left
  before the cut.
- An UNPAIRED frame is counted like any other. Its vectors are matched against
  whatever the frame store holds, so the model does not define them.
- A MISSED datagram has no rows and a count of 0.

For a frame that is neither UNPAIRED nor ABORTED, clean or closed early, the
count equals the model's count for the frame, pad rows included. For the
others it is defined by the row datagrams alone.

6. Frame Store
==============

6.1 Mapping and Packing
-----------------------

The SDRAM is 32 bits wide, with four banks of 8,192 rows of 512 columns.
Camera A owns banks 0 and 1 and camera B banks 2 and 3. The current frame is
written to bank 2 x cam + frame_number[0] (cam 0 for A, 1 for B), and the
previous frame is read from the camera's other bank, so each of the four
streams has a bank of its own. Line n of a frame occupies row n (A[9:0] = n,
A[12:10] = 0). Pixel i of a line occupies bits [12i+11:12i] of a 15,360-bit
line, and word j holds bits [32j+31:32j], which gives 480 words at columns 0
to 479. Column 480 holds the line's check word (section 15), and columns 481
to 487 are never written. Burst k of a line (k = 0 to 60) covers columns 8k to
8k+7, and burst 60 (the check burst) writes column 480 alone. The frame
number is defined in section 11.2. Pad lines are written like other lines and
get their check word.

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
tRRD                            2
tWR                             2
tMRD                            2
tRFC                            9
Refresh interval              976  8,192 refreshes per 64 ms
Burst length                    8  sequential, set in the mode register
=========================  ======  ===================================

During a sys reset the controller holds CKE low, the command pins deselected
and DQM high. After the reset it waits 25,000 cycles (200 us), precharges all
banks, issues two AUTO REFRESH commands and loads the mode register with
0x033 (burst length 8, sequential, CAS latency 3). The interface test of
section 15 follows, and the frame store is ready from the cycle after the test
ends, whether it passed or not. Until then its ports take no data (section
6.4).

The test is run by a sequencer beside the job logic, which drives the command
stage, DQ, DQM and the data output enable itself while the store is not
ready. It moves one burst per slot of READ_DELAY + 19 cycles (24 with the read
delay of section 9.4). In each slot the ACTIVE is issued in slot cycle 0, the
READ or WRITE in cycle 3 and the PRECHARGE in cycle 13, so every access opens
and closes its own row within the timings above, and the last beat of a read
is compared before the slot ends. A read slot drives 0 on DQ in slot cycle 2,
after the previous slot's read data has left the bus and before the device
drives it. The 72 accesses take 1,728 cycles (13.8 us), from the cycle after
the mode register load to ready.

6.2 Arbitration and Refresh
---------------------------

Four streams use the SDRAM (camera A write, camera A read, camera B write and
camera B read). The controller moves one burst of eight words at a time. It
chooses the next job in the cycle in which the current job issues its READ,
WRITE or REFRESH, or while it holds no job. A refresh that is due comes
first, then a write burst and then a read burst. The two cameras alternate
among the eligible writes, and likewise among the eligible reads. Writes go
ahead of reads because the camera side cannot wait. A write burst is
eligible when its line is open and eight of its words are queued (one for the
check burst). The eight words are judged from the FIFO's fill level a cycle
earlier, less the word popped in that cycle, so a word that has just arrived
counts a cycle later. A read
burst is eligible when its line is open and the read FIFO has room for two
bursts and one word, which covers what the registered fill level can miss. A
stream without an eligible burst takes no time, so a stream that stops never
holds the others.

Every command is decided one cycle before it is issued, from registered job
and timer state, so a job issues its first command no earlier than two cycles
after it is chosen. While the controller is busy, that command can therefore
follow the last command of the job before by two cycles, as in release 1.0. A
job chosen by an idle controller issues its first command one cycle later than
in release 1.0. The timings of section 6.1 are kept in both cases. The halt of
a reset (below) is taken into the decision as well, so a data command that
meets one is never issued. The pop of each write beat and of each read request
is likewise decided a cycle ahead. None of this moves a command, but the
earlier eight-word test can hold a write burst back by one cycle.

A write line opens with its header word and closes after 61 bursts or when
the next header reaches the head of the FIFO. The check burst pops one entry,
the check word, in its first beat and masks the other seven beats with DQM.
A line cut short has no check word, so its next header closes it after burst
59 at the latest. A header met inside a burst ends the line, the rest of that
burst is masked with DQM, and the header opens the next line. A read line
opens with its request and closes after 61 bursts, and all 488 of its words
go to the read FIFO. Read FIFO room is reserved per burst of eight words.

A bank's row stays open after a burst, and every stream has its own bank, so
a row is opened about once per line and again after each refresh. A refresh
first precharges all banks. The refresh timer runs freely at one refresh per
976 cycles and keeps up to three refreshes due, so the average rate holds
however long a refresh waits behind a burst. The load is derived in section
7.2.

When any FIFO of the frame store shows a reset (section 9.3), the controller
drops its job and the open lines of both cameras, and it starts again with
the next header and the next request. Refresh continues.

6.3 Read Credit and Stripe Slack
--------------------------------

The read of previous-frame line n is queued when current line n begins in the
search domain, in a queue of four requests, and one read is outstanding at a
time. The next request is issued when the previous-frame census has finished
the line before, rd_busy is low and, for n of 3 or more, the stripe credit is
given. Line n completes previous census row n-3, which goes into ring slot
(n-3) mod 10 and replaces row n-13. The last search row that reads row n-13
is row n-9, so the credit is given once search row n-9 is done. Lines 0 to 2
complete no census row and need no credit. Without this interlock a fast
read-back overwrites window row r-4 while row r is still searched. A
simulation check in the search path reports any stripe write, in either
frame's stripe, to a row of the active window.

Every current-frame line, camera line or pad line, is taken into the search
domain only while the search path asserts line_ready. It is asserted when the
live census has finished the line before and every flush line that the line
must follow (below), the request queue holds fewer than three requests and,
for a line of 3 or more, the line's stripe credit is given. Until then the link check holds the line's
LINE_START, and a camera line waits in the camera FIFO. A line that breaks in
its first pixels is published right behind the line before and waits about
10 search cycles, for the census to drain that line. The credit itself is
normally given before a camera line arrives, and its slack is derived here.
Current census row r replaces row r-10 when line r+3 is taken into the search
domain, and the last search row that reads row r-10 is row r-6. Row r-6 can
start once line r+1 has been taken and ends at most 14.2 us (taking line r+1)
plus 36.2 us (one search row) later. Line r+3 is taken 80 us after line r+1,
which leaves 29.6 us of slack when the search is not held by a previous-frame
line.

The three flush lines of each census unit (section 3) take the same credit.
Flush k (k = 0 to 2) completes census row H-3+k and reads luma rows H-6+k to
H-1 from the line buffers, which it does not write. Line k of the next frame
is written over row H-6+k, so the live census takes it once flush k is done,
and a flush that follows k new lines reads its rows k ages further on. A
flush that is due lowers line_ready and starts once line_ready is low,
because the link check starts a line in the cycle after it sees line_ready.
A line that starts in that cycle goes first. The
previous-frame census follows the same rule, so that its reads of the new
frame begin early.

The longest wait is that of a line 0 whose HEADER follows the previous
frame's last HEADER by one line period (40 us), which the window of section
2.4 allows. The times below are counted from that last HEADER, with R the
read time of a previous-frame line (section 7.2), 16.3 us at camera pace,
29.7 us while the other camera is padded and 35.4 us at the worst-case load.
The last current line is taken by 46.3 us and its previous-frame line,
requested at 32.1 us, is censused at 32.1 + R. Search rows H-9, H-8 and H-7
end at 28.3 + R, 68.3 + R and 104.5 + R, and each gives the credit of one
flush, which then takes 14.3 us once the census is free. Line k of the new
frame is published at 72.1 + 40k us. The resulting waits are listed below.

=======  =========================  ======================  ======================  ======================
Line     Must follow                R = 16.3 us             R = 29.7 us             R = 35.4 us
=======  =========================  ======================  ======================  ======================
0        flush 0, ends 42.6 + R     flush ends 60.6, no     72.3, waits 0.2 us      78.0, waits 5.9 us
                                    wait
1        flush 1, ends 82.6 + R     100.7, no wait          112.3, waits 0.2 us     118.0, waits 5.9 us
2        flush 2, ends 118.8 + R    140.7, no wait          148.5, no wait          154.2, waits 2.1 us
=======  =========================  ======================  ======================  ======================

At R = 16.3 us flushes 1 and 2 start when lines 0 and 1 have been taken, at
86.4 and 126.4 us. A flush of the live census therefore ends at most 28.6 us
after its credit, before the search row that needs it can start (36.2 us
after the credit), so the live census never holds the searched frame.

A new line holds the previous-frame census for the read time R, and a flush
that becomes due meanwhile waits. At R = 16.3 and 29.7 us its flush 2 still
ends before search row H-5 can start. At R = 35.4 us its lines 0 and 1 end
at 117.2 and 166.9 us, its flush 2 ends at 181.2 us, 5.1 us after search
row H-6, and the searched frame's last five rows are 5.1 us later. The
request queue holds at most one request when a current line arrives.

The stripe ring and its row count run on across frames. Line k of 3 or more
needs the credit of search row k-9 of the new frame, or of row H-9+k of the
frame before, and those rows end before the line is published. The closest
case is line 9 at R = 35.4 us. The previous-frame census takes the new
frame's line 2 at 181.2 us and its line 7 by 393.6 us, search row 0 ends at
429.8 us, and line 9 is published at 432.1 us. Each later row gains 3.8 us on
the camera. The camera FIFO holds the waiting lines (section 7.4).

6.4 Ports
---------

Each camera has a write port and a read port in the search domain. Their
signals are listed below.

================================  ====  ==============================================================
Signal                            Dir   Meaning
================================  ====  ==============================================================
wr_line_start                     in    pulse before a line's pixels, with wr_line[9:0], wr_parity
                                        (row and bank parity of the line) and wr_frame[15:0] (frame
                                        number of the line, wr_frame[0] = wr_parity)
wr_pix_valid, wr_pix[11:0]        in    1,280 pixels, at most one per cycle, never stalled
rd_req, rd_line[9:0], rd_parity   in    pulse, read one previous-frame line, ignored while rd_busy
rd_frame[15:0], rd_check          in    with rd_req, the frame number that the line must hold
                                        (rd_frame[0] = rd_parity) and the check enable
rd_pix_valid, rd_pix[11:0]        out   1,280 pixels per request, in request order, one per cycle
                                        while words last
rd_busy                           out   two requests outstanding, store not ready, read FIFO in reset
                                        (and one cycle after) or request FIFO full
rd_check_error                    out   one-cycle pulse, a requested line with rd_check set failed
                                        its check
================================  ====  ==============================================================

A line is taken whole only if the store is ready and the write FIFO is not
full at wr_line_start. Otherwise all of it is dropped. A line that fills the
write FIFO midway is cut there, which the depths of section 7.4 rule out.
The store's readiness reaches the search domain through a two-stage
synchronizer. While the store is not ready, the port drops line writes,
refuses requests and forgets its outstanding reads.

The port computes each line's check word (section 15) as it packs the words,
and it pushes the check word in the cycle after the line's last data word, so
a whole line is written to the FIFO as a header, 480 words and the check word.
A line cut short gets no check word. Neither does a line whose next
wr_line_start comes in that same cycle, which the link check never sends,
because its line starts follow the last pixel by two cycles or more.

On read-back the port takes all 488 words of a line. Words 0 to 479 give the
pixels, word 480 is compared with the check word computed from rd_frame, the
camera, rd_frame[0], rd_line and the 480 words read, and words 481 to 487 are
dropped. rd_check_error follows two cycles after word 480 leaves the read
FIFO, near the line's last pixel, and only for a request with rd_check set. A
request stays outstanding until the last of its 488 words is read.

Every output of the port is a register. rd_busy is loaded from the next
outstanding count, so it is exact in normal operation. A reset or not-ready
condition that begins is seen in rd_busy one cycle late, and a request
taken in that cycle is forgotten with the outstanding ones. The store takes
the sys and search resets three cycles late, one cycle behind the camera
paths (section 9.3).

The result of the interface test leaves the store in the sys domain through
the registers below. Each is cleared by the sys reset, which starts a new
initialization, and set once when the test ends.

========================  ==============================================================
Signal                    Meaning
========================  ==============================================================
test_done                 the interface test of the current initialization has ended
test_pass                 no line failed (valid with test_done)
test_dq_fail[31:0]        failing DQ lines
test_dqm_fail[3:0]        failing DQM lines
test_address_fail[12:0]   failing address lines A12 to A0
test_bank_fail[1:0]       failing bank lines BA1 and BA0
========================  ==============================================================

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
Checker pass time            17.3 us           about 1,300 cycles at 75 MHz, 1,281 column
                                               issues and the pipeline drain
Checker row on the wire      21.8 us           two row datagrams (section 7.3)
Checker margin               2.1               36.2 us / 17.3 us
Search-to-checker entries    35.3 M/s          one entry per pixel with both vectors
===========================  ================  ==============================================

The search never stalls the camera because its row time is shorter than the
line period. The checker issues exactly one backward lookup per cycle of a
pass, and its rate does not depend on the motion (the bank argument is in the
risnjak-of Interface, section 5). A checker row, including any wait for the
Ethernet, takes at most 23.1 us (21.8 us of wire time and two replies of
0.67 us) against 36.2 us for a search row. The checker therefore takes the
search's output without ever holding it back.

7.2 SDRAM Load
--------------

In one line period (5,000 sys cycles) each stream moves one line of 480
words and its check burst, 61 bursts in all. The load of all four streams in
one line period is derived below for the worst case, in which every burst
opens and closes its own row.

==============================  ===========  ========================================
Item                            Cycles       Derivation
==============================  ===========  ========================================
Data                            1,952        4 streams x 488 beats
Row overhead per burst          2,196        244 bursts x 9 (tRCD + CL + tRP)
Refresh                         61           5.12 refreshes x (tRFC + tRP)
Worst case                      4,209        84% of 5,000
One row opening per line        about 2,050  41% of 5,000
==============================  ===========  ========================================

A write burst costs at most 16 cycles (3 + 8 + 2 + 3) and a read burst 17
(3 + 3 + 8 + 3), and the table uses 17 for both. The check burst takes all
eight beats on the bus, although seven of them are masked. The controller
keeps rows open (section 6.2), so the load in operation is close to the last
line of the table. Averaged over the frame the luma traffic is
4 x 30.72 Mpixel/s x 12 bits = 1,475 Mb/s, 53% of 2,800 Mb/s (the bus at 70%
efficiency), and the check bursts add one burst in 61. While a frame is
padded, one camera moves a line every 36.2 us, and the worst case rises to
about 4,427 cycles of 5,000 (88.6%). In every case the controller completes
each line of each stream within one line period of its arrival.

The command decision of section 6.2 delays only the first command of a job
chosen by an idle controller, which adds no load, and the eight-word test
of release 2.1 holds a burst back by one cycle at most, so the figures above
hold. The
store testbench (``sim/unit/store/run_store_tests.sh``) gives the figures
below for the store of release 1.0 (commit 4747b51), of release 2.0 (commit
67a82ad, the CI rehearsal of that commit; commit cb6a958 gave the same) and
of release 2.1 (commit f7b7c68), as the average and the peak over windows
of 5,000 cycles. Busy counts the cycles in which the controller holds a job
or a burst. The SDRAM model counts every beat of a check burst, masked or
not.

=======================  ==============  ==============  ==============
Quantity                 Release 1.0     Release 2.0     Release 2.1
=======================  ==============  ==============  ==============
Data beats, camera pace  1,698 / 2,520   1,698 / 2,520   1,726 / 2,552
Busy, camera pace        38.0% / 56.7%   39.2% / 58.2%   39.8% / 58.8%
Data beats, full rate    3,004 / 3,800   3,004 / 3,800   3,055 / 3,840
Busy, full rate          70.4% / 86.9%   70.6% / 87.3%   71.7% / 88.1%
=======================  ==============  ==============  ==============

The read latency at camera pace is 14.55 us on average and 16.26 us at most
in release 2.0 (14.54 us and 16.26 us in release 1.0), and at full rate it is
29.58 us at most in both. The one extra cycle per job from idle shows only in
the busy time. In release 2.1 the latency is 14.55 us on average and 16.31 us
at most at camera pace and 29.69 us at most at full rate, because every line
has one more burst to read and a request retires with the last of its words.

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
Camera FIFO                 2,048 x 18        a line of 1,282 records is drained at one record
                                              per 90 MHz cycle (14.2 us) from its LINE_END on,
                                              and 251 records of the next line arrive meanwhile,
                                              a peak of 1,533 records. A line that waits adds 40
                                              records per us of its wait (below).
Live luma rows              6 x 427 x 36      rows y-3 to y+2 of the 7 x 7 window, three pixels a
                                              word. Row y+3 is the line being taken.
Previous luma rows          6 x 427 x 36      the same for the previous frame's read-back
Stripe rows                 10 per frame      nine window rows (dy = -4 to 4) and the row being
                                              written, for the current and the previous frame
Frame-store write FIFO      512 x 33          one line of a header, 480 words and the check word
                                              (482 entries). Every line is written within one
                                              line period (section 7.2).
Frame-store read FIFO       512 x 32          one line of 488 words (61 bursts), with one read
                                              outstanding
Frame-store request FIFO    4 x 11            at most two requests outstanding at the port
Search request queue        4 lines           requests wait there only while the credit or the
                                              previous read holds them
Search-to-checker FIFO      1,024 x 36        fills at 35.3 M/s and the checker takes an entry in
                                              every cycle (section 7.1). The checker testbench
                                              checks that it never overflows.
Backward ring               11 rows           a pass reads rows p-4 to p+4, and the writer runs
                                              at most six closed rows ahead of the pass
                                              (risnjak-of Interface, section 5)
Forward rows                7 rows            row p is read by pass p while up to six later rows
                                              are held or written
Checked-map rows            2 rows            rows p-1 and p-2 of the checked map, while row p
                                              streams from the lookup pipeline
Checker output queue        32 x 36           columns are issued only against free entries
Framer FIFO                 1,024 x 36        a checker row fills it at 75 M/s and the wire drains
                                              it at 58.7 M/s once 640 vectors are in. The peak in
                                              a row is about 780 entries. In the frame tail the
                                              checker waits on it.
==========================  ================  ===================================================

The camera FIFO's depth is set by a line that waits after its LINE_END
(section 6.3). A wait of w adds 40w records to the peak, because the next
line's records begin 7.95 us after that LINE_END. The longest waits, 5.9 us
for lines 0 and 1 of a frame whose line 0 follows the previous frame's last
line by one line period, at the worst-case read time, give a peak of 1,769
records, within 2,048. A read time of a whole line period (40 us) would make
the wait 10.5 us and the peak 1,953 records. The peak does not depend on H.
A line that breaks at pixel p is published with p + 2 records and finds its
credit before the next HEADER, so the peak stays at 1,533 records.

The camera FIFO carries 18-bit records {kind[1:0], data[15:0]}. Its record
kinds are listed below.

====  ==========  ====================================================================
Kind  Name        Data
====  ==========  ====================================================================
0     PIXEL       {4'h0, pixel[11:0]}
1     LINE_START  {tag[3:0], 2'b00, line[9:0]}
2     LINE_END    [0] good, [1] CRC error, [2] length or code error
3     EVENT       [3:0] event, 1 line timeout
====  ==========  ====================================================================

A clock loss or a camera reset reaches the link check through the clock
monitor's signals (section 11.9), not through a record. The camera FIFO drops
a line whose records overflow it, at its LINE_END.

The search-to-checker stream carries 36-bit entries {kind[1:0], data[33:0]},
listed below. The search writes it without back-pressure.

====  ===========  ==================================================================
Kind  Name         Data
====  ===========  ==================================================================
0     PAIR         [8:0] forward vector, [17:9] backward vector, [22:18] forward margin
1     ROW          [9:0] row number, [10] pad row, [11] store fault (section 15.3)
2     FRAME_START  [15:0] frame number, [23:16] flags
3     FRAME_END    [7:0] status, [8] missed (no rows), [31:16] frame number
====  ===========  ==================================================================

The checker-to-framer stream has the same kinds, with a 16-bit vector word in
[15:0] of kind 0. Its ROW records carry the checker's own count of the rows
of the frame, and its FRAME_END records carry the status of section 11.8.

7.5 EBR Organization
--------------------

One DP16KD holds 1,024 x 18, 512 x 36 or 2,048 x 9 bits. The EBR of each unit,
as mapped by synth_ecp5 for each unit alone and for the whole design, are
listed below. The checker's count is that of its out-of-context synthesis
(``flow/ooc/checker/run_ooc.sh``) in the release run of release 2.0 (commit
67a82ad), with the 14-bit forward and checked-map rows of release 2, and the
FIFO blocks are those of that commit.

===================================  ======  ========  ========================================================
Unit (per instance)                  Budget  Measured  Content
===================================  ======  ========  ========================================================
Camera link receiver                      2         2  camera FIFO, 2,048 x 18
Live-frame line buffers and census        7         6  six luma rows of 427 x 36
Frame store                               8         8  write and read FIFO of each camera, 512 x 33 and
                                                       512 x 32, two blocks each
Search stripe buffers with census        34        34  two stripes of 14 (below) and six previous-frame luma
                                                       rows of 427 x 36
Consistency checker and hole fill        24        26  input FIFO 2, backward ring 11 (640 x 18 each, two
                                                       vectors a word), forward rows 9 (8,960 x 14, nine
                                                       blocks of 1,024 x 18), checked-map rows 4 (1,280 x
                                                       14 each, two 2,048 x 9 blocks side by side)
Gigabit MAC, RGMII, flow framer           4         2  framer FIFO, 1,024 x 36
Register bus, frame sync, counters        2         2  counters and register copies, 64 x 38 (section
                                                       11.10)
===================================  ======  ========  ========================================================

The measured total is 150 of the 152 budgeted EBR, and the synthesis of the
whole design reports the same 150 DP16KD (run 21). The checker takes two EBR
more than its budget of 24, because no block shape holds 1,280 entries of 14
bits (section 14). The small queues (search request
queue, frame-store request FIFOs, checker token and output queues) are built
from distributed RAM.

The asynchronous FIFOs of 512 and 1,024 words (frame store, search-to-checker
and framer) are built from blocks of 1,024 x 18 whose read port uses the
block's output register (REGMODE_B OUTREG). The FIFO's output stage then
lies inside the block, and the word at the head leaves the block 0.81 ns
after the read clock instead of 5.05 ns (nextpnr's timing data for speed
grade 7). synth_ecp5 maps memories only without that register, so
``async_fifo`` instantiates the blocks itself in synthesis. A frame-store
FIFO would fit one block as 512 x 36, but nextpnr connects the read reset of
that shape to port A as well, which runs on the write clock, so each of them
takes two blocks. The whole design has 16 such blocks.

A stripe holds ten census rows of 1,280 descriptors, two descriptors to a
32-bit word, so a row is 640 words. The ten ring slots are split by parity
into an even bank (slots 0, 2, 4, 6, 8) and an odd bank (slots 1, 3, 5, 7, 9).
Slot s lies in its bank at half h = s div 2 (0 to 4), from word address 640h,
so a bank holds 3,200 words. A bank is built from six blocks of 512 x 32
(addresses 0 to 3,071) and one of 128 x 32 (3,072 to 3,199), each in one
DP16KD, which gives 14 EBR per stripe. A block that is not addressed returns
zero, so the bank output is the OR of its seven blocks.

Each block is a simple dual-port memory. The write port takes one word for
every two descriptors from the census of the stripe's frame, into the slot
that the credit of section 6.3 keeps outside the nine window rows. The read
port follows the five-phase schedule of the search row. In slot k of a row
(k = 6 to 645) word k-6 of every window row is read, which holds columns
2k-12 and 2k-11. Window row r (dy = r-4) lies in ring slot (t + r) mod 10,
where t is the slot of image row y-4. Neighbouring window rows therefore lie
in different banks, and the two banks read one window row each per cycle, as
listed below with a = t div 2 and halves counted modulo 5.

=====  ===========  ==============  ==============  ==============  ==============
Phase  Window rows  t even, even    t even, odd     t odd, even     t odd, odd
                    bank            bank            bank            bank
=====  ===========  ==============  ==============  ==============  ==============
0      0, 1         row 0, half a   row 1, half a   row 1, a + 1    row 0, half a
1      2, 3         row 2, a + 1    row 3, a + 1    row 3, a + 2    row 2, a + 1
2      4, 5         row 4, a + 2    row 5, a + 2    row 5, a + 3    row 4, a + 2
3      6, 7         row 6, a + 3    row 7, a + 3    row 7, a + 4    row 6, a + 3
4      8            row 8, a + 4    spare, a + 4    spare, a + 5    row 8, a + 4
=====  ===========  ==============  ==============  ==============  ==============

Both read ports are busy in every cycle of slots 6 to
645, and the spare read of phase 4 is discarded. A word passes an address
register, the block's output register and a held register next to the block,
and the nine window words of slot k are complete in phase 4 of slot k+1, when
the engines load them. The reference of each engine is the centre window row
(dy = 0) of the other frame's stripe, delayed by six slots, which gives
columns 2k-24 and 2k-23. No read is spent on the references.

The live and previous luma rows of a census unit are six blocks of 427 x 36,
one per row age, each holding three 12-bit pixels a word. A word is read
once per three pixels and written back one age older, so each block takes
one read and one write every three pixels.

8. Latency
==========

The last checked vector of a frame must leave within 2 ms of that camera's
last line. The time from the end of line 799 to the last bit of the
end-of-frame datagram is derived below.

===========================================  ========  =============================================
Step                                         Time      Derivation
===========================================  ========  =============================================
Take line 799 into the search domain         14.2 us   1,282 records at 90 MHz
Search rows 792 to 799                       289.8 us  8 x 36.2 us, search row y needs line y+7
                                                       (section 4.2)
Engine and crossing latency                  0.3 us    four slots and the FIFO pointers
First 640 vectors of row 794 in the framer   8.5 us    640 lookups at 75 MHz
Rows 794 to 799 on the wire                  130.8 us  12 x 10.9 us. Pass p fills row p-1 and needs
                                                       backward rows up to p+4, so rows 794 to 799
                                                       come from passes 795 to 800 after row 799.
End-of-frame datagram                        0.7 us    section 7.3
Total                                        0.44 ms   margin 1.56 ms against 2 ms
===========================================  ========  =============================================

The census flush of section 3 does not hold the search tail, because each
flush line is ready before the search row that needs it, except at the
worst-case read time with a next frame that follows at once, where the
previous-frame census holds the last five rows by 5.1 us (section 6.3). The checker's tail
is six passes of about 1,300 cycles each, and it was measured at 107 us. This
is less than the wire time of its twelve datagrams, so the wire sets the
tail. With the checker's output held back at random, the full-height checker
testbench measured at most 8,581 checker cycles (114 us) from the last pair
of a frame to its end record.

A frame closed early meets the same bound, counted from when its last line was
due, plus the time taken to close it. A line timeout closes the frame at most
80 us after the last header. A clock loss is declared within 20 us (section
11.9), and the link check drains the camera FIFO in at most 14.2 us more,
except in the first lines of a frame that waits for the previous frame's
flush (section 6.3), whose last line is due much later. Pad
lines then enter at the search row rate, which is faster than the line rate,
so the last pad line enters at most 36.2 us after the close. The worst case is
the timeout, about 0.44 + 0.08 + 0.04 = 0.56 ms. A reply that is sent between
two datagrams delays the next one by 0.67 us (risnjak-of Interface, section
3.6), at most 8 us over the twelve datagrams of the tail.

9. Clocks and Resets
====================

9.1 Clock Domains
-----------------

The logic clock domains are listed below.

==========  =======  ============================================  ==================================================
Domain      Clock    Source                                        Contents
==========  =======  ============================================  ==================================================
cam_a       40 MHz   upper-left PLL, 140 MHz edge clock / 3.5      receiver A, write side of camera FIFO A, edge
                                                                   counter of clock monitor A
cam_b       40 MHz   upper-right PLL, as for cam_a                 the same for camera B
search      90 MHz   lower-right PLL                               link check, census, stripes, engines,
                                                                   search side of the frame store
check       75 MHz   lower-right PLL                               checkers and hole fill
sys         125 MHz  lower-left PLL                                frame store with the SDRAM pins, framers, MAC
                                                                   transmit, RGMII transmit
reg         50 MHz   lower-right PLL                               register bank, command execution, counters, frame
                                                                   sync, reference side of the clock monitors, I2C,
                                                                   MDIO, PHY reset, soft resets
eth_a_rx    125 MHz  PHY A receive clock, A12 (PCLKT0_0)           RGMII and MAC receive A, command parser A
eth_b_rx    125 MHz  PHY B receive clock, D13 (PCLKT1_0)           RGMII and MAC receive B, command parser B
==========  =======  ============================================  ==================================================

The receiver's parallel port is timed on the divided word clock, and that
clock, not the 140 MHz edge clock, goes with the data across the unit
boundary. The SDRAM clock pin and the two RGMII transmit clocks are outputs
of the lower-left PLL with their own phases. They form no clock domain of
their own, and their timing is given by the I/O budgets of those interfaces.

The sys domain keeps only what the SDRAM and the RGMII transmit ports need at
125 MHz. The frame store sits by the SDRAM banks at the bottom and each
port's framer and MAC by its PHY at the top, and no single-cycle sys path
joins the frame store to a port or one port to the other. Every path that
gathers from across the die, the register read in particular, runs at
50 MHz in the reg domain.

9.2 PLLs
--------

The four PLLs are used as below. Two PLLs serve the 25 MHz oscillator,
because one VCO (400 to 800 MHz) cannot give 90, 75 and 125 MHz. Each output
is listed with its divider and the net that the clock constraints name.

===========  ==================  =======  =======  ====  ==============  ===  ==================================
PLL          Input               VCO      Output   Div   Net             MHz  Use
===========  ==================  =======  =======  ====  ==============  ===  ==================================
Upper left   camera A clock, C2  560 MHz  CLKOP    4     (feedback)      140  on the clock pin's edges
             (bank 7)                     CLKOS    4     cam_a_clk_edge  140  edge clock through ECLKSYNCB, one
                                                                              VCO period (1.786 ns) after CLKOP
                                          CLKDIVF  3.5   cam_a_clk_word  40   word clock, from the edge clock
Upper right  camera B clock,     560 MHz                                      as for camera A, with
             C25 (bank 2)                                                     cam_b_clk_edge and cam_b_clk_word
Lower left   oscillator, W2      625 MHz  CLKOP    5     clk_sys         125  sys domain, feedback
             (bank 6)                     CLKOS    5     clk_sdram       125  SDRAM clock pin, 3.4 ns after
                                                                              clk_sys (SDRAM_CLOCK_SHIFT 17)
                                          CLKOS2   5     clk_rgmii_tx    125  RGMII transmit clocks, 2.0 ns
                                                                              (90 degrees) after clk_sys
                                                                              (TX_CLOCK_SHIFT 10)
                                          CLKOS3   25    (cascade)       25   reference of the lower-right PLL
Lower right  cascade from the    450 MHz  CLKOP    6     clk_check       75   check domain, feedback
             lower left                   CLKOS    5     clk_search      90   search domain
                                          CLKOS2   9     clk_reg         50   reg domain
===========  ==================  =======  =======  ====  ==============  ===  ==================================

The phase shifts are set in eighths of a VCO period (0.2 ns at 625 MHz). The
camera PLLs divide their 40 MHz input by 2, so their PFD runs at 20 MHz. The
lower-right PLL is held in reset until the lower-left PLL is locked, because
its reference is not stable before. The camera PLLs are held in reset while
the reg domain is.

9.3 Reset Plan
--------------

Every domain has its own reset, asserted asynchronously and released
synchronously after three cycles of its own clock. The units take it through
registered copies, described below, and the camera reset goes to the
receiver directly. Every register starts from the value that configuration
gives it, which is its declared power-up value, or otherwise its reset value
or 0 as the device configures it. The first reset relies on this for the
command and reply handshakes, the event counts and the reset exchange of the
asynchronous FIFOs, and for the Ethernet receive and camera domains, whose
clocks can be absent during that reset. The sources are listed below.

==========  ==================================================  ==================================================
Domain      Asserted by                                         Released when
==========  ==================================================  ==================================================
cam_x       reg reset, CONTROL[0] or [1], loss of the           the CONTROL bit is clear and the clock monitor
            camera's clock (section 11.9)                       finds the clock good (section 11.9)
search      reset_n, lower-right PLL lock, CONTROL[2]           all sources clear
check       reset_n, lower-right PLL lock, CONTROL[3]           all sources clear
sys         reset_n, lower-left PLL lock                        all sources clear
reg         reset_n, lower-right PLL lock                       all sources clear
eth_x_rx    sys reset, reg reset                                both released
==========  ==================================================  ==================================================

The CONTROL bits are registers of the reg domain. Those for the search and
check domains pass a two-stage synchronizer first. A camera domain's reset
follows the clock monitor's camera-down level, which is registered in the reg
domain. A loss of lock in the lower-left PLL also drops the lock of the
lower-right PLL, so a sys reset always comes with resets of the reg, search,
check, camera and Ethernet receive domains (section 12.5). A loss of lock in
the lower-right PLL alone resets the reg, search, check, camera and Ethernet
receive domains and leaves the sys domain running (section 12.4). The
Ethernet receive domain of a port follows both resets, which drops a frame in
reception. The command handshake between that domain and the reg domain is
not restarted by either reset. Its held command and request toggle keep their
values, and the reg side takes the request toggle as acknowledged while it is
held in reset. A command is therefore never executed twice and none appears
from a reset, also when the PHY stops its receive clock while it is held in
reset, and a command that is held when a reset begins is lost.

The domains leave reset in a fixed order. The sys domain is released three
clk_sys cycles after reset_n is high and the lower-left PLL is locked. The
reg, search and check domains are released three cycles of their own clocks
after reset_n is high and the lower-right PLL is locked, in no fixed order
among them. The lower-right PLL can lock only after the lower-left one, and
three reg cycles (60 ns) outlast three sys cycles, so the sys domain always
leaves reset first. The
Ethernet receive domain of each port follows the later of the sys and reg
resets through its own synchronizer on the receive clock. The camera domains
come last, once the clock monitor in the reg domain finds the camera clock
good (section 12.4). The frame store takes data only after its SDRAM
initialization (section 6.1), about 200 us after the sys release.

The domain resets are made in the clock block, which is placed in the store
band at the bottom of the die (risnjak-of Floorplan, section 3). A reset
register that drives logic across the die leaves a long route ahead of that
logic. Such routes set the worst clk_sys path of seed 3 and the worst
clk_search path of seed 2 in the release run of release 2.0.
Every unit whose logic a reset gates therefore takes its own copy, a
register with no other load, placed in the unit's region by its
hierarchical name. The copy is fed from the domain reset through one stage
for each region on the way. The camera paths take each reset through one
stage in their own region. The Ethernet ports and the register domain take
it through one stage of the top level, which has no region and is placed
between the store band and the top band, and one stage in the top band. A
unit that spreads over its region takes a copy for each part, so that each
copy is placed by its own loads. The frame store keeps the copies of
release 2.0, two stages of the top level beside the clock block and one in
the store. A copy lags its domain reset by its number of registers at both
edges. The copies are listed below with their lag and the lag that release
2.1 added.

==========  ===================================================  ========  ==================  ===  =====
Domain      Unit and parts with a copy                           Region    Stages before       Lag  Added
                                                                           the copy
==========  ===================================================  ========  ==================  ===  =====
sys         frame store                                          store     two at top level    3    0
sys         Ethernet port x: framer with its FIFO's read side,   top       top level, port     3    1
            transmitter, transmit PHY
search      frame store, search side                             store     two at top level    3    0
search      camera path x: link check, camera FIFO read side,    camera_x  camera path         2    0
            search path, checker input side
search      frame-sync count and checker-reset crossings         none      top level           2    2
check       camera path x: checker                               camera_x  camera path         2    0
check       Ethernet port x: framer FIFO write side              top       top level, port     3    1
check       checker configuration crossing                       none      top level           2    2
reg         register domain: register bank, frame sync,          top       top level,          3    1
            management masters                                             register domain
reg         camera path x: clock monitor with the camera FIFO    camera_x  camera path         2    0
            clear, link-state crossing
reg         Ethernet port x: command side                        top       top level, port     3    1
reg         frame-sync count crossing, source side               none      top level           2    2
==========  ===================================================  ========  ==================  ===  =====

The Ethernet receive domain of a port is reset by its port's sys and reg
stages, two cycles after the domain resets, through its own synchronizer.
Units that pass transfers to each other in one domain have equal lags,
except where the later unit refuses every transfer until it has left reset.
The frame store's search side (3) drops lines and requests while its
store-ready flag is low, and the framer FIFO's write side (3) shows full
from its registered reset state while the checker (2) runs, so a unit that
leaves reset earlier cannot push into one that is still held. The crossings
shared by both cameras have the lag of the camera paths that read them.

The reg reset is asserted asynchronously at the output of its synchronizer.
Every pin register of the reg domain is cleared or preset by that output
itself, not by a pipelined copy (section 9.4), and so are the camera PLL
resets and the camera-down flags. A loss of lock in the lower-left PLL holds
the lower-right PLL in reset and stops clk_reg, and the pins and the camera
domains still reach their reset states at once.

The edge counter of the clock monitor runs on the camera word clock and is
cleared only by the reg reset, so it keeps counting while the camera domain
is held in reset. The word aligner belongs to the receiver and restarts with
the camera domain. After every lock of a camera PLL the clock monitor stops
the edge clock, releases the word-clock divider and the deserializers from
reset and restarts the edge clock, 64 reg cycles in all, so that the word
clock and every deserializer start on the same edge.

No port accepts a transfer while the logic behind it is in reset. Each side
of an asynchronous FIFO registers its reset input beside the FIFO, and that
copy is the side's own reset. The input comes one stage ahead of the unit
on that side, which registers its own copy of the same stage, so that the
side and its unit enter and leave reset on the same edge. The write side of
a framer FIFO follows its checker by one cycle, as given above. Each side
stretches its own reset by 32 of its cycles and registers it before it
crosses. The other side sees it through two synchronizer stages and its
registered reset state, three cycles in all, while a zeroed pointer takes
four. The flags and reset outputs of both sides come from registers, so
they show a side's own reset one cycle after it is asserted, and the FIFO
takes no write or read in that first cycle. The FIFO refuses writes (full)
and shows nothing to read (empty) while either side is held, and it is
empty when both holds end. A port therefore accepts transfers
from the first cycle after both holds have ended and been seen. That cycle
depends on the phase of the two clocks, so no writer may expect it at a fixed
count of cycles. A write refused in that time is lost, and the writer acts as
described for that port. Both clocks of an asynchronous FIFO must run for its
reset to complete.

The camera FIFO differs. Its write pointers are cleared by the reg reset only.
Its read pointer takes no reset. A camera reset drops the line that is not
yet published, and a search reset empties the FIFO by reading on to the last
published line and discarding the records, one per search cycle. The FIFO
shows empty until the read pointer reaches a target taken from two samples
of the commit pointer that agree (section 10). Section 12 gives what a reset
of one domain alone does to the frames in flight.

9.4 I/O Timing Budgets
----------------------

nextpnr times no path through a pin, so the budget of each external interface
is worked out below. Figures marked (a) are assumed, because no datasheet of
the heads, the SDRAM, the PHYs or the board is in the project. The SDRAM
figures are those of a common 125 MHz, CL 3 part.

The device's share of each budget is read from the routed SDF by
``scripts/io_delays.py``, which fails when a pin of an interface has no
delay there. Its figures on run 8 (seed 1) are given below. The release
run of release 1.0 (seed 2, the committed seed) and that of release 2.0
(commit 67a82ad, seed 2) give the same figures for every registered pin;
only pins driven by a constant or by logic outside IOLOGIC (the camera
sideband, the LED, the resets) move with placement, and the PHY reset takes
1.46 to 3.39 ns in the release 2.0 run. Every registered pin of the camera links, the SDRAM, the RGMII ports
and the I2C and MDIO lines has its register in the pin's IOLOGIC, so its
path does not change with placement. The SDF gives the global clock networks no delay and the
I/O buffers no arc, so the clock insertion below covers only the routing to
the global buffer, and every buffer delay in the budgets that follow is
assumed (a).

=====================================  =========  ===================  ==============
Interface                              Register   Pad to register or   Clock
                                                  register to pad, ns  insertion, ns
=====================================  =========  ===================  ==============
Camera link data, A and B              IDDR71B    0.05                 0.25
SDRAM outputs, enables, inputs         IOLOGIC    0.10, 0.05, 0.05     0.15
SDRAM clock (ODDRX1F on clk_sdram)     IOLOGIC    0.10                 0.15
RGMII receive, A and B                 IDDRX1F    0.05                 0.25
RGMII transmit data and clock          ODDRX1F    0.10                 0.15
I2C, MDIO, MDC, frame sync             IOLOGIC    0.05 to 0.10         0.15
PHY reset                              fabric     1.92 to 2.47         0.15
=====================================  =========  ===================  ==============

The camera link is sampled on both edges of the 140 MHz edge clock, so a bit
lasts 3.571 ns. The PLL feedback keeps CLKOP on the edges of the clock pin,
which are bit boundaries, and the edge clock is taken from CLKOS one VCO
period (1.786 ns) later, in the middle of the bit. The budget of each half
bit is given below.

==========================================  ========
Item                                        ns
==========================================  ========
Half bit                                    1.786
Head lane-to-lane skew (a)                  -0.200
Board skew between lanes (a)                -0.100
PLL output jitter (a)                       -0.100
IDDR71B setup or hold window half (a)       -0.150
Edge-clock tree against the PLL input (a)   -0.300
Margin each side                            0.936
==========================================  ========

The SDRAM pins are registered in the IOLOGIC of each pin (sdram_pins): every
output, the tristate control of each data pin (high for high impedance) and
the first sample of each data input. Their delay to and from the pad
therefore does not change with placement. The SDRAM clock leaves an ODDRX1F
on clk_sdram, a PLL output SDRAM_CLOCK_SHIFT eighths of a VCO period (0.2 ns
each) after clk_sys. The setting required by this budget is 17 (3.4 ns). The
delays used are listed below. Unmarked figures are those of the routed SDF
of the whole design (run record SDRAM Pin Registers in IOLOGIC, section 2).
nextpnr models the global clock network without delay and the I/O buffers
not at all, so those figures are assumed.

===============================================  ===========
Item                                             ns
===============================================  ===========
clk_sdram against clk_sys at the IOLOGIC         0 +/- 0.3 (a)
IOLOGIC to pad cell, output and tristate         0.10, 0.05
Output register and LVCMOS33 buffer to pad       2.40 (a)
Pad cell to IOLOGIC, input                       0.05
Input buffer to the input register               1.00 (a)
Input register setup, hold                       0.50, 0.50 (a)
Board, each way                                  0.50 (a)
SDRAM tAC, tOH (CL 3)                            5.4, 2.7 (a)
SDRAM tIS and tDS, tIH and tDH                   1.5, 0.8 (a)
===============================================  ===========

The clock pin and the command pins leave through the same kind of register
and buffer, so the commands reach the SDRAM 3.0 ns after a clk_sys edge and
the clock 3.4 ns later. A READ that is loaded into the pin registers at one
clk_sys edge returns its first beat to the input registers from 16 + 5.4 +
1.55 ns after the SDRAM clock edge that took it (the beat of CL 3), until 24
+ 2.7 + 1.55 ns after it, and the input register samples it four clk_sys
cycles (32 ns) after the edge that loaded the READ. The windows are given
below with the skew of 0.3 ns taken on each side.

==========================  ===================================  ========  ========
Path                        Window after the loading edge        Setup     Hold
==========================  ===================================  ========  ========
Command, address, write     change at 3.0 ns, sampled at 6.4 ns  3.1 ns    4.3 ns
data                                                             (>= 1.5)  (>= 0.8)
Read data                   valid from 6.4 + 16 + 5.4 + 1.55 =   1.85 ns   1.85 ns
                            29.35 ns to 6.4 + 24 + 2.7 + 1.55 =  (>= 0)    (>= 0)
                            34.65 ns, sampled at 32 ns, setup
                            and hold of the register 0.5 ns
==========================  ===================================  ========  ========

Both sides of the read window have 1.85 ns, so a round trip up to 1.85 ns
longer or shorter than assumed still reads correctly. SDRAM_CLOCK_SHIFT moves
both windows by 0.2 ns a step, and a board with other delays needs it set
from its measured figures. The frame store's read delay (READ_DELAY) of five
cycles gives the 32 ns: a READ decided in cycle d is loaded into the pin
registers at edge d+3, its first beat is sampled at edge d+7 and leaves the
input register in cycle d+7, and the controller pushes it one cycle later.
The bus turns from read to write with a gap of at least 12 cycles.

The simulation models have no pad or board delay. The SDRAM model returns
its read data T_RETURN = 4.55 ns late, the clock's way out (0.10 + 2.40 +
0.50 ns) and the data's way back (0.50 + 0.05 + 1.00 ns), so simulation sees
the window above without the register's setup and hold and without skew:
2.65 ns each side at a setting of 17, and 0.25 ns of setup and 5.05 ns of
hold at the earlier setting of 29 (5.8 ns).

The RGMII transmit data leave ODDRX1F cells on clk_sys and the transmit clock
an ODDRX1F on clk_rgmii_tx, 2.0 ns (90 degrees) later, so the PHY is set for
no internal transmit delay. Each edge then has 2.0 ns of setup and of hold at
the PHY, less 0.5 ns of skew (a), against the 1.0 ns that RGMII asks. The
clock and the data take the same pad delay, buffer and clock insertion, so
only the skew is counted. A TX_CLOCK_SHIFT of s gives 0.2s ns of setup and
4.0 - 0.2s ns of hold at the unit's pins, and both must be at least 1.5 ns,
so settings 8 to 12 meet the budget. The PHY
is set for its internal receive delay, which centres the data on RXC (a),
and the unit samples with IDDRX1F on RXC from its PCLK input. The difference
between the clock insertion delay and the data input delay is taken as under
1.0 ns (a), which leaves about 0.5 ns each side.

The frame-sync, I2C, MDC and MDIO pins are driven and sampled by registers in
their own I/O cells on clk_reg, so no fabric routing lies between a register
and its pad. The reg reset clears or presets them asynchronously, and their
power-up values are the same (frame sync and MDC low, every I2C and MDIO line
released), so no pin is driven low from configuration until clk_reg runs.
The registers of one I/O cell share its set and reset input, so the input
registers of the I2C and MDIO pins are preset as well. The I2C and MDIO pads
are BB cells placed in the RTL, and the register on their tristate control
holds the release (1 for a released line) so that it reaches the T input
without an inverter. Each output lags its
state machine by one reg cycle, and each input reaches the state machine
three reg cycles (60 ns) after the pad. MDC runs at 50 MHz / 24 (2.08 MHz).
A PHY may drive read data up to 300 ns after the rising MDC edge at its pin.
That edge leaves the pin 460 ns before the next internal rising edge, at
which the data is taken as it stood at the pad 60 ns earlier, so 100 ns
remain, less the board delay of MDC and MDIO. At 2.5 MHz only 20 ns would
remain. The I2C bit period of 500 reg cycles includes the four cycles in
which a released SCL is read back high, so a slow rising SCL on the board
lengthens the high phase as a clock stretch does.

10. Clock Crossings
===================

All multi-bit data crosses in FIFOs with Gray-coded pointers, or as a
quasi-static word that a toggle handshake copies whole. Configuration is held
in reg registers and copied by each domain at its own frame boundary, so a
register access never waits on another domain. The routed delay of every
crossing path, from its launching flop to the first synchronizer flop, is
bounded by the shorter of the two clock periods. Every crossing is listed
below (x stands for camera A and B).

==  ================  ================  =============================================  ==============================================  =======
No  From              To                Content                                        Method                                          Bound
==  ================  ================  =============================================  ==============================================  =======
1   cam_x             search            line records                                   camera FIFO 2,048 x 18, commit pointer          11.1 ns
                                                                                       published at each LINE_END or EVENT, and
                                                                                       the skip target of a read reset taken
                                                                                       from two samples that agree
2   search            sys               current luma and line check words, camera x    async FIFO 512 x 33                             8.0 ns
3   sys               search            previous luma and line check words, camera x   async FIFO 512 x 32                             8.0 ns
4   search            sys               previous-line read request (line, parity)      async FIFO 4 x 11 in the frame store            8.0 ns
5   search            check             pairs, rows and frame records, camera x        async FIFO 1,024 x 36                           11.1 ns
6   check             sys               vector words and frame records, camera x       async FIFO 1,024 x 36 in the framer             8.0 ns
7   eth_x_rx          reg               register commands                              one held command, toggle handshake with three   8.0 ns
                                                                                       stages each way
8   reg               eth_x_rx          port MAC and IP for the command filter         config_cdc                                      8.0 ns
9   reg               check             THRESHOLD, FILL_MIN                            config_cdc, copied at the checker frame start   13.3 ns
10  reg               search            frame-sync count                               gray_sync (steps by one)                        11.1 ns
11  search            reg               link state, clean count, offset                config_cdc, never torn                          11.1 ns
12  cam_x             reg               receiver events (CRC, length or code, stray    event_sync, 4-bit Gray count beside the         20.0 ns
                                        run, timeout)                                  receiver
13  search            reg               link-check events (good, flagged, tag,         event_sync                                      11.1 ns
                                        sequence, missed)
14  eth_x_rx          reg               receive events (good frame, error)             event_sync                                      8.0 ns
15  cam_x             reg               word-clock edge count                          12-bit Gray counter outside the camera reset,   20.0 ns
                                                                                       sampled every reg cycle, differenced per 10 us
16  cam_x             reg               PLL lock, pattern-lost flag                    sync_bit, two stages                            20.0 ns
17  reg               search            camera down, clock lost                        sync_bit, two stages                            11.1 ns
18  check             search            reset of the check domain                      pulse_sync of its rising edge                   11.1 ns
19  reg, sys          cam_x, search,    soft resets, camera down, reg and sys resets   reset_sync in the destination, after a          8.0 ns
                      check, eth_x_rx                                                  sync_bit for CONTROL[2] and [3]
20  reg               cam_x             PLL reset, edge-clock stop, deserializer       asynchronous controls of the clock              20.0 ns
                                        reset                                          primitives, changed while the edge clock is
                                                                                       stopped
21  search, check,    search, check,    reset state of the far side of each FIFO       sync_bit inside async_fifo                      8.0 ns
    sys               sys
22  cam_x, PLLs       reg               PLL lock bits of STATUS                        sync_bit, two stages, ahead of the register     20.0 ns
                                                                                       bank
23  sys               search            store ready                                    sync_bit, two stages                            8.0 ns
24  reg               sys               port MAC, IP, destination and UDP ports        config_cdc, one per port                        8.0 ns
25  reg               sys               camera link code for the framer's link-state   config_cdc, one per port                        8.0 ns
                                        byte
26  reg               sys               register reply (addresses, ports, payload)     one held reply, toggle handshake with three     8.0 ns
                                                                                       stages each way, copied whole at the grant
27  sys               reg               transmit-datagram events                       event_sync                                      8.0 ns
28  reg               cam_x             LINK_CONTROL bit order                         sync_bit, two stages, in camera_phy             20.0 ns
29  search            cam_x             camera FIFO read pointer                       Gray code, two stages in the camera FIFO        11.1 ns
30  check             reg               acknowledge of the checker configuration copy  sync_bit inside config_cdc                      13.3 ns
31  PLLs              reg               PLL lock into the reg reset                    reset_sync, asserted asynchronously             20.0 ns
32  PLLs              sys               PLL lock into the sys reset                    reset_sync, asserted asynchronously             8.0 ns
33  PLLs              search            PLL lock into the search reset                 reset_sync, asserted asynchronously             11.1 ns
34  PLLs              check             PLL lock into the check reset                  reset_sync, asserted asynchronously             13.3 ns
35  reg               cam_x             camera FIFO write pointers and the word-clock  asynchronous clear by the reg reset, released   20.0 ns
                                        edge counter                                   while the camera domain is held
36  sys               reg               interface test result (done, pass, failing     done through sync_bit, two stages, without      8.0 ns
                                        DQ, DQM, address and bank lines)               reset. The word is quasi-static and is sampled
                                                                                       by a read while the synchronized done is high
37  search            reg               line-check errors, camera x                    event_sync                                      11.1 ns
==  ================  ================  =============================================  ==============================================  =======

The commit pointer of a camera FIFO moves by a whole line at once, so its
Gray code changes in several bits, and a search edge during the change can
take a mix of the old and the new code. Every crossing path is bounded by a
search cycle, so only one sample of a change can be mixed. In normal reading
the read pointer takes at most one step in that cycle, to an entry that the
new commit covers.

A read reset empties the FIFO by reading on at one entry per search cycle,
with the fetch and compare of normal reading, and discarding what it reads.
The read pointer thus moves by single steps and its Gray code changes in one
bit at a time, so while the camera domain runs, the two stages of the write
side only take values that the read pointer has held. The read side takes a
skip target from every sample that agrees with the sample before it, during
the reset and after it until one is taken. Two commits are at least two words
(50 ns) apart, when a HEADER is followed at once by a word that is not a
PIXEL, so the last target is taken at the latest in the second search cycle
after the read reset. An agreed sample is never behind the read pointer, and
the skip goes on until the pointer reaches the last target. The FIFO shows
empty until then and delivers every record committed after the target.

Let N be the number of entries from the read pointer to the target in the
first search cycle after the read reset. The skip reads an entry in every
cycle from that cycle on and ends in cycle N + 1, or in cycle 3 when N is
smaller than 2 and the target comes late. A record committed after the
target and seen by then is fetched in that cycle and shown two cycles later,
in cycle max(N, 2) + 3 at the latest. N is at most the depth, so the FIFO of
2,048 entries built shows records again at most 2,051 cycles (22.8 us) after
a read reset. A record can be popped in the fourth cycle after the read
reset at the earliest.

A reg reset clears the write pointers and leaves the read pointer where it
was, so the commit can fall more than the depth behind the read pointer, and
a skip from there would run around the whole pointer range. A read reset
that finds an agreed commit in that position loads it into the read pointer
at once. Every reg reset comes with a search reset and holds the camera
domain for at least 30 us (section 11.9), so the write side has taken the
new read pointer through its stages long before it stores again.

An asynchronous FIFO reads in two stages, the memory's address register and
an output register that holds the word at the head (rd_data). A FIFO of 512
or 1,024 words uses the EBR's own output register for the second stage
(section 7.5). The flags follow a transfer after the edges of the far clock
listed below. They are counted from the first far edge after the transfer,
because an edge at the same instant samples the old pointer.

=================================  ===========  ====================================================
Transfer                           Far edges    Shown
=================================  ===========  ====================================================
Write into an empty FIFO           6 read       rd_empty low and rd_level 1 after the sixth edge
                                                (three synchronizer stages, the pointer decode and
                                                the two read stages)
Pop                                4 write      wr_level one lower and wr_full low after the fourth
                                                edge (three synchronizer stages and the decode)
=================================  ===========  ====================================================

A write shows in wr_level and a pop in rd_level at their own edge. A reader
that pops in every cycle takes one word per cycle, and rd_empty is low
exactly when rd_level is not zero. The framer's FIFO fetches a word only into
a free stage, so that the framer's pop does not reach the memory enable. A
reader that pops in every cycle then takes two words in three cycles, and
rd_empty can be high for one cycle while rd_level is not zero. The framer
pops at most every other cycle.

Events are counted beside their source, and the count crosses. The source
keeps a 4-bit count that never resets and crosses as Gray code through two
stages. The reg side takes the difference of two successive samples each
cycle and adds it to its 32-bit counter, so events closer together than the
reg period are counted in full. A toggle synchronizer would not do at 50 MHz.
Two toggles that fall into one reg sample cancel, which can happen whenever
one event follows another within three reg cycles (60 ns), and the sources
allow that. A receiver raises a sequence error on a broken line and again on
a stray word after one IDLE, two words (50 ns) later. The link check can
raise a tag or sequence error five search cycles (56 ns) after another, when
a count step falls between a frame that closes at its last line and the next
frame start. Two bad Ethernet frames can end two receive cycles (16 ns)
apart. The other events are far apart (a CRC error or a timeout at least
1,282 words, a good frame at least 72 receive cycles, a transmitted datagram
at least 84 sys cycles, a line-check error at least the 488 search cycles in
which the next line's words are read), and they use the same cell for
uniformity. Between two reg samples the count moves by at most six, well
inside four bits.

The interface test result (section 15.1) is held in sys registers that a sys
reset clears and the end of the test loads once. The word reaches the top
band through two sys stages and done through three, so the word arrives a
sys cycle ahead of done, and done then passes the two stages of its
synchronizer. The register bank samples the word only while the synchronized
done is high, into the register of the read reply. A sys reset always comes
with a reg reset, so no read meets the word while it is cleared. The
synchronizer of done takes no reset, and a reset of the reg domain alone
leaves the result readable from the first access after it.

The reply of a register command goes from the reg domain to the transmit side
of its port as a held word and a toggle. The word does not change until the
sys side returns the toggle, which it does when the reply has been sent, or
at once while the sys side is in reset. A reset of the reg side alone leaves
both the word and the toggle as they are, so a reply is never copied torn and
the command side never waits on a transmitter that is held.

A pulse, event or reply that reaches its destination while that domain is in
reset is lost. The search, check and reg clocks come from one VCO but are
treated as asynchronous. The PHY reset pins are driven from a register of the
reg domain, and the frame-sync, I2C, MDC and MDIO pins from registers of the
reg domain in their I/O cells (section 9.4). The reg reset reaches all of them
asynchronously.

Every wait on another domain or on an outside device is bounded. The link
check waits for a line at most 3,200 words (section 11.7), and a stopped
camera clock ends the wait through the clock monitor (section 11.9). The
search waits for a previous-frame line only while the frame store is ready,
and the controller serves every line within one line period (section 7.2).
The checker waits on the framer only while the framer's side is out of reset,
and the wire drains a row in 21.8 us. The framer waits for a datagram's
vectors only while the check domain is out of reset. A register reply waits
for the transmitter at most one flow datagram (about 11 us), and not at all while
the sys domain is in reset. The I2C master waits at most 1 ms on each stretch
of SCL by a head (risnjak-of Interface, section 6.1).

11. Link Errors and Recovery
============================

11.1 States and Flags
---------------------

The link check of a camera runs in the search domain and is either UP or
DISCARD. It keeps the flag RECOVERING with a clean-frame count of 0 to 3, the
offset, and the expected tag of the open frame. Every frame record carries a
status byte with the bits ERROR, CLOCK_LOST, RECOVERING, UNPAIRED, ABORTED
and MISSED, whose positions are given in the risnjak-of Interface, section
3.4. A frame is good when its final status is 0. After a reset of the search
domain the link check is in DISCARD with RECOVERING set and the offset at 0.

The scheme detects a fault locally and recovers from it without resetting
the camera head, as proposed in Ideas for Error Detection and Recovery in
ATLAS Readout Systems, section "Principle of the error-detection and
error-recovery scheme".

11.2 Frame Start, Frame Number and Expected Tag
-----------------------------------------------

A frame start is the LINE_START record of line 0. The link check judges it
when it reads the record, which is after the whole line has been published.
It is accepted when all of the following hold:

- its tag equals the expected tag, or the offset is learned from it
  (section 11.4),
- no frame is open in the link check, including its padding,
- the camera domain is not held down (section 11.9),
- no frame start has been accepted in the current sync period.

At an accepted frame start the expected tag is latched, and every line of
that frame is compared with the latched tag, even lines that arrive after the
next step of the count. The frame number is the value of the frame-sync count
at the accepted frame start and names the sync period of the frame. The frame
start is judged before the line's LINE_END is read, so a line 0 that then
fails its length, code or CRC check closes the accepted frame with ERROR.

The frame store is not among the conditions. It is ready 0.2 ms after a sys
reset (section 6.1), while the first frame-sync pulse comes a full sync
period after the same reset, so no head starts a frame before the store is
ready.

11.3 Line Errors and Discard
----------------------------

Each of the following is a line error of an open frame:

- a LINE_END that is not good (length, code or CRC),
- a LINE_START whose tag differs from the latched tag,
- a LINE_START whose line number is not the previous one plus 1, which
  covers a number of H or more and a line 0 while the frame is open,
- a line-timeout EVENT (section 11.7).

In UP with no frame open, every LINE_START that is not an accepted frame
start is a line error as well, with no frame to close. On a line error the
open frame is closed with ERROR and padded (section 11.8), the camera enters
DISCARD, RECOVERING is set and the clean count restarts. In DISCARD every
record is dropped until a frame start is accepted. Discarding until the tags
agree at a frame start follows Ideas for Error Detection and Recovery in
ATLAS Readout Systems, section "Comments on implementation". Which counter
each error increments is given in the risnjak-of Interface, section 4.2.

11.4 Offset Learning
--------------------

A head that missed a sync pulse, or a unit reset while the heads kept
running, leaves the head's tag at a constant distance from the count, and
without learning the tags would never agree again. In DISCARD a frame start
whose tag equals count[3:0] + offset is accepted, subject to the other
conditions of section 11.2. Any other line 0 that the link check reads while
no frame is open and the camera is not held down, or while a frame is padded,
is recorded with its difference d = tag - count[3:0] (modulo 16) and the
count. When the previous recorded
line 0 was at count - 1 with the same d, the offset becomes d and this frame
start is accepted. The line 0 that moves an idle link from UP to DISCARD is
the first recorded one. A line 0 that arrives while a frame is padded is
recorded but not accepted, and a line 0 that closes an open frame with a
sequence error is not recorded.

Two successive frame starts are needed because a 4-bit tag agrees by chance
once in 16 frames. An offset register and a match on consecutive low-order
bits follow Ideas for Error Detection and Recovery in ATLAS Readout Systems,
section "Comments on implementation", and DCC2 Specification, section
"Resynchronization Logic".

11.5 Clean Frames, RECOVERING and UNPAIRED
------------------------------------------

A clean frame is an accepted frame that the link check closes without ERROR
or CLOCK_LOST. A frame open in the link check when the check domain is reset
is not clean. RECOVERING is set after a reset of the search domain, by a line
error, a missed frame, a clock loss or camera reset, and a reset of the check
domain, and each of these restarts the clean count. A sys or reg reset resets
the search domain as well. The flag is cleared when the clean count reaches 3 at
a frame close. The RECOVERING bit of a status byte is set when the flag was
set at the frame start or at the frame close. The flag is cleared only at a
frame close, so this is the same as at any time from the frame start to its
close, and exactly three clean frames after an error carry RECOVERING.
Clearing the flag only after several clean events follows Ideas for Error
Detection and Recovery in ATLAS Readout Systems, section "Comments on
implementation".

UNPAIRED is set for a frame when the frame store does not hold its immediate
predecessor. This is the case when the previous accepted frame did not close
clean or its frame number is not this frame number minus 1, and for the first
frame after a reset of the search domain. A missed step (section 11.6) also
makes the link check forget the previous frame, because the frame-number
comparison wraps at 2^16 and would pair a frame with a predecessor 65,537
periods older, whose number is again one below its own. The link-check bench
checks both this case and a single missed period. A reset of the check domain leaves
the frame store intact and does not set UNPAIRED.

11.6 Missed Frames
------------------

A sync period without an accepted frame start is a link error. At each step of
the frame-sync count, if no frame start was accepted since the previous step,
MISSED_FRAMES increments, RECOVERING is set and the clean count restarts. A
MISSED record with the number of the missed period goes down the pipe once no
frame is open in the link check. It becomes an end-of-frame datagram with
MISSED and RECOVERING set and no rows, and the next frame is UNPAIRED. The
record also carries CLOCK_LOST when the camera's clock was lost at any time
from the step that began the period to the step that ended it, also when the
clock was good again at the end. The status of a MISSED datagram holds MISSED
and RECOVERING, and CLOCK_LOST and STORE_FAULT where they apply, and no other
bit, so UNPAIRED is never set. With section 11.2 every sync period yields
exactly one end-of-frame datagram per camera, in frame-number order, except
across a domain reset (section 12). The first step after a reset of the
search domain does not count.

11.7 Line Timeout
-----------------

While a frame is open, the next line must begin within two line periods
(3,200 words) of the previous header. A header that is the 3,200th parsed word
after the previous header is in time, and the timeout comes at that word when
it is not a header. The receiver then writes a line-timeout EVENT, and the link check closes the frame with ERROR and pads
it. The receiver counts the words that it parses, and a frame is open for it
from a header with a line number below H-1 to the next header. The timeout is
judged whatever the link state, and an EVENT read while no frame is open is
ignored. A frame start that arrives while the frame is padded is not
accepted. Section 8 shows that a timed-out frame finishes within 2 ms of when
its last line was due.

11.8 Padding and End-of-Frame Record
------------------------------------

Every frame is closed in order by an end-of-frame record, which travels with
the line records through the search, the checker and the framer and becomes
the end-of-frame datagram. Its final status is the frame's start flags
(RECOVERING, UNPAIRED), the close status (ERROR, CLOCK_LOST) and RECOVERING
when the flag is set at the close.

A frame that is closed early by a line error, a line timeout, a camera reset
or a clock loss is completed by pad lines. A line whose LINE_END reports an
error keeps the pixels that the link check has already passed on, its missing
pixels are sent as 0, and it is not a pad line. Pad lines then follow for
every remaining line number. After a tag or sequence error, a timeout or a
loss they begin with the line that was due. A pad line has every pixel 0 and
the pad flag. Pad lines are generated as fast as the search takes them
(section 6.3), and records that arrive from the camera meanwhile are read and
dropped at once. Pad rows are sent like other rows. The frame therefore
always finishes in time, and a frame already closed as good always completes.
Padding a missing fragment with an empty block follows DCC2 Specification,
section "Resynchronization Logic", and closing every event with a trailer
follows its section "Operational Summary".

A frame cut by a reset of the search or check domain is closed with ABORTED
instead and is not padded. After a search reset the checker closes its open
frame when its input FIFO shows the reset, or when a frame start arrives while
a frame is open. After a check reset the framer closes its open frame when its
input FIFO shows the reset. The end-of-frame datagram of an ABORTED frame
carries the flags of its frame start with ABORTED added, and it gives the
number of rows sent. Rows that were not delivered are not sent. Padding such a
frame would put up to 800 rows, 17.4 ms of Ethernet time (section 7.3), in
front of the next frame and break its 2 ms deadline.

11.9 Clock Loss
---------------

Clock loss is judged in the reg domain from the camera word clock itself,
because a PLL that loses its reference keeps running at a wrong rate. A
camera is declared lost when any of the following holds:

- a window of 500 reg cycles (10 us) counts a number of word-clock edges
  outside 396 to 404 (400 plus or minus 1%),
- the camera PLL's lock, seen through two stages, is low,
- the receiver reports the framing pattern lost. It does so after 16
  successive aligned words without 1100011, or after 15 slips during
  alignment without three successive matches.

A stopped clock is declared lost within two windows (20 us), well inside the
required 1 ms. The loss increments CLOCK_LOSSES and holds the camera domain in
reset. The receiver stops, and the camera FIFO drops the line that was not yet
published and keeps the published lines. The link check reads the published
lines as usual. Once it has seen the camera down for 15 cycles and found the
FIFO empty, it closes an open frame with CLOCK_LOST, pads it and enters
DISCARD. A frame whose last line was published before the loss therefore
closes as good. A frame that is already being padded takes CLOCK_LOST in
addition. A camera reset by its CONTROL bit takes the same path and closes
the frame with ERROR instead.

The camera domain is released once the windows with the PLL locked add up to
1,000 word-clock edges, which takes three successive good windows (30 us). A
bad window or a loss of lock restarts the sum. The receiver then realigns
(section 2.1), and the link recovers through DISCARD. The framing pattern is
not judged while the domain is held, so a link that has its clock but no
framing pattern is released, declared lost and counted again every 30 to
40 us.

11.10 Counters
--------------

Every event above has its own counter, readable at any time without affecting
the data path, as in DCC2 Specification, section "Monitoring Counters". The
counters and the point where each is counted are defined in the risnjak-of
Interface, section 4.2.

Each event is first counted beside its source in a 4-bit count that crosses
in Gray code, and the reg side takes the difference every cycle as a step of
0 to 15 events (section 10), so two events are never merged however close
they come. CLOCK_LOSSES is counted in the reg domain itself. Events that reach
the reg domain while it is in reset are not counted.

The 24 counters are held in a block RAM of the register bank, one word per
counter. Each counter also has a 6-bit accumulator in fabric, which adds the
counter's step every cycle and is never cleared. A word holds the 32-bit count
and the accumulator value that the count includes, and the counter's value is
the count plus the accumulator's growth since that value, modulo 64. A sweep
visits one word per reg cycle in a fixed order. A visit reads the word and
takes the accumulator in one cycle, and in the next it adds the growth to the
count and writes back the count with the accumulator value taken.

A register access to a counter is a visit of its own and takes the cycle in
which the bank serves it, so the sweep waits for one cycle. A read returns the
sum of its visit, which is the count of the events up to the cycle before the
access is served. A clearing write stores a count of 0 with the accumulator
value of its own cycle, so the events of that cycle follow the clear. When a
visit reads a word that the previous visit writes at the same edge, the block
RAM returns no defined value, and the visit takes the previous visit's word
instead. After a reset every counter reads as 0 until its word is first
written.

The word of a counter must be visited before its accumulator grows by 64. The
sweep visits each of the 24 words once in 24 cycles. The bank serves at most
one access in three reg cycles (risnjak-of Interface, section 5), so at most
12 of any 36 cycles go to accesses, and two visits of one counter are at most
36 cycles (720 ns) apart. The events that one counter can gain in that time
at the highest rates of section 10 are listed below.

===================  ================================================  ==============  ===============
Counter              Closest events                                    Rate            Events in 36
                                                                                       cycles, at most
===================  ================================================  ==============  ===============
RX_ERRORS            a one-byte frame ended by one idle cycle, every   62.5 per us     45
                     second receive cycle
SEQUENCE_ERRORS      a stray run every second word at 40.4 MHz, and    20.2 per us     17
                     two link-check errors 56 ns apart
TAG_ERRORS           two link-check errors 56 ns apart, then DISCARD   two at a time   2
RX_FRAMES            a good frame every 72 receive cycles              1.74 per us     2
TX_DATAGRAMS         a datagram every 84 sys cycles                    1.49 per us     2
others               at least 1,282 words apart                        below 0.04      1
                                                                       per us
===================  ================================================  ==============  ===============

The accumulator therefore needs 6 bits (up to 63 events), and 5 bits would not
hold RX_ERRORS. A source that exceeded 63 events in 720 ns (a receive clock
above 175 MHz carrying one-byte frames) would lose counts, which no event rate
of this specification allows. The unit bench drives every counter at the
RX_ERRORS rate while both ports keep the bank busy, and checks every read
against a 32-bit reference count.

The same block RAM holds a copy of the wide rw registers (SYNC_PERIOD,
I2C_COMMAND and the network registers from MAC_HIGH to MDIO_COMMAND), which
the bank writes together with the register's flops and reads through the same
visits. The flops drive the outputs, and the copy replaces their read mux.
SCRATCH drives nothing and is held in the block RAM alone. Until its first
write after a reset, a word reads as the register's reset value. A command
that its master ignores because it is busy leaves the copy as it is. The
memory is 64 words of 38 bits, which synthesis maps to two DP16KD.

12. Reset of One Domain
=======================

This section gives what a reset of one clock domain alone does. The other
domains keep running, and the rules of section 9.3 apply to every port. A
reset of a data domain leaves the registers unchanged, as for the data-path
resynchronization of DCC2 Specification, section "TTC Broadcast Commands".
A sys reset always comes with a reg reset (section 12.5), and a reg reset
comes without a sys reset only through a loss of lock in the lower-right PLL
(section 12.4).

12.1 Camera Domain
------------------

A camera domain is reset by its CONTROL bit or by a clock loss, and it is held
while the bit is set or the clock is not yet good. The receiver stops at once,
and the link check reads the published lines before it closes the open frame,
with ERROR after a soft reset or CLOCK_LOST after a clock loss (section 11.9).
The frame is padded and the camera enters DISCARD. While the domain is held,
the link state is 3. After release the receiver realigns and the link
recovers through DISCARD. A soft reset is not counted in CLOCK_LOSSES. The
other camera is not affected.

12.2 Search Domain
------------------

The link checks, the census units, the stripes, the engines and the search
side of the frame store restart for both cameras. While the domain is held,
the camera FIFOs drop every published line, and the receivers go on checking
and counting. The FIFOs of the frame store show the reset, so the controller
drops the lines being written and read, and refresh continues. The checker
closes the frame it has open with ABORTED, and the framer sends that frame's
end-of-frame datagram with the rows sent. The checker first finishes the rows
it holds and takes the rows not delivered as outside the image, so the last
six rows sent (a check reaches four rows down and the fill one more, plus a
row cut short) may hold invalid vectors where the whole frame would have had
checked ones. The rows before them are exact. While the domain is held,
LINK_STATE reads 1 (discard), except that bits [1:0] read 3 when the camera's
clock is lost.

After release each camera is in DISCARD with RECOVERING set and its offset
at 0, and its next accepted frame is UNPAIRED. The first step of the count
after release does not count as a missed frame. A camera FIFO drops every line
published up to the fourth-last cycle of its read reset and delivers every
line published from the first cycle after it on. A line published in between
can be either (section 10).

12.3 Check Domain
-----------------

The check domain holds the checkers of both cameras. Its input FIFOs refuse
the search's entries, which are dropped, and the search continues at the
camera's pace. The framer of each camera closes the frame it has open with
ABORTED when its input FIFO shows the reset, and it sends the end-of-frame
datagram with the rows sent. RECOVERING is set on both cameras and the clean
counts restart. After release each checker drops entries, MISSED records
included, up to the next frame start and restarts there. A frame start that
its input FIFO refuses is lost with the whole of its frame. A frame or missed
period whose record reached neither the checker nor the framer produces no
datagram, and the gap in frame numbers shows it. UNPAIRED of the next frame
follows section 11.5.

12.4 Reg Domain
---------------

The reg domain is reset by reset_n or by a loss of lock in the lower-right
PLL, and both also reset the search and check domains (section 9.3). Only the
loss of lock resets it without the sys domain. The registers return to their
reset values, and the counters to 0. The frame-sync pins stay low, the count
restarts at 0, and the first pulse comes one SYNC_PERIOD after release. The
I2C and MDIO masters release their lines with MDC low, and a transaction in
progress is cut. The PHYs are held in reset. These pin states are reached as
soon as the reset is asserted, without a clk_reg edge, so they hold also
while clk_reg is stopped by a loss of lock in the lower-left PLL (section 9.3).

The clock monitors restart with the camera clocks lost, and the camera PLLs
restart with the domain. Each camera domain is released when its clock
monitor finds the clock good, which is three good windows after the first
complete window, about 40 us after release once the PLL is locked. Each link
check starts in DISCARD with RECOVERING set, and its first frame is UNPAIRED.
The restarted count no longer matches tags of heads that kept running, and
the offset is then relearned as in section 11.4.

The Ethernet receive domains are reset with the reg domain, so a frame in
reception and a command held for the register bank are dropped, and
commands that arrive are dropped without reply. A reply already handed to
the transmit side is still sent, because the reply word and its toggle keep
their values through the reset (section 10). The sys side of each port takes
the reset values of the port configuration and link state 3 within a round
trip of its copies. While the sys domain runs, the frame store keeps its
contents and refresh, and the framers close the frames in flight as for a
search reset (section 12.2).

12.5 Sys Domain
---------------

The sys domain is reset by reset_n or by a loss of lock in the lower-left
PLL. Both also reset the reg, search and check domains, because the
lower-right PLL loses its reference (section 9.3), so a sys reset restarts
the whole unit as in section 12.4. In addition, the frame store reinitializes
the SDRAM, and its contents are lost. The transmitters stop. A datagram in
transmission is cut and shows as a frame with a bad FCS, and the frames in
flight send no further datagram. A reply that waits for the transmitter is
returned at once without being sent. The framer sends nothing before the
first frame start that reaches it. After a loss of lock the sys domain is
released before the reg domain, because the lower-right PLL locks after the
lower-left one.

12.6 Ethernet Receive Domain
----------------------------

The receive domain of a port is reset with the sys domain and with the reg
domain. A frame in reception is then dropped, and a command that is held for
the register bank is lost without reply. PHY_CONTROL resets the PHY but not
this domain (risnjak-of Interface, section 6.3).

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

The controller applies WHOLE_LINE_ONLY to each burst of eight words rather
than to a whole line (section 6.2). A write burst starts only when its words
are queued and a read burst only when the read FIFO has room for it, which
keeps the property that the model checks, that no engine holds the bus while
its FIFO stalls it.

The model also decided that the pairing check belongs to the request, not to
the frame open when the response arrives, because the reads of a frame's last
lines can still be outstanding when the next frame starts. DRAIN_BEFORE_START
holds in the unit by timing. A frame's first read request is issued only
once the previous-frame census has run its last flush (section 6.3), two
search rows and a flush line (86.8 us) after both census units have taken the
previous frame's last line, far longer than the drain of one line (under
10 us). Its first line can enter the search domain 14.3 us after that last
line, and its words queue behind the last line's in the write FIFO, each line
with its own frame number and parity. The frame-store testbench asserts the
rule at every frame start.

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

In the checker the check of row p and the hole fill of row p-1 run in one
pass over the columns, so CHECK_WAITS_FOR_FILL holds by construction. The
ring rows of a pass are released only when its lookup pipeline is empty,
which is GATE_ON_OLDEST_LOOKUP, and the ring writer waits while six closed
rows are ahead of the pass (risnjak-of Interface, section 5).

The checker testbench runs the situations of these counterexamples: frames
of 12 rows (not a multiple of the ring), pans with dy = -4 and +4 at full
ring occupancy, and output back-pressure long enough to hold the input at the
ring limit during the frame tail. The design keeps one more backward row (11)
and forward row (7) than the rule requires, so a burst of input can run one
row further ahead of the check.

13.3 What the Models Leave Out
------------------------------

Rates are left out. Whether a FIFO can fill is settled by the derivations of
section 7 and by assertions in the full-height runs. Vector values, costs and
the consistency rule are left out of the ring model, which checks addresses
and ownership only. The frame-store model has one camera in full and no
refresh, and it shortens frames to two lines of two words.

14. Release 2
=============

Release 2 adds the match margin to every vector (section 4.3) and the
valid-pixel count to every end-of-frame datagram (section 5.5), on the pins
and clocks of release 1.0. Release 1.0 sent 0 in both fields. A receiver
tells the two formats apart by the version byte of every flow datagram, 1 in
release 1.0 and 2 in release 2, and the VERSION register reads 0x00020000.

The engines compute the margin in the comparison tree beside the winner. For
each pair of nodes the tree keeps the winner and the least cost of the rest,
which is the lesser of the losing side's best cost and the winning side's
second cost. The forward
margin rides in bits 22:18 of the search-to-checker PAIR entry. Candidates
outside the image enter the tree with cost 31, and a second cost of 31 gives
the margin 16. In the checker
it is stored with the forward vector, so the forward rows and the checked-map
rows grow from 9 to 14 bits. No single EBR shape holds 1,280 entries of 14
bits, so these rows take 1,024 x 18 blocks.

The second cost trails the best cost by one cycle in every tree node and in
every merge after the trees, and the output stage subtracts two registered
costs, so no stage holds two compares in series and a result leaves at the
time given in section 4.2. The margin does not limit the engine's clock. The
figures of one engine, synthesized with synth_ecp5 alone and placed and
routed out of context at 120 MHz (``flow/ooc/search_engine/run_ooc.sh``),
are listed below. Release 1.0 is its release run, and release 2 the run of
commit fc14260; the release run of release 2.0 (commit 67a82ad) gave the
same figures.

==============================  ===========  ===========
Figure                          Release 1.0  Release 2
==============================  ===========  ===========
LUT4                            3,925        4,943
CCU2C                           501          601
LUTs (LUT4 + 2 x CCU2C)         4,927        6,145
Flip-flops                      7,009        8,007
Fmax, seed 1 (MHz)              133.83       135.65
Fmax, seed 2 (MHz)              139.66       142.65
Fmax, seed 3 (MHz)              137.51       124.24
Fmax, seed 4 (MHz)              125.77       136.87
==============================  ===========  ===========

An engine with the margin exceeds the 6,000-LUT budget of section 1 by 145
LUTs, and the script reports the excess as a failure. On every seed of
release 2 the critical path runs from a reference register into the half
count of an evaluator.

The link check acts on a LINE_START record one cycle after it leaves the
camera FIFO, from tag and number compares registered in that cycle, and the
next record waits meanwhile. A LINE_START read one cycle later is the same as
one that reaches the head of the FIFO a cycle later, so every outcome of
section 11 is unchanged. This takes the record compares out of the paths
into the link state, which limited clk_search in release 1.0. The search
path alone (``flow/ooc/search_path/run_ooc.sh``, with a port load in place
of the engines) gives 150.42, 152.04, 157.58 and 148.92 MHz on seeds 1 to 4
at commit fc14260, and the whole design of commit 0cf386b closes clk_search
at 98.95, 104.87, 107.27 and 111.47 MHz on the same seeds (``make
pnr-seeds``), against 100.25, 96.25, 94.83 and 101.00 MHz in run 11.

15. Release 2.1: Frame-Store Integrity
======================================

Release 2.1 checks the SDRAM, the one link of release 2.0 that carried data
without a check. An open or shorted DQ, DQM, address or bank line corrupts the
previous frame, and the search then matches against wrong data with no sign
beyond a poor flow. Two mechanisms close the gap: an interface test after
every initialization, and a check word on every stored line. Both report
through the status bit STORE_FAULT (bit 6 of the end-of-frame status), a
per-camera counter and two status registers (risnjak-of Interface, sections
3.4 and 4). The pins, clocks and datagram fields of release 2.0 are kept, and
no figure of the bit-exact model changes, because the check word never reaches
the search.

15.1 Interface Test
-------------------

The controller runs the interface test after every initialization, from the
cycle after the mode register is loaded (section 6.1). The store stays not
ready during the test and becomes ready when it ends, whether it passed or
failed. A failed test does not stop the store. Every access of the test opens
its own row with ACTIVE, moves one burst of eight words and closes the row
with PRECHARGE, within the timings of section 6.1. The test is run by a
sequencer of its own, which drives the command, address, DQ and DQM registers
while the store is not ready, so the job logic and its command decision
(section 6.2) are unchanged. The test and its read capture depend on the sys
reset alone and ignore the reset state of the search side's FIFOs, because
at power-up the search domain can still be in reset during the whole test.
The test is made in three steps.

===========  ========================================  ==========================================
Step         Bursts                                    Words
===========  ========================================  ==========================================
DQ           bank 0, row 0, column 0, eight bursts,    word i of 64: 1 << i for i below 32 (walking
             each written and read back before the     one), ~(1 << (i - 32)) above (walking zero)
             next
DQM          bank 0, row 0, column 0, for m = 0 to 3   first 0xFFFFFFFF with DQM 0, then 0 with DQM
             two writes and a read                     line m high on all beats. Read back as 0xFF
                                                       in byte lane m and 0 elsewhere.
Address      the base (bank 0, row 0, column 128) and  word j: {8'hA5, bank[1:0], row[12:0],
             21 addresses that differ from it in one   column[8:0]} of the word's own address
             line: row lines A0 to A12, column lines   (column of the burst + j)
             A3 to A8, bank lines BA0 and BA1, all
             written, then all read back
===========  ========================================  ==========================================

The DQ and DQM steps use one location, so a fault on an address line cannot
make their bursts overwrite each other. The addresses of the address step are
written base first, in the order of the table, and read back in the same
order. Before every read burst the controller drives 0 on DQ for a cycle, so a
read that the device does not answer returns a word without the tag 0xA5. The
result is formed as below.

- A DQ line fails when any word of the DQ step reads back with that bit wrong.
- A DQM line fails when any bit of its byte lane reads back wrong in the DQM
  step, not counting bits whose DQ line failed, and when all eight DQ lines of
  its byte lane failed.
- In the address step, a word that reads back wrong, not counting bits whose
  DQ line failed or whose byte lane has a failing DQM line, marks lines as
  below. If its bits 31:24 read 0xA5, it holds
  the word of another test address, and each line in which that address
  differs from the word's own marks as failing (row bits as A0 to A12, column
  bits as A0 to A8, bank bits as BA0 and BA1). Otherwise the line for which
  its test address was made is marked, and nothing for the base.
- The test passes when no line fails.

Each test address holds its own address, and every one is read back, so two
addresses that land on one location show as a wrong word at the address
written first. A line stuck at either level makes the base and its own test
address meet, and the base reads the later word. Two bridged address lines
make the two test addresses meet, and the first of them reads a word that
differs from its own in both lines. The fault classes and what the test
reports are listed below.

=====================================  =========================================================
Fault                                  Reported
=====================================  =========================================================
DQ line stuck at 0 or 1                that line
Two DQ lines bridged (wired AND or     both lines. Where one line drives the other, only the
wired OR)                              line that follows.
Open DQ line                           that line, as a stuck line. The open input holds the last
                                       level that the controller drove on it, which is constant
                                       through the read-back.
DQM line stuck at 0                    that line
DQM line stuck at 1                    that line and the eight DQ lines of its byte lane, which
                                       is never written and reads back constant
Address or bank line stuck at 0 or 1   that line
Two address or bank lines bridged      both lines in most cases. Where a bridge sends a burst to
                                       a bank that was not opened, the word read has no tag, and
                                       the line of that test address is reported. Where it moves
                                       a test burst to a location that no other test address
                                       reaches, that burst reads back its own word, and only the
                                       other line is reported (A12 bridged to BA1 gives A12).
=====================================  =========================================================

The test cannot tell an open line from a stuck one, and it cannot see a fault
that appears after it has run or comes and goes, such as a joint that cracks
under thermal cycling. The line check of section 15.2 covers those while
frames are paired. Column lines A0 to A2 are not tested on their own. Every
access is an aligned burst, so the controller drives 0 on them and the
device's burst counter forms the low column bits. A low column line stuck at
1 rotates every write burst and every read burst alike and leaves the stored
line intact. A bridge of such a line to a higher column line is seen on the
higher line. An open address or DQM line is seen only when the device takes
its floating input as a fixed level. The mode register is loaded through the
same address lines, so a fault on A4 to A6 can also change the CAS latency
that the device uses, and the test then reads words at other times than it
expects. The simulation models take the mode as driven, so the lines
reported on a board for such a fault can differ from those of the models. A
DQM line that sticks at 0 after the
test writes the masked beats of check bursts into columns 481 to 487, which
are never used, and is not seen. A fault on a DQ or DQM line also corrupts the
words of the later steps, so the DQM result leaves out the bits of failing DQ
lines, and the address result those of failing DQ lines and of byte lanes with
a failing DQM line. A data fault is therefore never reported as an address
fault.

The result (done, pass and the failing DQ, DQM, address and bank lines) is held
in sys-domain registers. They are cleared by the sys reset, when an
initialization starts, and loaded once when the test ends. A reset of the reg
domain alone therefore keeps the result, and the registers STORE_TEST and
STORE_TEST_DQ read it through a synchronized done bit (section 10). While the
result says failed, every end-of-frame datagram of both cameras carries
STORE_FAULT.

15.2 Line Check
---------------

Every stored line holds a check word in column 480, after its 480 data words.
The word is a CRC-32 with the polynomial 0x04C11DB7 (IEEE 802.3), initial
value 0xFFFFFFFF and no final inversion, taken most significant bit first over
481 words: the descriptor {frame[15:0], 4'b0000, bank[1:0], line[9:0]} and
the 480 data words in column order. Frame is the number of the frame that the
line belongs to, bank is {camera, frame[0]}, the bank that holds the line,
and line is its line number. The word is a full bus word, so a 32-bit CRC
costs no more bus time than a shorter one. It detects every error of up to
three bits in a line of 15,392 bits, every burst of up to 32 bits, and misses
a line replaced by unrelated data, such as a stale line or a line of the
other camera, with a probability of 2^-32.

Both CRCs are computed in the search domain, in the store's search-side port.
On the write side the port adds the check word to the write FIFO after the
line's 480th word, and the controller writes it as burst 60 of the line,
columns 480 to 487, with DQM high on beats 2 to 8, so only column 480 is
written. On the read side the controller reads 61 bursts and passes all 488
words to the read FIFO. The port unpacks words 0 to 479 into pixels as before,
compares word 480 with the CRC of the expected descriptor and the words read,
and drops words 481 to 487.

The read request carries the frame number that the line must hold, the
previous frame's number (the current number minus 1), and a check-enable bit.
The search path sets the bit for a paired frame and clears it for an UNPAIRED
frame, whose previous bank does not hold a complete predecessor (section
11.5). A mismatch with the bit set is a line-check error. It is counted in
the camera's STORE_ERRORS counter and marks the frame as described in section
15.3. A mismatch with the bit clear is neither flagged nor counted.

A line cut short (section 6.4) gets no check word, and a line that is never
written keeps the word of an earlier frame of its bank, a test word or the
power-up contents. Either fails its check if a paired frame reads it, which
is right, because its data is not that of the predecessor. Pad lines are
written like other lines and get their check word. The check word covers
the bank, so when BA1 fails after initialization, a line that lands in the
other camera's bank fails in the camera that reads it. A failed BA0 merges
a camera's two banks instead, and each line then holds the later frame's
data with its own descriptor. A read finds the wrong frame, and fails, only
where the current frame's write of that line reaches it first, so this
fault is seen on some lines of a frame, not on all of them.

15.3 STORE_FAULT
----------------

STORE_FAULT is bit 6 of the end-of-frame status. It is set in every
end-of-frame datagram of both cameras, MISSED and ABORTED ones included,
that is formed while the interface test of the current initialization has
failed. It is also set for a frame whose search has a line-check error. Such
an error is charged to the frame whose search requested the line. Each read
request carries its frame number and check-enable bit from the time it is
queued, and the store returns a line-check error with the parity of the
bank that its request read, which is that of frame N - 1 for a read of frame
N. The search path keeps one store-fault flag per frame parity. A flag is
cleared when a frame of its parity starts, set by a line-check error whose
bank parity is the other one, and taken into bit 6 of that frame's FRAME_END
status. Every
ROW record of the frame carries the flag in bit 11, on the search-to-checker
and the checker-to-framer streams. The checker and the framer each OR the
ROW bit into the flags of their open frame and into every FRAME_END status
they pass on, so a frame that a reset of the search or check domain closes
as ABORTED keeps STORE_FAULT once a ROW record written after the error has
reached that unit. A MISSED record never carries the line-check flag. Row
datagrams carry the flags of the frame start, and bit 6 is never set in
them.

The next frame's line 0 may reach the search domain while the frame before
still has search rows to go (section 6.3 holds it only until the first flush
line has ended), and its frame start then comes before the older frame's FRAME_END.
The two frames have different parities, so the per-parity flags keep their
errors apart. A line-check error in the reads of frame N therefore sets
STORE_FAULT in frame N alone, and the corrupted line, in the bank of frame
N - 1, is overwritten by frame N + 1.

15.4 Version
------------

The datagram version byte is 3 in release 2.1, so that a receiver can tell
that status bit 6 has a meaning. The layout of every datagram is that of
release 2 (risnjak-of Interface, section 3.2). The VERSION register reads
0x00020100.
