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

`make ci` builds the model, then runs the checks below in four chains side by side and ends with `checks: N passed, N failed`. It needs Yosys, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog 13, g++ and Python 3; `.ci/run` installs the Debian packages and stops if a tool is missing. A clean run of `.ci/run` with an empty HOME took 11 min 37 s on this machine at commit 04e9a40 (20 passed, 0 failed), with other jobs on the machine. The longest chains are whole-image synthesis with the pin check and packing, and the top-level testbench with its Verilator build (676 s).

| Check | What it runs |
|---|---|
| model-test | the reference model's unit tests (model/tests, 10 binaries) |
| model-score | acceptance figures on the two CI swaths, failing below target |
| lpf-check, lpf-selftest | LPF against the pin table and the Trellis package data, and 18 bad cases |
| tb-reset | reset sequencer testbench |
| timing-selftest | the timing and crossing checks on 19 bad reports |
| unit-filter, unit-eth, unit-labeler, unit-feature, unit-blob, unit-stitch, unit-link | independent unit testbenches, compared with the model where it applies |
| smoke-blob | blob path against the model over 17 scenes |
| lint | Verilator -Wall over the whole image |
| synth, pin-check, pack | whole-image synthesis, the LPF against the netlist's ports and clock nets, nextpnr packing |
| top-ci | top-level testbench through the pins (host protocol, resets, self-test, four-state Icarus run) |
| mutants | planted faults of tests/mutations/table.tsv, each of which must be caught |

Targets outside CI:

| Target | What it does |
|---|---|
| `make model` | the two Murphi protocol models (Debian package rumur) |
| `make pnr`, `make pnr-seeds` | place and route on the committed seed, or seeds 1 to 4 side by side, with the timing check |
| `make open-tests` | the tests that fail today (see Known issues) |
| `make -C tb/top open` | the top-level modes that do not pass yet |

Generated files go to `build/`.

## Status

What is met and what is open, with the commit and run behind each figure:

| Item | Figure | Commit, run |
|---|---|---|
| Pin, bank and clock plan | frozen; LPF, pin table and package data agree (88 port bits) | 8a0dfbf, `make lpf-check` |
| Protocol models | stitch 5.2 M states in 37 s, union-find pipeline 43.3 M states in 249 s, both pass | runs/model_protocols.md |
| Planted defects of 3+ pixels kept (target 95 %) | 703 of 704, 99.9 % | runs/model_acceptance.md |
| Assist-bar edge residuals rejected (target 80 %) | 4,768 of 4,978, 95.8 %; bars crossing a boundary 335 of 350, 95.7 % | runs/model_acceptance.md, misses in runs/model_acceptance_misses.md |
| Units built and unit-tested | link receive and aligner, difference and filter, feature path, labeler core, blob path, stitch and record builder, host port and register file | unit testbenches in tb/unit_* |
| Whole image synthesized and packed | 108,287 logic cells of 83,640 (129 %), 283 block RAMs of 208, 116 multipliers of 156: does not fit | 2a9fadb, runs/synth_image.md |
| First place and route (link, aligner, host port and register file only) | every clock met on seed 1, no hold violation | runs/pnr_first.md |
| Out-of-context timing, pix units at 100 MHz | filter 143.4, feature path 102.9, feature core 111.5, stitch 107.8, aligner 122.8, register file 102.4, blob core 92.1 (missed), blob path 90.3 (missed) | runs/ooc_*.md, seed 1 |
| Out-of-context timing, rx at 173 MHz and eth at 167 MHz | link receiver 194.8, eth_tx 169.6, eth_rx 176.7 | runs/ooc_link.md, runs/ooc_eth.md |
| Top-level records against the model | order, sequence, flags, classes, lines and areas match on tests/cases/top_short.cfg; the swath number and the first line after power-on do not | `make -C tb/top open` |

## Known issues

Every missed target, failing test and part not yet built, with its reason:

1. **The image does not fit the device.** Whole-image synthesis of 2a9fadb needed 108,287 logic cells of 83,640 (129 %) and 283 block RAMs of 208 (runs/synth_image.md). The blob path now reads a closed part's record from its core's statistics table, which brings the image to 259 block RAMs (runs/ooc_blob.md, section 5). The feature and blob paths are still about twice their LUT estimates and take 24 and 28 block RAMs per stripe against 16 and 12. The requirement's LUT and block RAM figures are estimates and are neither padded nor cut.
2. **No place and route of the whole image**, so no clock, hold or crossing figure of the full device exists, no release run on four seeds, no gate-level smoke test and no line coverage figure. runs/pnr_first.md is the place and route of the link, aligner, host port and register file alone, with the heap placer, because the static placer did not converge on it (its block RAM overlap stopped at 24 %).
3. **Blob labeler core and blob path miss their out-of-context target** of 100 MHz: 92.1 MHz and 90.3 MHz on seed 1 (100.3 and 99.4 MHz for the core on seeds 2 and 3). The limit is the statistics merge loop of the blob record (runs/ooc_labeler.md). The pix clock itself is 75 MHz.
4. **The first line after power-on is lost without a flag.** The receiver uses the first frame after training for word alignment and neither delivers nor reports its line, and the swath start flag on it is missed, so the following lines carry swath 0 and double-buffered registers are not copied to their live copies until the next swath start. Sections 2.6.5 and 14 require that line to be reported uninspected with cause bit 6, and the model predicts it; the aligner does not do it yet. The top-level record comparison fails on this (swath number 0 against 1).
5. **SDRAM ring and clip cutter not built.** The SDRAM pins hold the bus idle (CKE low, CS_N high, DQ released) with sdram_clk running. Every admitted clip request is counted in CLIPS_LOST, and no clip frame is sent.
6. **Top-level modes that fail** (`make -C tb/top open`): records_exact (item 4), range_records (ranges across a swath start leave as two records where the model has one, and the line 0 range is missing), relock, resets_all (CONTROL-requested resets of rx_a, rx_b, mem and eth_rx), regmap (the counter block 0x200 to 0x23F answers status 0 at unused addresses such as 0x22E) and clips (item 5).
7. **Oldest unfinished line after a pix reset** is approximated in the top level as the newest line minus 64, together with the stitch's and the aligner's values, because the blob path has no output for it (section 7.7). A blob taller than that which is open at a pix reset can be left without its cause 5 range.
8. **LUT estimates exceeded** by built units: link receive and aligner about 7,450 against 3,000, host port 5,688 against 3,000, stitch and record builder 5,982 against 2,500, and the register file (2,874) is in no estimate.
9. **Pin timing** of the LVDS capture, SDRAM and RGMII interfaces rests on assumed figures, marked as assumed in the clock and reset plan; nextpnr does not time the pins.
10. **Planted faults M002 and M004** are listed as equivalent in tests/mutations/table.tsv, with the reason, and two more faults were drawn in their files.
11. **Models written from documentation.** The behavioral models of DELAYF, IDDRX2F, ECLKSYNCB, CLKDIVF, IDDRX1F, ODDRX1F, EHXPLLL and DP16KD in tb/models and tb/eth_smoke were written from the ECP5 documentation and are not checked against hardware. The DELAYF tap step of 25 ps is taken from the documentation.
12. **The union-find model** runs at 5 columns and leaves 51 s of its 300 s limit on a loaded machine; a 6-column model did not finish. What each model leaves out is in sections 6.12 and 8.12.
