VPU subsystem interface
=======================

This document gives what is seen at the subsystem's ports, its registers and
its host packets, fully enough to verify from. The data formats and protocols
behind them are in the specification.

Subsystem ports
---------------

``vpu_top`` is the tape-out top. Ports are grouped by clock domain. Every
output is driven from a flip-flop.

Clocks and reset
~~~~~~~~~~~~~~~~

================ === ===== =====================================================
Port             Dir Width Meaning
================ === ===== =====================================================
cap_clk          in  1     receiver pixel clock, 74.25 MHz, may stop
core_clk         in  1     54 MHz (74.25 MHz in silicon)
mem_clk          in  1     135 MHz
out_clk_fast     in  1     148.5 MHz
out_clk_aligned  in  1     74.25 MHz edge-aligned with out_clk_fast (FPGA divider only)
host_clk         in  1     60 MHz from the USB bridge
arst_n           in  1     asynchronous reset, low while the pin or either PLL lock says so
================ === ===== =====================================================

Video
~~~~~

============== === ===== ======== ==============================================
Port           Dir Width Clock    Meaning
============== === ===== ======== ==============================================
vin_data       in  20    cap_clk  BT.1120, Y in 19:10, C in 9:0, one pixel a clock
vout_clk       out 1     --       the output logic clock from the divider wrapper
vout_pix0      out 20    vout_clk first pixel of the pair, Y in 19:10, C in 9:0
vout_pix1      out 20    vout_clk second pixel of the pair
============== === ===== ======== ==============================================

A serializer sends ``vout_pix0`` in the first half of each ``vout_clk``
cycle and ``vout_pix1`` in the second.

SDRAM, one set for each of channels A (``sda_``) and B (``sdb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== === ===== ========================================================
Port       Dir Width Meaning
========== === ===== ========================================================
cs_n       out 1     chip select
ras_n      out 1
cas_n      out 1
we_n       out 1
cke        out 1
ba         out 2
addr       out 13
dqm        out 4
dq_out     out 32
dq_oe      out 1     drive ``dq_out`` onto the DQ pins
dq_in      in  32    DQ pins, registered inside the controller
========== === ===== ========================================================

Read data is sampled ``SDRAM_READ_DELAY`` clocks after its READ command (4 by
default, 5 in the FPGA shell).

All in ``mem_clk``. The SDRAM clock pins are driven by the FPGA shell.

USB FIFO bridge (245-style synchronous FIFO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== === ===== =======================================================
Port        Dir Width Meaning
=========== === ===== =======================================================
usb_d_in    in  8     data from the bridge
usb_d_out   out 8     data to the bridge
usb_d_oe    out 1     drive ``usb_d_out`` onto the data pins
usb_rxf_n   in  1     low: the bridge holds a byte for us
usb_txe_n   in  1     low: the bridge can take a byte
usb_rd_n    out 1     low: read a byte on this clock
usb_wr_n    out 1     low: write ``usb_d_out`` on this clock
usb_oe_n    out 1     low: the bridge drives the data pins
=========== === ===== =======================================================

All in ``host_clk``. ``usb_oe_n`` falls at least one clock before
``usb_rd_n``, and the bus turns around with one idle clock each way. A byte
is read on a rising edge where ``usb_rxf_n`` and ``usb_rd_n`` are both low,
and written on one where ``usb_txe_n`` and ``usb_wr_n`` are both low.

I2C
~~~

=========== === ===== ==================================================
Port        Dir Width Meaning
=========== === ===== ==================================================
i2c_scl_in  in  1     SCL pin
i2c_sda_in  in  1     SDA pin
i2c_scl_oe  out 1     pull SCL low
i2c_sda_oe  out 1     pull SDA low
=========== === ===== ==================================================

Host packets
------------

The host sends a request and the bridge answers with one reply. Requests are
handled in order, and a new request may follow at once. Every field is
big-endian.

========= ==================================== =========================================
Opcode    Request after the opcode             Reply
========= ==================================== =========================================
0x01      address[15:0], data[31:0]            0x81, status
0x02      address[15:0]                        0x82, status, data[31:0]
0x03      target[31:0], count[15:0], words     0x83, status
0x04      target[31:0], count[15:0]            0x84, status, words if status is 0
other     --                                   0xFF, 0x03
========= ==================================== =========================================

Register addresses are ``{domain[3:0], register[11:0]}``. A memory target is
``{7'b0, channel, word address[23:0]}`` with channel 0 for A and 1 for B.
``count`` is the number of words less one (0 to 255), and the words must lie
in one 256-word aligned block. A write request carries its ``count + 1``
words, each as four bytes. A write is acknowledged when its burst has been
written to the SDRAM.

====== ============ ===================================================
Status Name         Meaning
====== ============ ===================================================
0x00   OK
0x01   TIMEOUT      the domain did not answer (reset or stopped clock)
0x02   BAD_ADDRESS  no such domain or register, or a burst crossing a block
0x03   BAD_OPCODE   the byte was not an opcode
0x04   PORT_CLOSED  the memory port was closed by a reset
====== ============ ===================================================

A write's data bytes are always taken, so a rejected write never leaves the
bridge out of step with the host.

Register map
------------

Registers are 32 bits. Counters count up from 0, wrap, and take their
domain's reset. Writes to read-only registers are ignored. A register address
with no register answers BAD_ADDRESS.

Host, domain 0
~~~~~~~~~~~~~~

======= =========== ==== ========= ==============================================
Address Name        Type Reset     Meaning
======= =========== ==== ========= ==============================================
0x000   ID          RO   56505531  subsystem identifier
0x001   SOFT_RESET  RW   0         hold in reset: bit 0 capture, 1 memory, 2 core, 3 output
0x002   BUS_STATUS  RO   0         bits 3:0, a timeout is pending for domains 1 to 4
0x003   TIMEOUTS    RO   0         register timeouts
0x004   SCRATCH     RW   0
======= =========== ==== ========= ==============================================

Capture, domain 1
~~~~~~~~~~~~~~~~~

======= ============ ==== ===== =================================================
Address Name         Type Reset Meaning
======= ============ ==== ===== =================================================
0x000   STATUS       RO   0     bit 0 locked, 1 parity of the last field, 2 last field progressive
0x001   FIELDS       RO   0     fields started
0x002   TRS_ERRORS   RO   0     TRS words with bad protection bits
0x003   LINE_ERRORS  RO   0     short or long active lines
0x004   FIELD_ERRORS RO   0     fields ended with ``error``
0x005   OVERFLOWS    RO   0     words lost to a full capture FIFO
0x006   SCRATCH      RW   0
======= ============ ==== ===== =================================================

Memory, domain 2
~~~~~~~~~~~~~~~~

======= =========== ==== ===== ==================================================
Address Name        Type Reset Meaning
======= =========== ==== ===== ==================================================
0x000   STATUS      RO   0     bit 0 channel A initialised, bit 1 channel B initialised
0x001   FW_FIELDS   RO   0     fields written and sent as DONE
0x002   FW_DROPPED  RO   0     fields dropped for want of a slot
0x003   REFRESH_A   RO   0     refreshes on channel A
0x004   REFRESH_B   RO   0     refreshes on channel B
0x005   SCRATCH     RW   0
======= =========== ==== ===== ==================================================

Core, domain 3
~~~~~~~~~~~~~~

======= ============== ==== ===== ===============================================
Address Name           Type Reset Meaning
======= ============== ==== ===== ===============================================
0x000   CONTROL        RW   1     bit 0 start jobs
0x001   DI_THRESH      RW   8     motion threshold, bits 7:0
0x002   STATUS         RO   0     bit 0 input lost, bits 2:1 history valid for parity 1 and 0, bit 3 job running
0x003   JOBS           RO   0     jobs completed
0x004   JOBS_ABANDONED RO   0     jobs abandoned
0x005   LOSS_EVENTS    RO   0     input losses
0x006   LAST_JOB       RO   0     ``{f0 seq[15:0], 8'b0, mode[1:0], parity, history valid, 2'b0, buffer[1:0]}``
0x007   SCRATCH        RW   0
======= ============== ==== ===== ===============================================

``mode`` is 0 for bypass, 1 for a full job and 2 for an intra job.

Output, domain 4
~~~~~~~~~~~~~~~~

======= =============== ==== ======== ============================================
Address Name            Type Reset    Meaning
======= =============== ==== ======== ============================================
0x000   CONTROL         RW   0        bit 0 LOSS_MATTE, show the matte while the input is lost
0x001   MATTE           RW   108080   ``{8'b0, Y, Cb, Cr}`` at 8 bits
0x002   FRAMES_SHOWN    RO   0        frame starts that showed a new frame
0x003   FRAMES_REPEATED RO   0        frame starts that repeated a frame
0x004   FRAMES_DROPPED  RO   0        finished frames replaced before they were shown
0x005   UNDERFLOWS      RO   0        active words sent as black for want of data
0x006   MATTE_FRAMES    RO   0        frames sent as matte
0x007   STATUS          RO   0        bit 0 a buffer is shown, bits 2:1 its index, bit 3 input lost
0x008   SCRATCH         RW   0
======= =============== ==== ======== ============================================

Concurrent requests
-------------------

====================================== ===========================================
Case                                   Outcome
====================================== ===========================================
Host and core write one SDRAM word     Order free. Each burst is written whole
                                       in grant order, and the later grant wins.
Host reads a buffer the core writes    Order free. The host sees old or new words,
                                       never a torn word.
Two ports ask for one bank             The arbiter serves port 0 first, then the
                                       others in round-robin order. Bursts never
                                       overlap on the bus.
Register write during a frame          DI_THRESH is taken at each job start,
                                       MATTE and CONTROL of the output at each
                                       output frame start.
DONE and REQUEST cross a GRANT         Each message carries its buffer or slot,
                                       so the owner's answer follows the table
                                       of the specification in arrival order.
Register access to a domain in reset   TIMEOUT, and the access never takes
                                       effect later.
Soft reset of a domain mid-burst       The burst finishes on the SDRAM bus with
                                       reads dropped and writes masked.
====================================== ===========================================
