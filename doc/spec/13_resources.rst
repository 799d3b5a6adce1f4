13 Resources
------------

The design must fit one LFE5U-85F, which has 83,640 LUTs, 208 block RAMs (DP16KD of 18 Kbit) and 156 MULT18X18D multipliers. The figures below are those of the units as built, each from the run named with it in section 13.4. The SDRAM ring is not built and is counted from section 9. The image as built does not fit. It needs 261 block RAMs and about 92,000 LUTs.

13.1 Block RAM
~~~~~~~~~~~~~~

The block RAMs of the units as built are listed in the next table. A unit with four copies has one per stripe, and the line stores are one per stripe and stream.

=============================  ========  ======  =====  ==========================
Unit                           Per copy  Copies  Total  Run
=============================  ========  ======  =====  ==========================
line stores                    3         8       24     link out of context
difference and filter          2         4       8      filter out of context
feature labeler core           7         4       28     labeler out of context
feature path beyond its core   17        4       68     ``fdf_feature`` count
blob labeler core              15        4       60     labeler out of context
blob path beyond its core      13        4       52     blob path out of context
stitch and record builder      10        1       10     ``fdf_stitch`` count
SDRAM ring, not built          4         1       4      section 9 (FIFO 2, map 2)
Ethernet host port             6         1       6      host port out of context
register file                  1         1       1      host port out of context
total                                            261
=============================  ========  ======  =====  ==========================

The image needs 261 block RAMs against 208, which is 53 more than the device holds. The requirement's estimate is 130. The labeler paths take 208 of the 261, the feature path 96 and the blob path 112. The blob path reads a closed part's record from the statistics table of its core (sections 6.10.1 and 7.11), which saved the six block RAMs per stripe of a separate copy.

The savings that are known are listed below with their size over the image. None of them is adopted in this specification.

* A single waiting store, as section 7.5 describes it, in place of the kept and new parts of 7.11 saves 8.
* A blob record of at most 108 bits in place of 137 saves 8. Section 6.14 names lines kept relative to the record as one way to narrow it.
* Bringing the feature path beyond its core from 17 back to the 12 of section 5.10 saves 20.
* Bringing the stitch from 10 back to the 6 of section 8.11 saves 4.
* The counter totals of the register file fit in distributed RAM, which saves 1.

Together these reach 41, which leaves the image 12 block RAMs over the device, so the memories of the labeler paths must be planned again before the image can be placed whole.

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

The requirement estimates each unit as given in the next table. The estimate is neither padded nor cut, and it stands beside the LUTs of the units as built. A unit of the estimate that is built as part of another unit is marked "in" that unit.

===============================  =====  ========  ====  ====  ==============  ==========================
Unit                             Count  LUTs      EBRs  MULT  LUTs as built   Run
===============================  =====  ========  ====  ====  ==============  ==========================
link receive and deskew          2      3,000     18    0     7,020           link out of context
difference and filter            4      8,800     12    100   4 x 794         filter out of context
feature labeler                  4      14,400    40    12    4 x 9,886       ``fdf_feature`` count
residual blob labeler            4      11,200    24    0     4 x 6,302       blob path out of context
classify and re-threshold        4      7,200     16    0     in the feature  none
                                                              and blob paths
stitch and record builder        1      2,500     6     0     5,549           ``fdf_stitch`` count
SDRAM ring and clip cutter       1      2,500     8     0     not built       none
Ethernet host port               1      3,000     6     0     5,774           host port out of context
register file                    1      none      none  none  3,343           host port out of context
total                                   52,600    130   112
===============================  =====  ========  ====  ====  ==============  ==========================

The units as built come to 89,614 LUTs, and the ring at its estimate of 2,500 makes 92,114, which is 110 % of the device. The link includes the aligner, which the estimate does not list. The feature path alone is 39,544 against its estimate of 14,400 plus its share of classify and re-threshold. The count leaves out the top level, the stripe wrappers, the line status, record routing and event sums, and the clock and reset units, so the image is larger still. The LUTs of ``eth_core`` and ``fdf_regfile`` are TRELLIS_COMB counts after placement, which include the LUTs of distributed RAM. All other figures are Yosys counts without distributed RAM.

Of the units timed out of context, the filter, the feature core, the link receiver, the aligner, the host port and the register file meet their targets on seed 1. The blob core and the blob path with it do not (section 6.14). The whole link unit did not finish placement out of context, and it met its clocks in the first full place and route, which held only the links, the host port and the register file. The feature path and the stitch have no out-of-context run.

13.4 Runs
~~~~~~~~~

The figures of this section come from the runs in the next table. The feature path and stitch rows are Yosys counts of one unit each on the RTL of this revision, made with the command below, where FILES are the files of ``rtl/files.f`` without the top level. They were not placed, so they say nothing about timing.

::

    yosys -p "read_verilog -DSYNTHESIS FILES; synth_ecp5 -top UNIT -nowidelut; stat"

=================================  =====  ======  ======  ========  ===========  ============================================
Run                                LUT4   CCU2C   LUTs    DP16KD    MULT18X18D   Command or run record
=================================  =====  ======  ======  ========  ===========  ============================================
link out of context                5,378  821     7,020   24        0            Out-of-context timing of the link receiver
(``fdf_link``)                                                                   and the aligner
``fdf_feature`` count              7,414  1,236   9,886   24        4            the command above
``fdf_stitch`` count               4,517  516     5,549   10        0            the command above
filter out of context              246    274     794     2         25           ``make -C tb/filter_smoke ooc``, Difference
                                                                                 and filter unit, out-of-context timing
labeler out of context             858    87      1,032   7         0            ``make -C tb/labeler_smoke ooc``, Labeler
(feature instance)                                                               core, out-of-context timing
labeler out of context             3,419  229     3,877   15        0            as above
(blob instance)
blob path out of context           5,316  493     6,302   34        0            ``make -C tb/blob_smoke ooc``, Residual blob
                                                                                 path, out-of-context timing
host port out of context           n/a    n/a     5,774   6         0            ``make -C tb/eth_smoke ooc``, Ethernet host
(``eth_core``)                                                                   port and register file, out-of-context timing
host port out of context           n/a    n/a     3,343   1         0            as above
(``fdf_regfile``)
first full place and route         n/a    n/a     n/a     31        0            ``make synth`` and ``make pnr-seed-1``, First
                                                                                 full place and route of the image
=================================  =====  ======  ======  ========  ===========  ============================================

A LUT count is the number of LUT4 cells plus two for every CCU2C. The blob path row holds its core, and the block RAMs of the core are subtracted in 13.1. The feature path row holds its core in the same way. The first full place and route placed 24 block RAMs in the line stores and 7 in the host port and register file, which confirms those rows of 13.1.
