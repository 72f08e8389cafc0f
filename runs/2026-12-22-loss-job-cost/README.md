# Cost of the first loss-job logic

A first release run of commit a00bbf9 (`.ci/run`, then the rest of `make
release` in a clean clone) passed everything but the graphics budget, and
its four seeds met every clock. Its utilisation showed the design 843 LUT4
and carry halves above release 1.0, where the tally border alone had been
317 above it on a probe of bd2a0fa (seed 1, same flow).

| Commit | LUT4 and carry halves | FF | Run |
|---|---|---|---|
| 2422481, release 1.0 | 28,453 | 27,265 | `runs/2026-12-22-fullsize` |
| bd2a0fa, tally border | 28,770 | 27,740 | probe, seed 1 |
| a00bbf9, with loss jobs | 29,296 | 27,758 | first release run, four seeds |

```
| core_clk | core | 54.00 | 75.3, hold 0.359 | 66.0, hold 0.359 | 67.3, hold 0.359 | 70.1, hold 0.201 |
| mem_clk | memory | 135.01 | 153.8, hold 0.201 | 154.9, hold 0.359 | 156.0, hold 0.359 | 153.9, hold 0.201 |
```

The cause was `core_ctrl`, synthesized alone (`synth_ecp5 -nowidelut`):
852 LUT4 and 81 CCU2C in release 1.0, 1,411 and 97 at a00bbf9. To decide
whether the last job's slots still held their fields it compared, on every
clock, the state and the 16-bit `ord` of three slots picked by their indices,
and it loaded F0's sequence number, parity and format through multiplexers
of its own. Both took 8-to-1 multiplexers over the slot tables.

The fix keeps two flags, one for the last job's F0 and one for its
references, set when a job starts and cleared by a DONE or GRANT for one of
those slots, a far reset of the ring port or an abandoned job, the only
events that take a field out of a READY slot. A loss job then goes through
the job check state, whose multiplexers on the F0 index already exist.
`core_ctrl` came to 915 LUT4 and 81 CCU2C (b5ac67e). The 656 top-level
cases, the capture and ownership suites and `full_loss_1080i60` gave the same
results as before the change. The release was then run again on b5ac67e.

Nothing else in the first run failed. Its full-size records were not kept,
because the second run replaces them.
