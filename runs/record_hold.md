# Records held at the host port behind a link loss

## 1. Cause

A burst within the record rule of specification 3.7 lost records after a link loss had held the stitch. The scene had the registers FILTER_WEIGHT[12] 1 and every other weight 0, CANDIDATE_THRESHOLD 20, MARGIN 12, CLASS_DEADLINE 32, THRESHOLD_BAR 240 and the other thresholds 100, CLIP_RATE 0x4000 and clips off. Reference and scan were 40 everywhere except 28 one-pixel residuals of scan 150 on each of lines 30 to 45 of swath 1, at columns 30 + 70k, 3 columns further right on odd lines and moved 40 columns right within 24 columns of a stripe boundary, which gives 448 defect records of class 0. Swath 1 has 216 lines and swath 2 of 60 lines follows at once. Link A sends every line, and link B sends no frame for lines 48 to 88 of swath 1. It was run through the top-level testbench as a case file that was not committed, on commit fe1c973:

```
FAIL expect_records: case line 83, 446 defect records match, 448 expected
FAIL expect_ranges: case line 85, 2 range records match, 0 expected, first: range seq 447 cause 0x10 swath 1..1 lines 45..45
FAIL expect_register: case line 86, RECORDS_DROPPED reads 2, 0 expected
```

At margin 12 the parts of lines 31 to 45 close in the first row slots of the loss (specification 7.1), and the stitch takes none of those rows before the aligner offers the range of the loss, when line 89 is put out (2.8 and 8.7). It then passed the stored-up parts at up to 70 per line period, while the link carries 31, and the record queue dropped every record that found both staging slots full. The output rule of the blob path gave no part up here, but it would have done so 6 line periods after the range, because the rows after the loss that label its blank lines were counted. A second scene with 30 residuals per line on lines 29 to 44 (columns 30 + 66k) and link B silent for lines 47 to 105 gave 463 of 480 records and RECORDS_DROPPED 17.

## 2. Fix

With a host binding and the record crossing open at its pix side, the record queue holds `rec_ready` low while its staging has no room, and the record builder waits with the record (commit b01e9b9):

```
assign rec_ready = ~pix_rst & ~(bound & crossing_open & ~room & ~lost);
```

`room` is a free staging slot with no gathered drop extent waiting for the dropped-range register, and `crossing_open` is the pix side's open flag of the record crossing's guard, which falls within four pix cycles of the close flag of eth_tx. A lost record is never held, so LOST messages keep the stitch moving. Without a binding, or while eth_tx is reset or quiesced, nothing drains the queue, and records are dropped and gathered into a cause 4 range as before. A simulation check reports a defect record dropped with a binding while the crossing is open.

The output rule of the blob path no longer counts a row whose candidate row comes from a slot with an uninspected line (commit 45b44e0). The end word's uninspected bit carries both cases, so the stitch has 4 + m + 6 line periods after the range, 22 here, before any part of the loss can be given up at the output. Beyond the rule of 3.7 the stitch now takes the part words left in the four stripes at the link's 31 records per line period. With the old level of 24 words that took 96 / 31 = 3.1 slots, so a record could be read 9.1 slots after its part's release, one slot more than the quarantine covers at a class deadline of 32. Commit 30352bf gives parts up from 12 words, which brings the read within 6 + 48 / 31 = 7.6 slots. Specification 3.5, 3.7, 7.12, 7.13, 8.7, 8.11 and 10.6 give the new rules, the latency bound of 161 line periods and what remains.

## 3. Runs

The scenes of section 1 give the figures in the next table. The runs on fe1c973 used a Verilator model built from that commit's RTL with the same testbench.

| Scene | fe1c973 | b01e9b9 and 45b44e0 |
|-------|--------:|--------------------:|
| 28 a line, lines 30 to 45, link B lost 48 to 88: records | 446 of 448 | 448 of 448 |
| the same, cause 0x10 ranges, RECORDS_DROPPED | 2, 2 | 0, 0 |
| 30 a line, lines 29 to 44, link B lost 47 to 105: records | 463 of 480 | 480 of 480 |
| the same, cause 0x10 ranges, RECORDS_DROPPED | 2, 17 | 0, 0 |

Two directed cases of the top-level CI set changed their figures with the port holding the record builder, and still pass their expect entries, as given in the next table.

| Case | Figure | fe1c973 | 45b44e0 |
|------|--------|--------:|--------:|
| top_burst | defect records received | 3,132 | 3,352 |
| top_burst | cause 0x10 ranges, RECORDS_DROPPED | 136, 2,478 | 65, 65 |
| top_address | defect records received | 1,183 | 1,441 |
| top_address | cause 0x10 ranges | 37 | 12 |

In top_burst every RECORDS_DROPPED event now comes from a LOST message of the blob output, one per range of parts given up, and none from the record queue. The checks are given in the next table, all on e93da5e.

| Run | Result |
|-----|--------|
| `make unit-eth` | 16 passed, 0 failed, counters pass, fault_hold stops as required |
| `make unit-blob` | 80 passed, 0 failed (stripes 1 and 3) |
| `make unit-stitch` | 34 passed, 0 failed |
| `make smoke-blob` | pass |
| `make lint`, `make -C tb/eth_smoke all` | clean, pass |
| `make top-ci` | 485 passed, 0 failed, as on fe1c973, on e93da5e with the simulator built again (7 min 30 s) |

Three planted copies of the record queue were run on the unit testbench by hand and each failed as it must: one that also holds with eth_tx closed (reset_eth_tx, a record held 17 pix cycles after eth_tx closed), one that holds without a binding (binding, rec_ready low before any binding) and one that always holds with a binding (record_batching, a record held more than 2,400 pix cycles).

## 4. Not checked

The scene of section 1 became the directed case top_loss_queue_hold, with the case top_loss_output_hold beside it (runs/loss_queue_cases.md). No run reaches the limits that specification 7.12 and 7.13 now give: a stripe that closes more than about 430 parts in the first 5 + m rows of a loss, a wait shorter than 9 line periods with a burst behind it, parts released from the waiting store late in a long loss, a burst beyond the rule whose records are read 7.6 slots after their release, and the stitch about 88 slots behind beyond the rule. No test measures how late a record is read behind a held stitch. The quarantine and free list arguments for records read late rest on the core's simulation check, which no test drives to its limit.
