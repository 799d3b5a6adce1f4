# Protocol models

## 1. Run

Both Murphi models were run with `make model` on commit 567fd53 of formal/, with rumur from Debian, the generated C compiled with -O2 -mcx16 and three checker threads, while the machine carried about seven other jobs.

| Model | Result | States | Rules fired | Wall time | Limit |
|---|---|---:|---:|---:|---:|
| stitch (two stripes, three blob parts) | pass | 5,249,458 | 7,412,340 | 37 s | 300 s |
| unionfind (read, resolve and write-back pipeline) | pass | 43,325,568 | 60,428,952 | 249 s | 300 s |

The make target printed:

```
stitch: pass, 5249458 states, 7412340 rules fired in 37s., wall 37 s
unionfind: pass, 43325568 states, 60428952 rules fired in 248s., wall 249 s
formal: 2 models passed
```

## 2. Notes

The union-find model runs at 5 columns, 3 labels plus the overflow label, a quarantine of one line and area modulo 2, and it leaves 51 s to the five-minute limit on a loaded machine. A 6-column model did not finish within 300 s, so the model stays at 5 columns. What each model leaves out is listed in sections 6.12 and 8.12 of the specification. The planted faults that each model is seen to catch are listed there too; they were run by hand on copies of the models and are not part of `make model`.

## 3. Retimed statistics read and quarantine ring

### 3.1 Cause

The labeler core was retimed after the run of section 1. Its statistics word is now read in the advance stage at the registered root, one cycle later than the model read it, and the write-back of slot c-2 that lands in the same cycle is covered only by the take of A. The per-line count of freed labels moved into the upper half of the final-root table, where port B writes it at the line end and reads the entry due at the next line end in the cycle after, and the frees are counted a cycle after their decision. The union-find model still read the statistics with the root state in the resolve stage, wrote them in the decision, and released the frees of a line from a per-parity counter, so it did not check the paths that the core now depends on.

### 3.2 Fix

The model reads the area in the advance stage at the resolved root before the rename, and writes it back in the cycle after the run end from the forward registers. A read of the root being written returns a wrong word, and only A (switch `RECORD_TAKE_A`) replaces it with the run's record. The overflow flag write no longer touches the statistics. Frees are counted a cycle late into a line count, which the line end writes into a ring of Q+1 entries, and the entry due is read in the next cycle and held in a register, as in the core. A new check at every line end requires that a queued label is free exactly when it was freed Q or more lines before, so a count that is lost or late fails. Because a close in the last slot would be counted on the line end and dropped, the model gained the idle slot 7 (switch `LAST_SLOT`), as the core has idle slots after its last close slot.

The extra slot and the ring first took the model to 54,936,848 states in 272 s, too close to the limit. The idle tail of a line, the line end and the idle slot 0 of the next line now form one step, since no pixel is chosen in them. The old record word is undefined between the run end and its write, the shadow finds each component once per window rather than once per pair, and the distinct-entry invariant compares each pair once. These changes keep the checks as they were and remove repeated lookups, which took a large share of the run (check_window with its finds took 24 % of a sampled run in `perf`).

A target was added that runs a copy of a model with one switch set and passes only on a counterexample:

```
make -C formal fault MODEL=unionfind SWITCH=RECORD_TAKE_A VALUE=false
make -C formal fault MODEL=unionfind SWITCH=LAST_SLOT VALUE=6
```

### 3.3 Results

Both models were run with `make model` on commit 2f7b2fc of formal/ (before: 66360b3), with the generated C compiled with -O2 -mcx16 and three checker threads, on a machine shared with other jobs. The results are given in the next table.

| Run | Result | States | Rules fired | Wall time | Limit |
|---|---|---:|---:|---:|---:|
| stitch, before | pass | 5,249,458 | 7,412,340 | 34 s | 300 s |
| unionfind, before | pass | 43,325,568 | 60,428,952 | 230 s | 300 s |
| stitch, after | pass | 5,249,458 | 7,412,340 | 33 s | 300 s |
| unionfind, after | pass | 31,271,032 | 48,374,447 | 218 s | 300 s |
| unionfind, `RECORD_TAKE_A = false` | counterexample | 63,005 | 71,098 | 1 s | 300 s |
| unionfind, `LAST_SLOT = 6` | counterexample | 4,656 | 4,655 | 0 s | 300 s |

Each fault target was run twice. The three threads race, so the second runs found other traces of the same assertions, after 196,321 and 9,345 states. The make targets printed (paths shortened):

```
unionfind: pass, 31271032 states, 48374447 rules fired in 217s., wall 218 s
unionfind_RECORD_TAKE_A_false: caught, Assertion failed: .../unionfind_RECORD_TAKE_A_false.m:602.5-71: closed area matches
unionfind_RECORD_TAKE_A_false: 196321 states, 224249 rules fired in 1s., wall 1 s
unionfind_LAST_SLOT_6: caught, Assertion failed: .../unionfind_LAST_SLOT_6.m:758.7-759.68: quarantine ends exactly Q lines after the line of the free
unionfind_LAST_SLOT_6: 9345 states, 11412 rules fired in 0s., wall 0 s
```

The first counterexample without the take of A has four lines (`.#.#.`, `.##.#`, `#...#`, `.....`). The run that ends at slot 2 of the third line writes its record in the cycle in which the word of above pixel 5 is read, and the run at column 5 joins the region with the wrong word, so the region closes with a wrong area. The first counterexample with `LAST_SLOT = 6` closes the region of `...##` in slot 6 of the second line and drops its free at the line end.

`make unit-labeler` gave 54 passed, 0 failed on the same tree, with the Verilator models built with `-j 2`. No RTL was changed.

### 3.4 Not checked

The model still merges statistics in the decision, so the one-cycle delay of the merge, the registered join record and the window copies refreshed one merge late are not modeled, and F2 and W take the record after the previous decision where the core takes the accumulator one merge late. The ring is kept apart from the final roots, so the sharing of port B is not checked. The invariants are not evaluated between the steps that form the tail of a line, although the assertions inside them are. The other planted faults that the specification lists for this model were not repeated on the new model. The counterexample without the take of A became a directed case of the unit testbench afterwards (section 3.5). The margin to the limit is 82 s on this machine, and a heavily loaded machine can take it away, as the 249 s of section 1 shows.

### 3.5 Counterexample as a unit test

The first trace without the take of A is now the case "statistics read without the take of A" of the labeler unit testbench (commit 03fea83), run on both instances with trace columns 1 to 5 placed at active-range offsets 0, 1, 2, 3, mid-range (256 blob, 268 feature) and the last five columns, so that its close falls in slots 21 to 24, 277 and 528 of the blob core. `make -C tb/unit_labeler fault-record-take` builds the blob instance from a copy of the core in which `take_east` no longer includes `east_taken`, the registered take of A that replaces the statistics word read in the advance stage, and it failed the case at all six offsets with 9 to 11 wrong fields per close (`close line 1003 slot 21 label 1: area 65530, expected 7`, then `0 passed, 1 failed`). On the same copy the whole blob bench gave 12 passed, 16 failed, and the feature instance, which keeps no record, passed all 28 cases. On the unchanged core `make unit-labeler` gave 56 passed, 0 failed. The second trace found by the racing threads and the `LAST_SLOT = 6` trace were not made into cases, and no RTL was changed.

## 4. Delayed equivalence write

### 4.1 Cause

The labeler core now registers the equivalence word of a decision and writes it a cycle later, so that the survivor compare and select end in registers rather than at the block RAM's data inputs (runs/ooc_labeler.md section 11). The read of the fetch stage then meets the delayed write of slot c-4, and a new forward P in the resolve stage replaces the undefined word with the registered one. The model wrote the equivalence word in the decision step and had no P.

### 4.2 Fix

The decision's word (valid, address, root bit, parent) is held in the model's registers, written to the table in the next step and kept one more step for P. A read of that address in the step of the write gets a wrong word, the root bit inverted and no parent, so any use of the parent is an undefined read. The resolve stage tests F1, then P, then the table word. The checks that read the root bit see the table with the pending write applied, so they keep their meaning, and a new assertion allows one equivalence write per decision.

### 4.3 Results

`make -C formal` was run on the new model and `make -C formal MODEL_DIR=<copy of the old model>` on the old one, three checker threads, on a machine shared with place-and-route and Verilator jobs. `make model` on commit 054b2cd, whose formal/ is that of 69a3ef0, gave the same states again in 192 s for the union-find model on a quieter machine:

```
unionfind: pass, 31292416 states, 48403967 rules fired in 192s., wall 192 s
formal: 2 models passed
```

| Run | Result | States | Rules fired | Wall time | Limit |
|---|---|---:|---:|---:|---:|
| unionfind, before | pass | 31,271,032 | 48,374,447 | 178 s | 300 s |
| unionfind, after | pass | 31,292,416 | 48,403,967 | 193 s | 300 s |
| stitch, after | pass | 5,249,458 | 7,412,340 | 26 s | 300 s |
| unionfind, `RECORD_TAKE_A = false` | counterexample | 65,805 | | | 300 s |
| unionfind, `LAST_SLOT = 6` | counterexample | 12,812 | | | 300 s |
| unionfind without P, 5 columns | pass | 31,292,416 | | | |
| unionfind without P, 7 columns | counterexample | 7,859 | | | |
| unionfind with P, 7 columns, bound 36 steps | pass (bounded) | 13,849,173 | | 88 s | |

At 5 columns P never acts, and the copy without it explores the same states. The read that meets the write of slot c-4 is that of above pixel c+1, and a union that absorbs the final root of an above pixel needs c-4 to be at least 2, so the first such read is that of pixel 7. At 7 columns (9 slots, 4 runs per line) the copy without P stops on "one hop reaches a root" with the image `..#####` over `##.....`, where the new label at column 2 absorbs the region of the first line and its word is written in the cycle of the read for above pixel 7. The 7-column copies were compiled by hand with `rumur --quiet --threads 3 [--bound N]` and `cc -O2 -mcx16 -pthread`, and they are not part of `make model`.

### 4.4 Not checked

`make model` does not exercise P at its size, and the 7-column model with P was searched only to 36 steps, about three times the depth of the counterexample, because the full search does not finish within the limit. P is exercised by the labeler unit testbench, whose random cases fail in large numbers when P is removed from the core (34 of 56 cases with `final_pending` held low).
