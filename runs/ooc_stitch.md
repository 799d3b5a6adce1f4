# Stitch and record builder, out-of-context timing

## 1. Run

`fdf_stitch` (rtl/stitch, the stitch engine with its label map, node table and message queues, and the record builder) was synthesized alone and placed and routed out of context on LFE5U-85F-7BG554 at 100 MHz, a third above its 75 MHz pix clock. `make -C tb/stitch_smoke ooc` issues the commands below (log options left out) for seeds 1 to 4 and fails unless every seed reports the clock as passing.

```
yosys -p "read_verilog rtl/stitch/fdf_stitch_fifo.v rtl/stitch/fdf_stitch_record.v rtl/stitch/fdf_stitch.v;
          synth_ecp5 -top fdf_stitch -nowidelut -json build/stitch_rtl/fdf_stitch.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 --threads 3 \
             --seed N --json build/stitch_rtl/fdf_stitch.json --report build/stitch_rtl/pnr_seedN.json
```

The ports are not registered in this run, so paths from and to the unit's ports are timed only inside the unit.

## 2. Results

The final netlist meets 100 MHz on all four seeds, as the next table gives.

| Seed | Fmax (MHz) | Worst path                                              |
|-----:|-----------:|---------------------------------------------------------|
| 1    | 107.77     | record builder input to record data                      |
| 2    | 104.48     | edge queue EBR output to the message type register       |
| 3    | 103.49     | edge queue EBR output to the message type register       |
| 4    | 107.12     | edge queue EBR output to the message type register       |

The report lines of the slowest seed are below.

```
Info:   clk-to-q  5.05  5.05 Source queue[1].edge_queue.memory.0.0.DOB15
Info:      setup  0.00  9.66 Source message_union_TRELLIS_FF_Q.DI
Info: 5.88 ns logic, 3.79 ns routing
Info: Max frequency for clock 'pix_clk': 103.49 MHz (PASS at 100.00 MHz)
```

The resources are given in the next table. LUTs are TRELLIS_COMB cells of nextpnr, which include carry cells and the LUTs of distributed RAM.

| Figure                        | Run                  | Count | Estimate |
|-------------------------------|----------------------|------:|---------:|
| LUTs (TRELLIS_COMB)           | nextpnr, every seed  | 7,250 | 2,500    |
| LUT4 cells                    | Yosys `stat`         | 4,772 |          |
| Carry cells (CCU2C)           | Yosys `stat`         | 521   |          |
| Distributed RAM (DPR16X4)     | Yosys `stat`         | 196   |          |
| Flip-flops                    | nextpnr              | 4,115 |          |
| EBR (DP16KD)                  | nextpnr              | 10    | 6        |
| Multipliers                   | nextpnr              | 0     | 0        |

The ten EBRs are the label map (2), the node table (4) and one 512 x 36 boundary message queue per stripe (4). The distributed RAM holds the line status queue (64 x 81) and the near-gap window (64 x 56, two read ports).

## 3. Cause and fix

The first complete RTL reached 61.15 MHz. Its worst path was the near-gap search of the record builder, which formed a probe address, read the window from distributed RAM, compared the entry and moved the search position in one cycle. Each probe now reads both entries into registers and compares them in the next cycle, and the next addresses are formed for both outcomes of the compare, so the RAM is always read from a registered address. The same pass registered the query bounds and the prefix counts. The window had to be marked `ram_style = "distributed"`, because with a registered address Yosys moved it into an EBR whose 5.05 ns clock to output took the cycle.

The stitch engine then set the limit in two places. The node table and label map outputs went straight from the EBR into the find and look-up decisions, so their outputs are now registered once more in the fabric and a node read takes three cycles. The engine state was binary, and its decode sat in front of the 144-bit node write data and the part intake. It is one-hot now. The part intake decoded the stripe's type, edge flag and label through the stripe select into some 400 enables. Each stripe's END and stand-alone flags are decoded in parallel, a taken part is staged in a register before it is looked at, and the stage fields load whenever the stage is open, so the enable no longer waits for the valid select.

The post-route figures of seed 1 are given in the next table. Every row was made with the commands of section 1, and functional runs of section 4 passed after each step.

| Step                                                      | Fmax seed 1 (MHz) | Worst path after the step                     |
|-----------------------------------------------------------|------------------:|-----------------------------------------------|
| Before, first complete RTL                                | 61.15             | window probe, compare and position update     |
| Probe and compare in two cycles                           | 80.44             | node table EBR to the find decision           |
| EBR outputs registered in the fabric                      | 87.40             | prefix count read to the near-gap flag        |
| Counts, bounds and probe addresses registered             | 81.61             | engine state decode to node write data        |
| One-hot engine state, window kept in distributed RAM      | 93.36             | stripe select to the part command enables     |
| END and edge flags decoded per stripe                     | 101.16            | part intake and window compare (seeds 2 to 4 at 96 to 98) |
| Compare from registered entries, part staged              | 105.92            | status queue pointers (seed 2 at 96.96)       |
| Status pointers compared, status queue of 64              | 109.31            | record builder ready to the stage enables (seed 2 at 97.80) |
| Stage fields loaded while the stage is open (final)       | 107.77            | record builder input to record data           |

## 4. Checks run on the same RTL

The checks run on the final RTL are listed in the next table.

| Command                                   | Scope                                                                  | Result                 |
|-------------------------------------------|------------------------------------------------------------------------|------------------------|
| `make -C tb/stitch_smoke lint`            | `verilator --lint-only -Wall` on the unit                              | clean                  |
| `make -C tb/stitch_smoke sim`             | a blob across boundary 0, the U shape of finding F1, a rejected blob and an uninspected line beside the U shape, against records from the C++ model | pass, 3 records, 2 clips |
| `make -C tb/stitch_smoke fail`            | the same with expected byte 11 of the first record changed             | fails, as required     |
| `make -C tb/stitch_smoke soak`            | four random scenes of 416 slots with a pix reset between slots, and a scene that fills the node table | pass, 4,851 to 4,947 records per scene, 255 in the full table |
| `tb/unit_stitch` bench, built into build/stitch_rtl/unit | the independent unit testbench, 27 cases                      | 27 passed, 0 failed    |
| `tb/unit_stitch` fault target, same folder | its planted contact fault                                             | caught (16 passed, 11 failed) |

## 5. What is not met or not checked

The unit is far above its estimate: 7,250 LUTs against 2,500 and 10 EBRs against 6. The wide registers of the engine (144-bit node words, 200-bit statistics, the four-way part select) make most of the LUTs, and a layout that keeps the node identity in its own words would shrink them. The four boundary message queues are not in the memory budget of the specification. The margin is 3.5 % on the slowest seed. The worst seed's path starts at the 5.05 ns clock to output of a queue EBR, which an EBR output register would remove.

The specification asks for a node read in two cycles and a message with two finds and a join in at most 40 cycles. A node read takes three cycles here. A union that links two sets takes 29 cycles, or 36 when both sets hold closed parts, plus three cycles for every parent step of its two finds. The soak runs show 20 to 24 cycles on average and 42 at most, but two finds of depth seven take up to 78. A part without the edge flag is taken in one cycle when the record builder rejects it. A kept part holds the record builder for about 20 cycles, which limits the unit to about 32 defect records per line period, close to the 31 per line that the link drains.

The line status queue (63 slots) and the boundary queues (512 messages per stripe) only assert an overflow in simulation. Ready then goes low, and nothing defines what the aligner or a stripe does. The I/O paths of the unit, a power-on reset in mid-traffic, a pix reset inside a slot against the model, and a record refused by the host port in the smoke test were not checked here (the unit testbench covers the last two).

## 6. Resource reduction

### 6.1 Cause

The unit took 5,814 LUTs (LUT4 and two per CCU2C), 196 distributed RAMs and 10 EBRs against an estimate of 2,500 LUTs and 6 EBRs. The netlist was synthesized with `-noflatten`, and every LUT was charged to the registers that its output reaches. Most of the logic sat behind wide registers. The 144-bit node word was copied into five registers and written from some fifteen sources, and the 200-bit merged statistics and command blob each had a multiplexer of their own. Yosys added bypass logic to every block RAM to give the old word on a read of a row written in the same cycle. The line status queue (64 x 81 bits) and the near-gap window (64 x 56 bits, two read ports) took the 196 distributed RAMs, and the status queue's read multiplexer alone took 243 LUTs. The four boundary queues took one EBR each.

### 6.2 Fix

The node word is now 58 bits. The 200 bits of statistics are kept only for sets that hold a closed part, in 128 entries of two rows in the upper half of the node table, so the table fits three EBRs. A link moves statistics only when both sets hold an entry. The line status queue moved into the upper 28 bits of the node rows, which the nodes leave unused, and the stripes share one queue EBR per pair. The near-gap window became a ring of the uninspected lines only, with one binary search and a 64-bit shift register that tells when a line leaves the window.

The merged register is the record builder's command blob, and it is written only while no command waits. Every part passes through the combine logic against empty statistics, so that register has one source. A union looks up its survivor first, so the absorbed node's word is still in `node_q` when it is written back. The memories carry `no_rw_check`, because the engine never uses a read of a row written in the same cycle, and the simulation returns X for such a read.

### 6.3 Results

The figures before (commit 83e5d68) and after are given in the next table. The cell counts come from `yosys -p "read_verilog -DSYNTHESIS rtl/stitch/fdf_stitch_fifo.v rtl/stitch/fdf_stitch_record.v rtl/stitch/fdf_stitch.v; synth_ecp5 -top fdf_stitch -nowidelut; stat"`. Place and route used `make ooc-fdf_stitch OOC_CLOCKS="pix_clk:100"` (heap placer, seed 1) and the same nextpnr command with `--seed 2`. The first netlist was placed with the same command for this table.

| Figure                        | Before   | After    | Estimate |
|-------------------------------|---------:|---------:|---------:|
| LUT4                          | 4,772    | 3,293    |          |
| CCU2C                         | 521      | 478      |          |
| LUTs (LUT4 + 2 x CCU2C)       | 5,814    | 4,249    | 2,500    |
| TRELLIS_DPR16X4               | 196      | 48       |          |
| TRELLIS_FF                    | 4,115    | 2,810    |          |
| DP16KD                        | 10       | 7        | 6        |
| TRELLIS_COMB, nextpnr seed 1  | 7,250    | 4,773    |          |
| Fmax seed 1 (MHz)             | 104.05   | 103.66   | 100      |
| Fmax seed 2 (MHz)             | not run  | 106.60   | 100      |

Synthesized with `-noflatten`, the engine takes 2,464 LUT4, 209 CCU2C and 5 EBRs, the record builder 653 LUT4, 225 CCU2C and 48 DPR16X4, and each queue pair 87 LUT4, 20 CCU2C and 1 EBR. The slowest path of seed 1 runs from the pending range into the range record:

```
Info:   clk-to-q  0.46  0.46 Source record.range_cause_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  9.65 Source record.rec_data_TRELLIS_FF_Q_225.LSR
Info: 2.69 ns logic, 6.96 ns routing
Info: Max frequency for clock 'pix_clk': 103.66 MHz (PASS at 100.00 MHz)
```

### 6.4 Checks run on the final RTL

| Command                                        | Result                                                  |
|------------------------------------------------|---------------------------------------------------------|
| `make unit-stitch`                             | 28 passed, 0 failed (one case added, below)             |
| `make -C tb/unit_stitch fault`                 | planted contact fault caught, 16 passed, 11 failed     |
| `make -C tb/stitch_smoke lint sim fail`        | clean, pass with 3 records and 2 clip requests, and the broken byte fails |
| `make -C tb/stitch_smoke soak`                 | pass, 4,851 to 4,947 records per random scene, 255 with the node table full |
| `make lint`                                    | clean                                                   |
| `make -C tb/top ci`, Verilator at `-j 2`       | 66 passed, 0 failed, host mode with 25 records in 50 frames |
| check_timing on seeds 1 and 2                  | pass, no hold violation                                 |

The unit case "uninspected run longer than the window" gives 180 uninspected lines in a row and blobs one line past the run, beyond its reach and decided long after it. It fails on a copy whose near-gap compare is `>` in place of `>=` (2 errors in the case). The X returned on a colliding block RAM read was checked with a copy in which a union's find reads the absorbed node in the cycle of its write. Soak scene 1 then fails with "find longer than eight steps", while the same copy passes without the X.

### 6.5 Not met and not checked

The unit is still above its estimate, with 4,249 LUTs against 2,500 and 7 EBRs against 6. The part intake (a four-way select of 188 bits), the combine logic and the node write data remain the largest users at about 570, 400 and 390 LUTs. A single queue EBR for all four stripes would save one more EBR, but its write port would take only one message per cycle against up to two from four stripes, so a long run of unions at every other column in three or four stripes at once would overflow a stripe's own queue. It was not built.

The boundary queues hold 256 messages per stripe instead of 512. The line status channel now refuses a status for three cycles after each handshake, and the worst line of the unit testbench leaves its last record after 51.2 line periods instead of 48.9, against the 63 slots of the status queue. When an uninspected line leaves the ring is visible only for a blob decided after its bottom line has left the 64 newest lines, which the stripes never do, so a copy that never drops a line still passes every test. No gate-level simulation, no seeds 3 and 4 after the last change and no run on the whole image were made.

## 7. Runs of late blobs in the record builder

At commit caeaf9e the record builder keeps up to 32 runs of uninspected lines that have left its 64-line window, so that the near gap flag of a blob decided after its lines left the window stays exact (specification 8.6). The unit was synthesized with the commands of `make -C tb/stitch_smoke ooc` and placed with its nextpnr command and `--threads 1` on seeds 1 to 4, four runs at a time. The RTL of 8526bc9 was placed the same way.

| Seed | 8526bc9 | caeaf9e | 5d17080 | Worst path of 5d17080 starts at |
|-----:|--------:|--------:|--------:|---------------------------------|
| 1 | 100.37 | 95.01 (missed) | 106.69 | `merged` |
| 2 | 103.40 | 99.05 (missed) | 104.18 | `queue[1].edge_queue.read_pointer` |
| 3 | 104.99 | 95.71 (missed) | 106.00 | `stripe` |
| 4 | 102.86 | 109.48 | 106.84 | `queue[1].edge_queue.read_pointer` |

At caeaf9e seed 1 ran from the slot fields through the decision that a slot ends the open range into the reset input of `rec_data`, and seed 3 from `query_high` through the two 34-bit compares of the search cache into the clear of `position`, each with about 7.8 ns of routing in 10.5 ns. Commit 5d17080 compares the cache with the blob as it is taken and registers the result, and loads a range record in a state of its own after R_IDLE, which costs range records one cycle. The rate figures of `make unit-stitch` are unchanged: fixed work 73.3 cycles per slot and 180.1 with a blob down every boundary, 6.2 to 10.8 cycles per part. The record builder is the worst path on no seed. The unit with the stitch engine synthesizes to 3,757 LUT4, 578 CCU2C, 88 TRELLIS_DPR16X4, 3,104 TRELLIS_FF and 7 DP16KD. Hold was not reported.
