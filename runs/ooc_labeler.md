# Labeler core, out-of-context timing

## 1. Run

The labeler core (`fdf_labeler` with its merge and table modules) was placed and routed alone at 100 MHz, a third above the 75 MHz pix clock, once as the feature instance (columns 4 to 539, Q = 48, no statistics) and once as the blob instance (columns 16 to 527, Q = 34, 137-bit blob record). The top is `fdf_labeler_ooc` in tb/labeler_smoke, which registers every port, and the define `FEATURE` or `BLOB` selects the instance. The run is started by `make -C tb/labeler_smoke ooc`, which issues the two commands below for each instance (log and statistics options left out).

```
yosys -p "read_verilog -DBLOB rtl/labeler/*.v tb/labeler_smoke/fdf_labeler_ooc.v;
          synth_ecp5 -top fdf_labeler_ooc -nowidelut -json build/labeler/ooc_blob.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 \
             --threads 3 --seed 1 --json build/labeler/ooc_blob.json --report build/labeler/report_blob.json
```

Seeds 2 and 3 were run by hand with the same nextpnr command on the same netlists. The core alone was counted with `yosys -p "read_verilog rtl/labeler/*.v; chparam ... fdf_labeler; synth_ecp5 -top fdf_labeler -nowidelut; stat"`.

## 2. Cause and fix

The first version followed the pipeline as first specified, with the root-state word read in the resolve stage and used in the decision. It reached 42.89 MHz. The worst path did not start at a block RAM at all. It ran from a forward register through the F2 comparison, the choice of the region a run joins, the 9-bit leftmost-run comparison and the renames of the window, 23.3 ns of chained 10-bit label comparisons:

```
Info:   clk-to-q  0.46  0.46 Source core.forward_absorbed_TRELLIS_FF_Q_4.Q
Info:      logic  0.40 12.33 Source core.east_survives_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.FCO
ERROR: Max frequency for clock 'pix_clk': 42.89 MHz (FAIL at 100.00 MHz)
```

The fix came in three parts. The equivalence read and the resolve stage moved one cycle earlier and the forwards of slot c-2 got their own stage (A), so that the root-state word only feeds registers. This changes the stages and bypasses, so it was added to the Murphi model first, which passed (43,325,568 states). The decision was then rewritten so that it compares no label with another: F2 and the relations among the window roots are worked out a cycle ahead against every root the decision in progress can leave, and the survivor comparisons are made for every case in parallel. Finally the writes of the row buffer, run table and last-run table, which are read only in the next line, were registered, and the survivor select was put last on the equivalence write address. The feature instance then met 100 MHz.

The blob instance was then limited by the statistics merge, which runs a cycle behind the decision. The run's record, the other region's record and the pixel's record are merged in one step by parallel comparators, the merge inputs are chosen by the decision a cycle ahead, and only the merge and one multiplexer remain in the accumulator loop. The ordered set of feature references and the order of peaks by f, line and column remain on every pixel, and about three quarters of the path is routing:

```
Info:   clk-to-q  0.46  0.46 Source core.lag_base_stat_TRELLIS_FF_Q_66.Q
Info:      setup  0.00 10.85 Source core.west_stat_TRELLIS_FF_Q_81.DI
Info: 2.75 ns logic, 8.11 ns routing
```

The post-route figures of the main steps are given in the next table (seed 1). A dash marks an instance that was not placed at that step.

| Step                                                             | Feature (MHz) | Blob (MHz) | Worst path                                                  |
|------------------------------------------------------------------|--------------:|-----------:|-------------------------------------------------------------|
| Pipeline as first specified                                      | -             | 42.89      | F2, join, leftmost run, window renames, 23.3 ns             |
| Stage A, earlier resolve, three-record merge                     | 95.77         | 74.61      | blob: statistics merge, 13.40 ns                            |
| F2 and window relations compared a cycle ahead                   | 91.81         | -          | start choice to run-table write data, 10.89 ns              |
| Shallow union test, next-line tables written a cycle late        | 105.19        | 75.18      | feature: A rename to the F2 register, 9.51 ns               |
| Merge inputs chosen a cycle ahead, references in parallel        | -             | 93.76      | reference comparison to window record                       |
| Line order without a zero test, one multiplexer after the merge  | -             | 100.02     | quarantine ring read at the line end, 10.00 ns              |
| Ring entry read ahead, F2 independent of the survivor (final)    | 111.50        | 92.13      | feature: 8.97 ns to the equivalence write data; blob: merge |

On the final netlists the same command gave the figures in the next table for seeds 1 to 3.

| Instance | Seed 1     | Seed 2     | Seed 3     |
|----------|-----------:|-----------:|-----------:|
| Feature  | 111.50 MHz | 117.59 MHz | 116.47 MHz |
| Blob     | 92.13 MHz  | 100.30 MHz | 99.36 MHz  |

The figures move by several percent between seeds and between netlists that differ by a few gates, so the blob figure of each step in the table above is one sample. A variant that picked the kept references by one-hot selects was placed on seeds 1 to 3 (89.16, 95.58 and 93.14 MHz) against the priority form kept in the RTL (97.22, 98.96 and 96.14 MHz on the netlist before the last change), and was dropped.

The blob instance does not meet 100 MHz on seed 1 or 3, and its best figure is 100.30 MHz on seed 2. Its limit is the accumulator loop of the statistics merge. A record whose references merge without order, or lines kept relative to the record, would shorten the loop, and both change the blob record of the specification.

## 3. Resources

The resources of the final version are listed in the next table. A LUT count is LUT4 cells plus two per CCU2C. The wrapper adds the port registers to the placed count.

| Resource        | Feature, core alone (Yosys) | Feature, placed | Blob, core alone (Yosys) | Blob, placed |
|-----------------|----------------------------:|----------------:|-------------------------:|-------------:|
| LUTs            | 858 + 87 CCU2C = 1,032      | 1,193 COMB      | 3,419 + 229 CCU2C = 3,877| 4,269 COMB   |
| FF              | 870                         | 1,020           | 2,105                    | 2,528        |
| DP16KD          | 7                           | 7               | 15                       | 15           |
| TRELLIS_DPR16X4 | 12                          | 12              | 44                       | 44           |

The feature instance needs 7 block RAMs, against 17 in the table of core memories of the specification, because the feature path keeps its moments in its own table and the core keeps no record. The blob instance needs 15 against 13, because its record is 137 bits (8 block RAMs) rather than the 106 bits assumed there. The distributed RAM holds the quarantine ring and the eight-cycle delay of the pixel record.

## 4. Not checked

The ports are unplaced in an out-of-context run, so the distance to the feature and blob paths is not in these figures, and the eight cores of the image were not placed together. nextpnr-ecp5 reported no hold figure, so hold is unchecked here. Only the statistics kinds `"none"` and `"blob"` exist and were timed. The 175-bit feature record that the core memory table of the specification assumes was not built, because the feature path keeps its moments itself.

## 5. Record read port

The blob path kept a 103-bit copy of every closed part in 6 block RAMs per stripe, because the core had no read port on its statistics table. The table is now written and read through the same port B (`fdf_labeler_core`, specification sections 6.9 and 6.10.1). A record read is taken in any cycle without a run-end write, and the read word stays on the port until the next read. The word also holds the edge flag of the region, which fills one of the 7 spare bits of the 8 block RAMs. `fdf_labeler` is the same core with the read port tied off, so the feature path and the unit testbenches see the ports they had. In simulation the core reports a record read of a label whose word was written after its last close. The blob path side and the runs that made that check fail are in the run record of the residual blob path, section 5.

The core alone was counted before (the committed RTL) and after with the command of section 1, with `fdf_labeler_core` as the top for the blob parameters so that the read port is kept. The counts are given in the next table.

| Resource        | Feature before | Feature after | Blob before | Blob after |
|-----------------|---------------:|--------------:|------------:|-----------:|
| LUT4            | 872            | 860           | 3,412       | 3,424      |
| CCU2C           | 87             | 87            | 229         | 229        |
| DP16KD          | 7              | 7             | 15          | 15         |
| TRELLIS_DPR16X4 | 12             | 12            | 44          | 44         |
| Flip-flops      | 870            | 870           | 2,105       | 2,106      |

The two instances were placed and routed with the commands of section 1 on seeds 1 to 3, before and after. This wrapper instantiates `fdf_labeler`, so the read port is not in these runs, and the blob path run times it. The figures are given in the next table.

| Seed | Feature before | Feature after | Blob before | Blob after |
|-----:|---------------:|--------------:|------------:|-----------:|
| 1    | 121.92         | 114.88        | 101.21      | 100.16     |
| 2    | 115.79         | 110.86        | 96.04       | 100.13     |
| 3    | 117.84         | 116.62        | 103.53      | 96.46      |

The logic of both instances is unchanged, and the worst paths are the ones of section 2: the decision to the equivalence write data in the feature instance, and the statistics merge or the equivalence read through the one-hop lookup in the blob instance. The figures move because the extra level of hierarchy gives ABC a slightly different netlist. The same runs on the core before the commit that moved five declarations gave 111.50, 117.59 and 116.47 MHz for the feature instance and 92.13, 100.30 and 99.36 MHz for the blob instance, which is the spread that a netlist of the same logic shows here.

An attempt was made to shorten the merge loop without changing its function. The summed and ORed fields of the other record (area, reference valid bits, crowded, set tag) were cleared when its register was loaded, so that the union flag no longer gated them inside the merge and its fanout left the reference paths. On a netlist that also held the row buffer change of the blob run record, the blob instance reached 95.22, 95.00 and 99.33 MHz and the blob path 89.69, 93.92 and 94.11 MHz on seeds 1 to 3, which is no gain beyond the spread, and the change was dropped. The merge loop remains the limit of the blob instance.

## 6. Not checked

Hold, the distance to the feature and blob paths and the eight cores placed together are unchecked, as in section 4. The read port is exercised only through the blob path testbenches, since the unit testbench of the core drives `fdf_labeler`.

## 7. Statistics path and quarantine ring

### 7.1 Cause

The blob instance and the blob path were rerun on the committed RTL with the nextpnr command of section 1, with `--threads 1` so that two runs could share the machine. Seed 1 gave 100.16 MHz and 97.93 MHz, the same as with three threads, and seeds 1 to 4 are in the table of 7.3. Two paths set the limit. The first was the accumulator loop, where the reference merge of three records in both orders took ten LUT levels behind the entering record and three quarters of the delay was routing:

```
Info:   clk-to-q  0.46  0.46 Source core.core.lag_east_stat_TRELLIS_FF_Q_126.Q
Info:      setup  0.00  9.98 Source core.core.west_stat_TRELLIS_FF_Q_123.DI
Info: 2.33 ns logic, 7.65 ns routing
```

The second ran from the equivalence block RAM through the one-hop lookup to the address of the eight statistics block RAMs, placed far apart:

```
Info:   clk-to-q  5.05  5.05 Source unit.labeler.equivalence.memory.0.0.DOB10
Info:    routing  2.77 10.02 Net unit.labeler.resolved_root[9] (75,47) -> (60,70)
Info:      setup  0.19 10.21 Source unit.labeler.records.memory.0.3.ADB13
```

Most of the blob core's LUTs beyond those of the feature core were multiplexers on the 137-bit records, about fourteen LUT4 per record bit, because the base record of a merge was chosen a cycle ahead from records that were themselves still being refreshed, and the accumulator, the base and both window copies each took the merge result through their own multiplexers.

### 7.2 Fix

The statistics word is now read in the advance stage from the registered root. The read then sees every run end written back before it, and the one written back in the same cycle belongs to slot c-2, whose record A already takes from the accumulator, so the capture register at resolve and its multiplexer are gone. The merge leaves out a record that is not merged, so the accumulator loads the merge result with no multiplexer behind it, and a slot without a set pixel keeps it. A continuing run merges into the accumulator and a starting run into a join record, which its decision registers. The window copies are refreshed from the accumulator one merge late, which is enough because a copy is read only at a run start and the run end before the start refreshes every copy still in the window. The feature references are merged through a joined list of the entering and pixel references, whose compares are made a cycle ahead from both the table word and the accumulator, and the kept second reference is chosen last by the one compare that depends on the accumulator. A scratch testbench outside the repository compared `fdf_labeler_merge` with the sequential merge of the unit testbench on 2,000,000 random record triples with colliding references and found no difference. It reported 364 differences in 200,000 triples on a copy with the other-first order of the second reference broken.

Three more changes followed the reports of the later runs. The join record took the table word through five LUT levels, so the word now enters through the last multiplexer, and the case where the joined entry belongs to the last run is kept as a flag and resolved to the accumulator in the merge cycle. The root-state write enable waited on the whole start decision, although a starting run can never write an overflow flag, so the flag write is now decoded from the run registers alone. The quarantine ring moved from distributed RAM into the unused upper half of the final-root block RAM. Port B writes a line's count at the line end and reads the next entry in the cycle after, and the word is copied into a register before the free count adds it.

The figures of each step are given in the next table (seed 1, `--threads 1`).

| Step | Blob instance (MHz) | Blob path (MHz) | Worst path |
|------|--------------------:|----------------:|------------|
| Committed RTL | 100.16 | 97.93 | merge loop 9.98 ns; equivalence to statistics address 10.21 ns |
| Read in advance, base chosen in the merge cycle | 88.16 | 79.35 | decision to root-state write enable 11.34 ns; base select through the merge 12.60 ns |
| Join record registered, copies refreshed from the accumulator | 104.09 | 100.86 | base select through the references 9.61 ns; table word to join record 9.91 ns |
| Second reference chosen last | 101.58 | 100.28 | table word to join record 9.84 ns; pixel references to crowded 9.97 ns |
| Entering and pixel references compared a cycle ahead | 108.12 | 105.84 | decision to equivalence write data 9.25 ns; blob tracker 9.45 ns |
| Ring in the final-root table | 105.81 | 104.57 | decision to equivalence write data 9.45 ns; blob tracker 9.56 ns |
| Join record without the accumulator term | 102.13 | 96.76 | base select through the peak merge 9.79 ns; decision to root-state write enable 10.34 ns |
| Flag write from the run registers | 101.40 | 101.26 | decision to window key 9.86 ns; base select through the merge 9.88 ns |
| Ring word registered | 105.12 | 90.19 | table word to reference compare 9.51 ns; decision to window key 11.09 ns |
| Join selects from window registers | 101.71 | 102.85 | pixel record through the peak merge 9.83 ns; blob waiting store 9.72 ns |
| Final-root memory declared in the module body (final) | 111.97 | 107.83 | join record through the merge 8.93 ns; blob tracker 9.27 ns |

The step before the ring change also ran seed 2 (106.80 and 100.81 MHz), and the ring step ran seeds 2 to 4 (102.61, 106.47 and 97.90 MHz for the blob instance, 101.18, 100.29 and 105.04 MHz for the path). Its seed 4 failed on the join record (decision to join record, 10.21 ns), which the next step removed. As in section 2, a netlist that differs by a few gates moves by several percent, so a single seed decides little.

The last steps show the spread. The step that only registered the ring word lost 11 MHz in the blob path on seed 1, on a path through the decision logic that it did not touch, and the last step, which changed no logic and only moved the final-root memory out of a bare generate block that Icarus warned about, gained 10 MHz in the blob instance.

### 7.3 Results

The final netlists were placed and routed on seeds 1 to 4 with the same command as the committed RTL. The figures are given in the next table, with the committed RTL first.

| Seed | Blob instance before | Blob instance after | Blob path before | Blob path after | Feature instance before | Feature instance after |
|-----:|---------------------:|--------------------:|-----------------:|----------------:|------------------------:|-----------------------:|
| 1    | 100.16 | 111.97 | 97.93  | 107.83 | 114.88 | 119.45 |
| 2    | 100.13 | 108.42 | 99.49  | 103.23 | 110.86 | 109.67 |
| 3    | 96.46  | 108.24 | 102.12 | 98.84  | 116.62 | 113.62 |
| 4    | 99.33  | 108.08 | 97.89  | 107.25 | 112.21 | 116.10 |
| mean | 99.02  | 109.18 | 99.36  | 104.29 | 113.64 | 114.71 |

The blob instance now meets 100 MHz on all four seeds and the blob path on seeds 1, 2 and 4. On seed 3 the blob path misses by 0.12 ns on the accumulator loop, from the base select through the merge, with 7.58 ns of its 10.12 ns in routing. The feature instance moves within its spread, and its worst path is the decision to the equivalence write data before and after. On seed 1 the worst path of the blob instance runs from the join record through the merge, and that of the blob path lies in the tracker of the blob path:

```
Info:   clk-to-q  0.46  0.46 Source core.core.join_stat_TRELLIS_FF_Q_72.Q
Info:      setup  0.00  8.93 Source core.core.accumulator_TRELLIS_FF_Q_51.DI
Info: 2.33 ns logic, 6.60 ns routing
Info: Max frequency for clock 'pix_clk': 111.97 MHz (PASS at 100.00 MHz)
```

The core alone was counted with `yosys -p "read_verilog -DSYNTHESIS rtl/labeler/*.v; chparam ...; synth_ecp5 -top <core> -nowidelut; stat"`, with `fdf_labeler_core` and the blob parameters, and `fdf_labeler` and the feature parameters. The counts are given in the next table. A LUT figure is LUT4 plus two per CCU2C. The placed counts are those of nextpnr on seed 1 with the wrapper.

| Resource            | Blob before | Blob after | Feature before | Feature after |
|---------------------|------------:|-----------:|---------------:|--------------:|
| LUT4                | 3,424       | 2,579      | 860            | 832           |
| CCU2C               | 229         | 229        | 87             | 87            |
| LUTs                | 3,882       | 3,037      | 1,034          | 1,006         |
| TRELLIS_DPR16X4     | 44          | 35         | 12             | 0             |
| TRELLIS_FF          | 2,106       | 1,978      | 870            | 860           |
| DP16KD              | 15          | 15         | 7              | 7             |
| MULT18X18D          | 0           | 0          | 0              | 0             |
| TRELLIS_COMB placed | 4,320       | 3,413      | 1,219          | 1,125         |

The feature core counted between 832 and 873 LUT4 over the last three steps, with the same logic, which is the spread of ABC between netlists that differ only in names. The whole blob path placed on seed 1 takes 6,483 TRELLIS_COMB, 4,929 flip-flops and 110 RAMW cells, against 7,370, 5,057 and 119 before.

`make unit-labeler` gives 54 passed, 0 failed, `make unit-blob` 52 passed, 0 failed and `make unit-feature` 22 passed, 0 failed. `make -C tb/labeler_smoke lint sim`, `make smoke-blob`, `make -C tb/feature_smoke lint sim` and `make lint` pass. The Verilator models were built with `-j 2` in place of the `-j 3` of the makefiles. Two bad copies of the core were run through the blob and feature smoke tests. With the take of A left out of the statistics read, the blob smoke test failed on 191 of 1,140 lines, and with the ring never read, the feature smoke test failed on 995 of 1,168 lines.

### 7.4 Not checked

Hold, the distance to the feature and blob paths and the eight cores placed together are unchecked, as in section 4. The Murphi model of the pipeline was not run again with this change. It was brought up to the new statistics read and quarantine count afterwards (runs/model_protocols.md, section 3), and the join record, the window refresh and the ring's share of the final-root port are still among what it leaves out (specification, section 6.12). The merge was compared with the sequential merge only in the scratch testbench of 7.2, which is not part of the repository, and on lines less than 32,768 apart. Seeds 2 to 4 were run with one thread only. On seed 1 the makefile targets, with three threads, gave the same figures as one thread (`make -C tb/labeler_smoke ooc`: 111.97 MHz blob and 119.45 MHz feature; `make -C tb/blob_smoke ooc`: 107.83 MHz).

## 8. Merge selects and decision fan-out

### 8.1 Cause

With the lost part rules and the register set rule in the blob path, the blob path with its core missed the 100 MHz target on seeds 1 to 3 (residual blob path run record, section 11). The worst paths of seeds 1 and 2 started in the core, at the registered union flag (`lag_merge`) and at the base select of the merge (`lag_from_run`). Both were single flip-flops that drove the whole 137-bit record, and about three quarters of each path was routing:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.lag_from_run_TRELLIS_FF_Q.Q
Info:    routing  1.88  2.34 Net unit.labeler.lag_from_run (55,51) -> (39,44)
Info:      setup  0.00 10.12 Source unit.labeler.accumulator_TRELLIS_FF_Q_82.DI
Info: 2.62 ns logic, 7.50 ns routing
ERROR: Max frequency for clock 'pix_clk': 98.79 MHz (FAIL at 100.00 MHz)
```

The flip-flop fan-out of the synthesized blob path showed the same picture. The base select reached 188 loads, the valid stage of the decision 132, the ordinary flags of the window 174 and 164 (the decision and the 137-bit join record select), and the pixel and union flags of the merge 47 and 29. A first change that only moved the merge selects into the merge module gave 102.32, 96.45, 102.93 and 104.03 MHz on seeds 1 to 4. Seed 2 then failed on the decision valid stage, which took 2.19 ns to reach the decision logic and ran through the union and close logic into the count of freed labels.

### 8.2 Fix

The merge registers its own selects and valid flags from the decision cycle. The base select is held in one kept register per field group (eight copies), because Yosys merges equal flip-flops otherwise. The summed and ORed fields of the other and pixel records (area, reference valid bits, crowded, set tag) are cleared as they are registered when the record is not merged, so the valid flags reach only the comparisons, and the flag that puts the other record's references first is formed a cycle ahead. In the core the last valid stage is held twice, once for the decision logic and once for the register enables, and the join record selects take their own copy of the window's ordinary flags. The count of freed labels is formed from the registered push flags, which equal the old count register in every cycle, so the close logic no longer ends in it. The base select copies now have at most 42 loads, the decision's valid stage 5 and its ordinary flags 37 and 24. The enable copy of the valid stage keeps 134 loads and the join select copies of the ordinary flags 204 and 139, on paths of one or two LUTs.

The behaviour is unchanged. A lockstep testbench outside the repository ran the committed core and the new one side by side in Verilator on random images with random records, both instances, and compared every output port in every cycle (sections 8.4 and 8.5).

### 8.3 Results

The blob path was placed with `make -C tb/blob_smoke ooc SEED=N` (`--threads 1`) on seeds 1 to 4, three runs at a time. The feature path was placed with the nextpnr command of `make -C tb/feature_smoke ooc` with `--threads 1` and `--seed N`, and the target itself (three threads, seed 1) gave the same 107.40 MHz after the change. The core alone was placed with the commands of section 1 and `--threads 1`, with the committed RTL before. The figures are given in the next table.

| Seed | Blob path before | Blob path after | Blob instance before | Blob instance after | Feature instance before | Feature instance after | Feature path before | Feature path after |
|-----:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| 1    | 99.43  | 99.06  | 105.51 | 112.02 | 116.56 | 115.57 | 102.46 | 107.40 |
| 2    | 98.79  | 101.69 | 107.25 | 108.94 | 106.21 | 115.77 | 101.07 | 103.48 |
| 3    | 97.47  | 99.91  | 110.55 | 107.40 | 111.10 | 115.55 | 100.17 | 105.98 |
| 4    | 103.65 | 102.17 | 107.17 | 108.73 | 115.05 | 115.63 | 103.90 | 102.24 |
| mean | 99.84  | 100.71 | 107.62 | 109.27 | 112.23 | 115.63 | 101.90 | 104.78 |

The worst paths of the blob path after the change are given in the next table.

| Seed | Worst path | Logic, routing |
|-----:|------------|---------------:|
| 1 | `unit.start` to the near gap tracker of the blob path | 3.34 ns, 6.75 ns |
| 2 | base select copy through the peak merge to `unit.labeler.accumulator` | 2.33 ns, 7.50 ns |
| 3 | waiting store arrival memory to its prefetch RAM | 5.46 ns, 4.55 ns |
| 4 | waiting store `tagged_tag` to `fold_line` | 3.11 ns, 6.68 ns |

The core is the worst path of the blob path only on seed 2, where it passes. The misses of seeds 1 and 3 lie in the blob path's own logic, outside the core. On seed 2 the base select now reaches the merge in 0.96 ns, and the last net of the path takes 1.66 ns from the merge logic, placed near column 62, to the accumulator at column 41, which the window copies and the statistics table pull away:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.merge_unit.blob.from_run_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  9.83 Source unit.labeler.accumulator_TRELLIS_FF_Q_55.DI
Info: 2.33 ns logic, 7.50 ns routing
Info: Max frequency for clock 'pix_clk': 101.69 MHz (PASS at 100.00 MHz)
```

Seed 4 of the feature path is 1.66 MHz slower. Its worst path moved from the record engine to the core's decision to the equivalence write data, a path this change leaves in logic as it was, and the core alone in the feature instance gained on three of four seeds. The feature path is faster on the other three seeds and on the mean.

Two further variants were placed and dropped. A second kept copy of the accumulator inside the merge, for the loop only, gave 102.05 and 96.26 MHz on seeds 1 and 2 of the blob path, because the path from the merge to the core's copy then set the limit. Comparing the base both as the accumulator and as the join record, with the select after the carry chains, added 82 CCU2C and 120 LUT4 to the core and gave 101.14, 95.62, 94.26 and 101.46 MHz on the blob path and 105.47, 112.69, 110.19 and 98.48 MHz for the blob instance alone. An intermediate step with seven select copies and the same core logic gave 104.43, 104.55, 97.07 and 100.94 MHz on the blob path, with seed 3 failing in the merge loop, which is the spread of netlists that differ by a few gates.

The resources are given in the next table. The core alone was counted with the Yosys command of section 7.3 and the blob path with the synthesis of `make -C tb/blob_smoke ooc`. The placed counts are those of nextpnr on seed 1, with the wrapper for the core.

| Resource | Blob core before | Blob core after | Feature core before | Feature core after | Blob path before | Blob path after |
|----------|------:|------:|----:|----:|------:|------:|
| LUT4     | 2,602 | 2,675 | 832 | 865 | 5,296 | 5,394 |
| CCU2C    | 229   | 229   | 87  | 87  | 683   | 683   |
| TRELLIS_FF | 1,978 | 2,006 | 860 | 859 | 5,899 | 5,928 |
| TRELLIS_COMB placed | 3,408 | 3,461 | 1,075 | 1,069 | 8,188 | 8,286 |

The blob core gains 28 flip-flops (the select copies, the cleared fields of the other and pixel records and the decision copies) and 73 LUT4. The feature path places 8,325 TRELLIS_COMB and 5,420 flip-flops against 8,323 and 5,421 before.

### 8.4 Tests

`make unit-labeler` gives 56 passed, 0 failed, with the planted fault of `fault-record-take` caught. `make unit-blob` gives 62 passed, 0 failed, `make unit-feature` 23 passed, 0 failed, and `make smoke-blob` passes. `make -C tb/labeler_smoke lint sim fault` passes, with the planted F1 removal caught. The Verilator models were built with `-j 2`. The full top-level testbench elaborates in Icarus.

The lockstep testbench ran 4,000 lines of each instance, with about 2.17 million labels, 48,000 unions and 17,000 closes per run, 327 to 802 of the closes on overflow regions, and found no difference. It failed at once (637,069 differing cycles in 1,000 lines) on a copy of the new core whose pixel fields were never cleared.

### 8.5 Not checked

The seeds 1 and 3 of the blob path still miss 100 MHz, by 0.10 and 0.01 ns, on paths outside the core. The core's own margin in the blob path is seen only where its path is the worst one, which is seed 2 here. Hold was not reported. The lockstep testbench never produced a union and a close in the same slot, so the free count change rests on the identity of the two forms, and it did not catch a copy in which the other record led without a reference, so the ordering flag was checked only by the unit testbench's random records. The lockstep testbench is not part of the repository.

## 9. Reference crowding, table compares and join select flags

### 9.1 Cause

After the lost part rules, the swath tags and the register set counters of the blob path, the blob path with its core gave 101.60, 102.34, 103.87 and 103.96 MHz on seeds 1 to 4 (`make -C tb/blob_smoke ooc`), against 102.82 MHz on seed 1 before those changes. The worst path of seed 1 was the accumulator loop of the statistics merge. It ran from a base reference through its compares with the other and pixel references, the joined list and the crowding terms back into the crowded bit, ten LUT4 and three quarters routing:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.accumulator_TRELLIS_FF_Q_94.Q
Info:      setup  0.00  9.84 Source unit.labeler.accumulator_TRELLIS_FF_Q_120.DI
Info: 2.33 ns logic, 7.51 ns routing
Info: Max frequency for clock 'pix_clk': 101.60 MHz (PASS at 100.00 MHz)
```

The worst path of seed 2 ran from `north_key` through the survivor compare and the union selects into the write data of the equivalence table (9.77 ns). Counted on the synthesized netlist, the crowded bit was 9 LUT levels from the nearest flip-flops, as were the peak fields.

### 9.2 Fix

The crowding of the reference merge is written as a sum of terms, each pairing a weight formed from the valid bits and the order with the compares that make a reference new, so the compares no longer pass through the order selects. The function is the same for every input, including records that break the rule that a second reference comes only with a first one. A SAT proof of the old and new `fdf_labeler_merge_refs` in Yosys (`miter -equiv`, `sat -verify -prove trigger 0`) found no difference, and it failed on a copy with one compare swapped. The crowded bit is now 8 LUT levels deep, and so are the peak fields.

The table word leaves its block RAM 5.05 ns after the clock, and its compares with the pixel references then took four LUT levels. On seed 1 of the first variant that path set the limit (9.97 ns). These compares are registered in byte halves and joined after the register, where the joined list has time to spare.

The join record selects had their own copies of the west and north ordinary flags, but still used the decision's overflow flags and east ordinary flag, which drive every bit of the 137-bit join record. They now take their own kept copies of all six window flags. A first form left the decision's flags in plain registers, so Yosys merged each pair into one flip-flop and the netlist kept no copy. That variant is shown in the next table and was dropped.

### 9.3 Results

The blob path was placed with `make -C tb/blob_smoke ooc SEED=N` on seeds 1 to 4, four runs at a time, after each step. The figures of eb6ea10 come from the same target run on that commit. The steps are given in the next table.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------|-------:|-------:|-------:|-------:|
| eb6ea10 | 101.60 | 102.34 | 103.87 | 103.96 |
| Crowding as a sum of terms | 100.27 | 107.62 | 98.83 | 104.44 |
| Every base compare made a cycle ahead (dropped) | 89.70 | 92.64 | 97.72 | 88.68 |
| Table compares in byte halves alone (dropped) | 105.55 | 101.79 | 99.58 | 102.80 |
| Sum of terms and byte halves | 100.13 | 104.79 | 100.34 | 100.51 |
| Flag copies merged by Yosys (dropped) | 102.47 | 101.77 | 102.17 | 107.08 |
| Same with a flat survivor select (dropped) | 97.96 | 102.85 | 98.15 | 107.32 |
| Kept flag copies (final) | 103.35 | 105.76 | 106.52 | 102.70 |
| Same with the run compares also in bytes (dropped) | 98.94 | 97.87 | 102.54 | 107.24 |

The variant that made every base compare a cycle ahead compared the next base, which is this merge's result or the next join record, with the next other and pixel references, and kept the compares with the table word apart from their selects. It moved the loop into paths from the decision's base select and from the delayed pixel record through those compares, which took 11.15 ns on seed 1. The flat survivor select wrote the east root's survival as one term per key compare and put it last on the equivalence write data. It failed on seeds 1 and 3, on a path of the waiting store and on a run table write. The last variant formed the accumulator's compares with the pixel references from byte compares as well, so that one helper function served both. It added 23 LUT4 and failed on seeds 1 and 2, so the RTL keeps a 16-bit and an 8-bit compare function side by side.

The worst paths of the final netlist are given in the next table.

| Seed | Fmax (MHz) | Worst path | Logic, routing |
|-----:|-----------:|------------|---------------:|
| 1 | 103.35 | `north_key` through the survivor compare to the equivalence write data | 3.09 ns, 6.59 ns |
| 2 | 105.76 | near tracker block RAM to `old_age_1` of the blob path | 6.50 ns, 2.95 ns |
| 3 | 106.52 | `north_key` through the survivor compare to the equivalence write data | 3.03 ns, 6.36 ns |
| 4 | 102.70 | `north_key` through the survivor compare to the equivalence write data | 2.96 ns, 6.77 ns |

The merge loop is the worst path on no seed. Seed 4 is 1.26 MHz slower than at eb6ea10, where its worst path lay in the near tracker of the blob path. The seed 1 report lines are below.

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.north_key_TRELLIS_FF_Q.Q
Info:      setup  0.20  9.68 Source unit.labeler.equivalence.memory.0.0.DIA0
Info: 3.09 ns logic, 6.59 ns routing
Info: Max frequency for clock 'pix_clk': 103.35 MHz (PASS at 100.00 MHz)
```

The blob path takes 5,495 LUT4, 693 CCU2C and 6,017 flip-flops against 5,468, 693 and 6,009 before (Yosys), and nextpnr places 8,419 TRELLIS_COMB against 8,392 on seed 1. The eight new flip-flops are the byte halves of the table compares and the four flag copies.

The feature path was synthesized with the commands of `make -C tb/feature_smoke ooc` on eb6ea10 and on the final RTL, and placed with its nextpnr command with `--threads 1` and `--seed N`. Its own target (three threads, seed 1) gave 97.26 MHz before and 104.35 MHz after, the same as seed 1 with one thread. The figures are given in the next table.

| Seed | Feature path before | Feature path after |
|-----:|--------------------:|-------------------:|
| 1    | 97.26               | 104.35             |
| 2    | 102.87              | 105.39             |
| 3    | 100.18              | 104.55             |
| 4    | 93.55               | 99.30              |

The merge changes do not reach the feature path, which has no blob record, and its join record is unused, so the flag copies are removed there. Its netlist differs by 35 LUT4 (4,822 against 4,787) and the same 5,421 flip-flops.

### 9.4 Tests

`make unit-labeler` gives 56 passed, 0 failed, with the planted fault of `fault-record-take` caught. `make unit-blob` gives 74 passed, 0 failed, `make unit-feature` 23 passed, 0 failed, and `make smoke-blob` passes. `make -C tb/labeler_smoke lint sim fault` passes, with the planted F1 removal caught. The Verilator models were built with `-j 2`, and the core elaborates in Icarus.

The lockstep testbench of section 8 ran the core of eb6ea10 and the final core side by side, both instances, and compared every output port in every cycle. The blob instance ran 4,000 lines on four seeds and 20,000 lines on one (14.2 million cycles, 234,000 unions, 80,000 closes, 1,566 of them on overflow regions and 32,710 crowded), and the feature instance 4,000 lines, with no difference. It failed on a copy that joined only the high bytes of the table compares (349 differing cycles in 1,000 lines) and on a copy whose join select never saw the north overflow flag (1,900).

### 9.5 Not checked

The lockstep testbench did not catch a copy whose crowding dropped one compare from the term of an other record that leads with a single reference, in 5,000 lines. That term rests on the SAT proof of the merge module, which does not cover the registers around it. The decision path from `north_key` through the survivor compare to the equivalence write data is now the worst path on three seeds, with 0.32 ns of margin on seed 1, and it was not changed. The seed-to-seed spread of the blob path is several percent and each figure is one sample. Hold was not reported.

## 10. Survivor compare keys

### 10.1 Cause

At 0c54c5e the feature path missed 100 MHz on seed 4, and the blob path with its core passed with less margin on seeds 1 and 4 than on the others. On seeds 1 and 4 of the feature path and seeds 1, 3 and 4 of the blob path the worst path ran from a window key (`west_key` or `north_key`) through the survivor compare and the survivor select into the write data of the equivalence table. The key registers also drive the join key, the root-state write data and the window shift, and about 70 % of the path is routing:

```
Info:   clk-to-q  0.46  0.46 Source unit.labeler.core.west_key_TRELLIS_FF_Q.Q
Info:      setup  0.20 10.07 Source unit.labeler.core.equivalence.memory.0.0.DIA8
Info: 2.88 ns logic, 7.19 ns routing
ERROR: Max frequency for clock 'pix_clk': 99.30 MHz (FAIL at 100.00 MHz)
```

### 10.2 Variants

Every variant keeps the core's behaviour. The survivor compares take their keys from copies of the key registers (east entry, run, west and north), each copy updated by the same rule as its original, and the originals and the copies sit in separate kept blocks because Yosys merges equal flip-flops otherwise. The variants differ in which keys are copied and where the copy chain takes its values. Four of them also put the survivor select last on the equivalence write data, after a select formed from the early signals. The variants are given in the next table.

| Variant | Change against 0c54c5e | LUT4, flip-flops (blob path) |
|---------|------------------------|-----------------------------:|
| A | kept copies of the four keys, the north copy shifted from the run and east copies | 5,556, 6,053 |
| B | A, survivor select last on the equivalence write data | 5,539, 6,053 |
| D | copies of the west and north keys only | 5,535, 6,035 |
| E | A, north copy shifted from the shared east key select | 5,570, 6,053 |
| F | A, kept copy of the F2 take flag for the compares | 5,490, 6,054 |
| G | A without the east key copy | 5,522, 6,044 |
| H | F, north copy shifted from the shared east key select | 5,489, 6,054 |
| J | F, survivor select last on the equivalence write data | 5,561, 6,054 |
| K | A with the originals in plain registers | 5,512, 6,017 |
| L | A, west copy shifted from `north_key` | 5,516, 6,053 |
| M | H, survivor select last on the equivalence write data | 5,560, 6,054 |
| N | E, survivor select last on the equivalence write data | 5,507, 6,053 |

0c54c5e takes 5,495 LUT4 and 6,017 flip-flops. In K the copies and the originals were merged, as the flip-flop count shows.

### 10.3 Results

The blob path was placed with `make -C tb/blob_smoke ooc SEED=N` and the feature path with the nextpnr command of `make -C tb/feature_smoke ooc` with `--threads 1` and `--seed N`, six runs at a time. 0c54c5e was run again with the same commands and gave the same figures as section 9.3. The figures in MHz are given in the next table. The other seeds of B were not run after its feature seed 4 failed.

| Variant | Feature 1 | Feature 2 | Feature 3 | Feature 4 | Blob 1 | Blob 2 | Blob 3 | Blob 4 |
|---------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| 0c54c5e | 104.35 | 105.39 | 104.55 | 99.30  | 103.35 | 105.76 | 106.52 | 102.70 |
| A       | 100.25 | 102.43 | 98.91  | 102.23 | 106.07 | 103.35 | 100.96 | 105.34 |
| B       | not run | not run | not run | 93.79 | 106.42 | not run | not run | 103.15 |
| D       | 97.55  | 91.05  | 95.81  | 93.28  | 104.40 | 99.68  | 100.95 | 92.97  |
| E       | 101.96 | 99.27  | 95.50  | 102.13 | 106.80 | 104.46 | 108.03 | 100.53 |
| F       | 101.07 | 100.69 | 97.11  | 96.74  | 102.67 | 108.57 | 100.57 | 102.05 |
| G       | 97.96  | 92.58  | 105.46 | 102.17 | 102.22 | 94.85  | 102.75 | 101.10 |
| H       | 99.85  | 101.03 | 98.19  | 101.81 | 106.20 | 107.46 | 100.16 | 106.09 |
| J       | 106.19 | 103.77 | 103.72 | 98.49  | 103.79 | 105.61 | 104.82 | 99.56  |
| K       | 100.01 | 103.47 | 104.99 | 95.31  | 105.40 | 107.33 | 105.41 | 104.93 |
| L       | 104.76 | 98.05  | 94.05  | 98.88  | 104.79 | 102.94 | 104.64 | 106.27 |
| M       | 93.92  | 103.38 | 104.55 | 97.56  | 97.16  | 99.62  | 102.44 | 102.33 |
| N       | 98.76  | 101.46 | 100.75 | 97.28  | 100.07 | 104.18 | 103.09 | 108.94 |

No variant gives 100 MHz on all eight runs with seed 1 of the blob path at 102.82 MHz or more, so the RTL is unchanged. A comes closest. Its decision path is the worst path on none of the eight runs, and seed 4 of the feature path gains 2.93 MHz, but seed 3 of the feature path fails in the classifier, outside the core:

```
Info:   clk-to-q  0.46  0.46 Source unit.classifier.arrival_last_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.11 Source unit.classifier.entry_flags.0.0$DPRAM_COMB3.WD
Info: 3.24 ns logic, 6.87 ns routing
ERROR: Max frequency for clock 'pix_clk': 98.91 MHz (FAIL at 100.00 MHz)
```

Of the 91 runs of the variants, 29 miss 100 MHz, and 26 of those fail outside the core, in the record engine (`log_pointer` to `pre_tall_1`, `slots_issued` to the class queue), the classifier's `entry_flags` write and the waiting store's prefetch RAM. The core is the worst path on 15 runs, 10 of them on the decision path. Three of these fail. In K the merged copies give 95.31 MHz on feature seed 4. M, which puts the survivor select last, moves the limit into the copy chain, from a compare key through `key_next` into the next key copy (93.92 MHz on feature seed 1 and 97.16 MHz on blob seed 1). The same netlist spreads by up to 14 % across the four seeds (G on the feature path), more than any of these changes gains.

### 10.4 Tests

A lockstep testbench like that of section 8, built against the core at 0c54c5e, ran A in the blob instance for 4,000 lines (2.86 million cycles, 46,133 unions, 17,348 closes) and found no difference. It failed at cycle 10,979 on a copy of A whose west compare took the north copy. It did not catch copies of A whose north copy ignored the refresh or the F2 take, or whose west copy ignored the refresh, in 1,000 lines, nor the second and third in 8,000 lines. Entries of the run's region are refreshed at every decision of the run, so a refresh mostly rewrites the key a copy already holds, but it was not shown that these terms can never reach a compare. The unit and smoke testbenches were not run, because no RTL was committed.

### 10.5 Not checked

The feature instance was not run in the lockstep testbench. Each figure is one placement, and the variants were compared on four seeds only. The core's own margin on the decision path is seen only where it is the worst path. Hold was not reported.

## 11. Equivalence write a cycle late

### 11.1 Cause

At 0c54c5e the feature path missed 100 MHz on seed 4 (99.30 MHz), on the decision path of section 10 from a window key through the survivor compare and select into the data inputs of the equivalence block RAM. The copies of section 10 moved the limit onto the same path from the copies, because the block RAM sits far from the decision logic and the last net stays long whatever drives it. The other misses of those runs lay outside the core, on four paths:

| Unit | Path | Cause |
|------|------|-------|
| Feature engine | `log_pointer` to `pre_tall_1` | the control log read address is added from the pointer and the source in the cycle of the read |
| Feature engine | `slots_issued` to the class queue | the test of the issued count against the pool size sits in front of the slot select |
| Classifier | `arrival_last` to `entry_flags` | the serif test subtracts, compares and writes the flags RAM in one cycle |
| Waiting store | arrival and kept memories to `prefetch` | the 5.05 ns block RAM output passes a select into the distributed RAM write |

### 11.2 Fix

The equivalence word of a decision is registered and written in the next cycle. The read of the fetch stage then meets the delayed write of slot c-4, and a new forward P in the resolve stage takes the registered word when the final root equals its address (specification 6.10). F1 keeps precedence. Every read therefore sees the same words as before, and the decision ends in registers. The forwards are chosen from registers ahead of the block RAM word, in kept nets, so that the word passes one LUT to the root-state read address. The survivor compares take kept copies of the four keys, as variant A of section 10 did.

Outside the core, the control log read addresses are formed a cycle ahead from the sources of the stage before, the issue flag of the slot pool is a register, the serif test is registered in three parts and its flags are written two cycles after the entry, the cycle before a start can read them, and the waiting store registers a read word before it writes the prefetch queue, with five words in flight instead of four to keep one look-up per cycle. Simulation assertions check the log read address and the issue flag against their old forms, and the classifier stops a run when an entry starts before its flags are written. Each was seen to fire on a copy with the new form broken.

### 11.3 Results

The feature path was placed with the nextpnr command of `make -C tb/feature_smoke ooc` with `--threads 1` and `--seed N`, and the blob path with `make -C tb/blob_smoke ooc SEED=N`, eight runs at a time. 0c54c5e was run again on this machine and gave the figures of section 9.3 exactly, and 9ffef9f, the commit before the lost part rules, the swath tags and the register set counters, gave the blob path figures of runs/ooc_blob.md (102.82 and 99.98 MHz on seeds 1 and 4). The steps are given in the next table in MHz. Seeds 5 and 6 were placed for the last four steps only. The key copies are the RTL of the feature path at commit 0727d58, and the last step, which changes only the association of the blob path, that of commit 7ef4488.

| Step | Feature 1 | 2 | 3 | 4 | 5 | 6 | Blob 1 | 2 | 3 | 4 | 5 | 6 |
|------|------:|------:|------:|------:|------:|------:|------:|------:|------:|------:|------:|------:|
| 9ffef9f, before the fault mends | 97.22 | 105.09 | 105.22 | 97.26 | | | 102.82 | 105.78 | 103.14 | 99.98 | | |
| 0c54c5e | 104.35 | 105.39 | 104.55 | 99.30 | | | 103.35 | 105.76 | 106.52 | 102.70 | | |
| Key copies and the four fixes outside the core | 98.83 | 98.46 | 100.59 | 108.06 | | | 104.35 | 100.38 | 103.61 | 101.66 | | |
| Delayed write with P instead of the key copies | 105.13 | 104.96 | 109.87 | 104.56 | 104.24 | 108.25 | 107.33 | 101.79 | 103.38 | 105.13 | 104.35 | 106.18 |
| Forwards written ahead of the word (dropped) | 108.21 | 104.25 | 109.03 | 103.37 | | | 98.83 | 105.40 | 106.77 | 107.61 | | |
| Forwards in kept nets | 108.97 | 107.11 | 101.42 | 110.29 | 109.49 | 107.82 | 100.30 | 106.94 | 103.23 | 107.35 | 103.93 | 104.53 |
| Key copies added back | 104.74 | 107.93 | 109.15 | 107.72 | 110.28 | 104.99 | 109.22 | 104.38 | 104.33 | 110.56 | 106.78 | 105.26 |
| Association ages aged after their register (final) | | | | | | | 110.04 | 107.77 | 106.83 | 112.23 | 105.36 | 107.08 |

With the key copies alone, the limit moved from the copies into the equivalence write on three feature seeds (about 7.3 ns of routing), and the pool's issue flag reached the class queue's write enable through 7.49 ns of routing on feature seed 3, so the flag did not pay on that placement. The waiting store's prefetch write set the limit on blob seeds 2 to 4. With the delayed write, blob seed 2 was limited by the equivalence word through two LUTs to the root-state read address, 5.86 ns of logic with the 5.05 ns clock to output. Writing the forwards ahead in plain RTL left the two LUTs, and blob seed 1 failed on it at 98.83 MHz with 4.47 ns of routing. The kept nets reduced it to one LUT, after which the window key loop (`north_key` through the survivor compare into `north_key`, 7.29 ns of routing) set blob seed 1 at 100.30 MHz, and the key copies removed that.

With the key copies the core was the worst path on none of the eight runs. Blob seeds 1, 2 and 4 were set by the association's tracker block RAM, whose ages passed the saturating increment on their way into the stage 1 registers, and the all-ones test reached the registers' reset inputs through two LUTs behind the 5.05 ns clock to output (6.44 to 6.63 ns of logic). The registers now take the stored ages and stage 2 ages them. A cleared age stays AGE_NEVER when aged, so every value is the same.

The worst paths of the final netlists are given in the next table.

| Run | Fmax (MHz) | Worst path | Logic, routing |
|-----|-----------:|------------|---------------:|
| Feature 1 | 104.74 | engine `j_record` to `acc_ctrl` | 2.75 ns, 6.80 ns |
| Feature 2 | 107.93 | engine label queue output register to `use_1` | 2.12 ns, 7.14 ns |
| Feature 3 | 109.15 | engine `column_low` to `v0_state` | 2.33 ns, 6.83 ns |
| Feature 4 | 107.72 | engine `j_record` to `acc_ctrl` | 2.62 ns, 6.66 ns |
| Blob 1 | 110.04 | core record block RAM to the merge's table compare | 5.88 ns, 3.21 ns |
| Blob 2 | 107.77 | merge base select copy to the core's accumulator | 2.12 ns, 7.16 ns |
| Blob 3 | 106.83 | core root-state block RAM to `compare_east_key_in` | 5.46 ns, 3.90 ns |
| Blob 4 | 112.23 | `forward_absorbed` through F1 to the root-state read address | 2.11 ns, 6.80 ns |

Every run of the final netlists meets 100 MHz, and the slowest is 104.74 MHz. Both paths are faster than at 9ffef9f and at 0c54c5e on every seed of both. The feature path is limited by its record engine and the blob path by its labeler core, about two thirds routing where no block RAM starts the path.

The report lines of the slowest run are below.

```
Info:   clk-to-q  0.46  0.46 Source unit.engine.j_record_TRELLIS_FF_Q_34.Q
Info:      setup  0.00  9.55 Source unit.engine.acc_ctrl_TRELLIS_FF_Q_11.DI
Info: 2.75 ns logic, 6.80 ns routing
Info: Max frequency for clock 'pix_clk': 104.74 MHz (PASS at 100.00 MHz)
```

The labeler core alone was placed with the commands of `make -C tb/labeler_smoke ooc` and `--threads 1`. The blob instance gives 117.66, 115.09, 112.26 and 111.33 MHz on seeds 1 to 4 and the feature instance 109.54, 108.18, 113.03 and 112.52 MHz, against 112.0, 108.9, 107.4, 108.7 and 115.6, 115.8, 115.6, 115.6 MHz at 0c54c5e (section 8.3). The feature instance's worst path on seed 2 runs from `forward_absorbed` through the F1 compare and the kept forward nets to the root-state read address, 2.31 ns of logic and 6.93 ns of routing. With the forwards in plain RTL it gave 120.18, 119.23, 119.19 and 116.69 MHz.

The resources are given in the next table, from the synthesis of the two targets (Yosys `stat`).

| Netlist | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---------|-----:|------:|-----------:|----------------:|-------:|
| Feature path, 0c54c5e | 4,822 | 788 | 5,421 | 233 | 19 |
| Feature path, final | 4,860 | 788 | 5,521 | 233 | 19 |
| Blob path, 0c54c5e | 5,495 | 693 | 6,017 | 170 | 28 |
| Blob path, final | 5,537 | 693 | 6,171 | 170 | 28 |

The flip-flops are the two stages of the equivalence word (44), the key copies (36), the registered word of the waiting store (74 in the blob path), the serif test stage and the log addresses.

### 11.4 Tests

`make unit-labeler` gives 58 passed, 0 failed, with the new case of the delayed write (tb/unit_labeler/README.rst) and the planted faults of `fault-record-take` and `fault-pending` caught. A copy of the core with P removed failed 34 of the 56 earlier cases as well. `make unit-feature` gives 23 passed, `make -C tb/feature_smoke sim deep` passes, `make unit-blob` 74 passed and `make smoke-blob` passes, the last two again after the change of the association. The Murphi model was brought in line with the delayed write (runs/model_protocols.md section 4). The clean run of `.ci/run` on the final RTL is given in the README.

A lockstep testbench outside the repository drove the core of 0c54c5e and the new core side by side in Verilator, both instances, on random images of 5 to 60 % density with shapes, noise, dot fields and combs, and compared every output port in every cycle, and did the same for the whole feature unit with random register limits and look-ups. Four seeds of 4,000 lines each (about 2.5 million cycles, 2,800 to 16,400 unions and 39,000 to 58,000 closes per core run, 47,000 to 55,000 classified features per feature run) and a stress run of the feature unit found no difference. It caught a copy with a survivor compare reversed (within 6,300 cycles on each core bench) and a copy with the serif area test made strict (on three of four seeds), and a snapshot of the core taken while the forward was being written, with a one-bit forward root, failed on every bench. Reversing `<` into `<=` in the survivor compares was not caught, probably because two live roots never share a key, which was not shown.

### 11.5 Not checked

Each figure is one placement. Hold was not reported. The five words in flight of the waiting store rest on the testbenches' check that the ready window never finds the queue empty (unit, smoke and top-level benches), not on a bound worked out for every slot. The lockstep testbench applied no pix reset in the middle of traffic and held `stripe_set_hold` low, and it compared neither the blob path nor the stitch. The RTL comments were reworded after the placements, with the logic unchanged.

The random feature runs of the lockstep testbench raised `feature_fault` in both copies, in the old RTL as in the new. The labeler core reports a close of an ordinary label in the same column as a pixel of the overflow label, or the reverse, when the overflow region meets an ordinary region, and the record engine assumes that a close never shares a column with a label or a union. Port 1 then reads the record of the overflow label for the close, so the closing feature's flags are taken from the wrong record and the wrong slot is given back. A probe with legal 60-line images reproduced it, and in one of them 20 look-up answers differ from the model (class 7 with the uncertain flag but without the truncated flag). This is a fault of the feature path that the timing work did not touch, and it is listed in the README's known issues.

## 12. Feature path after the close beside the overflow label

Commit 393ae12 brings in the record engine that reads the closed label on port 1 when a close shares its column with an overflow pixel, and a fault check narrowed to the combinations that the labeler core never reports (specification 5.11). Its port 1 select uses the ordinary decode that the engine already formed for `here_ordinary` and `use_1`. The feature path was synthesized with the commands of `make -C tb/feature_smoke ooc` (4,859 LUT4 and 5,520 flip-flops, against 4,860 and 5,521 before) and placed with its nextpnr command and `--threads 1` on seeds 1 to 4.

| Seed | 0727d58 | 393ae12 | Worst path of 393ae12 starts at |
|-----:|--------:|--------:|---------------------------------|
| 1 | 104.74 | 105.02 | `unit.labeler.core.compare_west_key` |
| 2 | 107.93 | 106.80 | `unit.engine.close_queue.pop` |
| 3 | 109.15 | 105.64 | `unit.engine.class_queue.read_pointer` |
| 4 | 107.72 | 106.78 | `unit.labeler.core.compare_west_key` |

The same figures came from the runs on commit 7873586, whose feature path is the same. `operand_1` is the worst path on no seed, and seed 3 is set by the class queue's read pointer, which the change does not touch. Hold was not reported.

## 13. Cores and feature path after the shallower merge loop

Commit b19a14f forms the blob merge's peak order from differences side by side and its join flag from the window copies of the join selects (specification 6.10, runs/ooc_blob.md section 14). The join flag is formed in `fdf_labeler.v`, which both configurations share, so both cores and the feature path were placed again. The cores were synthesized with the commands of `make -C tb/labeler_smoke ooc` and the feature path with those of `make -C tb/feature_smoke ooc`, and each was placed with its nextpnr command, `--threads 1` and seeds 1 to 4 side by side.

| Seed | Blob core, 7ef4488 | Blob core, b19a14f | Feature core, 7ef4488 | Feature core, b19a14f | Feature path, 393ae12 | Feature path, b19a14f |
|-----:|--------:|--------:|--------:|--------:|--------:|--------:|
| 1 | 117.66 | 114.68 | 109.54 | 116.50 | 105.02 | 104.09 |
| 2 | 115.09 | 103.46 | 108.18 | 120.37 | 106.80 | 107.78 |
| 3 | 112.26 | 114.50 | 113.03 | 121.21 | 105.64 | 106.52 |
| 4 | 111.33 | 111.97 | 112.52 | 112.88 | 106.78 | 105.93 |

The feature configuration's logic is unchanged, and its figures moved in both directions with the netlist. The blob core's seed 2 runs from the survivor key compare `compare_west_key` into the enable of `run_parent`, with 2.89 ns of logic and 6.78 ns of routing, a path that the change does not touch. The feature path's worst paths start at `compare_north_key` of the core on seeds 1 and 4, at the record engine's `j_record` on seed 2 and at the spare list's block RAM on seed 3. Every figure meets 100 MHz, the lowest by 3.5 %. Hold was not reported.
