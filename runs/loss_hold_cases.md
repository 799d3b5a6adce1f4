# Directed top-level cases of a stitch held by a link loss

## 1. Cases

When a lane of link B is lost, the first lost row slot waits at the stitch for its range, and the aligner offers that range only at the swath change, about 60 lines later. Two faults of the blob path show up while the stitch stands still. Parts that settled before the loss are given up at the output although no record would be lost (specification 3.7 and 7.13), and parts that a full settled part queue holds back in the waiting store leave under a later swath (7.8 and 7.12). Each fault has a directed case of the top-level testbench, written from the specification alone.

Both cases use the scene given in the next table, on a flat background at grey level 40, with f equal to the difference, CANDIDATE_THRESHOLD 20, MARGIN 4, CLASS_DEADLINE 32, THRESHOLD_BAR 60, every other threshold 100 and clips off. The first piece of 8 lines carries the power-on fate as swath 0, and swath 2 of 200 flat lines follows swath 1 without a gap.

| Case | Swath 1 | Bars, 3 columns wide at a pitch of 10 from column 516 to 996 | Parts | Lane silent |
|------|---------|------|-------|-------------|
| top_loss_lost_parts | 104 lines | lines 31 to 42 | line 38: difference 110 on every other column from 600 to 618; line 40: difference 40 on every other column from 940 to 1,018, 110 on every eighth and from column 1,002 | link B lane 2, slots 51 to 142 (swath 1 line 43 to swath 2 line 30) |
| top_loss_held_parts | 110 lines | lines 38 to 49 | line 45: difference 40 on every other column from 600 to 618; line 47: the pattern of line 40 above from column 514, 253 parts | link B lane 0, slots 58 to 148 (swath 1 line 50 to swath 2 line 30) |

A difference that would pass 255 on a bar is clipped there, so the parts on a bar read 45 or 40 and are rejected. The bars close on the first lost line and are classed at once. The expected records follow from 7.5 and 7.6. In top_loss_lost_parts the six parts of line 38 beside a bar and the parts of line 40 at columns 962, 994 and 1,002 take class 1, the eight from column 1,004 have no bar within the margin and take class 0, and every other part is rejected, which gives 17 records. In top_loss_held_parts 255 parts wait for a bar, and line 47 gives 20 records of class 1, among them columns 1,000 and 1,002, and 8 of class 0. No record lies within two lines of a lost line, so every flag is 0. Copies of both cases without pieces and without the lane fault give exactly these records in `fdf_model gen` (17 and 28, with the same lines, columns and classes).

The fault is the model's `lane_fault mode=silent` over every frame that a lane held from the middle of the third line after the bars for 91 (90) line periods would touch. Such a hold would let that line commit with a failed CRC and give it a range of its own with cause 0x02. A silent frame fails its deskew instead, so the line is absent, link B retrains at the next line, and every line from the first lost line to the swath end is reported with cause 0x42 in one range (2.6.7, 8.7). No hold from the middle of a frame was added to the testbench, because both faults appear with whole frames. Link B does not lock again before the run ends, which fits a lane that returns with fewer than 85 taps of the sweep left and sweeps a second time (3.4). The sweep itself was not traced. Swath 2 is therefore uninspected throughout, and the cases do not judge the relock.

The expect entries are listed in the next table.

| Case | Entry | Rule |
|------|-------|------|
| both | every defect record by line, columns, class and flags, and the total (17 and 28) | 7.5, 7.6, 8.6 |
| lost_parts | no cause 0x10 range, RECORDS_DROPPED 0, no range on swath 1 lines 0 to 42 | 3.7, 7.13 |
| held_parts | no defect record of swath 2 | 7.8 |
| both | one range of swath 1 from the first lost line to the swath end with cause 0x42, and swath 2 lines 0 to 30 covered with cause bits 0x42 | 2.6.7, 8.7 |

## 2. Results at commit 27472f1

The runs were made with `make -C tb/top VERILATOR_JOBS=2 ../../build/top/<name>/status.json` and `python3 run_top.py check <name>`, with two or three simulations on the machine.

```
FAIL expect_records: case line 75, 11 defect records match, 17 expected, first: defect seq 1 flags 0x00 class 0 top 40 height 1 left 1004 peak 110
FAIL expect_records: case line 76, 0 defect records match, 3 expected
FAIL expect_records: case line 77, 0 defect records match, 3 expected
FAIL expect_ranges: case line 80, 1 range records match, 0 expected, first: range seq 9 cause 0x10 swath 1..1 lines 38..38
FAIL expect_register: case line 81, RECORDS_DROPPED reads 1, 0 expected
FAIL expect_uncovered: case line 82, 1 ranges overlap swath 1 lines 0..42, first: range seq 9 cause 0x10 swath 1..1 lines 38..38
```

top_loss_held_parts stops on a simulation assertion, which fails the simulation check and every expect entry:

```
FAIL simulation: run loss_held_parts, exit 1 after 80.4 s, no closing line, [4130626363] %Error: fdf_stitch_record.v:530: Assertion failed in tb_fdf_top.dut.stitch.record: fdf_stitch_record: bottom line 47 is older than the window
```

The same build run with `TOP_PLUSARGS=+verilator+error+limit+1000`, which lets the run go on past the assertion, fails on the entries of the held parts:

```
FAIL expect_records: case line 75, 18 defect records match, 20 expected, first: defect seq 10 flags 0x00 class 1 top 47 height 1 left 520 peak 110
FAIL expect_records: case line 76, 0 defect records match, 2 expected
FAIL expect_records: case line 78, 2 defect records match, 0 expected, first: defect seq 30 flags 0x20 class 7 top 47 height 1 left 1000 peak 110
```

The results are summed up in the next table.

| Case | Run time | Passed, failed | Result |
|------|----------|----------------|--------|
| top_loss_lost_parts | 101.1 s | 15, 6 | 11 of 17 records, the six of line 38 given up in a cause 0x10 range of line 38, RECORDS_DROPPED 1 |
| top_loss_held_parts | 80.4 s | 1, 8 | assertion at 4,130.6 us |
| top_loss_held_parts, run on past the assertion | 101.4 s | 15, 3 | columns 1,000 and 1,002 of line 47 in swath 2, class 7, flags 0x20, two assertions at 4,130.6 and 4,130.7 us |

The received ranges match the expected ones in both cases: swath 0 line 0 with cause 0x42 (link A framed line 0), the lost lines of swath 1 with cause 0x42, and swath 2 lines 0 to 199 with cause 0x42. Every entry that passes on this RTL was seen to fail on the received records with a deliberately wrong value (a count one off, another class, flags 0x02, another swath or line, cause bits 0x01 or 0x02, a range one line short), evaluated through the checker's own expect functions on a scratch copy that was not committed.

A copy of each case with swath 2 cut to 40 lines gave the same failing entries in 77 s. In top_loss_held_parts it ran to its end without the assertion, because the held parts are decided before the record builder's window has passed line 49 of swath 2. The cases keep swath 2 at 200 lines, the length at which both faults were first seen.

## 3. Not checked

top_loss_held_parts also shows the fault of top_loss_lost_parts, as a cause 0x10 range for line 45, whose parts are all rejected. It has no entry on lost parts, so that it turns on the held parts alone. When the fault was first seen with a lane held from the middle of a frame, the held parts had flags 0x22, where this run gives 0x20, and link B locked again at swath 2 line 80, which the whole silent frames of these cases do not reach. Each case was run with one lane, one value of P (41 and 48) and one set of link skews and clock offsets.

## 4. Results after the mends

At commit 7873586 the output rule of the blob path counts only the part words of the close queue and the rows of slots with an inspected line, and a part that the waiting store holds back keeps its first decision, swath tag and top line (specification 7.5 and 7.13). The top-ci check of `make ci` on that commit passed both cases with every entry.

| Case | Run time | Result |
|------|----------|--------|
| top_loss_lost_parts | 105.3 s | every entry passes: 17 defect records, the six of line 38 among them, no cause 0x10 range, RECORDS_DROPPED 0, range of swath 1 lines 43 to 103 with cause 0x42 |
| top_loss_held_parts | 97.7 s | every entry passes: 28 defect records, columns 1,000 and 1,002 of line 47 in swath 1 with class 1 and flags 0x00, none in swath 2 |

The relock of link B in these cases rests on a DELAYF model whose delay was wrong above one bit time under Verilator (runs/relock_after_silent_lane.md).
