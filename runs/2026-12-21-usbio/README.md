# USB flags and SDRAM DQ enables in I/O registers, 2026-12-21

We ran `make synth route` and then `SEEDS=1 RUN_NAME=usbio flow/fullsize.sh` on commit e2c469d with no local changes. The same commands on commit 5761923, which differs only in a comment of `host_top` and in a check of `flow/synth.sh` that passes here, gave the same figures. Seed 1 met every clock (mem_clk 153.37 MHz, core_clk 68.16 MHz, vid_clk_aligned 105.86 MHz, vin_clk 134.37 MHz, usb_clk 75.94 MHz), the bitstream packed, the 260 crossings and 14 gate enables passed, and the skew report passed:

```
report_skew: 62280 timed endpoints, worst setup 0.761 ns, worst hold 0.172 ns with clock skew
```

The worst hold is on the clock enable of a trace ring RAM in the host domain, 0.172 ns against 0.183 ns in `runs/2026-12-21-skew`. `make checks` passed on the same netlist and route.

## Cause

The I/O budgets of `runs/2026-12-21-skew` showed three misses on seed 1. TXE# and RXF# fed the bus logic of `host_top` straight from their pads, and TXE# reached the transmit FIFO's carry chain 10.070 ns after its pad cell. The DQ enable of each SDRAM channel was one fabric flop driving the T inputs of 32 pads through an inverter, 4.702 ns to the farthest pad of channel A. The forwarded SDRAM clocks had no FREQUENCY.

While reading the routed netlist for the USB inputs we found that every DELAYG in `SCLK_ZEROHOLD` mode was built with `DELAY.DEL_VALUE` 0. Synthesis writes the default `DEL_VALUE` on the cell and nextpnr lets it override the tap count of the mode, so video in and the USB inputs had no input delay while their budgets counted 2.5 ns.

## Fix

- `host_top` registers RXF#, TXE# and the read data in the pins' I/O registers and acts on them one clock later. A read byte whose RXF# was high is dropped, and WR# is low on every other edge at most, with the byte held on the pins and offered again until TXE# was low at its edge. Replies leave at up to 30 MB/s, half the former rate. Requests still arrive at 60 MB/s.
- `flow/synth.sh` marks the USB input registers and copies each channel's DQ enable into the tristate register of each DQ pin, with the inverter ahead of the copies. All 64 DQ pads of the routed design take T from IOLTO of a `TSREG`.
- The shell gives every input delay as a tap count, 59 for video in and 127 for the USB inputs. The configuration shows `DELAY.DEL_VALUE` 0111011 on 20 pins and 1111111 on 74.
- `flow/pinplan.py` writes FREQUENCY 135 MHz for `sda_clk_shifted` and `sdb_clk_shifted`.

| Budget (ns) | Before (`runs/2026-12-21-skew`, seed 1) | After (this run, seed 1) |
|---|---|---|
| USB TXE# input setup | -2.760 | 6.201 |
| USB RXF# input setup | -0.948 | 6.201 |
| USB data input setup | 3.389 | 6.201 |
| USB input hold | 2.415, with a 2.5 ns delay that was not built | 1.063 |
| SDRAM A DQ enable setup | -0.480 | 3.009 |
| SDRAM B DQ enable setup | 0.418 | 3.009 |
| video in setup | 2.750 | 3.859 |
| video in hold | 2.032, with a 2.5 ns delay that was not built | 0.886 |
| forwarded SDRAM clocks with a FREQUENCY | 0 of 2 | 2 of 2 |

The after figures use the routed insertion of `skew-seed1.md`, the database figures of the I/O registers (IREG setup 0.317 and hold 0.258, TSREG clock to IOLTO 0.763) and the assumptions listed in `fpga/README.md`.

## Checks seen failing

- The host unit suite failed on three faults planted in `host_top` by hand: a refused byte dropped (`tx_waiting` tied low), reads pushed whatever RXF# showed, and WR# low on consecutive edges. They ended with 14, 15 and 16 failures. WR# lowered together with `usb_d_oe` failed the new check of the enable on the clock before (85 times). With TXE# never high the suite failed on its count of refused writes.
- The top-level case `usb_flag_phases` failed with WR# low on consecutive edges (wrong reply bytes from the first register read) and with the stall patterns replaced by none (`TXE# never rose on a write at some phase`).
- `check_constraints.py` failed on the LPF of commit 911bc86 (`clock sda_clk_shifted: no FREQUENCY`, the same for B) and, with `sdb_clk_shifted` taken out of its table, on `clock sdb_clk_shifted: not in the clock table of this check`.
- The I/O register marking failed on the old netlist, where `usb_d` feeds the receive FIFO (`usb_d[0] does not reach exactly one register`), with `usb_d` added to the tristate pins, whose output registers have their own clock enable (`usb_d[0] has I/O registers with different clock enables`), and with a clock enable added to the DQ enable flop of channel A, whose pins' output registers have none (the same line for `sda_dq[0]`).

The faults were applied to copies of the tree outside the repository and are not kept.

## Not checked

- Only seed 1 was routed. Seeds 2 to 4 were not run again.
- The DELAYG tap step has no figure in the database, so the 59 and 127 tap delays stay assumed at 23 to 28 ps a tap, as for the SDRAM read data.
- A bridge that answered TXE# in its own clock could write every clock. We found no scheme with a registered TXE# that writes on two edges in a row without losing, repeating or reordering a byte when TXE# is high for one clock, so the halved reply rate is the cost of the fix.
- The top-level testbench fails 12 cases (`reg_*_clock_stop_in_access` and `underflow_resync_long_stall` on several sets) both here and on commit 911bc86 before these changes. They are not addressed here.
