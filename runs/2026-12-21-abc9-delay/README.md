# Mapper delay target, 2026-12-21

The worst memory-clock path of seed 3 in `runs/2026-12-21-fullsize-headfetch` is a Gray decode that the LUT mapper built as a nine-LUT ripple. Its depth target is the deepest logic of the whole design, so logic of the 135 MHz domain can be mapped as deep as logic of the 54 MHz core. We tried one fix in the flow: `scratchpad -set abc9.D 7400` before `synth_ecp5`, which gives the mapper the memory clock's period as its delay target everywhere. The run was `make fullsize` on a clone of 3fafbab with only that line added to `flow/synth.sh`.

| Clock | Target | Without the target (3fafbab) | With `abc9.D` 7400 |
|---|---|---|---|
| mem_clk | 135.01 | 140.8, 144.2, 135.8, 137.2 | 132.0 FAIL, 129.9 FAIL, 141.7, 135.4 |
| core_clk | 54.00 | 87.7, 90.8, 92.8, 92.2 | 84.3, 81.9, 85.6, 84.8 |
| vin_clk | 74.25 | 140.4, 133.4, 133.5, 140.1 | 120.6, 129.0, 131.7, 136.5 |
| LUT4 and carry halves | | 16,209 | 16,166 |

Figures are seeds 1 to 4 in MHz. The memory clock failed on two seeds and every other clock lost margin. With a target the core cannot meet, the mapper spends its effort on the core's deep paths and the placement spreads, so the setting was not kept and `flow/synth.sh` is unchanged. The worst memory path of seed 1 in this run was the read multiplexer of the memory domain's register slave (7.57 ns). The placement of seed 1 is in `placement-seed1.png`.

A decode split over two clocks, which the FIFO's counts allow because a late pointer only makes them more cautious, is the fix left for the next run.
