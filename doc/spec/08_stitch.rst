8 Stitch and record builder
---------------------------

The stitch joins blob parts that meet across the three stripe boundaries, and the record builder decides each blob, numbers its record and admits its clip. Both run once per slot in the pix domain. A part that never touched a boundary column passes straight to the record builder. A part that did is a node in a second union-find, which is fed with the labels on both sides of every boundary and with the unions in which a boundary label was absorbed. A merged blob is decided when its last open root has closed, and since a stripe hands a part on only when its threshold is settled (section 7.5), every part of the blob then has its final threshold.

Everything in this section is defined in slots, so the records, their order, their sequence numbers and the clip decisions do not depend on the gap between lines. The C++ model (``model/src/stitch.cpp``) follows this section.

8.1 Messages from the stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every slot each stripe hands the stitch the messages listed in the next table, in the order of the table. A slot without a candidate row gives LEFT and RIGHT without a label and no UNION. Core column 0 is stripe column 16 and core column 511 is stripe column 527.

=======  ====================================  ============================================================
Message  Fields                                Content
=======  ====================================  ============================================================
LEFT     label (10), generation (6)            root label that the core gave the pixel in core column 0 of
                                               the candidate row, or 0
UNION    absorbed label and generation,        one per union of the core whose absorbed label carried the
         survivor label and generation         edge flag, in the core's order
RIGHT    label (10), generation (6)            root label after the pixel in core column 511, or 0
PART     label, generation, edge flag,         one per settled part, in the release order of section 7.5
         swath, statistics, threshold, class,  (statistics in swath lines and columns, as section 7.4
         flags                                 rebuilds them)
LOST     swath, top line, bottom line          lines of parts that the stripe gave up (7.13), in its place
                                               among the PARTs
END      none                                  end of the slot
=======  ====================================  ============================================================

The stitch relies on the following properties of the stripe and the labeler core:

* The LEFT label is the root when the pixel in column 0 is labeled, and the core sets its edge flag at that pixel, so any later absorption of it in the same or a later row gives a UNION. The RIGHT label comes after the last union of the row, so it is a root at the end of the row.
* The edge flag of a survivor is the OR of both regions' flags, and only roots report a close. An absorbed label never gives a PART.
* A part reaches the stitch at the latest in slot c + CLASS_DEADLINE + 2, where c is the slot of its close. The core reissues a label no earlier than 43 slots after it freed it (a quarantine of 42), so the label of a part is never reissued before that part has reached the stitch. This holds with 8 slots to spare at the largest deadline, which cover a stitch that runs behind while the blob path reads the part's record (7.11), and the stitch asserts it (section 8.3).
* A part of the overflow label (1023) is never in a UNION, and its part carries class 7 and flag bit 5 from the stripe.

The stripes are read in the fixed order of section 8.4. The protocol itself needs only the order within each stripe and the rule that every LEFT, UNION and RIGHT of a slot is taken before any PART of that slot. The protocol model of section 8.12 lets the two stripes' messages interleave in every way that these rules allow.

8.2 Boundary contacts
~~~~~~~~~~~~~~~~~~~~~

In core columns, pixel (r, 511) of stripe s touches pixels (r - 1, 0), (r, 0) and (r + 1, 0) of stripe s + 1. Slot r below is the slot that labels candidate row r. The stitch keeps the LEFT and RIGHT references of the previous slot, and in slot r it joins, for each boundary b = 0, 1, 2 in that order, the following pairs:

===  ===========================  ==============================
No.  Stripe b, column 511         Stripe b + 1, column 0
===  ===========================  ==============================
1    row r (RIGHT of this slot)   row r (LEFT of this slot)
2    row r                        row r - 1 (LEFT of last slot)
3    row r - 1 (RIGHT of last)    row r
===  ===========================  ==============================

Every touching pair is joined exactly once, because the pair (r, 511) and (r + 1, 0) is pair 3 of slot r + 1. The references of the previous slot are held as node numbers, never as labels, because the label of row r - 1 can have been absorbed or renamed in row r. The LEFT of stripe 0 and the RIGHT of stripe 3 lie on the swath edge and are not used. A slot without a candidate row clears the references, so rows of two segments are never joined.

8.3 Node table and label map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node table has 256 nodes. A node stands for one label of one stripe, which it names by stripe, label and generation, and it is a root node while that label is an open root of its stripe. Nodes form sets through parent pointers, joined by rank, so a find takes at most 8 steps. Each set keeps at its representative the number of root nodes in it (the open count), an uncertain bit and the merged statistics of the parts that have closed into it. The nodes of a set are also linked in a ring, so a whole set is freed in one step.

The label map holds one entry per stripe and label, with a node number and a victim bit. A look-up of (stripe, label, generation) hits when the entry's node is in use, is a root node and carries that stripe, label and generation. Anything else is a miss, so stale entries are never cleared. A victim is a label that found the table full, and a victim bit is cleared when the label is absorbed or closes.

A LEFT or RIGHT label is handled as follows:

* 0 gives no reference, and 1023 gives a victim reference without touching the map.
* A hit gives its node, and a victim bit gives a victim reference.
* A miss takes a free node as a root node with an open count of 1. When no node is free, the label becomes a victim and STITCH_OVERFLOWS counts it.

A miss on a LEFT or RIGHT while the map still holds a root node of the same stripe and label means that a part arrived after its label was reissued. The C++ model stops on this assertion.

A UNION of absorbed label a into survivor b in one stripe is handled by the first row of the next table that applies.

====================  ====================  =============================================================
a                     b                     Action
====================  ====================  =============================================================
miss                  any                   none (a label that touched only the swath edge, stripes 0
                                            and 3 only)
victim                node                  clear a's victim bit, set the uncertain bit of b's set
victim                victim                clear a's victim bit
victim                miss                  clear a's victim bit, b becomes a victim
node                  node, same set        a's node stops being a root, open count minus 1
node                  node, other set       a's node stops being a root, join the sets, open count of the
                                            joined set is the sum minus 1
node                  miss                  a's node is renamed to b (label and generation), and b's map
                                            entry points to it, so no node is taken
node                  victim                as for a miss, and the set becomes uncertain
====================  ====================  =============================================================

A contact joins two node references into one set, whose open count is the sum. A contact between a node and a victim sets the uncertain bit of the node's set, and a contact with no reference on one side does nothing.

A PART is handled as follows:

* A part without the edge flag, or of label 1023, is decided on its own.
* A LOST message goes to the record builder on its own and touches no node.
* A victim part clears its victim bit and is decided on its own with flag bit 5.
* A miss is decided on its own. Only stripes 0 and 3 can miss, through the swath edge.
* A hit stops its node being a root, merges the part's statistics into the set and lowers the open count by 1. When the count reaches 0, the set is decided and all its nodes are freed.

An open count reaches 0 only at a PART, because a union inside one set leaves the survivor's root node, and a join adds counts. A full table can split a blob into several records, each marked with flag bit 5, but every pixel is still reported exactly once.

8.4 Order of work in a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch and record builder do the following in every slot, in this order:

1. add CLIP_RATE to the token bucket (section 8.8),
2. take the slot's line status and send an uninspected range that it ends (section 8.7),
3. for stripes 0 to 3 in turn, take LEFT, every UNION and RIGHT,
4. join the contacts of boundaries 0, 1 and 2 (section 8.2),
5. for stripes 0 to 3 in turn, take every PART in its order, deciding each blob that it completes,
6. keep the LEFT and RIGHT references for the next slot.

The contacts must come before every close of the slot. A part whose last row is r - 1 closes in slot r, and pair 3 of slot r can still join it to a part of the next stripe that starts in row r. A close taken first would decide the part alone. The order within steps 3 and 5 is fixed, although the protocol allows any interleaving of the stripes, because the choice of victims at a full table depends on it.

8.5 Merged statistics
~~~~~~~~~~~~~~~~~~~~~

The statistics of a set are merged by the rules in the next table. Every rule is commutative and associative, so the order of unions, contacts and closes never changes a record.

=============  ==============================================================================
Field          Merge
=============  ==============================================================================
area           sum, saturating at 16,777,215
top, left      minimum
bottom, right  maximum
peak           the larger f, on a tie the smaller peak line, then the smaller peak column, with
               its peak line and peak column
threshold      the lower threshold, on a tie the lower class code, with its class code
flags          OR of the stripe flag bits 0, 2, 4 and 5
stripes        OR of bit s of every part's stripe
swath          equal in every part of one blob
=============  ==============================================================================

The peak rule is the raster-first maximum that a single stripe also keeps (section 7.4), so a blob inside one stripe and the same blob split over two stripes give the same peak.

8.6 Record decision
~~~~~~~~~~~~~~~~~~~

A blob is kept when its peak f is at or above its threshold. A rejected blob counts in REJECTED[class] and gives no record. A kept blob gets the next record sequence number, its clip decision (section 8.8) and a defect record in the format of the interface specification (section 4.1), with the height saturating at 65,535.

A LOST message gives a lost record, which is laid out as a defect record of type 0x04 and holds only the swath, the top line and the height, saturating as above (bottom line on ``rec_line``). It takes no sequence number and no clip token, and the host port always drops it (section 10.6).

The record builder sets the flags below. The other flags come from the parts.

=====  =============  ===============================================================================
Bit    Flag           Set when
=====  =============  ===============================================================================
1      near gap       a line of the blob's swath from top - 2 to bottom + 2 was seen uninspected
3      clip dropped   CONTROL bit 1 is set and no token was available
5      uncertain      the set met a victim, or the part was a victim (ORed with the stripes' bit 5)
=====  =============  ===============================================================================

For the near gap flag the record builder keeps the status of the 64 newest lines that entered the pipeline and the 32 newest runs of uninspected lines that have dropped out of those 64. A run is a sequence of uninspected lines of one swath that entered one after another, whatever their line numbers, and it is kept as its swath, first line and last line. A line that has not entered yet counts as inspected. The window and the runs count lines that entered, not line numbers, because a forward jump of the line numbers enters one line only. A blob never spans a run, because its own lines entered inspected, so a run meets the lines from top - 2 to bottom + 2 exactly when its first or last line does.

A part is normally decided at most 4 + 12 + 1 + 34 = 51 lines after its bottom line entered (sections 7.1 and 7.5), so bottom + 2 is among the 64 newest lines and the older lines matter only through the newest uninspected one. A part that a full settled part queue holds back in the waiting store (7.5) is decided in the slot in which it leaves, which can be far later. Its flag is exact while fewer than 32 runs that start above bottom + 2 have dropped out when it is decided. The list is sized as follows:

* A part is held back while the stitch stands still for the range of a loss (8.7) and until it has caught up. The part was settled at most 51 lines after its bottom line and found the queue full, so at most 48 lines lie between bottom + 2 and the first lost line. These lines hold at most 24 runs, because two runs are parted by an inspected line.
* Every row slot from the first lost line to the end of its range is uninspected, which adds one run, and one more at each swath start within the loss.
* Within the rule of 3.7 the stitch has caught up about 25 line periods after the range, after the parts of the first rows of the loss at the rate of the link and the other rows at several slots per line period (7.13, 8.11), so a held part leaves while the lines after the loss are still among the 64 newest.

This gives 25 runs for a loss within one swath. The remaining 7 cover a loss across swath starts or a further loss before the held parts have left. When every kept run starts above bottom + 2 and runs have been evicted, the flag cannot be known and is set, and the simulation reports it.

8.7 Record order and uninspected ranges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records leave the record builder in the order of section 8.4. An uninspected range sent in a slot comes first, and then the defect records in the order of the PARTs that decided their blobs, stripe 0 first. A merged blob is decided in the slot of its last part, so its record follows that part's position. Each record takes the next 32-bit sequence number as it enters the record queue, defect and range records alike.

The record builder forms uninspected ranges from the line status of each slot. Consecutive slots whose lines are uninspected with equal cause bits make one range. A range is sent in the first slot whose line is inspected or has other cause bits, or that has no line. It runs on across a swath start, and it is then offered to the range port of the host port as one range per swath (section 10.7). A range at the end of a swath is sent in the first blank slot that the aligner pushes.

Only lines that enter a row slot reach the record builder. A pushed line, the number of an empty slot and the lines of a gap after its first line have no row slot, and they are reported from the ranges of the aligner (section 2.8). The line status takes those ranges in order, gives each row slot the cause bits of the range that covers it, and passes every run of consecutive lines of one range that no row slot carries to the range port of the host port. A run that leaves in pieces, as around an empty slot, is merged again by the range store (section 10.7). An uninspected row slot is not handed to the stitch before its range has arrived, so such a run enters the record queue ahead of the records of the first row slot of its range, or ahead of those of the next slot when its range has no row slot. Every uninspected line is reported exactly once, except that lines pending at a pix reset can be reported again in its cause 5 range (section 11.3), and the lines of one loss can reach the host in several range records and out of line order.

The line status keeps every slot in a queue of 128 entries until the stitch has taken it. An entry of 73 bits (row, inspected, swath, line and the clip registers in force) is written in the cycle after the slot starts, and the 8 cause bits of a slot are written into a 128 x 8 distributed RAM when the slot is resolved. The entry memory has one read port, so it is held in three block RAMs of 512 x 36. The resolver takes that port in the cycle in which it loads an entry, and the status reader fetches the entry at its own pointer in a cycle that the resolver leaves free and holds it. The resolver keeps a copy of its entry when the reader takes the port. Because the resolver loads at most every other cycle, and a status is offered no earlier than three cycles after the last handshake and three cycles after its entry was written, the reader always holds its entry when the offer is formed.

The next table gives the ranges of a loss of both links in the top-level relock run (tests/cases/top_relock.cfg), in the order in which they reach the host. Link A is lost at line 30, link B at line 43, and link A delivers again from line 172 while link B is still down.

==========  =====  ==========================================================================
Lines       Cause  Rule
==========  =====  ==========================================================================
43 to 106   0x43   64 pushed lines (section 2.6.6), which have no row slot. Sent from the
                   aligner's range ahead of the records of the next slot, row slot 107.
108 to 171  0x43   the gap of lines 107 to 171 under rule 11, less line 107, which has a row
                   slot. Line 108 is the number of the empty slot. Sent from the aligner's
                   range ahead of the records of row slot 107, which waits for that range.
107         0x43   the gap's first line, sent as a blank row. The empty slot has no line and
                   ends the record builder's range, which is sent in the stitch's work on
                   that slot.
==========  =====  ==========================================================================

While a host binding exists and its record queue drains, the host port takes a defect record only when its staging has room, and the record builder waits with the record until then (section 10.6). The stitch then works on no slot and falls behind the stripes, which never wait. The host port decides whether a record that it takes is kept. A record that it drops, which is a lost record, a record before the first accepted write or a record that finds no room while eth_tx is closed, takes no sequence number, and its lines are reported by the host port as a range with cause bit 4 ahead of the next defect record it keeps (section 10.7). The record builder learns the outcome from ``rec_kept`` and sends no clip request for a dropped record, but the token is spent, so the bucket stays in line time. The records, their order and the clip decisions do not depend on the wait, because they are decided in slots, unless the wait makes a stripe give parts up (section 7.13). The model does not predict drops or waits, which depend on the Ethernet link (section 14).

8.8 Clip admission
~~~~~~~~~~~~~~~~~~

The token bucket is a 22-bit level in units of 2^-16 token. The registers that drive it are listed in the next table. Both are double-buffered and take the values in force for the line of the slot. An empty slot and a pushed line use the live values.

===========  =====  ================================================================
Register     Bits   Use
===========  =====  ================================================================
CLIP_RATE    16     added to the level in step 1 of every slot
CLIP_DEPTH   6      the level is limited to min(CLIP_DEPTH, 32) x 65,536 after the add
CONTROL      1      bit 1, clips enabled, sampled for each kept blob
===========  =====  ================================================================

A kept blob with clips enabled takes a token when the level is at least 65,536, which it lowers by 65,536, and its clip request is issued. Otherwise the record gets the clip dropped flag and counts in CLIPS_DROPPED. With clips disabled no token is taken, no request is issued and no flag is set. The level is set to the full depth at power-on and at a pix reset, and otherwise carries over from swath to swath.

At the reset values (interface specification, section 6.3) the bucket admits 0.13652 clips per line, which is 15,998 clips per second at 117,187.5 lines per second, and a full bucket of 16 tokens takes 16 / 0.13652 = 117 lines to refill. A level of 22 bits holds 32 x 65,536 = 2^21.

The clip request carries the record sequence number and swath and places the peak near the middle of the window:

* top = peak line - 32, or 0 when the peak line is below 32,
* left = (peak column - 32) rounded down to a multiple of 4, limited to 0 to 1,984.

The peak therefore sits in clip row 32 and in clip column 32 to 35, unless the window is held at the swath's top or side. The last clip row is at most bottom + 31, so a clip can be cut at the latest 31 lines after the blob's last row.

8.9 Oldest unfinished line
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch contributes to the oldest unfinished line of section 11.3 the oldest (swath, top line) of the parts that it has taken into a set that stayed open, since the end of the last slot in which no set held a closed part. The value is cleared at the end of every slot that leaves no such set. It errs towards older lines, which is the safe side, and it stays old only while sets keep overlapping in time. The other parts of a pending set are still open in their stripes, which report them (section 7.7).

8.10 Resets
~~~~~~~~~~~

A pix reset empties the node table, the label map, the boundary references and the line status history, and fills the token bucket. It keeps the record sequence number, the counters, the pending range and the oldest unfinished line. The map is cleared in 2,048 cycles after the reset, which ends before the first candidate row after a reset is labeled, at least 4 slots later (section 7.1). Power-on clears everything.

8.11 Memories and resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories of the stitch and record builder are listed in the next table.

=================  =====  =====  ===============================================  ====  ========
Memory             Depth  Width  Mode                                             EBRs  DPR16X4
=================  =====  =====  ===============================================  ====  ========
label map          4,096  9      2048 x 9, one per pair of stripes                2     0
node table         512    100    512 x 36 pseudo dual port, three side by side    3     0
boundary queues    1,024  35     512 x 36 pseudo dual port, one per stripe pair   2     0
uninspected lines  64     48     distributed, one read port                       0     48
run starts         32     48     distributed, one read port                       0     24
run ends           32     32     distributed, one read port                       0     16
=================  =====  =====  ===============================================  ====  ========

Rows 0 to 255 of the node table hold one node each. A node word has 58 bits, which are used, root, stripe (2), label (10), generation (6), parent (8), rank (4), ring (8), open count (9), closed, uncertain and a statistics entry (7). Rows 256 to 511 hold 128 statistics entries of two rows, and each entry holds the 200 bits of merged statistics (swath 16, area 24, top 32, bottom 32, left 11, right 11, peak 10, peak line 32, peak column 11, threshold 10, class 3, flags 4, stripes 4). A set takes an entry when a part closes into it while another root stays open. It returns the entry when it is decided, or when it is joined to a set that holds an entry of its own, whose entry then takes the merged statistics. A set that holds an entry has a closed node and an open root, so no more than 128 entries are ever in use. Free entries are chained through their first row.

The nodes leave the upper 28 bits of rows 0 to 255 unused, and these hold the line status queue. Each of its 64 entries takes three rows of 27 bits (row, swath, line, inspected, cause and the registers in force). A status is written one row per cycle in the cycles in which the engine does not write the upper block RAM, and the status channel is not ready again until the last row is written. The next status is therefore taken three cycles after a handshake at the earliest, and at most 63 are held.

Each boundary queue holds 256 messages of one stripe. The two stripes of a pair share the write port of their block RAM and take turns when both offer. A stripe gives no more than one message every other cycle on average (section 6), so neither stripe of a pair falls behind. The stitch holds at most 63 line statuses, and the line status queue of 8.7 keeps the slots that it has not taken yet, up to 128. A stitch that runs s slots behind the stripes holds 2s LEFT and RIGHT messages of each stripe. Within the rule of 3.7 the stitch runs at most 6 slots behind, and about 65 while it waits for the range of a link loss and then passes the parts stored up in the wait (7.13), because the aligner offers a range at the latest when it has reached 64 lines (2.8). Beyond the rule the output rule of 7.13 applies 4 + m + 6 line periods after the range at the latest, and the stitch then passes the last 48 words of parts in 1.6 line periods, so it runs at most about 64 + 22 + 2 = 88 slots behind. At 88 slots the line status queue keeps 25 slots, each boundary queue holds 176 LEFT and RIGHT messages of a stripe and leaves room for 80 unions, and the full end words of 7.11 stay below their limit of 255.

For the near gap flag of section 8.6 the record builder keeps the uninspected lines among the 64 newest lines in a ring, oldest first, each with its swath and line. A 64-bit shift register marks which of the 64 newest lines were uninspected. When a marked line is shifted out, the oldest entry leaves the ring and becomes the newest uninspected line that has dropped out. Because lines enter in increasing order, the entries at or below (swath, bottom + 2) form a prefix of the ring. The blob is near a gap when the last entry of that prefix lies in its swath at or above top - 2, or when the dropped line lies in the range. The dropped line, the token bucket and the pending range are registers.

The runs of section 8.6 are held in two distributed RAMs of 32 words, one with the swath and first line of each run and one with its last line. A line that leaves the ring is written in the next cycle. It extends the newest run when the line that left before it was also uninspected and lies in the same swath, and otherwise it starts a new run, which evicts the oldest when 32 are kept. The newest run therefore ends at the dropped line. A blob reads the runs only when its prefix is empty and its (swath, bottom + 2) lies below the dropped line. It reads them newest first, one a cycle, until a run starts at or below (swath, bottom + 2), and it is near a gap when that run lies in its swath and ends at or above top - 2. Such a blob takes one cycle more than the others for each run read, and one cycle more to end the search, so at most 33.

The prefix is found as follows, in the order given:

* an empty ring gives an empty prefix without a probe,
* when no line has entered since the last search, a blob whose (swath, bottom + 2) lies at or above the last entry of that search's prefix and below the entry after it takes the same prefix, in one cycle,
* the newest entry is probed, and when it lies at or below (swath, bottom + 2) the prefix is the whole ring,
* otherwise a binary search over the n - 1 older entries of a ring of n entries makes one probe for each bit of n - 1.

A probe takes two cycles. The entry after the prefix is the last one that a search probed and found above the bound. In a burst, only a blob whose bottom line lies on the other side of an uninspected line from the bottom line of the last search needs a search of its own. The simulation counts every prefix again entry by entry, and it compares the flag of every kept blob with a history of the uninspected lines that entered since the reset, which holds 65,536 lines. It reports a difference, a flag that was set because its runs were evicted, and a blob that lies below the history.

A block RAM read of the row written in the same cycle returns an undefined word. The engine never uses such a read, and the simulation returns X for it so that a use would show.

The unit takes the resources in the next table, counted by ``synth_ecp5 -top fdf_stitch -nowidelut`` on the three files of the unit.

=================  =====
Cell               Count
=================  =====
LUT4               3,734
CCU2C              599
TRELLIS_DPR16X4    88
TRELLIS_FF         3,104
DP16KD             7
MULT18X18D         0
=================  =====

This is 4,932 LUTs (LUT4 and two per CCU2C) against the estimate of 2,500, and 7 EBRs against 6. The runs of section 8.6 take 40 of the DPR16X4 cells, 178 LUT4, 63 CCU2C and 126 flip-flops.

The RTL is to take a PART without the edge flag in one cycle, a node read or write in two, and a message that needs two finds and a join in at most 40 cycles. As built, a node read takes three cycles, a line status is read in six, a statistics entry is read in five and written in two, and a link moves statistics only when both sets hold an entry. A slot that gives more work than the 640 cycles of a line period runs on into the next one in the order of section 8.4, since the outputs are defined in slots.

The cycles that the unit spends on each kind of work are given in the next table. They are measured by the record rate case of ``tb/unit_stitch``, which offers the messages of 200 slots as fast as the unit takes them and subtracts the fixed work of the same slots without parts. The part rate assumes that the rest of the 640 cycles of a line period goes to parts of that kind.

===================================================  ======  =====================
Work                                                 Cycles  Parts per line period
===================================================  ======  =====================
fixed work of a slot, no boundary label              73
fixed work of a slot, a blob down every boundary     180
kept part without the edge flag                      6.2     91
kept part, blob down every boundary                  6.6     70
kept part, an uninspected line in 8, parts at close  7.3     77
kept part, the same, parts 8 to 31 slots late        10.8    52
rejected part without the edge flag                  0.7
part with the edge flag, two per blob                40.1    14
===================================================  ======  =====================

The output of a stripe takes 7 or 8 cycles for every part that it sends, and it prepares the next part while the stitch works on the last one, so a part without the edge flag passes the whole path in at most 8 cycles. A kept part takes one cycle more while the ring holds an entry, and it waits for the search only when an uninspected line newer than its bottom line is among the 64 newest lines, and a line has entered since the last search or such a line lies between its bottom line and that of the last search. It then needs up to 8 + 2 x 7 = 22 cycles with a full ring, which gives 26 parts per line period. A blob decided after bottom + 2 has left the 64 newest lines can also read the runs, which only a part held back in the waiting store is.

8.12 Protocol model
~~~~~~~~~~~~~~~~~~~

The messages between the stripes and the stitch are model-checked in ``formal/stitch.m`` with Rumur. The model has two stripes and their shared boundary, two labels per stripe with a 1-bit generation, three part instances (so a label can be reissued), three nodes, four rows that may hold pixels and a closed part that classify may hold for up to one line, which gives six lines. Each stripe generates its rows from abstract parts. Any open part may take the boundary column on any row, start, continue, end or be joined with another open part, so every real pixel pattern on two stripes with three parts is covered, together with some that cannot occur.

The model assumes these ordering guarantees of the hardware: each stripe's messages arrive in order, LEFT, UNION, RIGHT, PART and END of a slot come in that order, and the stitch takes the LEFT, UNION and RIGHT messages of the two stripes in any interleaving but every PART after the contacts. A message that the stitch does not expect in its state is an error, and so is the read of an undefined field. It checks:

* data: a record's area, in which part p weighs 2^p, equals the sum over its true blob, found by a separate union-find over the part instances,
* ownership: no part is reported twice, and by the end every part is reported and every node and victim mark is free,
* the record of a blob comes at its last close and never before,
* the invariant that the open count of every set equals its root nodes,
* order: records come in slot order and then stripe order,
* deadlock: the default stuttering check, with the end of the run leading back to the start, so a state that cannot drain is reported.

The run ``rumur --threads 3 formal/stitch.m -o build/stitch/stitch.c``, compiled with ``cc -O2 -mcx16`` and run, explores 5,249,458 states in 34 s with no error, and in 97 s with ``--threads 1``. With NODES set to 1 or 2, so that victims occur, it passes with 4,813,355 and 5,430,163 states. In those runs a record may hold only part of a blob, and the check then requires flag bit 5 and that every part is still reported exactly once.

The model leaves out stripes 2 and 3 and blobs of four parts or more, chains across three boundaries, more than one line of classify hold, a stripe running ahead of the stitch (which adds no order at the stitch, because the messages of a later slot queue behind the END of the earlier one), generation wrap beyond one bit, the parent pointers and ranks of the node table (the model keeps each node's representative directly), every statistic other than area, thresholds, record contents, the token bucket and LOST messages, which touch no node. Those are covered by the unit tests of the C++ model (``model/tests/test_stitch.cpp``) and by the unit testbench ``tb/unit_stitch``, which compares the RTL with the C++ model record by record.

8.13 Model findings
~~~~~~~~~~~~~~~~~~~

Each design switch at the top of ``formal/stitch.m`` set the other way brings back a counterexample met while the protocol was designed. They are listed in the next table with a pixel pattern in swath coordinates (row, column) that shows each one with the labeler core, and each pattern is a directed case (F1 to F6) of ``tb/unit_stitch``. Stripe 0 ends at column 511 and stripe 1 starts at 512.

===  ================  ===============================  ============================================  ===============================
No.  Switch            Pixel pattern                    Failure without the rule                      Rule
===  ================  ===============================  ============================================  ===============================
F1   SEND_UNIONS       c at (0,511)                     b absorbs a on row 5 and only b closes. The   a UNION for every absorbed
                       a at (0,512..515), (1,516),      set of c and a never closes, and b is         label with the edge flag
                       (2,517), (3,518), (4,519)        reported without c.
                       b at (2..4,513), (5,513..518)
F2   ABSORBED_CLOSE    as F1                            a reports a close, so c and a give one        only roots close
                                                        record and b another that counts a again.
F3   CYCLE_DECREMENT   a at (0..2,512)                  c and d both meet a and then join inside      a union inside one set lowers
                       c at (0,510..511), (1,509),      stripe 0 on row 4. The open count stays one   the open count
                       (2..3,508)                       too high and the blob never closes.
                       d at (2,511), (3,510)
                       join at (4,508..510)
F4   CLOSE_BARRIER     c at (0,511)                     c closes in slot 1 before pair 3 of slot 1    every PART after the contacts
                       e at (1,512)                     joins it to e, which gives two records, and
                                                        the contact names a freed node.
F5   QUARANTINE        c at (0,511), waiting for its    the reissued label takes over the map entry,  a label is reissued only after
                       class while its label is         and c's part finds no node.                   its part reached the stitch
                       reissued at (k,511)
F6   PREV_BY_NODE      a at (0,512..520), (1..2,512),   a is absorbed into b on row 3, so a look-up   the previous row is kept as
                       (1..2,520)                       of a's label in slot 3 misses and pair 2      node numbers
                       b at (2,516..518), (3,515..517)  starts a new set for c.
                       join at (3,519)
                       c at (3,511)
===  ================  ===============================  ============================================  ===============================

Each variant was run with the same command as above and stopped at its first error, which with three threads is whichever error the search meets first. F1 stops at a record whose area differs from its blob or at a flagged close that finds no node, F2 and F6 at a record whose area differs from its blob, F3 at the open count invariant, F4 at the read of a freed node in the contacts, and F5 at a flagged close that finds no node. F5 cannot be shown with the labeler core as built, because its free list reissues a label only after every other free label, so its directed test must empty the free list first.

8.14 Registers and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are given in section 8.8. The unit counts the events in the next table. Their addresses are given in the interface specification.

================  ==================================================================
Counter           Event
================  ==================================================================
REJECTED[0-7]     blobs rejected, by the class code of the blob (5 and 6 stay zero)
CLIPS_DROPPED     kept blobs that found no token with clips enabled
STITCH_OVERFLOWS  boundary labels that found the node table full
================  ==================================================================
