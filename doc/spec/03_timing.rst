3 Line timing and rates
-----------------------

Every rate in the design is set by the line period. A line of 2,048 pixels at 240 Mpixel/s lasts 8.533 us, which gives 117,187.5 lines per second. The other units follow the line in their own clocks, and each of them has spare rate so that none of them stalls the scan.

The cycles that one line period gives each clock are listed below.

=========  =========  ===================  ==============================================
Clock      Frequency  Cycles per line      Work per line
=========  =========  ===================  ==============================================
rx_a/b     130 MHz    1,109.3              one link frame of 1,048 cycles and idle
pix        75 MHz     640                  one stripe line of at most 576 cycles
mem        125 MHz    1,066.7              one ring write of 520 cycles, clip reads
eth_tx     125 MHz    1,066.7 byte times   records and clip frames
=========  =========  ===================  ==============================================

3.1 Pixel domain
~~~~~~~~~~~~~~~~

A stripe takes one pixel of its 544 columns per pix cycle, so a line occupies 544 of the 640 pix cycles and the stripe load is 85 %. The end-of-line work (labels freed, features queued for classification, closes and records emitted) adds at most 32 serial cycles, which caps a stripe line at 576 cycles. The 64 cycles between 576 and 640 are the spare rate of 10 % that absorbs clock offsets and lets the stripes catch up after a backlog. Work that does not fit in the 32 cycles is overlapped with the next line in a fixed order defined in line time, so that the order of its results does not depend on the gap between lines.

A backlog of one line is worked off in 576 / 64 = 9 line periods.

3.2 Clock offsets
~~~~~~~~~~~~~~~~~

The lane clocks come from the sensor and the render engine, and pix comes from the board oscillator, so the line rate seen in pix cycles differs from the nominal rate. The design is built for the lane clocks running up to 200 ppm fast against pix (two 100 ppm oscillators). A line period is then 639.9 pix cycles, which still leaves 63.9 cycles above the 576-cycle cap.

Each domain absorbs the offset at its own boundary as follows:

* rx_a and rx_b are divided from their own lane clocks, so link receive has no offset against its data.
* The aligner starts a stripe line only when both streams have delivered it, and pix waits between lines. The line stores hold 11 lines per stream, which covers an eight-line lead, one line of phase between the links, and one line each being read and written (section 2).
* The mem domain writes a scan line in at most 551 of its 1,066.7 cycles per line (section 9).
* The host port is decoupled by its record queue and clip buffer. A full record queue can hold up the stitch and record builder, but never the stripes (section 10.6).

3.3 Receive side
~~~~~~~~~~~~~~~~

An IDDRX2F per lane delivers 4 bits per rx cycle, so a link delivers 16 bits or 2 pixels per rx cycle, which is 260 Mpixel/s against the 240 Mpixel/s of the scan. A frame of 4,192 bits per lane takes 1,048 rx cycles. A line period is 1,109.3 rx cycles, so a line is sent in 1,109 or 1,110 rx cycles and 61 or 62 idle cycles follow each frame. The idle pattern is the only place where every bit time holds a transition, and the delay sweep of section 2.2.2 relies on it.

3.4 Relock
~~~~~~~~~~

A link that loses a lane, or fails two lines in a row, must deliver good lines again within 256 line periods. The count starts at the lane's return, which is the first line that the lane sends cleanly after the fault, because a lane that stays away for more than 256 lines cannot relock before it is back. At most 256 lines of that link, counted from the lane's return, are therefore reported uninspected before the link delivers again, and the lines of the fault itself are reported as well (section 2.6.7). For two failed lines the lane's return is the line after the second one.

The relock time of the link is built up in section 2.10. A fault of a few lines is over before the delay sweep starts, and that budget then meets 256 even when counted from the first affected line. A lane that returns while a sweep is under way is the slow case. When fewer than 85 taps of the sweep remain (one bit time of 77 taps plus the narrowest window of 8), they may hold no usable window, and a whole second sweep follows. With the figures of section 2.10 that is about 92 line periods for the rest of the first sweep and 142 for the second sweep and the steps after it, about 234 line periods from the lane's return. No test covers that case.

The link unit testbench models the eye, because an RTL simulation with ideal edges passes at every tap and hides a dwell that is too short.

3.5 Record latency
~~~~~~~~~~~~~~~~~~

Every record must leave the card within 2,048 line periods of its blob closing. The bound below is counted from the line that holds the last pixel of the blob, which is earlier than the close itself. Line periods keep running while both links are silent, because the aligner then pushes blank lines after four silent periods.

The contributions to the latency are listed in the next table.

=====================================================  =============
Contribution                                           Line periods
=====================================================  =============
both links silent before blank lines are pushed        4
candidate row labeled 4 + m slots after its line       16
close reported in the next slot                        1
waiting store, at most the class deadline plus 2       34
end-of-line work overlapped with the next line         1
stitch, a merged blob closes with its last part        1
stitch waiting for the range of a link loss            65
records held upstream of a full record queue           24
record batching, a frame at least every 4 lines        4
record queue drained at 31 records per line            9
clip or response frame already on the wire             2
total                                                  161
=====================================================  =============

The total of 161 line periods is 1.37 ms and leaves 1,887 line periods of margin, with the margin m at its largest value of 12 (section 7.1) and the class deadline at 32 (section 7.5). The stitch takes no row of a lost line before the aligner has offered its range, which the aligner does at the latest when the range has reached 64 lines (section 2.8), so the wait ends 65 line periods after the first lost line at the latest. The queue term assumes a full record queue of 256 records (8 KB), drained at the full link rate because records are sent before clips. While the queue is full and a host binding exists, records wait in the record builder and the stitch instead of being dropped (section 10.6). After a wait for a range they wait at most until the output rule of section 7.13 applies, 4 + m + 6 = 22 line periods after the range, and then for the 12 words of parts that each stripe still passes, 48 records at 31 per line period or 1.6 line periods more, 24 in all. Without a wait the output rule applies after 6 line periods, so the term is smaller. A part that a stripe gives up is reported by a range record in its place, to which the bound applies. The bound assumes that a host binding exists. Before the first accepted register write no record is sent, and every record is counted as dropped (interface specification, section 3.1).

3.6 Ethernet throughput
~~~~~~~~~~~~~~~~~~~~~~~

Gigabit Ethernet carries 125 MB/s, or 1,066.7 byte times per line period. A clip frame holds the 8-byte frame header, the 16-byte clip header and 1,024 pixel bytes. The bytes that each frame takes on the wire are given below.

===========================  ==========  ============
Field                        Clip frame  Record frame
===========================  ==========  ============
preamble and SFD             8           8
MAC header and FCS           18          18
IPv4 and UDP headers         28          28
frame header                 8           8
clip header                  16          0
pixels or 32 records         1,024       1,024
interframe gap               12          12
total on the wire            1,114       1,098
===========================  ==========  ============

A clip is four frames, or 4,456 bytes on the wire. At 16,000 clips per second the clips take 71.3 MB/s, which is 57 % of the link. The port can carry 28,000 clips per second when nothing else is sent.

A record takes 1,098 / 32 = 34.3 bytes on the wire in a full frame. Records are sent before clips, so they can use the whole link, which is 31 records per line period. With clips at the full 16,000 per second alongside, 53.7 MB/s remain for records, which is 13 records per line period or 1.56 million records per second. A frame sent at the four-line limit with a single record takes 106 bytes.

3.7 Record bursts
~~~~~~~~~~~~~~~~~

Records are produced when blobs close, and closes are not spread evenly. The worst line closes a one-pixel blob on every other column, which is 1,024 records in one line period. No queue of useful size holds such a line, so the design reports what it cannot send instead. A burst of r records per line over L lines is sent without loss when (r - 31) x L stays within the 256 records of the record queue. At 40 records per line the queue fills after 29 lines, and 100 lines of such a burst (128 KB) exceed the 107 KB that the link carries in that time.

The record queue is the only limit on such a burst, because the path from the stripes to the queue passes parts faster than the link sends records. A part without the edge flag takes at most 8 pix cycles, set by the stripe's output, and every slot takes 73 cycles of fixed work in the stitch, or 180 when a blob runs down every boundary (section 8.11). The path therefore passes (640 - 180) / 8 = 57 parts per line period at the least and (640 - 73) / 8 = 70 without boundary blobs, against the 31 records of the link. A burst within the rule above leaves at most 256 records more than the link has sent, so the queue always has room and the stitch runs at most 256 / 57 + 1 = 5.5 slots behind the stripes. A stripe gives up parts only when 6 counted rows wait for the stitch (section 7.13), so no part of such a burst is given up.

Beyond the rule the queue fills. With a host binding the host port then holds the record builder until the queue has room, rather than drop records (section 10.6), and the stitch passes records at the 31 per line period of the link. While it is held the stitch works on no slot, the stripes go on and their messages queue up, and the stitch falls behind them until 6 counted rows wait. The stripes then give up the parts that they cannot pass in time (section 7.13), so a burst beyond the rule is given up at the blob output and not at the record queue. Each stripe gathers the lines of its lost parts into LOST messages, which the host port counts in RECORDS_DROPPED and reports in an uninspected range with cause bit 4. That range is kept in reserved storage that cannot overflow and is sent ahead of the next defect record (section 10.7). A record is dropped at the queue itself only without a host binding or while eth_tx is closed for a reset.

The stitch is also held while it waits for the range of a link loss (section 8.7), and the parts of the first 5 + m rows of the loss then wait in the stripes. Once the range has come, the stitch passes them at the rate of the link behind a full queue. The rows of the loss and the 4 + m rows after it are not counted, so the stitch has 4 + m + 6 line periods for them. Section 7.13 shows that this is enough for a burst within the rule and gives its limits.

While records take the link, clip frames wait in the 4 KB clip buffer and clip requests wait in their queue (section 9). The clips are delayed, not lost, unless the request queue fills.
