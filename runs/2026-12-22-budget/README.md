# Budget of the tally border

The tally border was measured with `flow/budget.sh` (seed 1, HeAP, 72 MHz
target, full-size parameters), the script that measured release 1.0 in
`runs/2026-12-22-budget-baseline`. Three versions were measured. The first
two were working versions that were not committed. The third is the RTL of
commit bd2a0fa.

| Version | Graphics unit LUT4 | Keyer and blender LUT4 |
|---|---|---|
| Release 1.0 (2422481) | 1,497 | 1,871 |
| Limit, a tenth more | 1,646 | 2,058 |
| 1. Every tally register read back, lit colour chosen by a multiplexer, opaque and half mix | 1,910 | 2,112 |
| 2. Only TALLY_CONTROL read back, lit colour as the OR of three cleared copies, opaque and half mix | 1,749 | 2,084 |
| 3. As 2, opaque only (bd2a0fa) | 1,749 | 1,918 |

| Unit | LUT4 and carry halves | FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| Graphics unit, release 1.0 | 1,497 | 1,212 | 8 | 2 | 119.6 |
| Graphics unit, bd2a0fa | 1,749 | 1,644 | 8 | 2 | 119.6 |
| Keyer and blender, release 1.0 | 1,871 | 2,862 | 1 | 21 | 138.9 |
| Keyer and blender, bd2a0fa | 1,918 | 2,905 | 1 | 21 | 131.9 |

```
graphics tally_regs clk: 261.0 MHz
graphics tally_border tally_clk: 371.9 MHz
keyer_blender keyer_blender tally_registers.clk: 131.9 MHz
graphics LUT: 1749 against 1646 (OVER)
keyer_blender LUT: 1918 against 2058 (within)
budget not met
```

The keyer and blender meets its budget with the opaque border. The half mix
took it to 2,084, 26 over, because it is a subtraction, a rounding add, a
selection between half and opaque and a final add for each of four samples,
where the opaque border is one selection. It is left out, as the
architecture allows, and the specification says so.

The graphics unit misses by 103 LUT4 (+16.8 % against +10 %). In synthesis
alone `tally_regs` is 49 LUT4 and 38 CCU2C and `tally_border` 98 LUT4. The
read-back of the six geometry and colour registers took 142 LUT4 and
choosing the lit colour by a multiplexer 61, which the second version
removed by making those registers write-only and taking each colour into a
copy that is cleared unless it is the lit one. What is left is the arithmetic
of the job copies (the right, bottom and four inner edges, 76 carry halves)
and eight equality comparisons of the pair column and row against those
edges (about 64 LUT4 with their flags). A tenth of 1,497 is 149, and the
border cannot be placed and sized from registers within it by these means.
Neither unit takes a block RAM or a multiplier, and both stay above 119 MHz
out of context.

Not tried: holding the tally registers in a LUT-RAM wrapper, which would
give read-back without the multiplexer but needs a new memory wrapper with a
reset sequence, and registers that give the right and bottom edges instead
of the width and height.
