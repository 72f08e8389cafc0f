# Clock skew on seed 1, 2026-12-21

We ran `make synth route` and then `SEEDS=1 RUN_NAME=skew flow/fullsize.sh` on commit 50ca94e. The only local change at the time was `fpga/README.md`. Synthesis and place and route are those of the RTL of dbc3d8e, which that commit does not touch. Seed 1 met every clock again (mem_clk 151.65 MHz, core_clk 74.45 MHz, vid_clk_aligned 104.34 MHz, vin_clk 126.69 MHz, usb_clk 81.86 MHz), the bitstream packed, and the 205 crossings and 14 gate enables passed as before.

## Cause

The hold slack in the earlier run records had no clock skew in it. nextpnr 0.11.1 gives every net of the ECP5 global network zero route delay, and its timing analyser starts and ends each path at the register pins. The SDF of this seed shows it:

```
$ grep 'INTERCONNECT \\$gbuf' vpu.sdf | awk '{print $4}' | sort | uniq -c
  27551 (0:0:0)
$ grep '/CLKI ' vpu.sdf
(INTERCONNECT vin_clk\$tr_io/O \$gbuf\$vin_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT usb_clk\$tr_io/O \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT pll_vid/CLKOP \$gbuf\$vid_clk_fast/CLKI (150:150:150) (150:150:150))
(INTERCONNECT pll_sys/CLKOS3 \$gbuf\$core_clk/CLKI (150:150:150) (150:150:150))
(INTERCONNECT pll_sys/CLKOS2 \$gbuf\$sdb_clk_shifted/CLKI (150:150:150) (150:150:150))
(INTERCONNECT pll_sys/CLKOS \$gbuf\$sda_clk_shifted/CLKI (150:150:150) (150:150:150))
(INTERCONNECT ref_clk\$tr_io/O pll_sys/CLKI (4478:4778:5078) (4478:4778:5078))
(INTERCONNECT ref_clk\$tr_io/O pll_vid/CLKI (250:250:250) (250:250:250))
(INTERCONNECT pll_sys/CLKOP \$gbuf\$mem_clk/CLKI (150:150:150) (150:150:150))
(INTERCONNECT pll_vid/CLKOS \$gbuf\$vid_clk_aligned/CLKI (150:150:150) (150:150:150))
```

Only the nets in front of the DCCs and PLLs carry a delay.

The critical path of core_clk in the log begins `clk-to-q 0.40 0.40 Source vpu.deinterlacer.sel_b3_..._TRELLIS_FF_Q.Q`, with no clock routing before it.

## Fix

`flow/report_skew.py` now sums the pips of every routed clock net from the PLL output or clock pad to each clock pin, with the pip classes of the Trellis timing database, and times every path within a clock and between related clocks with that insertion at both ends. `make fullsize` runs it on each seed.

```
report_skew: 62064 timed endpoints, worst setup 0.571 ns, worst hold 0.183 ns with clock skew
```

| Domain | Skew (ns) | Setup slack before, after (ns) | Hold slack before, after (ns) |
|---|---|---|---|
| capture | 0.176 | 5.459, 5.357 | 0.201, 0.183 |
| core | 0.084 | 4.971, 4.960 | 0.201, 0.275 |
| memory | 0.084 | 0.581, 0.571 | 0.359, 0.349 |
| output | 0.084 | 3.652, 3.642 | 0.359, 0.349 |
| host | 0.133 | 4.219, 4.160 | 0.229, 0.254 |

The full report is `skew-seed1.md`. No register is clocked by vid_clk_fast or by a forwarded SDRAM clock, so the related pairs have no register path.

To see the report fail, we ran it with `mem_clk` raised to 160 MHz:

```
$ python3 flow/report_skew.py <pnr>/routed.json <pnr>/vpu.sdf --lpf tests/cases/skew/mem_clk_160.lpf --report /tmp/skew-160.md
report_skew: 62064 timed endpoints, worst setup -0.586 ns, worst hold 0.183 ns with clock skew
report_skew: FAIL: mem_clk: FREQUENCY 160.0 MHz, but its PLL gives 135.00 MHz
report_skew: FAIL: memory to memory: setup slack -0.586 ns with clock skew
```

It also failed, as it must, with the database folder missing (`/nonexistent/interconnect.json not found`).

## Not checked

- The database has no delay for any pip of the global network, so those take nextpnr's default of 50 ps each, and the skew above is only the difference in pips between sinks. The buffers of the spines and branches are in no model we have.
- Only seed 1 was routed. Seeds 2 to 4 of the last full-size run were not run again with the report.
- The I/O budgets in `fpga/README.md` now use the report's insertion and routes. Two of them miss: the DQ enable of SDRAM A (-0.480 ns) and the TXE# and RXF# inputs of the USB bridge (-2.760 and -0.948 ns). Neither is fixed here.
