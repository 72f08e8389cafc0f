VPU subsystem interface
=======================

``vpu_top`` is the tape-out top of the subsystem. It takes BT.1120 video in,
sends 1080p60 or 1080p50 out, drives two SDR SDRAMs and an I2C bus, and is
controlled by a host through a 245-style USB FIFO bridge. The host reaches
every register and both SDRAM channels through the request packets below.
The data formats and the protocols behind the ports are in the
specification.

Subsystem ports
---------------

Ports are grouped by clock domain. Every output except ``vout_clk`` is driven
from a flip-flop. The reset column gives the value that an output holds
while its domain is in reset. The host domain takes only the power-on reset
(``arst_n``).

Clocks and reset
~~~~~~~~~~~~~~~~

================ === ===== ===================================================
Port             Dir Width Meaning
================ === ===== ===================================================
cap_clk          in  1     receiver pixel clock, 74.25 MHz, may stop
core_clk         in  1     54 MHz on the FPGA, 74.25 MHz in silicon
mem_clk          in  1     135 MHz
out_clk_fast     in  1     148.5 MHz
out_clk_aligned  in  1     74.25 MHz edge-aligned with ``out_clk_fast``,
                           used by the FPGA divider wrapper only
host_clk         in  1     60 MHz from the USB bridge
arst_n           in  1     power-on reset, low while the reset pin is low or
                           either PLL is out of lock
================ === ===== ===================================================

Every domain is reset asynchronously by ``arst_n`` and released by a
synchronizer of its own clock. The capture, memory, core and output domains
are also reset by their bits of ``SOFT_RESET``, and capture by the input
loss hold. The specification's Reset plan gives each synchronizer.

Video
~~~~~

========== === ===== ======== ====================== =========================
Port       Dir Width Clock    Reset                  Meaning
========== === ===== ======== ====================== =========================
vin_data   in  20    cap_clk                         BT.1120, Y in 19:10, C in
                                                     9:0, one pixel a clock
vout_clk   out 1              runs                   output logic clock from
                                                     the divider wrapper
vout_pix0  out 20    vout_clk Y 0x040, C 0x200       first pixel of the pair,
                                                     Y in 19:10, C in 9:0
vout_pix1  out 20    vout_clk Y 0x040, C 0x200       second pixel of the pair
========== === ===== ======== ====================== =========================

``vin_data`` may carry 1080i60, 1080p30, 1080i50 or 1080p25. Capture
follows the standard from the TRS and needs no setting, and it reports the
length of each line in INPUT_LINE.

A serializer sends ``vout_pix0`` in the first half of each ``vout_clk``
cycle and ``vout_pix1`` in the second. The output sends 1080p60 (1100 clocks
a line) or 1080p50 (1320 clocks a line), as the output's STANDARD register
selects. The rasters, TRS, line numbers and CRC are given in the Output
section of the specification. After an output reset the raster starts at line
1, in the standard that STANDARD holds, and shows the matte until the first
frame start after a finished frame has arrived.

SDRAM
~~~~~

There is one set for each of channels A (``sda_``) and B (``sdb_``), all in
``mem_clk``.

========== === ===== ============= ==========================================
Port       Dir Width Reset         Meaning
========== === ===== ============= ==========================================
cs_n       out 1     0             chip select
ras_n      out 1     1
cas_n      out 1     1
we_n       out 1     1
cke        out 1     0             clock enable
ba         out 2     0
addr       out 13    0
dqm        out 4     0xF
dq_out     out 32    0
dq_oe      out 1     0             drive ``dq_out`` onto the DQ pins
dq_in      in  32                  DQ pins, registered inside the controller
========== === ===== ============= ==========================================

The pin registers of a channel are released two memory clocks after the rest
of the memory domain, and hold the reset values (NOP with CKE low) until
then. Read data is sampled ``SDRAM_READ_DELAY`` clocks after its READ
command, 4 by default and 5 in the FPGA shell.

USB FIFO bridge
~~~~~~~~~~~~~~~

All in ``host_clk``.

=========== === ===== ===== ==================================================
Port        Dir Width Reset Meaning
=========== === ===== ===== ==================================================
usb_d_in    in  8           data from the bridge
usb_d_out   out 8     0     data to the bridge
usb_d_oe    out 1     0     drive ``usb_d_out`` onto the data pins
usb_rxf_n   in  1           low: the bridge holds a byte for us
usb_txe_n   in  1           low: the bridge can take a byte
usb_rd_n    out 1     1     low: read a byte on this clock
usb_wr_n    out 1     1     low: write ``usb_d_out`` on this clock
usb_oe_n    out 1     1     low: the bridge drives the data pins
=========== === ===== ===== ==================================================

A byte is read on a rising edge where ``usb_rxf_n`` and ``usb_rd_n`` are both
low, and written on one where ``usb_txe_n`` and ``usb_wr_n`` are both low.
``usb_oe_n`` falls at least one clock before ``usb_rd_n``, and the bus turns
around with one idle clock each way, in which neither side drives the data
pins. A reply byte waiting to be sent goes ahead of reading.

``usb_rxf_n``, ``usb_txe_n`` and ``usb_d_in`` are registered on entry, and
the bridge acts on each edge one clock after it:

- ``usb_rd_n`` goes high when the 16-byte receive FIFO has room for fewer
  than three more bytes. It can stay low for two edges after ``usb_rxf_n``
  rises. No byte is read on those edges, and the value on ``usb_d_in``
  there is dropped.
- ``usb_wr_n`` is low on at most every other edge, and ``usb_d_oe`` is high
  on the edge before each of them.
- A byte stays on ``usb_d_out`` until an edge with ``usb_txe_n`` low has
  taken it. A refused byte is offered again two clocks later, so every byte
  is written once and in order.

I2C
~~~

All in ``core_clk``.

=========== === ===== ===== ==================================================
Port        Dir Width Reset Meaning
=========== === ===== ===== ==================================================
i2c_scl_in  in  1           SCL pin
i2c_sda_in  in  1           SDA pin
i2c_scl_oe  out 1     0     pull SCL low
i2c_sda_oe  out 1     0     pull SDA low
=========== === ===== ===== ==================================================

The two inputs pass through two-flop synchronizers and spike filters. Both
enables are cleared at once by a core reset, in the middle of a bit if need
be.

FPGA pins
~~~~~~~~~

The FPGA shell ``vpu_fpga_top`` joins the ports to its pins as below. The
pinout document gives every pin and bank, and the FPGA prototype notes give
the clocks and I/O budgets.

=================== =============================== ===== ==========================
Shell port          Subsystem port                  Bank  I/O standard
=================== =============================== ===== ==========================
ref_clk             both PLLs, 27 MHz               1     LVCMOS18
reset_n             ``arst_n`` with both PLL locks  1     LVCMOS18
vin_clk             ``cap_clk``                     0     LVCMOS18
vin_data            ``vin_data``, fixed delay       0     LVCMOS18
vout_pixel_clk      148.5 MHz, inverted             1     LVCMOS18
vout_data           ``vout_pix0``, ``vout_pix1``    1     LVCMOS18
sda_clk, sdb_clk    135 MHz, 90 degrees ahead of    6, 3  LVCMOS33
                    ``mem_clk``
sda_dq, sdb_dq      ``dq_out``, ``dq_oe``,          7, 2  LVCMOS33
                    ``dq_in`` after a fixed delay
other SDRAM pins    the port of the same name       6, 3  LVCMOS33 (A CKE in bank 8)
usb_clk             ``host_clk``                    6     LVCMOS33
usb_d               ``usb_d_out``, ``usb_d_oe``,    6, 8  LVCMOS33
                    ``usb_d_in`` after a fixed
                    delay
usb_rxf_n,          ``usb_rxf_n``, ``usb_txe_n``,   6     LVCMOS33
usb_txe_n           after a fixed delay
usb_rd_n, usb_wr_n, the port of the same name       8, 6  LVCMOS33
usb_oe_n
i2c_scl, i2c_sda    open drain from ``i2c_*_oe``,   0     LVCMOS18
                    read into ``i2c_*_in``
=================== =============================== ===== ==========================

``vout_data`` carries ``vout_pix0`` in the first half of each 74.25 MHz cycle
and ``vout_pix1`` in the second, and the rising edge of ``vout_pixel_clk``
falls in the middle of each pixel.

Host packets
------------

The host sends a request and the bridge answers with exactly one reply.
Every field is big-endian, most significant byte first.

========= ==================================== =========================================
Opcode    Request after the opcode             Reply
========= ==================================== =========================================
0x01      address[15:0], data[31:0]            0x81, status
0x02      address[15:0]                        0x82, status, data[31:0]
0x03      target[31:0], count[15:0], words     0x83, status
0x04      target[31:0], count[15:0]            0x84, status, words if status is 0
0x05      unit[7:0], start[15:0], count[15:0]  0x85, status, samples if status is 0
other                                          0xFF, 0x03
========= ==================================== =========================================

A register read always returns four data bytes, which are 0 unless the
status is 0.

Register addresses are ``{domain[3:0], register[11:0]}`` (see `Register
map`_). A memory target is ``{7'b0, channel, word address[23:0]}``, with
channel 0 for A and 1 for B. For a memory access ``count`` is the number of
words less one (0 to 255), and the words must lie in one 256-word aligned
block. Each word is four bytes. A write request carries ``count + 1`` words.
Its reply is sent when the PRECHARGE that ends its burst has been issued, so
a later read of the same words returns the new data. A read reply is sent
when the whole burst has arrived in the bridge's read buffer.

A trace read returns ``count + 1`` samples of trace unit ``unit`` (0
capture, 1 memory, 2 core, 3 output), from record index ``start`` on. Index
0 is the oldest sample and 2047 the newest. Each sample is 9 bytes, bits
71:64 first. ``start + count`` must not exceed 2047. A unit that stopped
before it had written 2048 samples since its ARM holds ``n`` of them (bits
31:20 of TRACE_STATUS) at indices ``2048 - n`` to 2047, and the lower indices
return whatever the ring held before, which is unknown after power-up.

====== ============ ===========================================================
Status Name         Meaning
====== ============ ===========================================================
0x00   OK
0x01   TIMEOUT      the register's domain did not answer within
                    ``REG_TIMEOUT`` host clocks (1024, 17.1 us)
0x02   BAD_ADDRESS  no such domain or register, a memory target with bits
                    31:25 set, a count above 255 or a burst crossing a
                    256-word block, a trace unit above 3, or ``start + count``
                    above 2047
0x03   BAD_OPCODE   the byte was not an opcode
0x04   PORT_CLOSED  the host's memory port of that channel is closed by a
                    memory reset, or closed during the access
0x05   NOT_STOPPED  the trace unit is not stopped
====== ============ ===========================================================

Order and timing
~~~~~~~~~~~~~~~~

- Requests are executed one at a time in the order received, and the next
  opcode is taken only after the last byte of the previous reply has been
  queued. Replies therefore leave in request order and never interleave,
  and a request takes effect before the next one starts. The host may send
  requests back to back.
- A register access to the host domain is answered at once. One to another
  domain crosses to that domain and back, and is answered TIMEOUT if no
  answer has come ``REG_TIMEOUT`` host clocks after the header was complete.
  The bridge takes no other request in that time.
- After a timeout the bridge answers every access to that domain TIMEOUT at
  once, without a crossing, until it sees the domain's acknowledge low, and
  BUS_STATUS shows this. For a domain in reset that is the next host clock.
  Every TIMEOUT reply counts in TIMEOUTS.
- A memory access has no timeout. Once its header has passed the checks, it
  ends with OK or PORT_CLOSED.

Bad and short packets
~~~~~~~~~~~~~~~~~~~~~

- A byte that is not an opcode is answered 0xFF 0x03 at once, and the next
  byte is taken as an opcode.
- A packet has no length field, and the bridge has no byte timeout. Its
  length follows from the opcode: 6 header bytes for 0x01, 0x03 and 0x04, 2
  for 0x02 and 5 for 0x05, and ``count + 1`` words after the header of 0x03.
  A packet cut short is completed by the bytes that follow it.
- A memory write always takes all ``count + 1`` of its words (up to 65,536
  when ``count`` is above 255), also when it is answered BAD_ADDRESS or
  PORT_CLOSED, so a rejected write never leaves the bridge out of step with
  the host.
- A host that has lost its place sends at least as many zero bytes as the
  longest packet it sends (1,031 for a memory write of 256 words). The zeros
  complete any request cut short, and each zero after it is answered
  0xFF 0x03. The host then reads and drops every byte until the link has been
  quiet for longer than the longest reply (a trace read of 2048 samples,
  18,434 bytes, 615 us at 30 MB/s) and the link's own latency together,
  because replies to the zeros may still be on their way and a 0xFF 0x03 can
  sit inside a trace or memory payload. It then sends an ID read and requires
  exactly 0x82 0x00 0x56 0x50 0x55 0x31 and nothing after it.
- The request that the zeros completed acted on the register or words that
  its received bytes address, with zeros for the rest. Its effect cannot
  always be read back, because the write-only registers and the RAM data
  ports read 0 and a cut memory write can leave up to 256 zero words. The
  host therefore repeats the cut request whole, after restoring any address
  register that it had set for it.

Register map
------------

Registers are 32 bits. Bits outside the fields below read as 0 and are
ignored on write. A write to a read-only register is answered OK and
changes nothing. Write-only registers read as 0. An address with no register
answers BAD_ADDRESS with data 0, for a read and for a write, and a write to
it changes nothing. No read has a side effect.

Every register takes the reset of its own domain, so a reset of a domain
returns all its registers and counters to the values below. The output's
STANDARD is the exception, because it takes only the power-on reset.
Counters are 32 bits, count up from 0 by one for each event, and wrap.
I2C_ERRORS can count two in one clock, a rejection and an error of the
running command. Reset values are hexadecimal.

Host, domain 0
~~~~~~~~~~~~~~

The host registers and the trace registers take only the power-on reset.

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers host

======= ========== ==== ======== =================================================
Address Name       Type Reset    Meaning
======= ========== ==== ======== =================================================
0x000   ID         RO   56505531 subsystem identifier
0x001   SOFT_RESET RW   0        bits 3:0, hold in reset: bit 0 capture, 1 memory,
                                 2 core, 3 output
0x002   BUS_STATUS RO   0        bits 3:0, bit ``d - 1`` set while an access to
                                 domain ``d`` is answered TIMEOUT at once
0x003   TIMEOUTS   RO   0        TIMEOUT replies
0x004   SCRATCH    RW   0
======= ========== ==== ======== =================================================

.. end of generated text

A SOFT_RESET bit resets its domain as long as it is 1. The reset is asserted
asynchronously after the write and released through the domain's reset
synchronizer two clocks of that domain after the bit is cleared.

Trace units, domain 0
~~~~~~~~~~~~~~~~~~~~~

Unit ``u`` (0 capture, 1 memory, 2 core, 3 output) has its registers at
``0x100 + 0x10 * u`` plus the offset below. The other offsets of a unit,
and domain 0 addresses from 0x140 up, have no register.

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers trace

====== ================ ==== ===== =================================================
Offset Name             Type Reset Meaning
====== ================ ==== ===== =================================================
0x0    TRACE_CONTROL    WO         bits 1:0, 1 ARM, 2 STOP, 0 and 3 nothing
0x1    TRACE_STATUS     RO   0     bits 1:0 state (0 IDLE, 1 ARMED, 2 TRIGGERED, 3
                                   STOPPED), bit 2 triggered, bits 5:4 stop cause (0
                                   record complete, 1 STOP, 2 domain reset, 3 clock
                                   stopped), bits 18:8 trigger index, bits 31:20
                                   samples held (0 to 2048)
0x2    TRACE_PRETRIGGER RW   400   bits 10:0, ``PRE``
0x4    TRACE_MASK0      RW   0     mask bits 31:0
0x5    TRACE_MASK1      RW   0     mask bits 63:32
0x6    TRACE_MASK2      RW   0     bits 7:0, mask bits 71:64
0x8    TRACE_VALUE0     RW   0     value bits 31:0
0x9    TRACE_VALUE1     RW   0     value bits 63:32
0xA    TRACE_VALUE2     RW   0     bits 7:0, value bits 71:64
====== ================ ==== ===== =================================================

.. end of generated text

Bits 2:0 of TRACE_STATUS read 0 (IDLE), 1 (ARMED), 6 (TRIGGERED), 3 (STOPPED
before a trigger) or 7 (STOPPED after the trigger). Bit 2 is set from the
trigger until the next ARM is written. Bits 5:4, 18:8 and 31:20 are 0 unless
the unit is STOPPED, bits 18:8 only mean something when bit 2 is set, and
bits 3, 7:6 and 19 are always 0. The register changes only along the
transitions listed in the Status part of the specification's Trace units
section, and holds every bit while STOPPED until the next ARM write. PRE,
mask and value are taken when an ARM leaves the host side, which is at once
unless an earlier ARM or STOP is still in flight. The probe words of each
unit are listed in the same section.

Capture, domain 1
~~~~~~~~~~~~~~~~~

The input loss hold resets the capture domain, so every capture register
except TRS_ERRORS, LINE_ERRORS and FIELD_ERRORS returns to its reset value
when a loss is declared, and an access to capture is answered TIMEOUT while
the input is lost or its clock is stopped. The three error counters are
cleared only by power-on and bit 0 of SOFT_RESET, and read after the return
the counts from before the loss. A declared loss adds nothing to them while
the source's words stay well formed, and an error found on the last capture
edge before the stop is not counted, because the hold clears its event flop
before the counter takes it. A stop too short to be declared can add
one to each, for the TRS, line and field that it cuts. The specification's
Input loss and relock section gives the detection band.

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers capture

======= ============ ==== ===== ==================================================
Address Name         Type Reset Meaning
======= ============ ==== ===== ==================================================
0x000   STATUS       RO   0     bit 0 locked, bit 1 parity of the last field that
                                ended, bit 2 that field was progressive
0x001   FIELDS       RO   0     fields started
0x002   TRS_ERRORS   RO   0     TRS words with bad protection bits, kept through
                                an input loss
0x003   LINE_ERRORS  RO   0     short or long active lines, active lines whose
                                length differs from the field's first, and lines
                                dropped past ``V_ACTIVE``, kept through an input
                                loss
0x004   FIELD_ERRORS RO   0     fields ended with ``error``, kept through an input
                                loss
0x005   OVERFLOWS    RO   0     words lost to a full capture FIFO
0x006   SCRATCH      RW   0
0x007   INPUT_LINE   RO   0     bits 11:0 capture clocks from EAV to EAV of the
                                last line, 0 until one is measured; bits 17:16 its
                                family, 0 neither, 1 60 Hz, 2 50 Hz
======= ============ ==== ===== ==================================================

.. end of generated text

Words dropped while the capture FIFO is closed by a memory reset
are not counted in OVERFLOWS.

INPUT_LINE shows the capture clocks from one valid EAV to the next for the
last line received, up to 4095, and its family: 1 for 2200 samples (1080i60,
1080p30), 2 for 2640 (1080i50, 1080p25) and 0 for any other length. The two
lengths are the parameters ``H_TOTAL`` and ``H_TOTAL_50``, 96 and 116 in the
short-frame builds. It reads 0 after a capture reset, and after the input
returns from a loss, until a line has been measured. Every active line of a
field must have the length of the field's first, and an active line of
another length counts in LINE_ERRORS and ends its field with an error, which
FIELD_ERRORS counts. A length of neither family is no error by itself. The
rule is given under Input standards in the specification.

Memory, domain 2
~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers memory

======= ========== ==== ===== ================================================
Address Name       Type Reset Meaning
======= ========== ==== ===== ================================================
0x000   STATUS     RO   0     bit 0 channel A initialised, bit 1 channel B
                              initialised
0x001   FW_FIELDS  RO   0     DONE messages sent by the field writer, with or
                              without ``ok``
0x002   FW_DROPPED RO   0     field starts dropped because the writer held no
                              slot
0x003   REFRESH_A  RO   0     AUTO REFRESH commands on channel A, the eight of
                              the initialisation included
0x004   REFRESH_B  RO   0     the same on channel B
0x005   SCRATCH    RW   0
======= ========== ==== ===== ================================================

.. end of generated text

Core, domain 3
~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers core

======= ============== ==== ===== ==================================================
Address Name           Type Reset Meaning
======= ============== ==== ===== ==================================================
0x000   CONTROL        RW   1     bit 0 start jobs
0x001   DI_CORING      RW   10    bits 11:0, coring threshold of the motion sum
0x002   STATUS         RO   0     bit 0 input lost, bit 1 history valid for parity
                                  0, bit 2 for parity 1, bit 3 job running, bit 4
                                  held frame stale
0x003   JOBS           RO   0     jobs completed
0x004   JOBS_ABANDONED RO   0     jobs abandoned
0x005   LOSS_EVENTS    RO   0     input losses declared
0x006   LAST_JOB       RO   0     the last completed job, ``{f0 seq[15:0], 7'b0,
                                  loss job, mode[1:0], parity, history valid (the
                                  job read its plane as valid), 2'b0, buffer[1:0]}``
0x007   SCRATCH        RW   0
0x008   DI_MODE        RW   0     bits 1:0, 0 adaptive, 1 weave only, 2 intra only,
                                  3 blend picture
0x009   DI_WEIGHTS     RW   4424  bits 3:0 same parity, 7:4 opposite parity, 11:8
                                  luma, 15:12 chroma
0x00A   DI_GAIN        RW   A0    bits 7:0, motion gain in 256ths
0x00B   DI_VTAP        RW   48    bits 6:0, inner tap of the vertical filter in
                                  128ths
0x00C   DI_EDGE        RW   20    bits 9:0, margin by which a direction must beat
                                  vertical
======= ============== ==== ===== ==================================================

.. end of generated text

Registers 0x001 and 0x008 to 0x00C are taken at each job start. Clearing
CONTROL bit 0 lets a running job finish and starts no further job. ``mode``
is 0 for bypass, 1 for a full job and 2 for an intra job. The rules that
these registers set are in the Deinterlacer arithmetic section of the
specification.

A write to a register of the keyer, blender, graphics, character window or
tally border that is taken at job start (0x100 to 0x105, 0x200 to 0x202,
0x300 to 0x303, 0x500, 0x503 to 0x506) and that no job has taken when the
input is lost, or that is made while it is lost, starts a loss job, so the
held picture is shown again with the new settings. A write to the DI
registers alone starts none. A loss job repeats the last job on the fields
that it took: a bypass as a bypass, a full job in the ``DI_MODE`` mode only
while the slots of F-1 and F-2 still hold those fields, and otherwise an
intra job. It takes the history as zero, writes none back, counts in JOBS
and sets ``loss job`` in LAST_JOB. Palette, font, cell and colour writes act
at once but reach no frame until the next job, so during a loss they show
only after a job-start register is written or the input returns.

After a core reset or a memory reset no field is held for a loss job. If the
input is lost then, or is lost before a job has finished since the reset,
STATUS bit 4 is set and the output shows its matte, as with LOSS_MATTE, until
the first frame that a job finishes after the reset, which during a loss is
the first frame after the input returns. A core reset during a loss clears
bit 4 and the loss level, so every frame that starts while the reset is held,
or after its release but before the loss is declared again and bit 4 has
reached the output, repeats the held frame with its border. Bit 4 is set at
most LOSS_CYCLES + 6 core clocks after SOFT_RESET bit 2 is cleared, and every
frame start later than that plus 2 output clocks (2.51 us on the FPGA) shows
the matte. The same holds with output CONTROL bit 0 (LOSS_MATTE) set,
because the output's input-lost flag follows the core's loss level. The rules
are in the Loss jobs section of the specification.

Keyer, blender and graphics, domain 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers blender

======= =============== ==== ====== ==================================================
Address Name            Type Reset  Meaning
======= =============== ==== ====== ==================================================
0x100   KEY_CONTROL     RW   0      bit 0 luma key on, bit 1 chroma key on
0x101   LUMA_KEY        RW   100000 bits 7:0 LKEY_LOW, 15:8 LKEY_HIGH, 23:16 LKEY_GAIN
                                    in sixteenths
0x102   CHROMA_KEY      RW   0      bits 15:8 CKEY_CB, 7:0 CKEY_CR
0x103   CHROMA_RADIUS   RW   0      bits 16:0 CKEY_RADIUS, the square of the inner
                                    radius
0x104   CHROMA_GAIN     RW   100    bits 11:0 CKEY_GAIN in 256ths
0x105   VIDEO_ALPHA     RW   FF     bits 7:0
0x200   BLEND_MATTE     RW   108080 ``{8'b0, Y, Cb, Cr}`` of the bottom layer
0x201   GFX_CONTROL     RW   0      bit 0 graphics on, bit 1 plane
0x202   GFX_ALPHA       RW   FF     bits 7:0
0x203   PALETTE_ADDRESS RW   0      bits 7:0, entry of the next PALETTE_DATA
0x204   PALETTE_DATA    WO          ``{alpha, Y, Cb, Cr}`` to the entry, then
                                    PALETTE_ADDRESS steps and wraps
======= =============== ==== ====== ==================================================

.. end of generated text

Every register here except PALETTE_ADDRESS and PALETTE_DATA is taken at each
job start and applied from the first pair of that job.

Character window, domain 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers character

============== =================== ==== ====== ==================================================
Address        Name                Type Reset  Meaning
============== =================== ==== ====== ==================================================
0x300          CHAR_CONTROL        RW   0      bit 0 characters on
0x301          CHAR_ORIGIN         RW   0      bits 11:0 CHAR_X0, bit 0 always 0, bits 26:16
                                               CHAR_Y0
0x302          CHAR_SIZE           RW   0      bits 7:0 CHAR_COLUMNS, bits 23:16 CHAR_ROWS
0x303          CHAR_ALPHA          RW   FF00   bits 15:8 foreground, 7:0 background
0x304          CELL_ADDRESS        RW   0      bits 11:0, cell of the next CELL_DATA
0x305          CELL_DATA           WO          bits 16:0 to the cell, then CELL_ADDRESS steps and
                                               wraps
0x306          FONT_ADDRESS        RW   0      bits 11:0, ``{code, row}`` of the next FONT_DATA
0x307          FONT_DATA           WO          bits 7:0 to the font row, then FONT_ADDRESS steps
                                               and wraps
0x310 to 0x31F CHAR_COLOUR 0 to 15 RW   108080 ``{8'b0, Y, Cb, Cr}`` of colour index 0 to 15
============== =================== ==== ====== ==================================================

.. end of generated text

CHAR_CONTROL, CHAR_ORIGIN, CHAR_SIZE and CHAR_ALPHA are taken at each job
start. The colours and the RAMs change at once. A core reset leaves the
palette, font and cell RAMs as they were, and they are unknown after
power-up.

Tally border, domain 3
~~~~~~~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers tally

============ =============== ==== ====== ===============================================
Address      Name            Type Reset  Meaning
============ =============== ==== ====== ===============================================
0x500        TALLY_CONTROL   RW   0      bits 1:0 state (0 off, 1 program, 2 preview, 3
                                         both)
0x501, 0x502 reserved             0      a write is ignored, a read answers OK with 0
0x503        TALLY_THICKNESS WO   100008 bits 10:0 TALLY_SIDE in pixel pairs, bits 26:16
                                         TALLY_ROWS
0x504        TALLY_PROGRAM   WO   3F66F0 ``{8'b0, Y, Cb, Cr}`` of program
0x505        TALLY_PREVIEW   WO   AD2A1A ``{8'b0, Y, Cb, Cr}`` of preview
0x506        TALLY_BOTH      WO   DB108A ``{8'b0, Y, Cb, Cr}`` of both
============ =============== ==== ====== ===============================================

.. end of generated text

The border runs along the four edges of the active frame, ``TALLY_SIDE``
pairs wide at the left and right and ``TALLY_ROWS`` rows high at the top and
bottom. A thickness of 0 draws no bar on that axis. A side thickness of
``H_ACTIVE / 4`` pairs (480 at full size, where the two side bars meet) or
more, or a top and bottom thickness of ``V_ACTIVE / 2`` rows (540) or more,
fills the frame. The rule is given in the Tally border section of the
specification.

TALLY_CONTROL and TALLY_THICKNESS and the three colours are taken at each job
start, so a write changes the output from the first frame of a later job and
no frame shows two states. The state after reset is off and the colours are
the BT.709 codes of red, green and yellow. TALLY_THICKNESS and the colours
are write-only, and a read of them answers OK with 0. A write reaches the
output within ``2 T_job + T_out + A`` (Latency in the specification).

Compared with release 2.0 the border no longer takes a position and size:
TALLY_ORIGIN (0x501) and TALLY_SIZE (0x502) are reserved, and a write to
them is ignored and starts no loss job. TALLY_THICKNESS keeps its address
and fields, and the colours keep theirs.

I2C master, domain 3
~~~~~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers i2c

======= ============= ==== ===== =================================================
Address Name          Type Reset Meaning
======= ============= ==== ===== =================================================
0x400   I2C_DIVIDER   RW   5B    bits 11:0, core clocks a tenth of a bit
0x401   I2C_COMMAND   WO         bits 7:0 byte to write, bit 8 START, 9 WRITE, 10
                                 READ, 11 NACK after the READ, 12 STOP
0x402   I2C_STATUS    RO   0     bit 0 busy, 1 bus held, 2 ACK received, 3
                                 arbitration lost, 4 bus error, 5 rejected, 6
                                 recovered
0x403   I2C_READ_DATA RO   0     bits 7:0, the last byte read, shifted in a bit at
                                 a time while a READ runs
0x404   I2C_ERRORS    RO   0     rejected commands, NACKs to a WRITE, arbitration
                                 losses and bus errors
======= ============= ==== ===== =================================================

.. end of generated text

A command is accepted, rejected or ignored by the rules of the I2C master
section of the specification. Bits 2 to 4 and 6 of I2C_STATUS describe the last accepted command
and clear when the next one is accepted. Bit 5 is set by a rejected command
and cleared when a command is accepted.

I2C_DIVIDER is taken when a command is accepted. The same section gives the
value for each core clock and mode, and the reset value of 0x5B (91) meets
standard mode at either clock.

Output, domain 4
~~~~~~~~~~~~~~~~

.. generated from host/vpuctl/map.toml by host/gen_tables.py: registers output

======= =============== ==== ====== ==================================================
Address Name            Type Reset  Meaning
======= =============== ==== ====== ==================================================
0x000   CONTROL         RW   0      bit 0 LOSS_MATTE, show the matte while the input
                                    is lost
0x001   MATTE           RW   108080 ``{8'b0, Y, Cb, Cr}`` at 8 bits
0x002   FRAMES_SHOWN    RO   0      live frames that show a newly finished buffer
0x003   FRAMES_REPEATED RO   0      live frames that show the buffer shown before
0x004   FRAMES_DROPPED  RO   0      finished buffers replaced by a newer one before a
                                    frame start took them
0x005   UNDERFLOWS      RO   0      active pairs of a live frame sent as black for
                                    want of their word
0x006   MATTE_FRAMES    RO   0      frames sent as matte
0x007   STATUS          RO   0      bit 0 a buffer is SHOWING, bits 2:1 its index, bit
                                    3 input lost, bit 4 held frame stale, bit 5
                                    standard of this frame, 0 1080p60, 1 1080p50
0x008   SCRATCH         RW   0
0x009   STANDARD        RW   0      bits 1:0 0 1080p60, 1 1080p50; a write of 2 or 3
                                    is ignored, reset by power-on only
======= =============== ==== ====== ==================================================

.. end of generated text

CONTROL and MATTE are taken one output clock after each frame start and hold
for the whole frame. A frame is live when it is not sent as matte. The
counters follow the rules of the Output section of the specification.

STANDARD selects the output standard, 0 for 1080p60 and 1 for 1080p50, and
reads back the last code stored. A write of 2 or 3 is answered OK and
ignored, and the register keeps its value. STANDARD takes only the power-on
reset, so a SOFT_RESET of the output keeps the standard on the wire. A write
acts at the next frame boundary, which the register map marks. Every frame
is whole in one standard, so a write never cuts a frame. STATUS bit 5 shows
the standard of the frame being sent, and it is right from the first clock
after an output reset.

Across a change of standard the host sees:

- at ``vout_pix0`` and ``vout_pix1``, the frame in progress sent whole in the
  old standard and the next frame from line 1 in the new one. The EAV, line
  numbers and CRC keep their samples, the SAV moves to samples 2196 to 2199
  or 2636 to 2639, and a frame lasts 16.667 ms or 20.000 ms.
- STANDARD reading the new code as soon as the write is answered, and
  STATUS bit 5 following it at the first frame start after the write, at
  most one frame of the old standard later.
- no reset, no matte frame and no underflow caused by the change. Every
  frame start still counts one of FRAMES_SHOWN, FRAMES_REPEATED and
  MATTE_FRAMES, so they grow by 60 or 50 a second together. In steady state
  FRAMES_DROPPED stays at 0 at full size, and FRAMES_REPEATED grows by the
  output rate less the core's (Rates of the eight pairings in the
  specification).

The SDI transmitter must follow a change of mode, and the subsystem does not
set it up. The host reconfigures it over I2C with I2C_COMMAND, once STATUS
bit 5 shows that the wire has changed. A register sweep must not treat
STANDARD as a plain read-write register: it writes only 0 and 1 and waits for
STATUS bit 5 to show each code before it goes on.

Concurrent requests
-------------------

The outcome below holds wherever two requests meet on one register, counter,
SDRAM bank or unit. "Order free" means that either order may be seen and a
test must accept both.

Host requests and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ===========================================
Case                                   Outcome
====================================== ===========================================
Two host requests to one register or   Never concurrent. Requests run one at a
word                                   time, so the second sees the effect of
                                       the first.
Host read of a counter on the clock of Order free. The read returns the count
its event                              from before or after the event, all 32
                                       bits from one clock. No event is lost.
Host write to a counter or status      Answered OK, and the value is unchanged.
register
Register write to a domain in reset    TIMEOUT after ``REG_TIMEOUT``, and the
                                       write never takes effect later. A
                                       request raised before the first clock
                                       of the domain after its release is also
                                       ignored and times out.
Reset of a domain during an access     TIMEOUT, or the answer if it crossed
                                       before the reset. A write is undone by
                                       the reset either way.
Register access to a domain whose      TIMEOUT. A write already taken by the
clock stops during it                  domain can take effect when the clock
                                       returns, unless the stop is declared a
                                       loss, whose hold resets the register. The next access to that domain
                                       is answered for itself, never with the
                                       data of the timed-out one, and may take
                                       longer because the late answer is
                                       dropped and the request raised again.
                                       Only capture's clock can stop, and a
                                       clock that stops a second time before
                                       the held access is answered is not
                                       covered (see Register bus in the
                                       specification).
Access to capture while the input is   TIMEOUT, because the loss hold keeps
lost                                   capture in reset.
Capture write answered TIMEOUT after   The stop outlasted ``REG_TIMEOUT``
the capture clock stopped              (17.1 us), which is longer than loss
                                       detection (2.4 us at 54 MHz, 1.76 us at
                                       74.25 MHz), so the loss is
                                       declared and the hold returns the
                                       register to its reset value whether or
                                       not the write was taken. Only when
                                       ``REG_TIMEOUT`` is set shorter than
                                       detection can a timed-out write land
                                       when the clock returns, and then only
                                       if the stop was shorter than detection.
Capture write while the clock stops    A stop shorter than detection delays
for less than loss detection           the reply, and the write is answered OK
                                       and lands once the clock returns.
Core register written during a job     CONTROL acts at once for the next job
                                       start. The DI, keyer, blender, graphics,
                                       window and tally registers are taken at
                                       the next job start and leave the running
                                       job alone.
Tally or other job-start register      The job that starts on that clock takes
written on the clock of a job start    the value from before the write, and
                                       the next job takes the new one. While
                                       the input is lost that next job is a
                                       loss job.
Job-start register written during a    The running loss job keeps its settings.
loss job                               Another loss job follows it with the new
                                       ones. Several writes during one job
                                       start one loss job between them.
Input returns during a loss job        The loss job finishes and its frame is
                                       shown like any other. The first new
                                       field then starts a normal job, which
                                       takes any write made since the loss
                                       job started. Relock is unchanged.
Job-start register written while the   A loss job runs and its frame waits in
input is lost with LOSS_MATTE set      the triple buffer. The output shows the
                                       plain matte until the input returns.
Core reset while the input is lost     The tally and layer registers return to
                                       reset and STATUS bit 4 is set once the
                                       loss is declared again, at most
                                       LOSS_CYCLES + 6 core clocks after the
                                       release. A frame that starts while the
                                       reset is held, or before bit 4 has
                                       reached the output, repeats the held
                                       frame. Every frame start later than
                                       that bound plus 2 output clocks shows
                                       the matte. A later write starts no loss
                                       job and is taken by the first job after
                                       the input returns, whose frame ends the
                                       matte.
Memory reset during a loss job         The loss job is abandoned, STATUS bit 4
                                       is set and the output shows the matte.
                                       The writes that the job had taken are
                                       kept for the next job, and a later
                                       write too. No loss job can run, so the
                                       first job after the input returns takes
                                       them and its frame ends the matte.
Input lost again soon after a return   The loss job repeats the last job on
                                       its own fields. If the last job was an
                                       intra job on the first new field, or
                                       its F-1 or F-2 slot has been granted
                                       again, the loss job is an intra job.
Graphics plane switched mid-frame      GFX_CONTROL is taken at job start, so the
                                       frame in progress keeps its plane to its
                                       last row.
Layer RAM or colour written during a   Order free for each pixel. The entry
frame                                  changes at once, so a frame can show old
                                       entries above some point and new ones
                                       below it. A read that meets the write of
                                       its entry on one clock gets the new
                                       value.
Output CONTROL or MATTE written during Taken at the next frame start.
a frame
STANDARD written during a frame        The frame in progress ends in the old
                                       standard and the next frame start takes
                                       the new code. Of several writes within
                                       one frame only the last is sent. A write
                                       that reaches the register on the edge
                                       at which a frame start takes it acts
                                       one frame later.
STANDARD written with 2 or 3           Answered OK and ignored. The register
                                       and the wire keep their standard.
STANDARD written, then an output reset The reset cuts the frame in progress.
before the next frame start            The release starts line 1 of a frame in
                                       the new standard, STATUS bit 5 shows it
                                       on the first access, and the matte is
                                       sent until the first frame start after
                                       a DONE.
STANDARD written while the output is   TIMEOUT, and the write never lands, as
in reset                               for any register of a domain in reset.
                                       The release starts a frame in the code
                                       that the register held before the
                                       reset.
Output reset while 1080p50 is in use   The standard is kept. The first frame
                                       after the release is 1080p50, and
                                       STATUS bit 5 reads 1 from the first
                                       clock after the release.
Memory reset with a change of          The frame in progress keeps its standard
standard pending                       and is black from the reset to its end.
                                       The next frame start takes the new
                                       standard, and the frame reader restarts
                                       at the first frame start after its port
                                       reopens. While the input is lost those
                                       frames are the matte of a stale held
                                       frame, in the new standard.
Input lost with LOSS_MATTE set and a   The change lands at the next frame
change of standard pending             start, live or matte. The matte starts
                                       at the first frame start after the loss
                                       reaches the output, in whichever
                                       standard that frame has, so it follows
                                       detection by up to one frame of 16.67
                                       or 20.00 ms.
Tally written with a change of         Each acts on its own, the change at the
standard pending                       next frame start and the tally from the
                                       first frame start after its job's DONE,
                                       within 2 T_job + T_out + A. T_out is the
                                       frame in progress when that DONE
                                       arrives, in either standard.
I2C_COMMAND written while busy         Rejected. The running command goes on,
                                       I2C_STATUS shows rejected and I2C_ERRORS
                                       counts one.
I2C_DIVIDER written while busy         Taken with the next accepted command.
Core reset during an I2C transfer      Both lines are released at once. The next
                                       START recovers the bus if SDA is held low.
SCL pulled by another master during    In a bit or after the START condition,
an SCL high phase of the I2C master    the master pulls SCL in the next clock
                                       and counts its low phase from there.
                                       Before its START or STOP condition it
                                       releases both lines and reports
                                       arbitration lost.
====================================== ===========================================

SDRAM
~~~~~

====================================== ===========================================
Case                                   Outcome
====================================== ===========================================
Two ports ask for one channel or bank  The arbiter serves port 0 first, then the
                                       others in round-robin order. Bursts never
                                       overlap on the bus, and every burst opens
                                       and closes its own row, so no bank state
                                       passes from one burst to the next. A
                                       refresh that is due goes after the burst
                                       in progress.
Host and a video port write one word   Order free. Each burst is written whole
                                       in grant order, and the later grant wins.
Host reads words that a video port     Order free for each burst of the other
writes                                 port. The host sees its old or its new
                                       words, never a torn word.
Host writes the graphics plane or a    Order free for each word. A job reads a
field or frame buffer in use           row once, so a frame can show old rows
                                       above some point and new ones below it.
Memory reset during a host access      PORT_CLOSED. A write may have reached the
                                       SDRAM in part, as a leading part of its
                                       burst from none to all of its words.
Memory reset during a video burst      The SDRAM pins take their reset values
                                       at once, so the burst stops. A write may
                                       have reached the SDRAM in part.
Capture, core or output reset during a The burst finishes on the SDRAM bus with
burst of its port                      reads dropped and writes masked.
Core or output reset during a host     No effect on the host ports.
access
DONE and REQUEST cross a GRANT         Each message carries its buffer or slot,
                                       so the owner's answer follows the tables
                                       of the specification in arrival order.
====================================== ===========================================

Trace units
~~~~~~~~~~~

====================================== ===========================================
Case                                   Outcome
====================================== ===========================================
TRACE_READ of a unit not stopped       Reply 0x85 0x05 (NOT_STOPPED), no samples.
                                       The unit goes on recording.
TRACE_READ of the capture unit while   Indices 0 to 2 can change during the read,
its clock returns                      because the unit writes up to three
                                       samples before it stops, after a stop
                                       with or without a declared loss.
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
Reset of the unit's domain while it    The unit stops and keeps its samples, with
records                                at most three written after the reset
                                       (see Resets and clock loss in the
                                       specification).
====================================== ===========================================
