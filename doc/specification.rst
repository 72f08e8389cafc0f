VPU subsystem specification
===========================

The VPU subsystem takes 1080i60 or 1080p30 from a 20-bit BT.1120 receiver,
deinterlaces it, keys and blends it with a graphics plane, a character window
and a matte, and shows the newest finished frame at 1080p60. The RTL in
``rtl/`` is the tape-out source. Only the wrappers in ``rtl/wrap/`` and the
FPGA shell in ``fpga/`` differ between the silicon build and the LFE5U-85F
prototype.

Every raster size is a module parameter. The full-size values are given
here. CI uses short frames (see `Parameters`_).

Data formats
------------

Pixel pair
~~~~~~~~~~

Every datapath inside the subsystem moves one pixel pair a clock, as one
32-bit word of 8-bit 4:2:2 samples.

======= ====== =========================================
Bits    Sample Meaning
======= ====== =========================================
31:24   Y0     luma of the left (even) pixel
23:16   Cb     chroma blue, cosited with Y0
15:8    Y1     luma of the right (odd) pixel
7:0     Cr     chroma red
======= ====== =========================================

Capture rounds each 10-bit sample to 8 bits and saturates it:
``s8 = min(254, max(1, (s10 + 2) >> 2))``. The output formatter extends each
8-bit sample as ``s10 = s8 << 2`` and clamps every active sample to 0x004 to
0x3FB, because codes outside that range are reserved for timing references.
Capture's own range keeps 0x004 to 0x3F8 on the way through, so the clamp acts
only on matte, palette and blended values.

Capture FIFO word
~~~~~~~~~~~~~~~~~

Capture hands the memory domain 34-bit words through the capture FIFO.

======== ===== ==================================================
Tag 33:32 Name  Data 31:0
======== ===== ==================================================
00       PIXEL pixel pair
01       START ``{seq[15:0], 15'b0, parity}``
10       END   ``{lines[11:0], 18'b0, progressive, error}``
11       --    never sent
======== ===== ==================================================

``parity`` is the F bit of the field's TRS (0 for field 1, the top field).
``seq`` counts field starts since the capture domain left reset, starting at
0. ``lines`` is the number of active lines written. ``progressive`` is set
when ``lines`` equals ``V_ACTIVE``, and ``error`` when ``lines`` is neither
``V_ACTIVE / 2`` nor ``V_ACTIVE`` or a TRS error was seen inside the field.
Progressive input is recognised at the end of the frame from its line count,
so START carries no progressive flag.

Every line between START and END has exactly ``H_ACTIVE / 2`` PIXEL words.
Capture pads a short line with black (Y 0x10, C 0x80 at 8 bits) and cuts a
long one, and counts both as line errors. Lines past ``V_ACTIVE`` are dropped
and mark the field as an error.

Capture decodes the TRS from the Y channel. A TRS word is valid when bit 9
is 1 and bits 5 to 2 equal ``V^H, F^H, F^V, F^V^H``. An invalid one is
counted in ``TRS_ERRORS``, marks the open field as an error, and is otherwise
ignored. A field ends at the first valid TRS with V = 1.

External memory map
~~~~~~~~~~~~~~~~~~~

Each channel is one 16M x 32 SDR SDRAM, addressed in 32-bit words. A word
address is 24 bits, split as ``row = a[23:11]``, ``bank = a[10:9]``,
``column = a[8:0]``, so consecutive 512-word pages rotate through the four
banks. Every burst lies inside one 256-word aligned block, so it never crosses
a row.

A line of a picture starts on a ``LINE_STRIDE`` boundary, where
``LINE_STRIDE`` is the next power of two of ``H_ACTIVE / 2`` (1024 at full
size). A line of ``H_ACTIVE / 2`` words is written and read as bursts of at
most 256 words, one for each 256-word block it touches (256, 256, 256 and 192
words at full size).

Channel A, the field store:

===================== ==================================== ===============
Region                Base (word)                          Size (words)
===================== ==================================== ===============
Field slot s (0 to 7) ``s * SLOT_WORDS``                   ``SLOT_WORDS``
History plane p       ``HIST_BASE + p * HIST_PLANE_WORDS`` 138,240
Graphics plane g      ``GFX_BASE + g * GFX_PLANE_WORDS``   552,960
===================== ==================================== ===============

``SLOT_WORDS = V_ACTIVE * LINE_STRIDE`` (1,105,920),
``HIST_BASE = 8 * SLOT_WORDS`` (8,847,360),
``HIST_PLANE_WORDS = (V_ACTIVE / 2) * HIST_STRIDE`` with ``HIST_STRIDE`` the
next power of two of ``H_ACTIVE / 8`` (256 at full size),
``GFX_BASE = HIST_BASE + 2 * HIST_PLANE_WORDS`` (9,123,840), and
``GFX_PLANE_WORDS = V_ACTIVE * GFX_STRIDE`` with ``GFX_STRIDE`` the next power
of two of ``H_ACTIVE / 4`` (512). Channel A uses 10,229,760 of its
16,777,216 words (40.9 MB of 64 MB). The power-of-two strides cost 2.5 MB
against the packed 38.4 MB and keep every address a shift and an add.

An interlaced field is stored packed, field line ``i`` at
``slot base + i * LINE_STRIDE``, so it fills the first half of a slot. A
progressive frame fills the whole slot.

A history line holds 4 bits for each pixel of a field line, pixel ``8k + j``
of the line in bits ``4j + 3 : 4j`` of word ``k`` (240 words at full size).
A graphics line holds one 8-bit palette index for each pixel, pixel ``4k + j``
in bits ``8j + 7 : 8j`` of word ``k``.

Channel B, the frame store, holds the triple buffer: buffer ``b`` (0 to 2) at
``b * SLOT_WORDS``, frame row ``r`` at ``b * SLOT_WORDS + r * LINE_STRIDE``.

Memory ports
~~~~~~~~~~~~

The arbiter of each channel sees every client through the same port, in the
memory clock domain. A client in another domain reaches it through a port
bridge of three dual-clock FIFOs (command, write data, read data) at the
arbiter end. The field writer, which runs on the memory clock, uses a bridge
of single-clock FIFOs with the same two ports.

Client side of a bridge, in the client's clock:

=============== === ===== ==================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================
cmd_valid       in  1     command offered
cmd_ready       out 1     command taken; low while the port is closed
cmd_write       in  1     1 write, 0 read
cmd_addr        in  24    first word address
cmd_len         in  9     words, 1 to 256, inside one 256-word block
wr_valid        in  1     write word offered
wr_ready        out 1     write word taken; low while closed
wr_data         in  32    write word
rd_valid        out 1     read word available; low while closed
rd_ready        in  1     read word taken
rd_data         out 32    read word
port_open       out 1     both sides out of reset and the FIFOs cleared
=============== === ===== ==================================================

Read data returns in command order. A client may push the write data of a
burst before or after its command.

Arbiter side, in the memory clock, one set per port:

=============== === ===== ==================================================
Signal          Dir Width Meaning
=============== === ===== ==================================================
cmd_valid       in  1     a command is waiting
cmd_write       in  1
cmd_addr        in  24
cmd_len         in  9
cmd_pop         out 1     command accepted by the arbiter
wr_count        in  11    write words held, as seen on the memory side
wr_pop          out 1     take one write word
wr_data         in  32    word at the head of the write FIFO
rd_space        in  11    read words that can still be pushed
rd_push         out 1     push one read word
rd_data         out 32
port_open       in  1     the bridge is open
burst_busy      out 1     a burst of this port is between grant and its last word
=============== === ===== ==================================================

The arbiter grants a command only when its port is open and its whole burst
fits: a write when ``wr_count >= cmd_len``, and a read when
``rd_space >= cmd_len``. A granted burst therefore never waits for its client,
and the controller never stalls in mid-burst.

``far_reset`` pulses one clock before ``port_open`` rises, so a client has
dropped its old requests before a new one can be taken. ``wr_ack`` pulses
when the PRECHARGE of a write burst is issued, and crosses to the client in a
four-entry FIFO with the same two-sided reset. Every arbiter input is
registered before arbitration.

If a port closes while its burst is in flight, the controller finishes the
burst on the memory bus. Remaining read words are dropped, and remaining write
words are written with all four DQM bits high, so the SDRAM keeps its
contents. The bridge stays closed until ``burst_busy`` falls.

Port 0 of each channel has the highest priority. The other ports take
round-robin turns. A refresh that is due is issued after the burst in progress
and before the next grant.

======= ============================== =========================== ======== ======== =========
Channel Port                           Client                      Clock    Dir      FIFOs
======= ============================== =========================== ======== ======== =========
A       0                              field writer                memory   write    512 sync
A       1                              deinterlacer F0             core     read     512
A       2                              deinterlacer F-1 and F-2    core     read     512
A       3                              motion history              core     both     512, 512
A       4                              graphics plane              core     read     512
A       5                              host                        host     both     512, 512
B       0                              frame reader                output   read     1024
B       1                              frame writer                core     write    512
B       2                              host                        host     both     512, 512
======= ============================== =========================== ======== ======== =========

The command FIFO of every bridge holds 16 commands.

Dual-clock FIFO and its reset
-----------------------------

Every dual-clock FIFO uses Gray-coded pointers through two-flop synchronizers.
Each side has its own reset, asserted asynchronously and released in step with
its own clock. A FIFO is reset from both of its domains and stays closed
until both sides are out of reset and have cleared their pointers. While
closed it reads full to the writer and empty to the reader.

A running side never sees an asynchronous change, because every pointer is
cleared synchronously, in its own domain, inside a four-phase clear
handshake:

1. A side's reset sets its ``clear_req`` flop asynchronously and closes that
   side at once. Its pointers hold their values.
2. The far side sees ``clear_req`` through a synchronizer, closes, clears its
   own pointers and the copies of the requester's pointers in its domain, and
   then raises ``clear_ack``.
3. When the requester is out of reset and sees ``clear_ack``, it clears its
   own pointers and its copies of the far pointers, then lowers
   ``clear_req`` one clock later.
4. The far side sees ``clear_req`` low, lowers ``clear_ack`` and opens.
   The requester opens when it sees ``clear_ack`` low.

A side is open only when its domain is out of reset, it has no request
outstanding, it is not acknowledging one, and it is not waiting for
``clear_ack`` to fall. Both sides may request at once, and the two handshakes
then run side by side. Because a requester changes its pointers only after the
far side has closed, and the far side reopens only after the requester's
request has fallen, which it lowers one clock after clearing, neither side
ever samples a pointer in the middle of a reset. A side whose clock stops
keeps its request raised, so the far side stays closed until the clock
returns.

Each side has a ``far_reset`` output, a one-clock pulse when that side
reopens after a clear that the far side requested. Clients use it as the port
reset epoch: on it they drop every outstanding request and restart at their
next field (capture) or frame (core, output).

Cross-domain messages
---------------------

The ownership messages (field ring, triple buffer) cross in a four-entry
dual-clock FIFO of the kind above, so a message crossing gets the same
two-sided reset. Its data word is 32 bits. A message in flight when either
side is reset is lost, and the protocols below recover from the reopen.

Field ring
----------

The field ring has eight slots of one frame each on channel A. Its owner is
the ring manager in the core domain. The field writer in the memory domain
holds at most one slot at a time, the one it writes the next or current field
into.

Messages:

============ ========= ==================================================
Message      Direction Data
============ ========= ==================================================
NEED         W to O    ``{4'h1, 28'b0}``
DONE         W to O    ``{4'h2, restart, ok, progressive, parity, seq[15:0], 5'b0, slot[2:0]}``
GRANT        O to W    ``{4'h3, 25'b0, slot[2:0]}``
============ ========= ==================================================

Field writer:

- After its own reset, and whenever its message port reopens after a far
  reset while it holds no slot, it sends NEED.
- It discards capture words until a START word. A START that arrives while
  it holds a slot begins a field in that slot, otherwise the field is dropped
  (counted in ``FW_DROPPED``). A START before END abandons the open field
  and keeps the slot. GRANTs are taken only between fields.
- It writes each line of the field at ``slot base + line * LINE_STRIDE``.
- At END it waits until every write burst of the field has been written to
  the SDRAM (its port has no command waiting and no burst busy), then sends
  DONE for the slot and no longer holds it. ``ok`` is clear when END has
  ``error`` or when the writer's own word count disagrees with END.
- If the capture FIFO closes during a field, the field is abandoned and the
  writer keeps its slot for the next field. A partial burst is padded with
  black so that its command still matches its data.
- ``restart`` is latched into a field at its START. It is set for the first
  field after the writer's reset and for the first field that starts after
  the capture FIFO has closed. A dropped START leaves it pending for the next
  one. A field that had ended before the closure keeps its own flag, so it is
  never stored in the new epoch.
- The writer answers only the far reset of the FIFO it sends on. The NEED
  owed after its own reset and after a far reset is one pending flag, so a
  single NEED is sent.

Ring manager:

- Each slot is FREE, WRITER (held by the writer), READY or HELD (read by the
  current deinterlacer job). A READY or HELD slot stores the field's
  ``seq``, ``parity``, ``progressive``, an arrival order ``ord`` (a 16-bit
  count of DONE messages with ``ok`` since core reset) and a flag that it
  belongs to the current epoch.
- It takes NEED and DONE only while its GRANT FIFO is open and has room.
  Otherwise a NEED sent between the reopenings of the two FIFOs would lose
  its GRANT and stall the writer.
- On NEED or DONE it answers with GRANT of a FREE slot, the lowest index
  first. If no slot is FREE it takes the READY slot with the oldest ``ord``,
  which drops that field. A slot that was WRITER when NEED arrives returns
  to FREE first.
- On DONE with ``ok`` the slot becomes READY. A DONE for a slot the manager
  did not know as WRITER is accepted, because after a core reset the writer's
  slot is unknown. On DONE without ``ok`` the slot becomes FREE.
- The epoch advances on input loss, on a DONE with ``restart`` (before that
  field is stored), on a DONE without ``ok``, and when the FIFO it receives on
  reopens after a far reset. The advance on a failed field keeps two fields
  that stayed READY through 65,536 failed fields from pairing with a new one
  whose ``seq`` and ``ord`` both look adjacent. An advance clears the current-epoch flag of every slot. On the last
  event every READY slot also becomes FREE, since the memory domain may have
  been reset in the middle of writing them.
- Messages whose reserved bits are not zero are dropped unanswered.
- An abandoned job frees every READY and HELD slot and clears both history
  flags, because the core ports close under a job only on a memory reset.
- A core reset clears the whole table. The manager then learns the writer's
  slot from the writer's next DONE.

Deinterlacer jobs
-----------------

The job sequencer in the core domain starts a job when the previous job has
finished, it holds a write buffer granted by the triple-buffer owner, and a
READY field exists whose ``ord`` is newer than the last job's F0. F0 is the
READY field with the newest ``ord``. The last job's F0 is recorded at the
job's start, so the F0 of an abandoned job is never taken again.

- If F0 is progressive, the job is a bypass and holds F0 only.
- If F0 is interlaced and READY interlaced fields F-1 and F-2 exist, all
  three in the current epoch, with ``seq`` and ``ord`` one and two below F0's
  and of alternating parity, the job is a full job and holds all three. The
  ``ord`` rule keeps a field that stayed READY through 65,536 later field
  starts from pairing again when ``seq`` wraps.
- Otherwise the job is an intra job: it holds F0 only and interpolates every
  missing line.

Held slots return to READY when the job ends, so they can serve the next job
as F-1 and F-2. Eight slots suffice: three held, one with the writer, and at
20 jobs a second the three or four fields that complete during a job.

A job ends when the frame writer has written the last burst of the frame.
The sequencer then sends DONE to the triple-buffer owner. If a core port of
channel A or B closes during a job, the job is abandoned, no DONE is sent, and
the next job asks for a new write buffer.

Motion history
~~~~~~~~~~~~~~

The core keeps a valid flag for each history plane. Both flags are cleared
by core reset, input loss, a bypass job, a ring epoch change, and an
abandoned job that wrote to the plane. A full job of parity p reads plane p
only when its flag is set, and otherwise takes every stored value as 0. It
always writes plane p, and it sets the flag when the plane's last burst is
written. Intra jobs neither read nor write history. The same rule is in the
reference model, so two power-ups with different SDRAM contents give the same
frames.

Deinterlacer arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

F0 has parity ``p``. Frame row ``r`` of parity ``p`` (``r = 2i + p``) is F0
line ``i`` unchanged. The missing rows ``r = 2i + 1 - p`` are computed, for
``i`` from 0 to ``V_ACTIVE / 2 - 1``, from these lines:

========= =========================================================
Name      Line
========= =========================================================
A, B      F0 lines above and below the missing row
A2, B2    F-2 lines at the same places
W         F-1 line ``i`` (the missing row itself)
H         history line ``i`` of plane ``p``
========= =========================================================

For ``p = 0`` the lines above and below are field lines ``i`` and ``i + 1``,
for ``p = 1`` they are ``i - 1`` and ``i``. A line index outside the field is
replaced by the nearest one inside it (edge repeat).

For each pixel ``x`` of the row, with luma samples ``a, b, a2, b2, w`` and
stored history ``h`` (0 when the plane is invalid):

.. code-block:: text

   m      = max(|a - a2|, |b - b2|)
   m4     = min(15, max(0, m - DI_THRESH) >> 1)
   hn     = max(m4, h - 1 clamped at 0)          written back to H
   k      = 16 if hn == 15 else hn
   intra  = (a + b + 1) >> 1
   out    = (w * (16 - k) + intra * k + 8) >> 4

Chroma uses the same formula with its own samples, and with
``k = max(k of Y0, k of Y1)`` of its pair. An intra job uses ``k = 16``
everywhere. A bypass job copies F0. ``DI_THRESH`` is the core register of
that name (default 8).

The rows leave the deinterlacer in frame order, 0 to ``V_ACTIVE - 1``, one
pixel pair a clock at most.

Triple buffer
-------------

The triple buffer lives on channel B. Its owner is the frame reader's
manager in the output domain. Each buffer is FREE, WRITING, NEWEST or SHOWING.

============ ========= ==================================================
Message      Direction Data
============ ========= ==================================================
REQUEST      C to O    ``{4'h4, 28'b0}``
DONE         C to O    ``{4'h5, 26'b0, buffer[1:0]}``
GRANT        O to C    ``{4'h6, 26'b0, buffer[1:0]}``
============ ========= ==================================================

- The core sends REQUEST when it needs a write buffer: after its reset,
  after each DONE, after an abandoned job, and when the FIFO it sends on
  reopens after a far reset while it holds no buffer. It counts its buffer as
  held until the DONE has been sent. The REQUEST owed after a reset and after
  a far reset is one pending flag, so a single REQUEST is sent.
- The owner takes REQUEST and DONE only while its GRANT FIFO is open and has
  room, and takes no message on the clock of a frame start.
- The owner answers REQUEST with GRANT of the lowest buffer that is neither
  NEWEST nor SHOWING. A buffer that was WRITING when REQUEST arrives is
  abandoned first. One buffer is always available, because only two can be
  NEWEST or SHOWING.
- On DONE the buffer becomes NEWEST. A NEWEST buffer that was never shown
  becomes FREE, and ``FRAMES_DROPPED`` counts it.
- At each output frame start (line 1 of the raster) the reader shows NEWEST
  if there is one, and the old SHOWING becomes FREE. Otherwise it repeats
  SHOWING and ``FRAMES_REPEATED`` counts it.
- After an output reset nothing is SHOWING, and the output shows the matte
  until the first DONE. The owner never shows a buffer that it has not seen
  DONE for since its reset, so a half-written buffer is never shown.

Input loss and relock
---------------------

The capture domain runs a divider that toggles a presence bit every 16
capture clocks. The divider and toggle take the power-on reset only, never the
loss hold or a host reset of capture. The core synchronizes the toggle and
declares loss when it sees no edge for ``LOSS_CYCLES`` core clocks (128, 2.4
us). Loss holds the capture domain in reset through the capture reset
synchronizer, advances the ring epoch and clears both history flags. The hold
is released when the toggle has run without a gap for ``RETURN_CYCLES`` core
clocks (256, 4.7 us), well inside the 50 us allowed.

After reset, capture waits for a SAV with V = 0 that follows a line whose
EAV or SAV had V = 1. That SAV leads the first active line of a field, and
capture starts the field there. ``locked`` is set at each field start and
cleared by reset or by a field that ends with an error. While lost, a quiet
gap of ``LOSS_CYCLES / 4`` core clocks restarts the count towards release.

- 1080i60: a clock that returns just after a field's first active line
  costs the rest of that field. The next field starts at most 1125 / 2 lines
  later and is complete 540 lines after that, 1.96 field periods after the
  return. That leaves 22 lines (650 us) for the 4.7 us release and TRS lock.
- 1080p30: the next frame starts at most one frame period (2.0 field periods
  of 60 Hz) after the return, so capture is writing again within two fields.
  The first complete frame follows 1080 lines later, up to 3.96 field periods
  after the return. A complete 1080p30 frame within two fields is not possible
  at that frame rate, and the figure stands as a listed miss.

The output keeps its timing from the reference throughout. While loss
persists it repeats the last frame, or shows the matte when ``LOSS_MATTE`` is
set in the output control register. The core's loss level reaches the output
domain through a two-flop synchronizer.

Output
------

The output raster is 2200 x 1125 (SMPTE 274M 1080p), two pixels a clock at
74.25 MHz. Line numbers run from 1. Active lines are ``V_START`` (42) to
``V_START + V_ACTIVE - 1`` (1121). Each line of 1100 clocks has, at two
samples a clock:

========== ==================================================
Samples    Content
========== ==================================================
0 to 1919  active video, or blanking on a blanking line
1920-1923  EAV: 3FF 000 000 XYZ
1924-1925  LN0, LN1
1926-1927  CR0, CR1
1928-2195  blanking, Y 0x040, C 0x200
2196-2199  SAV: 3FF 000 000 XYZ
========== ==================================================

The Y and C channels each carry their own TRS, line number and CRC.
``XYZ = {1, F, V, H, V^H, F^H, F^V, F^V^H, 0, 0}`` with F = 0.
``LN0 = {~L[6], L[6:0], 2'b00}`` and ``LN1 = {1'b1, 3'b000, L[10:7], 2'b00}``.
The CRC is the 18-bit SMPTE 292 CRC, polynomial ``x^18 + x^5 + x^4 + 1``,
cleared at the first active sample and fed each 10-bit word, least significant
bit first, from the first active sample through LN1. The register shifts
right, and when the feedback bit (``C[0]`` XOR the data bit) is 1 it is
XORed with 0x23000, so ``C[0]`` is the first bit sent (a single word 0x001
from zero gives 0x00118).
``CR0 = {~C[8], C[8:0]}`` and ``CR1 = {~C[17], C[17:9]}``.

The EAV of line L carries the V bit of line L. The SAV at the end of line L
leads the active samples of line L + 1, so it carries the V bit of line L + 1.
The input follows the same rule.

Sample ``2n`` of a line goes out in the first half of clock ``n``. Pixel 0
of a pair carries Y0 and Cb, pixel 1 carries Y1 and Cr.

The frame reader fetches the shown buffer line by line into the port's
1024-word read FIFO. If the FIFO is empty when an active word is due, the
formatter sends black, counts ``UNDERFLOW`` and owes the FIFO one word. It
pays the debt by discarding words on every clock that shows no FIFO word, so
the following line starts aligned. At each frame start the debt is set to the
words of the previous frame still outstanding, so a fetch that fell behind
never shifts the next frame. Every frame start counts exactly one of
``FRAMES_SHOWN``, ``FRAMES_REPEATED`` and ``MATTE_FRAMES``.

SDRAM controller
----------------

One controller drives each channel at 135 MHz. The part is a 16M x 32 SDR
SDRAM with 4 banks, 8192 rows and 512 columns. Its timing figures below are
assumed from a typical 143 MHz part and are marked so in the budget.

========= ========= ============ ==================================
Parameter Value     Clocks       Note
========= ========= ============ ==================================
CL        3         3            assumed
tRCD      15 ns     3            assumed
tRP       15 ns     3            assumed
tRAS      42 ns     6            assumed, minimum
tRC       60 ns     9            assumed
tWR       14 ns     2            assumed
tRFC      60 ns     9            assumed, refresh to any command
tMRD      2 clocks  2            assumed
tREFI     7.8 us    1054         8192 refreshes in 64 ms
========= ========= ============ ==================================

The mode register is written with burst length 1, sequential, CAS latency 3
(0x030). The controller issues one READ or WRITE a clock for the length of a
burst, so a 256-word burst runs on the data bus without a gap. Each burst
opens its row with ACTIVE, runs its column commands, and closes the row with
PRECHARGE once tRAS, tWR and the last read have allowed it. The controller
issues AUTO REFRESH every ``REFRESH_CYCLES`` clocks (768 at full size),
after the burst in progress. A refresh that falls due just as a maximum burst
starts waits 265 clocks behind it, so the interval stays within 1033 clocks,
under the 1054 of tREFI.

After reset the controller waits ``INIT_CYCLES`` clocks (13,500, 100 us),
then issues PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE before its first
grant. A reset of the memory domain repeats this sequence. The SDRAM keeps its
contents through a short reset, but the ring manager treats every stored field
as lost.

The controller's outputs are registered, and ``dq_in`` is registered once
inside the controller. Read data is taken ``SDRAM_READ_DELAY`` clocks after
its READ, a parameter of ``vpu_top`` whose default of 4 is ``CL + 1``. The
FPGA shell sets 5 and delays every DQ input by a fixed input delay, and the
FPGA flow places the controller's pin registers in the I/O cells, as the
I/O budget of the FPGA prototype notes derives. A port stays busy until the
last read word of its burst has been pushed, whatever the delay.

The longest wait of port 0 is one maximum burst of another port (3 clocks
to open, 256 words, 3 clocks of CAS latency and 3 of precharge, 265 clocks),
then one refresh (9 clocks), 274 clocks or 2.03 us.

Reset plan
----------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer of its own clock. The reset pin and the PLL lock signals reset
every domain. The host can hold the capture, memory, core and output domains
in reset one at a time through ``SOFT_RESET``, and the core holds capture in
reset while the input is lost.

=========== ===============================================================
Reset of    Effect on its neighbours
=========== ===============================================================
capture     The capture FIFO closes. The field writer abandons the open field,
            keeps its slot and marks its next DONE with ``restart``. Fields
            already READY stay valid, but the ring epoch advances, so none is
            paired with a field captured afterwards.
memory      Every port bridge and both ring message FIFOs close. Deinterlacer,
            frame writer and frame reader drop their outstanding requests.
            The current core job is abandoned and the ring manager frees every
            READY slot. The frame reader shows black for the rest of the frame
            and starts again at the next frame start.
core        Its port bridges and message FIFOs close. The field writer keeps
            writing its field and sends DONE after the reopen. The triple-buffer
            owner abandons the WRITING buffer at the core's next REQUEST. The
            output repeats its last frame. The trace units and the presence
            divider are not reset.
output      The frame reader's bridge and the triple-buffer message FIFO
            close. The core continues its job and sends DONE after the reopen.
            The output shows the matte until the first DONE.
host        Every register access in flight is cancelled. Host memory ports
            close.
=========== ===============================================================

The trace units' control and status, and the capture presence divider, take
only the power-on reset.

Register bus
------------

The host bridge is the register bus master. Each of the capture, memory,
core and output domains has a register slave behind a four-phase request and
acknowledge crossing that carries ``{write, address[11:0], data[31:0]}`` out
and ``{error, data[31:0]}`` back. The host domain's own registers need no
crossing.

- A slave executes a request once, on the rising edge of its synchronized
  request, and raises its acknowledge with the read data.
- A slave leaving reset first waits to see the request low. A request that
  was raised before the slave's reset ended is therefore never executed.
- The master gives up after ``REG_TIMEOUT`` host clocks (1024, 17 us),
  lowers the request and reports a timeout. It then returns a timeout at once
  for that domain until it has seen the acknowledge low, and it discards any
  acknowledge that was not for the request it is waiting on.

A slave only fails to answer while its domain is in reset or its clock is
stopped. A write interrupted by the slave's reset is undone by that reset,
because every register takes its own domain's reset.

Clocks
------

========== ========== ========== ==============================================
Domain     FPGA       Silicon    Source on the board
========== ========== ========== ==============================================
capture    74.25 MHz  74.25 MHz  receiver pixel clock, PCLK pin of bank 0
core       54 MHz     74.25 MHz  PLL_SYS CLKOS3, VCO 540 MHz / 10
memory     135 MHz               PLL_SYS CLKOP, VCO 540 MHz / 4
memory pin 135 MHz               PLL_SYS CLKOS, CLKOS2, shifted, SDRAM clock pins only
output     74.25 MHz  74.25 MHz  PLL_VID CLKOS, VCO 594 MHz / 8, through the divider wrapper
output pin 148.5 MHz  148.5 MHz  PLL_VID CLKOP, VCO 594 MHz / 4, video clock pin only
host       60 MHz     60 MHz     USB bridge clock, PCLK pin of bank 6
========== ========== ========== ==============================================

PLL_SYS multiplies the 27 MHz reference by 20 and PLL_VID by 22. The divider
wrapper gives the output logic its clock and exports that clock at the video
port, so a silicon pin serializer takes its phase from it and pixel 0 always
leaves first.

Parameters
----------

============== ========= ======== ==================================
Parameter      Full size CI       Meaning
============== ========= ======== ==================================
H_ACTIVE       1920      64       active pixels a line
V_ACTIVE       1080      16       active lines a frame
H_TOTAL        2200      96       output samples a line
V_TOTAL        1125      24       output lines a frame
V_START        42        5        first active output line
LOSS_CYCLES    128       128      core clocks without a presence edge
RETURN_CYCLES  256       256      core clocks of presence before release
============== ========= ======== ==================================

Departures from the architecture
--------------------------------

The architecture is followed except in the points below, each taken for the
reason given.

- START carries no progressive flag. Capture can tell 1080p30 from 1080i60
  only by counting the active lines, so the flag travels in END and DONE.
  The field writer places the lines the same way in both cases, so nothing
  is lost by learning the format at the end.
- The ownership messages cross in four-entry Gray FIFOs, not in request and
  acknowledge handshakes. They get the same two-sided reset as the port FIFOs
  and need no second reset protocol.
- Picture lines, history lines and graphics lines start on power-of-two
  strides. Channel A holds 40.9 MB instead of the 38.4 MB of packed storage,
  well inside its 64 MB.
- The core's input-loss level reaches the output domain through a two-flop
  synchronizer, a crossing that the architecture's table does not list. The
  output needs it to choose between the last frame and the matte.
- Refresh is issued every 768 clocks rather than at the 1054-clock tREFI, so
  a refresh that waits behind a maximum burst still comes in time.
- The 1080p30 relock cannot complete a frame within two field periods (see
  `Input loss and relock`_). Capture is writing again within two field
  periods, and the complete frame follows up to 3.96 field periods after the
  clock returns.
