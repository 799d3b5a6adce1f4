# Record rate of the stitch and record builder

## 1. Cause

Bursts that the record queue rule of specification 3.7 allows lost records. A scene of r one-pixel blobs of peak 440 per line on lines 5 to 104, spread over the four stripes, with clips off and both links clean, was run through the top-level testbench as a case file that was not committed. At r = 30 the run on commit ad61633 gave:

```
FAIL expect_records: case line 32, 2937 defect records match, 3000 expected
FAIL expect_register: case line 34, RECORDS_DROPPED reads 22, 0 expected
```

At r = 31, 3,075 of 3,100 records arrived and RECORDS_DROPPED read 11. The record builder spent about 20 cycles on every kept blob, because its search of the window of uninspected lines always made seven probes of two cycles, even with no uninspected line in the window. With 73 cycles of fixed work in every slot, the path passed (640 - 73) / 19.8 = 28.6 parts per line period, below the 31 records that the link sends. The backlog grew slowly in the stripes, and the output rule of the blob path, 6 rows waiting with 64 part words in the close queue, gave parts up as cause 4 ranges.

## 2. Fix

The record builder skips the search when the ring of uninspected lines is empty. Otherwise it first compares the bound with the two entries around the end of the last search's prefix, which give the same prefix for every bound between them until a line enters, then probes the newest entry, and only then searches as many levels as the ring has entries (specification 8.11). A kept part without the edge flag takes 6.2 cycles in the stitch, and the stripe's output, at 7 or 8 cycles per part, now sets the rate of the path. With 180 cycles of fixed work when a blob runs down every boundary, the path passes at least (640 - 180) / 8 = 57 parts per line period, so a burst within the rule of 3.7 leaves the stitch at most 256 / 57 + 1 = 5.5 slots behind and never reaches the 6 rows of the output rule.

The output rule now needs 24 part words instead of 64. Once it applies, the words left in all four stripes take 4 x 24 x 8 / (640 - 180) = 1.7 slots at the stitch, so a record is read within 7.7 slots of its part's release, inside the 8 slots that the quarantine of 42 lines covers (specification 7.11). With 64 words the same sum gives 4.5 slots and a read up to 10.5 slots late, so the old rule did not keep that bound for a stitch that is behind in all four stripes.

The first cache kept the prefix only for the same bottom line. Parts released from the waiting store have different bottom lines, and with an uninspected line in every 8 they still took 13.5 cycles. The cache of the two entries brought them to 10.8 cycles, at the cost of one compare cycle for every kept part while the ring holds an entry.

## 3. Runs

The unit figures come from the record rate and burst cases of `tb/unit_stitch`, built once with the record builder of ad61633 and once with that of 64f311c. The top-level figures come from the case of section 1.

| Figure | ad61633 | 64f311c |
|--------|--------:|--------:|
| fixed work of a slot, cycles (blob down every boundary) | 73.3 (180.1) | 73.3 (180.1) |
| kept part without the edge flag, cycles | 19.8 | 6.2 |
| kept parts per line period | 28.6 | 90.8 |
| kept part beside a blob down every boundary, cycles | 20.1 | 6.6 |
| kept part, an uninspected line in 8, parts at close, cycles | 19.8 | 7.3 |
| kept part, the same, parts 8 to 31 slots late, cycles | 19.5 | 10.8 |
| part with the edge flag, cycles | 40.1 | 40.1 |
| 62 kept parts per line for 100 lines, slots behind | 71, status queue overflow | 0 |
| top level, r = 30: records, RECORDS_DROPPED | 2,937 of 3,000, 22 | 3,000 of 3,000, 0 |
| top level, r = 31: records, RECORDS_DROPPED | 3,075 of 3,100, 11 | 3,100 of 3,100, 0 |
| `fdf_stitch` LUT4, CCU2C, TRELLIS_FF (`synth_ecp5 -nowidelut`) | 3,293, 478, 2,810 | 3,556, 536, 2,978 |

The out-of-context runs of 64f311c at 100 MHz gave the figures below. The heap placer runs use `make ooc-fdf_stitch OOC_CLOCKS="pix_clk:100"` and the same nextpnr command with another seed, and the static placer runs use `make -C tb/stitch_smoke ooc` with one thread.

| Placer, seed | Fmax (MHz) | Worst path |
|--------------|-----------:|------------|
| heap, 1 | 108.11 | kept blob command to the start of the near-gap search |
| heap, 2 | 104.45 | line status queue pointers to the status row enable |
| static, 1 | 100.37 | line status of the slot command to the range record |
| static, 2 | 103.40 | contact boundary to the find enables of the stitch engine |

```
Info:   clk-to-q  0.46  0.46 Source command_status_TRELLIS_FF_Q_42.Q
Info:      setup  0.36  9.96 Source record.rec_data_TRELLIS_FF_Q_5.LSR
Info: Max frequency for clock 'pix_clk': 100.37 MHz (PASS at 100.00 MHz)
```

The checks run on 64f311c are given in the next table.

| Run | Result |
|-----|--------|
| `make unit-stitch` | 32 passed, 0 failed |
| the same bench on the record builder of ad61633 | 30 passed, 2 failed (the rate and burst cases) |
| the same bench on a copy whose prefix cache always hits | 29 passed, 3 failed, the prefix count assertion fires |
| `make -C tb/unit_stitch fault` | planted contact fault caught, 20 passed, 12 failed |
| `make unit-blob` | 62 passed, 0 failed on each build |
| `make smoke-blob` | pass |
| `make -C tb/stitch_smoke lint sim fail` | clean, pass with 3 records, the broken byte fails |
| `make -C tb/top ci`, with the two cases of section 1 added | 398 passed, 0 failed |
| `make lint` | clean |
| `make pack` | 88,199 TRELLIS_COMB of 83,640 (105.5 %), 237 DP16KD of 208, pins and LPF agree |

The unit-blob, smoke-blob and stitch smoke runs were made on 77987d0, whose blob path is that of 64f311c. On 77987d0 the top-level CI gave 372 passed, 0 failed.

## 4. Not checked

The rate of the path was measured on the stitch alone. The 7 or 8 cycles of the stripe's output come from its state sequence and were not measured, and no top-level case runs a burst near 57 parts per line period. No test measures how late a record is read behind a stitch that holds 24 words in every stripe, so the bound of 7.7 slots rests on the sum above. A kept part that needs a search of a full ring takes up to 22 cycles, 26 parts per line period, and a blob across a boundary takes about 80 cycles; specification 3.7 lists both, and no test drives a burst of either. The static placer leaves 0.4 % of margin on seed 1. The image was not packed at ad61633, so its growth from this change is known only from the unit's cell counts. The case files of section 1 were not committed, because the top-level test of this fault is written separately.
