# Full-length simulation of the complete subsystem, 2026-12-21

`make sim-full` on commit 1f52988: the FPGA wrapper set at 1920 x 1080 in a
2200 x 1125 raster, the shell's SDRAM read delay of 5, full SDRAM timing, one
second (60 field periods) of each format. Both keys are on, the graphics
plane is fetched on channel A port 4 and the character window is on, so every
job reads three fields, a history plane and a graphics plane on channel A.
Every output frame is checked against the reference model's frame
(`compose(deinterlace(...))`) for the job that made it. The run took 32 min
50 s with the two formats side by side on a loaded machine.

| Run | Jobs | Processed frames/s | Shown | Repeated | Dropped | Matte | Underflows | Capture overflows |
|---|---|---|---|---|---|---|---|---|
| 1080i60 | 41 | 40.79 | 40 | 18 | 0 | 3 | 0 | 0 |
| 1080p30 | 30 | 30.00 | 29 | 28 | 0 | 4 | 0 | 0 |

```
CASE full_1080i60 PASS core 40.79 frames/s over 41 jobs, shown 40, repeated 18, dropped 0, underflows 0, overflows 0
CASE full_1080p30 PASS core 30.00 frames/s over 30 jobs, shown 29, repeated 28, dropped 0, underflows 0, overflows 0
```

Against `runs/2026-12-21-sim-full` (main path only, 47.98 frames a second)
the rate fell by 15 %. The graphics fetch adds 2.07 MB a frame on channel A,
and the new deinterlacer takes two flush clocks a job and a deeper pipeline.
The specification's bound for channel A with the graphics plane is 41.6
frames a second on long bursts, and the run comes within 2 % of it.

The graphics plane is written into the SDRAM model directly at the start,
because loading 2 MB over the USB model would take 35 ms of simulated time.
Resets, input loss and clock drift at full size were not run, and the short
frame testbench covers them.
