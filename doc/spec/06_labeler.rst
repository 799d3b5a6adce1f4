6 Streaming union-find labeler
------------------------------

The labeler core gives every 8-connected region of a binary pixel stream a
label in a single pass, at one pixel per pix cycle, and reports every union of
two regions and every close of a region together with its statistics. The
feature labeler and the residual blob labeler each hold one core per stripe.
Labels live in a 1,024-entry equivalence table. A label that is freed waits in
quarantine for a fixed number of lines before a first-in first-out free list
hands it out again, and every label carries a generation count. The pixel
stream is never stalled. Hazards between the read of an equivalence entry and
a union decided in the two cycles before are removed by forwarding, and the
survivor rule together with a per-run final-root lookup keeps every lookup to
one hop through the table, so no chain of absorbed labels has to be followed
inside the loop.

6.1 Stream and line time
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes one stripe line at a time. Pixel slot c (0 to 543) carries
stripe column c. Only the active columns are labeled, and all other columns
are treated as background. The two instances differ in their active range, as
the following table shows.

=======================  ==============  =======  =====================
Instance                 Active columns  Columns  Runs per line, at most
=======================  ==============  =======  =====================
Feature labeler          4 to 539        536      268
Residual blob labeler    16 to 527       512      256
=======================  ==============  =======  =====================

A line takes at most 576 cycles, 544 pixel slots followed by 32 end-of-line
slots (6.11). Every event is stamped with the line number and with the pixel
slot whose decision produced it. Lines are counted in line time, that is in
lines processed by the core, whatever the gap between them. The aligner's
blank lines are ordinary lines, so open regions close on them.

6.2 Runs, windows and labels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run is a maximal sequence of set pixels of one line inside the active range.
Runs are numbered 1, 2, ... from the left in every line, and the number is
the run index (9 bits). The above pixel at column x is the pixel of the
previous line at column x, and it is background outside the active range. The
decision for pixel slot c sees a window of three above pixels, north-west
(c-1), north (c) and north-east (c+1), and the run that holds pixel c-1 of the
current line.

Label 0 is background. Labels 1 to 1,022 are ordinary labels, and label 1,023
is the overflow label (6.6). Every open region has exactly one root label.
Every ordinary label is at any time in exactly one of three states: free,
quarantined, or the live root of one open region. A label that is absorbed by
a union leaves the live state at once and enters quarantine.

6.3 Decision rules
~~~~~~~~~~~~~~~~~~

Set pixels are processed in slot order, and each one takes the following
steps.

1. Run start. If the pixel starts a run, the run joins the region of the first
   of north-west, north and north-east, in that order, whose root is an
   ordinary label. If none has one but one of them holds the overflow label,
   the run joins the overflow region. Otherwise the run takes the label at the
   head of the free list, or the overflow label when the free list is empty.
2. Union. If the north-east pixel belongs to a region other than the run's
   region, the two regions are joined, unless one of them is the overflow
   region (6.6).
3. Contribution. The pixel's statistic contribution is merged into the run's
   region (6.7), and the region's edge flag is set if the pixel lies in the
   first or last active column.

At most one union can happen per slot, because a north-east pixel that is not
new to the window belongs to a region that the run has already met. Two unions
are at least two slots apart.

The survivor of a union is the region that holds the lower-numbered run of
the current line. When the north-east region holds no run of the current line,
the run's own region survives. The comparison is a 9-bit compare of the two
regions' leftmost run indices, each valid only when its line parity stamp
matches the current line, and ties cannot occur. The rule keeps the root of
every region equal to the first label of its leftmost run in the current line,
which is what the final-root lookup of 6.4 relies on.

A union has the following effects.

* The equivalence entry of the absorbed root points to the survivor. Its
  generation is kept.
* The absorbed label enters quarantine, and a union event is issued (6.8).
* The edge and overflow flags of the survivor become the OR of both regions.
* The statistics are merged, with the survivor's record first (6.7).
* The leftmost run of the absorbed region, if it lies in the current line,
  gets the leftmost run of the survivor as its parent in the run table.

6.4 Final roots and the one-hop lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a run ends, its entry in the run table holds either its parent run or,
when it has none, the label it started with. A run gets a parent when it
starts inside a region that already holds a run of the current line, or when
its region is absorbed while it is that region's leftmost run. A parent always
lies further left.

During the next line the final root of run t is the final root of its parent,
or its own first label when it has no parent. Because every parent lies to the
left, the final roots are computed in column order a few slots ahead of the
window, so no end-of-line pass is needed and the work takes one run-table read
and one final-table read per run.

An above pixel is resolved in one hop. Its final root F is the root of its
region at the end of the previous line. If F is still a root, the pixel
resolves to F. Otherwise F was absorbed during the current line and its entry
names the survivor, which is the current root. The survivor of a union that
absorbed F is never absorbed itself while F still has above pixels to the
right of the window. A region that absorbs it later would have to reach the
window from further left without touching F's above pixels, and in the plane
that path either crosses F's region or runs under one of its pixels, which
would have joined F earlier. The functional model asserts the one-hop property
on every lookup.

Survivor rules that were tried and dropped are listed in 6.13 with the
patterns that break them.

6.5 Close
~~~~~~~~~

After the decision of slot c, a region closes at slot c when all of the
following hold.

* Above pixel c-1 is set and above pixel c is background, so an above run
  ends at column c-1.
* That run is the last run of its region in the previous line, as recorded in
  the last-run table.
* The region was not continued, that is its final root was not absorbed in the
  current line and holds no run of the current line.

A close issues a close event (6.8) with the root, its generation, the edge and
overflow flags and the statistics record, and puts the root into quarantine.
The labels that the region absorbed earlier are already in quarantine. Above
runs are at least two columns apart, so there is at most one close per slot.
When a slot has both a union and a close, the union comes first. The last
possible close slot is the last active column plus one (540 and 528), which
is still a pixel slot.

6.6 Free list, quarantine and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Free and quarantined labels share one first-in first-out queue. A freed label
is appended to the tail, in event order, and within one slot the absorbed
label of the union comes before the root of the close. A count of free labels
marks how many entries at the head may be allocated. Labels freed during line
y are added to the free count at the end of line y+Q, so they can be
allocated from line y+Q+1 on. Q is counted in lines processed and is the
parameter QUARANTINE of the core (6.10.1), 48 for the feature instance (5.9)
and 42 for the blob instance (7.4). After reset the queue holds labels 1 to
1,022 in increasing order, all free, and every generation is 0.

The generation of a label is 6 bits wide. It is incremented modulo 64 whenever
the label is allocated (the overflow label when an overflow region starts).
Between two allocations of the same label at least Q+1 lines pass, one line of
life and Q lines of quarantine, so a generation can only repeat after 64 (Q+1)
lines, which is 3,136 lines for the feature instance and 2,752 for the blob
instance. Both are longer than the 2,048 lines within which every record must
leave after its blob closes, so a part identifier held by the stitch or the
record builder cannot alias. In practice
the first-in first-out order reuses a label only after the other 1,021 have
been used. Six bits also fill the 18-bit equivalence word exactly.

When a run start finds no neighbor and an empty free list, the run takes the
overflow label. The overflow region stands outside the union-find and follows
the rules below.

* It is never absorbed and never absorbs. It has its own generation, root
  state and statistics record, and its close event carries the overflow flag.
* A run whose neighbors at its start include an ordinary region joins that
  region, and the region is flagged overflow if any neighbor was in the
  overflow region. A run whose only neighbors are in the overflow region joins
  the overflow region.
* When an ordinary run meets the overflow region at north-east, the run's
  region is flagged. When an overflow run meets an ordinary region at
  north-east, that region is flagged. No union takes place and no statistics
  are merged.
* The overflow flag travels with every later union and is reported at close.
  The overflow label is never put into quarantine, and a new overflow region
  can start once the old one has closed.

So unrelated regions are merged only inside the overflow region, and every
region that touched it carries the flag. Downstream, the flag resolves to the
lowest threshold.

6.7 Statistics
~~~~~~~~~~~~~~

The core does not interpret statistics. It is given one contribution record
per pixel, which is the record of a one-pixel region, and a merge function
that adds an absorbed record into a survivor record. The order of merges is
fixed as follows, because a merge that keeps a peak and its position resolves
ties by order.

* A run that joins an existing region starts its accumulator with that
  region's record. A run with a new label starts with the pixel's
  contribution, and that pixel adds nothing more.
* Every further pixel merges its contribution into the accumulator, after any
  union of that slot.
* A union in which the run's region survives merges the other region's record
  into the accumulator. When the north-east region survives, the accumulator
  is merged into that region's record, which becomes the new accumulator.
* At the end of the run the accumulator is written to the root's record. A
  close reports the root's record.

The feature path keeps its moments relative to the stripe origin in x and to
the record's latest line in y. Every record carries the parity of its latest
line, and y is the age of a pixel in lines, counted upward from that line. In
the core's merge order the two records of a merge are never more than one line
apart, because an open region has pixels in the line above and is touched in
every line it continues. Advancing a record by one line is done with adders
only (sum of y plus area, sum of y squared plus twice the sum of y plus area,
sum of xy plus the sum of x, height plus one), so no multiplier is needed on a
union. Moments relative to each region's first pixel would need three
products on every union for the y shift alone, and seven for a shift in both
axes. The blob path keeps its bounding box and peak position in the same
relative form.

6.8 Events and the per-pixel label
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The union event carries the fields in the following table. The stitch must be
told of every union whose absorbed label carries the edge flag, and it filters
on that bit.

=====================  =====  =================================================
Field                  Bits   Meaning
=====================  =====  =================================================
line                   32     line number of the decision
slot                   10     pixel slot of the decision
absorbed               10     absorbed root
absorbed generation    6
survivor               10     surviving root
survivor generation    6
edge                   1      absorbed region touched the first or last column
=====================  =====  =================================================

The close event carries the fields in the next table. Records downstream are
numbered in close order, which is slot order within a line.

=====================  ======  ================================================
Field                  Bits    Meaning
=====================  ======  ================================================
line                   32      line number of the decision
slot                   10      pixel slot of the decision
label                  10      root of the closed region
generation             6
edge                   1       region touched the first or last column
overflow               1       region met the overflow region
statistics             varies  record as defined by the instance
=====================  ======  ================================================

For every set pixel the core outputs the root of its region after that
pixel's decision, or 1,023 in the overflow region. A consumer that holds a
label L with generation g from line y resolves it as follows. The lookup is
stale if L is free or its generation is not g. Otherwise the parent pointers
are followed from L to a root, whose generation is reported, together with
whether that root has already closed. The lookup is defined until the end of
line y+Q, because every label on the path was absorbed or closed after line y
and stays in quarantine for Q lines. The path length is not bounded by the core, so
the class table look-up of section 7 follows one parent pointer at most: the
label must be a root or its parent must be one. A longer path, like a stale
generation, makes the label uncertain, and the downstream rule then applies the
lowest threshold. The model and the hardware use this same rule.

6.9 Tables
~~~~~~~~~~

The tables of the core are listed per instance in the following table. Every
table is a DP16KD used without its output register. The feature instance
keeps no statistics in the core, because the feature path holds its moments
in its own table (5.5). The blob instance keeps the 137-bit record of 6.10.1
and the edge flag of the region in one word.

================  ==================  ===============  ===================  =======  ====
Table             Index               Width            Mode                 Feature  Blob
================  ==================  ===============  ===================  =======  ====
Equivalence       label, 1,024        parent 10,       1K x 18, read A,     1        1
                                      root 1           write B
Root state        label, 1,024        leftmost run 9,  1K x 18, read A,     1        1
                                      stamp 1,         write B
                                      overflow 1,
                                      edge 1,
                                      generation 6
Statistics        label, 1,024        none, or         1K x 18 each,        0        8
                                      record 137 and   read A, write and
                                      edge 1           record read B
Last run          parity and label,   run 9            2K x 9, read A,      1        1
                  2 x 1,024                            write B
Run table         parity and run,     parent flag 1,   1K x 18, read A,     1        1
                  2 x 512             link 10          write B
Final root and    run, 512, and       label 10, or     1K x 18, read A,     1        1
quarantine ring   line, Q+1           count 10         write and ring
                                                       read B
Row buffer        column, 544         run index 9      1K x 18, read A,     1        1
                                                       write B
Free queue        position, 1,024     label 10,        1K x 18, read A,     1        1
                                      generation 6     write B
Total                                                                       7        15
================  ==================  ===============  ===================  =======  ====

The totals are those of the out-of-context run of 6.10.1, and section 13
counts them into the image. The per-line count of freed labels for the
quarantine is a (Q+1)-entry ring of 10-bit counters, kept at addresses 512 and
up of the final-root table. Port B writes the count of line y at the end of
line y and reads the entry due at the next line end in the cycle after.
Neither cycle writes a final root, because the last final root of a line is
written at least 6 cycles before its line end and the first of the next line
at least 4 cycles after it (6.10 and 6.11). The word read stays on port B
through the final-root writes of the next line, as on the statistics table.

Port B of the statistics table writes the accumulator and the run's edge flag
at a run end, in D+1, and in every other cycle it can take a record read for
the blob path (6.10.1). The port is in NORMAL write mode, so the word of a
read stays on its output through later writes until the next read. Run ends
are at least two slots apart, so a record read waits at most one cycle.

6.10 Pipeline
~~~~~~~~~~~~~

Pixel slot c enters the core in cycle T and is decided in cycle D = T + 7.
The work for the north-east pixel c+1 of that decision is spread over the
cycles before it, and the merge of statistics and the outputs follow it, as
the following table shows. Labels and events therefore leave 9 cycles after
their pixel entered. The row buffer, run table, final-root and last-run reads
only touch data of the previous line, which does not change during the
current line, so they need no forwarding. A final root is written at least
two cycles before a later run reads it as a parent, because runs are at
least two columns apart.

=====  ==========  ===========================================================
Cycle  Stage       Work
=====  ==========  ===========================================================
D-6    Row buffer  read the run index of column c+1
D-5    Run table   read parent flag and link
D-4    Final root  read the parent's final root, or take the link
D-3    Fetch       read the last-run table and the equivalence entry at F,
                   write F to the final-root table
D-2    Resolve     one hop, forwards F1 and P, read root state at the root
D-1    Advance     forward A, read statistics at the root, compare the
                   entering root with every root that the decision in
                   progress can leave
D      Decide      forward F2, window update, decision, write of the
                   root-state table
D+1    Merge       statistics merge, writes of the equivalence,
                   statistics, row buffer, run table and last-run table
D+2    Output      labels, unions and closes
=====  ==========  ===========================================================

A read issued in cycle k returns data in cycle k+1. The root-state read sees
the writes of every decision made before cycle k. The equivalence word of a
decision is written a cycle after it, so the equivalence read sees the
decisions made before cycle k-1, and forward P adds the word of the decision
in cycle k-1. The equivalence read therefore misses the decisions of slots c-3
to c-1, and the root-state read misses slots c-2 and c-1. The forwarding paths
in the next table make the pipeline behave as the sequential rules of 6.3 to
6.5. No other bypass exists and the pipeline has no stall.

====  =====  ==================================================================
Name  Cycle  Rule
====  =====  ==================================================================
F1    D-2    If the final root equals the label absorbed at slot c-3, take
             the root of slot c-3's run instead.
P     D-2    Otherwise, if the final root equals the address of the
             equivalence word written in D-3, which is the word of slot c-4,
             take that word instead of the table's.
A     D-1    From slot c-2: an absorbed label is replaced by that slot's run
             root. A root equal to that run root (run still open, or just
             written back) takes leftmost run, stamp, flags and generation
             from the run registers and counts as continued. A region
             flagged by an overflow run takes the root-state word that was
             written.
F2    D      From slot c-1: the same as A, except that a flagged region only
             gets its flag.
W     D      Window pixels north-west and north hold a root, root state,
             statistics and a continued bit. Every decision renames an
             absorbed root to the survivor, refreshes all window entries of
             a root written back at a run end, marks the entries of the
             run's region as continued, and sets the overflow flag it wrote.
====  =====  ==================================================================

F1 compares the final root F, which is held in a register, with the registered
absorbed label, because by 6.4 an entry that is not a root already names the
current root. P compares F with the registered address of the delayed write.
A DP16KD read in the cycle that writes the same address returns an undefined
word, and the tables are built without collision logic. Each such read is
overridden: the equivalence word, which can meet the delayed write of slot
c-4, by P, the root-state word by A (a run end writes the run root, and a flag
write is forwarded whole), and the statistics word by A as well, because the
only write-back in the cycle of its read is the run end of slot c-2. F1 takes
precedence over P. The simulation model of the tables returns a
wrong word in a collision, so that a missing override fails the smoke test.

The pipeline first specified read the equivalence table in D-2 and resolved
in D-1, with the forwards of slot c-2 in the resolve stage. The read and the
resolve stage were moved one cycle earlier and the forwards of slot c-2 given
their own stage A, so that the root-state word feeds only the registers of
stage A and every path of the decision starts from a register. The change is
model-checked (6.12).

The decision compares no label with another in cycle D. F2 is worked out in
D-1, where the entering root is compared with every root that the decision
in progress can leave (its run root, the roots of the window entries, the
head of the free list and the overflow label), and that decision picks the
result. The relations among the window roots (same region as the run, as
each other and as the entering pixel) are carried the same way, because a
root that joins the run's region equals the run root afterwards and every
other root keeps its relations. The survivor comparisons of leftmost runs
are made for every case in parallel.

The root-state table is written in D. The equivalence word is registered in
D and written in D+1, so that the survivor compare and select end in
registers rather than at the block RAM's data inputs, and P stands in for the
write in the cycle between. The row buffer, the run table and the last-run
table are read only in the next line, so their writes are registered and land
in D+1. At least 7 idle cycles must separate
the last pixel of a line from the first pixel of the next, which is well
inside the 32 end-of-line slots of 6.11.

The statistics do not feed any decision and are merged in D+1. The statistics
word is read in D-1 from the registered root, so it sees every run end
written back before D-1. The run's record, the other region's record at a
union and the pixel's record are merged in one step by comparators that work
in parallel, which gives exactly the sequential merge of 6.7 in its order. A
record that is not merged is left out, so a slot without a set pixel returns
the accumulator unchanged and no multiplexer follows the merge. The summed
and ORed fields of the other and pixel records are cleared as they are
registered in D when the record is not merged, so the valid flags reach only
the comparisons. The peak compare reads the signs of four differences formed
side by side (f both ways, line, and line with column), so it needs no
equality tree. A continuing run merges into the accumulator. A starting run
merges into a join record, which is chosen in D from the window copies, the
entering word, the overflow record or, for a new label, the pixel's record,
and registered. Its selects use window registers only, with their own copies
of the window's ordinary and overflow flags, and the table word enters through
the last multiplexer. When the joined entry belongs to the region of the last
run (refreshed, or taken by A or F2), the merge takes the accumulator instead,
which still holds that run's final record in D+1, because a run only starts
after a slot without a run. The accumulator loop therefore holds one
multiplexer and the merge. The select of that multiplexer is registered once
per field group of the record to keep its fan-out local, and the flag for the
accumulator case is formed from the same flag copies as the join record
selects, not from the decision.

The window keeps a lagging copy of every record. The copies are refreshed
from the accumulator, one merge late, because a copy is used only at a run
start, and the run end before that start refreshes every copy still in the
window with the run's final record. A closing region was not touched in the
line, so its copy is the word read from the table.

Only the feature references depend on the merge order. The entering
record's references are compared with the pixel's in D, once as read from the
table and once from the accumulator, and the take of A or F2 picks one result
in D+1. The table word leaves its block RAM late, so its compares are
registered in byte halves, which are joined in D+1. From these the merge forms
a joined list of at most two references without the base. The base
references are compared with the entering and pixel references, and the kept
second reference is chosen last, by whether the base's first reference heads
the joined list.

Each table needs at most one read and one write per cycle, as the following
table shows. Two frees can fall in one slot (a union and a close), so the
free queue has a one-entry holding register, and since unions and closes are
each at least two slots apart it never holds more than one label.

==============  ==============================  =================================
Table           Read                            Write
==============  ==============================  =================================
Equivalence     fetch, every above pixel        union, allocation
Root state      resolve, every above pixel      run end, overflow flag by an
                                                overflow run
Statistics      advance, every above pixel      run end, in D+1
Last run        fetch, every above pixel        run end, in D+1
Run table       every above pixel               run end, parent at a union,
                                                in D+1
Final root      parent lookup, ring entry       fetch, every above pixel, ring
                after the line end              entry at the line end
Row buffer      column c+1                      column c, in D+1
Free queue      entry after the head            freed labels
==============  ==============================  =================================

The equivalence word holds the parent and the root bit. The generation and
the edge flag of a root are kept in its root-state word, next to leftmost
run, stamp and overflow flag, because the decision needs them for the
resolved root and not for the final root. The free queue holds every label
with its generation, so an allocation needs no table read. It is read one
entry beyond its head, so the next head is ready two cycles after an
allocation, and allocations are at least two slots apart.

6.10.1 Core ports
^^^^^^^^^^^^^^^^^

The core is the module ``fdf_labeler_core`` in the pix domain, with the
parameters in the following table. The module ``fdf_labeler`` is the same core
with the record read port tied off, and the feature path and the unit
testbenches of the core use it.

=============  ======================================  ===================
Parameter      Meaning                                 Feature / blob
=============  ======================================  ===================
FIRST_COLUMN   first active column, at least 1         4 / 16
LAST_COLUMN    last active column, at most 542         539 / 527
QUARANTINE     Q in lines, 0 to 63                     48 / 42
STATISTICS     record kind, ``"none"`` or ``"blob"``   none / blob
STAT_WIDTH     record width, 1 for none, 137 for blob  1 / 137
=============  ======================================  ===================

Q is a parameter rather than a register, because both instances use a fixed
value (5.4 and 7.4). The ports are listed in the next table. The outputs of
one slot leave in the same cycle, and a union and a close of one slot are
both present, the union first by 6.5.

===========================  ==========  ==========================================
Port                         Width       Meaning
===========================  ==========  ==========================================
pix_clk                      1           pix clock
pix_rst                      1           synchronous reset
pixel_valid                  1           a pixel slot is on the port
pixel_first                  1           slot 0 of a line, after which the other
                                         543 slots follow in consecutive cycles
pixel_line                   32          line number, taken with slot 0
pixel_set                    1           the pixel is set, ignored outside the
                                         active columns
pixel_stat                   STAT_WIDTH  the pixel's record
label_valid                  1           a slot's label is on the port
label_first                  1           slot 0 of a line
label_slot                   10          pixel slot
label_root                   10          root after the decision, 0 for
                                         background, 1,023 for overflow
label_generation             6           generation of that root
union_valid                  1           a union event of 6.8
union_line, union_slot       32, 10      line and slot of the decision
union_absorbed               10          absorbed root
union_absorbed_generation    6
union_survivor               10          surviving root
union_survivor_generation    6
union_edge                   1           the absorbed region touched an edge
                                         column
close_valid                  1           a close event of 6.8
close_line, close_slot       32, 10      line and slot of the decision
close_label                  10          root of the closed region
close_generation             6
close_edge, close_overflow   1, 1        flags of 6.8
close_stat                   STAT_WIDTH  the region's record
read_valid                   1           a record read is asked for, held until
                                         taken
read_label                   10          label whose record is read
read_taken                   1           the read is made in this cycle, which
                                         has no statistics write
read_stat                    STAT_WIDTH  the record, from the cycle after
                                         read_taken until the next read
read_edge                    1           edge flag of that record
===========================  ==========  ==========================================

A record read of label L returns the record and the edge flag that the last
close of L reported, as long as L has not been reissued since. The core
writes the word of a label only at a run end of that label, so the word stays
as the close left it until the first run end after L is reissued, which is
Q + 1 lines after the close at the earliest (6.6). The overflow label is not
quarantined, and its word can be rewritten in the line of its close. In
simulation the core reports with ``$error`` a record read of a label whose
word was written after its last close. With ``"none"`` the read port returns
zero.

After reset the free list holds labels 1 to 1,022 in order, every generation
is 0 and no label is quarantined. A line cut by a reset leaves no state, and
the first line after it sees an empty line above. The core keeps no records
when STATISTICS is ``"none"``, and close_stat is then zero. The feature path
uses that kind, because it holds its moments in its own table (5.5). With
``"blob"`` the record is the one of 7.4, packed as in the next table.

===========  =======  =====================================================
Field        Bits     Rule on merge
===========  =======  =====================================================
area         15:0     sum, saturating at 65,535
top          31:16    earliest line
bottom       47:32    latest line
left         56:48    smallest column
right        65:57    largest column
peak         75:66    largest f, then earliest line, then smallest column
peak line    91:76    line of the peak
peak column  100:92   column of the peak
first ref    117:101  valid 117, generation 116:111, label 110:101
second ref   134:118  valid 134, generation 133:128, label 127:118
crowded      135      OR, or set by a third distinct reference
set tag      136      OR
===========  =======  =====================================================

Lines are kept modulo 65,536 and ordered by their difference, which is exact
while a blob is under 32,768 lines tall. A contribution must have a zero
word for a missing reference, and its second reference must be valid only
with the first and differ from it.

The core alone was counted with
``yosys -p "read_verilog -DSYNTHESIS rtl/labeler/*.v; chparam ...; synth_ecp5 -top ... -nowidelut; stat"``,
with the parameters of the blob instance on ``fdf_labeler_core`` and those of
the feature instance on ``fdf_labeler``. The counts are given in the next
table. The distributed RAM of the blob instance delays the pixel's record by
8 cycles.

================  =======  =====
Resource          Feature  Blob
================  =======  =====
LUT4              832      2,579
CCU2C             87       229
TRELLIS_DPR16X4   0        35
TRELLIS_FF        860      1,978
DP16KD            7        15
MULT18X18D        0        0
================  =======  =====

Timed alone out of context at 100 MHz with the nextpnr command of
``make -C tb/labeler_smoke ooc`` on seeds 1 to 4, the feature configuration
reaches 116.5, 120.4, 121.2 and 112.9 MHz and the blob configuration 114.7,
103.5, 114.5 and 112.0 MHz. That run uses ``fdf_labeler``, so the read port
is timed only in the blob path, which reaches 103.7, 107.2, 112.0 and
111.9 MHz on the same seeds (commit b19a14f, runs/ooc_labeler.md section 13
and runs/ooc_blob.md section 14). The worst
path of the feature configuration runs from the registered absorbed label
through F1 and the forward select to the root-state read address (6.14).

6.11 Line-time schedule
~~~~~~~~~~~~~~~~~~~~~~~

The cycles of one line are used as the following table shows. No serial
end-of-line work depends on the data, so the schedule is the same for every
line and the functional model needs no cycle count beyond the slot.

============  ================================================================
Slot          Work
============  ================================================================
0 to 543      pixel decisions, unions and closes, each 7 cycles after its
              pixel entered (6.10). Slots outside the active range decide
              background, which ends runs and closes regions.
line end      in the cycle after the decision of slot 543, the run table and
              last-run banks swap (line parity flips), the free count grows
              by the labels freed in line y-Q, and the count of labels freed
              in line y is written into the quarantine ring
544 to 575    no pixel enters. The next line's slot 0 may enter after 7 of
              these cycles (6.10).
============  ================================================================

6.12 Model check
~~~~~~~~~~~~~~~~

The pipeline of 6.10 is modeled cycle by cycle in Murphi, with the
equivalence, root-state, statistics, last-run, run, final-root and row-buffer
tables, the free queue, the quarantine ring, the window, the pipeline
registers and forwarding paths F1, P, A, F2 and W, and nothing else. The
equivalence word is written in the step after its decision, and a read of
that label in the same step returns a wrong word (root bit inverted, no
parent), which only P covers. The statistics word is read in the advance stage at the registered root and
written back in the cycle after the run end, so a read of the root written
back by slot c-2 collides with that write and returns a wrong word, as the
simulation model of the table does. Only A covers it. Frees are counted a
cycle after their decision, the count of a line enters the ring at the line
end, and the entry due at the next line end is read in the cycle after and
held in a register. The input pixel is chosen freely in every active slot. The
idle slots after the last active column, the line end and the idle slot 0 of
the next line are taken as one step, because no input is chosen in them. A
sequential shadow computes the true 8-connected components of the image seen
so far. The model is checked at the size in the following table.

============================  ==========================================
Parameter                     Value
============================  ==========================================
Active columns                5 (slots 0 to 7, slots 0, 6 and 7 idle)
Ordinary labels               3, plus the overflow label
Runs per line                 3
Quarantine Q                  1 line, a ring of 2 entries
Statistics                    area modulo 2
Lines                         unbounded, line parity only
============================  ==========================================

Slot 7 is needed because a close in slot 6 is counted in the next cycle, and a
count that falls on the line end is dropped. The core has three such slots
after its last close slot (540 for the feature instance). The parameter range
of 6.10.1 allows LAST_COLUMN = 542, at which a close in slot 543 would be
dropped from the count in the same way and its label would leave quarantine
one batch late.

The checks are the following.

* Ownership. Every ordinary label is free, quarantined or live, the queue holds
  exactly the free and quarantined labels once each with the free ones at the
  head, a live label is a root, and at the end of every line every live label
  is the final root of a run of that line (no leak).
* Quarantine. At every line end a queued label is free exactly when it was
  freed Q or more lines before, and an allocated label was freed at least
  Q+1 line ends before.
* Data. In every decision two window pixels have the same root exactly when
  they lie in the same true component. Every close is of a component that did
  not continue, happens once, and reports its true area. At the end of a line
  every component that did not continue has closed. The one-hop lookup always
  reaches a live root.
* Order. At most one union and one close per slot, the union first. Events
  leave at their decision, so slots are in order.
* Deadlock. Rumur's deadlock detection, and the pixel transition is enabled in
  every active slot, so the pipeline always accepts the next pixel.

Data checks are suspended on a path from the first overflow until the end of a
line at which the overflow region is closed and no live region carries the
overflow flag. Ownership, quarantine, order and deadlock are checked on every
path.

``make model`` passes, and its results are given in the next table, with the
model before the retimed statistics read and ring for comparison. Both were
run on 3 threads on a machine shared with other jobs.

==============================  ==========  ===========  ==========
Model                           States      Rules fired  Time
==============================  ==========  ===========  ==========
Before, statistics read at D-2  43,325,568  60,428,952   229 s
Retimed core                    31,271,032  48,374,447   217 s
Delayed equivalence write       31,292,416  48,403,967   193 s
==============================  ==========  ===========  ==========

P never acts at this size. The read that meets the delayed write of slot c-4
is that of above pixel c+1, and a union whose absorbed root is the final root
of an above pixel cannot be decided before column 2, so the read would be that
of pixel 7. A copy of the model at 7 columns without P stops on the assertion
that one hop reaches a root after 7,859 states, with the image below. The new
label at column 2 absorbs the region of the first line, and its word is
written in the cycle of the read for above pixel 7::

   ..#####
   ##.....

With P, the 7-column copy passed searches bounded to 18, 27 and 36 steps
(13,849,173 states at 36, in 88 s), which is deeper than the 13 steps of the
trace but not a proof. The full 7-column search does not finish within the
time limit, and the copy is not part of ``make model``.

The retimed model has fewer states because the tail of the line is one step, but
each state costs more, so the margin to the 300 s limit of the target is still
small. An earlier form of this model, with slot 7 as a step of its own,
explored 54,936,848 states in 272 s. The pipeline first specified explored
43,322,976 states in 239 s. For that pipeline, a run at 4 columns and 4 labels
(statistics modulo 4) explored about 4.1 million states in about 35 s but
could not reach findings 4 and 5 of 6.13, and a run at 6 columns and 4 labels
did not finish within 300 s.

``make -C formal fault MODEL=unionfind SWITCH=<name> VALUE=<value>`` runs a
copy of the model with one switch set and passes only on a counterexample. The
switches flipped on the current model gave the results in the next table.

=====================  ==================================  ======  =====
Switch                 Counterexample                      States  Time
=====================  ==================================  ======  =====
RECORD_TAKE_A = false  closed area matches, 4 lines        63,005  1 s
LAST_SLOT = 6          quarantine ends exactly Q lines     4,656   0 s
                       after the line of the free,
                       3 lines
=====================  ==================================  ======  =====

The three checker threads race, so the states explored before a counterexample
and the trace found vary between runs. A second run of each found another
trace of the same assertion, after 196,321 and 9,345 states. In the first
trace without the take of A, the run that ends at slot 2 of the third line
below writes its record back in the cycle in which the statistics word of
above pixel 5 is read, and the run that starts at column 5 joins the region
with the wrong word. The region then closes in the fourth line with an area
other than its true 7 pixels::

   .#.#.
   .##.#
   #...#
   .....

In the first trace with LAST_SLOT = 6 the region of ``...##`` closes in slot 6
of the next line, its free is dropped at the line end, and its label is still
quarantined at the end of the line after.

The target was also seen to fail, on earlier forms of the model, with the
forwarding of F2 removed (assertion on the window), with the rename of A
removed (assertion on the advanced root, after 1,374 states), with the take of
A removed (close of a region that continued, after 7,136 states), with the slot guard shortened so that no transition is enabled
(deadlock), with the time limit set to 5 s, with no model in the directory and
with ``rumur`` missing. These were not repeated on the current model.

The model leaves out the generation and edge fields, statistics other than an
area checksum, the event payload beyond its order, Q other than 1, the free
queue holding register, the multi-cycle timing of the static lookups (row
buffer, run table, final root and last run are read in one step three cycles
ahead), the registered writes of the row buffer, run table and last-run table,
read collisions on the root-state word (the model reads the old word), and the comparisons that the RTL makes a cycle ahead for F2 and the
window relations (the model compares labels in the decision). It merges
statistics in the decision, so it leaves out the one-cycle delay of the merge,
the registered join record and the window copies refreshed one merge late. F2
and W take the record after the previous decision, where the core takes the
accumulator one merge late and relies on the lagging copies. The overflow
record is read from the table once the run end has been written, where the
core keeps it in a register. The ring is kept apart from the final roots, so
the sharing of port B is not checked, and the invariants are not checked
between the steps that form the tail of a line. Resets, consumer lookups and
more than one stripe are left out too. Forwarding that only matters at more
than 5 columns is not exercised. The parts left out of the statistics path are
covered by the smoke and unit testbenches, the ring with quarantines of 0, 1,
42 and 48 lines.

The functional model (6.15) was compared during design with a flood-fill
labeling on random, structured and nested-arch images and on every image of
5 x 4 and 4 x 5 pixels. That comparison is not part of the repository.

6.13 Model findings
~~~~~~~~~~~~~~~~~~~

Each finding below is a pixel pattern that broke an earlier form of the design.
Each is a directed case of the unit testbench ``tb/unit_labeler``, run on both
instances, and so is the first counterexample of 6.12 without the take of A,
at six column offsets. The patterns of findings 3 to 5 were drawn for the pipeline first
specified, and in the RTL they take other forwarding paths, so the testbench
also sweeps an absorbed region and an overflow flag across every distance. Rows are lines from top to bottom, ``#`` is
set, and the active range starts at the left edge of the pattern unless said
otherwise.

1. First-seen survivor, chain of three. With the rule that the region seen
   first in the line survives, three nested arches closed one by one in the
   line below leave the run under the inner arch three hops from its root.
   Expected: one region, closed once, area 68::

      ####################
      #..................#
      #...############...#
      #...#..........#...#
      #...#...####...#...#
      #...#...#..#...#...#
      ..#....##...###.###.
      ...#####............

2. Run-label survivor, comb. With the rule that the run's own region always
   survives, a comb whose gaps each hold a separate region, met by one short
   run per gap, adds one hop per tooth. The leftmost-run rule keeps every
   lookup at one hop.

3. Forwarding F2 missing. The union at slot 2 absorbs the above region, whose
   next above pixel enters the window at slot 3 with the absorbed label.
   Expected: one region, area 4::

      ..##
      ##..

4. Forwarding F1 missing. The union at slot 2 absorbs the above region, whose
   pixel at column 5 was read from the equivalence table in the same cycle as
   the union. Expected: one region, area 5::

      ..###
      ##...

5. Overflow flag write not forwarded. With 3 ordinary labels and Q = 1 the
   third line starts the overflow region at column 1. Its run meets region A
   at north-east in slot 2 and writes A's overflow flag, while the root state
   of A for above column 4 was read in the same cycle. The run starting at
   column 5 joins A through that stale copy and writes the flag back as
   clear, so A later closes unflagged with an area that misses the overflow
   pixels. Forwarding of the flag write was added (F2, W). Expected: the
   single pixel at the top left closes unflagged with area 1, and A closes
   with the overflow flag::

      #...#
      ..##.
      ##..#
      #..#.
      ..#..

   With 1,022 labels the same case needs an empty free list, for instance a
   line of isolated dots every other column over more than Q lines.

6.14 Open points
~~~~~~~~~~~~~~~~

* Block RAM. The blob record of 7.4 has 137 bits and takes 8 of the 15
  block RAMs of the blob instance (6.9). The image as built does not fit the
  device's block RAM (section 13), and a narrower record is one of the
  savings listed there.
* Timing. Both configurations and the feature and blob paths that hold
  them meet 100 MHz out of context on seeds 1 to 4 with at least 3.5 %
  margin (6.10.1). The equivalence word is written a cycle late, the
  survivor compares take copies of the keys and the merge orders peaks and
  lines by differences formed side by side. The blob path's worst paths now
  start at block RAM outputs of the core, the waiting store and the near
  stage, and at the survivor keys, and the feature path's at the survivor
  keys and in its record engine. About two thirds of each path is routing where no block RAM
  starts it, the figures move by several percent between seeds, and the
  cores have not been placed inside the whole image.
* Lookup depth. A consumer that follows parent pointers (6.8) has no bound on
  the path length.

6.15 Functional model
~~~~~~~~~~~~~~~~~~~~~

The C++17 functional core (``fdf::Labeler``) follows 6.2 to 6.8 exactly and
is the reference for the RTL. It is called once per line with the line's
pixels and contributions and returns the label of every pixel and the union
and close events of that line in slot order. The merge function defaults to
adding every field when none is given.
