# Edge-directed intra decision with a range test

The edge-directed intra interpolation lost to a plain line average on the
rotating thin line, and we traced it to directions of -2 and 2 taken beside
the line. The rule now takes a direction only when its average lies within
the range of the two vertical neighbours (see Intra-field interpolation in
the specification). The sequences are the four of
`runs/2026-12-21-deint-quality`, 320 x 180 and 40 frames, and every figure
covers frames 15 to 39.

## Cause

We counted the luma direction that the reference model took at every sample
of the computed rows, in intra jobs only, with `vpu_quality --intra
--directions` (the direction count of the quality tool). The tool was built
on 892a96d with the range test taken out of the model, which gives the rule
of dbc3d8e.

```
rotating_line            25 |   43.47   exact     0     0 |   39.33   exact     0     0
  luma direction       samples  error>16    share  squared error   line average
  -2                      1824      1807    73.2%        8008212        2188563
  -1                         0         0     0.0%              0              0
  filter                715290       414     4.1%         452932         643221
  1                       1871        36     0.3%          37401         998849
  2                       1015      1009    22.3%        2435895         382588
```

The 2,839 samples that took -2 or 2 are 0.4% of the computed luma and carry
95.5% of its squared error. At the same samples the line average would have
left 2.57 million of the 10.44 million. A separate count, not kept in the
tool, found that 2,653 of the 2,816 samples of -2 or 2 with an error above 16
had a direction average outside the range of the vertical neighbours.

The line is about two pixels wide and steep on those frames. A direction of
-2 or 2 sets its three pixel pairs beside the line on both field lines, so it
pairs background with background and its cost is low (0 to 88 in the nine
cases we printed), while the vertical pair crosses the line and costs 163 to
295. The average of the direction is the background value, the range limit
moves it only to the nearer vertical neighbour, and the line lost 41 to 66
codes in those cases.

The thin-line figures quoted before this change (36.3 and 40.4 dB, intra
only) covered the computed rows alone. The tool takes every row, whose F0
half is exact, so the same results read 3.01 dB higher.

## Choice of rule

We tried four rules on the rotating line and the static picture in a
throwaway program that is not kept, intra jobs only, PSNR of the computed
luma rows:

| Rule | Rotating line (dB) | Static (dB) |
|---|---|---|
| Before | 36.32 | 14.11 |
| Filter when the direction average is outside the vertical range | 41.84 | 14.06 |
| Candidates with an average outside the range left out of the search | 41.95 | 14.05 |
| Both samples of the direction inside the range | 41.84 | 14.06 |
| Cost summed over the three neighbouring pixels, margin times three | 36.92 | 14.04 |
| Line average | 40.46 | 14.55 |

A wider cost window does not help, because the background beside a thin line
is flat over five pixels as well. We took the first rule. It gives nearly the
best figure, adds no register, and in the RTL needs only flags formed beside
the four direction averages and one more term in the take decision. Allowing
a tolerance of 4, 8 or 16 codes outside the range lowered the rotating line
to 41.46, 41.18 and 40.14 dB.

## Results

`make -C ref quality` on f78be4f, against the rule of dbc3d8e as above.
Adaptive mode runs full jobs from field 2 on, as in the earlier record.

| Sequence | Mode | First version Y, C (dB) | Before Y, C (dB) | After Y, C (dB) | Combs Y before, after |
|---|---|---|---|---|---|
| (a) static detail | adaptive | exact, exact | exact, exact | exact, exact | 0, 0 |
| (b) pan | adaptive | 20.49, 31.53 | 19.93, 30.41 | 19.84, 30.42 | 165, 165 |
| (c) rotating thin line | adaptive | 33.46, exact | 35.04, exact | 36.38, exact | 1540, 1540 |
| (d) chroma-only edge | adaptive | exact, 29.84 | exact, exact | exact, exact | 0, 0 |
| (a) static detail | intra only | 17.56, 29.75 | 17.12, 29.28 | 17.07, 29.28 | 0, 0 |
| (b) pan | intra only | 17.54, 29.82 | 17.10, 29.33 | 17.06, 29.33 | 0, 0 |
| (c) rotating thin line | intra only | 43.47, exact | 39.33, exact | 44.85, exact | 0, 0 |
| (d) chroma-only edge | intra only | exact, exact | exact, exact | exact, exact | 0, 0 |

Edge-directed intra now beats the line average on the thin line by 1.38 dB.
Directions of -2 and 2 fell from 2,839 samples to 163, and all 163 still have
an error above 16, with their averages inside the range. The static and
chroma-edge sequences stay exact in adaptive mode.

The pan lost another 0.09 dB in adaptive mode and 0.04 dB in intra jobs, and
is now 0.65 dB below the first version. Its detailed picture has a band of
uncorrelated texture in which no direction and no filter beats the line
average, and the refused directions go to the 4-tap filter. With DI_VTAP 64
and DI_EDGE 1023, which make the intra value a line average, the same
throwaway program gave 20.26 dB in adaptive mode. So 0.42 dB of the gap to
the first version comes from the intra method on this picture and 0.23 dB
from the motion decision, which the earlier record explains.

## Verification

| Check | Command | Result |
|---|---|---|
| Reference unit tests | `make -C ref test` | 54 passed, 0 failed |
| Old rule against the new tests | the same, on the model without the range test | `deinterlace_direction_outside_range` fails |
| Deinterlacer unit set of CI | `make unit-deint` | 645 passed, 0 failed |
| Old RTL against the new testbench | `run.sh` with the arithmetic of 892a96d, 32 x 8, seed 1, silicon wrappers | 46 of 107 cases fail |
| Full deinterlacer set | `DEINT_SIZES="32x8 48x8 64x16 640x6 1920x16" DEINT_SEEDS="1 2 3" bash tb/unit/deint/run.sh` | 3231 passed, 0 failed, both wrapper sets agree at every size and seed |
| Top-level testbench, both wrapper sets | `make -C tb test JOBS=4` | 466 passed, 0 failed |

## Timing and resources

`bash flow/ooc_deint.sh`, three seeds, target 72 MHz, on f78be4f and on an
export of dbc3d8e. The figures before match those of
`runs/2026-12-21-ooc-complete`.

| Figure | dbc3d8e | f78be4f |
|---|---|---|
| Seed 1, 2, 3 (MHz) | 90.9, 95.0, 100.3 | 90.4, 94.6, 99.7 |
| LUT4 and carry halves (nextpnr) | 7,471 | 7,701 |
| Flip-flops | 6,911 | 6,935 |
| CCU2C, LUT4 (Yosys) | 1,282, 3,745 | 1,344, 3,791 |
| DP16KD, budget 22 | 22 | 22 |
| MULT18X18D, budget 24 | 24 | 24 |

The 16 range compares take about 62 carry cells, and their flags 24
flip-flops over three stages. The worst path of seed 1 is not in the new
logic. It runs through the F-1 and F-2 reader into the clock enable of a
line select register:

```
Info:                          Sink sel_b2_LUT4_Z_B_TRELLIS_FF_Q_1.CE
Info: 3.52 ns logic, 7.53 ns routing
```

Every seed keeps more than a third above 54 MHz.

## Not covered

- The unit cases of the new rule are left to the unit case list. The
  existing pictures reach a refused direction in `edge_0` and
  `range_limit_wrong_direction`.
- The throwaway counts and the comparison of rules are not repeatable from
  the repository.
- Register values other than the reset values, and sizes other than
  320 x 180, were not measured.
