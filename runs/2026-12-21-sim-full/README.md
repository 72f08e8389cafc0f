# Full-length simulation, 2026-12-21

`make sim-full` on commit 13a6ebc: the FPGA wrapper set at 1920 x 1080 in a
2200 x 1125 raster, the shell's SDRAM read delay of 5, full SDRAM timing with
INIT_CYCLES 13,500 and REFRESH_CYCLES 768, one second (60 field periods) of
each format with a moving box. Every output frame is checked against the
reference model's frame for the job that made it, as in the short-frame
testbench.

| Run | Jobs | Processed frames/s | Shown | Repeated | Dropped | Matte | Underflows | Capture overflows |
|---|---|---|---|---|---|---|---|---|
| 1080i60 | 48 | 47.98 | 47 | 11 | 0 | 3 | 0 | 0 |
| 1080p30 | 30 | 30.00 | 29 | 28 | 0 | 4 | 0 | 0 |

```
CASE full_1080i60 PASS core 47.98 frames/s over 48 jobs, shown 47, repeated 11, dropped 0, underflows 0, overflows 0
CASE full_1080p30 PASS core 30.00 frames/s over 30 jobs, shown 29, repeated 28, dropped 0, underflows 0, overflows 0
```

The run was repeated on a fresh clone of 3fafbab, after the write FIFO's head-fetch change, with the same figures in every column.

The rate counts the job starts after the first, so the start-up is left out.
In 1080i60 a job takes about 19.6 ms at 54 MHz and the core starts the next
one on the newest field, so about one field in five is skipped as F0. In
1080p30 the core is bound by the input and processes every frame. The matte
frames are the output's first frames after reset, before the first DONE.

Not covered by this run: resets, input loss and clock drift at full size,
which the short-frame testbench covers, and the keyer, blender and graphics
units, which are not built. The SDRAM models check every timing parameter
and the 1054-clock refresh limit, and none was violated.
