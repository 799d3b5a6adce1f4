7 Residual blobs, association and re-threshold
----------------------------------------------

Candidates of section 4 are delayed until the features around them are labeled, and each candidate pixel notes the feature labels that lie within the margin. The candidates are then labeled into blobs with the labeler core of section 6 over the 512 core columns, so that every pixel belongs to exactly one stripe. When a blob part closes, it takes the threshold of the most permissive class among its features and is handed to the stitch of section 8, which merges parts across stripes and keeps a blob when its peak f reaches its threshold. A part whose feature class is not known yet waits in a store for it, at most for the class deadline.

7.1 Candidate delay
~~~~~~~~~~~~~~~~~~~

A feature row is labeled four slots after its line was taken (section 5), and a candidate must see the features up to m lines below it, where m is the margin in force. The candidate row of line u is therefore labeled in the slot numbered u + 4 + m, counting slots as in section 4.1. It was produced by the filter in slot u + 2, so the candidate delay is m + 2 slots, at most 14.

The delay memory keeps the f values of the last 16 filter rows, 512 columns of 10 bits, as 8,192 words of 10 bits. Bits 8 to 0 are four EBRs of 2048 x 9 and bit 9 is one EBR of 16384 x 1, five EBRs in all. A slot in which no candidate row is due labels an empty row, so that the blobs of the row before close.

7.2 Margin in force
~~~~~~~~~~~~~~~~~~~

Each segment takes MARGIN from the registers in force at its first line. When a segment follows another one, its margin is raised if needed so that its candidate rows come at least two slots after the last candidate row of the segment before:

    m = max(MARGIN, m_previous - g + 1)

where g is the number of blank slots between the two segments (at least 1, section 4.1). A lower margin therefore takes effect only after enough blank slots, and the candidate rows of two segments never share a slot or touch. The margin in force never exceeds 12.

7.3 Association
~~~~~~~~~~~~~~~

The tracker takes the labeled feature row of every slot, together with the label's generation. For core column x it forms the set H of distinct feature labels in that row from column x - m to x + m, where m is the margin in force for the feature row's segment. H is taken from right to left, so H keeps the two most recently seen distinct labels, and a third distinct label in the span sets a crowd mark.

Each core column keeps a list of at most two labels, each with the last line in which it was seen, the last line of the third most recent label, and the last line with a crowd mark. When H arrives with line y, the list becomes the labels of H, seen at y, followed by the older list entries that are not in H, in their order. The first two stay in the list, and the line of the third, if there is one, becomes the line of the third most recent label. A crowd mark sets the last crowd line to y.

The candidate row of line u is labeled right after the tracker has taken the feature row of line u + m. For a candidate at column x the near set is the list entries seen at line u - m or later. The candidate is crowded when the third most recent label or the crowd mark was seen at line u - m or later. The near set is thus exactly the set of feature labels, with their generations, that have a pixel of F within m lines and m columns of the candidate, and the candidate is crowded exactly when there are more than two of them.

The tracker is cleared when the first feature row of a segment enters it. A candidate row of a segment that is labeled after the next segment's first feature row has cleared the tracker is crowded in every column. This happens only to the last m - g candidate rows of a segment that another segment follows after g < m blank slots, and it errs towards the lowest threshold.

When several features lie within the margin, the blob takes the lowest of their thresholds (section 7.5), and when more than two lie within the margin of one pixel, or more than two are gathered over the blob, the blob takes the lowest threshold of all. One label per column could hide a serif behind a bar seen later. The two labels per column with the crowd mark never hide a feature, so a blob near several features errs towards being reported, never dropped.

7.4 Blob labeling
~~~~~~~~~~~~~~~~~

Candidates are labeled with 8-connectivity by the labeler core of section 6 over core columns 16 to 527, with a quarantine of 42 lines. This is the class deadline bound plus two, plus 8 slots for a stitch that runs behind the stripes (7.11). A part that waits in the store keeps its label, so its statistics stay in the core's table until the stitch has taken them.

Each candidate pixel contributes one pixel's worth of the fields listed in the next table.

===========  =====  ============================================================================
Field        Bits   Pixel value, and the merge of two parts
===========  =====  ============================================================================
area         16     1, added, saturating at 65,535
top, bottom  16     swath line modulo 65,536, minimum and maximum
left, right  11     swath column, minimum and maximum
peak         10     f, the larger, the earlier line and then the smaller column on a tie
peak line    16     swath line of the peak, modulo 65,536
peak column  11     swath column of the peak
first ref,   17     near-set labels with generation and a valid bit, merged as a set of at most
second ref          two, the first ones kept
crowded      1      set for a crowded pixel, or when the merged set would have a third member, ORed
set tag      1      register set of the segment (section 7.8)
===========  =====  ============================================================================

The merge is symmetric, so the survivor that the core chooses does not change the result. At the close the full swath lines are rebuilt from the line before the close, which is the bottom line, as bottom - ((bottom - top) modulo 65,536), and the same for the peak line. Every column of a part lies in stripe s, whose core column k (stripe column k + 16) is swath column 512s + k. The core record therefore keeps only the 9-bit core column (6.10.1), and the part takes the stripe number as bits 10 and 9 of each swath column.

7.5 Part thresholds and the waiting store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reports the close of every root label. The part then takes its threshold and class as follows, where T(k) is the threshold register of class code k (section 7.6).

* A part that met the overflow label of the core, or is crowded, takes T(7), class 7 and the uncertain flag.
* A part with no label in its near set takes T(0), class 0.
* A part with one or two labels enters the waiting store. A part that finds 256 entries in the store, counting the parts that closed earlier in the same slot, takes T(7), class 7 and the store-full flag instead. Entries settled in a slot leave the store at the end of that slot and count until then.

The store is examined in every slot, one entry after another in store order, and cycle k of the examination comes just before feature pixel 4 + k of that slot (section 5.4). A waiting part takes one cycle for each of its labels, first label before second, and looks the label up in it. A part held back (see below) takes one cycle and makes no look-up. While no part is held back, look-up k is therefore made just before feature pixel 4 + k, and every held part ahead of a waiting part makes its look-ups one cycle later. A look-up is stale when the label's generation no longer matches or the label has left its quarantine. A look-up of the overflow label is stale. Otherwise it follows the label to its root and reads the class table. A class is known when the root is classified.

After the look-ups of a slot, each entry of the store is settled by the first of these rules that applies:

1. a stale label gives T(7), class 7 and the uncertain flag,
2. when the class of each of its labels is known, the part takes the lowest of their thresholds, with the class and flags of that feature, the lower class code winning a tie, and a full tie is won by the part's first label, whose flags it takes,
3. when the slot number has reached the close slot plus CLASS_DEADLINE plus 2, the part takes T(7), class 7 and the provisional flag,
4. otherwise the part stays in the store.

A part settled by the first three rules leaves the store only when the settled part queue (7.11) has room for it and for the end word of the slot. Otherwise it is held back in the store in its place. A held part keeps the class, flags and rule of its first settling, its swath tag (7.8) and its top line, and is examined in every later slot without a look-up until the queue has room, when it leaves with them. It counts in DEADLINE_EXPIRED or STALE_LABELS only in the slot in which it leaves. An end word that finds the queue full waits until the queue is empty and then reports the store as full, so the parts that close in that slot and would enter the store take T(7), class 7 and the store-full flag instead. No part leaves the store while such an end word waits. These rules act only while the stitch runs behind, and the model, which has no stitch rate, never applies them.

A part enters the store at the end of the slot in which it closed, so its first look-up is made in the next slot. The two slots added to the deadline are those that a feature queued at its own deadline takes to reach the class table (section 5.8), so a part never gives up on a feature that starts up to m lines below it. The store holds 256 entries, which is a wait of 32 lines times 8 closes per line. An entry holds the part's label and generation, its two feature labels with generations, its close slot modulo 64, its register set and its top line modulo 65,536, which is 72 bits. The top line serves the oldest unfinished line of 7.7 only. A held part needs neither its feature labels nor its close slot, and its entry holds its class, flags, rule and swath tag in their place. A mark beside each kept entry tells the two forms apart (7.11).

At the end of each slot, every stripe hands the stitch its settled parts in store order, followed by the parts settled at their close in the order of their closes, and the stripes are taken in order 0 to 3. With the parts, a stripe hands on every union of its blob labeler whose absorbed label touched column 16 or 527, and the blob labels that its candidate row holds in columns 16 and 527 (section 8).

7.6 Thresholds and flags
~~~~~~~~~~~~~~~~~~~~~~~~

The threshold register of each class code is given in the next table. A part is kept by the record builder when its peak f is at or above its threshold, after the stitch has given a merged blob the lowest threshold of its parts.

=====  ========================  ===================
Code   Class                     Threshold register
=====  ========================  ===================
0      no small feature near     THRESHOLD_BASE
1      assist bar                THRESHOLD_BAR
2      serif                     THRESHOLD_SERIF
3      jog                       THRESHOLD_JOG
4      main edge                 THRESHOLD_MAIN
7      uncertain                 THRESHOLD_LOWEST
=====  ========================  ===================

The stripes set the following defect record flags. The other flags are set by the stitch and record builder.

=====  ===============  ============================================================================
Bit    Flag             Set by the stripe when
=====  ===============  ============================================================================
0      provisional      the feature's class came from the extents at a full queue, or the part
                        reached its deadline in the store
2      truncated        the feature that set the threshold has a pixel in column 4 or 539
4      store full       the part found the waiting store full
5      uncertain label  a stale label, the overflow label, a crowded part, or a feature whose
                        parts were classed apart (section 5.7)
=====  ===============  ============================================================================

7.7 Oldest unfinished line
~~~~~~~~~~~~~~~~~~~~~~~~~~

After every slot each stripe gives the oldest swath line, with its swath number, that still holds a result on its way to a record. This is the oldest of the lines whose candidate row has not been labeled yet, the top lines of the open blob roots, and the top lines of the parts in the waiting store. Lines are compared by segment and then by line number. The oldest unfinished line of the pix domain (section 11.3) is the oldest over the four stripes and the stitch.

The blob path gives the line on the outputs in the next table.

==================  ====  =====  ========================================================
Port                Dir   Width  Function
==================  ====  =====  ========================================================
oldest_open_valid   out   1      a line is held, low when the stripe holds no unfinished
                                 result and from a pix reset to the first line given
oldest_open_swath   out   16     swath number of oldest_open_line
oldest_open_line    out   32     oldest unfinished swath line
==================  ====  =====  ========================================================

The line of slot t is complete when the waiting store is read in slot t + 1, because that read takes exactly the parts that the store held after slot t. It is given once the stitch has accepted the END message of slot t. At every cycle each part of slot t is therefore held either by the stripe or by the stitch, whose own line covers the parts that it has taken (section 8). A line that is formed while the line before still waits for its END waits behind it, and a later one replaces it there. The outputs can therefore lag by a few slots while the stitch is slow, but they never show a line newer than the oldest result that the stripe holds.

The three parts of the line are found as follows.

* Rows taken but not yet labeled as candidates are listed in slot order, each with the slot in which its candidate row is labeled (7.1). A slot labels a candidate row when the head of the list is due in it, and the list then drops its head. Due slots rise along the list, because a lower margin waits for blank slots (7.2), so only the head can be due.
* Each label has a word in a table of 1,024 x 18 bits: a valid bit, the parity of the label's generation and a top line modulo 65,536. A root takes the line of the row in which it first appears, and a union gives the survivor the older top line of the two. A freed label is not cleared, because it is issued again with the other parity. Every open root has a pixel in the row just labeled, so the oldest top line over the pixels of that row is the oldest over all open roots.
* The store reader compares the top lines of the parts as it reads them in slot t + 1, each with the swath tag of its close slot, or with the tag in the entry of a held part (7.5).

An open root and a part in the store are both older than any row that is not labeled yet, so a row only counts when no root is open and the store is empty. The top line of a part in the store is rebuilt from its low half as the lines of a part are (7.8).

A reset of pix empties the line buffers, the labelers, the tables and the stores of every stripe. The registers in force stay, and the first line after the reset starts a new segment. The label table is cleared in the 1,024 cycles after a reset, which end before the first candidate row after the reset is labeled, at least 4 slots later (7.1). The outputs go low, and the top level keeps the last line given before the reset (section 11.3).

7.8 Registers
~~~~~~~~~~~~~

The registers of the stripe pipeline are listed in the next table. All are double-buffered and take effect at the next swath start that opens a register set, as given below, and each line is processed with the values in force for its segment. Bits above the stated width are ignored and read as zero. Unused addresses from 0x120 to 0x13F read as zero and answer status 1.

=============  ====================  ====  =====================  ==========================================
Address        Name                  Bits  Reset                  Function
=============  ====================  ====  =====================  ==========================================
0x100-0x118    FILTER_WEIGHT[0-24]   8     section 4.5            signed weight, row major, row 0 oldest
0x119          FILTER_SHIFT          4     0                      right shift of the filter sum
0x11A          CANDIDATE_THRESHOLD   10    40                     f at or above this is a candidate
0x120          REFERENCE_THRESHOLD   8     125                    B = reference at or above this
0x121          MARGIN                4     4                      0 to 12, larger values act as 12
0x122          CLASS_DEADLINE        6     32                     lines, 1 to 32, 0 acts as 1, larger as 32
0x123          BAR_WIDTH             4     4                      widest bar, W
0x124          BAR_LENGTH            8     8                      shortest bar, L
0x125          SERIF_AREA            8     24                     largest serif area
0x126          SERIF_EXTENT          6     6                      largest serif width and height
0x127          LARGE_AREA            12    4,095                  area above which a feature is main edge
0x128          LARGE_EXTENT          8     16                     width and height above which it is
0x130          THRESHOLD_BASE        10    52                     class 0
0x131          THRESHOLD_BAR         10    200                    class 1
0x132          THRESHOLD_SERIF       10    200                    class 2
0x133          THRESHOLD_JOG         10    200                    class 3
0x134          THRESHOLD_MAIN        10    52                     class 4
0x135          THRESHOLD_LOWEST      10    52                     class 7
=============  ====================  ====  =====================  ==========================================

THRESHOLD_LOWEST is meant to be no higher than any other threshold, because it is the threshold of every doubtful part.

A feature, a candidate row and a blob part keep the values of the segment in which they started, even after a later swath start. A stripe keeps two sets of values, and every feature, candidate row and part carries a one-bit tag that selects its set. A result of the blob path reads its set until the stitch takes its PART or LOST message, which carries the swath, lines and threshold, so the stitch needs no set. A swath start opens the other set, with the registers written since, when both of the following hold, and it always opens a set as the first swath start after power-on or a pix reset.

1. The last opening was 52 slots or more before.
2. Every stripe has handed the stitch the END of its blob row of the 50th slot after the last opening, and the END of every later row that it has marked for a part held back in its waiting store. The first opening after power-on or a pix reset leaves no set behind, so this condition holds until the second.

At any other swath start the new swath stays in the set in force, and the written registers wait, with STATUS bit 4 set. Swaths of 51 lines or more thus take the registers written during the swath before, and registers written during shorter swaths wait for the first swath start 52 slots or more after the last opening. Behind a stitch that has not taken the END of condition 2 by then, they wait for the first swath start after it has. The top level copies the shadow registers at the same swath starts (section 10.8.2), so every double-buffered register follows this rule.

Condition 1 covers the features and the open blobs of the set left behind, which never wait for the stitch. Condition 2 covers its parts and lost lines. The last line of the set left behind was taken in slot o - 1 at the latest, where o is the slot of the opening. Its candidate row is labeled at the latest in slot o + 15 (7.1), its parts close in the next blob row, and the waiting store settles a part at the latest in slot o + 16 + 34 (7.5). Every result of the set is then in the close queue or in the settled part queue by the end of slot o + 50. Both queues are read in slot order, the settled parts of a slot ahead of the closes and the END of its blob row (7.5), so no result of the set remains once that END has been taken. Each stripe marks the end word of the blob row of slot o + 50 and drives ``set_busy`` from the opening until the stitch takes that END. In the unit testbench with the stitch ready on every cycle, that END is taken 22 cycles into slot o + 51, so condition 2 delays an opening only when the stitch runs about a slot behind. The model has no stitch rate and applies condition 1 alone, so it predicts the sets of a swath start only where condition 2 holds.

A part that a full settled part queue holds back in the store (7.11) can leave after slot o + 50. Every slot in which the store holds back a part or an end word therefore also marks the END of the second blob row that starts after the hold, from slot o + 51 on. A part held back in the settling of slot t is written at the earliest in the settling of slot t + 1, which comes ahead of the END of blob row t + 1, and the second row that starts after the hold is row t + 1 or a later one. The part is held again at every settling until it is written, so the last mark follows it. ``set_busy`` stays high until every marked END has been taken and no mark is due.

The ports of the rule are listed in the next table. The top level registers the OR of the four ``set_busy`` outputs as ``stripe_set_hold``, which every slot tracker and the register file sample with the swath start line.

===================  ====  =====  =====================================================
Port                 Dir   Width  Function
===================  ====  =====  =====================================================
stripe_set_hold      in    1      condition 2 fails, no set is opened
set_busy             out   1      a result of the set left behind can still be in the
                                  stripe, low from a pix reset to the second opening
===================  ====  =====  =====================================================

Since several swaths can share a set, a part also carries the low five bits of its swath number, its swath tag. The tag is that of the blob row labeled just before the part's close, kept per slot for 64 slots and found through the close slot of 7.5 while the part waits. A part held back in the store keeps the tag of its first settling in its entry. The swath number is rebuilt from that of the newest row. Swath starts are at least two slots apart (section 4.1), so the newest row is at most 26 swaths ahead of a result that leaves 51 slots after its last line, and at most 31 ahead while the stitch runs no more than 11 slots behind. The lines of a part of the newest swath of its set are rebuilt from the newest line of the set as in 7.4. Any other swath of a set ended before the set could be replaced, within 52 slots of the set's opening or while condition 2 held the next opening, so its lines are taken to lie below 65,536.

7.9 Counters
~~~~~~~~~~~~

The stripes count the events listed in the next table, summed over the four stripes. The counter addresses are given in the interface specification.

=================  ===========================================================================
Counter            Event
=================  ===========================================================================
CANDIDATES         a candidate pixel in a core column
FEATURES           a feature close
FEATURES_FORCED    a feature queued at the class deadline
FEATURES_LARGE     a feature classed main edge by size
PROVISIONAL        a feature that found the classifier queue full
BLOB_PARTS         a blob part close
BLOBS_WAITING      a part that entered the waiting store
STORE_FULL         a part that found the waiting store full
DEADLINE_EXPIRED   a part settled by rule 3 of section 7.5
STALE_LABELS       a part settled by a stale label
FEATURE_OVERFLOWS  a feature close that met the overflow label
BLOB_OVERFLOWS     a blob part close that met the overflow label
CROWDED_PARTS      a crowded part that did not meet the overflow label
=================  ===========================================================================

7.10 Default thresholds and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The thresholds go with the kernel of section 4.5. Along a straight edge the scan blur leaves a band of d of about 11 on two columns, to which the kernel answers with about 11, and corners and noise raise this several times. THRESHOLD_BASE is set where the records over no planted item stop (see the comparison below), and CANDIDATE_THRESHOLD a little lower, so that a blob still reaches past its peak. The weakest planted defects, of contrast 30 on a main edge, peak just above the base. THRESHOLD_MAIN and THRESHOLD_LOWEST equal the base, so that a doubtful part is treated as one with no small feature near.

THRESHOLD_BAR sits between the responses of the bar-edge residuals, whose amplitudes are 24 to 48 grey levels before the blur, and those of the planted defects near a bar, whose contrast starts at 30. The serif and jog thresholds equal it, because the generator makes their residuals the same way. MARGIN is 4 because a residual touches its feature and reaches at most three pixels from it. A larger margin only brings neighbouring bars of an array into reach, which crowds the part and gives it the lowest threshold.

The figures of the model on the acceptance swath with the reset values are given in the next table. They come from ``build/model/fdf_model score tests/cases/acceptance.cfg``.

==========================================  =====  =====  ========  =======
Figure                                      Items  Good   Percent   Target
==========================================  =====  =====  ========  =======
planted defects of 3+ pixels kept           704    703    99.9 %    95.0 %
bar-edge residuals rejected                 4,978  4,768  95.8 %    80.0 %
bars crossing a stripe boundary             350    335    95.7 %    80.0 %
defects of 3+ pixels near small features    60     59     98.3 %
serif residuals rejected                    498    480    96.4 %
jog residuals rejected                      111    92     82.9 %
==========================================  =====  =====  ========  =======

The one missed defect is a 3-pixel spot of contrast 47 next to a bar, whose peak of 154 is below the bar threshold. The run gives two defect records over no planted item.

The thresholds were compared by the same command on copies of the case file that set the registers through its threshold settings. With THRESHOLD_BASE, THRESHOLD_MAIN and THRESHOLD_LOWEST at 40, 52 and 64, the swath gives 20, 2 and 1 defect records over no planted item, and 64 loses one more planted defect, a 3-pixel extension of contrast 31 whose peak is 54. The bar threshold, set together with the serif and jog thresholds, gives the figures in the next table. The reset value of 200 lies in a range in which both targets are met with a wide margin.

===============  ==================  ===================  =========================
Bar threshold    Defects kept        Bar residuals        Defects near small
                                     rejected             features kept
===============  ==================  ===================  =========================
160              99.9 %              88.9 %               98.3 %
200              99.9 %              95.8 %               98.3 %
240              99.7 %              98.9 %               96.7 %
===============  ==================  ===================  =========================

The same command on copies of the case file with the seeds 0x1111, 0x2222 and 0x3333 keeps 100.0, 99.9 and 99.1 % of the defects and rejects 96.2, 95.5 and 96.2 % of the bar-edge residuals.

7.11 Memories and resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories of the association and blob path in one stripe are listed in the next table, apart from the tables of the labeler core, which section 6.9 gives. They are the memories of the RTL as synthesized by ``make -C tb/blob_smoke ooc``.

=========================  ======  =====  ========================================  ====
Memory                     Depth   Width  Mode                                      EBRs
=========================  ======  =====  ========================================  ====
candidate delay            8,192   10     2048 x 9 and 16384 x 1                    5
tracker                    512     52     512 x 36, read-modify-write per column    2
kept parts and settled     512     72     512 x 36, words 0 to 255 kept parts,      2
part queue                                words 256 to 511 the queue
new parts                  512     72     512 x 36                                  2
close queue                512     36     512 x 36                                  1
open top lines             1,024   18     1024 x 18, both ports read and write      1
total                                                                               13
=========================  ======  =====  ========================================  ====

A tracker column holds two labels of 10 bits with their 6-bit generations and 5-bit ages, and the 5-bit ages of the third label and of the crowd mark. Ages count slots and stop at 31, which is more than twice the largest margin. The waiting store of 7.5 is held as kept parts and new parts, so that the closes of one slot and the settling of the next never share a write port. Each kept word has a mark in a distributed RAM of 256 x 1 bits, written with the word, which is set for a held part. The blob path needs no multiplier, and its logic is counted in section 13.

Kept parts take at most 256 words, because a slot keeps no more parts than it has read. The settled part queue holds 256 words, and up to 257 can be settled in one slot with the end word, so the queue decides room as given in the next table. Words are counted one cycle before the decision, with the word then being written included, and one more is allowed for the decision of that cycle.

============  =================================  =============================================
Word          Written when the count is at most  Otherwise
============  =================================  =============================================
settled part  253, and no full end word waits    the part is held back in the store (7.5)
end word      254, and no full end word waits    it becomes a full end word, counted up to 255
============  =================================  =============================================

A full end word takes no memory word. It carries 256 kept parts and is handed to the output from the counter once the queue is empty, which keeps the slot order because nothing is written while one waits. A settling step writes either a kept part or a settled part, so the memory needs one write port. The store reader has the read port first, and the queue takes the cycles that the reader leaves free.

The logic of the path beyond its core is given by module in the next table. It is the count of ``make synth-units`` at commit 23cbec5, which synthesizes the image with ``-noflatten`` and the options of the image, and a LUT figure is LUT4 plus two for every CCU2C.

=================================================  =====  =====  =======  =====  ====
Module                                             LUT4   CCU2C  DPR16X4  FF     EBRs
=================================================  =====  =====  =======  =====  ====
``fdf_blob``, slot context, edge messages, oldest  809    91     51       1,151  1
line
``fdf_blob_near``, candidate delay, association    404    64     4        544    7
``fdf_blob_wait``, waiting store, settling         772    118    38       850    4
``fdf_blob_part``, closes and PART messages        368    58     0        684    0
``fdf_blob_fifo``, close queue                     59     10     0        84     1
``fdf_slot_tracker``                               62     16     0        56     0
total                                              2,474  357    93       3,369  13
=================================================  =====  =====  =======  =====  ====

The 3,188 LUTs include the oldest unfinished line of 7.7, which takes one EBR and most of the logic of ``fdf_blob``. The lost part rules of 7.13 and the queue of overflow records are not in that count. Counted by ``make ooc-fdf_blob OOC_CLOCKS=pix_clk:100`` on the path with its core, with and without them, they take 250 LUT4, 66 CCU2C, 26 TRELLIS_DPR16X4 and 80 TRELLIS_FF in one stripe, and no EBR.

The open top lines of 7.7 are held in a table of their own, because a union reads two words and a new root or a union writes one, in the same cycles as the pixels of the row. The root of the last pixel is kept with its top line in a register, so a run reads the table only at its first pixel and at a union. The words are read when the core reports the event and registered twice. In the third cycle a word that one of the four events before the last has formed is forwarded in their place, and in the fourth the older top of a union is chosen. The word formed is registered and written in the next cycle on a port that no read takes, or one cycle later. The event just before needs no forwarding, because the word that it forms is that of the root which the next event holds in the register. This is asserted in simulation.

The path keeps no copy of the part statistics. When a part is sent, its record and edge flag are read by label from the statistics table of the blob labeler (6.10.1). The read is taken in the first cycle without a table write, at most one cycle after it is asked for. The record stays intact until the part has been sent for the following reasons.

* After a close, the core writes the word of that label again only at a run end of the label, which needs the label to be reissued first.
* A label freed in slot c is reissued in slot c + 43 at the earliest, because the quarantine is 42 lines and the core takes one line per slot (7.1, 6.6).
* A part is released for the stitch at the latest in slot c + CLASS_DEADLINE + 2, which is c + 34 at the largest deadline (8.1), and its record is read before its PART message is offered. The read comes after the release by as many slots as the stitch runs behind the stripes, and the quarantine covers 8 of them at the largest deadline.

The overflow label is not quarantined, and a new overflow region can rewrite its word in the slot of the close. The record and edge flag of every overflow part (103 bits) are therefore written at its close into a queue of 16 words in distributed RAM, and the path reads the head of that queue instead of the core when it sends the part. The overflow label closes at most once per slot, and overflow parts leave in close order, so every overflow part waiting behind a slow stitch keeps its own statistics (7.13).

These rules are asserted in simulation. The core reports a record read of a label whose word was written after its last close (6.10.1), and the path reports an ordinary label that closes again before its part has been sent, and a 17th overflow part waiting.

7.12 Limits
~~~~~~~~~~~

The following cases are handled on the safe side and are counted, but they lose the class.

* A part whose first look-up comes 48 slots or more after a feature label it refers to was closed or absorbed finds the label stale and takes the lowest threshold. With the default margin, a blob must be at least 41 lines tall for this to happen to a feature that closed beside its top.
* A part whose feature waited behind a long classifier queue, and is still unclassified when the part reaches its deadline, takes the lowest threshold with the provisional flag. Without a queue, a feature within the margin of a part is classified at most one slot before the part's deadline.
* The last m - g candidate rows of a segment that another segment follows after g < m blank slots are crowded.
* A part taller than 65,535 lines gets a wrong top line, because its lines are kept modulo 65,536.
* A swath that shares its register set with a later swath and reaches line 65,536, which needs gaps of thousands of lines within 52 slots of the set's opening or while the next opening is held, gives its parts wrong lines, because they are taken to lie below 65,536 (7.8).
* A result that leaves the path after 32 or more later swath starts gets a wrong swath number, because its swath tag has five bits (7.8). This needs swaths of a few lines while the stitch runs more than 11 slots behind, as it does while it waits for the range of a link loss (8.11).

The counters printed by the acceptance run show no stale label, no full store, no provisional class and one crowded part.

The oldest unfinished line of 7.7 errs towards the older line while the stitch is slow, because the lines formed while one waits for its END are dropped. Lines of two swaths are ordered by how far their swath tags lie behind that of the newest row (7.8). A blob root or part taller than 65,535 lines gives a wrong top line, as above.

A part that the path gives up behind a slow stitch is reported by its lines and not by a record (7.13). An edge part or an overflow part that finds 508 words in the close queue is given up too, and the stitch then keeps the node of such an edge part open until a pix reset, so the rest of its blob is not decided. A waiting part given up at its close still enters the store, and its record can still follow.

The output rule of 7.13 counts neither the rows of slots with an uninspected line nor the 4 + m rows after them that label their blank candidate rows. A part released before or during a wait of the stitch for the range of a link loss is therefore read more than 8 slots after its release, as late as the end of the wait plus the time that the stitch and the host port take for the rows of the loss and their records. Its record stays intact as long as the stripe has not issued its label again. The rows of a loss label no candidates apart from the first 4 + m, and the 4 + m rows after it label blank lines, so labels are issued again only from the row that labels the first line after the loss. The first-in first-out free list (6.6) then hands out, before that label, every label that was free or quarantined at the part's close. These are at least 1,022 - 258 = 764 labels, because at most 512 / 2 + 2 = 258 roots, the part's own among them, are open at once over 512 columns (counted as in 5.10), and a row issues at most 256 labels, so the record is intact when it is read before the third row that issues labels after the loss begins. Within the rule of 3.7 the parts of the first 5 + m rows of a loss are read before that (7.13). A part that the store releases in a later row of the loss can be read up to 4 + m + 6 line periods after the range, while up to six rows issue labels, and its record is then intact only while its stripe issues fewer than 764 labels in those rows, about 128 a row. A part held back in the store by a full settled part queue (7.5) is read later still, under the same conditions. A record read late for any other reason is intact only while the stripe has not handed out its other 1,021 labels since the close, which at r closes per line in the stripe takes 1,021 / r lines, lost parts included.

More than 255 full end words waiting at once would overrun their counter, which the simulation reports, but the stitch runs at most 88 slots behind the stripes (8.11). More than 16 overflow parts wait at once only if the labels run out in 16 slots while the stitch is held, and the 17th overwrites the oldest record. The simulation reports both cases (6.10.1 and 7.11), and no test reaches either.

7.13 Lost parts
~~~~~~~~~~~~~~~

The stitch and record builder pass at least 57 parts without the edge flag per line period (3.7), but the stripes can close many more in a burst. A part that the path cannot pass on in time is lost, and its lines are reported in place of its record. The rules are given in the next table.

=================  ==============================================================  ============================
Where              Condition                                                       Parts that are lost
=================  ==============================================================  ============================
close              the close queue holds 448 words or more                         parts settled at their close
                                                                                   by the first two rules of
                                                                                   7.5, without the edge flag,
                                                                                   other than an overflow part
close              the close queue holds 508 words or more                         every part
output             6 or more counted blob rows (below) wait for their END to be    parts without the edge flag,
                   taken by the stitch, and the close queue holds 12 words of      other than an overflow part
                   parts or more
=================  ==============================================================  ============================

Every part that closes in a blob row ends on the line before the close and carries the swath tag of that line (7.8). The parts lost at their close in one row are therefore written as one lost word, which holds their register set, their swath tag and their smallest top line, ahead of the row's end word, which holds the bottom line. Both lines are kept modulo 65,536 and rebuilt as the lines of a part (7.8), so the range keeps its own swath and lines while later swaths of the same set pass through the path. A lost word and an end word always fit, because no close is written from 508 words on. A part lost at the output has its record read for its lines as usual, and its statistics are not used.

Lost lines of one swath gather in one range, from the smallest top line to the largest bottom line. The range leaves as a LOST message with its swath, top line and bottom line, ahead of the END of the row or ahead of a lost part of another swath. The stitch passes it on in its place among the PARTs, and the host port drops it as a record (8.6, 10.6), so that it counts once in RECORDS_DROPPED and its lines enter the cause 4 range that precedes the next accepted defect record.

The output rule counts a blob row only when the line of its own slot and the line of the candidate row that it labels (7.1) were both inspected. The stitch takes no row of a slot with an uninspected line before the range of that line has arrived (8.7), so while it waits for the range of a link loss the rows of the loss pile up however fast the stitch runs. They include the first 4 + m rows of the loss, which still label candidate rows of lines taken before it, and rows that hand on parts released from the store. The 4 + m rows after the loss label the blank candidate rows of its lines, in which f is 0 and no pixel is a candidate while CANDIDATE_THRESHOLD is above 0, so they issue no label and close no part. As for the rows of a loss, no record can be overwritten in them, and parts released from the store rely on the free list (7.12). The end word of each row carries one bit for both kinds of row, and the count of rows goes down only when the stitch takes an END without that bit. The words of parts are counted in every row, and the word of a part that enters the store counts as well, because the store releases that part later. A dense row alone keeps the output busy for a few slots and loses no parts.

Once the output rule applies, each stripe sends at most the 12 words of parts left in its queue besides edge and overflow parts, and every part that it sends takes at most 8 cycles (8.11). Beyond the rule the record queue is full as well, and the host port takes the records of the 48 words of all four stripes at the link's 31 per line period (10.6), which takes 48 / 31 = 1.6 slots, longer than the 4 x 12 x 8 / (640 - 180) = 0.8 slots of the stitch itself. A record is therefore read at most 6 + 1.6 = 7.6 slots after its part was released, not counting the slots of rows that are not counted, and the quarantine of 7.4 covers this when no such slot lies in between. A burst within the rule of 3.7 never leaves the stitch 6 slots behind. Edge parts are never lost at the output, because the stitch holds nodes for them, and overflow parts keep their records in their own queue (7.11).

After a wait for a range, the stitch takes the rows of the loss at 73 cycles of fixed work each, or up to 180 for its first 4 + m rows (8.11), together with their parts, and the host port takes their records at the link's 31 per line period once its queue is full (10.6). The range comes when the first line after the loss is put out (2.8). The rows of the loss and the 4 + m rows after it are not counted, so the output rule applies at the earliest when the sixth counted row after them has ended, 4 + m + 6 line periods after the range, which is 14 at the default margin of 4 and 22 at a margin of 12.

Parts close only in the first 5 + m rows of a loss, whose candidate rows are the last 4 + m lines before it and the first line of the loss, and the rule of 3.7 allows N = 31 x (5 + m) + 256 records in those rows, 535 at margin 4 and 783 at margin 12. A wait of 9 line periods or more drains the record queue. The stitch then passes these parts at 57 per line period (3.7) until the queue is full and at 31 from then on, so the last of them has entered the queue max(N / 57, (N - 256) / 31) line periods after the range, 9.4 and 17.0, inside the 14 and 22. The first row after the loss that issues labels starts 4 + m line periods after the range, so these parts are also read before the second such row has ended (7.12). The margins rest on the queue being empty when the range comes, and a shorter wait, which leaves records of earlier rows in the queue, is not covered by this count.

A stripe keeps the parts of those rows that are settled at their close only while its close queue holds fewer than 448 words (the first rule of the table). During the wait the queue also holds one end word for every row since the stitch stopped, so a stripe keeps about 430 words of parts of the first 5 + m rows, and a burst within the rule that closes more than that in one stripe loses the rest at its close.

The store can also release parts in the later rows of the loss, parts that closed before the loss or in its first rows and waited for their class. The stitch reaches them at 73 cycles a row after the parts of the first rows, and once the 4 + m + 6 line periods have passed, the output rule gives them up when 12 words of parts that closed after the loss wait in their stripe. After N records in the first rows of a loss of 64 lines, the stitch reaches about row 50 of the loss in time at margin 4 and row 60 at margin 12. In all at most 256 + 31 x (10 + m) records of the rows of a loss, 690 at margin 4 and 938 at margin 12, enter the record queue before the output rule applies.

A lost part still counts in BLOB_PARTS and in the counters of its close. The model has no stitch rate and loses no part, so lost parts are checked in the unit testbenches, where every part that the model gives and the path does not must lie in a LOST range.
