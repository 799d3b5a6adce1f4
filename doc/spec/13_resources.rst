13 Resources
------------

The design must fit one LFE5U-85F, which has 83,640 logic cells (LUT4 sites), 208 block RAMs (DP16KD of 18 Kbit) and 156 MULT18X18D multipliers. The image as built does not fit. Synthesized and packed at commit 23cbec5 (``make synth pack``), it needs 84,124 logic cells (100.6 %) and 237 block RAMs (114 %) before the SDRAM ring is added. The per-unit figures below come from ``make synth-units`` on the same commit, which synthesizes the image with its hierarchy kept and counts every module's own cells.

nextpnr packs a LUT4 into one logic cell, a CCU2C into two, and a TRELLIS_DPR16X4 into six (four in RAM mode and two for its write port), and it adds cells at the ends of carry chains. A figure of cells below is LUT4 + 2 CCU2C + 6 DPR16X4, which leaves out the carry-chain ends, so the units add up to 82,266 against the 84,124 of packing.

13.1 Block RAM
~~~~~~~~~~~~~~

The block RAMs of the units as built are listed in the next table. A unit with four copies has one per stripe, and the line stores are one per stripe and stream.

=============================  ========  ======  =====  ======================================
Unit                           Per copy  Copies  Total  Memories
=============================  ========  ======  =====  ======================================
line stores                    3         8       24     11 lines of 544 columns (2.5)
difference and filter          2         4       8      four older lines of d (4.4)
feature labeler core           7         4       28     tables of 6.9
feature record engine          11        4       44     head 1, record pool 5, spare slots 1,
                                                        links 2, release 1, state 1 (5.10)
fine structure                 1         4       4      B line buffer (5.10)
blob labeler core              15        4       60     tables 7, statistics 8 (6.9)
blob path beyond its core      13        4       52     candidate delay 5, tracker 2, waiting
                                                        store 4, top lines 1, queue 1 (7.12)
stitch and record builder      7         1       7      node table 5, queues 2 (8.11)
line status                    3         1       3      slot queue (8.7)
Ethernet host port             6         1       6      record queue 4, clip FIFO 2 (10)
register file                  1         1       1      counter totals (10.8)
total as built                                   237
SDRAM ring, not built          4         1       4      FIFO 2, map 2 (section 9)
=============================  ========  ======  =====  ======================================

The image needs 241 block RAMs with the ring, 33 more than the device holds. The requirement's estimate is 130. The stripes take 196 of them, 49 per stripe, which alone leaves 12 for the line stores, the stitch, the host port and the ring.

Most of these memories are bound by their capacity or by their ports, not by their mapping. A table of 1,024 labels takes one DP16KD per read and write port pair however narrow it is, and the wide records fill their blocks: the feature record pool holds 512 records of 178 bits in 512 x 36 mode, the blob statistics hold 1,024 records of 138 bits in 1024 x 18 mode, because port B of that table also takes record reads (6.9), and the candidate delay holds 16 rows of 512 values of 10 bits. The reductions made so far are listed in the next table.

=========================================================  ======  ======================
Change                                                     Saving  Section
=========================================================  ======  ======================
blob part records read from the core's table, not copied   24      6.10.1, 7.11
feature records in a pool of 512 slots, not per label      16      5.10
stitch node table and queues replanned                     3       8.11
line status slot queue with one read port                  3       8.7
=========================================================  ======  ======================

The savings that are known and not made are listed below with their size over the image. Each of them changes a limit or a record format of this specification, and together they do not close the gap.

* A blob record of at most 108 bits, with its lines kept relative to the record (6.14), in place of 138 saves 8.
* A filter line buffer of 512 x 36 for the core columns, with the 32 halo columns in distributed RAM, saves 4 for about 400 logic cells.
* A record queue of 128 records in the host port in place of 256 saves 2, and holds the stitch sooner in a burst, which halves the burst that 3.7 allows.
* One block RAM for the four boundary queues of the stitch saves 1, with a shared write port that can overflow a stripe's queue.

With all of them the image needs 226 block RAMs with the ring. The labeler paths must therefore be planned again against the device, with fewer labels or narrower records in the blob labeler (a statistics pool of 512 records in 512 x 36 mode needs the record reads moved off port B and the waiting store bounded so that open and waiting parts stay under 512), before the image can be placed whole.

13.2 Multipliers
~~~~~~~~~~~~~~~~

The multipliers of the units as built are listed in the next table.

=======================================  ========  ======  =====  ==========================
Use                                      Per copy  Copies  Total  Run
=======================================  ========  ======  =====  ==========================
filter products, 25 weights (4.6)        25        4       100    filter out of context
feature path, classifier and moments     4         4       16     ``fdf_feature`` count
total                                                      116
=======================================  ========  ======  =====  ==========================

The image uses 116 of the 156 multipliers, and 40 remain. The feature path as built forms its moments without multipliers and uses 4 in its classifier, where section 5.5 gives 3 more for the moments. The requirement's estimate is 112.

13.3 Logic
~~~~~~~~~~

The requirement estimates each unit as given in the next table. The estimate is neither padded nor cut, and it stands beside the logic cells of the units as built, from ``make synth-units`` at commit 23cbec5. The feature labeler row holds the labeler core, the fine structure and the record engine with its queues. The classify row holds the classifier, the association (``fdf_blob_near``) and the waiting store (``fdf_blob_wait``), and the blob row holds the blob labeler core, its merge logic and the rest of the blob path.

===============================  =====  ==========  ==========  ==========  ==========  ==========  ==========
Unit                             Count  Estimated   Estimated   Estimated   Built       Built       Built
                                        LUTs        EBRs        MULT        cells       EBRs        MULT
===============================  =====  ==========  ==========  ==========  ==========  ==========  ==========
link receive and deskew          2      3,000       18          0           5,085       24          0
difference and filter            4      8,800       12          100         4 x 704     8           100
feature labeler                  4      14,400      40          12          4 x 6,269   76          0
residual blob labeler            4      11,200      24          0           4 x 5,088   68          0
classify and re-threshold        4      7,200       16          0           4 x 3,304   44          16
stitch and record builder        1      2,500       6           0           4,506       7           0
SDRAM ring and clip cutter       1      2,500       8           0           not built   4           0
Ethernet host port               1      3,000       6           0           5,879       6           0
register file                    1      none        none        none        1,384       1           0
top, resets, line status,        1      none        none        none        3,952       3           0
slot trackers, event sums
total                                   52,600      130         112         82,266      241         116
===============================  =====  ==========  ==========  ==========  ==========  ==========  ==========

The link row includes the aligner, which the estimate does not list, and the block RAM total includes the 4 of the ring. The four stripes with their slot trackers take 62,588 of the 82,266 cells, and every stripe unit is above its estimate: the feature labeler by 74 %, the blob labeler by 82 % and classify and re-threshold by 84 %. A stripe is about 15,650 cells, so the device leaves 21,052 cells beside the four stripes, against 19,678 used by the rest of the image as built and about 2,500 more for the ring, before the cells that nextpnr adds at carry-chain ends.

Each TRELLIS_DPR16X4 takes six logic cells after packing, and the image holds 1,642 of them (9,852 cells). The feature path alone holds 156 per stripe for its queues, its accumulator log and the classifier's files.

The out-of-context timing of each unit is given in its run record and summarized in the README. The units that are timed at 100 MHz (pix), 173 MHz (rx) and 167 MHz (eth) meet their targets on every seed that was run. The blob path with its core and the feature path pass by 3.5 % to 13 % at commit b19a14f.

13.4 Runs
~~~~~~~~~

The figures of this section come from the commands in the next table, all on commit 23cbec5 with Yosys 0.69 and nextpnr-ecp5 on this machine.

=================================  ==========================================================================
Figure                             Command
=================================  ==========================================================================
packed logic cells and block RAMs  ``make synth pack`` (``build/flow/pack.log``, device utilisation)
per-unit cells, block RAMs and     ``make synth-units`` (``build/flow/units.txt``), which runs synth_ecp5
multipliers                        with ``-noflatten`` and the options of the image
=================================  ==========================================================================

The packed image holds 52,416 LUT4, 8,275 CCU2C, 1,626 TRELLIS_DPR16X4, 60,474 flip-flops, 237 DP16KD and 116 MULT18X18D. nextpnr reports 84,124 of 83,640 TRELLIS_COMB and 237 of 208 DP16KD, so no placement was attempted.
