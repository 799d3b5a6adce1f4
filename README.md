# etna-fdf

etna-fdf is a four-channel false-defect filter for a die-to-database photomask inspector, built as one LFE5U-85F-7BG554 image in Verilog. It compares the scan swath from the sensor with the reference swath from the render engine at 240 Mpixel/s, re-thresholds residuals next to assist bars, serifs and jogs by the class of that feature, and sends defect records, uninspected line ranges and 64x64 scan clips to the host over gigabit Ethernet, which also carries the register bus.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | design, algorithms bit for bit, budgets, resets, crossings, resources, reference model |
| doc/interface.rst | ports, link frame, host protocol, record and clip formats, registers, contention |
| doc/pinout.rst | pin and bank plan (frozen) |
| doc/clocks_resets.rst | clock plan, PLL settings, reset sequencing |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/ | records of the runs that decided something, with their figures |

## Build and test

Test command: `make ci`

`make ci` builds the model, then runs the checks below in four chains side by side and ends with `checks: N passed, N failed`. It needs Yosys, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog 13, g++ and Python 3; `.ci/run` installs the Debian packages and stops if a tool is missing. A clean run of `.ci/run` with an empty HOME took 8 min 34 s on this machine at commit d9dc9b1 (20 passed, 0 failed). The longest chains are the top-level testbench with its Verilator build, seven runs and twenty-three directed runs, six at a time (453 s, 593 passed, 0 failed), and whole-image synthesis (474 s) with the pin check and packing.

| Check | What it runs |
|---|---|
| model-test | the reference model's unit tests (model/tests, 12 binaries) |
| model-score | acceptance figures on the two CI swaths, failing below target |
| lpf-check, lpf-selftest | LPF against the pin table and the Trellis package data, and 18 bad cases |
| tb-reset | reset sequencer testbench |
| timing-selftest | the timing and crossing checks on 19 bad reports |
| unit-filter, unit-eth, unit-labeler, unit-feature, unit-blob, unit-stitch, unit-link | independent unit testbenches, compared with the model where it applies; unit-labeler also runs the union-find model's counterexamples on copies of the core without forward A and without forward P, which must fail, and unit-eth a record queue that never holds a record back, which must stop on the queue's check of dropped records |
| smoke-blob | blob path against the model over 17 scenes |
| lint | Verilator -Wall over the whole image |
| synth, pin-check, pack | whole-image synthesis, the LPF against the netlist's ports and clock nets, nextpnr packing |
| top-ci | top-level testbench through the pins: every record against the model on seven runs (short, resets, relock, stitch, stitch with other lane timing, lanes without skew, four-state Icarus), host protocol, register map, every domain reset, relock time, record latency, and twenty-three directed cases (short swaths, lost start and end lines, line jumps, record bursts, a full waiting store, timed register writes, resets, lane clock stops, link losses behind a held stitch, bursts stored up by a link loss and feature labels run out) checked against the rules of the specification |
| mutants | planted faults of tests/mutations/table.tsv, each of which must be caught |

Targets outside CI:

| Target | What it does |
|---|---|
| `make model` | the two Murphi protocol models (Debian package rumur) |
| `make pnr`, `make pnr-seeds` | place and route on the committed seed, or seeds 1 to 4 side by side, with the timing check |
| `make synth-units` | per-unit cells, block RAMs and multipliers of the image (`build/flow/units.txt`) |
| `make open-tests` | the top-level clip comparison, which fails until the SDRAM ring is built |

Generated files go to `build/`.

## Status

What is met and what is open, with the commit and run behind each figure:

| Item | Figure | Commit, run |
|---|---|---|
| Pin, bank and clock plan | frozen; LPF, pin table and package data agree (88 port bits) | 8a0dfbf, `make lpf-check` |
| Protocol models | stitch 5.2 M states in 26 s, union-find pipeline with the retimed statistics read, quarantine count and delayed equivalence write 31.3 M states in 193 s, both pass | runs/model_protocols.md section 4 |
| Planted defects of 3+ pixels kept (target 95 %) | 703 of 704, 99.9 % | runs/model_acceptance.md |
| Assist-bar edge residuals rejected (target 80 %) | 4,768 of 4,978, 95.8 %; bars crossing a boundary 335 of 350, 95.7 % | runs/model_acceptance.md, misses in runs/model_acceptance_misses.md |
| Units built and unit-tested | link receive and aligner, difference and filter, feature path, labeler core, blob path, stitch and record builder, host port and register file | unit testbenches in tb/unit_* |
| Top-level records against the model | every record bit for bit, line 0 and uninspected ranges included, in the short, stitch (U shapes and blobs across one to three boundaries), stitch with other lane timing, lanes without skew, relock and resets runs; worst record latency 43 lines in the short run | `make -C tb/top ci`, tb/top/README.rst |
| Directed top-level cases | 23 cases, each failing on the RTL before its mend, all pass: 593 passed, 0 failed with the CI modes | d9dc9b1, `.ci/run` (top-ci); runs/loss_queue_cases.md, runs/record_hold.md, runs/directed_faults.md, runs/directed_blob_cases.md, runs/loss_hold_cases.md, runs/feature_overflow_case.md |
| Whole image synthesized and packed | 91,103 logic cells of 83,640 (108.9 %), 236 block RAMs of 208, 116 multipliers of 156: does not fit | d9dc9b1, `.ci/run` (synth, pack); 84,124 at 23cbec5, runs/synth_image.md section 4 |
| First place and route (link, aligner, host port and register file only) | every clock met on seed 1, no hold violation | runs/pnr_first.md (older RTL) |
| Out-of-context timing, pix units at 100 MHz (MHz by seed) | feature path 104.09, 107.78, 106.52, 105.93; blob path with its core 103.65, 107.23, 111.96, 111.92; blob core 114.68, 103.46, 114.50, 111.97; feature core 116.50, 120.37, 121.21, 112.88; stitch 106.69, 104.18, 106.00, 106.84; aligner 113.9, 112.8, 123.5; register file 119.9, 121.3, 120.6, 115.8; filter 143.4 | b19a14f and 5d17080, runs/ooc_labeler.md section 13, runs/ooc_blob.md section 14, runs/ooc_stitch.md section 7, runs/ooc_link.md, runs/ooc_eth.md section 8, runs/ooc_filter.md |
| Out-of-context timing, rx at 173 MHz and eth at 167 MHz | link receiver 196.5, 198.0, 182.7; eth_tx 188.3, 179.2, 174.4, 186.2; eth_rx 213.5, 195.2, 195.4, 194.2; host port mem 214.2, 206.5, 221.8, 203.5 and pix 123.5, 120.7, 125.9, 121.2 | runs/ooc_link.md, b01e9b9 and b19a14f, runs/ooc_eth.md section 9 |

## Known issues

Every missed target, failing test and part not yet built, with its reason:

1. **The image does not fit the device.** At commit d9dc9b1 it packs into 91,103 logic cells of 83,640 (108.9 %) and needs 236 block RAMs of 208 (113 %), before the SDRAM ring (`.ci/run`, synth and pack). The held record port, the count of rows that label blank candidate rows and the shallower merge loop of the labeler core added 212 cells to the 90,891 of commit f18ddf0. The held part marks of the waiting store, the part word count of the blob output and the run list of the record builder added 1,078 cells to the 89,813 of commit 7ef4488. The timing repairs of runs/ooc_labeler.md section 11 added 473 cells to the 89,340 of commit eb6ea10, most of them registers of the delayed equivalence write, the key copies and the waiting store's read word. It packed into 87,782 cells and 237 block RAMs at commit e1ad981. It packed into 84,124 cells at commit 23cbec5 (runs/synth_image.md, section 4); the lost part rules of the blob path with its queue of overflow records (runs/blob_part_loss.md, section 3), the register set rule (runs/register_sets.md) and the exact counters added the rest, with the block RAMs unchanged. The counter totals of the register file in distributed RAM add about 1,200 cells to the packed image and free one block RAM (runs/ooc_eth.md section 8). The area passes took it from 108,287 cells and 283 block RAMs without a change of behaviour. Block RAM is the harder limit: the four stripes take 196, and most of their memories are bound by their ports or their capacity. The savings that are known and not made reach 15 block RAMs and change limits or formats (specification, section 13.1, design review D3 and D4), so the labeler paths must be planned again. Every stripe unit is 74 % to 84 % above its LUT estimate, and the link, the stitch, the host port and the register file are above theirs or outside the estimate (section 13.3). The estimates are neither padded nor cut.
2. **No place and route of the whole image**, so no clock, hold or crossing figure of the full device exists, no release run on four seeds, no placement picture, no gate-level smoke test and no line coverage figure. runs/pnr_first.md is the place and route of the link, aligner, host port and register file alone, with the heap placer, on older RTL.
3. **Out-of-context margins.** Every pix unit meets 100 MHz on every seed that was run, but not with the third of margin that the full device can take back. At commit b19a14f the blob path with its core gives 103.65 to 111.96 MHz on seeds 1 to 4 and 106.55 to 109.58 MHz on seeds 5 to 8, with the statistics merge loop of the labeler core made shallower (runs/ooc_blob.md section 14). The same logic with one comment block moved placed at 96.26 MHz on seed 6, on the part queue's pointers into the overflow word write enable, so a netlist that differs only in its names can miss by several percent. The worst paths of five of its eight seeds start at block RAM outputs without output registers. The feature path gives 104.09 to 107.78 MHz and the cores 103.46 to 121.21 MHz at the same commit (runs/ooc_labeler.md section 13), and the stitch 104.18 to 106.84 MHz at commit 5d17080 (runs/ooc_stitch.md section 7). The margins are 3.5 to 13 %, and about two thirds of each worst path that no block RAM starts is routing. `eth_core` meets every clock on seeds 1 to 4, eth_tx by 0.25 ns at the least (174.4 MHz on seed 3, runs/ooc_eth.md section 9).
4. **SDRAM ring and clip cutter not built.** The SDRAM pins hold the bus idle (CKE low, CS_N high, DQ released) with sdram_clk running. Every admitted clip request is counted in CLIPS_LOST, no clip frame is sent, and the top-level clips mode fails (`make -C tb/top open`).
5. **Line 0 after power-on depends on lane timing.** A link commits the frame on which it completes word alignment only when its four lanes finish that sync word in the same rx cycle (specification, section 2.3.4), so which link loses line 0 depends on the lane phases, which the model does not simulate. The top-level testbench therefore gives the model the fate that the design reported (`fdf_model gen --power-on`, section 14.7), with a check of the allowed fates. The top level has shown link A framing line 0 and both links losing it, and the link unit testbench both links framing it. Line 0 still goes unreported when every stream head present at the aligner's first line is line 2 or later, which needs each link that trained before line 0 to fail line 1 as well or to lock after line 0 was sent (section 2.6.5). A sync mark that arrives exactly 16 rx cycles after the first lane's is taken as a complete measurement, which leaves the link locked without framing and without counting a failed line; this is outside the skew that section 2.3 allows and is not tested.
6. **Range records after a loss** can reach the host as several records out of line order (specification, section 2.7), each line exactly once except lines pending at a pix reset, which can come again in its cause 5 range (specification 11.3), and the host must join them. The near-gap flag of a record does not see pushed and skipped lines, because they never enter the record builder's window (8.6).
7. **Every pin budget rests on assumed figures.** The clock and reset plan budgets the SDRAM (section 1.5), RGMII receive (1.6) and transmit (1.7) and the link capture (1.8), and marks as assumed every figure that was not found in the ECP5 documentation. RXD and RX_CTL pass a DELAYG in SCLK_CENTERED mode before their IDDRX1F cells, which leaves 0.6 ns of setup and 0.6 ns of hold at the receive pins, on an assumed pin window of 0.5 ns each side and the RGMII 2.0 limits of a PHY with its receive delay on. These margins also need the clock insertion delay of RXC to lie within 0.6 ns of the DELAYG delay, 39 taps or about 1.0 ns as set by nextpnr, and no figure for it was found. The other margins are also positive but thin: 0.2 ns on each side for RGMII transmit and for the link capture, and 0.6 ns for the SDRAM read capture. nextpnr does not time the pins, so no tool has checked any of them.
8. **Weaknesses found by reasoning and not reached by a test.** A record queued by a union while in the feature engine's accumulator and then absorbed by another union before its eviction is never written to its pool slot, so the classifier reads stale sums for it; the result is dropped, as before the slot pool. The slot bound of 401 of 512 (section 5.10), the labeler's quarantine ring beside the final roots, the line status reader and the blob path's due order rest on arguments that simulation assertions watch, and no test drives them to their limits. The top-level cases do not reach the worst close rate of the waiting store, which fills only in the settled_queue and loss_held_parts cases; the burst case reaches that of the stitch and gives blob parts up (specification 7.13). The model's power-on check takes a missing range for line 0 as line 0 framed by both links, so a design that lost line 0 on one link and left it unreported would be caught only by the defect records of line 0. The oldest unfinished line is kept three cycles late, which is on the safe side but can start a cause 5 range one line earlier than the model if a pix reset falls within three cycles of a slot change.
9. **Planted faults M002 and M004** are listed as equivalent in tests/mutations/table.tsv, with the reason, and two more faults were drawn in their files.
10. **Models written from documentation.** The behavioral models of DELAYF, DELAYG, IDDRX2F, ECLKSYNCB, CLKDIVF, IDDRX1F, ODDRX1F, EHXPLLL and DP16KD in tb/models and tb/eth_smoke were written from the ECP5 documentation and are not checked against hardware. The DELAYF tap step of 25 ps is taken from the documentation. The DELAYG model gives SCLK_CENTERED no delay, because the testbenches give RXC no clock insertion delay to cancel.
11. **The union-find model** runs at 5 columns and leaves 107 s of its 300 s limit on a loaded machine; a 6-column model did not finish. At that size forward P, which covers the delayed equivalence write, never acts; a 7-column copy without P fails and the same copy with P was searched only to 36 steps (runs/model_protocols.md section 4). The model follows the retimed statistics read and quarantine count of the core, but merges statistics inside the decision, so the one-cycle merge delay, the registered join record and the sharing of the final-root port by the quarantine ring are not checked (section 6.12). Its counterexamples without forward A and without forward P are directed cases of the labeler unit testbench, which CI also runs on planted copies without each forward. What each model leaves out is in sections 6.12 and 8.12.
12. **Unit run records made before the synthesis options changed.** The whole image and every out-of-context target now synthesize with `-nowidelut -cmp2softlogic`. The figures of runs/ recorded before that change were made without `-cmp2softlogic`, and the host port and register file runs with wide LUTs.
13. **Limits of the fault mends, found by reasoning and not reached by a test.** A register set is not opened again while a stripe still holds a result of it, so written registers wait, with STATUS bit 4 set, through swaths shorter than 52 lines and, behind a stitch that runs about a slot behind, until the next swath start after it has caught up (specification 7.8). The model applies only the 52-slot part of that rule, so when the stitch delays an opening that carries written registers, the records of the swath differ from the model's; the blob unit testbench reaches this with a held part port, and no top-level test does. A result that leaves the blob path after 32 or more later swath starts gets a wrong swath number, which needs swaths of a few lines behind a stitch more than 11 slots behind (7.12). Lines given up in several stripes on one row reach the host as one cause 4 range per stripe, three identical ranges in the burst case, and RECORDS_DROPPED counts one per range, not one per part. A part that a full settled part queue holds back in the waiting store keeps its register set busy through marks on later rows, an argument that no test drives to its limit (specification 7.8). More than 16 overflow parts waiting in one stripe overwrite the oldest record, and an edge part given up at 508 words leaves its stitch node open until a pix reset (7.12). In the aligner, a stream that is still unlocked when rule 1 of 2.6.5 fires and then delivers lines below E has them released unread, a lead of more than nine lines at a swath change can begin extra swaths, and after a pix reset the first head is placed correctly only while the oldest unfinished line lies below the lagging stream's next line.
14. **ABC aborts in two syntheses of the aligner.** ABC's `&mfs` step aborts on the present aligner in the flow's out-of-context target and in the per-unit count of `make synth-units`, and Yosys goes on with the netlist that ABC wrote before that step, so the aligner's figures in runs/ooc_link.md section 10 and specification 2.10 come from such a netlist. Small edits elsewhere in the module make the abort come and go. The whole-image synthesis of CI does not hit it.
15. **A burst within the rule of specification 3.7 that a link loss stores up in one stripe can still be given up.** With a host binding the host port holds the record builder at a full record queue instead of dropping records, and the output rule of the blob path leaves out the 4 + m rows after a loss, so a burst within the rule stored up in the first 5 + m rows of a loss and spread over the stripes is passed whole (runs/record_hold.md, directed cases top_loss_queue_hold and top_loss_output_hold). A stripe's close queue of 512 words keeps only about 430 parts of those rows while the stitch waits for the range, so a burst within the rule of up to 31 x (5 + m) + 256 records that closes more than that in one stripe loses the rest at their close (7.13). A larger close queue needs block RAM, which the image already lacks (item 1). This scene was reasoned out and not run.
16. **Limits of the held-stitch and late-blob mends, found by reasoning or probes and not reached by a committed test.** After a wait for a range of fewer than 9 line periods with a burst behind it, the count of 7.13 does not cover the parts of the loss, and parts that the waiting store releases late in a loss of 64 lines are passed only up to about row 50 at margin 4 and row 60 at margin 12. Such parts read late keep their records only while their stripe issues fewer than 764 labels after the loss (7.12). Beyond the rule the stitch is held at the link's rate and runs up to about 88 slots behind, which leaves room for 80 unions in a boundary queue, and the output rule gives parts up from 12 words so that a record is read within 7.6 slots of its release, inside the quarantine (7.13, 8.11); no test measures that delay. A host that sends a stream of requests can hold a record frame behind its responses longer than the 1,580 pix cycles of 10.6. No top-level test observes `rec_ready` or runs without a host binding, and the simulation check of dropped records sits in the record queue that it checks. Leaving the rows after a loss out of the count rests on their blank candidate rows issuing no label, which holds only while CANDIDATE_THRESHOLD is above 0. While parts are held back in the waiting store, each takes one cycle of the look-up window, so a waiting part behind them is looked up later than the schedule of 7.5 and can get another answer than the model's. The near gap flag of a blob decided after its lines have left the record builder's window is exact while the 32 runs of uninspected lines that it keeps reach back to the blob, and is otherwise set on the safe side with a simulation error (8.6); the depth rests on the stitch catching up within 64 lines of the range. The part rate of specification 3.7 counts 8 cycles a part, where a part that needs the near-gap search takes up to 22 cycles and a late blob up to 33 more (8.11), which that argument does not count; no test has shown a burst within the rule of 3.7 that loses parts this way. The feature engine's fault check is kept for close combinations that the labeler core is argued never to report (5.11), which no test drives. A unit probe of a burst of waiting parts behind a stitch ready on 4 % of cycles read BLOBS_WAITING plus STORE_FULL as 2,530 against the model's 2,614, probably because a waiting part lost at its close at 508 words raises neither counter, while 7.13 says that a lost part counts in the counters of its close; this was not traced.
17. **The top-level DELAYF model is wrong above one bit time.** Under Verilator the model reads its input when its delay ends, so every tap above 76 gives wrong data while the idle pattern still reads clean, and the sweep of every top-level run finds eyes of 27 to 41 taps below tap 54 where a transport delay gives 62 or 63 (runs/relock_after_silent_lane.md). No top-level run samples a lane above one bit time correctly, and in the two loss cases link B takes a false eye after its lane returns during the sweep, sweeps again and does not lock before the run ends, where a transport delay relocks it 50 line periods after the lane's return. A transport form of the model was run on the whole top-level CI set and failed four checks (runs/delayf_transport.md): both links then lose line 0 at power-on in nearly every run, so top_overflow and top_feature_overflow, which have no pieces and set double-buffered registers, run with the reset registers (specification 2.6.5), and the skew0 range check has nothing to compare. Those cases need another way to start a swath before their scene, so the model was left unchanged.
