# Residual blob path, out-of-context timing

## 1. Run

One stripe's blob path (`fdf_blob` with its submodules, the slot tracker and the blob instance of the labeler core) was placed and routed alone at 100 MHz, a third above the 75 MHz pix clock. The top is `fdf_blob_ooc` in tb/blob_smoke, which registers every port. The unit was also run with the labeler core replaced by `labeler_standin.v`, a set of registers fed from the pixel inputs, so that its own logic is timed apart from the core, which is still being closed. The runs are started by `make -C tb/blob_smoke ooc` and `make -C tb/blob_smoke ooc-standin`, which issue the commands below (log and statistics options left out).

```
yosys -p "read_verilog rtl/blob/*.v rtl/stripe/fdf_slot_tracker.v rtl/labeler/*.v tb/blob_smoke/fdf_blob_ooc.v;
          synth_ecp5 -top fdf_blob_ooc -nowidelut -json build/blob/fdf_blob.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 \
             --threads 3 --seed 1 --json build/blob/fdf_blob.json --report build/blob/fdf_blob_report.json
```

The stand-in run reads `tb/blob_smoke/labeler_standin.v` in place of rtl/labeler and writes `fdf_blob_standin.json`. The unit was counted with `synth_ecp5 -top fdf_blob -nowidelut` (with `-noflatten` for the split by module).

## 2. Cause and fix

The first run of the whole unit reached 68.95 MHz. Its worst path started at the part statistics EBR and rebuilt the 32-bit lines of a part in one cycle, three carry chains in series behind a 5 ns read port:

```
Info:   clk-to-q  5.05  5.05 Source unit.part.statistics.0.5.DOB11
Info: 8.09 ns logic, 6.42 ns routing
ERROR: Max frequency for clock 'pix_clk': 68.95 MHz (FAIL at 100.00 MHz)
```

The line rebuild now takes three states of the output sequencer, and the two queue heads, which also come straight from block RAM, are registered before they steer it. The other paths found on the way had the same shape, a block RAM or a wide compare feeding a decision. The tracker column is read a stage earlier and aged into a register, the feature ring is read one step before the recency list takes the column, the slot is recorded one cycle after `slot_start` so that the candidate row schedule is decoded from registers, and the class thresholds and the deadline are looked up while a part waits for its look-up results. The edge message queue lost its second write port (a union at core column 0 is held for a cycle) and the prefetch queue moved to distributed RAM, which took about 430 LUT4s off the unit.

The figures of each step are given in the next table (seed 1). The steps after the first were timed with the core replaced by a stand-in of the same kind as `labeler_standin.v`.

| Step                                            | Fmax (MHz) | Worst path                                  |
|-------------------------------------------------|-----------:|---------------------------------------------|
| First version, with the core                    |      68.95 | part statistics EBR to part lines, 14.50 ns |
| Same, core replaced                             |      76.46 | part statistics EBR to part lines, 13.08 ns |
| Line rebuild over three states, queues reworked |      72.21 | tracker EBR to merged column, 13.85 ns      |
| Tracker read a stage earlier                    |      85.43 | segment margin to schedule decode, 11.70 ns |
| Slot recorded a cycle later                     |      90.06 | close queue head to sequencer, 11.10 ns     |
| Close queue head registered                     |      87.23 | feature ring to recency compare, 11.46 ns   |
| Ring read a step ahead                          |      96.14 | settled queue head to sequencer, 10.40 ns   |
| Settled queue head registered                   |     102.34 | part statistics EBR to threshold, 9.77 ns   |
| Both thresholds looked up before the read       |      94.84 | tracker clear to merged column, 10.54 ns    |
| Ages and clear applied at the tracker register  |     100.65 | settled class to threshold compare, 9.94 ns |
| Thresholds and deadline looked up in flight     |     105.62 | tracker EBR to age register, 9.47 ns        |
| Held statistics copy removed                    |     104.00 | tracker EBR to crowd age register, 9.61 ns  |
| Final, `make ooc-standin`                       |     104.79 | part statistics EBR to threshold, 9.54 ns   |

The last step only changed the look-up port to the handshake of the feature path. On the final netlist, seeds 2 and 3 gave 102.40 MHz and 109.24 MHz with the same command. The worst path is now mostly the EBR read port:

```
Info:   clk-to-q  5.05  5.05 Source unit.part.statistics.0.5.DOB11
Info:      setup  0.00  9.54 Source unit.part.held_threshold_TRELLIS_FF_Q_6.DI
Info: 5.46 ns logic, 4.08 ns routing
```

With the labeler core as it stood at the time of the final run (`make ooc`, seed 1) the unit reaches 90.27 MHz and fails the target. The worst path lies inside the core, in its statistics merge:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.lag_merge_TRELLIS_FF_Q.Q
Info:      setup  0.00  11.08 Source unit.labeler.west_stat_TRELLIS_FF_Q_52.DI
ERROR: Max frequency for clock 'pix_clk': 90.27 MHz (FAIL at 100.00 MHz)
```

## 3. Resources

The resources of the final version are listed in the next table. The split between the unit's own logic and the core is taken from the stand-in synthesis, less the 14 LUT4, 5 CCU2C and 203 flip-flops of the stand-in. A CCU2C counts as two LUTs.

| Resource              | Whole unit | Own logic | Core  |
|-----------------------|-----------:|----------:|------:|
| LUT4                  | 5,316      | 1,928     | 3,388 |
| CCU2C                 | 493        | 273       | 220   |
| LUTs (LUT4 + 2 CCU2C) | 6,302      | 2,474     | 3,828 |
| TRELLIS_DPR16X4       | 119        | 79        | 40    |
| Flip-flops            | 4,619      | 2,652     | 1,967 |
| DP16KD                | 34         | 19        | 15    |

Placed with the wrapper, nextpnr reports 7,354 TRELLIS_COMB and 5,055 flip-flops for the whole unit and 3,122 and 2,960 for the stand-in run. The budget is about 2,800 LUTs for the blob labeler and 1,800 for association and re-threshold, 4,600 together. The unit is 1,700 LUTs over it, about 1,030 in the core and 670 in its own logic.

The own logic is split by module in the next table (`-noflatten`).

| Module                                         | LUT4 | CCU2C | DPR16X4 | FF  | EBR |
|------------------------------------------------|-----:|------:|--------:|----:|----:|
| fdf_blob, slot context and edge messages       | 345  | 15    | 45      | 571 | 0   |
| fdf_blob_near, candidate delay and association | 406  | 65    | 4       | 544 | 7   |
| fdf_blob_wait, waiting store and settling      | 592  | 75    | 30      | 587 | 4   |
| fdf_blob_part, closes and PART messages        | 408  | 82    | 0       | 730 | 6   |
| fdf_blob_fifo, two output queues               | 115  | 20    | 0       | 164 | 2   |
| fdf_slot_tracker                               | 62   | 16    | 0       | 56  | 0   |

The block RAMs of the own logic are listed in the next table. They come to 19 against the 17 of the specification, because the waiting store is split in two, so that the closes of one slot and the settling of the next never share a write port, and two queues hold the messages for the stitch. The part statistics are 103 bits against 137, which saves two.

| Memory             | Depth x width | EBRs |
|--------------------|---------------|-----:|
| candidate delay    | 8,192 x 10    | 5    |
| tracker            | 512 x 52      | 2    |
| part statistics    | 1,024 x 103   | 6    |
| kept parts         | 512 x 57      | 2    |
| new parts          | 512 x 57      | 2    |
| settled part queue | 512 x 24      | 1    |
| close queue        | 512 x 26      | 1    |

## 4. Not checked

The whole unit fails 100 MHz until the core's merge path is closed, and the figures of the core will change with it. nextpnr-ecp5 reported no hold figure for these runs, so hold is unchecked. The ports are unplaced, so the paths to the filter, the feature path and the stitch are not in these figures, and the four stripes were not placed together. Only seed 1 was run with the core.

## 5. Block RAM reduction

The image needs 285 block RAMs against the 208 of the device (specification, section 13), and one stripe's blob path took 34 of them, 15 in the labeler core and 19 beyond it. Six of the 19 held a 103-bit copy of the part statistics, written at every close, only because the core had no read port on its statistics table, which holds the same record until the label is reissued.

The core now takes record reads on port B of that table in the cycles without a run-end write, and keeps the edge flag of the region beside the record (`fdf_labeler_core`, specification sections 6.9 and 6.10.1). `fdf_blob_part` reads the record by label when it sends a part, and holds only the record of an overflow part in a register, because the overflow label is not quarantined. Why a record is still intact when it is read is set out in section 7.11. Yosys still maps the table to 8 DP16KD, now with one read-write port in NORMAL mode. The part statistics memory and its transparent-read bypass (206 flip-flops) are gone, and the overflow register and the word captured for the PART message take the same number of flip-flops back.

The counts per stripe before (the committed RTL) and after are given in the next table. They come from the command below, and the split between the core and the rest is from the same command with `-noflatten`.

```
yosys -p "read_verilog rtl/blob/*.v rtl/stripe/fdf_slot_tracker.v rtl/labeler/*.v;
          synth_ecp5 -top fdf_blob -nowidelut; stat"
```

| Resource              | Before | After | Change |
|-----------------------|-------:|------:|-------:|
| DP16KD                | 34     | 28    | -6     |
| DP16KD in the core    | 15     | 15    | 0      |
| DP16KD beyond it      | 19     | 13    | -6     |
| LUT4                  | 5,233  | 5,292 | +59    |
| CCU2C                 | 498    | 498   | 0      |
| LUTs (LUT4 + 2 CCU2C) | 6,229  | 6,288 | +59    |
| TRELLIS_DPR16X4       | 119    | 119   | 0      |
| Flip-flops            | 4,619  | 4,621 | +2     |

Counted by module, the core grows by 15 LUT4 (the address multiplexer and enable of port B) and `fdf_blob_part` by 6, so most of the 59 of the flat count is the spread of ABC between two netlists. Placed on seed 1, the unit takes 7,370 TRELLIS_COMB and 5,057 flip-flops after the change against 7,366 and 5,055 before.

The blob path with its core was placed and routed out of context with the commands of section 1 on seeds 1 to 6, before and after. The figures are given in the next table.

| Seed | Before (MHz) | After (MHz) |
|-----:|-------------:|------------:|
| 1    | 95.21        | 97.93       |
| 2    | 89.73        | 99.49       |
| 3    | 95.60        | 102.12      |
| 4    | 94.39        | 97.89       |
| 5    | 96.91        | 84.00       |
| 6    | 94.28        | 94.08       |
| mean | 94.35        | 95.92       |

The worst paths after the change are those of the core seen before (the statistics merge, and the equivalence read through the one-hop lookup to the statistics read address), except on seed 5. There the waiting store, which did not change, lost 3.8 ns in two long hops between the arrival reader and its block RAM:

```
Info:   clk-to-q  0.46  0.46 Source unit.wait_store.arrival_limit_TRELLIS_FF_Q_1.Q
Info:    routing  1.97  8.36 Net unit.wait_store.arrival_total_valid_LUT4_C_Z[2] (59,35) -> (45,45)
Info:    routing  1.78 10.35 Net unit.wait_store.arrival_read (45,45) -> (60,33)
Info: 2.90 ns logic, 9.01 ns routing
ERROR: Max frequency for clock 'pix_clk': 84.00 MHz (FAIL at 100.00 MHz)
```

The spread between seeds and between netlists of the same logic is larger than the change. The committed RTL gave 93.42 MHz on seed 1 before a commit that only moved five declarations of the core and 95.21 MHz after it, against the 90.27 MHz of section 2. The unit still fails 100 MHz on seeds 1, 2 and 4 to 6.

The other ways to save block RAM were weighed as listed below. Only the first was built, tested and placed, and the others were not built.

| Idea | Saving per stripe | Cost or obstacle | Kept |
|------|------------------:|------------------|------|
| Row buffer of the core as 544 set bits in 9 DPR16X4, with the run index counted as the columns enter | 1 EBR, and 1 in every feature core | In the blob path +7 LUT4 (first form) or +29 LUT4 (second form, with a simpler count), +5 CCU2C and +9 DPR16X4. The second form adds 68 LUT4, 5 CCU2C and 9 DPR16X4 to the feature core alone, and the first form 95 TRELLIS_COMB and 9 RAMW to the placed unit on seed 1, which is about what a block RAM is worth. The four test targets passed on the first form. | no |
| Blob record in the core with the bottom line kept as its parity, because it always equals the line of the record's last write | 1 EBR (138 to 123 bits, 8 to 7 EBRs) | The part needs its bottom line when it is sent, so 16 bits would have to travel through the waiting store and both queues, which have 10 and 12 spare bits. Fewer bits (the line modulo 64 or 1,024) add a bound on line jumps between segments (section 4.1). | no |
| Tracker with the third-label age and the crowd age merged into their minimum, which is all that is compared | none (52 to 47 bits, still 2 EBRs at 512 x 36) | | no |
| Kept parts and new parts in one memory, or the two queues in one EBR | 2 or 1 | Each needs a second write port, and a queue can hold 257 words of one slot, more than a 256-word half. | no |
| Distributed RAM for a queue | none | Every memory of the path has 512 or more words, and a 512 x 24 queue would take 96 DPR16X4. | no |

The two new checks were seen to fail on bad copies of the RTL, as the next table shows. The copies were run with `make -C tb/blob_smoke sim` and with stripe 1 of `make -C tb/unit_blob test`, with RTL pointing at the copy.

| Copy | blob_smoke | unit_blob, stripe 1 |
|------|------------|---------------------|
| overflow part read from the core instead of its register | `%Error: fdf_labeler.v:971: ... record of label 1023 read after it was rewritten` | 26 passed, 0 failed |
| settled part read one label off | `%Error: fdf_labeler.v:971: ... record of label 0 read after it was rewritten` | not run |
| blob quarantine of 2 lines | FAIL, 1,096 errors against the model, no assertion | 25 passed, 1 failed, no assertion |

The unit testbench never closes two overflow regions in a row, so it does not see the first copy. With a quarantine of 2 lines no record was read after it was rewritten, because with 1,022 labels in a first-in first-out list no label came back within the wait of its part. The tests therefore exercise the quarantine rule only where the free list runs nearly empty, and no case combines that with parts that wait for a class.

After the change `make -C tb/unit_labeler test` gives 54 passed, 0 failed, `make -C tb/labeler_smoke lint sim` and `make -C tb/blob_smoke lint sim fail` pass, and `make -C tb/unit_blob test` gives 52 passed, 0 failed (26 on each build). The feature path testbenches, which use the same core, pass as well (`make -C tb/feature_smoke lint sim`, and 44 passed, 0 failed in `make -C tb/unit_feature test`). The lint of the whole image (`verilator --lint-only -Wall --top-module fdf_top` on rtl/files.f) passes, and the whole image, synthesized with the steps of flow/synth.ys including `check -assert`, needs 259 DP16KD, 70,049 LUT4 and 10,947 CCU2C.

## 6. Not checked

Hold was not reported, and the ports and the four stripes were not placed together, as in section 4. The whole image was synthesized but not placed with the change. An intact record relies on the bound of section 8.1 that a part reaches the stitch within CLASS_DEADLINE + 2 slots of its close, which leaves no slot to spare and holds only while the stitch keeps up. No testbench drives a backlog of the output sequencer long enough to break it. The overflow register likewise needs an overflow part to be sent before the next overflow close, a limit that the copy by label had as well.

## 7. Oldest unfinished line and the shared store memory

### 7.1 Cause

The specification (section 7.7) asks every stripe for the oldest swath line that still holds a result, so that a pix reset reports the lines from there on with cause bit 5. The blob path had no such output, and the top level took the line 64 slots behind the newest instead, which leaves a taller open blob without its range. The path beyond its core also held 13 block RAMs per stripe, and the waiting store had lost 3.8 ns on seed 5 in two hops between the arrival reader and its block RAM (section 5).

### 7.2 Fix

`fdf_blob` now gives `oldest_open_valid`, `oldest_open_swath` and `oldest_open_line`. The line of slot t is formed from three parts and given once the END of slot t has left, as section 7.7 of the specification sets out.

* The rows taken and not yet labeled are kept as a list of slot numbers.
* A 1024 x 18 table holds a top line per label, with a valid bit and the generation parity, so that a freed label needs no write. The oldest top over the pixels of each blob row is the oldest over the open roots.
* Each store entry carries its top line (57 to 72 bits, still two block RAMs per memory), and the reader compares them as it reads the store in slot t + 1.

The table costs one block RAM, which the settled part queue pays back. It now shares the kept parts' 512 x 72 memory, with the kept parts in words 0 to 255 and the queue in words 256 to 511, because a settling step writes one or the other. The store memories are read at their pointers in every cycle, so the reader's decision no longer drives a block RAM enable, and the part lines are rebuilt from the wrap of their low halves in place of three 32-bit subtractions.

The first version of the table (commit 87d0593) reached 61.89 MHz on seed 1 and 59.23 MHz on seed 2 with the core. The path ran from a forwarding register through the forwarding multiplexer, two 16-bit subtractions and a compare into the table's data input:

```
Info:   clk-to-q  0.46  0.46 Source unit.formed[2]_TRELLIS_FF_Q_27.Q
Info:      setup  0.20  16.16 Source unit.open_top.0.0.DIA4
Info: 4.90 ns logic, 11.26 ns routing
```

The tops are now compared by their wrap against the row, the forwarding labels are matched a cycle ahead, the union is resolved over two cycles and the formed word is registered before the write. The store's top line is registered before it is rebuilt, which had limited commit 0e877f1 without its core to 71.09 MHz on seed 1.

### 7.3 Results

The "after" figures come from `make -C tb/blob_smoke ooc-seeds` and `ooc-standin-seeds` on commit f672424, which run the nextpnr command of section 1 with one thread a run and two runs at a time. `make -C tb/blob_smoke ooc SEED=n` runs one seed, and the report of seed n is `build/blob/fdf_blob_report_sn.json`. The "before" figures come from the same synthesis and nextpnr commands on a copy of commit 83e5d68. Its stand-in still named the core module of an earlier revision, so the copy took the corrected stand-in of this revision. The figures are given in the next table.

| Run                              | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|----------------------------------|-------:|-------:|-------:|-------:|
| with the core, before (MHz)      | 97.93  | 99.49  | 102.12 | 97.89  |
| with the core, after (MHz)       | 96.26  | 92.00  | 97.49  | 89.98  |
| core replaced, before (MHz)      | 107.15 | 108.84 | 105.16 | 104.96 |
| core replaced, after (MHz)       | 105.65 | 105.86 | 104.33 | 102.65 |

With the core, the worst path of every run after the change lies in the core, in the statistics merge (seed 1) or from the equivalence EBR to `lag_resolved_taken` (seeds 2 to 4):

```
Info:   clk-to-q  5.05  5.05 Source unit.labeler.equivalence.memory.0.0.DOB10
Info:      setup  0.00  11.11 Source unit.labeler.lag_resolved_taken_TRELLIS_FF_Q.DI
Info: 6.50 ns logic, 4.61 ns routing
ERROR: Max frequency for clock 'pix_clk': 89.98 MHz (FAIL at 100.00 MHz)
```

The unit's own logic meets 100 MHz on all four seeds without the core. Its worst paths start at the tracker EBR (seeds 1 to 3) and at the shared store memory (seed 4):

```
Info:   clk-to-q  4.85  4.85 Source unit.near.tracker.0.1.DOA13
Info:      setup  0.36  9.47 Source unit.near.old_crowd_TRELLIS_FF_Q_4.LSR
Info: Max frequency for clock 'pix_clk': 105.65 MHz (PASS at 100.00 MHz)
```

The unit grew by about 1,000 TRELLIS_COMB when placed (7,370 to 8,385 on seed 1, flip-flops 5,057 to 5,884), and the core's paths lengthened with it. The core is being retimed, so the figures with the core will change.

The resources per stripe are given in the next table. They come from `yosys -p "read_verilog -DSYNTHESIS rtl/blob/*.v rtl/stripe/fdf_slot_tracker.v rtl/labeler/*.v; synth_ecp5 -top fdf_blob -nowidelut [-noflatten]; stat"`, the own logic from the `-noflatten` count without the core's modules.

| Resource              | Whole unit, before | Whole unit, after | Own logic, before | Own logic, after |
|-----------------------|-------------------:|------------------:|------------------:|-----------------:|
| LUT4                  | 5,292              | 5,972             | 1,915             | 2,633            |
| CCU2C                 | 498                | 583               | 273               | 358              |
| LUTs (LUT4 + 2 CCU2C) | 6,288              | 7,138             | 2,461             | 3,349            |
| TRELLIS_DPR16X4       | 119                | 131               | 79                | 91               |
| TRELLIS_FF            | 4,621              | 5,399             | 2,652             | 3,406            |
| DP16KD                | 28                 | 28                | 13                | 13               |
| MULT18X18D            | 0                  | 0                 | 0                 | 0                |

By module (LUTs as LUT4 + 2 CCU2C), `fdf_blob` went from 375 to 1,139 with 45 to 49 DPR16X4 (the oldest line), `fdf_blob_wait` from 742 to 998 with 30 to 38 DPR16X4 (the top line in the entry and its fold, the shared memory), `fdf_blob_part` from 556 to 505 (the line rebuild), and one `fdf_blob_fifo` of 76 is gone. The block RAMs are those of section 7.11 of the specification: the table adds one and the settled part queue no longer needs its own. The aim of 9 block RAMs beyond the core was not reached. The ideas of section 5 remain as weighed there, and the single waiting store still needs a second write port: the closes of a row and the settling of the next slot write in the same cycles, and the arrivals of one row would have to wait for a whole slot's settling to keep the store order.

### 7.4 Tests

All on the final RTL: `make unit-blob` gives 52 passed, 0 failed (26 on each build, 62 s from a clean build folder with `-j 2`), and every case now also compares the oldest line after each slot with `fdf::Stripe::oldest_unfinished` (78 to 234 lines a case, none dropped). `make -C tb/unit_blob fault` catches both planted faults, the new one being a union that keeps the younger top line (`slot 50 oldest line: model swath 0 line 24, rtl swath 0 line 28`). `make -C tb/unit_blob soak` gives 200 passed, 0 failed on each build. `make smoke-blob` passes, `make -C tb/blob_smoke fail` fails on its planted copy as it must, and `make unit-feature` gives 22 passed, 0 failed.

`make synth` of the whole image on commit f672424 gives 255 DP16KD, 70,132 LUT4 and 10,883 CCU2C, against the 259, 70,049 and 10,947 of section 5, and `check -assert` reports no problem. Yosys removes the logic and the table of the oldest line there, because the stripe leaves the outputs open. Once they are wired, the image will need 259 block RAMs again and about 3,000 more LUTs.

`make lint` fails with three warnings, `PINMISSING` for `oldest_open_valid`, `oldest_open_swath` and `oldest_open_line` at the `fdf_blob` instance of `fdf_stripe`, because the stripe does not take the new outputs yet. The same lint on a copy of the RTL whose stripe connects the three outputs passes.

### 7.5 Not checked

Hold was not reported, and the ports and the four stripes were not placed together, as in sections 4 and 6. The whole image was not synthesized or placed with the change, and the top-level testbench was not run, because the top level does not take the new outputs. The oldest line is compared with the model only in the unit testbench. No test drives a stitch slow enough to drop a line, so the drop rule is exercised only by reasoning, and no test fills the 256-word settled part queue. Seed 5, on which the arrival reader lost its time before (section 5), was not run again. The claim that a word formed by the event just before never needs forwarding is asserted in simulation and held in every case, but it is not proved.

## 8. Line status block RAM and the logic of fdf_blob

### 8.1 Cause

The whole image needs about 256 block RAMs against the 208 of the device and nearly all of its logic cells. `fdf_line_status` took 6 DP16KD for a 128 x 73 slot queue, because the resolver and the status reader each had a read port on it and Yosys built the memory twice at 512 x 36. In the blob path, `fdf_blob` alone had grown from about 375 to 1,140 LUTs with the oldest unfinished line of section 7.

The LUTs of the previous `fdf_blob` were traced from each LUT4 and CCU2C to the flip-flops and block RAM inputs that it feeds, a shared cell being split evenly between them. The largest groups are given in the next table (LUT4 plus two per CCU2C, `synth_ecp5 -top fdf_blob -nowidelut` with the other modules as black boxes).

| Logic                                                     | LUTs |
|-----------------------------------------------------------|-----:|
| forwarding of the open top table, data and checks         | 136  |
| forwarding label compares                                 | 90   |
| open top table address and write multiplexers             | 89   |
| older top of a union, top_current and the formed word     | 125  |
| due bits of the candidate row schedule and their read     | 109  |
| part line and the store compare of the oldest line        | 97   |

### 8.2 Fix

The line status memory now has one read port. The resolver takes it in the cycle in which it loads an entry, and the status reader fetches the entry at its pointer in a cycle that the resolver leaves free and holds it in a register. The resolver keeps a copy of its 50 bits once the reader has taken the port. The memory maps to three 512 x 36 block RAMs, and the causes stay in distributed RAM.

In `fdf_blob` the 32 due bits, with their set and clear decoders and the read multiplexer, are gone. The list of rows still to be labeled now holds each row's due slot beside its slot number, and a slot is due when it equals the due slot at the head of the list. Due slots rise along the list by the margin rule of specification section 7.2, which a new assertion checks. The forwarding of the open top table now picks the newest matching word a cycle ahead as a one-hot select, and both table ports take one write word, which is gated to zero during the clearing sweep.

### 8.3 Results

The counts before (commit 3873c4c) and after are given in the next table. They come from `yosys -p "read_verilog -DSYNTHESIS <files>; synth_ecp5 -top <module> -nowidelut [-noflatten]; stat"`, with rtl/stripe/fdf_line_status.v for the line status and the files of section 7.3 for the blob path.

| Resource        | Line status, before | Line status, after | fdf_blob, before | fdf_blob, after | Blob unit, before | Blob unit, after |
|-----------------|--------------------:|-------------------:|-----------------:|----------------:|------------------:|-----------------:|
| LUT4            | 490                 | 528                | 958              | 803             | 5,230             | 5,075            |
| CCU2C           | 107                 | 106                | 91               | 91              | 578               | 578              |
| LUTs            | 704                 | 740                | 1,140            | 985             | 6,386             | 6,231            |
| TRELLIS_DPR16X4 | 16                  | 16                 | 49               | 51              | 126               | 128              |
| TRELLIS_FF      | 524                 | 599                | 1,188            | 1,151           | 5,384             | 5,347            |
| DP16KD          | 6                   | 3                  | 1                | 1               | 28                | 28               |
| MULT18X18D      | 0                   | 0                  | 0                | 0               | 0                 | 0                |

The line status pays for the three block RAMs with 36 LUTs and 75 flip-flops, most of them the held entry of the reader and the resolver's copy. The fdf_blob and unit columns are from `-noflatten`. In `fdf_blob` the due schedule gives about 100 LUTs, the one-hot forwarding 40 and the shared write word 23, and the two more DPR16X4 hold the due slots of the list.

The blob path was placed and routed out of context with its core replaced (`make -C tb/blob_smoke ooc-standin-seeds`, nextpnr-ecp5 `--placer static --freq 100 --threads 1`, two seeds at a time). The "before" run used the same target on a copy of commit 3873c4c. The figures are given in the next table.

| Run                     | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | TRELLIS_FF |
|-------------------------|-------:|-------:|-------:|-------:|-------------:|-----------:|
| core replaced, before   | 95.27  | 107.69 | 105.27 | 106.30 | 4,021        | 3,753      |
| core replaced, after    | 105.02 | 109.21 | 106.59 | 105.50 | 3,864        | 3,716      |

Seed 1 failed before in the waiting store, which did not change, and it passes after. The worst paths after the change start at the tracker EBR of `fdf_blob_near` (seeds 1, 2 and 4) and at the arrival memory of the waiting store (seed 3):

```
Info:   clk-to-q  5.05  5.05 Source unit.wait_store.arrival_memory.0.1.DOB3
Info: 5.67 ns logic, 4.83 ns routing
ERROR: Max frequency for clock 'pix_clk': 95.27 MHz (FAIL at 100.00 MHz)        (before, seed 1)
Info:   clk-to-q  4.85  4.85 Source unit.near.tracker.0.1.DOA6
Info:      setup  0.36  9.52 Source unit.near.old_third_TRELLIS_FF_Q_3.LSR
Info: Max frequency for clock 'pix_clk': 105.02 MHz (PASS at 100.00 MHz)        (after, seed 1)
```

Neither path lies in the logic that changed, so the gain on seed 1 is placement spread rather than a shorter path.

### 8.4 Tests

Both changes were compared with the previous RTL cycle by cycle. The line status was run against a copy of the previous module under random stimulus (slots as often as every three cycles, ranges around the newest line, random ready signals and pix resets) for 400,000 cycles on seeds 1 to 8 at a depth of 128 and on seeds 1, 5 and 9 at a depth of 8, with no difference on any output. Seed 5 fills the queue. A copy whose reader was also kept off the port while the resolver held an entry gave 357,981 differences and fired the new assertion that an entry is offered before it is fetched. `fdf_blob` was run in a copy of the unit testbench that holds the previous module beside the new one and stops at the first cycle in which any output differs. All 52 cases passed. Copies without forwarding, and with one slot never due, both stopped there on the first case, and a copy whose due slots alternate fired the new assertion on the due order. These checks ran from build/ and are not part of the repository.

On the final RTL, `make unit-blob` gives 52 passed, 0 failed, `make -C tb/unit_blob fault` catches both planted faults, `make smoke-blob` passes, `make -C tb/blob_smoke fail` fails on its planted copy as it must, `make unit-stitch` gives 28 passed, 0 failed, and `make lint` passes. In the top-level testbench, `make -C tb/top -j2 ci` gives 89 passed, 0 failed, and `make -C tb/top -j2 open` gives 19 passed, 1 failed, the failure being `clips_exact`, because the SDRAM ring and clip cutter are not in the top level yet. The CI run was made before a change that only rewrapped two lines of `fdf_blob`, and the other runs after it.

### 8.5 Not checked

Hold was not reported, the whole unit was not placed with the labeler core, and the four stripes were not placed together. The line status has no testbench of its own and no timing run, so its figures are Yosys counts only, and the equivalence runs are kept nowhere in the repository. The whole image was not synthesized or placed with the changes. The table of section 7.11 of the specification still gives the module counts of the previous revision. An 18-bit store compare of the oldest line would save 8 more LUTs but holds only while both lines lie within 131,072 lines of each other, and it was not kept.

## 9. Blob path with the retimed core

The blob path was placed and routed out of context with its labeler core after the core was retimed (runs/ooc_labeler.md) and the path's own changes of sections 7 and 8, on the RTL of commit 23cbec5, with the synthesis options of the image (`-nowidelut -cmp2softlogic`):

```
make -C tb/blob_smoke ooc-seeds
```

| Seed | pix_clk (MHz) |
|-----:|--------------:|
| 1 | 102.82 |
| 2 | 105.78 |
| 3 | 103.14 |
| 4 | 99.98 |

Seed 4 misses 100 MHz by 2 ps. Its worst path is the statistics merge of the core into its accumulator, as on the seeds that missed before the retiming, and 77 % of it is routing:

```
Info:      logic  0.21  9.88 Source unit.labeler.merged_stat_LUT4_Z_8.F
Info:      setup  0.00 10.00 Source unit.labeler.accumulator_TRELLIS_FF_Q_51.DI
Info: 2.33 ns logic, 7.67 ns routing
ERROR: Max frequency for clock 'pix_clk': 99.98 MHz (FAIL at 100.00 MHz)
```

Hold was not reported, and the four stripes were not placed together.

## 10. Lost parts and queued overflow records

The blob path was timed again after the lost part rules and the queue of overflow records were added to `fdf_blob_part` (specification 7.11 and 7.13), with the target of section 9 on seeds 1 to 4, and with seed 1 on the parent commit 9ffef9f for comparison:

```
make -C tb/blob_smoke ooc-seeds
```

| Seed | 9ffef9f (MHz) | With lost parts (MHz) |
|-----:|--------------:|----------------------:|
| 1 | 102.82 | 99.71 |
| 2 | not run | 102.29 |
| 3 | not run | 101.97 |
| 4 | not run | 100.40 |

Seed 1 misses 100 MHz by 29 ps. No worst path of the four seeds passes through the new logic. Three start at a block RAM of the waiting store and end at its prefetch queue, and one lies in the statistics merge of the core:

```
Info:   clk-to-q  5.05  5.05 Source unit.wait_store.arrival_memory.0.1.DOB3
Info:      setup  0.00  10.03 Source unit.wait_store.prefetch.0.14$DPRAM_COMB1.WD
Info: 5.67 ns logic, 4.36 ns routing
ERROR: Max frequency for clock 'pix_clk': 99.71 MHz (FAIL at 100.00 MHz)
```

The flow's own target, `make ooc-fdf_blob OOC_CLOCKS=pix_clk:100`, places `fdf_blob` without port registers with the heap placer. On seed 1 it gives 98.10 MHz on 9ffef9f and 94.23 MHz with the lost parts, both failing, and both worst paths run from the tracker EBR of `fdf_blob_near` to its age registers. Its synthesis counts are given in the next table.

| Cell | 9ffef9f | With lost parts | Added |
|------|--------:|----------------:|------:|
| LUT4 | 5,011 | 5,261 | 250 |
| CCU2C | 564 | 630 | 66 |
| TRELLIS_DPR16X4 | 124 | 150 | 26 |
| TRELLIS_FF | 5,234 | 5,314 | 80 |
| DP16KD | 28 | 28 | 0 |

Hold was not reported by the section 9 target, and the flow's target reported no hold violation on either commit.

## 11. Register set rule and lost parts together

The register set rule of specification 7.8 and the lost part rules of section 10 were first timed apart. Together, at commit 4435156, `tb/blob_smoke` placed the blob path with its core on seeds 1 to 4 side by side with the same commands as section 9:

| Seed | pix_clk | Worst path starts at | Logic, routing |
|-----:|--------:|----------------------|---------------:|
| 1 | 99.43 MHz (missed) | `unit.labeler.lag_merge` | 2.12 ns, 7.93 ns |
| 2 | 98.79 MHz (missed) | `unit.labeler.lag_from_run` | 2.62 ns, 7.50 ns |
| 3 | 97.47 MHz (missed) | `unit.wait_store.tagged_set` | 3.11 ns, 7.15 ns |
| 4 | 103.65 MHz | `unit.wait_store.tagged_set` | 3.79 ns, 5.86 ns |

Routing takes three quarters of every worst path, so the unit is bound by its spread rather than by logic depth. Synthesis gives 5,296 LUT4, 683 CCU2C, 170 TRELLIS_DPR16X4, 5,899 TRELLIS_FF and 28 DP16KD. The pix clock of the card is 75 MHz, so every seed holds 30 % over it, short of the third that the full device takes back. Hold was not reported.

## 12. After the settled part queue, lost word and record rate mends

At commit eb6ea10 the blob path holds the registered merge selects of the labeler core (runs/ooc_labeler.md section 8), the side-by-side fold of the store reader (runs/ooc_wait_fold.md), the swath-tagged lost words and register set hold (runs/lost_word_tags.md), the room rule of the settled part queue with its row marks (runs/settled_queue.md) and the output rule of 24 words (runs/record_rate.md). `tb/blob_smoke` placed it with its core on seeds 1 to 4 side by side with the commands of section 9.

| Seed | 9ffef9f | 4435156 (section 11) | eb6ea10 | Worst path starts at | Logic, routing |
|-----:|--------:|---------------------:|--------:|----------------------|---------------:|
| 1 | 102.82 | 99.43 (missed) | 101.60 | `unit.labeler.accumulator` | 2.33 ns, 7.51 ns |
| 2 | not run | 98.79 (missed) | 102.34 | `unit.labeler.north_key` | 2.88 ns, 6.89 ns |
| 3 | not run | 97.47 (missed) | 103.87 | `unit.part.bypass_queue.read_pointer` | 2.82 ns, 6.80 ns |
| 4 | 99.98 (missed) | 103.65 | 103.96 | `unit.near.tracker` block RAM | 6.63 ns, 2.99 ns |

Every seed meets 100 MHz. The worst path of seed 3 runs from the read pointer of the close queue through its fill compare to the write enable of the overflow record queue (specification 7.11), and the others lie in the labeler core and in the tracker block RAM of the association. Seed 1 is 1.2 MHz below its figure at 9ffef9f. Its worst path runs from the accumulator of the labeler core through ten LUT levels of the feature reference merge back into the accumulator:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.accumulator_TRELLIS_FF_Q_94.Q
Info:      setup  0.00  9.84 Source unit.labeler.accumulator_TRELLIS_FF_Q_120.DI
Info: 2.33 ns logic, 7.51 ns routing
Info: Max frequency for clock 'pix_clk': 101.60 MHz (PASS at 100.00 MHz)
```

Synthesis gives 5,468 LUT4, 693 CCU2C, 170 TRELLIS_DPR16X4, 6,009 TRELLIS_FF and 28 DP16KD. Hold was not reported. The pix clock of the card is 75 MHz, so every seed holds 35 % to 39 % over it.

At commit 0c54c5e the labeler core writes the reference crowding as a flat sum of terms, registers the table compares in byte halves and gives the join record selects kept copies of the window flags (runs/ooc_labeler.md section 9). The same target then gives the figures of the next table.

| Seed | eb6ea10 | 0c54c5e | Worst path of 0c54c5e |
|-----:|--------:|--------:|-----------------------|
| 1 | 101.60 | 103.35 | `unit.labeler.north_key` through the survivor compare to the equivalence write data |
| 2 | 102.34 | 105.76 | near tracker block RAM to its age registers |
| 3 | 103.87 | 106.52 | as seed 1 |
| 4 | 103.96 | 102.70 | as seed 1 |

Every seed is above 100 MHz and above its figure of 9ffef9f where one exists (102.82 MHz on seed 1, 99.98 MHz on seed 4).

## 13. After the output rule and held part mends

At commit 7873586 the output rule counts only the part words of the close queue and the rows of slots with an inspected line, with a bit of slot status carried in every end word, and a part held back in the waiting store keeps its first decision, swath tag and top line, marked in a 256 x 1 distributed RAM beside the kept words (specification 7.5, 7.11 and 7.13). The blob path with its core was synthesized with the commands of `make -C tb/blob_smoke ooc` and placed with its nextpnr command and `--threads 1` on seeds 1 to 8 side by side. The RTL of commit 8526bc9, which is that of 7ef4488 for this unit, was placed the same way on this machine and gave the figures of section 12 and runs/ooc_labeler.md section 11 exactly.

| Seed | 8526bc9 | 6237f0a | 7873586 | Worst path of 7873586 starts at | Logic, routing |
|-----:|--------:|--------:|--------:|---------------------------------|---------------:|
| 1 | 110.04 | 97.29 (missed) | 104.05 | `unit.wait_store.class_a` | 2.12 ns, 7.49 ns |
| 2 | 107.77 | 102.15 | 110.50 | `unit.labeler.compare_run_key` | 2.68 ns, 6.37 ns |
| 3 | 106.83 | 93.07 (missed) | 99.51 (missed) | `unit.labeler.merge_unit.blob.from_run` | 2.12 ns, 7.93 ns |
| 4 | 112.23 | 98.39 (missed) | 108.52 | `unit.labeler.equivalence` block RAM | 5.65 ns, 3.56 ns |
| 5 | 105.36 | not run | 107.08 | | |
| 6 | 107.08 | not run | 107.87 | | |
| 7 | 104.57 | not run | 103.48 | | |
| 8 | 105.16 | not run | 105.19 | | |

At 6237f0a the count of part words was lowered straight from the close queue's block RAM output through the word's kind decode into its carry chain, which was the worst path of seeds 1, 3 and 4:

```
Info:   clk-to-q  5.05  5.05 Source unit.part.bypass_queue.memory.0.0.DOB6
Info:                          Sink unit.part.part_write_CCU2C_B0_A0_LUT4_Z.D
```

Commit 7873586 lowers the count from the registered queue head a cycle later and compares one word higher while that word is pending, so the rule decides as before (`make unit-blob` 80 passed, 0 failed). Seed 3 then misses 100 MHz by 0.05 ns on the statistics merge loop of the labeler core, which neither change touched, with 7.93 ns of routing. Seed 1 runs from the settling decision of the waiting store, which now also writes the decision of a held part into its kept word, into the settled word. Over seeds 1 to 8 the path averages 105.8 MHz against 107.4 MHz at 8526bc9.

Synthesis gives 5,617 LUT4, 689 CCU2C, 186 TRELLIS_DPR16X4, 6,194 TRELLIS_FF and 28 DP16KD, against 5,537, 693, 170, 6,171 and 28 at 8526bc9. Hold was not reported. The pix clock of the card is 75 MHz, so the slowest seed holds 33 % over it.

## 14. Shallower merge loop, joined part choice and the held record port

At commit b19a14f the statistics merge of the labeler core orders peaks, lines and columns by the signs of differences formed side by side, its join flag is formed from the window copies that already drive the join-record selects, and the waiting store chooses between its two answers by one compare of the joined limit and class (specification 6.10). The same commit holds the output rule that leaves out the rows labelling blank candidate rows after a loss and gives parts up from 12 part words (7.13). The blob path with its core was synthesized with the commands of `make -C tb/blob_smoke ooc` and placed with its nextpnr command and `--threads 1` on seeds 1 to 8 side by side. The RTL of fe1c973, which is that of 7873586 for this unit, was placed the same way on this machine and gave 104.05 and 99.51 MHz on seeds 1 and 3 again.

| Seed | 7873586 | b19a14f | Worst path of b19a14f starts at | Logic, routing |
|-----:|--------:|--------:|---------------------------------|---------------:|
| 1 | 104.05 | 103.65 | `unit.wait_store.arrival_memory` block RAM | 5.46 ns, 4.19 ns |
| 2 | 110.50 | 107.23 | `unit.near.near_1` | 2.12 ns, 7.20 ns |
| 3 | 99.51 (missed) | 111.96 | `unit.wait_store.arrival_memory` block RAM | 5.46 ns, 3.47 ns |
| 4 | 108.52 | 111.92 | `unit.labeler.records` block RAM | 5.67 ns, 3.27 ns |
| 5 | 107.08 | 109.58 | `unit.labeler.compare_north_key` | 2.68 ns, 6.44 ns |
| 6 | 107.87 | 106.96 | `unit.labeler.records` block RAM | 5.67 ns, 3.68 ns |
| 7 | 103.48 | 109.11 | `unit.near.delay` block RAM | 5.67 ns, 3.49 ns |
| 8 | 105.19 | 106.55 | `unit.near.delay` block RAM | 5.67 ns, 3.71 ns |

The merge loop that limited seed 3 ran from the registered base select through the base multiplexer, the peak compare and the three-way result select into the accumulator, nine levels with 7.93 ns of routing. Yosys had folded the two opposite peak compares into one carry chain and an equality tree. The peak order now reads the signs of four differences formed in parallel (f both ways, the line, and the line with the column as one 25-bit value), and the join flag drops from seven or eight levels to four. The waiting store's choice of the lower limit, then the lower class, was a compare, an equality tree and a class compare in series, and seed 1's worst path at 7873586 ran through it. Every seed now meets 100 MHz, the slowest by 3.5 %, and the mean of seeds 1 to 8 is 108.4 MHz against 105.8 MHz at 7873586. The worst paths of five seeds now start at a block RAM output without its output register.

The old and new merge were compared by a SymbiYosys miter over every input, which passes and fails at step 1 on a copy without the 32,768-line wrap term. The waiting store's choice was proven equal by Yosys `equiv_induct` over all 77,928 points, and the join flag by k-induction on the core. Those scratch runs are not part of the repository. `make unit-labeler`, `make unit-blob`, `make smoke-blob` and `make unit-feature` pass.

Synthesis gives 5,536 LUT4, 738 CCU2C, 188 TRELLIS_DPR16X4, 6,195 TRELLIS_FF and 28 DP16KD, against 5,617, 689, 186, 6,194 and 28 at 7873586. The peak compares take most of the 49 added CCU2C. The same logic with one comment block moved in `fdf_labeler.v` synthesized to a netlist 60 LUT4 apart and placed at 107.02, 110.30, 106.00, 113.10, 100.95, 96.26, 105.91 and 106.97 MHz on seeds 1 to 8, missing on seed 6 on the part queue's pointers into the overflow word write enable. The margins therefore move by several percent with the netlist's names alone, and the full device can take them back. Hold was not reported.
