# Records held back behind a link loss

## 1. Cases

When link B misses a run of frames, the stitch holds the parts of the first lost rows until the range of the loss arrives, and then passes them on much faster than the link sends records. Two faults show up at that point. The host port drops defect records for want of a staging slot or room in the record queue although a host binding exists (specification 10.6), and a stripe gives up parts at its output because it counts the rows after the loss, whose candidate rows are of lost lines, toward the six rows of the output rule (7.13). The tests below are written for a host port that holds `rec_ready` low while a host binding exists and drops only lost records (type 0x04), and for an output rule that counts a row only when the line of its slot and the line of the candidate row that it labels, 4 + m slots earlier, were both inspected.

Both top-level cases share the scene given in the next table, on a flat background at grey level 40, with f equal to the difference, CANDIDATE_THRESHOLD 20, MARGIN 12, CLASS_DEADLINE 32, THRESHOLD_BAR 240, every other threshold 100, CLIP_RATE 0x4000 and clips off. The first piece of 8 lines carries the power-on fate as swath 0, swath 1 has 216 lines and swath 2 of 60 flat lines follows it at once. Link B sends idle bits instead of its frames for swath 1 lines 48 to 88 (`frame_fault mode=missing`, slots 56 to 96).

| Case | Defects, scan 150 | Parts in the first 17 rows of the loss | Records |
|------|-------------------|-----------------------------------------|---------|
| top_loss_queue_hold | lines 30 to 45, columns 30 + 70k (k = 0 to 27), 3 columns right on odd lines, columns 520 and 1,010 moved to 560 and 1,050 | 420 over four stripes (lines 31 to 45) | 448 |
| top_loss_output_hold | lines 31 to 47, columns 536 + 20k and 1,048 + 20k (k = 0 to 22), 10 columns right on even lines | 782, 391 in each of stripes 1 and 2 | 782 |

Link B stays locked through the idle bits. Link A runs ahead, lines 48 to 79 are given up when it leads by more than eight lines (cause 0x0a, rule 11 of 2.6.4), and lines 80 to 88 are put out from link A alone once link B delivers line 89 (cause 0x02). The aligner offers the range of lines 48 to 79 as line 80 is put out, so the stitch holds rows 48 to 79, and rows 80 to 88 follow as lost rows before the first inspected one. With MARGIN 12 the rows after the loss label the candidate rows of lost lines up to row 104.

The second case reaches the output rule only behind a host port that holds the record builder back. Its 782 records are 46 a line over 17 lines, 255 more than the link carries in that time, so the burst is within the rule of 3.7. Once the queue holds 256 records the stitch passes parts at the link rate, about 17 line periods for all of them, while rows of inspected slots pile up from line 89 on. Each stripe holds 391 parts and 17 end words in its close queue during the wait, below the 448 words from which parts are given up at their close.

The expect entries are listed in the next table.

| Case | Entry | Rule |
|------|-------|------|
| both | every defect record by line, class 0 and flags, with flags 0x02 within two lines of the loss, and the total | 7.6, 8.6 |
| queue_hold | 16 records at each planted column pair, 28 on each line | 7.4 |
| output_hold | 391 records in each stripe, 46 on each line | 7.4 |
| both | no cause 0x10 range, RECORDS_DROPPED 0, BLOB_PARTS and CANDIDATES equal to the records | 3.7, 10.6, 10.7, 7.13 |
| both | ranges of lines 48 to 79 (0x0a) and 80 to 88 (0x02), no other range ending in swath 1, nothing else uncovered | 2.6.7, 8.7 |

## 2. Scenes that did not reach the faults

The first scene of the output case put 24 parts a line into stripe 1 alone, 408 parts. It passed on commit fe1c973 with every record, and so did copies with link B missing lines 48 to 71, 48 to 75 and 48 to 79. The range of the first rows always reaches the stitch with nine lost rows still to come, and without a hold at the host port the stitch passes a stripe's parts at 57 to 70 a line period. Those nine rows and six more leave time for about 800 parts, more than the 448 words at which a stripe gives up parts at their close. A burst of 31 parts a line over 17 lines in one stripe (527 parts) would fill the close queue past 448 words, and the close rule of 7.13 would give parts up whatever the output rule. That scene was not run.

A loss in which link B retrains was tried to bring inspected rows right behind the range. With `clock_fault` on slots 56 to 58 or 56 to 60, or a garbage lane 2 on slots 56 to 59, link B locked again only about 140 lines later (the DELAYF model of runs/relock_after_silent_lane.md), and the aligner gave the range out after 64 lines with lost rows behind it. The clock stops also lost line 47. None of these runs lost a part, and they are not kept.

## 3. Results at commit fe1c973

The top-level cases were run by `make top-ci`, which gave 566 passed and 27 failed in 5 min 48 s with six simulations at a time on a loaded machine. Every failure belongs to the two new cases.

```
FAIL expect_records: case line 105, 446 defect records match, 448 expected, first: defect seq 1 flags 0x00 class 0 top 30 height 1 left 30 peak 110
FAIL expect_records: case line 106, 446 defect records match, 448 expected, first: defect seq 1 flags 0x00 class 0 top 30 height 1 left 30 peak 110
FAIL expect_ranges: case line 107, 2 range records match, 0 expected, first: range seq 447 cause 0x10 swath 1..1 lines 45..45
FAIL expect_register: case line 108, RECORDS_DROPPED reads 2, 0 expected
FAIL expect_records: case line 127, 26 defect records match, 28 expected, first: defect seq 421 flags 0x00 class 0 top 45 height 1 left 33 peak 110
FAIL expect_records: case line 156, 15 defect records match, 16 expected, first: defect seq 27 flags 0x00 class 0 top 30 height 1 left 1850 peak 110
FAIL expect_records: case line 157, 15 defect records match, 16 expected, first: defect seq 28 flags 0x00 class 0 top 30 height 1 left 1920 peak 110
FAIL expect_uncovered: case line 162, 2 ranges overlap swath 1 lines 0..47, first: range seq 447 cause 0x10 swath 1..1 lines 45..45
FAIL expect_ranges_inside: case line 165, 8 range ends in swath 1, 4 outside lines 48..88, first: range seq 447 cause 0x10 swath 1..1 lines 45..45
```

In top_loss_output_hold the 13 cause 0x10 ranges cover lines 39 to 47, and the checks of lines 31 to 38 pass.

```
FAIL expect_records: case line 112, 567 defect records match, 782 expected, first: defect seq 1 flags 0x00 class 0 top 31 height 1 left 536 peak 110
FAIL expect_ranges: case line 117, 13 range records match, 0 expected, first: range seq 387 cause 0x10 swath 1..1 lines 39..39
FAIL expect_register: case line 118, RECORDS_DROPPED reads 215, 0 expected
FAIL expect_records: case line 131, 4 defect records match, 46 expected, first: defect seq 415 flags 0x00 class 0 top 40 height 1 left 546 peak 110
```

The 215 missing records equal RECORDS_DROPPED, which points to records dropped at the host port, one count each, rather than parts given up at the output of the stripes. The unit tests fail as follows (`make unit-eth`, `make unit-blob`).

```
  record_hold 317.802 us: timed out waiting for rec_ready held low for 2,000 cycles
  record_hold 358.578 us: rec_ready never held a record back
  record_hold 358.578 us: 718 defect records dropped with a binding
  record_hold 358.578 us: 78 of 796 defect records accepted, the first 2 in the order offered
  record_hold 362.914 us: RECORDS_DROPPED, the lost records alone response byte 64 is 02, expected 00
  record_hold 362.914 us: RECORDS_DROPPED, the lost records alone response byte 65 is d2, expected 04
FAIL record_hold        1089 checks    8 frames  6 errors
PASS record_unbound        8 checks    1 frames  0 errors
```

```
parts of the first rows of a loss behind a stitch at the link rate, margin 12, identity kernel
    case did not reach its condition: 408 parts, none lost, with 7 to 21 rows of inspected slots waiting (408 parts, 227 in 10 LOST ranges, 11 rows)
```

The results are summed up in the next table.

| Test | Run time | Result at fe1c973 |
|------|----------|-------------------|
| top_loss_queue_hold | 90.1 s in top-ci, 60.6 s alone | 46 passed, 9 failed, 446 of 448 records |
| top_loss_output_hold | 91.0 s in top-ci, 74.9 s alone | 13 passed, 18 failed, 567 of 782 records |
| unit_eth record_hold, record_unbound | 8.7 s for `make unit-eth` | 17 passed, 1 failed (record_hold) |
| unit_blob, parts of the first rows of a loss | 29 s for `make unit-blob` | 80 passed, 2 failed (the new case on both builds) |

## 4. Checks of the checks

Every expect entry that passes at fe1c973 fails when its value is changed (a count one higher, a register one higher, a range one line short, an uncovered span one line longer or in swath 1, a ranges_inside span one line shorter). The entries were evaluated with the checker's own functions on the received records by a scratch script that was not committed.

The rules were also built into a scratch copy of the RTL, which was not committed. The host port held `rec_ready` low while a binding exists and a staging slot is taken or a gathered drop extent waits for its register, and `fdf_blob` marked a row's end word as not counted when the row labels the candidate row of an uninspected slot. The results are given in the next table.

| RTL | top_loss_queue_hold | top_loss_output_hold | record_hold | unit_blob case |
|-----|---------------------|----------------------|-------------|----------------|
| fe1c973 | fails | fails, 215 records dropped at the host port | fails | fails, 227 parts lost |
| host port hold alone | passes | fails, 694 of 782 records, 4 cause 0x10 ranges, RECORDS_DROPPED 4 | passes | as at fe1c973, the blob path being unchanged |
| both rules | passes | passes | passes | passes, 41 of 41 cases on each build, 16 rows waiting at most |

With the host port hold alone, 88 records are missing and RECORDS_DROPPED reads 4, so the parts were given up as 4 LOST ranges at the output of the stripes. The output case therefore turns on the output rule, and the queue case on the host port. On the copy with both rules, the stand-in of the stitch in the unit case, ready on 7 % of cycles, passed the 408 parts in 8,277 cycles after the hold, 31.5 parts in 640 cycles.

On the scratch host port, four further copies each planted one fault, and each was caught: `rec_ready` low without a binding (record_unbound, "rec_ready low without a host binding"), `rec_ready` high in a pix reset ("rec_ready high in 8 of 42 cycles of the pix reset with room in the queue", and the existing "pix port ready while pix is in reset"), a lost record accepted ("0 of 4 lost records dropped, 4 accepted"), and a sequence number skipped ("record sequence 302 on the wire where 301 was next"). The pix reset while a record is held back did not catch that fault, because the held port was not ready in any case, so record_hold resets pix once with room in the queue as well. Its message was read with the report limit of the harness raised in a scratch copy, because the existing check fills the first 15 reports at power-on.

Four existing tests of tb/unit_eth fail on the scratch host port: address_under_records, record_burst, reset_eth_tx and reset_mem. They check that `rec_ready` is low only in a pix reset, and record_burst also that records are dropped in a burst, which is the rule of 10.6 that the hold replaces.

## 5. Results after the mend

The mend holds the record builder at the host port (commits b01e9b9 and 66a149b), leaves the rows that label blank candidate rows out of the output rule (45b44e0) and gives parts up from 12 part words (30352bf). A clean `.ci/run` with an empty HOME at commit d9dc9b1 ran both cases in top-ci, which gave 593 passed and 0 failed.

```
PASS expect_records: case line 105, 448 defect records match, 448 expected
PASS expect_ranges: case line 107, 0 range records match, 0 expected
PASS expect_register: case line 108, RECORDS_DROPPED reads 0
PASS expect_records: case line 112, 782 defect records match, 782 expected
PASS expect_ranges: case line 117, 0 range records match, 0 expected
PASS expect_register: case line 118, RECORDS_DROPPED reads 0
```

| Test | fe1c973 | d9dc9b1 |
|------|---------|---------|
| top_loss_queue_hold | 46 passed, 9 failed, 446 of 448 records | every entry passes, 448 of 448 records, 74.4 s |
| top_loss_output_hold | 13 passed, 18 failed, 567 of 782 records | every entry passes, 782 of 782 records, 73.4 s |
| unit_eth record_hold, record_unbound | record_hold fails | 18 passed, 0 failed |
| unit_blob, parts of the first rows of a loss | fails on both builds | 82 passed, 0 failed |

`make -C tb/unit_blob fault-blank` plants the old count of rows in `fdf_blob.v` and must fail the unit case, which it does.

## 6. Not checked

The cases were run with one set of link skews and clock offsets. Where the causes change from 0x0a to 0x02 follows link A's lead, and the case gives it exactly. The model predicts nothing for a case with pieces, so the records are checked by line, column, class and flags, and not against `fdf_model gen`. The top-level cases do not observe `rec_ready`, and no top-level case has inspected rows right behind the range of a loss, because a retrained link B locks again only after the range has been given out at 64 lines. The rows after the range are therefore first the nine lost rows of the lead and then the rows of inspected slots. Without a host binding no top-level case was run.
