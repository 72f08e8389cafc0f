# Budget of the border tied to the frame

The third tally design was measured with `make budget` (`flow/budget.sh`,
seed 1, HeAP, 72 MHz target, full-size parameters) against the committed
`fpga/budget_baseline.tsv`, on the RTL of commit 451fffe and again after the
compositor's decode change that followed it. Both units meet their limits.

| Design | Graphics unit | Keyer and blender | Run |
|---|---|---|---|
| Release 1.0 (2422481) | 1,497 | 1,871 | `runs/2026-12-22-budget-baseline` |
| Limit, a tenth more | 1,646 | 2,058 | |
| 1. Rectangle, every tally register read back, colour by multiplexer, opaque and half mix | 1,910 | 2,112 | `runs/2026-12-22-budget` |
| 2. Rectangle, release 2.0 (b5ac67e), TALLY_CONTROL read back, opaque only | 1,749 | 1,918 | `runs/2026-12-22-budget`, measured again here |
| 3. Four bars tied to the frame (451fffe) | 1,625 | 1,936 | this run |
| 3. As above, tally block decoded from its address bits | 1,625 | 1,919 | this run |

| Unit | LUT4 and carry halves | FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| Graphics unit, release 1.0 | 1,497 | 1,212 | 8 | 2 | 119.6 |
| Graphics unit, release 2.0 | 1,749 | 1,644 | 8 | 2 | 119.6 |
| Graphics unit, border tied to the frame | 1,625 | 1,502 | 8 | 2 | 119.6 |
| Keyer and blender, release 1.0 | 1,871 | 2,862 | 1 | 21 | 138.9 |
| Keyer and blender, release 2.0 | 1,918 | 2,905 | 1 | 21 | 131.9 |
| Keyer and blender, border tied to the frame | 1,919 | 2,905 | 1 | 21 | 137.5 |

```
graphics tally_regs clk: 406.3 MHz
graphics tally_border tally_clk: 425.4 MHz
graphics LUT: 1625 against 1646 (within)
keyer_blender LUT: 1919 against 2058 (within)
keyer_blender MULT18X18D: 21 against 23 (within)
```

The graphics unit grows by 128 (+8.6 %) and the keyer and blender by 48
(+2.6 %). Neither takes a block RAM or a multiplier.

## Where the release 2.0 growth went

Release 2.0 was measured again on b5ac67e with the same script
(`MEASURE_ONLY=1`) and gave the same 1,749. Its growth of 252 is exactly the
placed figures of the two tally modules, 151 for `tally_regs` and 101 for
`tally_border`, since `gfx_layer` and `char_layer` are unchanged at 570 and
927. The 223 that the review added up came from the synthesis log, and 29
placed cells are not in it:

| Cells | Module | Cause |
|---|---|---|
| 24 | `tally_regs` | 12 CCU2C cells (`$nextpnr_CCU2C_0` to `_11`) that nextpnr inserts on the six carry chains, twelve for six chains as the third design's one chain gets two |
| 2 | `tally_regs` | the packer's constant drivers `$PACKER_GND` and `$PACKER_VCC` |
| 1 | `tally_border` | a constant driver |
| 2 | `tally_border` | the synthesis figure was 100 LUT4, not the 98 written down before |

Each module is placed alone, so each carries its own constant drivers. In
both designs every carry chain came with two inserted CCU2C cells. We did
not find out which end of a chain each one serves.

## The third design

`tally_regs` is 44 LUT4 and 11 CCU2C in synthesis and 72 placed (one chain,
so two inserted CCU2C, and the two constant drivers). The right and bottom
edges come from one 22-bit subtraction of `{TALLY_ROWS, TALLY_SIDE}` from
`{H, W/2}`, a single carry chain instead of six. `tally_border` is 55 LUT4
and 56 placed, four equality comparisons and four flags. The graphics unit's
growth is the registers and their job copies, 72, and the generator, 56.

The first build of this design put the keyer and blender at 1,936, 18 more
than release 2.0, though its only change was the compositor's list of
job-start addresses, which lost 0x501 and 0x502. Synthesis alone gave 920
LUT4 with the list of five tally addresses, 897 with the old list of seven,
and 903 with the tally block decoded from its address bits, which is now in
the RTL and gives 1,919 placed. The difference is the mapping of one decode,
not new logic.

Not checked here: the full-size figure, which `runs/2026-12-22-frame-tied`
gives for 451fffe (28,636, 183 over release 1.0).
