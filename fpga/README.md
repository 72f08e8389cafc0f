# FPGA prototype

The prototype runs `vpu_top` unchanged on an LFE5U-85F, speed grade 8, in the CABGA381 package. The shell `vpu_fpga_top.sv` adds only what the board needs: two PLLs, the reset gate, the I/O buffers, the fixed input delays and the DDR output cells. The subsystem is built with the FPGA wrapper set and the full-size raster. The only parameter that differs from silicon is `SDRAM_READ_DELAY`, which the shell sets to 5 because the SDRAM read data passes an input delay (see I/O timing).

## Clocks

Both PLLs take the 27 MHz reference from pin A19 (URC_GPLL1T_IN).

| Net | Domain | MHz | Source | Users |
|---|---|---|---|---|
| `vin_clk` | capture | 74.25 | PCLKT0_0 pin, no PLL | capture logic |
| `core_clk` | core | 54 | PLL_SYS CLKOS3, 540 / 10 | core logic |
| `mem_clk` | memory | 135 | PLL_SYS CLKOP, 540 / 4 | memory logic, PLL_SYS feedback |
| `sda_clk_shifted`, `sdb_clk_shifted` | memory pins | 135 | PLL_SYS CLKOS, CLKOS2 | SDRAM clock ODDRX1F only |
| `vid_clk_aligned` | output | 74.25 | PLL_VID CLKOS, 594 / 8 | output logic through `vpu_clk_div2` |
| `vid_clk_fast` | output pins | 148.5 | PLL_VID CLKOP, 594 / 4 | video clock ODDRX1F only, PLL_VID feedback |
| `usb_clk` | host | 60 | PCLKT6_0 pin, no PLL | host logic |

PLL_SYS runs its phase detector at 27 MHz with a feedback divider of 5 on CLKOP, so the VCO sits at 540 MHz. PLL_VID needs 27 MHz x 11 / 2, which no integer feedback divider gives at 27 MHz. The reference is therefore divided by 2, and the feedback divider of 11 on CLKOP puts the VCO at 594 MHz. CLKOS of PLL_VID has its phase at the divider origin, so it is edge-aligned with CLKOP.

Both output standards use these clocks: 1080p50 only lengthens the line from 1100 to 1320 output clocks, which the formatter selects at each frame start. No fabric flop runs at 148.5 MHz. The output logic runs at 74.25 MHz, and the 20 ODDRX1F cells of the video port send `vout_pix0` in the first half of each cycle and `vout_pix1` in the second. The forwarded 148.5 MHz clock leaves through its own ODDRX1F with D0 = 0 and D1 = 1, so its rising edge falls in the middle of each pixel.

Every clock has a FREQUENCY constraint in `vpu.lpf`, the forwarded SDRAM clocks and `vid_clk_fast` included. The skew report takes the period of each PLL output from the PLL's dividers and fails when a FREQUENCY disagrees with it.

### Clock skew

nextpnr-ecp5 0.11.1 gives the clock network no delay. Its timing analyser starts each path at the clock-to-out of the launching register and ends it at the setup or hold figure of the capturing one, with no clock routing on either side (`walk_forward` and `walk_backward` in `common/kernel/timing.cc` of the nextpnr source). `Context::getNetinfoRouteDelay` returns zero for every net on the ECP5 global network (`common/kernel/context.cc`), and the SDF is written through the same call. On seed 1 of `runs/2026-12-22-fullsize` (`make fullsize` on a clean clone of commit 2422481) all 27,662 arcs from a DCC output to a clock pin in `vpu.sdf` read `(0:0:0)`, and every critical path in the log begins with the clock-to-out of its source. Only the short nets from a PLL output or a clock pad to its DCC carry a delay there (0.15 ns and 0.25 ns).

`flow/report_skew.py` therefore takes the insertion delay of every clock pin from the routed netlist:

- It walks each clock net from the sink's pin wire back to its DCC, and the net in front of the DCC back to the PLL output or the clock pad, adding the delay of every pip on the way. The global router binds the branch and spine wires of each tile without a pip, so such a wire is joined to the tap or spine wire of the same name that drives it.
- A pip takes the delay of its class in the Trellis timing database for speed grade 8 (`interconnect.json`), times 1.1 plus the fanout adder, which is how nextpnr builds its own chip database. A pip of no class takes 50 ps, nextpnr's default. No pip of the global network (DCC output, quadrant clocks, spines, branches) has a class in the database, so each of those counts 50 ps.
- A clock pad adds the PAD to PADDI delay of its I/O standard (`PIO:IOTYPE=LVCMOS18` or `LVCMOS33` in `cells.json`). The DCC has no entry and counts as zero, as in nextpnr.
- I/O registers take the database figures of `IOLOGIC:MODE=IREG`, `OREG` and `TSREG` instead of nextpnr's fixed 0.5 ns clock-to-out and 0.1 ns setup.

Every register then launches at its own insertion plus its clock-to-out, and every endpoint is checked against its own insertion, early launch against late capture for hold and the reverse for setup. Slices take the larger of the two figures of their SETUPHOLD entry for both checks, as in the crossing report, because the database lists 0 ns setup and 0.196 to 0.232 ns hold for the slice registers.

Related clocks are outputs of one PLL whose phase the design relies on, as the specification's clock table gives them: `vid_clk_aligned` with `vid_clk_fast`, and `mem_clk` with each forwarded SDRAM clock. The core clock shares PLL_SYS with `mem_clk`, but the architecture treats the two as asynchronous. Their edges follow from the dividers and phases in the routed netlist. A path from `mem_clk` to a forwarded clock gets 5.556 ns for setup and -1.852 ns for hold, and one from `vid_clk_aligned` to `vid_clk_fast` gets 6.734 ns and 0 ns. No fabric register is clocked by `vid_clk_fast` or by a forwarded SDRAM clock, so these pairs have no register path, and their skew at the I/O cells enters the budgets below. All other pairs of domains are asynchronous and belong to the crossing check.

The report fails on any negative setup or hold slack, on a clock pin that it cannot trace to a PLL or clock pad, and on a domain with no register path. Seed 1 of the release 6.1 run (`runs/2026-12-23-release6.1-fullsize/skew-seed1.md`, `make fullsize` on a clean clone of commit aaabd49) gave:

| Domain | Insertion (ns) | Skew (ns) | Setup slack, without and with skew (ns) | Hold slack, without and with skew (ns) |
|---|---|---|---|---|
| capture (`vin_clk`, from the pad) | 1.645 to 1.821 | 0.176 | 4.941, 4.839 | 0.359, 0.257 |
| core | 0.400 to 0.484 | 0.084 | 4.816, 4.805 | 0.201, 0.275 |
| memory | 0.400 to 0.484 | 0.084 | 0.821, 0.811 | 0.359, 0.349 |
| output | 0.400 to 0.484 | 0.084 | 3.531, 3.521 | 0.359, 0.349 |
| host (`usb_clk`, from the pad) | 1.421 to 1.554 | 0.133 | 3.159, 3.100 | 0.147, 0.172 |

Every slack stays positive. The worst hold with skew is 0.172 ns on seeds 1 and 2, at the read enable (CEB) of a ring RAM of the capture trace unit, which the host reads through `ring_re`. On seed 3 it is 0.257 ns on registers of the capture domain, and on seed 4 it is 0.254 ns at a read address input of the same ring. On all four seeds of the run the insertion figures are the same, because every sink of a clock reaches it through the same kinds of pip. The worst setup with skew is 0.811, 1.260, 0.768 and 0.820 ns on seeds 1 to 4, all on memory paths. Run again on the routed seed 1 of release 1.0 with `mem_clk` raised to 160 MHz (`--lpf tests/cases/skew/mem_clk_160.lpf`), the report fails with a setup slack of -0.175 ns and flags the FREQUENCY that disagrees with PLL_SYS.

The skew found here is only the difference in pips between sinks. The delay of the global network's own buffers is in neither the database nor nextpnr, so silicon skew from the spines and branches is not in these figures. The hold slack left with skew, 0.172 ns at worst over the four seeds of release 6.1, is the margin for it. The I/O budgets below therefore use the routed insertion only as a lower bound and keep an assumed upper bound.

## Reset

`arst_n` is the reset pin ANDed with the lock outputs of both PLLs. It is asserted asynchronously in every domain and released by that domain's own `vpu_reset_sync`, so a PLL that loses lock resets the whole subsystem. The Reset plan section of the specification lists every synchronizer. Fifteen of them take `arst_n` straight (the three capture resets, memory, core and output, the four power-on resets of the FIFO clear handshake in memory, core and output, host and the four trace units). The output's power-on reset also holds the STANDARD register and the formatter's standard in use, which an output SOFT_RESET leaves alone, and the two SDRAM pin resets take the memory reset. The memory power-on reset has two copies, one for the bridges of channel B by the right edge and one for every other memory side of a FIFO, because a single net through its inverter in the centre of the device missed the memory clock at CI size. The shell has no other reset logic.

## Pins and banks

The pin plan is generated by `flow/pinplan.py` from the Trellis I/O database, which writes both `vpu.lpf` and `doc/pinout.rst`. The CI checks that both files match what the script writes, so neither is edited by hand.

| Bank | Edge | VCCIO | Use | Used | Bonded |
|---|---|---|---|---|---|
| 0 | top left | 1.8 V | video in (20 data, clock on PCLKT0_0), I2C | 23 | 27 |
| 1 | top right | 1.8 V | video out (20 data, clock), reference, reset | 23 | 33 |
| 7 | left | 3.3 V | SDRAM A data | 32 | 32 |
| 6 | left | 3.3 V | SDRAM A command and address but CKE, 9 USB pins (clock on PCLKT6_0) | 33 | 33 |
| 8 | bottom | 3.3 V | configuration flash, 5 USB pins, SDRAM A CKE | 6 | 13 |
| 2 | right | 3.3 V | SDRAM B data | 32 | 34 |
| 3 | right | 3.3 V | SDRAM B command and address | 25 | 33 |

The design uses 174 of the 205 user pins. Bank 8 gives only D4 to D7, CS1N and WRITEN. The SPI flash needs SN/CSN and D0 to D3 for configuration, and the hold and daisy-chain pins are left alone. The WRITEN pin sits in a tile whose I/O cell has neither an input delay (ecppack rejects DELAYG there) nor registers, so it carries the SDRAM A clock enable, which rises once after initialisation and never changes in operation. This moves one SDRAM A pin off banks 6 and 7, still at 3.3 V and still on the left half of the device.

## I/O timing

nextpnr does not time paths to and from pins, so each port has a budget here. Device figures come from the Trellis timing database for speed grade 8 (db, the `cells.json` entry named in the first table). Clock insertion and fabric routes come from the skew report of seed 1 (r, `runs/2026-12-23-release6.1-fullsize/skew-seed1.md`, `make fullsize` of the release 6.1 run on a clean clone of commit aaabd49). Figures marked (a) are assumed from typical parts and must be replaced by the board and device data before a board is built. The database has no figure for the global clock network, the DCC, the PLL outputs or the DELAYG tap step, so those stay assumed. Every margin must stay positive, and those that are not are listed under Known misses.

| Item | ns | Source |
|---|---|---|
| LVCMOS18 pad in, out, enable (PAD to PADDI, PADDO to PAD, PADDT to PAD) | 1.145 to 1.237, 1.441 to 1.734, 1.750 to 2.027 | db `PIO:IOTYPE=LVCMOS18` |
| LVCMOS33 pad in, out, enable | 0.921 to 0.970, 1.819 to 2.193, 2.113 to 2.542 | db `PIO:IOTYPE=LVCMOS33` |
| output register, CLK to IOLDO | 1.018 | db `IOLOGIC:MODE=OREG` |
| input register, DI setup and hold | 0.317, 0.258 | db `IOLOGIC:MODE=IREG` |
| ODDRX1F, CLK to IOLDO | 0.739 to 0.743 | db `IOLOGIC:MODE=ODDRX1F` |
| fabric register requirement, taken for setup and hold | 0.232 | db `SLOGICB`, DI and M |
| clock pad to any register through the primary clock, upper bound | 3.5 | (a) |
| input delay of 59 and of 127 taps, at 23 to 28 ps a tap | 1.35 to 1.63, 2.9 to 3.5 | (a) |
| skew between two PLL outputs at their I/O cells beyond the routed pips, phase error and duty cycle included | 0.3 | (a) |

The routed clock insertion counts each global pip at 50 ps (see Clock skew), which is surely short of the silicon figure. We therefore use it only where a short clock is the worse case, and keep the assumed 3.5 ns as the upper bound.

Every input delay is set in the shell by its tap count with `DEL_MODE` USER_DEFINED. Synthesis writes the default `DEL_VALUE` of 0 on every DELAYG, and nextpnr takes that value ahead of the tap count of a named mode, so the `SCLK_ZEROHOLD` delays that the shell used to ask for were built with no delay at all. The routed designs that we checked from before commit 5761923 show `DELAY.DEL_VALUE` 0 on all 20 video and 10 USB inputs, so the earlier hold margins of both ports counted 2.5 ns that the bitstream did not have. Video in now takes the 59 taps that nextpnr gives `SCLK_ZEROHOLD`, and the USB inputs take 127 (`DELAY.DEL_VALUE` 0111011 and 1111111 in the configuration of the routed seed 1).

### Video in

74.25 MHz, period 13.468 ns. The receiver clock reaches the capture registers through PCLKT0_0 and the global network with no PLL. Each data pin passes a delay of 59 taps into a fabric register (the capture registers and the capture trace probe).

| Item | ns | Source |
|---|---|---|
| receiver clock to data, min and max | 1.0, 5.0 | (a) |
| clock pad to capture register, min and max | 1.719, 3.5 | r, (a) |
| data pad | 1.145 to 1.237 | db |
| input delay, 59 taps | 1.35 to 1.63 | (a) |
| delay cell to capture register, routed | 1.320 to 3.522 | r |
| setup margin, 13.468 + 1.719 - 5.0 - 1.237 - 1.63 - 3.522 - 0.232 | 3.566 | |
| hold margin, 1.0 + 1.145 + 1.35 + 1.320 - 3.5 - 0.232 | 1.083 | |
| hold margin without the delay | -0.267 | |

### Video out

148.5 MHz pixel rate, 6.734 ns a pixel. The 20 data pins leave ODDRX1F cells clocked by `vid_clk_aligned` and the forwarded clock leaves its own ODDRX1F clocked by `vid_clk_fast`, all at LVCMOS18 in bank 1. The two PLL outputs are edge-aligned, so the rising edge of the forwarded clock sits 3.367 ns from each data transition.

| Item | ns | Source |
|---|---|---|
| clock edge to pin, ODDRX1F and pad | 2.180 to 2.477 | db |
| spread between any two such pins | 0.297 | db |
| `vid_clk_aligned` at the 20 data cells, `vid_clk_fast` at the clock cell | 0.450, 0.450 | r |
| skew of the two clocks beyond the routed pips | 0.3 | (a) |
| serializer setup and hold | 1.0, 0.5 | (a) |
| setup margin, 3.367 - 0.297 - 0.000 - 0.3 - 1.0 | 1.770 | |
| hold margin, 3.367 - 0.297 - 0.000 - 0.3 - 0.5 | 2.270 | |

### SDRAM

135 MHz, period 7.407 ns. The forwarded clock leaves an ODDRX1F that leads `mem_clk` by 90 degrees (1.852 ns, set by `SDRAM_CLOCK_CPHASE`). A command launched by `mem_clk` is therefore taken by the SDRAM clock edge 5.556 ns later, and the edge before sits 1.852 ns ahead of the launch. Command, address, DQM and write data leave from I/O registers, the DQ enable leaves the tristate register of each DQ pin, and read data is captured in the I/O register of each DQ pin behind a fixed delay of 127 taps. Two outputs stay in the fabric. CS# is a constant, because every command of the controller has it low. CKE of channel A leaves a fabric flop, because its pin has no I/O registers, while CKE of channel B leaves an I/O register. It rises on the first clock after reset and the first command follows 100 us later, so its timing never enters the budget. Board flight is taken as equal for the clock and the command pins, so it cancels (a).

| Item | ns | Source |
|---|---|---|
| I/O register to pin, OREG and LVCMOS33 pad | 2.837 to 3.211 | db |
| forwarded clock edge to pin, ODDRX1F and pad | 2.558 to 2.936 | db |
| `mem_clk` at the SDRAM I/O cells, forwarded clock at its ODDRX1F | 0.450, 0.450 | r |
| skew of the two clocks beyond the routed pips | 0.3 | (a) |
| SDRAM input setup and hold tIS, tIH | 1.5, 0.8 | (a) |
| command and write setup margin, 5.556 + 2.558 - 3.211 - 0.3 - 1.5 | 3.103 | |
| command and write hold margin, 1.852 + 2.837 - 2.936 - 0.3 - 0.8 | 0.653 | |
| tristate register to pin, TSREG and LVCMOS33 enable | 2.876 to 3.305 | db |
| DQ enable setup margin at the first WRITE, 5.556 + 0.450 + 2.558 - 0.450 - 3.305 - 0.3 - 1.5 | 3.009 | |
| read data valid at the DQ I/O register, after the READ edge plus 3 cycles | 12.405 to 16.085 | |
| capture edge at CL + 2 after the same point, `mem_clk` insertion included | 15.265 | |
| read setup margin, 15.265 - 12.405 - 0.317 - 0.3 | 2.243 | |
| read hold margin, 16.085 - 15.265 - 0.258 - 0.3 | 0.262 | |

The read window uses tAC 5.4 ns, tOH 2.7 ns, 0.5 ns of flight each way and a delay of 127 taps of 25 ps that varies from 2.9 to 3.5 ns (all a), with the LVCMOS33 input pad and the input register figures of the database. All times count from the READ edge of `mem_clk` at PLL_SYS. The SDRAM clock edge that takes the READ reaches the SDRAM at 5.556 + 0.450 + 2.558 + 0.5 = 9.064 ns at the earliest and 9.442 ns at the latest. The data is valid at the FPGA pin from 9.442 + 14.815 + 5.4 + 0.5 = 30.157 ns to 9.064 + 22.222 + 2.7 + 0.5 = 34.486 ns, and at the I/O register from 30.157 + 0.970 + 3.5 = 34.627 ns to 34.486 + 0.921 + 2.9 = 38.307 ns. The capture edge arrives at 37.037 + 0.450 = 37.487 ns. The table counts all three from the READ edge plus three cycles (22.222 ns).

Before the read data moved into the I/O register, the controller took it in a fabric flop at CL + 1, 2.64 ns before the window opened. A larger clock lead cannot buy that time, because it shortens the command hold and the DQ enable setup. We therefore delay the data and take it one clock later. The read delay of the controller becomes 5 clocks from the READ at the pins to `dq_in_q`, against 4 in silicon, and the shell sets it through `SDRAM_READ_DELAY`. The FPGA variants of the top-level testbench read the value from the shell and build the SDRAM model with the same delay, so they run the logic that the bitstream runs. A longer delay would even out the two read margins, but 127 taps is the longest that the cell offers.

The DQ enable rises with the first WRITE of a burst and falls after the last one. Every burst opens and closes its own row, so between a read burst and a write burst the bus is idle for at least three clocks (PRECHARGE, tRP and tRCD against the last read data), and after the last WRITE the next read data is at least eleven clocks away. Only the turn-on has a one-cycle budget. The turn-off reaches the pins no earlier than a change of the data pins (2.876 against 2.837 ns from the clock at the I/O cell), so the last word is held as any command. The enable is copied into every pin's tristate register from the controller's `s1_write` through one inverter, a path of one `mem_clk` period that nextpnr and the skew report time with the other memory paths (worst setup with skew 0.811 ns on seed 1).

### USB bridge

60 MHz, period 16.667 ns. The bridge's clock comes in on PCLKT6_0 with no PLL. Data, RXF# and TXE# pass a delay of 127 taps into the input registers of their pins, and `host_top` acts on them one clock later (see the specification's host bridge). `usb_rd_n`, `usb_wr_n`, `usb_oe_n` and the eight data outputs leave from I/O registers (see I/O registers below). Flight is the same for the clock and for the inputs, so it cancels on the inputs and counts twice on the outputs.

| Item | ns | Source |
|---|---|---|
| bridge clock to output, min and max | 1.0, 7.15 | (a) |
| setup and hold required by the bridge | 8.0, 0 | (a) |
| board flight each way | 0.5 | (a) |
| clock pad to an I/O register, min and max | 1.471, 3.5 | r, (a) |
| data pad | 0.921 to 0.970 | db |
| input delay, 127 taps | 2.9 to 3.5 | (a) |
| input setup margin, 16.667 + 1.471 - 7.15 - 0.970 - 3.5 - 0.317 | 6.201 | |
| input hold margin, 1.0 + 0.921 + 2.9 - 3.5 - 0.258 | 1.063 | |
| output setup margin, 16.667 - 0.5 - 3.5 - 1.018 - 2.193 - 0.5 - 8.0 | 0.956 | |

The three inputs share one budget, because each ends in its own I/O register. Without the delay the input hold margin would be -1.837 ns. A shorter delay of 59 taps would leave -0.487 ns of hold against the assumed 3.5 ns clock, so the USB inputs take the longest one, which the 16.7 ns cycle has room for.

The data enable `usb_d_oe` drives eight pins from one fabric flop. It is set in the idle turnaround clock, one clock before the first byte and WR#, so its path has two periods. The USB models of the top-level testbench and of the host unit suite fail on a WR# low without `usb_d_oe` high on the clock before. The report puts the enable at the pads' T inputs 2.892 to 3.722 ns after the clock pad, with the flop's routed clock insertion in it. We take that insertion as the earliest of the `usb_clk` net (1.421 ns), which can only lengthen the route part. With the assumed 3.5 ns clock in its place the margin is 33.333 - 0.5 - 5.801 - 2.542 - 0.5 - 8.0 = 15.990 ns. It falls with the last WR#, and the bus then stays idle for a turnaround clock before OE# lets the bridge drive. It is not placed in the pins' tristate registers, because the data output registers of the same I/O cells have their own clock enable and an I/O cell has one.

### I2C

SCL and SDA are open drain at LVCMOS18 in bank 0. Both are driven through their pads' enables from core flops and read back through two-flop synchronizers, so no pin has a setup or hold figure in the core clock. The master steps in tenths of a bit, each of `I2C_DIVIDER` core clocks, and the Bus times part of the specification's I2C master section gives every bus figure at the flops. Between the flops and the pins the enables arrive 5.940 to 7.095 ns after the core clock edge (r), and the pads add 1.750 to 2.027 ns (db), so SCL and SDA move by at most 1.432 ns against each other. The tightest bus figures at the specified dividers are fast-mode tLOW at 54 MHz, 159 ns above its limit, and fast-mode tVD;DAT at 74.25 MHz, 110 ns below its limit. The rise time is set by the board's pull-ups (a) and only lengthens tLOW, because tLOW ends when the rising edge crosses 30 % of VDD. The time the pad takes to pull the bus below 30 % of VDD (a) shortens it.

### Reference clock and reset

The 27 MHz reference enters on A19 (URC_GPLL1T_IN), which feeds PLL_VID directly (0.25 ns in the SDF). PLL_SYS sits in the lower-right corner and takes the reference through fabric routing, 4.471 to 5.088 ns in the SDF of seed 1. That delay only moves the phase of PLL_SYS against PLL_VID, whose domains are asynchronous to each other, but the fabric route adds jitter that the database does not give (a). The phase detectors run at 27 MHz and 13.5 MHz and the VCOs at 540 and 594 MHz, which we take to be inside the PLL's ranges (a).

`reset_n` is asynchronous. It reaches the LSR inputs of the 30 reset synchronizer stages of the release 6.1 run 2.782 to 5.326 ns after its pad (r), asserts every domain at once and is released by each domain's own synchronizer, so it has no setup or hold. A pulse must outlast the 2.544 ns spread (3.065 ns on the worst seed) of those routes plus the 0.567 ns minimum LSR width (db `SLOGICB`) to reset every domain, which a reset supervisor does by far (a).

### I/O registers

`flow/synth.sh` marks every register that drives an SDRAM or USB output pin, every register fed by an SDRAM DQ input or a USB input, and a copy of the DQ enable in every DQ pin, with `syn_useioff`. nextpnr then packs each one into the I/O cell of its pin and stops with an error if it cannot. A register that also feeds logic or another pin is copied once for each pin before marking (`usb_rd_n`, `usb_wr_n`, the DQM flop of each channel and the CKE flop shared by both channels). `sda_cke` is left out, because its WRITEN pin has no I/O registers. The copies are the same flop and change no function. The DQ pads take the inverse of the controller's `dq_oe`, so the script copies the enable flop once for each pin with its input inverted and its reset value set, and the one inverter moves ahead of the copies. nextpnr packs each copy as the pin's `TSREG` and drives the pad's T input from it (`TRIMUX_TSREG` IOLTO on all 64 DQ pads of the routed seed 1). The registers of one I/O cell share its clock enable, and nextpnr does not check that they agree, so the script fails when two of them use different enables. It also fails when one of these outputs is driven by logic instead of a register, when an enable is driven by neither a register nor its inverse, or when an input does not reach exactly one register. It writes the list to `ioregs.txt` beside the netlist.

### Known misses

None on any of the four seeds of `runs/2026-12-23-release6.1-fullsize`. The I/O cells of the SDRAM, video out and USB ports see the same clock insertion on every seed (0.450 ns from the PLLs, 1.471 to 1.520 ns from the USB clock pad), so their margins above hold for all four. The figures that take a fabric route change with the placement, and their worst seed is given here.

| Figure (ns) | Seed 1 | Worst of the four seeds |
|---|---|---|
| video in setup margin | 3.566 | 3.547 (seed 4) |
| video in hold margin | 1.083 | 0.941 (seed 3) |
| USB data enable setup margin | 15.990 | 15.955 (seed 2) |
| memory setup slack with skew, DQ enable path included | 0.811 | 0.768 (seed 3) |
| I2C movement of SCL against SDA | 1.432 | 1.514 (seed 4) |
| spread of the `reset_n` routes | 2.544 | 3.065 (seed 2) |

Every figure comes from the skew report of its seed. The report gives the enable arrival with the clock insertion of the `usb_d_oe` flop in it, and we take that insertion as the earliest of the `usb_clk` net in the report's clock table (1.421 ns on every seed).

## Floorplan

The architecture places capture at the top left beside bank 0 and the output at the top right beside bank 1. Controller and arbiter A run down the left edge and B down the right edge, the core fills the centre with its port FIFOs at the arbiter end, each trace unit sits beside its domain and the host bridge takes the lower-left corner. The pin plan (`doc/pinout.rst`) follows it. nextpnr-ecp5 reads no region constraints from an LPF, so `fpga/regions.py` applies them as a nextpnr Python hook.

The committed region set is empty. Every region needs the HeAP placer, HeAP alone costs the memory clock 11 to 22 MHz against the static placer, and no region gained enough to pay for that (see Results). The static placer already puts capture near bank 0, the output near bank 1 and each channel towards its own edge (`runs/2026-12-23-release6.1-fullsize/placement-seed1.png`, release 6.1). The placement picture of each full-size run shows where each domain's registers went (capture orange, core green, memory blue, output magenta, host brown, RAM cyan, multipliers red) and outlines every region in force.

### Regions

A region is a rectangle of tiles (x0, y0, x1, y1), both corners included, with y = 0 at the top edge. Logic tiles span x 2 to 124 and y 2 to 93, block RAM rows are y 22, 46, 70 and 82, and multiplier rows y 10, 34 and 58. Cells are picked by the prefix of their instance name under `vpu`. Every carry chain or distributed RAM takes the region of most of its members, because it is placed as one cluster.

| Region | Rectangle | Instances | Cells | Kept |
|---|---|---|---|---|
| `capture` | (2, 2, 62, 33) | `capture`, `capture_fifo`, `g_trace[0]` | 2,556 | no |
| `output` | (64, 2, 124, 33) | `output_unit`, `g_trace[3]` | 2,576 | no |
| `channel_a` | (2, 2, 41, 93) | `channel_a`, `g_bridge_a[*]`, `writer`, `g_trace[1]` | 13,563 | no |
| `channel_b` | (85, 2, 124, 93) | `channel_b`, `g_bridge_b[*]` | 6,265 | no |
| `core` | (26, 12, 100, 93) | `deinterlacer`, `mixer`, `control`, `frame_out`, `sdi_setup`, `g_trace[2]` | 25,773 | no |
| `host` | (2, 62, 41, 93) | `host` | 1,437 | no |

Each region was dropped for its own reason:

- `capture` gave 120.9 to 130.8 MHz on the capture clock, against 126.7 to 132.7 MHz from HeAP without regions, so it gains nothing.
- `output` raised the output clock from 104.7 to 106.4 MHz to 106.6 to 114.7 MHz. That clock already has 39 % of margin, and the memory clock pays more for the placer change.
- `channel_a` made the memory clock fail on three of four seeds. The release of `mem_rst_sync` then has to cross the die to the bridges on the left edge in one LUT level (7.69 ns on seed 3).
- `channel_b` made the memory clock fail on seed 2 (133.5 MHz), and seed 1 met with 1 MHz to spare.
- `host` made the host clock fail on two of four seeds. The combinational register read of the trace units then runs from the lower-left corner to the core trace unit and back (17.6 ns on seed 4).
- `core` crowded the routing. Seed 1 took 53 minutes and missed the memory clock (130.3 MHz) with the core clock down to 65.5 MHz, and seed 2 reached the 60-minute limit of `flow/pnr.sh` while routing, with 7,090 arcs left.

### Placer

`flow/pnr.sh` places with the static placer when no region is set and with HeAP otherwise.

- The static placer spreads cells with no regard to regions, and only its final legaliser moves them in. With all six regions the run was still legalising after 33 minutes and was stopped, while a whole run without regions takes 13 to 15 minutes.
- The annealing placer (`--placer sa`) started from a random placement and had an estimated wirelength of 2.69 million after 17 minutes, against about 0.25 million from HeAP. It was stopped.
- HeAP gives up on a cell after 10,000 tries on a design of this size. A few carry chains need more once a region exists, so the flow passes `--placer-heap-cell-placement-timeout 0`.
- The refinement after HeAP leaves 15 to 72 constrained cells just outside their regions. The pre-route step of `fpga/regions.py` moves each one back to the nearest free legal bel of its region, in about 2 s.
- With all six regions, with both channel regions, or with channel B beside capture, output and host, HeAP had not finished its first iteration when it was stopped after 2.5 to 22 minutes. Each region alone finished it in 26 to 97 s. The edge regions were enlarged from their first sizes (channels from 24 to 40 tiles wide, capture and output from 22 to 32 rows), because HeAP searches only half a region's size around a cell's spread position.

After routing, `flow/pnr.sh` runs `fpga/regions.py check` on the routed netlist and gives the run status 3 when any constrained cell lies outside its rectangle. `make fullsize` then reports the seed with the problem `regions`, and `make pack` stops.

### Selecting regions

`REGIONS` selects the set: `kept` (the default, the list `KEPT` in `fpga/regions.py`), `none`, `all`, or region names. `make route`, which CI runs, and `make fullsize` pass the same variable to `flow/pnr.sh`, so both use the committed set unless another is given (`make fullsize REGIONS="capture output"`). The set is part of the key of the place-and-route folder.

### Results

Fmax in MHz for seeds 1 / 2 / 3 / 4, with a star on a missed clock. Hold is the worst slack over all clocks. Placed wirelength is the last estimate of nextpnr's refinement, and routed pips count the programmable connections of every net but the global clocks. Run time is the wall time of nextpnr with four threads on a shared machine. Channel B and the core were run on seeds 1 and 2 only, and core seed 2 did not finish routing.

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

| Column | Commit | Command |
|---|---|---|
| Static | 9368570 | `REGIONS=none flow/pnr.sh <netlist> N`, whose nextpnr command is that of `runs/2026-12-21-fullsize-final`, with identical Fmax and hold |
| HeAP | e96126c | nextpnr as in `flow/pnr.sh` with `--placer heap --placer-heap-cell-placement-timeout 0` and no hook (`runs/2026-12-21-floorplan`) |
| Round 1 | 9368570 | `make fullsize REGIONS="capture output host channel_a" RUN_NAME=regions-round1` |
| Round 2 | e96126c | `make fullsize REGIONS="capture output" RUN_NAME=regions-round2` |
| Channel B | e96126c | `make fullsize REGIONS=channel_b SEEDS="1 2" RUN_NAME=regions-channel-b` |
| Core | e96126c | `make fullsize REGIONS=core SEEDS="1 2" RUN_NAME=regions-core` |

HeAP packs the design into about three quarters of the die. The memory clock's worst path then becomes the read of a bridge FIFO block RAM into a register some 30 rows away, where with the static placer it is the pick logic of arbiter A. The figures of release 1.0 are those of `runs/2026-12-22-fullsize`, and those of release 2.0, still without regions, those of `runs/2026-12-22-release2-fullsize`. The record of this comparison is `runs/2026-12-21-floorplan`. Its `placement-static-seed1.png` shows the committed seed, placed without regions, with the outlines of all six regions, and `runs/2026-12-21-regions-round2/placement-seed1.png` shows the same seed placed with the capture and output regions.

## Flow

| Target | What it runs |
|---|---|
| `make synth` | Yosys `read_slang` and `synth_ecp5 -nowidelut` of the shell and `rtl/files_fpga.f`, then the I/O register marking |
| `make pack` | nextpnr-ecp5 with the committed seed (`SEED` in the Makefile), then ecppack |
| `make checks` | pin plan regeneration, `check_constraints`, `check_clocks`, `check_crossings`, the merged-flop case |
| `make faults` | every active row of `tests/mutations/table.tsv`, each in its own copy of the tree |
| `make fullsize` | the committed seed and three others side by side, ecppack, crossings, gate enables, clock skew, figures and a record in `runs/` |
| `make budget` | the graphics unit and the keyer and blender out of context against `fpga/budget_baseline.tsv` |

Each stage writes to `build/<stage>/<key>/`, where the key is a hash of the names and contents of its inputs, the stage script and the tool version. A stage whose key already has a result is not run again, so a fresh checkout with the build cache reuses every result, and any edit to an input reruns exactly the stages below it. A stage builds in `<key>.tmp.<pid>`, and a run that finds a live process building its key waits for that result instead of building it a second time. Place and route runs with the static placer, or with HeAP when a region set is given (see Floorplan), and writes a routed JSON, an SDF and a JSON report. No option that lets timing fail or leaves ports unconstrained is used.

## Checks

Each check fails when its input is missing or cannot be parsed.

- `check_clocks.py` traces every flop, RAM, multiplier and I/O register clock pin of the synthesized netlist back through buffers. It fails unless the source is a PLL output or a top port on a PCLK or PLL input pin. It also finds every clock-gate enable register by its name (`*gate_en`) and fails when there is none or when a flop of the same clock takes one as its data, because such a registered copy would open the gated flops one clock after the silicon gate. A synchronizer of another clock that samples an enable as a level is a crossing, judged by `check_crossings.py`.
- `report_skew.py` runs in `make fullsize` on each routed seed and writes `skew-seed<N>.md` beside the run record. It adds the routed clock insertion of every clock pin to nextpnr's SDF figures and fails the seed on a negative setup or hold slack within a clock or between related clocks, on a clock pin it cannot trace, on a FREQUENCY that disagrees with its PLL, and on a falling-edge register, which it does not time (see Clock skew). It also lists the clock insertion and routed input paths of every port for the I/O budgets. Each arrival keeps at most 32 launching registers, the first 32 by name, and endpoints of equal slack are ordered by endpoint and then launching register name, so the report is the same on every run over one routed design. Before this rule the launching register of the first setup row changed with `PYTHONHASHSEED` (three different reports from seeds 1 to 4 on one routed design), because the kept registers depended on the order in which a Python set was visited. Six seeds now give byte-identical skew, crossing and gate reports.
- `report_gates.py` runs in `make fullsize` on each routed seed. It lists every gate enable register with its fanout and its worst routed path to a register of its own domain, and fails the seed when one misses its clock.
- `check_constraints.py` needs a LOCATE and an IO_TYPE for every top port bit, the IO standard of its bank, each interface on its banks, the clock pins on their PCLK and PLL sites, no bank 8 configuration pin, and a FREQUENCY at its specified value for every clock. It takes the clocks from the netlist (every PLL output and the source of every clock pin) and fails on one that is missing from its own table.
- `check_crossings.py` propagates arrival times from the SDF through the routed netlist and lists every register input reached from another clock domain or from an asynchronous pin. It knows the method of a crossing only by its mark, described below, and the pair of domains must allow that method in the architecture's crossing table. Gray buses, FIFO storage and payloads are bounded by the smaller of the two clock periods, for the largest delay and for the skew within the bus. The delay is the source clock-to-out plus interconnect and any logic on the way.

### Crossing marks

Every register of a crossing is made in an always block that carries the attribute `vpu_crossing`, with the kind as its value. Synthesis keeps an always block's attributes on every flop it makes from it, through `read_slang` and `synth_ecp5`, while the net names of many registers are lost (a trace unit's held record keeps none). An attribute on a declaration stays only on the net name, so it is not used. The flop storage of a `vpu_dcfifo` is a packed array, because a memory that synthesis maps to flops loses the attribute. The `vpu_sync` wrapper takes its mark from its `CROSSING` parameter, which is `synchronizer` unless set.

| Mark | Sits on | Rule |
|---|---|---|
| `synchronizer` | both stages of a `vpu_sync`, judged at the first | one bit for each source domain and instance, first stage feeding only its own second stage, input taken straight from a register |
| `FIFO clear` | `vpu_sync` of a `vpu_fifo_clear` | as a synchronizer |
| `Gray pointer` | `vpu_sync` of a `vpu_dcfifo` pointer | as a synchronizer but any width, bounded |
| `Gray code` | `vpu_sync` of a trace unit's state code and acknowledge | as a synchronizer but any width, bounded |
| `reset synchronizer` | both stages of a `vpu_reset_sync` | |
| `register payload` | request registers of a `vpu_reg_slave` (taking) and its acknowledge payload (launching) | bounded |
| `trace payload` | trace request settings (launching) and trace record (taking) | bounded |
| `FIFO storage` | `slots` of a flop `vpu_dcfifo` (launching) | bounded |
| `FIFO RAM`, `trace ring` | registers that drive the read address of a dual-clock block RAM | every driver carries the same RAM mark |

A register that takes a crossing is judged by its own mark. Without one, every register that launches the crossing must carry the same launching mark, and otherwise the crossing is unsynchronized. So a register added beside a payload is never trusted because of the module it sits in. Only a Gray mark allows several bits from one source domain into one synchronizer, because the check cannot tell a Gray bus from a bus of levels with unbounded skew between them. A reset synchronizer takes one asynchronous reset on both stages and is not counted in bits. The check also fails on a mark of an unknown kind, on a mark on a cell that is not a register, and on a netlist without marks. It was seen failing on the five-bit trace synchronizer of the old status and on an unmarked register added to `trace_request` (`runs/2026-12-21-trace-crossings`).

### Merged flops

Yosys `opt_merge`, which runs inside every `opt` of `synth_ecp5` and once more after flop legalization, merges cells of equal type, parameters and inputs. It never compares attributes. The kept cell keeps only its own attributes and `src`, and the output of the dropped one is joined to its output. Two identical flops of different blocks can therefore end as one flop that carries the mark of one block or no mark at all, while the other block's crossing rests on it. The `keep` on `vpu_reset_sync` only stops two kept cells from merging, and an unmarked flop with the same inputs is still folded into one.

The synthesis script therefore runs a second Yosys beside the main one. It repeats the same commands up to `map_luts` and writes `flops.json`, every flop with the net names on its output. Every flop merge is made by then, and the name of a dropped flop's register stays on the kept flop's output. abc9 drops many of these names later, so they cannot be taken from the final netlist, and writing the listing inside the main run changed the LUTs of its netlist. The main netlist is byte-identical to the one written without the listing.

For each flop, the check matches the names on its output against the registers of `registers.json`. It reports every marked flop that holds registers of more than one block (instance), and fails unless every one of those registers carries the same mark and the flop carries it too. It also fails when either listing is missing, when a marked register has no name in `flops.json` or a marked flop has no register name, and when the marked flops of `flops.json` differ from those of the synthesized netlist by kind and source line. The report ends with the number of merged marked flops and a row for each, and the summary line gives the number.

The first CI-size run found two merged marked flops, and both failed. The two stages of `sdb_pins_rst_sync` also held `settled` of `g_slave[1].slave`, and the first stage held `domain_flag` of `g_trace[1].trace.recorder`. Both are the same shift of a constant 1 under `mem_rst_n` in `mem_clk`, so no clock was crossed, but two unmarked registers rested on a reset synchronizer flop. Both now carry `keep`, and the CI-size design has no merged marked flop. `tests/cases/merged_flops/run.sh`, run by `make checks`, synthesizes two blocks that synchronize one input into one clock. It passes with equal marks and fails with `synchronizer` beside `register payload` and with one block unmarked. In that last case Yosys kept the unmarked flop for one of the two stages, so that stage carried no mark. It also fails without `flops.json`. Row 13 of the fault table drops the `keep` of `vpu_reset_sync`, and the check then fails on a flop that holds the port reset synchronizers of both memory channels and carries no mark at all (`runs/2026-12-22-merged-flops`).

Names only label the report. The instance of a register is taken from the net names that synthesis kept, matched against `registers.json`, a listing of every register that the synthesis script writes straight after elaboration. A synchronizer must keep its instance name, because its bits are counted by instance, and the check fails otherwise. A payload is listed under the source line of the always blocks that hold it, since one trace unit and one register slave sit in each domain.

The hold slack in the run records comes from the same SDF arrival times, taken against the larger of the two figures that nextpnr writes in each register's SETUPHOLD entry. nextpnr writes zero clock insertion delay into the SDF, so clock skew is not part of that figure. The skew report gives the slack with it.

## Planted faults

`flow/plant_faults.py draw` picks lines from the RTL, the wrappers and the LPF and applies one operator from a fixed list to each (inverted condition, constant off by one, swapped operands, deleted reset term, dropped synchronizer stage, dropped `keep` of a reset synchronizer, clock gated or combined in logic, halved FREQUENCY, swapped IO_TYPE). Faults in the keyer and blender, the tally registers and border generator, the trace recorder and the I2C master are caught by their unit suites (check `unit:compose`, `unit:trace`, `unit:i2c`), the rest of the RTL by the top-level testbench. Rows are only ever added to `tests/mutations/table.tsv`. A row is applied to the line that matches its anchor text, or to the closest line of its file if the anchor was rewritten. A row whose fault is shown to be equivalent keeps its place with the status `equivalent` and is not run, and another row is drawn.

`flow/run_faults.sh` copies the tree once for every active row and once unchanged. The copies share the content-keyed synthesis, place-and-route and bitstream folders, so only the stages that a fault changes are run again, and the unchanged design is synthesized and routed once for CI, the unchanged copy and the LPF rows together. Rows with a routed check are started first. A planted copy of the testbench stops at its first failed case (`--first-failure` of `tb/run_cases.py`) and builds with four jobs, and the simulations run at nice 19, so that synthesis and routing keep their cores. When the unchanged copy already fails a case, a planted copy can stop on that same failure, and its row is then reported as missed rather than caught. Every named check is first run on the unchanged copy. A check that cannot run there stops the run. A fault counts as caught only when its check fails with a failure line that the unchanged copy does not show, so a design problem that is already present never hides a missed fault. The run fails unless every active row is caught and at least three are.
