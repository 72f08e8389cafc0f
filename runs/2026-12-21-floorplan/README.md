# Region constraints for the full-size flow

We applied the floorplan of the architecture as nextpnr regions, routed it against the static, unconstrained placement of `runs/2026-12-21-fullsize-final`, and kept none of the regions. The RTL is that of b762a99 throughout, and every run used the same synthesized netlist.

## What was run

| Label | Placer | Regions | Commit | Command | Record |
|---|---|---|---|---|---|
| static | static | none | 9368570 | `REGIONS=none flow/pnr.sh <netlist> N`, seeds 1 to 4, then `flow/collect.py` | figures below, the same Fmax and hold as `runs/2026-12-21-fullsize-final` |
| heap | HeAP | none | e96126c | the nextpnr command of `flow/pnr.sh` with `--placer heap --placer-heap-cell-placement-timeout 0` and no hooks, seeds 1 to 4, then `flow/collect.py` | figures below |
| round 1 | HeAP | capture, output, host, channel_a | 9368570 | `make fullsize REGIONS="capture output host channel_a" RUN_NAME=regions-round1` | `runs/2026-12-21-regions-round1` |
| round 2 | HeAP | capture, output | e96126c | `make fullsize REGIONS="capture output" RUN_NAME=regions-round2` | `runs/2026-12-21-regions-round2` |
| channel B | HeAP | channel_b | e96126c | `make fullsize REGIONS=channel_b SEEDS="1 2" RUN_NAME=regions-channel-b` | `runs/2026-12-21-regions-channel-b` |
| core | HeAP | core | e96126c | `make fullsize REGIONS=core SEEDS="1 2" RUN_NAME=regions-core` | `runs/2026-12-21-regions-core` |

The static runs were repeated because the old record has no wirelength, and they gave the recorded Fmax and hold to the last digit. The round 1 record says "with local changes". The change was the redirection of the region script's output to `regions.log` in `flow/pnr.sh` (e96126c), made after nextpnr had finished.

## Placers

The static placer spreads cells with no regard to regions and only its legaliser pulls them in. With all six regions the run was still legalising after 33 minutes and was stopped, while a whole run without regions takes 13 to 15 minutes. The annealing placer, started from a random placement, had an estimated wirelength of 2.69 million after 17 minutes and was stopped too. HeAP works, with two fixes in the flow:

- HeAP gives up on a cell after 10,000 tries on a design of this size, and carry chains of `mem_rst_sync` needed more as soon as one region existed (`Unable to find legal placement for cell '$nextpnr_CCU2C_504$CCU2_COMB0'`). The limit is lifted with `--placer-heap-cell-placement-timeout 0`.
- The refinement after HeAP leaves some constrained cells just outside their regions. The first trial left 39 of the 1,437 host cells outside (`regions: 39 cells of host placed outside (2, 80, 30, 93)`). A pre-route step now moves them back:

```
Info: 69 constrained cells outside their regions after placement
Info: moved 69 cells back into their regions, 0 could not be moved
regions: 20132 cells inside 4 regions
```

With all six regions, both channel regions, or channel B with capture, output and host, HeAP did not finish its first iteration before we stopped it (after 2.5 to 22 minutes). Each region alone finished it in 26 to 97 s. We enlarged the edge regions from their first sizes (channels from 24 to 40 tiles wide, capture and output from 22 to 32 rows), because HeAP only searches half a region's size around a cell's spread position.

## Results

Fmax in MHz for seeds 1 / 2 / 3 / 4, a star marking a miss. Hold is the worst slack over all clocks in ns.

| | Static | HeAP | Round 1 | Round 2 | Channel B | Core |
|---|---|---|---|---|---|---|
| capture | 126.7 / 127.1 / 139.0 / 136.4 | 132.7 / 129.4 / 129.5 / 126.7 | 137.2 / 136.3 / 125.7 / 139.1 | 120.9 / 128.3 / 128.1 / 130.8 | 128.0 / 126.2 | 121.3 |
| core | 74.4 / 71.8 / 73.4 / 74.9 | 82.8 / 77.9 / 77.0 / 79.2 | 74.3 / 77.5 / 75.4 / 78.9 | 81.4 / 81.6 / 78.7 / 78.8 | 80.2 / 79.8 | 65.5 |
| memory | 151.7 / 156.6 / 166.7 / 155.4 | 139.6 / 140.9 / 145.1 / 144.2 | 130.7* / 132.0* / 130.1* / 138.3 | 139.5 / 139.5 / 138.4 / 148.2 | 136.0 / 133.5* | 130.3* |
| output | 104.3 / 105.4 / 106.9 / 103.6 | 105.9 / 105.2 / 104.7 / 106.4 | 110.4 / 109.5 / 116.3 / 109.6 | 111.4 / 108.3 / 114.7 / 106.6 | 101.9 / 111.7 | 104.6 |
| host | 81.9 / 81.6 / 75.0 / 78.6 | 72.2 / 73.6 / 74.5 / 74.6 | 58.1* / 60.4 / 60.6 / 56.9* | 68.3 / 70.4 / 64.9 / 71.5 | 73.2 / 74.1 | 72.2 |
| hold (ns) | 0.201 / 0.229 / 0.229 / 0.201 | 0.359 / 0.359 / 0.359 / 0.201 | 0.359 / 0.359 / 0.359 / 0.359 | 0.359 / 0.359 / 0.359 / 0.359 | 0.359 / 0.359 | 0.359 |
| placed wirelength (thousands) | 207 / 206 / 207 / 210 | 250 / 251 / 261 / 247 | 303 / 281 / 269 / 276 | 258 / 256 / 259 / 255 | 267 / 271 | 308 |
| routed pips (thousands) | 499 / 500 / 501 / 501 | 512 / 515 / 516 / 515 | 532 / 526 / 521 / 523 | 517 / 517 / 519 / 515 | 519 / 518 | 541 |
| run time (min) | 15 / 15 / 13 / 15 | 12 / 12 / 14 / 12 | 26 / 19 / 21 / 19 | 16 / 15 / 14 / 15 | 18 / 15 | 53 |

Channel B and the core ran on seeds 1 and 2 only. Core seed 2 was stopped by the 60-minute limit of `flow/pnr.sh` while routing, with 7,090 arcs left, after 5.7 minutes of HeAP and 7.2 of refinement. Core seed 1 spent 18 minutes in HeAP alone.

`placement-static-seed1.png` is the static seed 1, the committed seed, with the outlines of all six regions drawn over it. It was made with `python3 fpga/regions.py boxes all > all.json` and `python3 flow/collect.py <seed 1 folder> --png placement-static-seed1.png --summary summary.json --regions all.json`. Capture and the output lie mostly inside their regions, the memory logic spreads over both channel regions and the core region, and the host registers sit at the left edge halfway down and near the bottom centre, not in the lower-left corner.

## Causes

HeAP without regions already loses 11 to 22 MHz on the memory clock against the static placer and gains 3.6 to 8.4 MHz on the core. It packs the design into about three quarters of the die, and the memory clock's worst path becomes the read of a bridge FIFO block RAM into a register some 30 rows away (seed 1):

```
routing  2.90  7.16 Net vpu.g_bridge_b[2].bridge.g_write.write_fifo.g_ram.ram_data[30] (64,70) -> (85,39)
4.26 ns logic, 2.90 ns routing
```

With the static placer that path is the pick logic of arbiter A, within ten tiles. The regions then act on top of HeAP:

- Channel A on the left edge stretched the release of `mem_rst_sync` across the die, 7.69 ns in round 1 seed 3 (`vpu.mem_rst_sync.stage_TRELLIS_FF_DI_Q (71,12) -> (41,47)`, then `(41,47) -> (6,3)`). The memory clock failed on three seeds.
- The host region put the host bridge in the lower-left corner, and the register read of the trace units went from there to the core trace unit and back in 17.6 ns on seed 4.
- Channel B alone failed the memory clock on seed 2, again on a bridge FIFO block RAM read (`g_bridge_a[0]`, (10,70) to (9,29)).
- Of capture and output, only the output region improved its own clock over HeAP alone (106.6 to 114.7 against 104.7 to 106.4 MHz), on a clock with 39 % margin. The capture clock came out lower (120.9 to 130.8 against 126.7 to 132.7 MHz).
- The core region crowded the routing, so seed 1 took 53 minutes and missed the memory clock with the core clock at 65.5 MHz.

No region pays for the move from the static placer to HeAP, so the committed set `KEPT` in `fpga/regions.py` is empty. `REGIONS=kept` then means no region, and CI and `make fullsize` keep the static placer and the figures of `runs/2026-12-21-fullsize-final`.

## Not checked

- Crossings and gate enables were checked on every routed region seed (205 crossings and no failure on each, every gate enable met), but the HeAP runs without regions were not put through `check_crossings.py` or `report_gates.py`.
- No run put all six regions through routing, because HeAP did not place them together, and no region was tried at another size once routed.
- The region check was seen to fail on the unrepaired placement above, and on round 1 seed 1 against a copy of its assignment with the capture rectangle cut to (2, 2, 30, 33): `regions: 2556 cells of capture placed outside (2, 2, 30, 33)`, exit status 1.
- The placement-only trials (static, annealing, HeAP with various sets) were run by hand outside the flow, and their logs were not kept.
- Routed pips count connections, not distance. nextpnr reports no routed wirelength.
