# Whole-image synthesis with the stripe pipelines

## 1. Run

The whole image, with the four stripe pipelines, the stitch and record builder, both link receivers with the aligner, the host port and the register file, was synthesized and packed by the CI targets on a clean checkout of commit 2a9fadb:

```
make synth pin-check pack
```

Synthesis took 744 s, the pin check 4 s and packing 28 s. The pin check passed and packing finished.

## 2. Result

The image does not fit the LFE5U-85F. The figures of Yosys (`build/flow/synth_stat.txt`) and of the nextpnr packer are given below.

| Resource | Used | Device | Use |
|---|---:|---:|---:|
| LUT4 | 69,775 | | |
| CCU2C | 10,985 | | |
| TRELLIS_DPR16X4 | 1,558 | | |
| TRELLIS_COMB after packing | 108,287 | 83,640 | 129 % |
| TRELLIS_FF | 63,760 | 83,640 | 76 % |
| DP16KD | 283 | 208 | 136 % |
| MULT18X18D | 116 | 156 | 74 % |

```
Info: 	        TRELLIS_COMB:  108287/  83640   129%
Info: 	              DP16KD:     283/    208   136%
Info: 	          MULT18X18D:     116/    156    74%
```

The share of each unit, from the unit runs of runs/ooc_*.md and a split synthesis of one stripe, is about 11,500 LUTs and 23 block RAMs for one feature path and about 6,900 LUTs and 34 block RAMs for one blob path, against about 5,400 and 16 and about 2,800 and 12 in the estimate. The link receive and aligner take about 7,450 LUTs and 24 block RAMs, the stitch and record builder 5,982 and 10, the host port 5,688 and 6 and the register file 2,874 and 1.

## 3. Cause and next step

The stripe paths are over their estimates in both logic and memory, four times over. The block RAM is spent on the labeler tables, the feature moments, the classifier queue, the candidate delay, the waiting store and a copy of the part statistics in the blob path, and the logic on the label comparisons and statistics merges that the one-pixel-per-cycle pipelines need. The memories and fields of sections 5 to 7 have to be planned again against the device. No function was cut to make the figures fit, and no place and route of the whole image was attempted, because the packer already reports 129 % of the logic cells.

## 4. After the area passes

The feature record engine, the classifier, both labeler cores, the blob path, the stitch, the link, the register file and the line status were rebuilt without a change of behaviour, each checked against the model by its unit testbench and by the top-level testbench (the run records of each unit are in runs/). The image was then synthesized and packed again on commit 23cbec5:

```
make synth pin-check pack
make synth-units
```

| Resource | 2a9fadb | 3873c4c | 23cbec5 | Device |
|---|---:|---:|---:|---:|
| LUT4 | 69,775 | 53,863 | 52,416 | |
| CCU2C | 10,985 | 8,952 | 8,275 | |
| TRELLIS_DPR16X4 | 1,558 | 1,478 | 1,626 | |
| TRELLIS_FF | 63,760 | 60,972 | 60,474 | 83,640 |
| TRELLIS_COMB after packing | 108,287 | 86,617 | 84,124 | 83,640 |
| DP16KD | 283 | 256 | 237 | 208 |
| MULT18X18D | 116 | 116 | 116 | 156 |

```
Info: 	              DP16KD:     237/    208   113%
Info: 	        TRELLIS_COMB:   84124/  83640   100%
Info: 	        TRELLIS_RAMW:    1626/  10455    15%
```

The packed cells of 3873c4c were split by mode from the netlist that `nextpnr-ecp5 --pack-only --write` leaves: 53,865 LUTs, 23,884 CCU2 halves, 5,912 cells of distributed RAM and 2,956 write-port cells. A TRELLIS_DPR16X4 therefore takes six logic cells, and the 8,952 CCU2C took 5,980 cells more than their two halves, at the ends of carry chains. Comparisons with a constant were then given to LUTs (`synth_ecp5 -cmp2softlogic`, flow/synth.ys). On the same RTL this took the packed image from 86,617 to 84,960 cells, with 8,410 CCU2C and 53,762 LUT4, so it was kept for the image and for every out-of-context run.

## 5. Cause and next step

The image is 0.6 % over the logic cells and 14 % over the block RAMs, before the SDRAM ring. The block RAMs are the harder limit, because most of them are bound by ports or capacity (specification, sections 13.1 and 13.3, and design review D3 and D4). No placement was attempted, and no function was cut to make the figures fit. Not checked: the -cmp2softlogic change was not timed on its own, and the unit run records in runs/ before this section were made without it.
