# Ethernet host port and register file, out-of-context timing

## 1. Run

`eth_core` (the host port without its DDR cells, which must sit in I/O tiles) and `fdf_regfile` are each placed and routed alone on LFE5U-85F-7BG554. The targets are 167 MHz for eth_tx, eth_rx and mem, and 100 MHz for pix. `make -C tb/eth_smoke ooc` issues the commands below for each unit (log options left out), with a pre-pack file that holds one `ctx.addClock` line per clock.

```
yosys -p "read_verilog <unit sources> rtl/common/fdf_sync_bits.v rtl/common/fdf_sync_count.v;
          synth_ecp5 -top eth_core -nowidelut -cmp2softlogic -json build/eth/eth_core.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 3 \
             --seed 1 --json build/eth/eth_core.json --pre-pack build/eth/eth_core_clocks.py \
             --report build/eth/eth_core_report_s1.json
```

`make -C tb/eth_smoke ooc SEED=n` places seed n, and its reports and logs carry the seed. Before section 8, seeds 2, 3 and 4 were run by hand with the same nextpnr command on the same netlist.

## 2. First version

The first version met none of its targets. Nearly every long path ran from a register through a carry chain into a decision. Each was cut by one register (parser field flags a stage ahead, one range slot compared per cycle, registered queue levels, frame requests, checksum terms and header quads, a MAC output stage). The EBR read ports were registered once more in the fabric, because Yosys infers no EBR output register and the clock to output alone is 5.05 ns. That version reached eth_tx 149.01, eth_rx 184.88, mem 175.96 and pix 120.31 MHz on seed 1, with eth_tx missed on every seed (134.28 and 145.39 MHz on seeds 2 and 3).

## 3. Cause and fix of the eth_tx miss

Three kinds of path set the eth_tx limit.

* The EBR read. With the output register in the fabric, the EBR clock to output (5.05 ns) plus the route to the first flip-flop filled the 5.99 ns period. `eth_block_ram` now instantiates DP16KD directly with REGMODE_B set to OUTREG and the fabric register removed, so the latency stays at two cycles. The DP16KD model shipped with Yosys is an empty shell that ignores REGMODE and stores nothing, so the wrapper carries a behavioral array with the same two read registers for simulation (SYNTHESIS undefined). `make -C tb/eth_smoke sim_ebr` runs the smoke test on the DP16KD branch with a model of the x18 subset, and `fail_ebr` shows that the test fails when REGMODE_B is NOREG.
* Guard clears. The clear of each crossing was a gate on the builder's busy signal and drove the enables of the read pointers, the frame count and the lost-frame count. The clear is now a register, taken only after the side has been closed for two cycles.
* Frame choice and header bytes. The priority choice of the next frame, the length adders and the 16:1 header quad mux sat between the request registers and some 200 enables. The choice is now made one-hot in the cycle before it is used, the lengths are prepared in registers, and the quad mux is two registered 4:1 steps, which is allowed because the quad index changes at most every fourth cycle.

The pix domain lost margin when the record queue gained the dropped-range register, because two 32-bit adders followed each other in the numbering. The next sequence number now comes from one adder.

The post-route figures of seed 1 are given in the next table. The first row was rerun with the commands of section 1 on a copy of the first version, and the others were made with `make -C tb/eth_smoke ooc`. The rows after the first also carry the functional fixes of the unit testbench.

| Step                                               | eth_tx (MHz) | eth_rx (MHz) | mem (MHz) | pix (MHz) |
|----------------------------------------------------|-------------:|-------------:|----------:|----------:|
| Before, first version rerun                        | 149.01       | 184.88       | 175.96    | 120.31    |
| DP16KD with OUTREG, fabric read register removed   | 160.54       | 178.73       | 192.23    | 109.47    |
| Registered guard clear                             | 158.68       | 166.14       | 186.08    | 106.01    |
| Two-step quad mux, one sequence adder              | 170.30       | 189.72       | 174.06    | 113.39    |
| One-hot frame choice, prepared lengths (final)     | 169.61       | 176.74       | 191.42    | 125.45    |

The eth_rx figure of the third row (166.14 MHz, a miss) came from another placement of eth_rx logic that had changed only in its guard, and the next run placed it at 189.72 MHz. The final netlist meets every clock on all four seeds, as the next table gives.

| Seed | eth_tx (MHz) | eth_rx (MHz) | mem (MHz) | pix (MHz) |
|-----:|-------------:|-------------:|----------:|----------:|
| 1    | 169.61       | 176.74       | 191.42    | 125.45    |
| 2    | 171.14       | 186.39       | 183.55    | 118.26    |
| 3    | 176.43       | 185.87       | 188.89    | 130.23    |
| 4    | 170.36       | 186.36       | 188.75    | 116.21    |

The seed 1 report lines before and after are below.

```
ERROR: Max frequency for clock 'eth_tx_clk': 149.01 MHz (FAIL at 167.00 MHz)
Info: 1.50 ns logic, 5.21 ns routing
```

```
Info: Max frequency for clock 'eth_tx_clk': 169.61 MHz (PASS at 167.00 MHz)
Info: 1.50 ns logic, 4.40 ns routing
```

The worst endpoint slack of the final seed 1 run is +92 ps over all four clocks.

## 4. Resources

The resources are given in the next table. LUTs are TRELLIS_COMB cells, which include carry cells and the LUTs of distributed RAM.

| Unit          | Run            | LUTs  | Flip-flops | RAM write cells | EBR |
|---------------|----------------|------:|-----------:|----------------:|----:|
| `eth_core`    | before         | 5,927 | 4,720      | 90              | 6   |
| `eth_core`    | final          | 5,774 | 4,719      | 90              | 6   |
| `fdf_regfile` | before         | 3,905 | 3,360      | 0               | 1   |
| `fdf_regfile` | final          | 3,343 | 1,541      | 0               | 1   |

`fdf_regfile` met 100 MHz at 100.41 MHz before and at 102.35 MHz after, on seed 1 only. Its flip-flop count fell because its parameters now default to the register map of the interface specification, so the unused words of 0x120 to 0x13F have no writable bit and are removed. The before figures of `fdf_regfile` are those of the earlier run of the same make target.

## 5. What is not met or not checked

The eth_tx margin is small, 0.09 ns on seed 1 and 0.12 to 0.32 ns on the other seeds, and the worst paths are mostly routing. `fdf_regfile` was run on seed 1 only, with 0.23 ns of slack. The port is above its estimate of 3,000 LUTs. The crossing paths were reported by nextpnr but not checked against the bound of the crossing specification. The DP16KD branch of `eth_block_ram` is simulated only against a model written for this project, not against a vendor model, and the clip FIFO's EBRs are not exercised by the smoke test.

## 6. Register file counters and the unused counter addresses

The whole image needed about 108,000 logic cells against 83,640, and `fdf_regfile`, which no estimate covers, took 2,253 LUT4 and 310 CCU2C. Most of that was the 64 event counters. Each had an 8-bit pending register with a load path and a saturation test, the scanner read them through a 64:1 select, and a 64-bit flag vector with indexed set and clear marked cleared totals. Only 33 of the 64 addresses are counters of the register map, yet all 64 had the full logic, and the unused ones answered status 0 where the interface specification asks for status 1 (top-level mode regmap, address 0x22E).

Only the used counters now have logic, each a free-running 8-bit tally with no load path. The scanner adds the growth of the tally since its last visit into the total RAM and keeps the tally it saw in a 64 x 8 distributed RAM. A clear writes a zero total and the tally of its strobe cycle into both RAMs in the next cycle, so no clear flag is needed. Neither RAM is reset. The first scanner pass after power-on writes every counter from zero, and a counter access during that pass waits in a hold state until it ends. Unused addresses of 0x200 to 0x23F answer status 1. `tb/unit_eth/tb_regfile_counters.v` compares every counter with a count of the events after random clears, reads and full-rate bursts (`make -C tb/unit_eth counters`, 1,106 checks). It fails on the previous register file (248 errors, the unused addresses), on a copy whose clears write no RAM (`make -C tb/unit_eth counters_fault`, 765 errors) and on a copy without the hold state (an unknown total read in the first pass). An intermediate version kept a power-on flag per counter instead of the hold state. It needed 1,294 LUT4, 190 CCU2C and 1,277 flip-flops and placed at 2,490 TRELLIS_COMB and 102.52 MHz.

The Yosys counts below are from `yosys -p "read_verilog -DSYNTHESIS rtl/fdf_regfile.v rtl/common/fdf_sync_bits.v; synth_ecp5 -top fdf_regfile -nowidelut; stat"`, and the placed figures from `make -C tb/eth_smoke ooc` with `--threads 1` given through NEXTPNR (seed 1). The before column is commit 83e5d68, rerun with the same commands.

| `fdf_regfile`                 | before  | after   |
|-------------------------------|--------:|--------:|
| LUT4                          | 2,253   | 1,154   |
| CCU2C                         | 310     | 182     |
| TRELLIS_DPR16X4               | 0       | 8       |
| TRELLIS_FF                    | 1,541   | 1,249   |
| DP16KD                        | 1       | 1       |
| MULT18X18D                    | 0       | 0       |
| TRELLIS_COMB after placement  | 3,343   | 2,198   |
| pix Fmax, seed 1 (MHz)        | 102.35  | 101.61  |

Seeds 2 and 3 of the new netlist reach 100.96 and 101.25 MHz. The limit is still the read of the total RAM (clock to output 4.85 ns) through the saturating adder back to its write port.

```
Info: Max frequency for clock 'pix_clk': 102.35 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'pix_clk': 101.61 MHz (PASS at 100.00 MHz)
```

A 32-bit word register in `eth_tx_frame` was tried as well. It saved 45 LUT4 and 66 flip-flops, and all unit and smoke tests passed, but `eth_core` then missed eth_tx (158.70 MHz) and eth_rx (165.04 MHz) on seed 1, while seed 2 met both (168.12 and 170.33 MHz). The worst path moved to the clip frame count, which the change did not touch, so the change was taken back and `eth_core` is the netlist of section 3 again, with the figures given there (169.61, 176.74, 191.42 and 125.45 MHz on seed 1, rerun with `--threads 1`).

Counter saturation was not run, because it takes 2^32 events. The bound of 255 events between two visits of the scanner rests on the access pattern of the executor (section 10.8.3 of the specification) and was not run against a bus master that strobes faster. Seeds 2 to 4 of `eth_core` were not rerun, since its netlist is unchanged.

## 7. Card addresses with responses and ARP replies, stripe counters

Two fixes of the host port and the register file changed their netlists. A register response now carries the card MAC and IPv4 address read when its request has been carried out, an ARP reply carries the eth_rx copy that accepted its request, and `eth_tx_frame` latches the sender addresses of each frame when it picks it (specification 10.4). Before, eth_tx took its refreshed copy only between frames, so with record frames back to back a response to a write of IP_ADDRESS left from the old address. The register file now counts the 13 stripe counters at up to four events a cycle, with 10-bit tallies and a 64 x 10 seen RAM (specification 10.8.3).

Both units were synthesized with the options of `make -C tb/eth_smoke ooc` (`synth_ecp5 -nowidelut -cmp2softlogic`). `eth_core` was placed and routed with `--placer static --threads 1` on seeds 1 to 3, and `fdf_regfile` with the Makefile's `--threads 3` on seeds 1 and 2. The before column is commit df051a1, the parent of the two fixes, rerun with the same commands.

| `eth_core`                     | before                 | after                  |
|--------------------------------|-----------------------:|-----------------------:|
| LUT4                           | 3,973                  | 4,128                  |
| TRELLIS_FF                     | 4,719                  | 4,959                  |
| TRELLIS_COMB after placement   | 5,827                  | 5,982                  |
| eth_tx Fmax, seeds 1, 2, 3     | 163.61, 144.03, 171.26 | 147.84, 152.58, 166.69 |
| eth_rx Fmax, seeds 1, 2, 3     | 175.93, 148.94, 171.79 | 160.75, 161.13, 151.35 |
| mem Fmax, seeds 1, 2, 3        | 189.86, 176.09, 182.72 | 160.49, 187.93, 200.72 |
| pix Fmax, seeds 1, 2, 3        | 105.60, 105.21, 109.16 | 103.02, 105.44, 107.99 |

| `fdf_regfile`                  | before                 | after                  |
|--------------------------------|-----------------------:|-----------------------:|
| LUT4                           | 1,143                  | 1,079                  |
| CCU2C                          | 159                    | 193                    |
| TRELLIS_DPR16X4                | 8                      | 12                     |
| TRELLIS_FF                     | 1,249                  | 1,321                  |
| TRELLIS_COMB after placement   | 1,659                  | 1,687                  |
| pix Fmax, seeds 1, 2           | 100.15, 100.19         | 99.25, 102.08          |

eth_tx misses 167 MHz on all three seeds after the fix, and on two of three before it, so the figures of section 3 (169.61 MHz on seed 1) no longer hold with these commands. The worst eth_tx path after the fix runs from `choose_records` through `choose_clip` into the flag logic of the clip guard (1.50 ns logic, 5.26 ns routing), and the worst eth_rx path lies in `eth_rx_parse`. Neither touches the new registers, so the loss is one of placement, and it has not been worked on. The register file's worst path is still the read of the total RAM through the saturating adder back to its write port, whose growth operand is now 10 bits wide, and seed 1 misses 100 MHz by 0.75 %.

```
ERROR: Max frequency for clock 'eth_tx_clk': 147.84 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'pix_clk': 99.25 MHz (FAIL at 100.00 MHz)
```

In the whole image (`make synth`) the two fixes and the other changes of the same series take LUT4 from 52,336 to 52,407 and TRELLIS_FF from 60,474 to 60,735, with 237 DP16KD and 116 MULT18X18D before and after. The image was not packed.

## 8. Margins restored after the card addresses and the stripe counters

After the changes of section 7, `eth_core` missed eth_tx on every seed and eth_rx on three of four, and the register file missed 100 MHz on seed 1, although the worst eth_rx path did not pass through any new logic. The reports showed why the margins were so easily lost. The worst paths were five to seven LUTs deep with fanouts of up to 250, so a different placement moved them by 10 % to 20 %. Before the series, eth_rx had already missed 167 MHz on seed 2 (148.94 MHz, section 7). The causes and fixes are listed below, and every fix went into the next run.

* eth_rx. The byte count was decoded and compared with the frame byte in one cycle for `arp_bad` and `ip_bad` (seven LUTs). The checks now compare the byte with a value, a check flag and a card address select loaded in the cycle before, from a rule table indexed by a one-hot mark of the current byte. A first version took the rules from the count and was still six LUTs deep. The parser's single positions are flags, and the UDP length check no longer has an adder before its compare.
* eth_tx. The frame choice drove the start decision into about 250 enables, 80 of them the new sender addresses, and the binary state of the builder was decoded into every send-side enable. The frame description is now loaded in every idle cycle from a copy of the choice, with the idle state bit as its only enable. The builder and the MAC have one-hot states whose next state is a sum of transitions per bit. The decode of the record write pointer from Gray was a chain of seven LUTs (146.99 MHz on seed 4 of step 3) and now takes two cycles. `frame_ready` compares Gray frame counts instead of converting and subtracting them.
* mem. `space` took the difference of the pointers and its compare in one cycle. The read pointer is decoded in two cycles, and the fill level is a register loaded for both outcomes of `store`, so only the compare is left. The first version of this took the fill from the decoder output and fell to 157.16 MHz (step 6).
* pix. The head item of the record queue was selected from the order ahead of the 16:1 word select into the EBR (99.82 MHz on seed 4 of step 1). It is now a register, which is exact because an item enters at least a cycle before its writing starts.
* `fdf_regfile`. The totals EBR has no output register, and its clock to output (4.85 ns) came before the saturating add. The totals are now a distributed RAM with the same read register.

The port keeps its behaviour at the pins. Only the crossings got later: the record write pointer by one eth_tx cycle and the clip read pointer by two mem cycles, which can hold back records and clip words but never lets more in. The seed 1 figures of the steps are given in the next table, eth_core only.

| Step                                                                      | eth_tx (MHz) | eth_rx (MHz) | mem (MHz) | pix (MHz) |
|---------------------------------------------------------------------------|-------------:|-------------:|----------:|----------:|
| Before (ad61633)                                                          | 154.46       | 150.94       | 177.81    | 103.18    |
| 1: checks from rules by count, one-hot builder, description loaded idle   | 179.60       | 187.20       | 187.02    | 109.81    |
| 2: registered head item, Gray frame compare, clip frame end flag          | 163.93       | 166.20       | 185.60    | 120.86    |
| 3: rules by one-hot byte mark, copy of the choice for the loads           | 182.15       | 189.25       | 204.21    | 121.98    |
| 4: builder next state as a sum of transitions                             | 161.19       | 204.96       | 194.86    | 125.34    |
| 5: Gray decodes in two cycles                                             | 166.03       | 180.83       | 169.06    | 124.25    |
| 6: fill register from the decoder, one-hot MAC, word shift on advance     | 175.22       | 188.01       | 157.16    | 123.43    |
| 7: fill register from the decoded read pointer                            | 176.30       | 193.39       | 212.27    | 121.49    |
| 8: rule OR in an always block (final)                                     | 168.29       | 214.18       | 199.24    | 123.89    |

Step 8 has the logic of step 7. The rule masks had been built by two constant functions in a generate loop, which Verilator 5.046 accepts, but a single function for both tables made it abort with an internal fault, so the final form ORs the rules of the marked byte in an `always` block. Steps 2 and 4 lost eth_tx on seed 1, and step 2 eth_rx as well, although they cut logic, which shows how much of the figure is placement.

The final figures of every seed are given in the next tables, with 9ffef9f (before the changes of section 7) and ad61633 (the head before this series) rerun on the same seeds with `make -C tb/eth_smoke ooc`.

| `eth_core`    | Seed | eth_tx (MHz) | eth_rx (MHz) | mem (MHz) | pix (MHz) |
|---------------|-----:|-------------:|-------------:|----------:|----------:|
| 9ffef9f       | 1    | 163.61       | 175.93       | 189.86    | 105.60    |
|               | 2    | 144.03       | 148.94       | 176.09    | 105.21    |
|               | 3    | 171.26       | 171.79       | 182.72    | 109.16    |
|               | 4    | 149.99       | 155.26       | 180.60    | 104.07    |
| ad61633       | 1    | 154.46       | 150.94       | 177.81    | 103.18    |
|               | 2    | 146.65       | 181.32       | 201.49    | 104.16    |
|               | 3    | 148.06       | 156.01       | 195.85    | 105.57    |
|               | 4    | 141.98       | 158.35       | 206.74    | 108.32    |
| after         | 1    | 168.29       | 214.18       | 199.24    | 123.89    |
|               | 2    | 189.61       | 214.27       | 202.22    | 128.24    |
|               | 3    | 182.45       | 202.72       | 202.51    | 125.93    |
|               | 4    | 191.57       | 198.65       | 228.36    | 122.26    |

| `fdf_regfile`, seed | pix before (MHz) | pix after (MHz) |
|--------------------:|-----------------:|----------------:|
| 1                   | 99.25            | 119.92          |
| 2                   | 102.08           | 121.29          |
| 3                   | 100.52           | 120.58          |
| 4                   | 101.94           | 115.81          |

Every clock meets its target on all four seeds and is faster than at 9ffef9f on every seed, and the register file is faster than before the changes of section 7 (100.15 MHz on seed 1). The seed 1 report lines before and after are below.

```
ERROR: Max frequency for clock 'eth_rx_clk': 150.94 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'eth_tx_clk': 154.46 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'pix_clk': 99.25 MHz (FAIL at 100.00 MHz)
```

```
Info: Max frequency for clock 'eth_rx_clk': 214.18 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'eth_tx_clk': 168.29 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'pix_clk': 119.92 MHz (PASS at 100.00 MHz)
```

The resources from `synth_ecp5 -nowidelut -cmp2softlogic` are given in the next table.

| Unit          | Run    | LUT4  | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---------------|--------|------:|------:|-----------:|----------------:|-------:|
| `eth_core`    | before | 4,113 | 534   | 4,959      | 90              | 6      |
| `eth_core`    | after  | 3,993 | 543   | 5,092      | 90              | 6      |
| `fdf_regfile` | before | 1,079 | 193   | 1,321      | 12              | 1      |
| `fdf_regfile` | after  | 1,397 | 193   | 1,281      | 44              | 0      |

The whole image was synthesized and packed with `make pack` (pins checked, packing passed) and counted by unit with `make synth-units`, on ad61633 and on the result. The figures are given in the next table. The hierarchical count falls by 99 cells, because the registered head item saves 349 cells in the record queue while the register file grows by 89 and the builder, MAC, parser and clip FIFO by 161. In both `make synth-units` runs 27 ABC calls ended with status 134, so their counts are less certain than the flattened ones. The flattened image grows by 1,506 logic cells instead. A third synthesis of the result with the register file of ad61633 packed into 88,123 cells, so about 1,200 of them come from the distributed totals RAM once the image is flattened, and about 300 from the port.

| Image                                  | ad61633 | result  |
|----------------------------------------|--------:|--------:|
| `make synth`, LUT4                     | 53,922  | 55,158  |
| `make synth`, TRELLIS_FF               | 61,484  | 61,544  |
| `make pack`, TRELLIS_COMB of 83,640    | 87,818  | 89,324  |
| `make pack`, DP16KD of 208             | 237     | 236     |
| `make synth-units`, image cells        | 86,036  | 85,937  |

`make -C tb/unit_eth test` (16 of 16), `fault`, `counters` and `counters_fault`, and `make -C tb/eth_smoke all` pass or fail as they must. `make -C tb/top -j3 VERILATOR_JOBS=2 ci`, whose runs all use the host port, ends with 372 passed, 0 failed. The open mode clips still fails, because the clip cutter is not in the top level. Four copies of `eth_rx_parse` with one rule changed (IPv4 version not checked, UDP port low byte not checked, the fragment byte compared whole, a wrong ARP opcode byte) each fail `make -C tb/unit_eth test`.

What is left. The eth_tx margin on seed 1 is 0.05 ns, and its worst path runs from `byte_ready` through `advance` and the header byte select into the send registers (1.50 ns logic, 4.44 ns routing), so a change elsewhere in `eth_core` can move it below 167 MHz again. The clip FIFO's lost frame count in eth_tx is still six LUTs deep in the synthesized netlist, although no seed has shown it as the worst path. The register file gives back one EBR for 318 LUT4 and 32 TRELLIS_DPR16X4 out of context and about 1,200 logic cells in the flattened image, which is already above its LUT count. An EBR with its output register would keep the cells but needs another scanner stage, and was not tried. The crossings were not checked against the bound of the crossing specification, and the whole image was synthesized and packed but not placed.

## 9. Record queue that holds the record builder

The record queue now holds `rec_ready` low while a binding exists, the record crossing is open at its pix side and the staging has no room (specification 10.6, commit b01e9b9). This adds a few gates from the staging flags and the guard's open flag to `rec_ready`, and a simulation check that synthesis leaves out. The netlist was built once with `make -C tb/eth_smoke ../../build/eth/eth_core.json ../../build/eth/fdf_regfile.json`, and seeds 1 to 4 were then placed side by side with `make -C tb/eth_smoke ooc SEED=n` and one nextpnr thread each, given on the command line as `NEXTPNR="nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 --seed n"`. The register file, whose RTL did not change, gave the figures of section 8 to the second decimal on every seed, so the thread count does not change the result of the static placer.

| `eth_core` | Seed | eth_tx (MHz) | eth_rx (MHz) | mem (MHz) | pix (MHz) |
|------------|-----:|-------------:|-------------:|----------:|----------:|
| section 8  | 1    | 168.29       | 214.18       | 199.24    | 123.89    |
|            | 2    | 189.61       | 214.27       | 202.22    | 128.24    |
|            | 3    | 182.45       | 202.72       | 202.51    | 125.93    |
|            | 4    | 191.57       | 198.65       | 228.36    | 122.26    |
| b01e9b9    | 1    | 188.32       | 213.54       | 214.22    | 123.52    |
|            | 2    | 179.18       | 195.20       | 206.48    | 120.69    |
|            | 3    | 174.40       | 195.35       | 221.83    | 125.85    |
|            | 4    | 186.19       | 194.17       | 203.50    | 121.20    |

| `fdf_regfile`, seed | pix (MHz) |
|--------------------:|----------:|
| 1                   | 119.92    |
| 2                   | 121.29    |
| 3                   | 120.58    |
| 4                   | 115.81    |

Every clock meets its target on all four seeds. The lowest eth_tx figure is now 174.40 MHz on seed 3, a margin of 0.25 ns, where section 8 had 0.05 ns on seed 1, and the worst eth_tx path of seed 3 still starts in the frame builder's fetch logic and is mostly routing. The seed 3 report lines are below.

```
Info: Max frequency for clock    'mem_clk': 221.83 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'pix_clk': 125.85 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'eth_rx_clk': 195.35 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'eth_tx_clk': 174.40 MHz (PASS at 167.00 MHz)
```

The same netlist placed on seeds 1 to 4 at commit b19a14f, whose host port RTL is that of b01e9b9, gave the same figures to the second decimal.

`synth_ecp5 -nowidelut -cmp2softlogic` gives 3,968 LUT4, 543 CCU2C, 5,092 TRELLIS_FF, 90 TRELLIS_DPR16X4 and 6 DP16KD, and nextpnr counts 5,844 TRELLIS_COMB on every seed. The crossings were again not checked against the bound of the crossing specification.
