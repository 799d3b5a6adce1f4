# DELAYF as a transport delay under Verilator

## 1. Cause and fix

The DELAYF model of `tb/models` delayed its input with `delayed <= #(tap * STEP_PS) A`. Verilator 5.046 reads A when that delay ends rather than when the change of A schedules it. Up to one bit time (tap 76, 1,900 ps at 520 Mb/s) the result is the same. Above it the delayed data are wrong while the alternating idle still reads as idle, so the sweep of the top-level testbench found false eyes there and never sampled a tap above one bit time correctly (runs/relock_after_silent_lane.md).

A copy of the model was tried in which, under Verilator with `--timing`, each change of A forks its own process with automatic copies of A and of the delay. Icarus Verilog 13 refuses automatic variables in a fork, and Verilator without timing (the harness of the link unit testbench) refuses the fork itself, so both keep the plain form there, under a guard on `VERILATOR_TIMING`. The copy is called the forked model below, and the model of the repository the plain model. The repository keeps the plain model, for the reasons of section 5.

## 2. Model check

A standalone testbench, kept out of the repository, sent 0110100011100101 at 2,000 ps per bit through five DELAYF instances and sampled the middle of every delayed bit. It was built with each model in both simulators. Its results are given in the next table.

| Model | Simulator | Tap 20 | Tap 60 | Tap 79 | Tap 100 | Tap 127 | Result |
|-------|-----------|--------|--------|--------|---------|---------|--------|
| plain | Verilator 5.046 | sent | sent | sent | 0111000011100010 | 0111000011100010 | FAIL, 2 of 5 taps |
| plain | Icarus 13.0 | sent | sent | sent | sent | sent | PASS |
| forked | Verilator 5.046 | sent | sent | sent | sent | sent | PASS |
| forked | Icarus 13.0 (plain form) | sent | sent | sent | sent | sent | PASS |

Both models also build with `verilator --cc --no-timing`, as the link unit testbench uses it. `make -C tb/unit_link -j2 test` with the forked model gave 514 passed, 0 failed in 40 s. Its long and fault targets were not run.

## 3. Top-level CI

`make -C tb/top -j4 VERILATOR_JOBS=3 ci` was run from a clean build folder on commit ac6a08f with each model, on a shared machine. The totals are given in the next table.

| Model | Commit | Passed | Failed | Wall time |
|-------|--------|--------|--------|-----------|
| plain | ac6a08f | 485 | 0 | 11 min 52 s |
| forked | ac6a08f with the forked model | 481 | 4 | 12 min 56 s |

The single runs took 53 s to 104 s before and 65 s to 118 s after. The loss cases took longest after the fix (113.5 s and 118.4 s, from 89.9 s and 93.1 s), as did lane_clock_reset (115.4 s from 93.8 s).

The four checks that changed outcome are the following.

```
FAIL range_records: the case expects no range record, so nothing was compared
FAIL expect_model: case line 100, records_exact fails on 21 received records, link A loses line 0 to word alignment, link B loses line 0 to word alignment
FAIL expect_register: case line 104, CANDIDATES reads 180, 20 expected
FAIL expect_model: case line 46, records_exact fails on 1642 received records, link A loses line 0 to word alignment, link B loses line 0 to word alignment
```

The first is the skew0 mode, the next two are top_feature_overflow and the last is top_overflow. No other check changed outcome.

## 4. Power-on fates

The fate of line 0 was read from the first range record of each run. The next table gives the runs of each fate. The Icarus run of 150 us ends before line 0.

| Fate | Plain model | Forked model |
|------|-------------|--------------|
| both links lose line 0, cause 0x43 in swath 0 | 11 runs: far_jump, lane_clock_reset, lost_end, lost_start, pix_reset_start, record_window, relock, resets, short, skew0, stitch | 26 runs, every Verilator run but skew0 |
| link A frames line 0, cause 0x42 in swath 1 | 8 runs: address, burst, feature_overflow, overflow, record_rate, record_rate_full, stitch_offset, truncated | none |
| link A frames line 0 of the first piece, cause 0x42 in swath 0 | 8 runs: candidates, inspect, loss_held_parts, loss_lost_parts, pix_lost, settled_queue, short_lost, short_swaths | none |
| both links frame line 0, no range | none | skew0 |

Every fate seen is one that the table of the reference model specification (section 14.7) allows, and the prediction check passed in every mode that has one.

The eye widths and chosen taps are not in the run files. They were read in a separate Verilator image of the testbench with a probe on the `lane_eye_center` and `lane_eye_width` outputs of both links, which was not committed. It was run with both models on the skew0 and feature_overflow cases up to 1.6 ms, and with the forked model on loss_held_parts to its end. The power-on choice is given in the next table, lanes 0 to 3, and was the same in every case run with one model.

| Model | Link A centres | Link A widths | Link B centres | Link B widths |
|-------|----------------|---------------|----------------|---------------|
| plain | 16 50 20 53 | 32 33 41 27 | 19 13 49 17 | 39 27 35 35 |
| forked | 77 65 88 71 | 63 63 62 62 | 85 73 63 80 | 63 62 62 62 |

With the plain model every eye is cut short by the false band near one bit time, and every centre lies below tap 54. With the forked model the eyes are 62 or 63 taps wide, and four of the eight lanes (centres 77, 88, 85 and 80) sit above tap 76. In loss_held_parts with the forked model, link B chose centres 98, 72, 63 and 80 at 3,064.0 us after its retrain and locked there. Lane 0, which returned during the sweep, had a window of 33 taps.

## 5. Changed outcomes

top_feature_overflow and top_overflow have no pieces and set double-buffered registers. Both links now lose line 0, so its start flag is lost, no swath begins, and the registers stay in their shadow copies for the whole run. Specification 2.6.5 gives this behaviour, and the model warns on both cases that "the case sets registers, which the design applies only at a swath start, and the first swath after power-on has none". With the filter and thresholds at their reset values the design finds 180 candidates where the case expects 20, and 21 and 1,642 records arrive. The expect entries are right for the scene that the cases mean to build, which exists only when a link frames line 0. They were not changed. The fix belongs in the cases, which need a swath start before the scene, but the model predicts no records of a case with pieces, so such a case cannot use `expect model`. top_burst and top_record_rate set registers too and warn in the same way, but pass, as does top_record_rate_full.

In the skew0 run both links frame line 0, line 0 is inspected, and the model agrees (`prediction: link A frames line 0, link B frames line 0`, and records_exact passes on 66 of 66 records, three more than with the plain model). The range comparison then has no range on either side and fails by its own rule. This is not a fault of the design.

No check showed a design fault that the plain model had hidden. No RTL was changed. Because the forked model fails four CI checks whose cases first need another way to start a swath before their scene, the forked model was not taken into the repository, and the top-level runs still use the plain model with its false eyes above one bit time.

## 6. Loss cases

Both loss cases pass all their expect entries with either model. With the forked model link B locks again in swath 2, and its range of swath 2 ends earlier. The figures are given in the next table. The lock LED figure is counted as the relock entry counts it, from the end of the last faulted slot, and was computed from the run files because the cases have no relock entry.

| Case | Model | Range of swath 2 | Lock LED of link B |
|------|-------|------------------|--------------------|
| loss_held_parts | plain | lines 0 to 199, cause 0x42 | dark for 273.1 line periods to the end |
| loss_held_parts | forked | lines 0 to 81, cause 0x42 | lit 50.1 line periods after the loss |
| loss_lost_parts | plain | lines 0 to 199, cause 0x42 | dark for 273.3 line periods to the end |
| loss_lost_parts | forked | lines 0 to 80, cause 0x42 | lit 49.1 line periods after the loss |

The relock run is unchanged: link A locks again 137.1 lines and link B 141.1 lines after their losses in both runs.

## 7. Not checked

* The standalone model check is not part of CI.
* The chosen taps and eye widths were read in the three cases above only, in an image with a probe, and not in the CI runs themselves.
* Each run was made once, and no case was run with the power-on fate forced.
* The top level was not run under Icarus beyond the 150 us of the four_state mode.
