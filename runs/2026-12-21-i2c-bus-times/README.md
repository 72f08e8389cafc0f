# I2C bus times, 2026-12-21

The quarter-bit master held SDA a quarter after SCL fell and kept SCL low for
two quarters, so tLOW and tVD;DAT were tied at two to one. With ideal pins,
fast mode at 74.25 MHz left tLOW 20 ns above 1.3 us and the FPGA reset
divider left tVD;DAT 10 ns under 3.45 us. Counting the rise and fall times,
no quarter length meets both in fast mode.

A first rework stepped in eighths (hold one step, low four, high four). Its
arithmetic assumed a released line reaches 0.7 VDD one rise time after the
release. The testbench lines, merged from the rise-time work, charge from
0 V and reach VIH after 1.421 rise times, and the unit suite then reported
at the reset divider of 113 on 54 MHz:

```
  bus timing at 47.429 us: tVD;DAT 3513.5 ns, limit 3450.0 ns
```

The master now steps in tenths (hold one step, low five, high five, START and
STOP fifteen), reads both pins through a five-sample spike filter and
follows a second master on SCL. The specification derives the divider ranges
and the margins, and the reset divider is 91.

```
make lint
make unit-i2c
make -C tb test JOBS=4
bash tb/xcheck/run.sh
JOBS=4 bash tb/coverage/run.sh
yosys -p "read_slang --top i2c_master rtl/wrap/fpga/vpu_sync.sv rtl/wrap/fpga/vpu_clk_gate.sv rtl/core/i2c_master.sv; synth_ecp5 -nowidelut -top i2c_master -json i2c.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 74.25 --placer static --seed N --json i2c.json
```

| Figure | Quarter-bit master (dbc3d8e) | Tenth-bit master (204394f) |
|---|---|---|
| `i2c_master` alone, synth_ecp5 | 250 LUT4, 44 CCU2C, 122 FF | 255 LUT4, 44 CCU2C, 131 FF |
| `i2c_master` alone, out of context, seeds 1, 2, 3 | 88.1, 94.0, 97.0 MHz | 83.4, 89.0, 85.8 MHz |
| Smallest margin of the specification's arithmetic | 1.5 % (tLOW, fast mode, 74.25 MHz, ideal pins) | 9 % (tVD;DAT, reset divider, 54 MHz, rise and fall counted) |
| `make unit-i2c` | 66 passed (README, 5e44032) | 78 passed, 0 failed |
| I2C cases of `make -C tb test` | passed, ideal lines (README, 5e44032) | 16 passed, lines rising over 1000 and 300 ns |
| Four-state run | 0 unknown (README, cedccf5) | 0 of 334,673 and 334,671 samples unknown |
| Line coverage of `i2c_master.sv` | 83.3 % (tb/README.md) | 84.5 % (total 96.1 %) |

The top-level I2C cases at 54 MHz measured, for example:

```
PASS fpga/i2c_write_read_standard  divider 71, rise time 1000 ns, tLOW 7995 ns, tHIGH 6685 ns, tSU;DAT 5256 ns, tHD;DAT 2741 ns, tSU;STO 8106 ns, tBUF 20208 ns
PASS fpga/i2c_write_read_fast  divider 19, rise time 300 ns, tLOW 2186 ns, tHIGH 1887 ns, tSU;DAT 1406 ns, tHD;DAT 780 ns, tSU;STO 2314 ns, tBUF 7032 ns
```

`make -C tb test` on 204394f gave 487 passed and 27 failed. Every failure is
a case merged with the rise-time work (`reg_*_clock_stop_in_access`,
`trace_*_status_sequence`, `underflow_resync_long_stall`), whose commits
record that they fail on the main line. The coverage run shows the same
cases and the known seed-3 assertion. `make faults`, the full-size flow and
CI were not run. The benches model no fall time and their master reads a
rising line at VIH, so the shortest tHIGH, tSU;STA and tSU;STO of the
arithmetic are not simulated.
