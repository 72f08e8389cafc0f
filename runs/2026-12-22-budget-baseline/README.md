# Budget baseline of release 1.0

The tally border may grow the graphics unit and the keyer and blender by a
tenth each. Both units were measured out of context on the release commit
2422481, before any tally RTL, with `flow/budget.sh` (seed 1, HeAP placer,
72 MHz target, full-size parameters). The script was run from this tree's
copy in a checkout of 2422481, with the graphics list cut to the two modules
that the release has:

```
MEASURE_ONLY=1 GRAPHICS_MODULES="gfx_layer char_layer" flow/budget.sh
```

| Unit | Modules | LUT4 and carry halves | FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|---|
| Graphics plane and character layer | `gfx_layer`, `char_layer` | 1,497 | 1,212 | 8 | 2 | 119.6 |
| Keyer and blender | `compositor` with the graphics modules cut out, `keyer_blender` | 1,871 | 2,862 | 1 | 21 | 138.9 |

Per module, from the script's output:

```
graphics gfx_layer clk: 176.9 MHz
graphics gfx_layer gfx_clk: 147.4 MHz
graphics char_layer char_clk: 119.6 MHz
keyer_blender keyer_blender graphics.gfx_clk: 138.9 MHz
```

The keyer and blender's one clock takes the name of a port that the cut made
on the core clock net. The graphics modules are built one at a time, so their
sum has no optimisation across the boundary between them, and each gate's
clock is a port of its own. The compositor's register file, including the
sixteen character colours, and its output FIFO count with the keyer and
blender, as the specification's module lists give them.

These figures are `fpga/budget_baseline.tsv`, which the script reads to check
the budget. The limits that follow are 1,646 LUT4 for the graphics unit and
2,058 for the keyer and blender, with no new DP16KD, no new MULT18X18D in the
graphics unit and at most 23 in the keyer and blender.
