# Feature path, out-of-context timing

## 1. Run

`fdf_feature` (the six files of rtl/feature with the slot tracker of rtl/stripe and the labeler core of rtl/labeler) was synthesized alone and placed and routed out of context on LFE5U-85F-7BG554 at 100 MHz, a third above its 75 MHz pix clock. The top is `fdf_feature_ooc` in tb/feature_smoke, which registers every port of the unit, so no timed path starts or ends at an unplaced pin. `make -C tb/feature_smoke ooc` issues the two commands below for seed 1 (file list shortened, log options left out). Seeds 2 and 3 were placed by hand with the same nextpnr command on the same netlist.

```
yosys -p "read_verilog rtl/feature/*.v rtl/stripe/fdf_slot_tracker.v rtl/labeler/*.v tb/feature_smoke/fdf_feature_ooc.v;
          synth_ecp5 -top fdf_feature_ooc -nowidelut -json build/feature/fdf_feature.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 --threads 3 \
             --seed 1 --json build/feature/fdf_feature.json --report build/feature/fdf_feature_report.json
```

The unit without the port registers was counted with `yosys -p "read_verilog <same files>; synth_ecp5 -top fdf_feature -nowidelut -noflatten; stat"`.

## 2. Results

The final netlist meets 100 MHz on all three seeds, as the next table gives.

| Seed | Fmax (MHz) | Worst path                                                          |
|-----:|-----------:|---------------------------------------------------------------------|
| 1    | 102.91     | register set limits to the classifier limit squares                 |
| 2    | 100.32     | operand copy through the union flags to the state table write data  |
| 3    | 100.67     | register set limits to the classifier limit squares                 |

The report lines of the slowest seed are below.

```
Info:   clk-to-q  0.46  0.46 Source unit.engine.pre_1_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  9.97 Source unit.engine.v0_state_TRELLIS_FF_Q_6.DI
Info: 2.54 ns logic, 7.43 ns routing
Info: Max frequency for clock 'pix_clk': 100.32 MHz (PASS at 100.00 MHz)
```

## 3. Resources

The resources of the unit alone are given in the next table against the budget of one stripe. The labeler path holds the binarization, opening and jog detection, the slot tracker, the labeler core and the engine with its records, class table and look-ups. The classification is the classifier module.

| Part                 | LUT4  | CCU2C | FF    | DPR16X4 | DP16KD | MULT18X18D | Budget                        |
|----------------------|------:|------:|------:|--------:|-------:|-----------:|-------------------------------|
| Engine with FIFOs    | 5,454 | 861   | 4,010 | 62      | 15 (1) | 0          |                               |
| Labeler core         | 872   | 87    | 876   | 12      | 7      | 0          |                               |
| Fine, top, tracker   | 338   | 55    | 459   | 0       | 1 (1)  | 0          |                               |
| Labeler path         | 6,664 | 1,003 | 5,345 | 74      | 23     | 0          | 3,600 LUTs, 12 EBRs + core, 3 multipliers |
| Classifier           | 1,468 | 414   | 1,075 | 117     | 0      | 4          | 1,800 LUTs, 4 multipliers     |
| Unit                 | 8,132 | 1,417 | 6,420 | 191     | 23     | 4          |                               |

(1) The engine holds 15 EBRs (record head 1, record body 10, link table 2, release table 1, state table 1) and the fine module 1 (B rows), so 16 are the unit's own and 7 the core's.

With the port registers, nextpnr reports 12,891 TRELLIS_COMB cells (LUTs, carry halves and distributed RAM), 6,417 flip-flops, 23 DP16KD and 4 MULT18X18D. The moments take no multiplier, because the squares and products of u and v are formed by additions as the row advances.

## 4. Cause and fix

The first complete RTL reached 40.80 MHz. Its worst path ran from the operand source select through the whole execute stage into the state write, 24.5 ns. The operand records are now chosen in a pre-select stage the cycle before the column executes, from registered copies (first read, second read, eviction log), so the execute stage only chooses between the accumulator and one copy. A union runs over two cycles. The first forms the joined record and tests every pairing of the two records' edges and ages in parallel, and the second finishes the union's pixel together with the next column.

The classifier then set the limit at 41.12 MHz, with the limit terms W² − 1 and L² − 1 formed in one cycle from the register sets. They are now formed by shift and add in two stages, the step decode is registered, and the accumulator placement is split over two stages. The fetch matched the labeler results and scheduled the operand sources in one cycle (67.65 MHz). It is now two stages. The class queue sat in an EBR whose 5.05 ns clock to output fed the record read address (89.37 MHz). The queue is in distributed RAM and its head is registered.

The last steps are given in the next table. Seeds 2 and 3 were not placed for every step. Each row was made with the commands of section 1, and `make sim` and `make deep` passed after each step. The seed-to-seed spread is several percent, so a single figure is one sample.

| Step                                                  | Seed 1  | Seed 2  | Seed 3  | Worst path after the step                      |
|-------------------------------------------------------|--------:|--------:|--------:|------------------------------------------------|
| Before, with the fixes above                          | 99.90   | 98.82   | 100.25  | record body EBR to the first-line age          |
| Line ages of port 2 kept out of its source select     | 88.14   |         |         | union width test to the accumulator            |
| Union width tested in the union's first cycle         | 99.05   | 93.84   | 99.43   | queue count update (seed 2)                    |
| Queue count a cycle late, union reach split           | 97.73   | 96.52   | 97.41   | limit width through the pairing tests          |
| Pairing selected in the union's second cycle          | 101.21  | 103.24  | 99.76   | record head EBR to the base move flag (seed 3) |
| Base move flag of the second read formed apart        | 99.06   | 103.38  | 102.67  | union area test to the state write (seed 1)    |
| Large area minus one latched with the row limits      | 106.34  | 98.93   | 102.27  | classifier step to the start decision (seed 2) |
| Last step flagged a cycle ahead                       | 99.45   | 105.37  | 101.50  | started count to the start decision (seed 1)   |
| Loaded feature flagged, final                         | 102.91  | 100.32  | 100.67  | see section 2                                  |

Most of the delay of the final paths is routing (7.43 of 9.97 ns on seed 2). The second read of the record tables still enters logic straight from the EBR output, with its 5.05 ns clock to output.

## 5. Checks run on the same RTL

The checks run on the final RTL are listed in the next table.

| Command                                      | Scope                                                                 | Result                      |
|----------------------------------------------|-----------------------------------------------------------------------|-----------------------------|
| `make -C tb/feature_smoke lint`              | `verilator --lint-only -Wall` on the unit with the labeler core       | clean                       |
| `make -C tb/feature_smoke sim`               | 313 slots against the model stripe (feature rows, look-up answers, counters, p, q and r of every classified feature) | pass, 119,870 look-ups, 309 features |
| `make -C tb/feature_smoke deep`              | the same with a fishbone whose old labels lie several links from the root | pass, 274 deep answers  |
| `make -C tb/feature_smoke fail`              | the same as `sim` with one expected class changed                     | fails, as required          |
| copy of the RTL with `answer_deep` held low  | `sim` and `deep` scenes                                               | fails, 47 and 275 mismatches |
| tb/unit_feature bench, built into /tmp       | the independent unit testbench, 22 cases                              | 22 passed, 0 failed         |
| tb/unit_feature soak, same build             | 200 random cases from seed 1000                                       | 200 passed, 0 failed        |
| `iverilog -g2005` on each module below the top | elaboration with the slot tracker                                   | clean                       |

## 6. What is not met or not checked

The unit is far above its budget. The labeler path takes 6,664 LUT4 and 1,003 carry cells against about 3,600 LUTs, and the classifier 1,468 LUT4 and 414 carry cells against 1,800. The engine alone holds 5,454 LUT4. The registered record copies of the pre-select stage and the union tests of every pairing were added for timing. Section 7 records the area pass that followed. The unit's own EBRs are 16 against about 12, because the record body is 178 bits wide and takes 10.

The margin is 0.3 % on seed 2 and 0.7 % on seed 3, so a small change elsewhere can move the unit below 100 MHz. Hold time was not checked. The full unit does not elaborate in Icarus, because the labeler core uses several signals before their declaration. The pixel-relative part of the union width test was not shown to matter apart from the crossed-edge test, and a copy without it passed `make sim`.

## 7. Area pass

The whole image did not fit the LFE5U-85F, and the feature path, four copies, was its largest unit. This pass cut the record engine without changing what the unit computes. The labeler core and the classifier were left as they were.

The engine was synthesized alone with `-noflatten`, and each LUT4 and CCU2C of its netlist was charged to the registers that its output reaches. Before the pass the sums selects of the two operands took about 1,480 LUTs (LUT4 plus twice CCU2C), the extents tests of every pairing of a union about 1,700, the three-input sums adder 580, the control selects and the joined record about 1,300 and the two moved copies of the RAM sums 210. The selects were wide because every operand could come from the accumulator, two RAM words, a moved copy of each and five log registers.

The fix, in the order of the commits:

* The union's second cycle tests the registered joined record, and its height is formed in the first cycle from the spans of every pairing of first and last line, which are 6-bit subtractions.
* The provisional tests of port 1 are made on the pre-selected record.
* Port 2 always reads in its own slot, so it never takes the first RAM word.
* The accumulator log of the last sixteen cycles is kept in distributed RAM, written every cycle and read by address.
* The two parts of a union are added in successive sums operations, the accumulator's part or port 1 first, so one operand path, one log read and one held RAM word with one move serve every column.
* Operand and pixel terms that add nothing are cleared through the reset inputs of their registers.
* A look-up forwards only a hit for a release still in the write history, which was made in the current row and cannot have expired.
* The sums log takes the adder output of every cycle, an idle cycle adding nothing, so the sums select loses the accumulator input.
* The union's span and port 1's width and height are registered, and their tests compare a register with the limits.
* The union's sources and log addresses, and the open and source flags of both copies, are registered a cycle ahead for timing, and the classifier takes its own copy of the limits.

The resources before and after are given in the next table, counted with the command of section 1 and `-noflatten`. LUTs are LUT4 plus twice CCU2C.

| Part           | LUT4  | CCU2C | LUTs  | FF    | DPR16X4 | DP16KD | MULT18X18D |
|----------------|------:|------:|------:|------:|--------:|-------:|-----------:|
| Engine, before | 5,267 | 835   | 6,937 | 3,942 | 0       | 15     | 0          |
| Engine, after  | 2,497 | 497   | 3,491 | 2,998 | 64      | 15     | 0          |
| Unit, before   | 8,132 | 1,417 | 10,966| 6,420 | 191     | 23     | 4          |
| Unit, after    | 5,356 | 1,079 | 7,514 | 5,528 | 255     | 23     | 4          |

The out-of-context results, with the port registers, are given in the next table. Every run used `--threads 1`. The figures before are for the RTL at the start of the pass with the current labeler core.

| Run                  | TRELLIS_COMB | TRELLIS_FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|----------------------|-------------:|-----------:|-------------:|-------------:|-------------:|-------------:|
| Before               | 12,891       | 6,417      | 102.91       | 100.32       | not run      | not run      |
| After                | 9,587        | 5,525      | 101.90       | 105.63       | 104.26       | 105.09       |

The worst paths after the pass lie in the classifier's limit squares on seeds 1, 3 and 4, and in the labeler core on seed 2 (run key to the equivalence table), so every path of the engine has more slack than these. The report lines of the slowest seed are below.

```
Info:   clk-to-q  0.46  0.46 Source unit.class_limits_1_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  9.81 Source unit.classifier.square_high[3]_TRELLIS_FF_Q_11.DI
Info: 3.67 ns logic, 6.15 ns routing
Info: Max frequency for clock 'pix_clk': 101.90 MHz (PASS at 100.00 MHz)
```

Timing was checked on the way. It took two fixes, and one saving was taken back. Sharing one set of extents tests between port 1 and the union put a select and a carry chain in front of the state write (90.56 MHz on seed 1), and the union's sums select ran from its pick flags through the log address into distributed RAM (89.86 MHz on seed 2). One netlist of the pass, before the limit copy, passed seeds 3 and 4 (104.66 and 102.87 MHz) and failed seeds 1 and 2 in the classifier (98.93 and 88.24 MHz), in its limit squares and in its register file copy. The limit copy brought the first above 100 MHz, and it is still the worst path on three of the four seeds. The second did not recur on the final netlist, but it shows that the classifier's own paths are close to the target on some placements. Writing the accumulator's next control word into the control log saved 66 LUT4, but it put the distributed RAM write at the end of the load and union paths (97.50 and 94.58 MHz on seeds 1 and 2), so it was reverted.

`make unit-feature` (22 passed, 0 failed) and `make -C tb/feature_smoke lint sim` passed after every step. On the final RTL, `make -C tb/feature_smoke sim` checked 313 slots, 119,870 look-ups and the moments of 309 features, `fail` failed as it must, and `deep`, `make -C tb/unit_feature fault`, `make unit-blob` (52 passed, 0 failed), `make smoke-blob` and `make lint` passed. `make -C tb/unit_feature soak` gave 200 passed, 0 failed (seed 1000).

The engine ends at 3,491 LUTs, under the 3,500 aimed for, but it now holds 64 TRELLIS_DPR16X4, which take about 190 more logic cells after packing. The unit's own EBRs stay at 16 against the estimate of 12, for the reasons of the specification, section 5.10.

Three changes rest on reasoning that no test was shown to exercise. The union's provisional class is only used when a union at its deadline finds the classifier queue full. The formed spans assume that an open record's first line is at most 33 lines old. The release forward assumes that the look-ups of a row start hundreds of cycles after the last table write of the previous row. Hold time was not checked, and seeds 2 to 4 were not run for every step.

## 8. Classifier reduction

### Cause

The classifier of one stripe took 1,467 LUT4, 414 CCU2C, 117 TRELLIS_DPR16X4, 1,075 flip-flops and 4 MULT18X18D when synthesized alone with `-noflatten`, about 2,300 LUTs against the estimate of 900. The netlist showed three causes. The entry buffer was read at two addresses (copy and start), so its 194-bit words were built twice over the fields each port used, and the register file was written into two identical 32-word copies, one per multiplier operand. Together these held 107 of the 117 RAMs. The limit terms W W - 1 and L L - 1 were formed from the register sets by shift and add, four squares of two halves each. The rest went to the datapath, where each multiplier input chose among four limb patterns and the partial products were placed into 73-bit sums and a 106-bit accumulator at three offsets.

### Fix

The schedule keeps its 31 steps per feature and its seven-cycle result latency, so the overlap of features is unchanged. The steps are now of two kinds. A block step multiplies two values of two limbs in one cycle, and a row step multiplies a value of three limbs by one limb on three multipliers. Each multiplier then has a fixed first operand, and the products take fixed weights, so adders of 37, 37 and 55 bits and a 72-bit accumulator remain. The rows of a determinant go from the low limb up and the accumulator moves down 17 bits between limbs, with the bits that leave it kept as a sticky bit for the zero test. The trace test is replaced by the sign of p - T, which is equivalent whenever the determinant decides, and one sign and zero test serves all four captures.

The block steps read the sums from the entry buffer at the issuing feature's address, so nothing is copied and the buffer has one read port. It keeps 157 bits per entry. The serif test is made a cycle after arrival from registered fields, and its outcome is stored with the flags in a 16 x 4 RAM. The value files are one per operand and hold eight words each. The limit terms are formed as (V - 1)(V + 1) on the third multiplier in the first six cycles of a batch. A first version wrote the serif outcome in the arrival cycle. Its path from the engine's record registers to the entry RAM set the limit on heap seed 2 (95.56 MHz, 7.80 ns of routing), and the register stage removed it.

### Results

The resources of the classifier alone are given in the next table, from `yosys -p "read_verilog -DSYNTHESIS rtl/feature/fdf_feature_classifier.v; synth_ecp5 -top fdf_feature_classifier -nowidelut -noflatten; stat"`. LUTs count a CCU2C as two.

| Classifier | LUT4  | CCU2C | LUTs  | FF    | DPR16X4 | DP16KD | MULT18X18D |
|------------|------:|------:|------:|------:|--------:|-------:|-----------:|
| Before     | 1,467 | 414   | 2,295 | 1,075 | 117     | 0      | 4          |
| After      | 741   | 154   | 1,049 | 867   | 77      | 0      | 4          |

The unit was placed and routed with the commands of section 1 and `--threads 1`, which reproduces the earlier figures of all three seeds exactly, and with `make ooc-fdf_feature OOC_CLOCKS="pix_clk:100"` (heap placer) on seed 1 and by hand on seed 2. The next table gives Fmax in MHz and the cells that nextpnr reports.

| Run                                  | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF    | RAMW |
|--------------------------------------|-------:|-------:|-------:|-------------:|------:|-----:|
| `fdf_feature_ooc`, static, before    | 102.91 | 100.32 | 100.67 | 12,891       | 6,417 | 191  |
| `fdf_feature_ooc`, static, after     | 103.35 | 100.28 | 107.35 | 11,302       | 6,196 | 151  |
| `make ooc-fdf_feature`, heap, before | 100.45 | 98.91  |        | 12,961       | 6,242 | 191  |
| `make ooc-fdf_feature`, heap, after  | 97.95  | 89.87  |        | 11,346       | 6,021 | 151  |

Every static run after the change passed `scripts/check_timing.py --clocks pix_clk:100` with no hold violation. The worst paths are all in the engine, and the slowest static seed reports the lines below.

```
Info:   clk-to-q  0.46  0.46 Source unit.engine.p_src_2[3]_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  9.97 Source unit.engine.j_record_TRELLIS_FF_Q_18.DI
Info: 3.05 ns logic, 6.92 ns routing
Info: Max frequency for clock 'pix_clk': 100.28 MHz (PASS at 100.00 MHz)
```

Both heap runs after the change fail on the same engine path, from `slot_number` through the row square of `centre` to `row_vv`, with 3.64 ns of logic and 6.57 or 7.49 ns of routing. The heap flow already failed seed 2 before the change (98.91 MHz, in the labeler core).

The whole image was synthesized and packed with `make synth pin-check pack` after the change, and before it from a copy of commit 83e5d68 with `make synth` and the nextpnr command of the `pack` target. The four classifiers give back 6,532 logic cells after packing, as the next table shows. The image still does not fit.

| Image  | LUT4   | CCU2C  | DPR16X4 | FF     | DP16KD | MULT18X18D | TRELLIS_COMB after packing |
|--------|-------:|-------:|--------:|-------:|-------:|-----------:|---------------------------:|
| Before | 70,049 | 10,947 | 1,558   | 63,939 | 259    | 116        | 108,473 (129 %)            |
| After  | 67,065 | 9,891  | 1,398   | 63,055 | 259    | 116        | 101,941 (121 %)            |

### Checks

The checks run on the final RTL are listed in the next table.

| Command                                       | Result                                                      |
|-----------------------------------------------|-------------------------------------------------------------|
| `make -C tb/feature_smoke lint sim fail deep` | clean, pass (p, q and r of 309 features), fails as required, pass |
| `make unit-feature`                           | 22 passed, 0 failed                                         |
| `make -C tb/unit_feature soak`                | 200 passed, 0 failed                                        |
| `make unit-blob`                              | 26 and 26 passed, 0 failed                                  |
| `make smoke-blob`                             | pass                                                        |
| `make lint`                                   | clean                                                       |

The arithmetic was also driven alone in Verilator with random entries over the full width of every field, extreme values and pixel sets, and random limits including 0, against `classify_moments` of the model (seeds 1, 2 and 7, 20,000 batches each, about 185,000 features per seed, no mismatch). Three copies with a planted fault (no sticky bit, a shift of 16, a limit term in the wrong word) each gave several thousand mismatches. This bench is not in the repository.

### Not checked

The heap flow fails on both seeds, on an engine path that this change does not touch. The whole image was not placed. The batch time of about 512 cycles was measured on the stand-alone bench, not in the unit. The classifier queue in `fdf_feature_fifo` is unchanged, because its 128 x 16 bits need 32 RAMs at any organization and its read multiplexer follows from the depth.

## 9. Record pool

### Cause

The whole image needs about 256 DP16KD against the 208 of the LFE5U-85F, so block RAM became the limit before logic. The record engine of each stripe held 15 of the 16 block RAMs that the feature path takes beyond its labeler core: the record head (1,024 x 14) in 1, the record body (1,024 x 178) in 10, the link table in 2, the release table in 1 and the state table in 1. The body was indexed by label, although a record's sums and extents are needed only while its feature is open, or queued until its batch has read it. For the rest of a label's life the state, class and flags are enough, and the state table and the head already hold them.

### Fix

The body moved into a pool of 512 slots, 5 DP16KD in 512 x 36 mode. The head keeps the generation, the state and a 9-bit field per label, which holds the slot while the record is open or queued and the class and flags once it is classified. An open or queued record always has class 0 and no flags, so nothing is lost. A slot is issued at a feature's first pixel, first from the slots not used since reset and then from a spare list of returned slots in one more block RAM. It is given back when the feature is classed large or provisional, when an open root closes with the overflow flag, when a union drops one part's record, and when the classifier has read a queued entry. Every classifier queue entry carries its slot, which widens the queue from 16 to 25 bits. A queued record that is still in the accumulator has a hold flag, so its eviction writes its pool word as an open record's would. The head of an eviction is written a cycle before the pool word, because a column six columns later reads the head at X-4, a cycle earlier than the old table read. The specification, section 5.10.1, derives the bound of 401 slots in use (270 open features, 128 queued, 3 on their way back), and a feature that finds no slot is classed 7 with the uncertain flag and asserts feature_fault.

The first version gave back the wrong slot when an open root closed with a full queue. The select of the returned slot tested the fresh flag, which a close forms from label 0, so the slot about to be issued went back to the list as well, and the closed feature's own slot was lost. Two features then shared a slot. `make -C tb/feature_smoke sim` failed with 40 mismatches in the look-ups of one single-pixel feature in column 4, which read serif where the model gives class 7 with the uncertain flag. The select now tests the slot take itself. Simulation checks were added that stop the run when a slot is issued while in use, given back without being issued, or not available.

### Results

The resources before and after are given in the next table, from `yosys -p "read_verilog -DSYNTHESIS <files>; synth_ecp5 -top fdf_feature -nowidelut -noflatten; stat"` on the files of `make -C tb/feature_smoke lint`. The before figures are for commit 3873c4c. LUTs are LUT4 plus twice CCU2C.

| Part                       | LUT4  | CCU2C | LUTs  | FF    | DPR16X4 | DP16KD | MULT18X18D |
|----------------------------|------:|------:|------:|------:|--------:|-------:|-----------:|
| Engine, before             | 2,489 | 497   | 3,483 | 2,998 | 64      | 15     | 0          |
| Engine, after              | 2,698 | 512   | 3,722 | 3,108 | 70      | 11     | 0          |
| Result and class queues, before | 187 | 26 | 239  | 68    | 62      | 0      | 0          |
| Result and class queues, after  | 241 | 26 | 293  | 68    | 86      | 0      | 0          |
| Unit, before               | 4,641 | 819   | 6,279 | 5,320 | 203     | 23     | 4          |
| Unit, after                | 4,902 | 834   | 6,570 | 5,430 | 233     | 19     | 4          |

The engine grows by 239 LUTs (6.9 %) and 6 TRELLIS_DPR16X4, and with the wider classifier queue by 293 LUTs (7.9 %) and 30 TRELLIS_DPR16X4, which come to about 90 more logic cells after packing. The engine's block RAMs fall from 15 to 11 (record head 1, record pool 5, spare slot list 1, link table 2, release table 1, state table 1), so the image saves 16.

The unit was placed and routed out of context with the commands of section 1 (`fdf_feature_ooc`, static placer) and `--threads 1`, on seeds 1 to 4, after and on a copy of commit 3873c4c before. The next table gives Fmax in MHz and the cells that nextpnr reports.

| Run    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | FF    | RAMW | DP16KD |
|--------|-------:|-------:|-------:|-------:|-------------:|------:|-----:|-------:|
| Before | 103.95 | 104.07 | 105.81 | 95.14  | 7,916        | 5,305 | 203  | 23     |
| After  | 102.13 | 100.89 | 102.46 | 100.25 | 8,387        | 5,415 | 233  | 19     |

Every seed after the change passed `scripts/check_timing.py --clocks pix_clk:100`, hold included. The worst paths of seeds 1 and 4 run from the log pointer through the control log read to the deadline flag of port 1, those of seed 2 lie in the classifier's serif test, and seed 3 ends at the class queue write. The pool address path from the head output did not appear among them. The report lines of the slowest seed are below.

```
Info:   clk-to-q  0.46  0.46 Source unit.engine.log_pointer_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.98 Source unit.engine.pre_old_1_TRELLIS_FF_Q.DI
Info: 2.93 ns logic, 7.05 ns routing
Info: Max frequency for clock 'pix_clk': 100.25 MHz (PASS at 100.00 MHz)
```

### Checks

The checks run on the final RTL are listed in the next table.

| Command                                                   | Result                                                        |
|-----------------------------------------------------------|---------------------------------------------------------------|
| `make -C tb/feature_smoke lint sim fail deep`             | clean, pass (119,870 look-ups, moments of 309 features), fails as required, pass |
| `make unit-feature`                                       | 22 passed, 0 failed                                           |
| `make -C tb/unit_feature fault`                           | planted look-up fault caught                                  |
| `make unit-blob`                                          | 26 and 26 passed, 0 failed                                    |
| `make smoke-blob`                                         | pass                                                          |
| `make lint`                                               | clean                                                         |
| unit bench, copy with a pool of 64 slots, dense case      | stops at the first feature without a slot (label 65)          |
| the same, `+verilator+error+limit+100000`                 | runs to the end, feature_fault asserted, case fails           |
| unit bench, copy with the first version's return select   | stops in the dense case, slot 179 given back but not issued   |
| unit bench, copy that reports the peak of slots in use    | 22 passed, peak of 380 slots in the case of rows of dots      |

The three copies were built with Verilator from the unit bench sources into build/ and are not part of the repository. The placed netlist was made before two signals were renamed and the simulation checks were reworded, which leaves its logic unchanged, and the checks of the table ran on the final RTL.

### Not checked

Hold time was checked only on the four seeds of the table. The whole image was not synthesized or placed with the pool. The bound of 401 slots rests on the close rule of the labeler core and was not driven to its worst case by any test. A queued record that was pushed by a union while in the accumulator and is then absorbed, before its eviction, by a union with another queued or classified feature leaves its pool word unwritten, so its batch would read stale sums. Its commit is then dropped, because the root is no longer queued, but the classifier's p, q and r for it would differ from the model. By reading, the design before the pool had the same gap with the record body, and no test reaches the case.
