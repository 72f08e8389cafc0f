# Deinterlacer quality, first and current arithmetic

`make -C ref quality` on commit b0e503c. The generator in `tests/cases/deint_quality/` writes four progressive 8-bit 4:2:2 sequences of 320 x 180 and 40 frames. The tool interlaces each one as 1080i60 carries it, field n from the rows of parity n & 1 of frame n, top field first. It then runs one job for every field, as the core does at 60 jobs a second: intra for fields 0 and 1, and full jobs on three consecutive fields from field 2 on, with each version keeping its own history planes. The first version is the arithmetic the deinterlacer had before (motion against F-2 alone, line average, DI_THRESH 8). The current one is the reference model at the reset values of DI_MODE to DI_EDGE.

Each output frame is compared with the progressive frame of the same time. PSNR is taken over every luma sample (Y) and over every Cb and Cr sample (C), and "exact" means no sample differs. The figures below cover frames 15 to 39, when the history has settled.

We count a comb where a sample of a computed row lies more than 16 codes outside the range of the output rows above and below it, while the original sample lies inside its own neighbours' range. A one-row line of the original is therefore not counted.

| Sequence | First Y (dB) | First C (dB) | Current Y (dB) | Current C (dB) | Combs Y, C first | Combs Y, C current | Notes |
|---|---|---|---|---|---|---|---|
| (a) static detail | exact | exact | exact | exact | 0, 0 | 0, 0 | exact from the first full job (frame 2) |
| (b) pan, 3 pixels a frame | 20.49 | 31.53 | 19.93 | 30.41 | 7649, 0 | 165, 0 | combs almost gone, PSNR 0.6 dB lower |
| (c) rotating thin line | 33.46 | exact | 35.04 | exact | 3356, 0 | 1540, 0 | line is grey, so C is exact |
| (d) edge moving in chroma only | exact | 29.84 | exact | exact | 0, 13350 | 0, 0 | no comb with the current arithmetic |

```
sequence             frames | first version Y, C, combs   | new arithmetic Y, C, combs
static                   25 |   exact   exact     0     0 |   exact   exact     0     0
pan                      25 |   20.49   31.53  7649     0 |   19.93   30.41   165     0
rotating_line            25 |   33.46   exact  3356     0 |   35.04   exact  1540     0
chroma_edge              25 |   exact   29.84     0 13350 |   exact   exact     0     0
  chroma_edge             2 |   exact   29.84     0   534 |   exact   exact     0     0
  rotating_line          15 |   33.14   exact   138     0 |   33.70   exact    68     0
```

The whole run, frame by frame, takes 16 s. Frames 0 and 1 are intra jobs in both versions and are left out of the table.

## Notes

- (d) combs with the first version because its motion comes from luma alone. The current version adds the chroma terms `SC` and `OC`, finds the motion, and its 4-tap filter reproduces the vertical chroma edge exactly.
- In (b) the current version takes more of the picture as moving, because the five-pixel windows and the chroma terms spread the motion. In the band of one-row horizontal lines, which a horizontal pan hardly changes, that means intra where weave was nearly right, and no intra method restores a one-row line. The comb count falls from 7649 to 165 while PSNR drops by 0.6 dB in Y and 1.1 dB in C.
- In (c) 1182 of the 1540 remaining combs lie where the line of F-1 falls between its positions in F0 and F-2. Both fields show background there, so `S` is 0 and the limit `min(O, 2 * S)` holds the opposite-parity term at 0 as well. Another 170 lie where `M` stays at or under DI_CORING. These counts come from recomputing `S`, `O` and `M` at every comb sample of frames 15 to 39.
- The limit is what keeps (a) exact. The thin static lines of (a) put F-1 outside its F0 neighbours on every missing row, and without the limit they would read as motion.

Not covered: capture rounding (the sequences are already 8 bits in 16 to 235), the other DI_MODE values and any register other than the reset values, and sizes other than 320 x 180.
