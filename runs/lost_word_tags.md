# Swath tags of lost words and the register set hold

## 1. Cause and fix

A lost word of the blob path held the register set of its row and the top and bottom lines of the parts given up at their close, but no swath tag. The output took the tag of the set's newest swath and rebuilt the lines from the set's newest line. When a swath shorter than 51 lines is followed in the same register set by another swath, the parts given up on the last lines of the first swath were reported under the second swath, with their lines wrapped below its newest line, and a kept part among them left neither a record nor a range over its line.

Every part that closes in a blob row ends on the line before the close and has that line's swath tag. The lost word now holds the set, the swath tag of the close and the smallest top line, and the end word of the row holds the bottom line. The output keeps the lost word until the end word arrives and rebuilds the range as the lines of its own swath. Lost ranges at the output now gather per swath, because two swaths of one set had been merged into one range under the later swath. A simulation check asserts that every close ends on the line of the end word.

The register set rule opened the other set 52 slots after the last opening. A part of the set's older swath that waited at the output behind a slow stitch read the thresholds of the reopened set. Every result of a set left behind at an opening in slot o is in the close queue or the settled part queue by the end of slot o + 50, and both queues drain in slot order. Each stripe now marks the end word of its blob row of slot o + 50, from the second opening after a reset on, and reports `set_busy` until the stitch takes it. The top level registers the OR of the four stripes as `stripe_set_hold`, and the slot trackers and the register file's swath start pulse open no set while it is high (specification 7.8).

## 2. Runs

Both new cases of `tb/unit_blob` were run on the RTL of f454f96 with the testbench of 853593f, through a copy of `blob_unit_top` whose hold output is tied low.

```
parts lost at their close in a short swath that shares its register set, identity kernel
      rtl LOST swath 1 lines 21 to 4294901781
      rtl LOST swath 1 lines 4294901783 to 4294901783
    slot 32 PART 15
      model label 267 gen 1 edge 0 swath 0 area 1 top 21 bottom 21 left 547 right 547 peak 40 ...
set reopened while a part of its older swath waits behind a held stitch
    slot 66 PART 0
      model label 1 gen 1 edge 0 swath 0 area 4 top 54 bottom 55 ... threshold 52 class 7 flags 0x20
      rtl   label 1 gen 1 edge 0 swath 0 area 4 top 54 bottom 55 ... threshold 300 class 7 flags 0x20
```

| Run | Before (f454f96) | After (853593f) |
|---|---|---|
| case with parts lost in a short swath, stripe 1 | fails, two ranges under swath 1 | passes, 579 model parts inside 3 LOST ranges |
| case with a set reopened behind a held stitch, stripe 1 | fails, threshold 300 for 52 | passes, one swath start held |
| `make unit-blob` | 62 passed, 0 failed (without the new cases) | 66 passed, 0 failed |
| `make -C tb/unit_blob fault` | | all five planted faults caught |
| `make -C tb/unit_blob soak` | | 200 passed, 0 failed on each build, 20 with LOST ranges |
| `make smoke-blob` | | PASS |
| `make unit-stitch` | | 30 passed, 0 failed |
| `make unit-feature` | | 23 passed, 0 failed |
| `make lint`, `make -C tb/blob_smoke lint` | | no warning |
| `make -C tb/top -j2 VERILATOR_JOBS=2 ci` | | 372 passed, 0 failed, 21 runs in 15 min 18 s |

With the stitch ready on every cycle, the marked end word was taken 22 cycles into slot o + 51 in the three cases that open a set 52 slots after the last, so those openings are not delayed. In the held case it was taken in slot o + 57.

## 3. Out-of-context timing

`make -C tb/blob_smoke ooc SEED=n` placed the blob path with its core at 100 MHz, at most two seeds at a time. The blob RTL of f454f96 equals that of 4435156, whose seeds are in runs/ooc_blob.md section 11, and seed 1 gave the same 99.43 MHz again on f454f96. No worst path passes through the new logic.

| Seed | f454f96 (MHz) | 853593f (MHz) | Worst path at 853593f | Logic, routing |
|-----:|------:|------:|---|---:|
| 1 | 99.43 (missed) | 100.09 | statistics merge of the labeler core | 2.54 ns, 7.45 ns |
| 2 | 98.79 (missed) | 98.77 (missed) | waiting store EBR into its prefetch queue | 5.48 ns, 4.65 ns |
| 3 | 97.47 (missed) | 104.18 | swath tag of the waiting store into its fold line | 3.11 ns, 6.49 ns |
| 4 | 103.65 | 102.49 | statistics merge of the labeler core | 2.33 ns, 7.43 ns |

```
Info: Max frequency for clock 'pix_clk': 100.09 MHz (PASS at 100.00 MHz)
Info: 2.54 ns logic, 7.45 ns routing
ERROR: Max frequency for clock 'pix_clk': 98.77 MHz (FAIL at 100.00 MHz)
```

Synthesis of the path gives the counts below.

| Cell | f454f96 | 853593f |
|---|---:|---:|
| LUT4 | 5,296 | 5,298 |
| CCU2C | 683 | 678 |
| TRELLIS_DPR16X4 | 170 | 170 |
| TRELLIS_FF | 5,899 | 5,955 |
| DP16KD | 28 | 28 |

The lost word no longer keeps a bottom line and the output range no longer compares sets, which about pays for the line of the end word and the held lost word. By count of the new registers, the 56 flip-flops are the held lost word, the lines of the end word, the hold and its two port registers. The spread between seeds is larger than the change (runs/ooc_blob.md section 5).

## 4. Whole image

`make synth` on both commits gives the counts below. The image keeps 237 block RAMs and 116 multipliers. The 263 LUT4 added over four stripes were not traced by module. The widest new multiplexers are the line of the end word, which was constant before, and the second source of the bottom line at the output.

| Cell | f454f96 | 853593f | Change |
|---|---:|---:|---:|
| LUT4 | 53,922 | 54,185 | +263 |
| CCU2C | 8,683 | 8,663 | -20 |
| TRELLIS_DPR16X4 | 1,814 | 1,814 | 0 |
| TRELLIS_FF | 61,484 | 61,701 | +217 |
| DP16KD | 237 | 237 | 0 |

## 5. Not checked

The image was neither packed nor placed with the change, and hold was not reported for the path placed alone. The model applies only the 52-slot part of the rule, so a top-level run in which the stitch delays an opening that carries written registers would give records that the model does not predict; no top-level case reaches it, and the unit case keeps the swath after the held opening free of candidates. A result that leaves the path after 32 or more later swath starts still gets a wrong swath number (specification 7.12), and no test drives it.
