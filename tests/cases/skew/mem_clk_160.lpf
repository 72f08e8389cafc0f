# The clock constraints of fpga/vpu.lpf with mem_clk raised from 135 to 160 MHz, which
# flow/report_skew.py must reject on the routed design.
FREQUENCY PORT "ref_clk" 27 MHz;
FREQUENCY PORT "vin_clk" 74.25 MHz;
FREQUENCY NET "core_clk" 54 MHz;
FREQUENCY NET "mem_clk" 160 MHz;
FREQUENCY NET "vid_clk_aligned" 74.25 MHz;
FREQUENCY NET "vid_clk_fast" 148.5 MHz;
FREQUENCY PORT "usb_clk" 60 MHz;
IOBUF PORT "vin_clk" IO_TYPE=LVCMOS18;
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS18;
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
