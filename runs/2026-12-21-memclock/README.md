# Memory clock closure, 2026-12-21

The first full-size run missed the memory clock on every seed (80 to 82 MHz
against 135 MHz), while every other clock met. We closed it in six steps, each
found from the critical path of the previous place and route. These runs were
made on working trees between commits 37df1ad and 0473ff8, and their folders
are not kept. The figures that count are those of the full-size run on
0473ff8 (`runs/2026-12-21-fullsize`).

## Causes and fixes

- The field writer decided its pop from the capture FIFO in the same clock as
  a burst-length subtract, the bridge's full flag and the FIFO's RAM output
  (4.26 ns clock-to-out, 11 ns in all). Capture words now land in a flop
  first, burst figures are registered a clock ahead, and a two-entry stage
  sits in front of the bridge.
- The read space of each bridge decoded a Gray pointer, formed the used count
  and the free space in one clock (8.75 ns). The writer's count is now a flop
  against a read pointer decoded a clock later, which can only make the free
  space look smaller. Both are held at 0 while the side is closed, so no value
  from before a clear is seen after the reopen.
- The read reservation waited on the command FIFO's empty compare. A copy of
  the head length one clock old now reads 0 when there was no head.
- The write FIFO's RAM output fed the arbiter's data multiplexer directly.
  The bridge's write FIFO now keeps its head word in a flop (`HEAD_REG`).
- Each FIFO side's open flag took two logic levels before a six-way
  multiplexer in the channel. Open is now one flop ANDed with the far request,
  and the channel keeps one-hot copies of the winning and bursting port.
- The write-done pulse was decoded from the next-command logic, and Gray
  decodes were built as ripple chains. Both now come from registers or a
  plain XOR reduction.

## Memory clock, MHz

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First full-size run | 80.9 | 82.2 | 80.6 | 80.4 |
| Field writer registered | 114.3 | | | |
| Bridge read space and command FIFO | 126.7 | 130.1 | 140.4 | 125.5 |
| Write FIFO head register | 140.1 | 131.7 | 134.9 | 135.8 |
| Open flag and one-hot port, write-done, Gray decode | 145.2 | 143.3 | 144.6 | 142.3 |

The field writer alone went from 98.0, 89.9 and 93.7 MHz to 190.8, 184.9 and
182.5 MHz out of context on seeds 1 to 3 (`flow/ooc_fieldwriter.sh`, target
180 MHz).

## Checks

- The open-flag and one-hot changes were compared with the previous RTL in a
  bounded formal run of 40 and 44 steps, which failed on a planted fault. That
  run is not part of the flow.
- A head register on every RAM FIFO also closed timing but changed the frame
  repeat and drop pattern between the two wrapper sets, so only the write FIFO
  has it.
- The unit suites of the FIFO, memory and capture blocks and the top-level
  testbench passed after the last step.
