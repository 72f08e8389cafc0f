# FIFO clear handshake replay

Both wrapper sets build `vpu_sync` from two plain flops, so in simulation every synchronizer bit arrives exactly two clocks late and no pointer copy is ever mixed. We gave the FIFO unit bench (`tb/unit/infra/tb_vpu_dcfifo.sv`) a delay that a case sets bit by bit, for each of the six synchronizers of the FIFO. A bit set to one clock is copied from `stage[0]` to `stage[1]` 1 ps after each destination edge. The bench also checks in every clock that an open side's pointer copy (`rgray_seen`, `rbin_seen`, `wgray_seen` and, in the RAM FIFO, `wbin_seen`) is zero or a far pointer launched since that side's last clear, that no side clears while the far side is open, and that a pointer moves only by one or to zero in a clear while the far side is closed.

With every bit at two clocks the existing cases behave exactly as before. The logs of all fifteen existing runs are line for line the same as on 1450756, and the Icarus runs end at the same simulated time (392,290,640 ps for `fifo_ram8_4state`).

## Cases

| Case (`+replay`) | Event order | Planted copy that fails it |
|---|---|---|
| write reset, clear_req falls a read clock before the pointer | read clock stopped while the write side clears and lowers `clear_req`, request at one read clock, pointer at two | `open_from_next_state` |
| read reset, clear_req falls a write clock before the pointer | the same from the read side, write clock stopped | `copy_zero_in_clear_only` (and `open_from_next_state`) |
| write clear just before a read edge, clear_req just after it | running clocks, the write clear placed in the last write clock before a read edge, request at one read clock | `open_and_request_early` |
| write reset with the write pointer at 5, pointer bit 1 ahead of clear_req | write pointer 5 (Gray 0111), read pointer 3, bit 1 of the write pointer at one read clock, request at two | `pointers_reset_at_once`, `clear_without_ack` |

`tb/unit/infra/clear_faults.sh` plants each fault by a checked edit in a build copy of `vpu_fifo_clear.sv` or `vpu_dcfifo.sv` and runs the replay group on the FPGA wrapper set:

```
PASS open_from_next_state: caught by "write reset, clear_req falls a read clock before the pointer" (3 passed, 2 failed), first error: 963040 ERROR read side open with write pointer copy 0111, not launched since its last clear
PASS request_falls_with_clear: tolerated, every replay case passes (5 passed, 0 failed)
PASS open_and_request_early: caught by "write clear just before a read edge, clear_req just after it" (2 passed, 3 failed), first error: 5898620 ERROR read side open with write pointer copy 0111, not launched since its last clear
PASS pointers_reset_at_once: caught by "write reset with the write pointer at 5, pointer bit 1 ahead of clear_req" (1 passed, 4 failed), first error: 9037760 ERROR write pointer moved from 5 to 0 while the read side was open
PASS copy_zero_in_clear_only: caught by "read reset, clear_req falls a write clock before the pointer" (4 passed, 1 failed), first error: 3682770 ERROR write side open with decoded read pointer 3, not launched since its last clear
PASS clear_without_ack: caught by "write reset with the write pointer at 5, pointer bit 1 ahead of clear_req" (4 passed, 1 failed), first error: 8262150 ERROR write side clears its pointers while the read side is open
```

In the X1 case the planted reset also gives `read side open with write pointer copy 0101, not launched since its last clear` one read clock later.

A `clear_req` lowered in the clock of the clear (`request_falls_with_clear`) cannot fail with delays of one or two clocks. The pointer and the request then leave in the same clock, so the pointer arrives at most one clock after the request, and the far side opens only through the registered `settled` flop, a clock after it sees the request low. Its case is kept as a pass-only case. Both margins together are needed only against an open taken from the next state: `open_and_request_early` fails the case, while each edit alone passes it.

With every case's delay bits set back to two clocks (`FIFO_TB` pointed at such a copy of the bench), `open_from_next_state`, `open_and_request_early` and `copy_zero_in_clear_only` pass every case and the script fails. `pointers_reset_at_once` and `clear_without_ack` are caught there as well, by the pointer and clear checks. The fifteen existing runs also pass on `open_from_next_state`, `request_falls_with_clear`, `open_and_request_early` and `copy_zero_in_clear_only`.

## Model traces

| Trace under `runs/model/` | Replayed by |
|---|---|
| `fifo_clear_no_settled.trace` | write reset, clear_req falls a read clock before the pointer |
| `fifo_clear_reset_clears.trace`, `fifo_clear_reset_copy.trace` | write reset with the write pointer at 5 |
| `fifo_clear_decode_open.trace` | read reset, clear_req falls a write clock before the pointer |
| `fifo_clear.trace`, `fifo_clear_copy_check.trace` | read side reset again before clear_ack falls (`+replay_model`) |
| `fifo_clear_keep_wait.trace` | not replayed |

The last replayed order fails on the RTL as it is, on both wrapper sets and under Icarus. The read side clears on the write side's acknowledge, lowers `clear_req` and is reset again while the write side's `clear_ack` is still high. The write side takes the short low, lowers `clear_ack` and opens, and the read side, whose synchronizer took the old `clear_ack` after its reset, clears again. The case needs only stopped clocks, with every bit at two clocks:

```
1055640 ERROR read side open with write pointer copy 0001, not launched since its last clear
1055925 ERROR write side clears its pointers while the read side is open
1055925 ERROR write pointer moved from 1 to 0 while the read side was open
1092680 ERROR stale word epoch 2 seq 0 after reopen (minimum epoch 3)
FAIL replay: read side reset again before clear_ack falls, clears on the old clear_ack (7 errors)
```

The reader pops a word that the writer pushed before the last reopen, so the fault is a real loss of the clear, not only a broken invariant. We made no RTL change, and the fix of `vpu_fifo_clear.sv` is open. The `+replay_model` runs are expected to fail until it lands.

`fifo_clear_keep_wait.trace` is a run of a candidate fix of the requester, not of the RTL, and it was not replayed. Its order (the acknowledging side reset while `clear_ack` is high, and a second acknowledge taken from a stale request) has no case yet.

## Results

`bash tb/unit/infra/run.sh`, one job at a time:

| Run | Before (1450756) | After |
|---|---|---|
| existing FIFO runs, 12 Verilator and 3 Icarus | 150 passed | 150 passed |
| host bridge, both wrapper sets | 34 passed | 34 passed |
| replay group, ram8, head8 and flop8 (clocks swapped) on both wrapper sets, ram8 under Icarus | | 28 passed (7 runs of 4 cases and power-up) |
| model group, ram8 on both wrapper sets and under Icarus | | 3 passed (power-up), 3 failed |
| clear_faults.sh | | 6 passed |
| total | 184 passed, 0 failed, 3 min 47 s | 228 passed, 3 failed, 9 min 31 s at a load average near 14 |

Nothing else in the project was run. The delay covers one or two clocks only, so a bit that resolves a third clock late (routing skew on top of a late capture) is not modelled.
