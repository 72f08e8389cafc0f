# CI time, 2026-12-21

CI aims at twenty minutes. We timed `make -k -j4 ci` stage by stage on fresh
clones with an empty `HOME` and an empty build folder, with a recipe timer as
the make shell (wall, user and system time of every recipe line). The machine
was shared with other place-and-route and simulation runs throughout (load
average 7 to 63), so the wall times are long and the CPU times are the better
guide. The times of single fault rows on `dbc3d8e` come from a timer added
to `flow/run_faults.sh` in that clone only. The runs were:

- `dbc3d8e`, the tree before the changes, 52 min 6 s.
- `099b8e6`, with the changes below except the make of its own for the flow,
  20 min 54 s.
- `b10710b`, with all of them, 19 min 2 s.
- `4f1bc37`, which takes the CI unit suites from the fault table, 16 min
  48 s.

All four passed, with 466 testbench cases and 11 of 11 planted faults caught.

## Where the time went

| Stage (dbc3d8e) | Start (s) | Wall (s) | CPU (s) |
|---|---|---|---|
| lint, both file lists | 0 | 7 | 7 |
| reference model tests | 0 | 22 | 19 |
| top-level testbench, both builds and 466 cases | 0 | 82 | 344 |
| unit suites infra, capture, deint, mem, ownership, output | 0 to 255 | 483, 333, 266, 190, 124, 50 | 428, 330, 271, 178, 126, 50 |
| unit suites compose, trace, i2c | 349 to 382 | 86, 580, 859 | 170, 150, 187 |
| synthesis | 435 | 1154 | 252 |
| place and route, seed 1 | 1590 | 1393 | 912 |
| pack, constraint, clock and crossing checks | 2983 | 38 | 27 |
| planted faults | 502 | 2624 | 6671 |
| whole run | 0 | 3126 | 10126 |

The longest path was synthesis, place and route and the crossing check, and
it started late:

- make -j4 took the unit suites in list order ahead of synthesis, which
  started at 435 s.
- The unchanged design was synthesized six times at once (the CI target, the
  unchanged fault copy for each of its three flow checks and the two LPF
  rows) and routed twice (the CI target and the unchanged copy's crossing
  check). Each asked for the same stage key before any had finished it.
  The duplicates cost about 1250 s of CPU for synthesis and 950 s for
  routing.
- Four testbench copies in the fault run, the CI testbench and the unit
  suites compiled with up to 15 jobs each, at the priority of synthesis.
  Synthesis got a fifth of a core (252 s of CPU in 1154 s).
- The copy with the `vpu_fifo_clear` fault ran every case into its 64 MB
  output limit (657 s of CPU against 320 s for the other testbench rows).
  Rows 1 and 2 fail one scenario each (`underflow_debt_mem_stall`,
  `mem_reset_frees_ready_fields`).

## Fixes

- `content_key` in `flow/common.sh` waits while a live process builds the
  same key in `<key>.tmp.<pid>`, so the unchanged design is synthesized and
  routed once.
- `make ci` runs the flow in a make of its own. Listing it first was not
  enough, because make -j gives a freed slot to the next queued job, and on
  `099b8e6` the route target started 341 s after synthesis ended. The wait
  above hid that, because the unchanged fault copy had asked for the same
  route.
- Simulations run at nice 19, and a planted testbench copy builds with four
  jobs. The four syntheses at the start of `b10710b` got 0.8 of a core each.
- A planted testbench copy stops at its first failed case
  (`tb/run_cases.py --first-failure`). The unchanged copy runs every case.
  On the builds of the `dbc3d8e` run with four jobs, the `vpu_fifo_clear`
  copy stopped after 6 s and row 1 after 47 s, and the unchanged tree ran
  all 466 cases and passed.
- The unit suites that no planted row names (infra, capture, deint, mem,
  ownership, output) moved from CI to `make unit`, 1383 s of CPU.
- The fault run starts the routed row first, then the other flow rows.

## After

| Run | Wall | CPU | Synthesis ends | Route ends | Faults end |
|---|---|---|---|---|---|
| `dbc3d8e` | 3126 s | 10126 s | 1589 s | 2983 s | 3126 s |
| `099b8e6` | 1254 s | 6329 s | 361 s | 1226 s | 1247 s |
| `b10710b` | 1142 s | 5836 s | 274 s | 1119 s | 1137 s |
| `4f1bc37` | 1008 s | 5128 s | 274 s | 984 s | 1006 s |

In `b10710b` the four syntheses took 259 to 264 s each (203 to 211 s of
user time). The route of the CI target took 844 s with 868 s of CPU, and the
route of the dropped-synchronizer row ran beside it and ended 53 s earlier.
The checks after the route took 23 s, 18 s of it in `check_crossings`. The
fault run ended 5 s before the CI target. In `4f1bc37`, with the load
between 9 and 38, the syntheses took 184 to 190 s of user time and the route
710 s with 776 s of CPU.

```
row 7: caught by check_crossings in 1080 s: rtl/wrap/fpga/vpu_sync.sv:4: parameter int STAGES = 1
faults: 11 caught, 0 missed
check_crossings: 205 crossings, 205 pass
```

## Idle estimate

The longest path is now synthesis, place and route of seed 1 and the
crossing check, taken twice side by side (the CI target and row 7). The
other jobs add up to about 3600 s of CPU and run at nice 19 on the other
cores, and in `b10710b` they had all ended by about 800 s.

Logs of earlier runs of the same design on this machine (stage keys
`c0fdbb8586eb0adb` and `cf4becd8e5364690`, the RTL of `dbc3d8e`) give
199 s and 204 s for the synthesis at load average 1 to 7, and 758 s for the
route while the load rose from 6 to about 40 (251 s of annealing and 315 s
of routing). In `b10710b` nextpnr ran at 103 % of a core for the whole
route, and a loaded route took 986 s with four threads and 996 s with
eight, so more threads do not shorten it. We expect the path to take
200 + 710 to 845 + 23 s, that is 15.5 to 18 min, on an idle machine.

## Not run or not kept

- `.ci/run` was not timed on an idle machine. The figures above include the
  load of other runs.
- router2 was tried on the same netlist. It took 854 s of CPU against 915 s
  and missed the memory clock (102.9 MHz against 135 MHz), so the flow keeps
  router1. `--parallel-refine` leaves the refinement after the static placer
  as it is (simulated annealing, 245 s), and that run was stopped while it
  routed.
- Two processes that compute the same key in the same instant, before either
  has made its temporary folder, still both build it. In these runs make
  started the route within a second of synthesis ending, and the fault copy
  polls every 5 s.
- Place and route is about three quarters of the CI time. A design that grows
  the route by a fifth will take CI past twenty minutes again.
