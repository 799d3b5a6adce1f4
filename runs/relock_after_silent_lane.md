# Relock of link B after a silent lane in the loss cases

## 1. Cause

The two loss cases of the stitch (top_loss_held_parts and top_loss_lost_parts) silence one lane of link B for about 90 slots, and link B does not lock again before their runs end. The lane comes back while the sweep of the retrain is still running, with 46 taps left. The receiver finds an eye in those taps, but it is a false eye made by the DELAYF model of the top-level testbench under Verilator. The lane never finds a sync word at that tap, is declared lost, and the link sweeps a whole second time. That sweep ends after the last frame of the case, and the links send only idle from then on, so no lane can complete word alignment and the lock LED stays dark.

The DELAYF model delays its input with `delayed <= #(tap * STEP_PS) A`. Verilator 5.046 evaluates the right-hand side of this assignment when the delay ends, not when the change of A schedules it. Below one bit time (tap 76, 1,900 ps) this gives the same result. From about one bit time up, each edge of A sets the output to the value of the bit that follows it, and a run of equal bits produces no edge at all, so the data come out wrong. The alternating idle still reads as idle with the timing of a delay one bit time shorter, so the sweep judges these taps good. Taps close to one bit time see the jitter of the next edge and are judged bad, which splits every eye into a false band around tap 77. The link unit testbench already avoids this, because its harness is built without timing and applies each lane's delay itself. The top-level testbench uses the model unchanged with `--timing`. A module of a few lines reproduces the behaviour. It sends 0110100011100101 at 2,000 ps per bit through the same assignment, and Verilator returns 0111000011100011 at taps 100 and 127 and the correct pattern at taps 20, 60 and 79. Icarus Verilog 13 returns the correct pattern at all five taps.

Every step of the RTL that was traced follows specification 2.2 and 2.3.4. The serializer sends silent slots as specification 14.4 requires: the lane is held at 0 over their idle and data, and the next slot's idle starts alternating with 0. The cases end too early only for the path that the DELAYF model forces on the receiver.

## 2. Trace

A copy of `fdf_lane_rx` and `fdf_link_rx` with `$display` probes was built into a separate Verilator image and was not committed. The probes reported the choice of each lane with its map of good taps, the state of each lane, retrains, failed lines and commits. Times are converted to slots of link B. The gap of one line period after the first piece is taken into account. The sequence of the held case is given in the next table. The lost case follows the same steps on lane 2, returning at slot 143.

| Slot | Event |
|------|-------|
| 58.03 | line 58 fails its deskew, the first failed line |
| 59.01 | lane 0 reports lost (2,218 cycles without a sync word), the link retrains and the sweep starts |
| 149 | lane 0 sends its first clean frame, 46 taps before the end of the sweep (the model gives 82 taps swept) |
| 198.06 | CHOOSE: lane 0 window 92 to 114 (23 taps), centre 103; lanes 1 to 3 centres 12, 49 and 16 |
| 198.44 | lane 0 enters HUNT at tap 103 and never matches the sync word |
| 199.01 | lanes 1 to 3 lock |
| 200.55 | lane 0 reports lost, the link retrains |
| 339.60 | CHOOSE: centres 19, 12, 48 and 16, all four lanes below one bit time |
| 340.01 | all four lanes lock on slot 340, if it is sent |

In the lost case lane 2 chose the window 111 to 127 (17 taps, centre 119) at slot 191.06, was lost at 193.61, and the second sweep ended at 332.66 with the lock at 333.01. The last frames of the cases are slots 317 and 311, 168 line periods after the lane's return.

The maps of good taps for lane 0 of link B at power-on show the false band, tap 0 on the left. The first line is from the committed model, and the second from a forked transport delay (section 4).

```
choose start 0 length 39 taps #######################################...............#############......................############################...........
choose start 54 length 63 taps #######################################...............###############################################################...........
```

## 3. Figures

Each case was run with swath 2 of 200 lines as committed on the branch of the cases, with swath 2 lengthened to 600 lines, and with 200 lines on a Verilator image whose DELAYF model is a forked transport delay. The results are given in the next table. The LED column is the figure of the checker's relock entry, counted from the end of the last faulted slot. The delivered column is the first inspected line of swath 2 from the received ranges, counted in line periods from the lane's return.

| Case | DELAYF model | Swath 2 | Lock LED | First delivered line | Line periods | Run time |
|------|--------------|---------|----------|----------------------|--------------|----------|
| held_parts | committed | 200 | dark for 273.1 line periods to the end | none | none | 85.7 s |
| held_parts | committed | 600 | 191.1 line periods | line 222, slot 340 | 191 | 159.8 s |
| held_parts | transport | 200 | 50.1 line periods | line 82, slot 200 | 51 | 93.3 s |
| lost_parts | committed | 200 | dark for 273.3 line periods to the end | none | none | 89.6 s |
| lost_parts | committed | 600 | 190.1 line periods | line 221, slot 333 | 190 | 159.5 s |
| lost_parts | transport | 200 | 49.1 line periods | line 81, slot 193 | 50 | 99.2 s |

The relock of specification 3.4 is met in all four runs that reach it, with at least 64 line periods of the 256 in hand. With the committed model the cases need a swath 2 of at least 223 lines (held) and 222 lines (lost) for link B to lock before the end.

The model was run with `fdf_model gen` on copies of both cases without pieces, as one swath of 318 and 312 lines and of 718 and 712 lines, with the gap of the pieces given as a delay of one line on both links from slot 8. It warns that the lane returns 82 (83) taps into the sweep and predicts a second sweep (specification 14.5). In the short copies it gives "not relocked within the swath", and in the long copies it gives link B delivering again from line 339 (332), 190 (189) line periods after the lane's return. The design with the committed model delivers one line later than that, for another reason. With a transport delay it finds an eye in the 46 remaining taps and delivers 139 lines earlier than the model. The model's rule of 85 taps is a bound on the safe side, and `--gaps` takes the design's ranges in its place.

The unprobed image gave the results of the earlier record of these cases: top_loss_lost_parts 15 passed and 6 failed in 91.8 s, and top_loss_held_parts stopped on the stitch assertion at 4,130.6 us. The probed runs used `+verilator+error+limit+1000` to go on past that assertion.

## 4. Mend not made

The mend belongs in the DELAYF model for Verilator. A fork with automatic copies of A and of the delay gives a transport delay there, as the transport runs above show, but Icarus Verilog refuses automatic variables in a fork ("Overriding the default variable lifetime is not yet supported"), so the two simulators need separate forms. The change moves every eye of the top-level runs (windows of about 62 taps, with centres from 63 to 88 at power-on in these cases, where the committed model gives 12 to 53) and changes the power-on fate of line 0. In the transport runs, both links lost line 0 and it was reported with cause 0x43, where the committed model gives 0x42. It also changes the records of top_loss_held_parts: the stitch assertion did not fire, and the two held parts arrived with flags 0x22. The mend needs the whole top-level CI set and was not made here. No RTL was changed.

## 5. Not checked

* The top level was not run in Icarus Verilog for these cases.
* Only lane 0 of the held case and lane 2 of the lost case were traced, with one set of skews, clock offsets and return points. The other lanes were not run.
* The earlier report of a lane held at a constant level from the middle of a frame could not be repeated, because the testbench has no such fault. Its relock at swath 2 line 81 is close to the transport runs, but the scenes are not the same.
* No other top-level run was probed for a chosen tap at or above one bit time. In the two cases traced, every tap chosen at power-on was 53 or below.
* `fdf_model gaps` was not run with the design's ranges, because the cases have pieces.
* The link unit testbench does not reach a lane that returns during a sweep. Its loss test silences a lane for three lines.
* The behaviour of a real DELAYF beyond one bit time is taken from the ECP5 documentation and has not been measured.
