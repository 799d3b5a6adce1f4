# Settled part queue of the waiting store

## 1. Cause

The waiting store hands its settled parts to the output through a queue of 256 words in the upper half of the kept part memory, followed by one end word per slot. A full store settles up to 256 parts and the end word in one slot, and nothing stopped a write when the queue still held words of earlier slots. The write pointer then passed the read pointer and overwrote an unread word. A lost part word took its part with it, and a lost end word moved the slot boundary, so later parts were sent in the wrong slot and the kept count of the end word no longer matched the store. No count and no range recorded either loss.

A new case of the blob path unit testbench holds the part port low from line 32 to line 60 while 258 single pixels beside 18 bars wait for the bar class. On the parent commit, with only the two observation registers of section 2 added, the stripe 1 build stops on the assertion:

```
full store settled behind a held stitch, identity kernel
[0] %Error: fdf_blob_wait.v:583: Assertion failed in TOP.blob_unit_top.blob.wait_store: fdf_blob_wait: settled part queue overrun
```

With the assertion also removed, as in a synthesized image, the case runs to its end and fails:

```
    slot 43: missing PART label 1 gen 1 edge 0 swath 0 area 1 top 26 bottom 26 left 514 right 514 peak 40 at 26,514 threshold 240 class 1 flags 0x00
    slot 50: extra PART label 259 gen 1 edge 0 swath 0 area 1 top 42 bottom 42 left 514 right 514 peak 40 at 42,514 threshold 240 class 1 flags 0x00
    BLOBS_WAITING: model 279, rtl 281
    STORE_FULL: model 2, rtl 0
```

## 2. Fix

A settled part now leaves the store only when the queue has room for it and for the end word of its slot (specification 7.5 and 7.11). Otherwise it is written back as a kept part and settled again in the next slot, so no part is dropped and the store-full and deadline rules still decide every part on the safe side. An end word that finds the queue full is counted instead of written, and it is handed to the output from that count once the queue is empty. It reports 256 kept parts, so the parts of that slot that would enter the store are sent at once with the lowest threshold and the store-full flag. Nothing is written while a full end word waits, which keeps the slot order. The queue therefore never overruns at any backlog that the stitch can reach, since it runs at most 63 slots behind and 255 full end words are counted, and the assertion stays as a guard for both.

Room is judged from registered counts, one cycle ahead of the decision, so the fix adds no logic between the settling rules and the write enables beyond one AND gate. The cost is one word of the queue.

Giving a part up as a lost part instead was not chosen. Its lines would need the record, which the output reads only from a queue word, so a lost range would have had to travel in the end word with a second range for the other register set, which does not fit the 72-bit word, and fdf_blob_part.v would have had to change.

The testbench follows the model only until the store first holds a part back or ends a slot full, which the simulation-only registers `parts_held` and `ends_sent_full` show. From then until the next pix reset it matches the parts in any later slot and accepts the lowest threshold with a safe flag in place of the model's decision (tb/unit_blob/README.rst).

## 3. Runs

The new case on the stripe 1 build is given in the next table.

| Run | Result |
|-----|--------|
| parent RTL with the assertion | assertion, run stopped |
| parent RTL without the assertion | FAIL, 7 part errors, 2 counter errors and the condition of the case not reached |
| this RTL | pass, 281 parts, 240 holds, 23 full end words, 23 parts given the lowest threshold |

The suite figures are given in the next table.

| Run | Before | After |
|-----|--------|-------|
| `make unit-blob` | 62 passed, 0 failed | 64 passed, 0 failed (the new case on both builds) |
| `make -C tb/unit_blob fault` | not run | three planted faults caught |
| `make -C tb/unit_blob soak` | not run | 200 passed, 0 failed on each build, no part held back |
| `make smoke-blob` | not run | pass |
| `make -C tb/top -j2 ci VERILATOR_JOBS=2` | not run | 372 passed, 0 failed, 21 runs in 22 minutes (RTL of 8c7e602, with the fold of runs/ooc_wait_fold.md) |

After commit 2d86254 was merged in, the directed top-level case of this fault passes, which stops on the overrun assertion at 2d86254 itself:

```
PASS expect_register: case line 64, REJECTED[0] reads 40, REJECTED[1] reads 256, REJECTED[7] reads 463
PASS expect_records: case line 65, 1 defect records match, 1 expected
14 passed, 0 failed
```

On the merge, `make -C tb/top -j2 ci VERILATOR_JOBS=2` gives 432 passed, 0 failed over 25 runs, among them all four directed cases of the blob path, `make -C tb/unit_blob test` gives 68 passed, 0 failed, the soak 200 passed on each build, and `make smoke-blob` passes. Of the planted faults, `fault-tag` is not caught, as at 2d86254 without this change, and the other four are.

`synth_ecp5 -nowidelut -cmp2softlogic` of fdf_blob_wait alone gives the counts in the next table.

| Cells | Before | After |
|-------|-------:|------:|
| LUT4 | 823 | 842 |
| CCU2C | 126 | 135 |
| TRELLIS_FF | 901 | 913 |
| TRELLIS_DPR16X4 | 54 | 54 |
| DP16KD | 4 | 4 |

## 4. Not checked

The directed top-level test of this fault is not part of that run, and the top-level testbench does not observe whether a part was held back. The whole image was not synthesized or packed. No test holds a part until 64 slots after its close, whose limit specification 7.12 gives, and no test reaches more than a few full end words at once.

## 5. Register set hold for parts held back

The register set hold of specification 7.8 marked only the END of the blob row of slot o + 50. A part that the full queue holds back in the store can still be there after that END has been taken, so a swath start could open its set again and the part would take the new thresholds. Each slot in which the store holds back a part or an end word now also marks the END of the second blob row that starts after it, from slot o + 51 on, and the set stays busy until the last mark has been taken and no mark is due. The store gives the hold on a new output, `settle_held`.

The new unit case holds the part port from swath 0 line 68 to swath 1 line 50, 51 or 52, so that the parts of swath 0 beside the bars stay in the store past slot o + 50 of the opening at swath 1, and writes thresholds of 300 in swath 1 for the opening at swath 2. With the marks taken out (`fault-held`), release 52 gives the held parts the new thresholds:

```
PART after the RTL left the model matches no model part: label 168 gen 1 edge 0 swath 0 area 1 top 64 bottom 64 left 677 right 677 peak 40 at 64,677 threshold 300 class 7 flags 0x20
0 passed, 1 failed
```

Releases 50 and 51 open the set at swath 2 without the marks and hold it with them. With the marks every release passes and the swath start is held.

| Run | Before | After |
|-----|--------|-------|
| `make -C tb/unit_blob test` | 68 passed | 74 passed, 0 failed |
| `make -C tb/unit_blob fault` | `fault-tag` not caught | six of six caught |

`fault-tag` went uncaught once the output rule of 24 words gave more parts up at the output, whose ranges covered the same parts under the right swath. The unit testbench now also fails a LOST range that ends after the last line of its swath, and `fault-tag` is caught again.

A probe with swath 0 of 80 lines and the port held to swath 1 line 54 kept parts in the store for more than 64 slots after their close. They left under swath 1, with the uncertain flag of a stale label, where the model gives swath 0. This is the limit of specification 7.12 on close slots kept modulo 64, and it needs the stitch to stall for about 60 slots. It is not mended, and the probe is not a committed case.
