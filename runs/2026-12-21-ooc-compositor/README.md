# Compositor out of context, 2026-12-21

`flow/ooc_compositor.sh` on commit 8e6dc5e, with `SEED` set to 1 to 4. The
compositor is synthesized alone at full size (1920 x 1080) with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap`
at 72 MHz, a third above the 54 MHz core clock.

| Seed | Achieved (MHz) | Met |
|---|---|---|
| 1 | 117.8 | yes |
| 2 | 117.0 | yes |
| 3 | 114.3 | yes |
| 4 | 123.5 | yes |

The unit uses 3,505 LUT4 and carry halves (2,095 LUT4 and 507 CCU2C in
synthesis), 4,186 flip-flops, 9 DP16KD and 23 MULT18X18D. The block RAMs are
the two palette copies, two for the font, four for the cell RAM and one for
the output FIFO, against a budget of 8 for the layers and 1 for the FIFO. The
multipliers are the 21 of the keyer and blender and the 2 graphics alpha
products, as the specification counts them. The pipeline keeps its 27 clocks.

The worst path on seed 1 runs from the font RAM output through the collision
bypass and the pixel bit select into the character colour register. Most of it
is the block RAM's clock-to-output, because the wrapper uses no output
register:

```
Info:   clk-to-q  4.26  4.26 Source characters.font_ram.mem.0.0.DOB2
Info:      setup  0.00  8.49 Source characters.pixel_colour21[0]_TRELLIS_FF_Q_35.DI
Info: 4.98 ns logic, 3.50 ns routing
```

## Static placer

The other units are placed with `--placer static`, and so was this one at
first (RTL of 7da3060). Seeds 1 and 3 finished at 113.3 and 110.9 MHz after
about 480 placer iterations. Seeds 2 and 4 did not finish. From about
iteration 430 two of the nine block RAMs stayed on one site, and the density
penalty rose without moving them:

```
Info: overlap: COMB=0.2%, FF=0.0%, RAM=22.2%, MUL=0.0%
Info: iter=10661 steplen=1.930635 a=5333.489746 penalty=[10218.53, 10218.53, 10218.53, 10218.53]
```

Seed 2 was stopped after 9.5 minutes (6,850 iterations) and seed 4 by a
15-minute timeout (10,661 iterations). HeAP placed all four seeds in about a
minute each on 36f21bb (117.4, 118.5, 122.2 and 123.5 MHz), so the script
uses it.

| Placer | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| static (7da3060) | 113.3 | no finish | 110.9 | no finish |
| HeAP (36f21bb) | 117.4 | 118.5 | 122.2 | 123.5 |
| HeAP (8e6dc5e) | 117.8 | 117.0 | 114.3 | 123.5 |

Not checked here: whether the same RAM overlap stalls the static placer of
the full-size flow once the compositor is in `vpu_top`, which it is not yet.
