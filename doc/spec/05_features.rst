5 Feature extraction and classification
---------------------------------------

The feature path finds the small features of the reference that cause optical proximity residuals and gives each one a class. It binarizes the reference into B, keeps the fine structure F of B that a 5 x 5 opening removes, adds the steps of short jogs, and labels F with the labeler core of section 6. Each feature accumulates its area, extents and moments, and a classifier per stripe turns these into one of the classes assist bar, serif, jog or main edge. The class is written into a class table indexed by label, where the association of section 7 reads it.

The feature row of line y is formed and labeled in the slot that takes line y + 4, because the opening and the jog test both need four lines below the centre line. This latency of four slots is fixed.

5.1 Binarization
~~~~~~~~~~~~~~~~

B(y, c) = 1 when the reference pixel is at or above REFERENCE_THRESHOLD and line y is inspected, and 0 otherwise. B is formed for all 544 stripe columns.

The reset value 125 is the midpoint of the generator's background and foreground levels (40 and 210). The reference is antialiased with a 1-6-1 profile, so a pixel at or above the midpoint is one that the feature covers by more than half, and B reproduces the drawn feature exactly.

5.2 Fine structure
~~~~~~~~~~~~~~~~~~

The opening of B with a 5 x 5 square is the union of all 5 x 5 squares that lie entirely inside B. It is computed as an erosion followed by a dilation, both with the 5 x 5 square, so the opening at line y needs B from line y - 4 to line y + 4 and from stripe column c - 4 to c + 4. Lines outside the segment of line y are replaced as in section 4.1, and no column outside the stripe is used.

The fine structure is F0 = B and not opening(B). It is defined for stripe columns 4 to 539, which are the columns whose opening lies inside the stripe, and these two columns are the truncation columns. Assist bars, serifs and jogs narrower than five pixels fall into F0, while the interior and the straight edges of a main feature do not.

5.3 Jog steps
~~~~~~~~~~~~~

A jog that is five or more pixels long survives the opening. A 40 x 40 pad whose top edge is raised by 3 lines over its right 20 columns is a union of 5 x 5 squares, so F0 is empty around the jog and the jog class would never be given. The steps of such jogs are therefore found on B directly and added to F.

An edge pixel is a pixel of B whose neighbour on one side is not in B, which gives four kinds of edge pixel, one for each side. Left and right edge pixels form runs down a column, and top and bottom edge pixels form runs along a line. A run that is one to four pixels long is a step when the pixel of B just beyond one end of the run is 1 and the pixel just beyond the other end is 0, that is when the run joins a convex corner to a concave corner. A run whose two ends are both 0 is the end of a bar or serif and is not a step, and a run of five or more pixels is a straight edge.

The rule is applied in the window of section 5.2. A run through line y is followed for at most four lines above and below it, or four columns to either side, which is enough to tell a run of four from a run of five. J(y, c) is 1 when pixel (y, c) belongs to a step of any of the four kinds. In the example above, the left end of the raised part is a left edge run of 3 pixels with 0 above it and 1 below it, so its 3 pixels are J.

The fine structure that is labeled is F = F0 or J. A pixel of J that is not in F0 is a step pixel, and a feature that holds a step pixel is classed as a jog (section 5.8). The steps of narrow jogs and serifs are already in F0, so they add no step pixel.

5.4 Labeling
~~~~~~~~~~~~

F is labeled with 8-connectivity by the labeler core of section 6 over stripe columns 4 to 539, with a quarantine of 48 lines. The core writes for every pixel of F the root label after that pixel, and reports its unions and closes at the pixel column where they happen.

Within a slot the feature row is processed in column order, and at each column c the following steps are taken in this order:

1. look-up number c - 4 of the waiting store of section 7.5, if there is one,
2. the union that the core makes at this pixel, with the merge of statistics of section 5.5 and of class states of section 5.7,
3. the deadline check, the statistics update and the size check of the pixel (section 5.6),
4. the close that the core reports at this column (section 5.6).

Every trigger and every look-up therefore sees the label table as it stands at its own pixel. The RTL must give the same results, whatever its pipeline.

5.5 Feature statistics
~~~~~~~~~~~~~~~~~~~~~~

Each root label holds the statistics of its feature. u is the stripe column of a pixel, and v is its line minus the first line of the feature, so v stays below the class deadline while the feature accumulates. The fields are listed in the next table, with the widths that the limits of section 5.6 allow.

===============  ======  ===============================================================
Field            Bits    Content
===============  ======  ===============================================================
area             13      pixels, at most 2 x 4,095
sum_u, sum_uu    23, 32  sums of u and u squared
sum_v, sum_vv    18, 23  sums of v and v squared
sum_uv           28      sum of u times v
left, right      10      leftmost and rightmost stripe column
first, last      6       first and last line, modulo 64
truncated        1       a pixel in column 4 or 539
step             1       a step pixel of section 5.3
frozen           1       the feature was queued or classed, nothing more is added
set tag          1       register set of the feature's segment (section 7.8)
===============  ======  ===============================================================

A pixel of a feature that is not frozen adds 1, u, v, u x u, v x v and u x v to the sums and widens the extents.

When two features join and neither is frozen, the sums are added after the feature with the later first line is moved to the earlier origin. With s the difference of the first lines, that feature's sum_vv gains 2 s sum_v + s s area, its sum_uv gains s sum_u and its sum_v gains s area, in that order. When one of the two is frozen, the joined feature takes the frozen statistics and stays frozen. When both are frozen, the survivor keeps its own.

The classifier only uses the central moments of section 5.8, which do not depend on the origin of v. The hardware therefore counts v from a base line instead of the first line, as section 5.11 describes, and needs neither multipliers nor origin shifts. The sums it hands to the classifier differ from those of this section by the shift of the origin, and p, q and r are the same.

5.6 Classification triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A feature is queued for the classifier at most once, in one of the following ways.

* Deadline. When a pixel of a feature that is still open arrives on a line at least CLASS_DEADLINE lines after the feature's first line, the feature is queued before that pixel is added. It is queued with the statistics of its first CLASS_DEADLINE lines and is frozen.
* Close. When the core reports the close of a root that is still open, the feature is queued with its final statistics.

A feature that is larger than the small-feature limits is classed main edge at once, without the classifier. The size check is made after each pixel is added. A feature is large when its area exceeds LARGE_AREA, or when its width (right - left + 1) and its height (last - first + 1) both exceed LARGE_EXTENT. A large feature is frozen and classed, with the truncated flag when it already has a pixel in column 4 or 539, and it never takes a queue place.

The pushes of a slot enter the queue in the order of the pixels and closes that caused them. The queue holds 128 features. A feature that finds the queue full is given its provisional class at once (section 5.8), with the provisional flag.

5.7 Class table
~~~~~~~~~~~~~~~

The class table has one entry per label, which holds a state (open, queued or classified), the class code and the class flags (truncated, provisional, uncertain). A new label starts open. The entry of a root changes when the feature is queued or classed, when the classifier commits a result, and when the core joins two features.

The state that two features take when they join is given in the next table. The rule is symmetric, so the survivor that the core chooses does not change the result.

===========================  ===========================  =============================================
One feature                  Other feature                Joined feature
===========================  ===========================  =============================================
open                         open                         open
open                         queued                       queued
open                         classified, class k          classified, class k
queued or classified         queued or classified         classified, class 7 with the uncertain flag,
                                                          unless both are classified with the same class
===========================  ===========================  =============================================

The flags of the two features are ORed. A class 7 is given the lowest threshold by section 7, so a feature whose parts were classed apart is treated as doubtful.

A feature that closes with the overflow flag takes class 7 with the uncertain flag, whatever its state.

5.8 Classifier
~~~~~~~~~~~~~~

At the start of each slot the classifier takes up to 16 features from the head of its queue, out of those queued in earlier slots, and classifies them from their frozen statistics. Their results are written at the end of the slot. A result is written to the root of the queued label as it stands then, and only when that root is still in the queued state. A result for a label whose generation has changed is dropped.

The classifier works with exact integers. With A the area, the central second moments scaled by 12 A squared are

    p = 12 (A sum_uu - sum_u sum_u)

    q = 12 (A sum_vv - sum_v sum_v)

    r = 12 (A sum_uv - sum_u sum_v)

For a straight bar w pixels wide and l pixels long, the eigenvalues of [p r; r q] are A squared times (l squared - 1) and A squared times (w squared - 1). With Tw = A squared times (BAR_WIDTH squared - 1) and Tl = A squared times (BAR_LENGTH squared - 1), the two tests are:

* thin, when the smaller eigenvalue is at most Tw, which holds exactly when p + q - 2 Tw <= 0 or (p - Tw)(q - Tw) - r r <= 0,
* long, when the larger eigenvalue is at least Tl, which holds exactly when p + q - 2 Tl >= 0 or (p - Tl)(q - Tl) - r r <= 0.

No root and no division is taken. When (p - T)(q - T) - r r is positive, p - T and q - T are nonzero and have the same sign, so the sign of p + q - 2 T is then the sign of p - T. The classifier therefore tests p - Tw <= 0 in place of the first condition of thin and p - Tl >= 0 in place of the first condition of long, which gives the same class for every input.

Every operand is a signed integer of at most 52 bits, held as limbs of 17, 17 and 18 bits so that each limb product fits a signed MULT18X18D. The four multipliers are used in two kinds of step. A block step multiplies two values of at most 34 bits, two limbs each, in one cycle. A row step multiplies a value of up to three limbs by one limb of the other value on three multipliers. The rows of a determinant take the limbs of the second factor from the lowest up, and the accumulator moves down 17 bits before each new limb, which keeps it at 72 bits. The bits that leave it only decide whether the result is zero, and they are kept as one sticky bit. One step is issued per cycle in the order of the next table.

=====  =====  ==========================================================  ============================
Step   Kind   Product                                                     Result
=====  =====  ==========================================================  ============================
0      block  A A                                                         A squared
1-2    block  A sum_uu - sum_u sum_u                                      P
3-4    block  A sum_vv - sum_v sum_v                                      Q
5-6    block  A sum_uv - sum_u sum_v                                      R
9-10   row    12 P - A A (BAR_WIDTH squared - 1)                          p - Tw
11-12  row    12 Q - A A (BAR_WIDTH squared - 1)                          q - Tw
13     row    12 R                                                        r
14-15  row    12 P - A A (BAR_LENGTH squared - 1)                         p - Tl
16-17  row    12 Q - A A (BAR_LENGTH squared - 1)                         q - Tl
19-24  row    (p - Tw)(q - Tw) - r r, three limbs of each second factor   sign and zero
25-30  row    (p - Tl)(q - Tl) - r r                                      sign and zero
=====  =====  ==========================================================  ============================

A result is written seven cycles after its last step, and the first step that reads it is at least seven steps later, which is why steps 7, 8 and 18 issue nothing. A feature takes 31 cycles, and the next one starts in the cycle after step 30 while the last rows of the previous one are still in the pipeline. The limit terms BAR_WIDTH squared - 1 and BAR_LENGTH squared - 1 of both register sets are formed as (V - 1)(V + 1) on one multiplier in the first six cycles of a batch, while the pipeline is idle, so a limit of 0 gives -1. A batch of 16 features is done about 512 cycles after it starts (6 cycles of limit terms, 16 x 31 cycles of steps and 8 of pipeline), which leaves more than 60 cycles of the stripe line of 576.

The class is then chosen by the first row of the next table that applies. The truncated flag is set whenever the feature has a pixel in column 4 or 539.

====  ============================================================  ==========================
Row   Condition                                                     Class
====  ============================================================  ==========================
1     the feature holds a step pixel                                3 jog
2     truncated, and not long                                       7 uncertain
3     truncated, long and thin                                      1 assist bar
4     truncated, long and not thin                                  4 main edge
5     long and thin                                                 1 assist bar
6     area <= SERIF_AREA, width and height <= SERIF_EXTENT          2 serif
7     otherwise                                                     4 main edge
====  ============================================================  ==========================

A truncated feature is thus classed by its width once its visible length reaches the minimum length of the width test, and gives the lowest threshold while it is shorter.

The provisional class of a feature that finds the queue full uses the same table with the extents in place of the moments. It is thin when the smaller of width and height is at most BAR_WIDTH, and long when the larger is at least BAR_LENGTH. It needs no multiplier.

5.9 Default class limits
~~~~~~~~~~~~~~~~~~~~~~~~

The reset values of the class limits follow from the features that the generator draws and that the opening passes into F. Bars are 2 to 4 pixels wide and 20 to 200 long, serifs are squares of 2 to 4 pixels centred on a pad corner, and jogs are 1 to 4 pixels high. The limits are listed in the next table.

==============  =====  =====================================================================
Register        Reset  Reason
==============  =====  =====================================================================
BAR_WIDTH       4      the widest bar, a 4-pixel bar meets the width test with equality
BAR_LENGTH      8      twice the widest bar, above the 4-pixel extent of serif and jog pieces
SERIF_AREA      24     a protruding serif piece has at most 12 pixels, a narrow jog 16
SERIF_EXTENT    6      serif and narrow jog pieces are at most 4 pixels across
LARGE_AREA      4,095  a horizontal bar across a whole stripe has 4 x 536 = 2,144 pixels
LARGE_EXTENT    16     four times the widest bar, no bar is that large in both directions
CLASS_DEADLINE  32     the largest value, see below
==============  =====  =====================================================================

CLASS_DEADLINE takes values 1 to 32. The bound comes from the label quarantine. A feature label must stay valid from its last pixel until every blob that can refer to it has looked it up, which spans the candidate delay (at most 14 slots, section 7.1), the class deadline and two slots for the close and the classifier. The feature labeler's quarantine is 48 lines, so the deadline can be at most 48 - 14 - 2 = 32. A vertical bar reaches the minimum length of 8 lines well inside the deadline, and a deadline of 32 lines keeps the waiting store of section 7.5 at 256 entries. A value of 0 acts as 1, and values above 32 act as 32.

5.10 Memories and resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories of the feature path in one stripe are listed in the next table, apart from the tables of the labeler core, which section 6 gives. Every block RAM is a DP16KD with one write and one read port, used without its output register.

=======================  ==========  ==========  ======================================  ====
Memory                   Depth       Width       Mode                                    EBRs
=======================  ==========  ==========  ======================================  ====
B line buffer            544         8           2048 x 9, one word of eight lines       1
record head              1,024       17          1024 x 18                               1
record pool              512         178         512 x 36 each                           5
spare slot list          512         9           2048 x 9                                1
link table, two copies   1,024       16          1024 x 18 each                          2
release table            1,024       17          1024 x 18                               1
state table              1,024       8           2048 x 9                                1
accumulator log          16          202         distributed RAM, two control reads      0
                                                 and one sums read
result queues            32, 16, 16  26, 36, 27  distributed RAM (label, union, close)   0
classifier queue         128         25          distributed RAM                         0
classifier entries       16          157         distributed RAM                         0
classifier entry flags   16          4           distributed RAM                         0
classifier value files   8 and 8     52          distributed RAM, one per operand        0
classifier results       2 x 16      20          distributed RAM                         0
=======================  ==========  ==========  ======================================  ====

A record holds the control part of 64 bits (generation, state, class, flags, set tag, truncated, step, base, wide, area, extents, first and last line) and the sums part of 128 bits. The sums take sum_u 23, sum_uu 32, sum_v 19, sum_vv 25 and sum_uv 29 bits. The three v sums are one or two bits wider than in section 5.5, because v counts from a base line and reaches 63.

The sums and extents of a feature are needed only while it is open, or queued until its batch has read it. For the rest of its life a label needs only its generation, state, class and flags. The statistics are therefore kept in a pool of 512 slots, and a label holds a slot only while it needs one. The head of a label holds the generation, the state and a 9-bit field, which is the slot while the record is open or queued and the class and flags once it is classified. An open or queued record always has class 0 and no flags, so the shared field loses nothing. A commit of the classifier rewrites the head alone. The pool word of a slot holds the other 50 bits of the control part and the sums. The pool has one read port, which the two operand ports share as in section 5.11, and between rows it serves the classifier at the slots that the queue entries carry.

The link table holds the generation and parent of every label, the release table the slot in which a label was closed or absorbed, and the state table the state, class and flags of every root. A look-up reads the link and release entries of its label and, a cycle later, the link and state entries of the parent, so the link table is kept in two copies. The accumulator log takes 70 TRELLIS_DPR16X4, the result queues 30 and the classifier queue 56.

A classifier entry holds the label, the generation, the area and the five sums of one feature of the batch. The entry flags hold its set tag, truncated and step flags and the outcome of the serif test of row 6, which is made from the register set of its tag in the two cycles after the entry arrives, before the entry can start. The block steps read the area and the sums straight from the entry of the issuing feature. The value files hold A squared, P, Q, R, p - Tw, p - Tl and r for the first operand, and 12, the four limit terms, q - Tw, q - Tl and r for the second, so each is read once per cycle. The results are kept in two banks, one written by the running batch while the engine commits the other.

5.10.1 Record pool
^^^^^^^^^^^^^^^^^^

A record takes a slot when its feature gets its first pixel. The slots not used since reset are issued first, in order, and after them the spare slot list supplies the slots that were given back, first in first out, so neither needs a sweep after reset. The slot travels with the record through the accumulator and its log, and an eviction writes the pool word at that slot. A slot is given back in the cases of the next table, at most one in a cycle, because the two cycles of a union run no other column.

=================================================  ==========================
Event                                              Slot given back
=================================================  ==========================
feature classed large (section 5.6)                its own
feature given a provisional class                  its own
close with the overflow flag of an open root       its own
union of two open features                         the absorbed feature's
union of an open and a queued or classified one    the open feature's
entry read from the pool by the classifier         the entry's
=================================================  ==========================

A queued feature keeps its slot until its batch has read the pool word, so every entry of the classifier queue carries its slot. A returned slot is written to the spare list in the next cycle and can be issued two cycles after that. A feature queued while its record is in the accumulator has newer sums than its pool word. Its record carries a hold flag, and its eviction writes the pool word as for an open record. A queued or classified record read back from the tables never writes its pool word, because its slot may have been issued again.

The slots in use are bounded as follows. At the column c of a row, an open feature either holds a run of the current row that starts at c or before, or has not closed yet, and then its last run of the previous row ends at c - 1 or later (section 6.5). Runs of one row start and end at least two columns apart, so at most floor((c - 4) / 2) + 1 features are of the first kind and at most floor((540 - c) / 2) + 1 of the second. Their sum is at most 536 / 2 + 2 = 270 for every c. The classifier queue holds at most 128 features, each with its own slot, and a feature that finds the queue full keeps none. At most three returned slots are on their way to the spare list. The pool therefore never holds more than 270 + 128 + 3 = 401 slots, and 111 of the 512 are margin.

A feature that finds no slot at its first pixel is classed 7 with the uncertain flag at once and never accumulates, so its residuals take the lowest threshold. The engine then asserts feature_fault, and in simulation an assertion stops the run. Simulation also checks that no slot is issued while in use or given back without being issued.

5.10.2 Resources
^^^^^^^^^^^^^^^^

The resources of one stripe are given in the next table, counted with ``yosys -p "read_verilog -DSYNTHESIS <files>; synth_ecp5 -top fdf_feature -nowidelut -noflatten; stat"`` on the files of ``make -C tb/feature_smoke lint``. LUTs are LUT4 plus twice CCU2C.

=======================  =====  =====  =====  ========  ======  ==========
Module                   LUT4   CCU2C  FF     DPR16X4   DP16KD  MULT18X18D
=======================  =====  =====  =====  ========  ======  ==========
record engine            2,698  512    3,108  70        11      0
result and class queues  241    26     68     86        0       0
fine structure           206    23     184    0         1       0
top and slot tracker     131    32     327    0         0       0
labeler core             878    87     876    0         7       0
classifier               748    154    867    77        0       4
=======================  =====  =====  =====  ========  ======  ==========

The estimate for binarization, opening, jog test and statistics is 3,600 LUTs with 12 EBRs beyond the core. The feature path now takes exactly these 12 EBRs (B line buffer 1, records 7, look-up tables 4), although it groups them differently from the estimate, which counted 10 for the statistics and one class table. The look-up reads 33 bits at its label and 24 bits at the parent in the same cycle as the table writes of the executing column, which takes four EBRs however the fields are grouped. The fine structure, the top, the slot tracker and the record engine with its queues take 4,462 LUTs and 156 TRELLIS_DPR16X4, and the engine alone 3,722 LUTs. The moments take no multiplier, because the squares and products of u and v are formed by additions as the row advances.

5.11 Record engine pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record engine holds the statistics of the features. It takes the feature row from the fine structure and the labels, unions and closes of the core, matches them by column, and runs one column per pix cycle, FETCH_DELAY (20) cycles behind the fine row. A feature whose pixels a column touches is loaded into the accumulator, and it stays there while the following columns continue it. It is written back to the record tables when another label is loaded, which is an eviction, and at the end of the row. The stages of a column are listed in the next table, with column c executing in cycle X.

=====  ==============  ==================================================================
Cycle  Stage           Work
=====  ==============  ==================================================================
X-5    match           results of column c taken from the heads of the result queues
X-4    source          operand labels registered, source of each operand chosen
                       (accumulator, record tables or log), head read for port 1
X-3    first read      pool read for port 1 at the slot from its head, head read for
                       port 2 in the slot of column c+1, which never reads
X-2    second read     pool read for port 2, again in the slot of column c+1
X-1    pre-select      control words of both ports from the tables or the log, ages and
                       flags registered
X      execute         pixel, deadline and size checks, close, first cycle of a union,
                       slot issued or given back, RAM sums of port 1 moved to the
                       current base
X+1    union second    union's pixel and column c+1 together, table writes formed,
                       sums operand selected, head write of an eviction
X+2    sums add        accumulator sums, pool write of an eviction
X+3    tables          link, release and state tables written
=====  ==============  ==================================================================

The head arrives a cycle before its pool word and is held for it. The pool address comes straight from the head output, so the second read of each port has no logic in front of its address apart from the select of the classifier's slot between rows.

Port 1 reads the absorbed label of a union, otherwise the label of an ordinary pixel, otherwise the closed label, and port 2 reads the survivor of the union. A close shares its column with a pixel or a union only where the overflow region meets an ordinary region (sections 6.5 and 6.6). The core then reports either the close of an ordinary label beside a pixel of the overflow label, or the close of the overflow label beside an ordinary pixel or a union. The overflow label has no record, and neither its pixels nor its close change the record or class tables, so port 1 takes the ordinary label of such a column, and apart from the counters the column runs as if the overflow event were absent. The close of an ordinary label cannot share its column with an ordinary pixel or a union, because that pixel touches the last run of the closing region and would have continued it. The engine asserts feature_fault if it sees one.

Sums are kept against a base line. In a row taken in slot y, v is 32 plus y modulo 32, and a record whose sums were last updated before the base moved is moved back 32 lines as it is read, which only takes shifts of sum_v, sum_u and area. A union of two open features adds the first part with the union's pixel at X+2 and the second part with column c+1 at X+3, so the sums stage needs one operand. The part in the accumulator is added first, otherwise port 1, whose RAM word arrives a cycle before that of port 2. No eviction falls between the two parts, because column c+1 only continues the survivor.

A record evicted within the last five columns is not yet in the tables when a later column reads it. The control and sums words of the accumulator, with the slot and hold flag, are therefore written every cycle into a 16-entry log in distributed RAM, and the source stage reads the entry of the matching eviction instead of the tables. The head of an eviction is written at X+1, a cycle ahead of its pool word, so that a column six columns later, which reads the head at its X-4, finds it. The sums log takes the adder output, so an eviction by the previous column is already in it, while the control log takes the accumulator register and the control word of that eviction is taken from the accumulator itself. Look-up k is taken while column k+3 executes and sees the tables as they stand after that column. Its link entry is completed from a history of the last three table writes. A release in that history was made in the current row and has not expired, so only a hit is forwarded for the release entry. The answer leaves six cycles after the request.
