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

``usb_rxf_n``, ``usb_txe_n`` and ``usb_d_in`` are registered at the pins, and
the bridge acts on each edge one clock after it:

- ``usb_rd_n`` can stay low for two edges after ``usb_rxf_n`` rises. No byte
  is read on those edges, and the value on ``usb_d_in`` there is dropped.
- ``usb_wr_n`` is low on at most every other edge, and ``usb_d_oe`` is high
  on the edge before each of them.
- A byte stays on ``usb_d_out`` until an edge with ``usb_txe_n`` low has
  taken it. A refused byte is offered again two clocks later, so every byte
  is written once and in order.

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

All four are in ``core_clk``. The two inputs pass through two-flop
synchronizers.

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
0x05      unit[7:0], start[15:0], count[15:0]  0x85, status, samples if status is 0
other     --                                   0xFF, 0x03
========= ==================================== =========================================

Register addresses are ``{domain[3:0], register[11:0]}``. A memory target is
``{7'b0, channel, word address[23:0]}`` with channel 0 for A and 1 for B.
``count`` is the number of words less one (0 to 255), and the words must lie
in one 256-word aligned block. A write request carries its ``count + 1``
words, each as four bytes. A write is acknowledged when its burst has been
written to the SDRAM.

A trace read returns ``count + 1`` samples of trace unit ``unit`` (0 capture,
1 memory, 2 core, 3 output) from record index ``start`` on, where index 0 is
the oldest sample and 2047 the newest. Each sample is 9 bytes, bits 71:64
first. ``count`` is the number of samples less one, and ``start + count``
must not exceed 2047.

====== ============ ===================================================
Status Name         Meaning
====== ============ ===================================================
0x00   OK
0x01   TIMEOUT      the domain did not answer (reset or stopped clock)
0x02   BAD_ADDRESS  no such domain or register, or a burst crossing a block,
                    or no such trace unit or sample
0x03   BAD_OPCODE   the byte was not an opcode
0x04   PORT_CLOSED  the memory port was closed by a reset
0x05   NOT_STOPPED  the trace unit is not stopped
====== ============ ===================================================

A write's data bytes are always taken, so a rejected write never leaves the
bridge out of step with the host.

Register map
------------

Registers are 32 bits. Counters count up from 0, wrap, and take their
domain's reset. Writes to read-only registers are ignored, and write-only
registers read as 0. A register address with no register answers BAD_ADDRESS.
Reset values are hexadecimal.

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

Trace units, domain 0
~~~~~~~~~~~~~~~~~~~~~

Unit ``u`` (0 capture, 1 memory, 2 core, 3 output) has its registers at
``0x100 + 0x10 * u`` plus the offset below. Like every host register, they take
only the power-on reset.

====== ================ ==== ===== ===============================================
Offset Name             Type Reset Meaning
====== ================ ==== ===== ===============================================
0x0    TRACE_CONTROL    WO   --    bit 0 ARM, bit 1 STOP, each when written 1,
                                   nothing when both are
0x1    TRACE_STATUS     RO   0     bits 1:0 state (0 IDLE, 1 ARMED, 2 TRIGGERED,
                                   3 STOPPED), bit 2 triggered, bits 5:4 stop cause
                                   (0 record complete, 1 STOP, 2 domain reset,
                                   3 clock stopped), bits 18:8 trigger index,
                                   bits 31:20 samples held (0 to 2048)
0x2    TRACE_PRETRIGGER RW   400   bits 10:0, ``PRE``
0x4    TRACE_MASK0      RW   0     mask bits 31:0
0x5    TRACE_MASK1      RW   0     mask bits 63:32
0x6    TRACE_MASK2      RW   0     bits 7:0, mask bits 71:64
0x8    TRACE_VALUE0     RW   0     value bits 31:0
0x9    TRACE_VALUE1     RW   0     value bits 63:32
0xA    TRACE_VALUE2     RW   0     bits 7:0, value bits 71:64
====== ================ ==== ===== ===============================================

Bits 2:0 of TRACE_STATUS read 0 (IDLE), 1 (ARMED), 6 (TRIGGERED), 3 (STOPPED
before a trigger) or 7 (STOPPED after the trigger). Bit 2 is set from the
trigger until the next ARM is written. Bits 5:4, 18:8 and 31:20 are 0 unless
the unit is STOPPED, bits 18:8 only mean something when bit 2 is set, and
bit 3 and bits 7:6 and 19 are always 0. The register changes only along the
transitions listed in the Status part of the specification's Trace units
section, and holds every bit while STOPPED until the next ARM write. PRE, mask
and value are taken at ARM.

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
0x001   DI_CORING      RW   10    bits 11:0, coring threshold of the motion sum
0x002   STATUS         RO   0     bit 0 input lost, bits 2:1 history valid for parity 1 and 0, bit 3 job running
0x003   JOBS           RO   0     jobs completed
0x004   JOBS_ABANDONED RO   0     jobs abandoned
0x005   LOSS_EVENTS    RO   0     input losses
0x006   LAST_JOB       RO   0     ``{f0 seq[15:0], 8'b0, mode[1:0], parity, history valid, 2'b0, buffer[1:0]}``
0x007   SCRATCH        RW   0
0x008   DI_MODE        RW   0     bits 1:0, 0 adaptive, 1 weave only, 2 intra only, 3 blend picture
0x009   DI_WEIGHTS     RW   4424  bits 3:0 same parity, 7:4 opposite parity, 11:8 luma, 15:12 chroma
0x00A   DI_GAIN        RW   A0    bits 7:0, motion gain in 256ths
0x00B   DI_VTAP        RW   48    bits 6:0, inner tap of the vertical filter in 128ths
0x00C   DI_EDGE        RW   20    bits 9:0, margin by which a direction must beat vertical
======= ============== ==== ===== ===============================================

Registers 0x001 and 0x008 to 0x00C are taken at each job start.

``mode`` is 0 for bypass, 1 for a full job and 2 for an intra job.

Keyer, blender and graphics, domain 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= =============== ==== ====== ============================================
Address Name            Type Reset  Meaning
======= =============== ==== ====== ============================================
0x100   KEY_CONTROL     RW   0      bit 0 luma key on, bit 1 chroma key on
0x101   LUMA_KEY        RW   100000 bits 7:0 LKEY_LOW, 15:8 LKEY_HIGH,
                                    23:16 LKEY_GAIN in sixteenths
0x102   CHROMA_KEY      RW   0      bits 15:8 CKEY_CB, 7:0 CKEY_CR
0x103   CHROMA_RADIUS   RW   0      bits 16:0 CKEY_RADIUS, the square of the
                                    inner radius
0x104   CHROMA_GAIN     RW   100    bits 11:0 CKEY_GAIN in 256ths
0x105   VIDEO_ALPHA     RW   FF     bits 7:0
0x200   BLEND_MATTE     RW   108080 ``{8'b0, Y, Cb, Cr}`` of the bottom layer
0x201   GFX_CONTROL     RW   0      bit 0 graphics on, bit 1 plane
0x202   GFX_ALPHA       RW   FF     bits 7:0
0x203   PALETTE_ADDRESS RW   0      bits 7:0, entry of the next PALETTE_DATA
0x204   PALETTE_DATA    WO   --     ``{alpha, Y, Cb, Cr}`` to the entry, then
                                    PALETTE_ADDRESS steps
======= =============== ==== ====== ============================================

Every register here except PALETTE_ADDRESS and PALETTE_DATA is taken at each
job start.

Character window, domain 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ============= ==== ====== ====================================
Address         Name          Type Reset  Meaning
=============== ============= ==== ====== ====================================
0x300           CHAR_CONTROL  RW   0      bit 0 characters on
0x301           CHAR_ORIGIN   RW   0      bits 11:0 CHAR_X0, bit 0 always 0,
                                          bits 26:16 CHAR_Y0
0x302           CHAR_SIZE     RW   0      bits 7:0 CHAR_COLUMNS,
                                          bits 23:16 CHAR_ROWS
0x303           CHAR_ALPHA    RW   FF00   bits 15:8 foreground, 7:0 background
0x304           CELL_ADDRESS  RW   0      bits 11:0, cell of the next CELL_DATA
0x305           CELL_DATA     WO   --     bits 16:0 to the cell, then
                                          CELL_ADDRESS steps
0x306           FONT_ADDRESS  RW   0      bits 11:0, ``{code, row}`` of the next
                                          FONT_DATA
0x307           FONT_DATA     WO   --     bits 7:0 to the font row, then
                                          FONT_ADDRESS steps
0x310 to 0x31F  CHAR_COLOUR   RW   108080 ``{8'b0, Y, Cb, Cr}`` of colour index
                0 to 15                   0 to 15
=============== ============= ==== ====== ====================================

CHAR_CONTROL, CHAR_ORIGIN, CHAR_SIZE and CHAR_ALPHA are taken at each job
start. The colours and the RAMs change at once.

I2C master, domain 3
~~~~~~~~~~~~~~~~~~~~

======= ============= ==== ===== ================================================
Address Name          Type Reset Meaning
======= ============= ==== ===== ================================================
0x400   I2C_DIVIDER   RW   5B    bits 11:0, core clocks a tenth of a bit
0x401   I2C_COMMAND   WO   --    bits 7:0 byte to write, bit 8 START, 9 WRITE,
                                 10 READ, 11 NACK after the READ, 12 STOP
0x402   I2C_STATUS    RO   0     bit 0 busy, 1 bus held, 2 ACK received,
                                 3 arbitration lost, 4 bus error, 5 rejected,
                                 6 recovered
0x403   I2C_READ_DATA RO   0     bits 7:0, the last byte read
0x404   I2C_ERRORS    RO   0     rejected commands, NACKs to a WRITE,
                                 arbitration losses and bus errors
======= ============= ==== ===== ================================================

Bits 2 to 4 and 6 of I2C_STATUS describe the last accepted command and clear
when the next one is accepted. Bit 5 is set by a rejected command and cleared
when a command is accepted. I2C_DIVIDER is taken when a command is accepted.
The host sets it for the core clock and mode, 71 or 98 for standard mode
and 19 or 27 for fast mode at 54 or 74.25 MHz. Its reset value of 0x5B (91)
meets standard mode at either clock.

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
0x005   UNDERFLOWS      RO   0        active pairs sent as black for want of their word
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
Register write during a frame          DI_ registers are taken at each job start,
                                       MATTE and CONTROL of the output at each
                                       output frame start.
DONE and REQUEST cross a GRANT         Each message carries its buffer or slot,
                                       so the owner's answer follows the table
                                       of the specification in arrival order.
Register access to a domain in reset   TIMEOUT, and the access never takes
                                       effect later.
Register access to a domain whose      TIMEOUT. A write already taken by the
clock stops during it                  domain can take effect when the clock
                                       returns. The next access to that domain
                                       is answered for itself, never with the
                                       data of the timed-out one, and may take
                                       longer because the late answer is
                                       dropped and the request raised again.
Soft reset of a domain mid-burst       The burst finishes on the SDRAM bus with
                                       reads dropped and writes masked.
Layer RAM or colour write mid-frame    Order free per pixel. The entry changes at
                                       once, so a frame can show old entries above
                                       some point and new ones below it. A read
                                       that meets the write of its entry on one
                                       clock gets the new value. No RAM is
                                       double-buffered, which keeps this cheap.
Layer register written during a frame  Taken at the next job start, like
                                       the DI_ registers.
Graphics plane switched mid-frame      GFX_CONTROL is taken at job start, so the
                                       frame in progress keeps its plane to its
                                       last row.
Host writes the shown graphics plane   Order free for each word, as for any SDRAM
                                       word.
TRACE_READ of a unit not stopped       Reply 0x85 0x05 (NOT_STOPPED), no samples. The unit
                                       goes on recording.
Trace settings written while armed     Taken at the next ARM.
ARM with the unit's domain in reset    Dropped, and the unit stays as it was.
                                       TRACE_STATUS shows ARMED from the write
                                       until the unit's acknowledge returns, at
                                       most four clocks of the unit's domain
                                       and four host clocks, and then the old
                                       state again.
ARM while the unit's clock is stopped  Dropped. Once the host side has declared
                                       the clock stopped, after 64 host clocks
                                       without a heartbeat edge, TRACE_STATUS
                                       does not show ARMED at all. An ARM
                                       written before that shows ARMED until
                                       the declaration.
ARM of an ARMED or TRIGGERED unit      The unit starts again with the settings
                                       of this ARM.
TRACE_CONTROL written while an earlier The new command runs after the one in
ARM or STOP is in flight               flight. A later write replaces one still
                                       waiting.
I2C_COMMAND written while busy         Rejected. The running command goes on,
                                       I2C_STATUS shows rejected and I2C_ERRORS
                                       counts one.
Core reset during an I2C transfer      Both lines are released at once. The next
                                       START recovers the bus if SDA is held low.
SCL pulled by another master during    In a bit or after the START condition,
an SCL high phase of the I2C master    the master pulls SCL in the next clock
                                       and counts its low phase from there.
                                       Before its START or STOP condition it
                                       releases both lines and reports
                                       arbitration lost.
====================================== ===========================================
