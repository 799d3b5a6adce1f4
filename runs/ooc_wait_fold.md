# Oldest line fold of the waiting store, out-of-context timing

## 1. Cause

Section 11 of runs/ooc_blob.md placed the blob path with its core at commit 4435156, and the worst paths of seeds 3 and 4 started at `unit.wait_store.tagged_set`. The store reader forms the oldest top line of the store (specification 7.7) from each part it reads. That fold stage selected the newest swath tag and line of the part's register set with `tagged_set`, compared the tag to choose between that line and 65,535, compared the part's top line with the low half and took the borrow off the high half. A 5-bit compare, a 32-bit select, a 16-bit compare and a 16-bit subtract followed one another before `fold_line`.

The same RTL, at the parent commit ad61633, reproduces the figures of section 11:

```
Info:   clk-to-q  0.46  0.46 Source unit.wait_store.tagged_set_TRELLIS_FF_Q.Q
Info: 3.11 ns logic, 7.15 ns routing
ERROR: Max frequency for clock 'pix_clk': 97.47 MHz (FAIL at 100.00 MHz)
```

## 2. Fix

The tag compare, the top line compare and the decrement of the high half are now formed side by side from the set's newest values, and one LUT level combines them. `fold_line` is the same function of the same registers in the same cycle, so nothing changes at the ports. A Yosys SAT miter of the old and new expressions (`sat -prove`) proves them equal for every input, and it finds a counterexample on a copy that swaps the decremented and the plain high half.

The fold logic was also placed alone between registers with the nextpnr command of tb/blob_smoke. The figures are given in the next table. A first version worked out both register sets fully and picked the set last, which took the set select off every chain but cost more and was not faster.

| Fold logic | LUT4 | CCU2C | Seed 1 | Seed 2 | Worst path starts at |
|------------|-----:|------:|-------:|-------:|----------------------|
| before | 62 | 16 | 108.96 MHz | 108.08 MHz | `tagged_set` |
| both sets worked out | 99 | 32 | 183.52 MHz | 179.86 MHz | `set_line`, `tagged_top` |
| side by side (committed) | 71 | 16 | 196.62 MHz | 188.61 MHz | `set_line` |

## 3. Runs

`make -C tb/blob_smoke ooc SEED=n` placed the blob path with its core for seeds 1 to 4, two at a time with one thread each. The figures are given in the next table, with the worst path's start in parentheses. The parent's seeds 1 and 2 were not placed. The mend of runs/settled_queue.md alone moved the placement enough that seeds 3 and 4 no longer ended at `tagged_set`.

| Seed | Parent ad61633 | With the queue mend 0d9275e | This commit |
|-----:|---------------:|----------------------------:|------------:|
| 1 | not run | 102.43 MHz (`wait_store.arrival_memory`) | 103.97 MHz (`labeler.west_key`) |
| 2 | not run | 100.45 MHz (`labeler.delay_valid`) | 101.76 MHz (`labeler.delay_valid`) |
| 3 | 97.47 MHz, missed (`wait_store.tagged_set`) | 102.81 MHz (`labeler.delay_valid`) | 101.85 MHz (`wait_store.shared_memory`) |
| 4 | 103.65 MHz (`wait_store.tagged_set`) | 102.69 MHz (`labeler.records`) | 103.36 MHz (`part.wrap_bottom`) |

Synthesis gives 5,356 LUT4, 692 CCU2C, 170 TRELLIS_DPR16X4, 5,911 TRELLIS_FF and 28 DP16KD, against 5,313, 692, 170, 5,911 and 28 with the queue mend and 5,296, 683, 170, 5,899 and 28 at the parent. `make unit-blob` gives 64 passed, 0 failed, `make smoke-blob` passes, and `make -C tb/top -j2 ci VERILATOR_JOBS=2` gives 372 passed, 0 failed.

The first version was also placed. On the parent it gave 96.67 MHz on seed 3, missed, and 102.80 MHz on seed 4, and with the queue mend 106.13, 99.45 (missed), 104.07 and 100.32 MHz on seeds 1 to 4.

## 4. Not checked

No seed now has its worst path at `tagged_set`. The next path of the waiting store runs from the unregistered output of a store block RAM (5.05 ns clock to output) into the write data of the prefetch queue. It is the worst of seed 3 here and cost the first version seed 2. Registering it would add a read cycle in front of the look-ups, so it was left. Hold was not reported, the four stripes were not placed together, and the planted faults of tb/unit_blob were not run again.
