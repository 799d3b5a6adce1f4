# Directed top-level case of a close beside the overflow label

## 1. Case

When the feature labeler of a stripe has no free label, a run without an ordinary neighbour takes the overflow label, and the overflow region meets ordinary regions without a union (specification 6.6). The labeler core then reports the close of an ordinary root in a column that holds a pixel of the overflow label, or the close of the overflow label in a column that holds an ordinary pixel or union. Specifications 5.4, 5.7 and 5.10.1 give the closing feature its own class, flags and pool slot in either case. The record engine of the feature path sets `feature_fault` whenever a close shares its column with a label or a union, and the simulation stops there.

The case tests/cases/top_feature_overflow.cfg builds this from paint entries alone, with the registers of the fault (f equal to the difference, CANDIDATE_THRESHOLD 20, MARGIN 4, CLASS_DEADLINE 32, class thresholds 100 to 130, THRESHOLD_BAR 240, THRESHOLD_LOWEST 40, CONTROL 3). Its scene is given in the next table, in columns counted from the first core column of every stripe (stripe 3 loses what lies beyond swath column 2,047).

| Lines | Content | Labeler events |
|-------|---------|----------------|
| 2 to 12, even | reference dots on every even swath column, outside core columns 424 to 527 | about 204 labels per line and stripe, none free from line 10 on (model: first overflow pixel in slot 14, column 430 of stripes 1 to 3, column 364 of stripe 0) |
| 2 to 13, 2 to 19 | bars at 432 and 450, an L at 506 with its arm on line 2 to stripe column 539 | the L is classed main edge by size on line 18, with the truncated flag |
| 2 to 15, 2 to 40 | bars at 470 and 475, a long bar at 502 | the bar at 502 is queued at its deadline |
| 14 | overflow run 430 to 433 | the bar at 432 closes in column 433, a pixel of the overflow run |
| 15, 16 | overflow dot at 473, run 470 to 474 | the overflow label closes in column 474, where the bar at 470 joins the bar at 475 |
| 20 | overflow run 504 to 507 | the L closes in column 507, and in stripes 1 to 3 the L of the stripe to the left closes in stripe column 11 |
| 7, 14, 32 | scan pixels of difference 60 beside the bars at 432, 450, 470 and between 502 and 506, of 160 at 300 | 17 records in the model: one range, twelve of class 7 and four of class 0 |

The scene starts on line 2, so the labelers see the same rows whichever link frames line 0. The defect on line 14 has the long bar and the L in its near set, so it is settled only when the long bar is classed, after the L has closed. It then takes the L's class and flags, which the model gives as class 7 with flags 0x24 (uncertain and truncated). The counters of the case come from `fdf_model score`, which gives FEATURES 4,104, FEATURES_FORCED 7, FEATURES_LARGE 7, PROVISIONAL 3,034, FEATURE_OVERFLOWS 35 and CANDIDATES 20 with the default power-on fate and with the fate of the run alike.

## 2. How it was found

The pattern was worked out from the rules of specification 6.5 and 6.6 and checked on a copy of the model, built outside the repository, that printed every close reported in a column where the core's label row is not 0. That is the condition of the engine's check (`close_here && (label_here || union_here)`), because a union is always made at a pixel. The copy printed 15 such closes for the case: 11 ordinary closes beside an overflow pixel in slots 18 and 24 and 4 closes of the overflow label beside a union and an ordinary pixel in slot 20. A first draft left out column 432 of the line 14 run, so the run was broken and the bar was continued, and the copy showed no close at that place. In a first draft the L closed while still open, and the defect beside it was reported as the model gives it. The L was then made large, with a defect that waits for the long bar, so that the records differ as well.

## 3. Results at commit 27472f1

The runs were made with `make -C tb/top VERILATOR_JOBS=2 ../../build/top/feature_overflow/status.json` and `python3 run_top.py check feature_overflow`, two simulations at a time. A diagnostic run took `TOP_PLUSARGS=+verilator+error+limit+1000` and its own directory in `TOP_RUNS`, so that `$error` does not end it. A control case, the same file without the image=both paint entries of lines 14, 15, 16 and 20 and with the counters that the model gives for it, was run beside it and is not committed.

```
FAIL simulation: run feature_overflow, exit 1 after 33.2 s, no closing line, [1533761443] %Error: fdf_stripe.v:299: Assertion failed in tb_fdf_top.dut.pipeline[0].unit: fdf_stripe 0: feature engine fault
FAIL expect_model: case line 100, the run did not finish
FAIL expect_register: case line 103, the run did not finish
FAIL expect_register: case line 104, the run did not finish
```

The fault rises in all four stripes in the same cycle, at 1,533.76 us, while link A sends line 19, 19.7 line periods after it began line 0. In the diagnostic run the engine then reports `slot 0 returned but not issued` in stripe 0 at 1,533.81 us, in stripes 1 to 3 at 1,579.18 us, in all four at 1,586.00 us and in stripes 1 to 3 at 1,705.82 us. The run ends with the counters as expected and 13 of the 17 records equal to the model's. The four defects beside the L differ only in their flags:

```
< 01240701000000090001003c0000000e01f801f801f800010000000e00000001   model
> 01200701000000090001003c0000000e01f801f801f800010000000e00000001   received
```

The results are given in the next table.

| Run | Run time | Checks | Result |
|-----|----------|--------|--------|
| feature_overflow | 33.2 s | 1 passed, 4 failed | stops on the engine fault at 1,533.76 us |
| feature_overflow, diagnostic | 63.1 s | 13 passed, 1 failed | 17 records, 4 with flags 0x20 where the model gives 0x24, counters as expected |
| control, no overflow run | 56.2 s | 13 passed, 0 failed | 5 records as the model gives them, FEATURE_OVERFLOWS 8 |

The control shows that the dot field, the labels that run out, the provisional classes and clips on pass on the present RTL, so the case fails on the close beside the overflow label alone.

## 4. Not checked

The first fault stops the normal run, so the union beside the overflow close on line 16 and the closes on line 20 act on the present RTL only in the diagnostic run, and which of the three kinds raised each fault was not traced inside the engine. The pattern exercises the two kinds of close of the fault at fixed columns in every stripe, at one margin, one set of link skews and one power-on fate (link A framing line 0). A close of the overflow label beside a pixel without a union, and a close of a feature that was queued but not yet classed, are not in the case.

## 5. Result after the mend

At commit 7873586 the record engine reads the closed label on port 1 when a close shares its column with an overflow pixel, and its fault check is kept for the combinations that the labeler core never reports (specification 5.11). The top-ci check of `make ci` on that commit passed the case: the run ended normally after 69.8 s, all 17 records equal the model's with sequence numbers, and the six counters read the values of the case file.
