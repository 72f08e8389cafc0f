VPU subsystem specification
===========================

The VPU subsystem takes 1080i60, 1080p30, 1080i50 or 1080p25 from a 20-bit
BT.1120 receiver, deinterlaces it, keys and blends it with a graphics plane, a
character window and a matte, and shows the newest finished frame at 1080p60
or 1080p50, as the host selects. The RTL in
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
Capture's own range keeps 0x004 to 0x3F8 on the way through, and the blender
clamps its output to the same range (see `Blender`_), so the clamp acts only on
the output domain's matte.

Viewing conversion
~~~~~~~~~~~~~~~~~~

A pixel is shown on a PC as 8-bit RGB by the BT.709 matrix for 8-bit
studio range, in fixed point with eight fraction bits. Both pixels of a pair
take the pair's Cb and Cr, and each result is clamped to 0 to 255:

.. code-block:: text

   R = (298 * (Y - 16) + 459 * (Cr - 128) + 128) >> 8
   G = (298 * (Y - 16) - 55 * (Cb - 128) - 136 * (Cr - 128) + 128) >> 8
   B = (298 * (Y - 16) + 541 * (Cb - 128) + 128) >> 8

The shift is arithmetic. The conversion serves only the host tool's frame
dumps and is not part of the datapath.

Capture FIFO word
~~~~~~~~~~~~~~~~~

Capture hands the memory domain 34-bit words through the capture FIFO.

========= ===== ==================================================
Tag 33:32 Name  Data 31:0
========= ===== ==================================================
00        PIXEL pixel pair
01        START ``{seq[15:0], 15'b0, parity}``
10        END   ``{lines[11:0], 18'b0, progressive, error}``
11        --    never sent
========= ===== ==================================================

``parity`` is the F bit of the field's TRS (0 for field 1, the top field).
``seq`` counts field starts since the capture domain left reset, starting at
0. ``lines`` is the number of active lines written. ``progressive`` is set
when ``lines`` equals ``V_ACTIVE``, and ``error`` when ``lines`` is neither
``V_ACTIVE / 2`` nor ``V_ACTIVE``, a TRS error was seen inside the field, or
an active line differed in length from the field's first (see `Input
standards`_).
Progressive input is recognised at the end of the frame from its line count,
so START carries no progressive flag.

Every line between START and END has exactly ``H_ACTIVE / 2`` PIXEL words.
Capture pads a short line with black (Y 0x10, C 0x80 at 8 bits) and cuts a
long one, and counts both as line errors. Lines past ``V_ACTIVE`` are dropped
and mark the field as an error. A short or long active line in a source whose
blanking keeps its length also changes the line's length from EAV to EAV, so
such a line ends its field in error as well (see `Input standards`_).

Capture decodes the TRS from the Y channel. A TRS word is valid when bit 9
is 1 and bits 5 to 2 equal ``V^H, F^H, F^V, F^V^H``. An invalid one is
counted in ``TRS_ERRORS`` and marks the open field as an error. Because it
may have been an EAV, it closes an open active line as an EAV would, padding
a short one, and never counts a line error. It is otherwise ignored, except
by the line measurement below. A field ends at the first valid EAV with V = 1.

Input standards
~~~~~~~~~~~~~~~

Capture follows the input standard from the TRS and has no setting for it.
The 50 Hz standards keep the 74.25 MHz sample clock, the 1125-line raster and
the active samples of their 60 Hz counterparts, and their line is 2640
samples instead of 2200. The 440 extra samples are horizontal blanking, so
the words that capture writes are the same in every standard.

Capture measures every line from EAV to EAV. A counter restarts at each valid
EAV (a TRS with H = 1 and good protection bits) and counts capture clocks,
one a sample, up to 4095, where it stops. The value it reaches at the next
valid EAV is that line's length. The first EAV after a capture reset only
starts the count. The last length and its family are shown in
``INPUT_LINE``, and both read 0 after every capture reset, the loss hold
included, until a line has been measured.

====== ============================ ========= ====
Family Standards                    Full size CI
====== ============================ ========= ====
1      1080i60, 1080p30             2200      96
2      1080i50, 1080p25             2640      116
0      any other length
====== ============================ ========= ====

The two lengths are the parameters ``LINE_60`` and ``LINE_50`` of
``capture_rx``, which ``vpu_top`` sets from ``H_TOTAL`` and ``H_TOTAL_50``.
The short-frame 50 Hz line is the 60 Hz line longer by a fifth, rounded to
an even sample count (96 x 1.2 = 115.2, so 116).

A field keeps one line length:

- The length measured at the EAV that closes the field's first active line
  is the field's length. When that EAV is the first after a capture reset it
  gives no length, and the next active line sets it.
- Every later EAV that closes an active line of the field must measure the
  same length. One that does not counts one line error and marks the field
  as an error, so the field ends with ``error`` and is lost downstream like
  any errored field. Each further line of another length counts one more
  line error.
- EAVs that close blanking lines are measured and shown, but never compared.
- A length of neither family is no error by itself, because the active
  samples do not depend on it. A field whose active lines all have one such
  length is captured as normal.

The length at an EAV is the span since the previous EAV, so the field's
length covers the last blanking line before the field. A source that changes
standard in the vertical interval, and sends every line from the EAV of the
last blanking line onwards at the new length, therefore continues without an
error. One that changes inside a field loses that field, and the next field
is captured at the new length.

A TRS with bad protection bits may have been an EAV, so the count that
spans it is not taken as a line. The next valid EAV only restarts the count,
gives no length and is not compared, and the one after it is measured again.
The invalid TRS counts in ``TRS_ERRORS`` and marks its field as before, and
it never adds a line error or costs the field that follows a blanking line.
When it falls on the EAV that closes a field's first active line, the next
measured active line sets the field's length.

External memory map
~~~~~~~~~~~~~~~~~~~

Each channel is one 16M x 32 SDR SDRAM, addressed in 32-bit words. A word
address is 24 bits, split as ``row = a[23:11]``, ``bank = a[10:9]``,
``column = a[8:0]``, so consecutive 512-word pages rotate through the four
banks. Every burst lies inside one 256-word aligned block, so it never crosses
a row.

A line of a picture starts on a power-of-two stride, so every address is a
shift and an add. A line is written and read as bursts of at most 256 words,
one for each 256-word block it touches (256, 256, 256 and 192 words for a
frame line at full size). The regions and sizes below are given in words as
functions of ``H_ACTIVE`` and ``V_ACTIVE``, where ``pow2(x)`` is the next power
of two of ``x``, with their values at full size.

.. generated from host/vpuctl/map.toml by host/gen_tables.py: memory regions

======================= ======= ====================================================== ======================
Region                  Channel Row r starts at (word)                                 Row length (words)
======================= ======= ====================================================== ======================
Field slot s (0 to 7)   A       ``s * SLOT_WORDS + r * LINE_STRIDE``                   ``H_ACTIVE / 2`` (960)
History plane p         A       ``HIST_BASE + p * HIST_PLANE_WORDS + r * HIST_STRIDE`` ``H_ACTIVE / 8`` (240)
Graphics plane g        A       ``GFX_BASE + g * GFX_PLANE_WORDS + r * GFX_STRIDE``    ``H_ACTIVE / 4`` (480)
Frame buffer b (0 to 2) B       ``b * SLOT_WORDS + r * LINE_STRIDE``                   ``H_ACTIVE / 2`` (960)
======================= ======= ====================================================== ======================

.. end of generated text

.. generated from host/vpuctl/map.toml by host/gen_tables.py: memory sizes

==================== ==================================== =========
Name                 Value                                Full size
==================== ==================================== =========
``LINE_STRIDE``      ``pow2(H_ACTIVE / 2)``               1,024
``SLOT_WORDS``       ``V_ACTIVE * LINE_STRIDE``           1,105,920
``HIST_BASE``        ``8 * SLOT_WORDS``                   8,847,360
``HIST_STRIDE``      ``pow2(H_ACTIVE / 8)``               256
``HIST_PLANE_WORDS`` ``(V_ACTIVE / 2) * HIST_STRIDE``     138,240
``GFX_BASE``         ``HIST_BASE + 2 * HIST_PLANE_WORDS`` 9,123,840
``GFX_STRIDE``       ``pow2(H_ACTIVE / 4)``               512
``GFX_PLANE_WORDS``  ``V_ACTIVE * GFX_STRIDE``            552,960
==================== ==================================== =========

.. end of generated text

Channel A, the field store, holds the field ring of eight slots, two history
planes and two graphics planes. It uses 10,229,760 of its 16,777,216 words
(40.9 MB of 64 MB), and the power-of-two strides cost 2.5 MB against the
packed 38.4 MB. Channel B, the frame store, holds the triple buffer.

An interlaced field is stored packed, field line ``i`` in row ``i`` of its
slot, so it fills the first half of the slot. A progressive frame fills the
whole slot.

A history line holds 4 bits for each pixel of a field line, pixel ``8k + j``
of the line in bits ``4j + 3 : 4j`` of word ``k``. A graphics line holds one
8-bit palette index for each pixel, pixel ``4k + j`` in bits ``8j + 7 : 8j``
of word ``k``.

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
dropped its old requests before a new one can be taken. On the frame
reader's port (B0) ``port_open`` falls on the clock that a FIFO of the port
closes, which is the clock on which ``rd_valid`` falls for that reason, so
the reader never takes a missing word of a closed port for a late one. The
other ports drop ``port_open`` one clock later, from a register, which keeps
the field writer's memory clock paths short. ``wr_ack`` pulses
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
Each side takes two resets of its own domain, the power-on reset (``por_n``)
and the domain reset (``rst_n``), which also follows ``SOFT_RESET`` and, in
capture, the loss hold. Both are asserted asynchronously and released in step
with the side's clock. A FIFO stays closed while either side is in reset and
until both sides have cleared their pointers. While closed it reads full to
the writer and empty to the reader.

Pointers take no reset. They are cleared synchronously, in their own domain,
inside a four-phase clear handshake:

1. A side raises ``clear_req`` on an edge of its own clock when it leaves
   power-on reset or sees its domain reset. Its pointers hold their values.
2. The far side sees ``clear_req`` through a synchronizer and closes. It
   clears its own pointers and its copies of the requester's pointers, and
   raises ``clear_ack`` one clock later.
3. When the requester is out of reset and sees ``clear_ack``, it clears its
   own pointers and its copies of the far pointers, and lowers ``clear_req``
   one clock later.
4. The far side sees ``clear_req`` low, lowers ``clear_ack`` and opens. The
   requester opens when it sees ``clear_ack`` low.

Both sides may request at once, and the two handshakes then run side by
side. A requester changes its pointers only after the far side has closed,
and the far side reopens only after the request has fallen, so an open side
never samples a pointer that is being cleared.

Each side has a ``far_reset`` output, a one-clock pulse when that side
reopens after a clear that the far side requested. Clients use it as the port
reset epoch: on it they drop every outstanding request and restart at their
next field (capture) or frame (core, output).

Each side decodes the synchronized far pointer from Gray to binary before it
forms its count. A pointer of up to five bits (FIFOs of up to 16 words) is
decoded in one register stage. A wider one takes two stages of one LUT level
each, because the one-stage decode of a ten-bit pointer was mapped as a
ripple of nine LUTs and set the memory clock's worst path. The counts follow
the far side late and never early, so the extra stage costs room, not
safety. Empty is decided from the synchronized Gray pointer itself and is not
delayed by the decode.

===== ========================================= ============ ============
Event Seen as                                   Up to 16     32 words
                                                words        and more
===== ========================================= ============ ============
pop   write count and ``wr_full``               4            5
push  read count, flop FIFO                     2            2
push  read count, RAM FIFO                      3            3
push  read count, RAM FIFO with head register   3            4
===== ========================================= ============ ============

The figures are edges of the observing side's clock after the edge that moves
the far pointer, and the FIFO unit suite checks them. A RAM FIFO without the
head register keeps the one-stage decode for its read count, because its head
becomes valid one clock after the fetch and the count must then already read
at least 1. No unit of the design reads that count.

Handshake state
~~~~~~~~~~~~~~~

The handshake flops of ``vpu_fifo_clear`` take only the power-on reset of
their own domain, so that a domain reset never cuts a handshake short:

================ ======== ==================================================
Flop             Power-on Set while
================ ======== ==================================================
``clear_req``    1        this side requests a clear
``req_cleared``  0        this side has cleared for its own request, one
                          clock
``wait_ack_low`` 0        this side waits for the ``clear_ack`` of its
                          request to fall
``want``         0        a domain reset came after this side's clear and
                          asks for one more handshake
``clear_ack``    0        this side acknowledges the far request
``ack_cleared``  0        this side has cleared for the far request, one
                          clock
================ ======== ==================================================

The synchronizers of both far lines also take the power-on reset. In release
4.0 the domain reset set ``clear_req`` and reset the rest of the handshake.
A side reset while it waited for ``clear_ack`` to fall then raised its request
again, took the acknowledge of the previous handshake as the answer and
cleared while the far side could already be open, and a side reset while
``clear_ack`` was high dropped it while the requester could still open (see
`Model of the clear handshake`_).

The domain reset reaches the handshake as ``in_reset``, through a two-flop
synchronizer of the side's clock on the power-on reset, because its
assertion is asynchronous and no handshake flop may sample it directly. While
``in_reset`` is high:

- a side with no request raises ``clear_req``, but never while
  ``wait_ack_low`` is set, so a new request cannot meet the acknowledge of
  the previous one
- a side that has already cleared in its current handshake (``req_cleared``
  or ``wait_ack_low``) sets ``want``, which raises the request again once
  ``clear_ack`` has fallen. A reset while the request is up and the clear
  still ahead needs nothing more
- the side neither clears for its own request nor acknowledges the far one,
  so its pointers hold until the reset has ended
- ``wait_ack_low`` and ``clear_ack`` still fall with the far line, so a
  handshake in progress runs to its end

Two flops take the domain reset. ``settled`` holds the side closed from the
instant its reset is asserted, and ``far_pending`` marks a clear that the far
side requested, for ``far_reset``. A side is open while ``settled`` is set
and the far request is low. ``settled`` is set on a clock in which none of
``clear_req``, ``wait_ack_low``, ``want``, ``ack_cleared`` and ``clear_ack``
will be set, ``in_reset`` is low and the last domain reset has been seen by
``in_reset``. The last term comes from a third flop on the domain reset,
because a reset shorter than two clocks can be released before ``in_reset``
rises, and the side would otherwise open for a clock with no handshake.
``rst_n`` must therefore come from a ``vpu_reset_sync`` of the side's clock,
which holds it low for at least one whole clock period, or ``in_reset`` may
never see it and the side stays closed.

Timing of a reset
~~~~~~~~~~~~~~~~~

A domain reset closes its own side at once. The request rises on the third
edge of that side's clock after the reset is asserted, or the fourth if the
first synchronizer flop misses it. The far side closes two or three of its own
clocks later, when its synchronizer shows the request. The FIFO opens again
after the reset side has left reset and both handshakes have ended. At power-on
every side leaves reset with ``clear_req`` set, so both sides clear before the
FIFO first opens.

A domain reset that is asserted while its clock is stopped closes its own side
at once, but its request rises only on the third edge after the clock returns.
Until then the far side stays open with the stopped side's pointers held, and
it sees no change. The capture FIFO does this during an input loss, because
the loss hold is asserted after the capture clock has stopped. Its memory side
stays open through the loss and closes a few capture clocks after the clock
returns, and the field writer abandons its open field then (see `Input loss
and relock`_). A side that was already requesting when its clock stopped keeps
the request up, and the far side stays closed until the clock returns.

Model of the clear handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We model the clear handshake of one FIFO in Murphi (``model/fifo_clear.m``,
run by ``make model``). It holds:

- both sides, each clock edge a rule of its own, with every flop of
  ``vpu_fifo_clear`` and ``open`` formed as in the handshake on the power-on
  reset;
- ``clear_req``, ``req_cleared``, ``wait_ack_low``, ``want``, ``clear_ack``,
  ``ack_cleared`` and the three synchronizers of a side on its power-on
  reset, and ``settled``, ``far_pending``, ``reset_seen`` and the pointer
  synchronizers on its domain reset;
- the pointers of ``vpu_dcfifo``, both far pointer copies, and the writer's
  decoded copy and count, which load zero while the writer is closed;
- ``clear_req``, ``clear_ack``, the domain reset and each pointer bit
  through two flops, the first of which may miss a change that came since
  its previous edge;
- a domain reset of either side at any step, inside a handshake too, and
  its release at any later edge;
- ``hold`` at any edge, pushes while the writer's count is below the depth
  and pops while the reader's copy differs from its pointer.

The pointer has two Gray bits (DEPTH 2), the smallest size at which a clear
moves several bits (11 to 00). The start states have every power-on flop at
its power-on value, both sides in reset and requesting, and every pair of
power-up pointers.

=============================================================== =======================================
Property                                                        Check
=============================================================== =======================================
An open side's far pointer copy is zero or a value that the     invariant, against a ghost set of the
far side launched since this side's last clear                  far values for each side, on the
                                                                writer's raw and decoded copies and
                                                                the reader's copy
No side clears its pointers while the far side is open          assertion at every clear
An open FIFO holds at most DEPTH words                          invariant
A side opens after a domain reset only once its own request     invariant, against a ghost flag set by
has cleared its pointers since that reset                       the reset
Both sides open once resets and holds end                       liveness, and open within 30 rounds
=============================================================== =======================================

A round is a stretch of steps in which both clocks have an edge. A step may
end resets and holds for good, and from there both sides must be open after
30 rounds (29 rounds fail, ``fifo_clear_short_bound``). The longest case is
a reset of a side whose own handshake and the far side's are both under
way. The side finishes both, and then runs the third handshake that
``want`` asks for. A side whose clock stops holds the count, which is the
only fairness the check needs.

The run ``fifo_clear`` passes with 1,260,917 states in 72 s on four
cores. Once resets and holds stop, the pointers and their ghosts are dropped
from the state, because the handshake never reads them and every handshake
state of that stretch is also reached before it. The liveness property is
checked in ``fifo_clear_liveness``, which leaves the pointers out throughout
(554,883 states, 103 s), because Rumur's liveness pass over the full
state space took about six minutes on four cores.

The clear handshake as built
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The handshake as first built resets all its flops on the domain reset, and
the model found it unsafe. A side that is reset while it waits for
``clear_ack`` to fall loses ``wait_ack_low`` and its acknowledge
synchronizer. It raises ``clear_req`` again, sees the far ``clear_ack`` that
belongs to the request it has just lowered, and clears at once, while the
far side may have seen the short low of ``clear_req`` and opened
(``fifo_clear_as_built``). With the assertion at the clear removed, the
reader opens with a write pointer copy that the writer pushed before the
reader's clear (``fifo_clear_as_built_copy``). The as-built handshake passes
only when a reset comes while its side neither raises ``clear_ack`` nor
waits for it to fall (``fifo_clear_as_built_idle``).

Keeping only ``wait_ack_low`` and the acknowledge synchronizer through a
reset fails the mirror case (``fifo_clear_keep_wait``). A side reset while
``clear_ack`` is high drops it, the requester takes the fall as the end of
its handshake and opens, and the reset side acknowledges the request again
from its synchronizer and clears. Both halves of the handshake therefore
keep their state on the power-on reset, and a domain reset only asks for a
handshake through ``in_reset``.

The handshake on the power-on reset needs ``reset_seen``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Without ``reset_seen`` the model finds a side that opens for one clock
after its own reset (``fifo_clear_no_reset_seen``). The first ``in_reset``
flop misses the asynchronous assertion at one edge and catches it at the
next, and ``vpu_reset_sync`` may let the domain reset go right after that
edge. At the following edge the side is out of reset while ``in_reset`` is
still low, so ``settled`` rises and the side is open for a clock before it
raises its request. Its clients, just reset, could push or pop once against
the FIFO contents from before the reset.

``reset_seen`` is cleared by the domain reset and set at an edge at which
``in_reset`` is high, and ``settled`` rises only while it is set. The RTL
holds its inverse, ``reset_unseen``, which the domain reset sets. The
handshake then closes a side from the assertion of its reset until its own
request has run, as the reset-served invariant requires.

Other findings:

- Raising ``clear_req`` while ``wait_ack_low`` is set takes the acknowledge
  of the previous request as the answer and clears under an open far side
  (``fifo_clear_raise_in_wait``).
- Putting ``wait_ack_low`` on the domain reset fails as the handshake as
  built does (``fifo_clear_wait_reset``). Putting the two line
  synchronizers on it fails too (``fifo_clear_lines_reset``). The reset
  empties the acknowledge synchronizer, so ``wait_ack_low`` falls while the
  far ``clear_ack`` is still high, and the next request clears on that old
  acknowledge.
- A reset after this side's clear that sets no ``want`` reopens without a
  clear of its own (``fifo_clear_no_want``). Putting ``want`` on the domain
  reset instead of the power-on reset passes, because ``in_reset`` is still
  high at the first edge after the release and sets it there.
- Clears while ``in_reset`` is high are safe in the model. Without the
  ``!in_reset`` term both sides are open within 31 rounds instead of 30.
- Opening from the next value of ``settled`` instead of the flop lets a side
  open in the clock in which it lowers ``clear_ack``, while a pointer bit
  from the far clear can still be one edge behind (``fifo_clear_no_settled``).
- Lowering ``clear_req`` in the clock of the clear is safe in the model
  (``fifo_clear_early_lower``). The far side opens one edge after it sees the
  request low, and by then every pointer bit of the clear has reached its
  copy. The extra clock of the RTL is margin.
- A reset that clears the pointers at once fails the assertion at its first
  reset (``fifo_clear_reset_clears``), and with the assertion removed the
  far side's copy check fails too (``fifo_clear_reset_copy``).
- A decoded copy that follows the synchronized copy while closed opens with
  the far pointer from before the far clear (``fifo_clear_decode_open``).
- A ``clear_ack`` that never falls keeps both sides closed for good, which
  the liveness property finds (``fifo_clear_ack_stuck``, with the round
  bound removed).

Choices that the model forced:

- A synchronizer bit is free only if it changed since that side's previous
  edge. A missed bit is caught at the next edge. For a pointer, only the
  bits of the far pointer's last change are free, because the routed delay
  and skew of a Gray pointer are bounded by the smaller period, so the
  changes of two far edges arrive in order.
- The assertion of a domain reset is one step. It closes the side and
  clears the flops on the domain reset, and it leaves the handshake flops
  and the pointers alone. The reset stays asserted until the first
  ``in_reset`` flop has caught it, because ``vpu_reset_sync`` holds its
  output low for two edges after its source lets go. The release comes
  after an edge, and it too may reach ``in_reset`` one edge late, which is
  more freedom than a release in step with the clock needs.
- A stopped clock is a run of steps without an edge of that side, which the
  interleaving already contains, so it needs no state of its own. A side
  reset while its clock is stopped raises its request only when the clock
  returns.

Left out: data words and the storage, the RAM FIFO's fetch pointer and head
register (they compare against the same synchronized copy), the reader's
decoded copy (it feeds only ``rd_count``), the two-stage decode (one more
clock of the same hold at zero), ``far_reset`` as an output, a power-on
reset after the start, more than one FIFO, and routing skew beyond one
clock.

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
  slot is unknown. On DONE without ``ok`` the slot becomes FREE before the
  GRANT that answers the DONE is chosen.
- The epoch advances on input loss, on a DONE with ``restart`` (before that
  field is stored), on a DONE without ``ok``, and when the FIFO it receives on
  reopens after a far reset. The advance on a failed field keeps two fields
  that stayed READY through 65,536 failed fields from pairing with a new one
  whose ``seq`` and ``ord`` both look adjacent. An advance clears the current-epoch flag of every slot. On the last
  event every READY slot also becomes FREE, since the memory domain may have
  been reset in the middle of writing them.
- The manager and the job sequencer share one state machine that handles
  one event at a time, to its end, in this order of priority: input loss, a
  far reset, a job's end or abandonment, a message, a job start. An event
  reads the table only after the previous event has written it, so no update
  works on a stale copy. The ownership model makes each event one step for
  that reason, and no model of the manager's pipeline is needed.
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

A job fetches every line of the fields it holds once, in every mode, so
``DI_MODE`` changes only the history traffic.

Held slots return to READY when the job ends, so they can serve the next job
as F-1 and F-2. Eight slots suffice: three held, one with the writer, and at
20 jobs a second the three or four fields that complete during a job.

A job ends when the frame writer has written the last burst of the frame.
The sequencer then sends DONE to the triple-buffer owner. If a core port of
channel A or B closes during a job, the job is abandoned, no DONE is sent, and
the next job asks for a new write buffer.

Loss jobs
~~~~~~~~~

While the input is lost no field arrives, so no job starts on its own, and
a layer register written then would never reach a frame. The sequencer
therefore keeps a flag that a host write to any register taken at job start
by the keyer, blender, graphics plane, character window or tally border sets
(addresses 0x100 to 0x105, 0x200 to 0x202, 0x300 to 0x303, 0x500 and 0x503
to 0x506 of domain 3). A job start clears it, except when such a write
arrives on the same clock. An abandoned loss job sets it again. While the
input is lost and the flag is set, the sequencer starts a loss job as soon as
no job runs, it holds a write buffer, every core port is open and
``CONTROL`` bit 0 is set. A job on a new READY field goes first.

A loss job repeats the last job that started, on the fields that it took:

- Its F0 must still be READY with the ``ord`` that it had then. Otherwise no
  loss job starts and the flag stays set, so the next job on a new field
  takes the writes. The sequencer knows this from a flag for the last job's
  F0 and one for its references, which a DONE or GRANT for one of those
  slots, a far reset of the ring port and an abandoned job clear, because
  only these take a field out of a READY slot.
- A bypass is repeated as a bypass, so a progressive frame never reads a
  reference in any ``DI_MODE``.
- After a full job the loss job is a full job in the mode that ``DI_MODE``
  selects, but only while the slots of F-1 and F-2 still hold the fields that
  the last job took, READY with their ``ord``. Otherwise it is an intra job
  on F0. After an intra job it is an intra job. A loss job therefore never
  reads a slot that has been granted to the field writer again.
- The deinterlacer registers are taken at its start as at any other. The
  history is taken as zero and is not written back, and the history flags
  are left as they are.
- It holds and returns its slots, sends DONE, counts in ``JOBS`` and can be
  abandoned like any other job. ``LAST_JOB`` bit 8 marks it. The record of
  the last job's F0, which decides whether a READY field is new, stays as it
  was.

A write made while a loss job runs leaves that job's settings alone and
starts one more loss job after it. Several writes during one job start one
loss job between them. A loss job in progress when the first new field
arrives finishes first. Without such a write the output keeps repeating the
last frame, as before. With ``LOSS_MATTE`` set the output shows its own
plain matte while the input is lost, with no layers and no border, and the
frames of any loss jobs wait in the triple buffer like other frames.

A core reset or a memory reset leaves no held field that a loss job could
repeat, because the core forgets the last job and the ring manager frees
every READY slot. The frame on the output was then made with settings that
the registers may no longer hold, and no write can replace it while the input
is lost. The core therefore decides, in its own domain, that the held frame
is stale:

- ``stale_reset`` is set by a core reset and by the ring port's
  ``far_reset`` pulse, and cleared when a DONE is queued for a finished job.
- ``stale`` is set on any clock on which ``stale_reset`` and the loss level
  are both set. It is cleared by the first GRANT that the core receives while
  ``stale_reset`` is clear, which answers the REQUEST sent after that DONE.
  The owner takes REQUEST after DONE from the same FIFO, so by then the new
  frame is NEWEST.

``stale`` reaches the output domain through a two-flop synchronizer, and
the output shows the matte from the first frame start at which it is set (see
`Output`_). During the loss no job can finish after such a reset, so the
matte stays until the first frame that a job finishes on a field captured
after the input returns. A memory reset while the input is present sets
``stale_reset`` only, and the next DONE clears it. If the input is lost
before that DONE, the matte is shown until it. ``STATUS`` bit 4 of the core
reads ``stale`` and bit 4 of the output's ``STATUS`` its synchronized copy.

A core reset during a loss clears ``stale`` and the loss level as well, so
the output repeats the held frame, border included, while the reset is held
and for a short window after its release:

- ``core_rst_n`` rises on the second core clock after ``SOFT_RESET`` bit 2
  is cleared, and ``loss_detect`` then counts quiet clocks from 0.
- The loss is declared again on the ``LOSS_CYCLES``\ th core clock after
  that. When the stopped presence toggle is high, its synchronizer makes one
  edge after the reset, which restarts the count, and the loss is declared
  on the (``LOSS_CYCLES`` + 3)th clock.
- ``stale`` is set on the next core clock, so at most ``LOSS_CYCLES`` + 6
  core clocks after the release (134 clocks, 2.48 us at 54 MHz).
- The output's copy is set on the second output clock after that. A frame
  start whose decision clock comes after the copy is set shows the matte.

Every frame start that falls while the reset is held, or after the release
but before the output's copy of ``stale`` is set, repeats the held frame.
Every frame start later than ``(LOSS_CYCLES + 6) T_core + 2 T_o`` after the
release (2.51 us on the FPGA) shows the plain matte, and
the matte stays until the first frame after the input returns, as above. A
first synchronizer flop that resolves a clock late adds one core or one
output clock to these figures.

The same window holds with LOSS_MATTE set. The output's input-lost flag is a
synchronized copy of the core's loss level, which the core reset clears too,
so the output repeats the held frame while the reset is held and returns to
the matte within the same bound after the release.

Motion history
~~~~~~~~~~~~~~

The core keeps a valid flag for each history plane. Both flags are cleared
by core reset, input loss, a format change (a DONE whose progressive flag
differs from the previous DONE's), a bypass job, a ring epoch change, a full
job started in a mode other than adaptive or blend picture, and an abandoned
job that wrote to the plane. A full job of parity p in adaptive or blend
picture mode reads plane p only when its flag is set, and otherwise takes
every stored value as 0. It always writes plane p, and it sets the flag when
the plane's last burst is written. Intra jobs and full jobs in the other two
modes neither read nor write history, and a loss job in any mode takes every
stored value as 0 and writes nothing. The same rule is in the reference
model, so two power-ups with different SDRAM contents give the same frames.

A full loss job in adaptive or blend picture mode still computes motion,
against a history of 0, so its motion gate opens as for any such job. It
commands no history burst and ends with its last pair, without waiting for
history acknowledges.

Deinterlacer arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

F0 has parity ``p``. Frame row ``r`` of parity ``p`` (``r = 2i + p``) is F0
line ``i`` unchanged. The missing rows ``r = 2i + 1 - p`` are computed, for
``i`` from 0 to ``V_ACTIVE / 2 - 1``, from these lines:

========= =========================================================
Name      Line
========= =========================================================
A, B      F0 lines above and below the missing row
A3, B3    F0 lines above A and below B
A2, B2    F-2 lines at the places of A and B
W         F-1 line ``i`` (the missing row itself)
H         history line ``i`` of plane ``p``
========= =========================================================

For ``p = 0`` the lines A3, A, B and B3 are field lines ``i - 1`` to
``i + 2``, and for ``p = 1`` they are ``i - 2`` to ``i + 1``. A line index
outside the field is replaced by the nearest one inside it, and so is a pixel
index outside ``0`` to ``H_ACTIVE - 1`` or a pair index outside ``0`` to
``H_ACTIVE / 2 - 1`` (edge repeat). The first and last rows and pixels
therefore need no rule of their own.

Below, ``a(x)`` is the luma of pixel ``x`` on line A, and likewise for the
other lines. Chroma is handled by pair ``q = x >> 1``, with ``cA(q)`` the Cb
or Cr sample of pair ``q`` on line A. Every operation is on integers, and a
shift of a signed value is arithmetic.

The core registers of the deinterlacer are taken at each job start:

============ ========= ===================================================
Register     Reset     Use
============ ========= ===================================================
DI_MODE      0         0 adaptive, 1 weave only, 2 intra only, 3 blend picture
DI_WEIGHTS   0x4424    ``ws`` 3:0 same parity, ``wo`` 7:4 opposite parity,
                       ``wl`` 11:8 luma, ``wc`` 15:12 chroma
DI_CORING    16        coring threshold of the motion sum, 12 bits
DI_GAIN      160       motion gain in 256ths, 8 bits
DI_VTAP      72        inner tap ``t`` of the vertical filter in 128ths, 7 bits
DI_EDGE      32        margin by which a direction must beat vertical, 10 bits
============ ========= ===================================================

Motion
^^^^^^

The same-parity term compares F0 with F-2 on both lines. The opposite-parity
term is the distance of the F-1 sample outside the range of the F0 samples
above and below it, which is zero wherever F-1 lies between them, so static
vertical detail of that kind is not taken for motion:

.. code-block:: text

   s(x)  = max(|a(x) - a2(x)|, |b(x) - b2(x)|)
   o(x)  = max(0, w(x) - max(a(x), b(x)), min(a(x), b(x)) - w(x))

Chroma forms the same two terms for Cb and for Cr, and adds them for each
pair, ``sc(q) = s_Cb(q) + s_Cr(q)`` and ``oc(q) = o_Cb(q) + o_Cr(q)``. The
terms are summed over a window of five pixels for luma and of five pairs
(ten pixels) for chroma, so both pixels of a pair share one chroma window:

.. code-block:: text

   SY(x) = sum of s(x + j)  for j = -2 .. 2        0 to 1275
   OY(x) = sum of o(x + j)  for j = -2 .. 2
   SC(q) = sum of sc(q + j) for j = -2 .. 2        0 to 2550
   OC(q) = sum of oc(q + j) for j = -2 .. 2

The four weights are combined once a job into ``ksy = ws * wl``,
``koy = wo * wl``, ``ksc = ws * wc`` and ``koc = wo * wc``. For pixel ``x``
of pair ``q``:

.. code-block:: text

   S  = ksy * SY(x) + ksc * SC(q)
   O  = koy * OY(x) + koc * OC(q)
   M  = (S + min(O, 2 * S)) >> 6                   0 to 26,894
   e  = max(0, M - DI_CORING)
   m4 = min(15, (e * DI_GAIN + 128) >> 8)

The opposite-parity term is limited to twice the same-parity term. A thin
static line at the missing row puts F-1 outside its F0 neighbours, and the
limit keeps such a line from reading as motion where F0 and F-2 agree. The
term adds to the motion of an edge that has moved, where the comb that weave
would show is larger than the change between F0 and F-2 suggests.

The history keeps its recursion. With ``h`` the stored value of the pixel (0
when the plane is invalid):

.. code-block:: text

   hn = max(m4, h - 1 clamped at 0)                 written back to H
   k  = 16 if hn == 15 else hn

Chroma takes ``kc = max(k(2q), k(2q + 1))``, the larger blend factor of its
pair.

Intra-field interpolation
^^^^^^^^^^^^^^^^^^^^^^^^^

Luma is interpolated along the best of five directions ``d`` from -2 to 2,
where a direction pairs pixel ``x + d`` of A with pixel ``x - d`` of B:

.. code-block:: text

   C(d) = |a(x+d-1) - b(x-d-1)| + |a(x+d) - b(x-d)| + |a(x+d+1) - b(x-d+1)|

The candidate ``d*`` is the ``d`` other than 0 with the smallest ``C(d)``,
ties going in the order -1, 1, -2, 2. Its average is

.. code-block:: text

   v(d*) = (a(x + d*) + b(x - d*) + 1) >> 1

The pixel takes ``v = v(d*)`` when both of these hold:

- ``C(d*) + DI_EDGE < C(0)``
- ``min(a(x), b(x)) <= v(d*) <= max(a(x), b(x))``

Otherwise the pixel takes the symmetric 4-tap vertical filter, with
``t = DI_VTAP`` and the outer tap ``u = 64 - t`` (signed):

.. code-block:: text

   v = (t * (a(x) + b(x)) + u * (a3(x) + b3(x)) + 64) >> 7

The second test is needed for thin lines. Beside a line one or two pixels
wide, a direction of -2 or 2 can pair background with background on both
field lines, so its cost is low while the vertical pair crosses the line.
Its average then lies outside the range of the vertical neighbours, and the
filter is used instead of a value that would lose the line.

The result is limited to the range of its two vertical neighbours,
``intra = min(max(v, min(a(x), b(x))), max(a(x), b(x)))``, so the filter's
overshoot cannot create a new extreme. A taken direction already lies in
that range. The reset value of 72 gives the taps -8, 72, 72, -8.

Cb and Cr sit at the even pixel of a pair, so chroma follows the luma of
that pixel. When pixel ``2q`` took a direction of -2 or 2 (one that passed
both tests), chroma uses the direction ``dc = d* / 2`` in whole chroma
samples:

.. code-block:: text

   v = (cA(q + dc) + cB(q - dc) + 1) >> 1

In every other case, including a luma direction of -1 or 1, which falls
between two chroma samples, chroma takes the 4-tap filter on ``cA3``,
``cA``, ``cB`` and ``cB3``. The chroma result is limited to the range of
``cA(q)`` and ``cB(q)`` in the same way.

Mix and modes
^^^^^^^^^^^^^

Weave and intra are mixed sample by sample:

.. code-block:: text

   out = (w * (16 - k) + intra * k + 8) >> 4

with ``k`` of the pixel for Y0 and Y1 and ``kc`` for Cb and Cr.

=========== ============================================================
DI_MODE     Missing rows of a full job
=========== ============================================================
adaptive    the mix above
weave only  ``k = 0``, so every missing row is F-1
intra only  ``k = 16``, so every missing row is the intra value
blend       Y0 and Y1 are ``16 + 13 * k`` of their pixel, Cb and Cr 128
=========== ============================================================

An intra job uses ``k = 16`` everywhere, and shows ``k = 16`` in blend
picture mode. A bypass job copies F0 in every mode. The F0 rows of a full or
intra job are F0 unchanged in every mode. Only adaptive and blend picture
modes compute motion and use the history.

The rows leave the deinterlacer in frame order, 0 to ``V_ACTIVE - 1``, one
pixel pair a clock at most.

Products
^^^^^^^^

Every product has registered operands and a registered product, as the
keyer and blender have, and the unit uses 24 MULT18X18D. The two pixels of a
pair are lanes 0 and 1.

========================= ================================== ========= ====== ====== ==== =====
Product                   Operands                           Widths    Lane 0 Lane 1 Pair Total
========================= ================================== ========= ====== ====== ==== =====
Same-parity luma          ``ksy x SY(x)``                    8 x 11    1      1           2
Opposite-parity luma      ``koy x OY(x)``                    8 x 11    1      1           2
Same-parity chroma        ``ksc x SC(q)``                    8 x 12                1    1
Opposite-parity chroma    ``koc x OC(q)``                    8 x 12                1    1
Motion gain               ``e x DI_GAIN``                    15 x 8    1      1           2
Vertical filter           ``t x (a + b)``, ``u x (a3 + b3)`` 7 x 9,    2      2      4    8
                                                             8s x 10s
Mix                       ``w x (16 - k)``, ``intra x k``    8 x 5     2      2      4    8
Deinterlacer                                                                              24
========================= ================================== ========= ====== ====== ==== =====

The four weight products of a job are formed once at its start, in logic.

Clock gates
^^^^^^^^^^^

The deinterlacer has two gated groups, each through vpu_clk_gate:

============================ ==================================================
Group                        Enable
============================ ==================================================
arithmetic and line buffers  from the clock that takes ``job_start`` to the
                             clock after the job's last pair leaves the unit
                             or ``job_abort``
motion and history           the same, and only in full jobs of adaptive or
                             blend picture mode
============================ ==================================================

Each enable is a flop of the ungated core clock that changes only on those
clocks. It is duplicated, every copy taking the same input and kept from
merging in synthesis, and each copy drives a gate instance of its own for a
share of the group's flops and memories. The job registers taken at
``job_start``, the job's counters read by the sequencer and the port command
logic stay on the ungated clock. The gated logic sees its first edge one
clock after ``job_start``, on both wrapper sets, because the FPGA wrapper's
enable output is used as the clock enable directly and never registered
again.

The last pair leaves the unit when the frame writer takes it from the output
FIFO. A ``job_start`` that arrives while the previous job still waits for its
history acknowledges opens the gates at once, and the new job begins when
they are in. The F0 and F-1 line buffers belong to the arithmetic group and
the F-2 and history line buffers to the motion group, so a full job in weave
only or intra only mode fetches F-2 without writing it. The output FIFO, the
history write FIFO with its burst commands and the fetch counters stay on the
ungated clock, so history bursts can still drain after the gates close.

Graphics plane and character window
-----------------------------------

Frame rows leave the deinterlacer for the keyer, the keyer for the blender,
and the blender for the frame writer. The blender takes pair ``x`` of frame
row ``r`` together with the graphics and character pixels at the same place,
so both layers are produced in step with the video, one pair a clock at most.

Every alpha is 8 bits, 0 for transparent and 255 for opaque. Where an alpha
scales another 8-bit value, the product is

.. code-block:: text

   a'          = a + (a >> 7)              0 to 256
   scale(x, a) = (x * a' + 128) >> 8

so ``scale(x, 255)`` is ``x`` and ``scale(x, 0)`` is 0. Each layer gives the
blender, for every pair, the samples ``Y0``, ``Y1``, ``Cb`` and ``Cr`` and an
alpha for each pixel. A layer that colours its two pixels separately forms the
pair's Cb and Cr from the pixel colours ``c0`` and ``c1`` with this pair rule,
where ``p0`` and ``p1`` are the pixels' own alphas before any global alpha:

.. code-block:: text

   c = c1                    if p0 == 0
       c0                    if p0 != 0 and p1 == 0
       (c0 + c1 + 1) >> 1    otherwise

A transparent pixel therefore leaves the chroma of the visible pixel beside
it untouched.

Graphics plane
~~~~~~~~~~~~~~

Row ``r`` of graphics plane ``g`` lies on channel A at the address and with
the length that `External memory map`_ gives.

- The core takes ``GFX_CONTROL`` and ``GFX_ALPHA`` at each job start. A plane
  switch or an enable written during a job takes effect at the next job
  start, and the job in progress keeps its plane to the last row.
- When the plane is enabled, the fetcher reads rows 0 to ``V_ACTIVE - 1`` of
  the selected plane through port 4 of channel A, each row as one burst for
  each 256-word block it touches (256 and 224 words at full size).
- The fetcher queues commands as long as the port takes them. The arbiter
  grants a read only when the port's 512-word read FIFO has room for the whole
  burst. That FIFO therefore holds the fetch ahead of the blender, and the
  unit needs no line buffer of its own.
- Word ``x >> 1`` of a row serves the even pair ``x`` and the odd pair after
  it. The blender pops the word with the odd pair.
- When the plane is disabled nothing is read and both pixel alphas are 0.
- A job whose port 4 closes is abandoned like any other (see
  `Deinterlacer jobs`_). At the far reset the fetcher drops its outstanding
  reads and issues no further command until the next job start.
- The reads of a job abandoned by ``job_abort`` still arrive, because only a
  far reset clears the bridge. The unit counts the words it has commanded
  and not yet taken, and drops that many at the head of the read FIFO before
  it serves the next job, so no word of an abandoned frame reaches a later
  one.

The palette has 256 entries of 32 bits:

===== ======
Bits  Field
===== ======
31:24 alpha
23:16 Y
15:8  Cb
7:0   Cr
===== ======

Pair ``x`` of a row has the palette index ``e`` for its even pixel and ``o``
for its odd pixel. Its graphics layer is

.. code-block:: text

   Y0 = P[e].Y         a0 = scale(P[e].alpha, GFX_ALPHA)
   Y1 = P[o].Y         a1 = scale(P[o].alpha, GFX_ALPHA)

with Cb and Cr taken from ``P[e]`` and ``P[o]`` by the pair rule, using
``P[e].alpha`` and ``P[o].alpha`` as the pixels' own alphas. The palette is
held twice, in two 256 x 32 wrapper memories that every host write updates
together, because the blender reads two entries a clock.

Character window
~~~~~~~~~~~~~~~~

The character window is a grid of cells of 8 x 16 pixels. Its top-left pixel
is (``CHAR_X0``, ``CHAR_Y0``), and it is ``CHAR_COLUMNS`` cells wide and
``CHAR_ROWS`` cells high. Because ``CHAR_X0`` is even, both pixels of a pair
always fall in one cell. Pixel ``x`` of frame row ``r`` is inside the window
when

.. code-block:: text

   u = x - CHAR_X0      0 <= u < 8 * CHAR_COLUMNS
   v = r - CHAR_Y0      0 <= v < 16 * CHAR_ROWS

The part of a window that lies past the frame is not shown, and a window with
no columns or no rows shows nothing. While the layer is disabled no pair is
inside the window, also for the core probe of that name.

The cell RAM holds a 17-bit word for each cell, row by row with no gap:

===== ==============================
Bits  Field
===== ==============================
7:0   character code
11:8  background colour index
15:12 foreground colour index
16    background clear
===== ==============================

The cell of a pixel is at address
``((v >> 4) * CHAR_COLUMNS + (u >> 3)) mod 4096``. The unit forms it by
adding ``CHAR_COLUMNS`` at each new cell row, without a multiplier. The RAM
holds 4096 cells, enough for 80 x 50 or 128 x 32. The font RAM holds 16 rows
of 8 bits for each of 256 codes, row ``v & 15`` of code ``c`` at address
``{c, v[3:0]}``. Bit ``7 - (u & 7)`` of the row is 1 for a foreground pixel,
so bit 7 is the leftmost pixel of a cell.

============ ============================ ===========================================
Pixel        Colour                       Alpha
============ ============================ ===========================================
foreground   ``CHAR_COLOUR`` of fg index  foreground byte of ``CHAR_ALPHA``
background   ``CHAR_COLOUR`` of bg index  0 if background clear, else background byte of ``CHAR_ALPHA``
outside      none                         0
============ ============================ ===========================================

Every alpha is 0 while the layer is disabled. The pixel alphas are also the
pixels' own alphas for the pair rule. The sixteen colours ``CHAR_COLOUR0`` to
``CHAR_COLOUR15`` are core registers of ``{Y, Cb, Cr}``, which give two reads
a clock without a RAM. ``CHAR_CONTROL``, ``CHAR_ORIGIN``, ``CHAR_SIZE`` and
``CHAR_ALPHA`` are taken at each job start. The colours act at once, like the
RAMs.

Tally border
~~~~~~~~~~~~

The tally border is a coloured frame drawn around the edges of the active
picture to show whether the source is on air (program), cued (preview) or
both. It is layer 4, above the characters, so a caption never hides it. Its
registers (``TALLY_*`` in the interface) are taken at each job start with
the other layer registers, so every frame shows one tally state from its
first row to its last.

The border is four bars, one along each edge of the frame. With pair ``p``
(pixels ``2p`` and ``2p + 1``), frame row ``r``, the active size ``W`` x
``H`` (``H_ACTIVE`` x ``V_ACTIVE``), the side thickness ``S`` in pairs
(``TALLY_SIDE``) and the top and bottom thickness ``T`` in rows
(``TALLY_ROWS``), a pair is in the border when

.. code-block:: text

   left   = p < S
   right  = p >= W/2 - S
   top    = r < T
   bottom = r >= H - T
   border = left or right or top or bottom

with exact arithmetic, so ``W/2 - S`` and ``H - T`` may be negative. Both
pixels of a pair are therefore in the border or both outside it. It follows
that:

- A thickness of 0 draws no bar on that axis.
- A side thickness of ``W/4`` or more, or a top and bottom thickness of
  ``H/2`` or more, fills the frame. One less leaves a strip in the middle,
  two pairs or two rows wide where ``W/2`` or ``H`` is even and one where it
  is odd.
- After reset the thickness is 8 pairs (16 pixels) and 16 rows. At the CI
  size of 16 rows that fills the frame.

The generator keeps one flag a bar and forms the border as the OR of the
four. The left bar's flag is set at pair 0 and cleared at pair ``S``, the
right bar's set at pair ``W/2 - S`` and cleared at the end of the line, the
top bar's set at row 0 and cleared at row ``T``, and the bottom bar's set at
row ``H - T`` and cleared at the end of the frame. Where a set and a clear
fall on one pair or row the clear wins. The flags test the pair column and
the row for equality only, so the far edges ``W/2 - S`` and ``H - T`` are
formed once a job, from the job's copy of the thickness, before its first
pair. They come from one subtraction of two 11-bit fields. An edge below 0
wraps past the last pair or row and is never reached, and a side thickness
past ``W/2`` borrows one row from the bottom edge where the left bar already
fills every line, so the result equals the rule above.

``TALLY_CONTROL`` bits 1:0 give the state: 0 off, 1 program, 2 preview and
3 both. Each lit state has its own colour register of ``{Y, Cb, Cr}``, and a
pair in the border takes ``{Y, Cb, Y, Cr}`` of the colour of the job's
state. The border is opaque: both pixels of a pair in the border have the
alpha 255 and every other pair has 0, so the chroma alpha is the same value.
The half-transparent border of the architecture is left out, because it does
not fit the keyer and blender's budget (see `Departures from the
architecture`_).

The border generator forms the flag of each pair in step with the video, one
pair a clock, from the pair's column and row, and it sits behind a clock gate
that is off while the job's state is off. The mix stage of the blender reads
the flag together with its own copy of the job's state, which it takes with
the job's other settings on the ungated clock, and uses an alpha of 0
whenever that state is off. A closed gate leaves the generator's last flag
in place, and one that was never opened leaves it unknown, so the flag alone
is never trusted.

Latency
^^^^^^^

A write to a tally register is taken by the first job that starts after it.
The latency runs from the core clock edge that writes the register to the
output frame start (line 1, clock 0 of the output raster) of the first frame
that shows it. With ``T_job`` the longest time from one job start to the
next and ``T_out`` one output frame (16.67 ms at 1080p60, 20.00 ms at
1080p50), that job starts at most ``T_job`` after the write and ends
``T_job`` later. Its DONE then reaches the triple-buffer owner within ``A``,
and the buffer is shown from the next output frame start, at most one output
frame later. The bound is

.. code-block:: text

   2 T_job + T_out + A        A = 14 T_core + 4 T_o

``A`` counts the messages from the frame writer's last acknowledge to the
owner's NEWEST buffer, with ``T_core`` the core and ``T_o`` the output logic
clock period:

- one core clock to latch the job's end
- up to ten core clocks while the sequencer finishes a ring message (one to
  apply it, eight to scan the slots, one to grant), because a ring message
  once taken is completed first
- one core clock if a loss event or a reopened ring port is handled first
- one core clock to queue DONE and one to push it, which moves the write
  pointer of the four-entry Gray FIFO
- one output clock to the first synchronizer stage and one to the second,
  after up to one output clock before the first edge
- one output clock to pop DONE, which the owner postpones by one on a frame
  start clock

That is 14 x 18.52 + 4 x 13.47 = 313 ns on the FPGA and 18 x 13.47 =
242 ns in silicon. At the 20 frames a second of the requirements the bound
is 2 x 50 + 16.67 = 116.7 ms. At the rates of the release runs it is
2 x 24.52 + 16.67 = 65.7 ms for 1080i60 (40.79 frames a second) and
2 x 33.33 + 16.67 = 83.3 ms for 1080p30 (30.00, one job per input frame),
each with ``A`` added. At 1080p50 each of these is 3.33 ms longer: 120.0,
69.0 and 86.7 ms. From the 50 Hz inputs the bound is 2 x 22.80 + 16.67 =
62.3 ms for 1080i50 (43.87 frames a second, derived in `Rates of the eight
pairings`_) and 2 x 40.00 + 16.67 = 96.7 ms for 1080p25 (25.00), and 65.6
and 100.0 ms at 1080p50. The same bound holds for a write while the input is
lost, because a loss job starts as soon as the job in progress has ended
(see `Loss jobs`_). The last term is one frame of whichever standard is in
use, so a change of output standard inside the bound is judged in output
frames (see `Windows in output frames`_). The first frame start that shows
the change sends line 1 to the pins a fixed number of output clocks later,
which a testbench that times the frame at its decoder adds to the bound.

Layer memories
~~~~~~~~~~~~~~

The host writes the palette, font and cell RAMs through address and data
register pairs in the core domain. A data write reaches the RAM on the next
core clock and increments the address register, which wraps at the size of
its memory. No RAM is read back by the host.

- A write acts at once, also in mid-frame. A frame can then show old entries
  above some point and new ones below it.
- A write and a layer read of the same entry on one clock would give unknown
  read data from the silicon memory. The layer therefore takes the written
  value from the write port on that clock instead of the RAM output.
- No reset clears these RAMs, and their contents are unknown after power-up.
  The host must load every entry that an enabled layer can reach.

================== ============= ========= === ==========
Memory             Words x bits  Bits      EBR Block
================== ============= ========= === ==========
Palette, two       2 x 256 x 32  16,384    2   512 x 36
Font               4096 x 8      32,768    2   2K x 9
Cell RAM           4096 x 17     69,632    4   1K x 18
Total                                      8
================== ============= ========= === ==========

The graphics plane and character layer use 8 of the 16 block RAMs that the
requirements give them. The graphics fetch needs none, because it reads
through the port 4 read FIFO.

Keyer and blender
-----------------

Keyer
~~~~~

The keyer gives each pixel of the deinterlaced video an alpha, 0 where the
video is keyed out and 255 where it stays. The luma key acts on each pixel,
and the chroma key on the pair, whose two pixels share one Cb and one Cr.

.. code-block:: text

   d_i  = max(0, LKEY_LOW - Y_i, Y_i - LKEY_HIGH)          i = 0, 1
   kl_i = min(255, (d_i * LKEY_GAIN + 8) >> 4)

   d2   = (Cb - CKEY_CB)^2 + (Cr - CKEY_CR)^2              0 to 130,050
   e    = max(0, d2 - CKEY_RADIUS)
   kc   = min(255, (e * CKEY_GAIN + 128) >> 8)

   k_i  = scale(kl_i, kc)
   av_i = scale(k_i, VIDEO_ALPHA)

A pixel whose luma lies from ``LKEY_LOW`` to ``LKEY_HIGH`` is keyed out, and
its alpha rises outside that band with a slope of ``LKEY_GAIN / 16``. A pair
whose chroma lies within the radius ``sqrt(CKEY_RADIUS)`` of the key colour is
keyed out, and its alpha rises with the squared distance beyond it at
``CKEY_GAIN / 256``. For example, a hard radius of 20 codes with a soft edge
out to 30 is ``CKEY_RADIUS`` 400 and ``CKEY_GAIN`` 131 (255 x 256 / 500). A
key that is off gives 255 in place of ``kl_i`` or ``kc``. The keyer registers
are taken at each job start.

Blender
~~~~~~~

The blender lays five layers over each other. From the bottom:

===== ========== ================== ==========================================
Layer Name       Colour             Pixel alpha
===== ========== ================== ==========================================
0     matte      ``BLEND_MATTE``    none
1     video      deinterlaced pair  ``av_i`` from the keyer
2     graphics   palette            ``scale(P.alpha, GFX_ALPHA)``, 0 when off
3     characters character colours  from ``CHAR_ALPHA``, 0 outside or when off
4     tally      tally colour       255 in the border, 0 outside or when off
===== ========== ================== ==========================================

Each upper layer goes over the result below it, sample by sample. ``Y0`` uses
the layer's alpha of pixel 0, ``Y1`` that of pixel 1, and Cb and Cr the
layer's chroma alpha ``(a0 + a1 + 1) >> 1``. For a top sample ``t``, a bottom
sample ``b`` and an alpha ``a``:

.. code-block:: text

   blend(t, b, a) = (t * a' + b * (256 - a') + 128) >> 8

   L0  = BLEND_MATTE, its Y for both pixels
   L1  = blend(video, L0, video alpha)
   L2  = blend(graphics, L1, graphics alpha)
   L3  = blend(characters, L2, character alpha)
   L4  = blend(tally, L3, tally alpha)
   out = min(254, max(1, L4))

An alpha of 0 gives ``b`` and 255 gives ``t`` exactly. The blender computes
``b + (((t - b) * a' + 128) >> 8)`` with an arithmetic shift, which equals
the form above for every input and needs one multiplier a sample.

The tally layer's alpha is 0 or 255, so its blend is ``b`` or ``t``, a
selection without arithmetic.

The clamp keeps every finished frame inside capture's range of 1 to 254. With
both keys off, ``VIDEO_ALPHA`` at 255 and the three upper layers off, which is
the reset state, the blender passes the deinterlaced video unchanged, and
with the tally off every frame equals that of the four-layer blender.

``BLEND_MATTE`` is a core register and forms the bottom of every blended
frame. The output domain's ``MATTE`` is a separate register, and it is what
the output shows when it has no frame to show (after an output reset, or
while the input is lost with ``LOSS_MATTE`` set).

Pipeline and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

The keyer and blender are one pipeline of 28 core clocks from a pair's
admission to its write into the output FIFO. That is the depth silicon
carries at 74.25 MHz, and the FPGA runs the same pipeline at 54 MHz. Every
multiplier has registered operands and a registered product (the input and
output registers of MULT18X18D), and each difference, rounding or clamp
between two multipliers has a register stage of its own.

===== ==========================================================
Clock Stage
===== ==========================================================
1     admission of the video pair, graphics word and window position
2     luma distances, chroma differences, video minus matte
3-4   luma gain and chroma square products
5     ``kl_i``, sum of squares ``d2``
6     ``e``
7-8   chroma gain product
9     ``kc``
10-11 key combination products
12    ``k_i``
13-14 video alpha products
15    ``av_i``, chroma alpha, ``a'``
16-17 video over matte products
18    ``L1``
19    graphics minus ``L1``
20-21 graphics products
22    ``L2``
23    characters minus ``L2``
24-25 character products
26    ``L3``
27    ``L4``
28    clamp, output FIFO write
===== ==========================================================

The palette reads and graphics alpha products, and the cell and font reads,
run beside clocks 2 to 18 and meet the video at clocks 19 and 23. The border
generator forms a pair's flag at clock 2 and delays it to clock 27.

The pipeline does not stall. A pair is admitted only when the deinterlacer
offers it, its graphics word is at the head of the port 4 read FIFO (when the
plane is enabled), and the pairs in flight and in the output FIFO number fewer
than 512. The frame writer drains the output FIFO, a 512 x 32 wrapper memory
in one block RAM. We use this credit rather than a stall, because a clock
enable for the whole pipeline would fan out to every stage.

The layer registers taken at a job start are applied when the pairs of the
previous job have left the pipeline. A job may therefore start as soon as the
last pair of the frame before it has been admitted, and those pairs are still
blended with their own settings. A ``job_start`` during the admission of a
frame takes effect after its last pair. After ``job_abort`` the pipeline and
the output FIFO are empty on the next clock, and the next frame waits for
its own ``job_start``.

The probes of this unit come from flops and follow their events by one
clock. The ``av_0`` probe is the register of clock 15, so it shows a pair's
value 15 clocks after the pair's admission.

Four groups sit behind clock gates, each through one vpu_clk_gate:

============================================== ===========================
Group                                          Off while
============================================== ===========================
graphics fetch, palette reads, graphics alpha  ``GFX_CONTROL`` bit 0 is 0
character layer and its RAM reads              ``CHAR_CONTROL`` bit 0 is 0
keyer, clocks 2 to 12                          both keys are off
tally border generator                         ``TALLY_CONTROL`` bits 1:0 are 0
============================================== ===========================

Each enable is a flop of the ungated clock that changes only when the
settings of a job are applied. The register file, the RAM write ports, the
admission, the count of port 4 words and the blender stay on the ungated
clock, so the host can load a disabled layer. The tally registers with their
job copies and the mix stage stay on the ungated clock too. The blender takes
an alpha of 0 from a disabled layer and 255 from a stopped keyer, so a gate
held open by ``test_en`` changes no output.

Lanes 0 and 1 below are the two pixels of a pair, and the pair column holds
the products of the shared chroma. A width marked s is signed.

=================== ======================== ======== ====== ====== ==== =====
Product             Operands                 Widths   Lane 0 Lane 1 Pair Total
=================== ======================== ======== ====== ====== ==== =====
Luma key gain       ``d_i x LKEY_GAIN``      8 x 8    1      1           2
Chroma distance     Cb and Cr differences    9s x 9s                2    2
Chroma key gain     ``e x CKEY_GAIN``        17 x 12                1    1
Key combination     ``kl_i x kc'``           8 x 9    1      1           2
Video alpha         ``k_i x VIDEO_ALPHA'``   8 x 9    1      1           2
Video over matte    ``(t - b) x a'``         9s x 9   1      1      2    4
Graphics over L1    ``(t - b) x a'``         9s x 9   1      1      2    4
Characters over L2  ``(t - b) x a'``         9s x 9   1      1      2    4
Keyer and blender                                                        21
Graphics alpha      ``P.alpha x GFX_ALPHA'`` 8 x 9    1      1           2
=================== ======================== ======== ====== ====== ==== =====

The keyer and blender use 21 of the 44 MULT18X18D that the requirements give
them, and the graphics unit uses 2 of its 6. The chroma alpha of a layer is a
rounded mean and needs no product. Writing each blend as two products would
raise the blender's 12 to 24 with no change in any result. We keep the one
product and leave 23 and 4 multipliers unused. With the deinterlacer's 8, the
core holds 31 of the 74 multipliers budgeted for its units. The keyer and
blender use one of their 4 block RAMs, for the output FIFO.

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
- On DONE the buffer becomes NEWEST. A NEWEST buffer that no frame start
  has taken becomes FREE, and ``FRAMES_DROPPED`` counts it.
- At each output frame start (line 1 of the raster) NEWEST, if there is one,
  becomes SHOWING, and the old SHOWING becomes FREE. Otherwise SHOWING stays
  and is repeated. The counters are given under `Output`_.
- After an output reset nothing is SHOWING, and the output shows the matte
  until the first DONE. The owner never shows a buffer that it has not seen
  DONE for since its reset, so a half-written buffer is never shown.

Input loss and relock
---------------------

The capture domain runs a divider that toggles a presence bit every 16
capture clocks. The divider and toggle take the power-on reset only, never the
loss hold or a host reset of capture. The core synchronizes the toggle and
declares loss when it sees no edge for ``LOSS_CYCLES`` core clocks (128, 2.4
us at 54 MHz, 1.72 us at 74.25 MHz). Loss holds the capture domain in reset through the capture reset
synchronizer, advances the ring epoch and clears both history flags. The
capture FIFO stays open on its memory side until the capture clock returns,
because a stopped side cannot raise its clear request (see `Dual-clock FIFO
and its reset`_), and the field writer abandons its open field a few capture
clocks after the return. The hold is released when the toggle has run without a gap for ``RETURN_CYCLES`` core
clocks (256, 4.7 us at 54 MHz, 3.4 us at 74.25 MHz), well inside the 50 us
allowed.

After reset, capture waits for a SAV with V = 0 that follows a line whose
EAV or SAV had V = 1. That SAV leads the first active line of a field, and
capture starts the field there. ``locked`` is set at each field start and
cleared by reset or by a field that ends with an error. While lost, a quiet
gap of ``LOSS_CYCLES / 4`` core clocks restarts the count towards release.

With ``T_cap`` and ``T_core`` the capture and core clock periods, the release
takes at most ``T_rel = 18 T_cap + (RETURN_CYCLES + 3) T_core`` from the
first capture clock after the return:

- up to 16 capture clocks to the first toggle edge, because the divider
  keeps its count through the loss
- three core clocks through the two-flop synchronizer and the edge detector
- ``RETURN_CYCLES`` core clocks of run without a gap
- two capture clocks through the capture reset synchronizer

That is 0.24 + 4.80 = 5.04 us with the 54 MHz core of the FPGA, and 3.73 us
with the 74.25 MHz core of silicon. To start a field, capture must also be
out of reset one clock before the first word of the last TRS with V = 1
reaches its input register. That is the EAV (sample 1920) of the line before
the field's first active line, ahead of the SAV that starts the field by 276
capture clocks at 2200 samples a line (SAV at 2196) and by 716 at 2640 (SAV
at 2636). A clock that returns less than ``T_rel + 277 T_cap`` (8.77 us on the
FPGA) before that SAV therefore misses the field at 60 Hz, and one that
returns less than ``T_rel + 717 T_cap`` (5.04 + 9.66 = 14.70 us on the FPGA,
13.39 us in silicon) misses it at 50 Hz. Loss detection and release count
clocks, not lines, so ``T_rel`` and the bands below are the same in every
standard.

- 1080i60: a clock that returns just after a field's first active line
  costs the rest of that field. The next field starts at most 1125 / 2 lines
  later and is complete 540 lines after that, 1.96 field periods after the
  return. That leaves 22 lines (650 us) for the 8.77 us of release and
  arming.
- 1080p30: a clock that returns just under 8.77 us before a frame's first
  active line misses that frame, and the next one starts a frame period
  (``T_frame``) later. Capture is writing again at most
  ``T_frame + T_rel + 277 T_cap`` = 33,333.33 + 5.04 + 3.73 us = 33,342.10 us
  after the return. The first complete frame ends 1080 lines (32,000 us)
  later, plus the few microseconds its last line takes to reach channel A.
  Neither a complete frame within two fields nor the start of one within
  exactly two is possible at that frame rate, and both stand as a listed
  miss.
- 1080i50: a field lasts 20 ms, 562.5 lines of 35.56 us. A clock that
  returns just after a field's first active line gives a complete new field
  at most 562.5 + 540 lines after the return, 1.96 field periods as in
  1080i60. That leaves 22 lines (782 us) for the 14.70 us of release and
  arming.
- 1080p25: the 1080p30 arithmetic at 2640 samples a line. A clock that
  returns just under 14.70 us before a frame's first active line misses that
  frame. Capture is writing again at most ``T_frame + T_rel + 717 T_cap`` =
  40,000 + 5.04 + 9.66 us = 40,014.70 us after the return, and the first
  complete frame ends 1080 lines (38,400 us) later. Both misses stand as for
  1080p30.

The two progressive misses in field periods of the input's own rate (16.67
ms for 1080p30, 20 ms for 1080p25), with the figures of silicon, whose
release and arming take 7.46 us and 13.39 us, in brackets:

======== ==================================== ====================================
Input    Writing again after the return       Complete frame after the return
======== ==================================== ====================================
1080p30  2.0005 (2.00045)                     3.9205 (3.92045)
1080p25  2.0007 (2.00067)                     3.9207 (3.92067)
======== ==================================== ====================================

Detection and release bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The presence divider runs free and keeps its count through a stop, so the
instants of detection and release depend on its phase as well as on the stop
and the return. We give them as bands, in which ``t_s`` is the last capture
clock edge before the stop and ``t_r`` the first one after the return. The
figures hold in simulation, where a two-flop synchronizer takes exactly two
clocks. In hardware a metastable first flop can add one clock of the
receiving domain to either end.

=================================== =============================================== =====================================
Event                               Earliest                                        Latest
=================================== =============================================== =====================================
loss level set (core)               ``t_s - 15 T_cap + (LOSS_CYCLES + 2) T_core``   ``t_s + (LOSS_CYCLES + 3) T_core``
loss level cleared (core)           ``t_r + (RETURN_CYCLES + 2) T_core``            ``t_r + 15 T_cap + (RETURN_CYCLES + 3) T_core``
capture out of reset (release)      ``t_r + T_cap + (RETURN_CYCLES + 2) T_core``    ``t_r + T_rel``
=================================== =============================================== =====================================

The last toggle before the stop comes 0 to 15 capture clocks before ``t_s``,
and the first after the return 0 to 15 capture clocks after ``t_r``. The
toggle reaches ``loss_detect`` two core clocks later and restarts its quiet
count one clock after that. ``LOSS_EVENTS`` moves two core clocks after the loss
level is set. A stop is never declared when the first toggle after the return reaches
``loss_detect`` before the earliest set, which holds for a stop shorter than
``(LOSS_CYCLES - 1) T_core - 30 T_cap`` (1.95 us at 54 MHz, 1.31 us at
74.25 MHz), and a stop longer than ``(LOSS_CYCLES + 3) T_core`` (2.43 us at
54 MHz, 1.76 us at 74.25 MHz) always is.

The release band is 17 capture clocks and one core clock wide. It decides the
first field captured after a return by this rule, which the testbench's
reference capture follows in place of the design's own reset:

- a field whose first active line begins (its SAV) later than
  ``t_r + T_rel + L T_cap``, one line after the band, is captured, with ``L``
  the line length of the source's standard (2200 or 2640, 96 or 116 at CI)
- a field whose first active line begins before the band is not
- a field whose first active line begins inside the band or the line after it
  may be captured or not, depending on the divider's phase

``LOSS_CYCLES`` and ``RETURN_CYCLES`` are parameters of ``vpu_top``. The
short-frame builds keep 128 and 256, because at their raster of 96 x 24 the
undecided span (0.25 us of band and a 1.29 us line) and the release itself
(5.04 us) stay well inside a field of 1,152 capture clocks (15.5 us), and at
116 x 24 the span (0.25 us and a 1.56 us line) stays inside a field of 1,392
(18.7 us). The divider's 16 clocks are small at every raster, so it is not
scaled. The source model of the testbench returns its clock only where no
field starts in the undecided span, and one directed case returns it inside
the span and accepts either first field.

The output keeps its timing from the reference throughout. While loss
persists it repeats the last frame, or shows the matte when ``LOSS_MATTE`` is
set in the output control register. It also shows the matte while the core
holds the last frame stale after a core or memory reset (see `Loss jobs`_).
The core's loss level and its ``stale`` flag reach the output domain each
through a two-flop synchronizer, and the output samples both one clock after
each frame start, with ``CONTROL`` and ``MATTE``.

Output
------

The output sends 1080p60 or 1080p50 (SMPTE 274M), two pixels a clock at
74.25 MHz, in the standard that the output's ``STANDARD`` register selects.
The two rasters are parameter sets of the formatter, ``H_TOTAL`` and
``H_TOTAL_50`` samples a line, and differ only in the horizontal blanking:

========= ============== =============== =================================== ============
Standard  Samples a line Clocks a line   Clocks a frame                      Frame period
========= ============== =============== =================================== ============
1080p60   2200           1100            1100 x 1125 = 1,237,500             16.667 ms
1080p50   2640           1320            1320 x 1125 = 1,485,000             20.000 ms
========= ============== =============== =================================== ============

Line numbers run from 1. Active lines are ``V_START`` (42) to
``V_START + V_ACTIVE - 1`` (1121) in both. A line has, at two samples a
clock:

=========== =========== ==================================================
1080p60     1080p50     Content
=========== =========== ==================================================
0 to 1919   0 to 1919   active video, or blanking on a blanking line
1920-1923   1920-1923   EAV: 3FF 000 000 XYZ
1924-1925   1924-1925   LN0, LN1
1926-1927   1926-1927   CR0, CR1
1928-2195   1928-2635   blanking, Y 0x040, C 0x200
2196-2199   2636-2639   SAV: 3FF 000 000 XYZ
=========== =========== ==================================================

The short-frame builds keep the same layout with 64 active samples, the EAV
at sample 64 and the SAV at the last four samples of a line of 96 or 116
samples (48 or 58 clocks). Their 24-line frame takes 1,152 or 1,392 clocks
(15.52 us or 18.75 us).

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

The TRS, line numbers and CRC follow these rules in both standards.

Sample ``2n`` of a line goes out in the first half of clock ``n``. Pixel 0
of a pair carries Y0 and Cb, pixel 1 carries Y1 and Cr.

The frame reader fetches the shown buffer line by line, in order, into the
port's 1024-word read FIFO. The formatter keeps the position (output line and
pair) of the next word it will take from the FIFO, the head, whether that word
has arrived or not. A word is only ever sent at its own position. On every
clock of a live frame (shown or repeated, with its port open):

- a word whose position is the active pair now due is taken and sent
- a word whose position has already passed is taken and discarded
- a word whose position is still ahead waits in the FIFO

An active pair whose word is not at the head when it is due is sent as black
(Y 0x040, C 0x200) and counted in ``UNDERFLOWS``. Its word is discarded when
it arrives. The raster counters never wait for data, so the EAV, line number,
CRC and SAV keep their clocks whatever the FIFO holds. A line whose data comes
late shows black in place of the missing pairs and every other pair at its own
place. Because the FIFO gives one word a clock, late words are discarded while
the pairs of the same line fall due, and the backlog shrinks only during the
horizontal blanking of the standard in use, by up to 140 words a line at
1080p60 and 360 at 1080p50 (1100 - 960 and 1320 - 960 clocks, 16 and 26 at
CI size). A backlog of at most that size at the end of a line's active
samples therefore does not reach into the next line.

A line of a live frame that starts while the head is still behind its first
pair starts a resynchronization, so that a longer backlog does not spread over
many lines:

1. The reader stops requesting, and the formatter discards every word that
   arrives, due or not, until no requested word is outstanding.
2. The reader then restarts at output line ``L + 1 + ceil(256 / C)``, where
   ``L`` is the output line at that clock and ``C`` the clocks a line of the
   standard in use. That is ``L + 2`` at full size in both standards,
   because 256 is less than 1100 and 1320, and at CI size ``L + 7`` at
   1080p60 (``ceil(256 / 48)`` = 6) and ``L + 6`` at 1080p50
   (``ceil(256 / 58)`` = 5). The restart line starts at least 256 clocks
   (3.45 us) later, more than the 161 clocks that a fetch can take (see
   `Real-time FIFOs`_).
3. Every active pair up to the restart line is sent as black and counted in
   ``UNDERFLOWS``. The restart line and the lines after it are complete when
   the port delivers at its normal rate. A restart line past the last active
   line ends the fetch of that frame.

At each frame start the words of the previous frame still outstanding are
discarded before any word of the new frame, and a resynchronization in
progress ends, so a fetch that fell behind never reaches into the next frame.
Pairs of a frame whose port was lost (see `Reset plan`_) are sent as black and
are not counted.

The output counters count these events:

================= ================================================================
Counter           Counts
================= ================================================================
FRAMES_SHOWN      frame starts of a live frame that take a NEWEST buffer
FRAMES_REPEATED   frame starts of a live frame that keep the SHOWING buffer
MATTE_FRAMES      frame starts that send the matte
FRAMES_DROPPED    NEWEST buffers replaced by a newer DONE before a frame start
                  took them
UNDERFLOWS        active pairs of a shown or repeated frame sent as black for want
                  of their word, on a line with data late or skipped by a
                  resynchronization
================= ================================================================

A frame is live when it is not sent as matte. Every frame start counts
exactly one of ``FRAMES_SHOWN``, ``FRAMES_REPEATED`` and ``MATTE_FRAMES``.
The buffers rotate at every frame start, matte or not, so a NEWEST buffer
taken by a matte frame (input lost with ``LOSS_MATTE`` set, or the held
frame stale) becomes SHOWING unseen, and the first live frame after it counts as repeated. Discarded
words are not counted.

Output standard
~~~~~~~~~~~~~~~

``STANDARD`` holds 0 for 1080p60 or 1 for 1080p50. A write of 2 or 3 is not
stored, and the register keeps its value. The formatter keeps its own copy,
the standard in use, and takes the register in the clock of every frame start
(line 1, clock 0):

- Every frame is sent whole in one standard. Line 1 of a frame already has
  the new length, and the frame before it ends at the old one, so no partial
  frame is sent. A write that lands during a frame acts from the next frame
  start. One that reaches the register on the very edge at which a frame
  start takes it acts from the frame start after that. Of several writes
  within one frame only the last is sent.
- The output reset holds the formatter's frame start, so the copy follows the
  register all through a reset, and the release starts a frame at line 1 in
  the register's standard. A change pending when the reset is asserted
  therefore lands at the release, and the first frame after an output reset
  is always in the register's standard.
- The register and the copy take only the output's power-on reset
  (``out_por_n``). An output reset keeps the standard on the wire, and only
  power-on returns it to 1080p60.
- ``STATUS`` bit 5 reads the copy, so it shows the standard of the frame
  being sent. It changes in the clock after the frame start that takes a
  change, and it is right in the first clock after an output reset.

The standard in use sets the SAV position, the end of the line, the restart
line of a resynchronization and the blanking in which a backlog shrinks. The
active samples, the EAV, line number and CRC positions, ``V_TOTAL`` and
``V_START`` are the same in both, and so is the frame reader, which fetches
960 words a line for either. A change of standard leaves the triple buffer,
the matte decision and the counters to their usual rules. The output trace
unit's raster line and clock fields are 11 bits, so they cover the longer
line, whose clock counts to 1319.

Windows in output frames
~~~~~~~~~~~~~~~~~~~~~~~~

A window that ends at an output frame start lasts a whole number of output
frames, and each frame lasts 16.667 ms or 20.000 ms by the standard it is
sent in. Such windows are therefore given in frames, and the testbench judges
each of them by counting the frames that its output decoder sees. The times
at the two standards are a guide only. A window that spans a change of
standard lies between them, and one restated in the time of either standard
fails a correct design or loosens every case of the other.

=================================== ================================================ ============================
Window                              In output frames                                 Guide, 1080p60 or 1080p50
=================================== ================================================ ============================
Tally latency (see `Latency`_)      shown from the first frame start after the DONE   ``2 T_job + A`` + 16.67 or
                                    of the first job that starts after the write      20.00 ms
LOSS_MATTE, start                   matte from the first frame start whose decision  detection + 16.67 or
                                    clock follows the output's copy of the loss      20.00 ms
                                    level
LOSS_MATTE, end                     live from the first frame start whose decision   release + 16.67 or 20.00 ms
                                    clock follows the copy's clear
Stale held frame, start             matte from the first frame start whose decision  set of ``stale`` + 16.67 or
                                    clock follows the output's copy of ``stale``     20.00 ms
Stale held frame, end               live from the first frame start whose decision   the clearing job's DONE +
                                    clock follows the clear of the copy, a few       16.67 or 20.00 ms
                                    clocks after the clearing job's DONE
Output reset                        matte until the first frame start after the      the first DONE + 16.67 or
                                    first DONE                                       20.00 ms
Memory reset while the input runs   black from the reset to the end of that frame,   the reopening + 16.67 or
                                    the reader restarted at the first frame start    20.00 ms
                                    after the port reopens
=================================== ================================================ ============================

The window after a core reset in a loss (see `Loss jobs`_) is given in core
and output clocks from the release and does not depend on the standard.

A change of standard that is pending when one of these events comes meets it
as follows:

- Output reset: the reset cuts the frame in progress, as every output reset
  does, and the release starts line 1 of a frame in the new standard. The
  matte is sent in the new standard until the first frame start after a
  DONE.
- Memory reset that restarts the frame reader: the raster does not see the
  memory reset. The frame in progress keeps its standard and is black from
  the reset to its end. The next frame start takes the new standard, and the
  reader restarts at the first frame start after its port reopens. While the
  input is lost those frames are the matte of a stale held frame (see `Loss
  jobs`_), in the new standard.
- Input loss with ``LOSS_MATTE`` set: the change lands at the next frame start
  whether that frame is live or matte, and matte frames are sent in the
  standard in use. With 1080p50 written during a 1080p60 frame ``k`` and the
  loss level set during frame ``k + 1``, the matte starts at frame ``k + 2``,
  up to 20.00 ms after the level.
- Tally write: the change and the tally act independently, the change at the
  next frame start and the tally at the first frame start after its job's
  DONE. The bound's last term is the frame in progress when that DONE
  arrives, which is in the new standard once the change has landed.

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

The pin registers of each channel take the memory reset through a second
reset synchronizer of their own, which can sit by the channel's pins,
because a single reset net from the centre of the device could not reach
both edges within a memory clock. They are released two memory clocks after the rest
of the domain and hold NOP with CKE low, DQM high and DQ not driven until
then, well inside the wait of ``INIT_CYCLES``. The memory trace unit takes a
copy of the command and address pins registered beside them, so it shows
the same values on the same edges.

The longest wait of port 0 is one maximum burst of another port (3 clocks
to open, 256 words, 3 clocks of CAS latency and 3 of precharge, 265 clocks),
then one refresh (9 clocks), 274 clocks or 2.03 us.

Reset plan
----------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer of its own clock. The reset pin and the PLL lock signals reset
every domain. The host can hold the capture, memory, core and output domains
in reset through their bits of ``SOFT_RESET``, alone or together, and the
core holds capture in reset while the input is lost.

Every reset is made by a ``vpu_reset_sync`` of two flops, asserted at once
and released on the second edge of its clock after its inputs go high:

=================== ========== ============================== ================================
Reset               Clock      Asserted while                 Resets
=================== ========== ============================== ================================
``cap_por_n``       capture    ``arst_n`` low                 presence divider and toggle,
                                                              clear handshake of the capture
                                                              FIFO write side
``cap_rst_n``       capture    ``arst_n`` low, ``SOFT_RESET`` rest of capture, its register
                               bit 0, loss hold               slave and registers except the
                                                              error counters, capture FIFO
                                                              write side
``cap_count_rst_n`` capture    ``arst_n`` low, ``SOFT_RESET`` ``TRS_ERRORS``, ``LINE_ERRORS``,
                               bit 0                          ``FIELD_ERRORS``
``mem_por_n``       memory     ``arst_n`` low                 clear handshake of the memory
                                                              sides of the capture FIFO, the
                                                              ring message FIFOs and the port
                                                              bridges of channel A
``mem_por_b_n``     memory     ``arst_n`` low                 clear handshake of the memory
                                                              sides of the port bridges of
                                                              channel B
``mem_rst_n``       memory     ``arst_n`` low, ``SOFT_RESET`` memory domain
                               bit 1
``sda_pins_rst_n``, memory     ``mem_rst_n`` low              SDRAM pin registers of A and B
``sdb_pins_rst_n``
``core_por_n``      core       ``arst_n`` low                 clear handshake of every core
                                                              side of a dual-clock FIFO
``core_rst_n``      core       ``arst_n`` low, ``SOFT_RESET`` core domain
                               bit 2
``out_por_n``       output     ``arst_n`` low                 clear handshake of every output
                                                              side of a dual-clock FIFO,
                                                              ``STANDARD`` and the formatter's
                                                              standard in use
``out_rst_n``       output     ``arst_n`` low, ``SOFT_RESET`` rest of the output domain
                               bit 3
``host_rst_n``      host       ``arst_n`` low                 host bridge, host and trace
                                                              registers, host sides of the
                                                              trace units and FIFOs
trace ``por_rst_n`` each trace ``arst_n`` low                 recorder control and status
                    domain
=================== ========== ============================== ================================

The three error counters keep their counts through a loss hold, so that the
errors that came before a loss can still be read once the input returns. Like
every capture register they are read only while the capture clock runs.

Each side of a dual-clock FIFO takes the power-on reset and the domain reset
of its own domain (see `Dual-clock FIFO and its reset`_). A domain reset
closes the side and makes it request a clear, and the handshake keeps its
state on the power-on reset. The host side takes ``host_rst_n`` as both,
because it is a power-on reset. The output reset synchronizers are clocked
by the output logic clock that the divider wrapper gives.

=========== ===============================================================
Reset of    Effect on its neighbours
=========== ===============================================================
capture     The capture FIFO closes on its memory side two or three memory
            clocks after the capture side raises its request, which it does
            on the third or fourth capture clock after the reset. The field
            writer abandons the open field, keeps its slot and marks its
            next DONE with ``restart``. Fields already READY stay valid,
            but the ring epoch advances, so none is paired with a field
            captured afterwards. The loss hold is asserted while the
            capture clock is stopped, so the memory side stays open through
            the loss and closes a few capture clocks after the clock
            returns. The open field is abandoned then, not when the loss is
            declared.
memory      Every port bridge and both ring message FIFOs close. Deinterlacer,
            frame writer and frame reader drop their outstanding requests.
            The current core job is abandoned and the ring manager frees every
            READY slot. The frame reader shows black for the rest of the frame
            and starts again at the next frame start. While the input is lost
            the output then shows the matte until a job finishes (see `Loss
            jobs`_).
core        Its port bridges and message FIFOs close. The field writer keeps
            writing its field and sends DONE after the reopen. The triple-buffer
            owner abandons the WRITING buffer at the core's next REQUEST. The
            output repeats its last frame. While the input is lost it repeats
            it during the reset and until ``stale`` has crossed, at most
            ``LOSS_CYCLES`` + 6 core clocks and 2 output clocks after the
            release, and then shows the matte until a job finishes (see
            `Loss jobs`_). The trace units
            and the presence
            divider are not reset. The keyer, blender, graphics,
            character and tally registers return to their reset values, which
            turn the layers and the border off until the host sets them again,
            and the palette, font and cell RAMs keep their contents. The
            record of the last job is lost, so no loss job starts until a
            job has run on a new field. The I2C master releases both
            lines at once and recovers the bus at its next START.
output      The frame reader's bridge and the triple-buffer message FIFO
            close. The core continues its job and sends DONE after the reopen.
            The output shows the matte until the first DONE. The standard is
            kept, and the release starts a frame in the standard that
            ``STANDARD`` holds then (see `Output standard`_).
host        Every register access in flight is cancelled. Host memory ports
            close.
=========== ===============================================================

The trace units' control and status, the capture presence divider and the
output standard take only the power-on reset. A reset of the capture,
memory, core or output domain stops that domain's trace unit if it is armed
or triggered, and its samples stay readable.

Register bus
------------

The host bridge is the register bus master. Each of the capture, memory,
core and output domains has a register slave behind a four-phase request and
acknowledge crossing that carries ``{tag, write, address[11:0], data[31:0]}``
out and ``{tag, error, data[31:0]}`` back. The host domain's own registers
need no crossing.

- A slave executes a request once, on the rising edge of its synchronized
  request, and raises its acknowledge with the read data. The memory
  domain's register file takes the read data in two register stages (an
  address select, then the data), so its slave acknowledges one memory clock
  later than it would with one.
- A slave leaving reset first waits to see the request low. A request that
  was raised before the slave's reset ended is therefore never executed.
- The master gives up after ``REG_TIMEOUT`` host clocks (1024, 17 us),
  lowers the request and reports a timeout. It then returns a timeout at once
  for that domain until it has seen the acknowledge low, and it discards any
  acknowledge that was not for the request it is waiting on.
- A slave returns the tag of the request that it executed. The master takes
  an answer only when its tag is that of the request it is waiting on. An
  answer with the other tag is dropped: the master lowers the request, waits
  for the acknowledge to fall and raises the same request again, all within
  the same ``REG_TIMEOUT``.
- The master keeps one tag for each domain and inverts it after every
  answered request. After a timeout it inverts the tag once, and further
  timeouts leave it alone until an answer arrives.

A slave only fails to answer while its domain is in reset or its clock is
stopped. A write interrupted by the slave's reset is undone by that reset,
because every register takes its own domain's reset.

A slave whose clock stops inside an access, without a reset, keeps that
access and answers it when the clock returns. By then the master has timed
it out and may be waiting on a later request. The held access has the tag
from before the first timeout, and every later request carries the other one
until an answer arrives, so one bit suffices however many timeouts the stop
lasts. The held access is still executed, so a timed-out write can take
effect when the clock returns. No register has a read side effect, so a held
read changes nothing. A clock that stops twice,
and returns in between only while no request is raised, can leave a later
access held with the same tag as the next request. That case is not
covered.

Trace units
-----------

A trace unit sits in each of the capture, memory, core and output domains,
numbered like the ``SOFT_RESET`` bits: 0 capture, 1 memory, 2 core, 3 output.
While armed it writes a 72-bit probe word on every clock of its domain into a
ring of 2048 samples, and it stops a set number of samples after its
trigger. The ring is
2048 x 72 bits (147,456), eight block RAMs of 2K x 9 with the write port in
the probed clock and the read port in the host clock. The four units use the
32 block RAMs of their budget.

A unit is IDLE, ARMED, TRIGGERED or STOPPED.

- ``ARM`` moves an IDLE or STOPPED unit to ARMED, and starts an ARMED or
  TRIGGERED unit again. The unit takes the pre-trigger position ``PRE`` and
  the trigger mask and value at that point, so a change written later counts
  from the next ``ARM``.
- An ARMED or TRIGGERED unit writes the probe word on every clock.
- An ARMED unit triggers on the first clock where
  ``((probe ^ VALUE) & MASK) == 0`` once at least ``PRE`` samples have been
  written since ``ARM``. The sample of that clock is the trigger sample. A
  mask of zero triggers as soon as ``PRE`` samples are in.
- A TRIGGERED unit writes ``2047 - PRE`` more samples and stops.
- ``STOP`` moves an ARMED or TRIGGERED unit to STOPPED, and so do a reset of
  the unit's domain and a stop of its clock.

The record has index 0 for the oldest sample and 2047 for the newest. Index
``i`` is ring address ``(S + i) mod 2048``, where ``S`` is the address after
the last sample written. A unit that stopped after its trigger holds 2048
samples, with the trigger sample at index ``PRE``. A unit stopped early holds
``n`` samples, those written since ``ARM`` up to 2048, at indices ``2048 - n``
to 2047. If it had triggered, its trigger sample is at index 2047 less the
samples written after it.

The probe word passes two registers in the unit, so a sample shows its
signals two clocks late. The trigger compare is split over the first of
them: the match of each 9-bit group is registered beside the second
register, and the trigger is decided on the clock that writes the sample.
The trigger sample is therefore the sample whose own word matches, and a
unit with ``PRE`` of 2047 stops on that clock. The first sample after an
``ARM`` shows the signals of the cycle that follows the edge taking it.

The write side (both probe registers, the group compares, the write address
and the ring's write port) sits behind the unit's clock gate, which is open
while the unit is ARMED or TRIGGERED. The gate opens on the clock that takes
the ``ARM``, and the first sample is written two clocks later, once both
registers hold new words.

Resets and clock loss
~~~~~~~~~~~~~~~~~~~~~

The control and status of every unit take only the power-on reset, through a
reset synchronizer of their own in the probed clock. A unit is stopped, with
its samples kept, when its domain is reset or its clock stops.

- The domain's reset clears a flag asynchronously, and the unit samples the
  flag through a two-flop synchronizer and stops on the first clock it sees
  it cleared. At most three samples are written after the reset is asserted.
  The last of them shows the domain in reset, because a sample shows its
  signals two clocks late.
- A heartbeat bit in the probed domain toggles every 16 clocks and takes only
  the power-on reset. The host side declares the clock stopped after 64 host
  clocks (1.07 us) with no edge of the synchronized heartbeat, against an edge
  every 18 host clocks from the slowest domain. It then shows the unit as
  STOPPED and takes ``S``, ``n`` and the trigger index, which cannot change
  while the clock is stopped. That record stays until the next ``ARM``.
- At the declaration the host side also raises a clock-stop flag, which it
  lowers when the next ``ARM`` is acknowledged. The unit samples the flag
  through a two-flop synchronizer and stops on the first clock it sees the
  flag rise. A unit whose clock returns therefore writes at most three
  samples before it stops, whether the stop ended in a loss hold or was too
  short for loss detection. These overwrite indices 0 to 2 of the kept
  record. A clock that returns less than 16 of its clocks and three host
  clocks before the declaration is declared stopped while it runs, which can
  leave a record taken during a write and more samples written after it.
- Capture is the only domain whose clock can stop without a power-on reset,
  since the other clocks come from PLLs whose lock drives ``arst_n``.
- An ``ARM`` while the unit's domain is in reset or its clock is stopped is
  dropped, and the unit stays as it was.

Status
~~~~~~

The host side keeps the value of ``TRACE_STATUS`` in registers of the host
clock, so it changes only on a host clock edge. A testbench can sample it on
every host clock as ``status_word`` of ``g_trace[u].trace.host`` in
``vpu_top``. Bits 2:0 take one of five values, and bits 31:3 are 0 except in
STOPPED, where they hold the record of the interface document.

========== =========== ====== ===================================================
Bits 2:0   State       Bit 2  Meaning
========== =========== ====== ===================================================
0          IDLE        0      not armed since the power-on reset
1          ARMED       0      recording before the trigger, or an ``ARM`` is on its way
6          TRIGGERED   1      recording after the trigger
3          STOPPED     0      stopped before a trigger
7          STOPPED     1      stopped after its trigger
========== =========== ====== ===================================================

From one host clock to the next the value either holds or makes one of the
transitions below. Any other change is an error, for example IDLE to
TRIGGERED or STOPPED, a return to IDLE from anything but a dropped ``ARM``,
STOPPED to TRIGGERED, or a change of any bit while STOPPED.

============= ============= ==========================================================
From          To            Cause
============= ============= ==========================================================
IDLE          ARMED         ``ARM`` written
ARMED         TRIGGERED     trigger
ARMED         STOPPED, 0    ``STOP``, domain reset or clock stop before the trigger
ARMED         STOPPED, 1    trigger and stop seen on the same host clock
TRIGGERED     STOPPED, 1    record complete, ``STOP``, domain reset or clock stop
TRIGGERED     ARMED         ``ARM`` written
STOPPED       ARMED         ``ARM`` written
ARMED         IDLE          ``ARM`` dropped or replaced, and the unit was IDLE
ARMED         STOPPED       ``ARM`` dropped or replaced, and the unit was STOPPED
============= ============= ==========================================================

- ARMED is shown from the host clock after an ``ARM`` write. An ``ARM`` of an
  ARMED unit leaves the value at ARMED.
- An ``ARM`` is dropped while the unit's domain is in reset or its clock is
  declared stopped, and replaced when a ``STOP`` is written before it leaves
  the host side. If the unit was IDLE or STOPPED, the value then returns to
  exactly the value it had before the write, record included. If it was
  ARMED or TRIGGERED, the value goes on from the unit's present state.
- While STOPPED the value does not change until the next ``ARM`` write.

With the unit's domain out of reset, its clock running and no further
``TRACE_CONTROL`` write, the values read from an ``ARM`` write onwards are
therefore the old value, ARMED for at least one host clock, TRIGGERED for
zero or more host clocks, and then STOPPED until the next ``ARM``. STOPPED
has bit 2 set when the trigger came before the stop.

State code
~~~~~~~~~~

The recorder keeps its state as a three-bit code, and the code and the
recorder's acknowledge cross to the host through one synchronizer as a Gray
code. Exactly one of the four bits changes on any clock of the probed domain
on which any changes.

===== ==========
Code  State
===== ==========
000   IDLE
001   ARMED
011   TRIGGERED
010   STOPPED
110   ARMED
111   TRIGGERED
101   STOPPED
100   not used
===== ==========

Bits 1:0 hold the state in the order IDLE 00, ARMED 01, TRIGGERED 11,
STOPPED 10, with the two bits swapped while bit 2 is set. Every transition of
the recorder changes one of them, except a move between ARMED and STOPPED,
which would change both and flips bit 2 instead. The acknowledge changes only
on a clock on which the code does not, and waits a clock when both would.
With the delay and skew of the crossing bounded by the shorter clock period,
the host therefore takes only codes the recorder held, in the order it held
them, and a host clock that sees the acknowledge also sees the state that its
command left.

Crossings
~~~~~~~~~

The trace registers are host registers in domain 0 (see the interface
document) and need no register bus crossing.

====================================== ========== ===============================================
What crosses                           Direction  Method
====================================== ========== ===============================================
ARM and STOP, with PRE, MASK, VALUE    host, unit four-phase handshake, settings held until the acknowledge
state code and acknowledge             unit, host Gray code, one synchronizer
heartbeat                              unit, host toggle, synchronized alone and edge-detected
clock-stop flag                        host, unit level, synchronized alone, rising edge detected
``S``, ``n``, index, cause, triggered  unit, host held, taken only while stopped or after the clock-stop timeout
ring read port                         unit, host dual-clock RAM, read only while stopped
====================================== ========== ===============================================

The host side shows ARMED from an ``ARM`` write until its acknowledge
returns, and then decodes the synchronized code. After the clock-stop timeout
it shows STOPPED until an ``ARM`` takes effect. In STOPPED, bit 2 comes from
the recorder's triggered flag, which crosses with the held record. One
command is in flight at a time. A command written meanwhile waits, and a
later write replaces the waiting one. A command written while the clock is
declared stopped is dropped, and a request in flight when the clock-stop
timeout fires is withdrawn with its command cleared, so that a request half
taken by the unit's synchronizer before the stop executes nothing when the
clock returns. Only ``ARM`` takes a unit out of STOPPED, and it comes through
the same bridge as ``TRACE_READ``, so the ring does not change under a read
except for the three samples after a clock return.

Probe words
~~~~~~~~~~~

Capture, unit 0:

.. generated from host/vpuctl/map.toml by host/gen_tables.py: probe capture

===== =======================================================
Bits  Signal
===== =======================================================
71:52 ``vin_data``
51:18 ``fifo_wr_data``, tag and data of the capture FIFO word
17    ``fifo_wr_en``
16    ``fifo_full``
15    ``fifo_open``
14    ``locked``
13    TRS word with bad protection bits
12    short or long line, or a line of another length
11    field ended with ``error``
10    word lost to a full FIFO
9     field start
8     ``presence_toggle``
7:4   valid TRS, F, V, H of the Y word
3:0   0
===== =======================================================

.. end of generated text

Bit 12 is the line error event, so it also marks an active line whose length
differs from its field's first (see `Input standards`_).

Memory, unit 1:

.. generated from host/vpuctl/map.toml by host/gen_tables.py: probe memory

===== ==================================================
Bits  Signal
===== ==================================================
71:68 channel A ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``
67:66 channel A ``ba``
65:53 channel A ``addr``
52:50 channel A port of the burst in progress
49    channel A burst in progress
48:45 channel B ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``
44:43 channel B ``ba``
42:30 channel B ``addr``
29:28 channel B port of the burst in progress
27    channel B burst in progress
26:21 channel A ``port_open``, ports 5 to 0
20:18 channel B ``port_open``, ports 2 to 0
17    field writer pops the capture FIFO
16    capture FIFO empty
15:14 tag of the word at the capture FIFO head
13    field writer sends a ring message
12    field writer takes a GRANT
11:9  field writer slot
8     field writer holds a slot
7     refresh on channel A
6     refresh on channel B
5     channel A initialised
4     channel B initialised
3:0   0
===== ==================================================

.. end of generated text

A port's burst is in progress from its grant until its last read word has
been pushed, so a read burst can overlap the next burst on the bus. Bits
52:50 and 29:28 then give the lowest port whose burst is in progress.

Core, unit 2:

.. generated from host/vpuctl/map.toml by host/gen_tables.py: probe core

===== =========================================
Bits  Signal
===== =========================================
71:40 blended pair written into the output FIFO
39    output FIFO write
38    frame writer takes a pair
37    deinterlacer offers a pair
36    blender admits a pair
35:28 ``av_0`` at pipeline clock 15
27:26 job mode
25    job running
24    ``job_start``
23    ``job_done``
22    ``job_abort``
21:11 frame row of the admitted pair
10    graphics word ready
9     port 4 command taken
8     admitted pair inside the character window
7     ``i2c_scl_oe``
6     ``i2c_sda_oe``
5     SCL pin, synchronized
4     SDA pin, synchronized
3     input lost
2     capture hold
1     ring manager takes a message
0     triple-buffer GRANT taken
===== =========================================

.. end of generated text

Output, unit 3:

.. generated from host/vpuctl/map.toml by host/gen_tables.py: probe output

===== ==================================================
Bits  Signal
===== ==================================================
71:52 ``vout_pix0``
51:32 ``vout_pix1``
31:21 raster line, 1 to 1125
20:10 clock within the line, 0 to 1099 (1319 at 1080p50)
9     ``frame_start``
8     ``frame_live``
7     frame sent as matte
6     word taken from the read FIFO
5     underflow
4     a buffer is shown
3:2   index of the shown buffer
1     input lost, synchronized
0     ``port_open`` of channel B port 0
===== ==================================================

.. end of generated text

Host bridge
-----------

The host bridge reads request bytes from the USB FIFO into a 16-byte receive
FIFO and sends reply bytes from a 16-byte transmit FIFO. On the USB bus a
waiting reply byte goes ahead of reading. The packet machine handles one
request at a time:

1. OPCODE takes one byte. An unknown byte is answered 0xFF 0x03 at once, and
   the next byte is read as an opcode.
2. HEADER takes the fixed number of bytes that follow the opcode: 6 for 0x01,
   0x03 and 0x04, 2 for 0x02 and 5 for 0x05.
3. The request is then executed. A register access goes to the host's own
   registers or through its domain's crossing (see `Register bus`_). A memory
   write takes its ``count + 1`` words and waits for the write acknowledge of
   the burst. A memory read fills a 256-word read buffer with the whole burst
   before its reply starts, and the port does not wait for the USB side. A
   trace read checks the unit and range and then reads the ring in the host
   clock.
4. REPLY pushes the reply and any data bytes into the transmit FIFO. The next
   opcode is taken only after the last of them. Replies therefore leave in
   request order and do not interleave.

The bus logic works on copies of RXF#, TXE# and the data pins taken in the
pins' I/O registers, so it learns what happened at an edge one clock later.
A read byte enters the receive FIFO a clock after its edge, or is dropped
when RXF# was high there. RD# is kept low only while the receive FIFO has room
for three more bytes, those of the last edge and of the next two. A write is
known to be taken only a clock after its edge, so WR# is low on every other
edge at most, and the byte stays on the pins until an edge with TXE# low has
taken it. A refused byte is offered again two clocks later whatever TXE# shows,
so it is taken at the latest in the first two clocks in a row with TXE# low.
Requests arrive at up to one byte a clock (60 MB/s) and replies leave at up to
one byte every two clocks (30 MB/s), half the rate of a bridge that answers
TXE# in the clock it sees it. A request and its reply each take one clock more
to start.

The host can send requests back to back, and they wait in the receive FIFO and
the USB bridge. The packet formats, their answers and what a bad or short
packet does are given in the Host packets section of the interface document.

The read buffer is 256 x 32 in one block RAM. With none in the I2C master, the
host bridge, register bus, I2C and wrappers use one of their 2 block RAMs.

I2C master
----------

The I2C master sets up the SDI chips from the core domain. It drives
``i2c_scl_oe`` and ``i2c_sda_oe`` from flops and reads both pins through
two-flop synchronizers and spike filters. The host gives it one command at a
time through ``I2C_COMMAND``. A command holds any of a START, one byte (WRITE
or READ) and a STOP, executed in that order.

The master steps in tenths of a bit, each of D core clocks of period T,
where D is ``I2C_DIVIDER``. A spike filter takes a new level only after five
equal samples in a row, so a spike shorter than 4T is never seen (53.9 ns at
74.25 MHz and 74.1 ns at 54 MHz, against the 50 ns that fast mode must
suppress). The master therefore reads a pin 7 clocks after it passes the
input threshold. The probes show the synchronizer outputs.

========= =============================== ====================================
Sequence  SCL                             SDA
========= =============================== ====================================
bit       pulled low at step 0            set at step 1
          released at step 5              sampled at step 7
START     pulled low at step 0 if the     released at step 1
          bus is held
          released at step 5              pulled low at step 10
          pulled low after step 14
STOP      pulled low at step 0            pulled low at step 1
          released at step 5              released at step 10
                                          checked at step 12
========= =============================== ====================================

A bit ends after step 9, and a START or STOP after step 14. Step 5 starts
counting only once SCL reads high, so a target can stretch the clock, and
every high phase is 7 clocks longer than its five steps. A repeated START
releases SDA one step after SCL falls, because SDA can be low from an ACK
that the master sent. A command that ends with its START leaves SCL low. One
that ends with a byte leaves SCL released and SDA as the ninth bit left it.

Once SCL has read high at step 5, SCL read low later in the same high phase
means that another master has pulled it:

- In a bit, the master pulls SCL in the next clock and starts the low phase
  of the following bit there, which is the clock synchronization of the
  I2C-bus specification. If step 7 has not yet come, SDA is sampled in the
  same clock. Both pins pass equal delays, so the sample shows SDA as it was
  when SCL fell, and the 300 ns internal hold that the specification asks of
  every device keeps it valid.
- After the START condition (steps 10 to 14), the master does the same and
  goes on with the command.
- Before the START condition or the STOP condition (steps 5 to 9), the bus
  has gone to the other master. Ours releases both lines, drops the rest of
  the command, reports arbitration lost and no longer holds the bus.
- After the STOP condition SCL is not watched. The check at step 12 reports
  arbitration lost if another master has pulled SDA low by then.

Bus times
~~~~~~~~~

We count each bus time the way a board sees it. A pulled line passes
0.7 VDD at once and 0.3 VDD within the fall time tf. A released line charges
from 0 V through its pull-up, so it passes 0.3 VDD 0.42 tr after the release
and 0.7 VDD 1.42 tr after it, where tr is the rise time from 0.3 to 0.7 VDD.
Each time is taken between the thresholds that the I2C-bus specification and
user manual draw for it, with the maximum tr of each mode (1000 ns in
standard mode, 300 ns in fast mode) and the maximum tf of 300 ns
(characteristics of the SDA and SCL bus lines). The master may read SCL high
anywhere between the two thresholds. With a step of D clocks of period T,
the worst cases are:

=========== ======================= =========================================
Figure      Worst case              Set by
=========== ======================= =========================================
fSCL        1 / ((10D + 7)T)        edges at once
tLOW        5DT - tf                SCL low for steps 0 to 4
tHIGH       (5D + 7)T - tr          SCL high for steps 5 to 9
tSU;DAT     4DT - 1.42 tr           SDA set at step 1, SCL released at step 5
tVD;DAT     DT + 1.42 tr            SDA set one step after SCL falls
tHD;STA     5DT - tf                START steps 10 to 14
tSU;STA     (5D + 7)T - tr          START steps 5 to 9
tSU;STO     (5D + 7)T - tr          STOP steps 5 to 9
tBUF        15DT - 1.42 tr          STOP steps 10 to 14, START steps 0 to 9
=========== ======================= =========================================

We hold every time at least 5 % inside its limit: fSCL at most 95 or 380 kHz,
a maximum time at most 95 % of its limit, a minimum time at least 105 %. The
limits that bind are tVD;DAT from above and tLOW and tSU;STA from below.
Standard mode then allows a divider of 63 to 100 at 54 MHz and of 87 to 137
at 74.25 MHz. Fast mode allows 18 to 23 and 25 to 31. Within each range we
take the divider whose smallest margin is largest.

The data hold is one step and the low phase five. With equal quarters of a
bit, tLOW and tVD;DAT cannot both keep 5 % in fast mode (tLOW needs a
quarter of at least 832 ns, tVD;DAT one of at most 429 ns). With a low
phase of four steps, fast mode would keep 5.3 % at a single divider on each
core clock. The START condition waits five steps like a bit, because tSU;STA
is the longest of the minimum times in standard mode.

The divider is a register, because the core clock is 54 MHz on the FPGA and
74.25 MHz in silicon. The host sets it for its core clock and mode:

============= ========= ========== =========
Mode          54 MHz    74.25 MHz  Reset
============= ========= ========== =========
Standard mode 71        98         91
Fast mode     19        27
============= ========= ========== =========

The reset value of 91 lies in both standard-mode ranges, so a host that
never writes the divider still meets standard mode on either core clock. A
divider below 4 counts as 4, so that the check at step 12 of a STOP sees the
filtered level of SDA. That check needs SDA to read high within two steps of
its release, which allows a 0.7 VDD crossing up to 2DT - 7T after the
release (at least 2.3 us in standard mode and 0.57 us in fast mode at the
dividers above, against 1.42 and 0.43 us).

The times in microseconds, with the margin to each limit:

=========== ======== ============ ============ ============ ============
Standard    Limit    71 at 54 MHz 98 at 74.25  91 at 54 MHz 91 at 74.25
mode                              MHz                       MHz
=========== ======== ============ ============ ============ ============
fSCL (kHz)  <= 100   75.3 (24 %)  75.2 (24 %)  58.9 (41 %)  81.0 (19 %)
tLOW        >= 4.7   6.27 (33 %)  6.30 (34 %)  8.13 (72 %)  5.83 (23 %)
tHIGH       >= 4.0   5.70 (42 %)  5.69 (42 %)  7.56 (88 %)  5.22 (30 %)
tSU;DAT     >= 0.25  3.84         3.86         5.32         3.48
tVD;DAT     <= 3.45  2.74 (20 %)  2.74 (20 %)  3.11 (9 %)   2.65 (23 %)
tHD;STA     >= 4.0   6.27 (56 %)  6.30 (57 %)  8.13         5.83 (45 %)
tSU;STA     >= 4.7   5.70 (21 %)  5.69 (21 %)  7.56 (60 %)  5.22 (11 %)
tSU;STO     >= 4.0   5.70 (42 %)  5.69 (42 %)  7.56 (88 %)  5.22 (30 %)
tBUF        >= 4.7   18.30        18.38        23.86        16.96
=========== ======== ============ ============ ============ ============

=========== ======== ============ ============
Fast mode   Limit    19 at 54 MHz 27 at 74.25
                                  MHz
=========== ======== ============ ============
fSCL (kHz)  <= 400   274.1 (31 %) 268.1 (32 %)
tLOW        >= 1.3   1.46 (12 %)  1.52 (16 %)
tHIGH       >= 0.6   1.59         1.61
tSU;DAT     >= 0.1   0.98         1.03
tVD;DAT     <= 0.9   0.78 (13 %)  0.79 (12 %)
tHD;STA     >= 0.6   1.46         1.52
tSU;STA     >= 0.6   1.59         1.61
tSU;STO     >= 0.6   1.59         1.61
tBUF        >= 1.3   4.85         5.03
=========== ======== ============ ============

Margins above 100 % are left out. The data hold after SCL passes 0.7 VDD is
one step, at least 352 ns, above the 300 ns that the specification asks of a
device. Fast mode runs near 270 kHz rather than 400 kHz, because SCL is low
for half of each bit and its first step must stay below 429 ns. A slow SCL
rise lengthens its bit, since the high phase counts from the read level.

Commands:

- START is a repeated START when the master holds the bus. Otherwise the
  master checks that SDA reads high at the end of step 9, and recovers the
  bus if it does not (below).
- WRITE sends bits 7:0 of the command, most significant first, and releases
  SDA for the ninth bit. The ACK received bit of ``I2C_STATUS`` is set when
  SDA reads low at that bit's sample.
- READ releases SDA for eight bits and shifts the samples into
  ``I2C_READ_DATA``, most significant first. It then pulls the ninth bit low
  for ACK, or releases it for NACK when the command asks for one.
- STOP ends the transfer, and the master no longer holds the bus.

A command is rejected without any bus activity when the master is busy, when
it asks for both WRITE and READ, or when it has a WRITE, READ or STOP without
a START while the master does not hold the bus. A command with none of the
four does nothing, even while the master is busy. Errors during a command:

- A NACK to a WRITE. The command goes on with its STOP if it has one, and
  otherwise the master keeps the bus.
- Arbitration lost. The master released SDA for a WRITE data bit or at a
  STOP, and read it low at the sample. It releases both lines at once, drops
  the rest of the command and no longer holds the bus.
- Bus error. SCL did not read high within 2^20 core clocks of its release
  (19.4 ms at 54 MHz), or the bus recovery failed. Both lines are released,
  the rest of the command is dropped and the master no longer holds the bus.

A rejection and each of these errors count once in ``I2C_ERRORS``. The status
bits of the last accepted command stay until the next one is accepted.

A core reset releases both lines at once, in the middle of a bit if need be,
and the master then does not hold the bus. A target that was sending a 0 or an
ACK keeps SDA low. When a START finds SDA low on a bus that the master does
not hold, the master makes up to nine STOP attempts, each one SCL clock with
the steps of a STOP: SCL pulled low at step 0, SDA pulled low at step 1, SCL
released at step 5 and SDA released at step 10, while SCL is high. SDA is
read at step 12. If it reads high, the attempt was a STOP condition, which
ends the transfer at the target. The master then runs the START again from
step 0 and sets the recovered bit of ``I2C_STATUS``. If SDA reads low, the
next attempt follows at once from step 0. A target that is sending lets SDA go within
nine clocks, at the latest for the acknowledge bit, where the pulled SDA reads
as ACK to it. If SDA is still low after the ninth attempt or is low again at
the second START, the command ends with a bus error (with the recovered bit
set in the second case).

A STOP made only after SDA has been read high would take a new SCL low phase,
in which a target still inside its byte can drive its next bit low. Each
attempt is therefore itself the STOP.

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

Clock domain crossings
----------------------

Every signal that leaves one domain and is captured in another uses one of
the methods below. The routed-delay check of the FPGA flow accepts exactly
these pairs and methods and bounds every Gray pointer or Gray code, FIFO storage word and
handshake payload by the smaller of the two clock periods, for delay and for
skew.

================ ================================================ =====================================
From, to         What crosses                                     Method
================ ================================================ =====================================
capture, memory  capture FIFO words                               dual-clock FIFO, Gray pointers
memory, core     ring GRANT, read data of every core port         dual-clock FIFO, Gray pointers
core, memory     ring NEED and DONE, commands and write data      dual-clock FIFO, Gray pointers
memory, output   read data of port B0                             dual-clock FIFO, Gray pointers
output, memory   frame reader commands                            dual-clock FIFO, Gray pointers
core, output     triple-buffer REQUEST and DONE                   dual-clock FIFO, Gray pointers
core, output     input loss level                                 two-flop synchronizer
core, output     ``stale``, held frame after a reset in a loss     two-flop synchronizer
output, core     triple-buffer GRANT                              dual-clock FIFO, Gray pointers
capture, core    presence toggle                                  two-flop synchronizer, edge detect
core, capture    loss hold                                        reset synchronizer of capture
host, memory     host port commands and write data                dual-clock FIFO, Gray pointers
memory, host     host port read data and write acknowledges       dual-clock FIFO, Gray pointers
host, any        register requests                                four-phase handshake, held payload
any, host        register acknowledges with read data             four-phase handshake, held payload
host, any        ``SOFT_RESET`` bits                              reset synchronizer of the domain
reset pin, PLLs  power-on reset                                   reset synchronizer of each domain
host, any        trace ``ARM`` and ``STOP`` with their settings   four-phase handshake, held payload
any, host        trace state code and acknowledge                 Gray code, one synchronizer
any, host        trace heartbeat                                  two-flop synchronizer, edge detect
host, any        trace clock-stop flag                            two-flop synchronizer, edge detect
any, host        trace record and triggered flag                  held payload, taken while stopped
any, host        trace ring                                       dual-clock RAM, read only while stopped
================ ================================================ =====================================

Both sides of every dual-clock FIFO also exchange the clear handshake of
`Dual-clock FIFO and its reset`_, each line through a two-flop synchronizer
of its own. The routed-delay check also lists every block RAM whose ports sit
in two domains. It accepts one only when its read address comes from a
dual-clock FIFO or from the host side of a trace unit, and it bounds the held
trace record like a handshake payload.

A held payload is written only on the clock that launches its request or
acknowledge, and then holds still until the far side has taken it, the far
side has been reset, or the host bridge has withdrawn a timed-out register
request. Only then may the payload be written again. The top-level testbench
asserts this, on both wrapper sets, for every register whose payload is
taken or launched by a register with a ``register payload`` or ``trace
payload`` mark.

The check knows each method by a mark on the registers of the crossing, not
by the module they sit in (see Checks in the FPGA prototype notes). A
synchronizer carries one bit from each source domain, and only a Gray pointer
or Gray code may carry several, because the bits of any other bus may be
taken on different clocks. Synthesis may merge identical flops of two
blocks and keep the mark of only one of them, so a marked flop that holds
registers of more than one block must carry the same mark from every one of
them, and the check fails otherwise.

Derived sizes and margins
-------------------------

The figures below follow from the formats and rules above. Measured figures
name the run that gave them.

Bandwidth
~~~~~~~~~

Each channel moves 4 bytes a clock at 135 MHz, 540 MB/s raw. A burst of
``n`` words holds the bus for ``n + 9`` clocks (ACTIVE and tRCD, CAS latency,
PRECHARGE and tRP), so a 960-word line in bursts of 256, 256, 256 and 192
words takes 996 clocks, 96 % of raw. Refresh every 768 clocks takes another
1.2 %, which leaves about 513 MB/s for long bursts. The specification's
budget is 70 % of raw, 378 MB/s a channel.

=============================== ============== ======= =============== ========
Stream                          Per frame (MB) Channel  at 20 frames/s  at 48
=============================== ============== ======= =============== ========
Capture, 60 fields or 30 frames                A        124.4           124.4
Fields F0, F-1, F-2             6.22           A        124.4           298.6
History read and write          1.04           A        20.7            49.8
Graphics plane                  2.07           A        41.5            99.5
Frame write                     4.15           B        82.9            199.1
Output, 60 frames               4.15           B        248.8           248.8
=============================== ============== ======= =============== ========

At 20 processed frames a second channel A carries 311 MB/s and channel B
332 MB/s, 58 % and 61 % of raw. The deinterlacer moves one pixel pair a core
clock, so a 1080-row job takes at least 1,036,800 clocks, 19.2 ms at 54 MHz
(52 frames a second) and 14.0 ms at the 74.25 MHz of silicon. With the graphics plane the core is bound by channel A first: the 513 MB/s
of long bursts allow (513 - 124.4) / 9.33 = 41.6 frames a second, and the
70 % budget allows 27. The full-length simulation of 1080i60 with every
layer on reached 40.79 frames a second (``runs/2026-12-21-sim-full-complete``),
and 47.98 without the graphics plane on the main path alone
(``runs/2026-12-21-sim-full``).
Channel B at 48 frames a second carries 448 MB/s, 87 % of long-burst
capacity, and the output has the highest priority on it.

Rates of the eight pairings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every 50 Hz stream is five sixths of its 60 Hz figure. Capture writes 50
fields or 25 frames a second, 50 x 2.07 = 103.7 MB/s, and the output reads 50
frames, 50 x 4.15 = 207.4 MB/s.

A job starts only on a new field, so the core's rate depends on the input:

- A progressive input brings one new frame a job at most, and the core runs
  at the input's 30 or 25 frames a second. A bypass job moves 4.15 + 2.07 =
  6.22 MB on channel A, which then carries 124.4 + 30 x 6.22 = 311 MB/s or
  103.7 + 25 x 6.22 = 259 MB/s, so the channel does not limit it.
- An interlaced input brings a new field before a job ends, so each job starts
  as the last one ends and the core runs at channel A's rate. The capture
  stream shares the channel, and 1080i50 leaves (513 - 103.7) / 9.33 = 43.87
  frames a second against the (513 - 124.4) / 9.33 = 41.65 of 1080i60. A job
  then takes 22.80 ms against a field of 20 ms, so a new field is always
  READY when a job ends.

Channel B carries the output read and the frame writes, 4.15 MB a processed
frame, and the host port only during bring-up. Beside the 248.8 MB/s of
1080p60, the 513 MB/s of long bursts leave 264 MB/s, 63.7 frames a second,
for the frame writes, so the output standard does not change the core's
rate.

======== ======== ============ ====================== ================= ===================== ===========
Input    Output   Core frames  Core figure            Fields left       Channel B, MB/s       Repeats a
                  a second                            unprocessed a     (of 513)              second
                                                      second
======== ======== ============ ====================== ================= ===================== ===========
1080i60  1080p60  40.79        release 5.0 run        19.21             169.2 + 248.8 = 418.0 19.21
                                                                        (81 %)
1080i60  1080p50  40.79        5.0 run at 1080p60     19.21             169.2 + 207.4 = 376.6 9.21
                                                                        (73 %)
1080p30  1080p60  30.00        input rate             0                 124.4 + 248.8 = 373.2 30.00
                                                                        (73 %)
1080p30  1080p50  30.00        input rate             0                 124.4 + 207.4 = 331.8 20.00
                                                                        (65 %)
1080i50  1080p60  43.87        channel A, derived     6.13              181.9 + 248.8 = 430.7 16.13
                                                                        (84 %)
1080i50  1080p50  43.87        channel A, derived     6.13              181.9 + 207.4 = 389.3 6.13
                                                                        (76 %)
1080p25  1080p60  25.00        input rate             0                 103.7 + 248.8 = 352.5 35.00
                                                                        (69 %)
1080p25  1080p50  25.00        input rate             0                 103.7 + 207.4 = 311.0 25.00
                                                                        (61 %)
======== ======== ============ ====================== ================= ===================== ===========

Every figure in the table is derived except the 40.79 frames a second of
1080i60, which the full-length run of release 5.0 measured at 1080p60
(``runs/2026-12-21-sim-full-complete``), 98 % of its derived 41.65. The
full-size runs of the eight pairings give the measured core rate, channel
B's load and the fields left unprocessed, counted from the sequence numbers
of the processed frames. In the release 6.0 run (one second each) they gave:

======== ======== ============ ================ =====================
Input    Output   Core frames  Channel B, MB/s  Unprocessed in the
                  a second                      second
======== ======== ============ ================ =====================
1080i60  1080p60  40.78        417.0            19 of 58 fields
1080i60  1080p50  40.78        375.6            19 of 58 fields
1080p30  1080p60  30.00        373.2            0 of 28 frames
1080p30  1080p50  30.00        332.4            0 of 28 frames
1080i50  1080p60  42.23        423.2            7 of 47 fields
1080i50  1080p50  42.23        381.6            7 of 47 fields
1080p25  1080p60  25.00        354.1            0 of 23 frames
1080p25  1080p50  25.00        311.0            0 of 23 frames
======== ======== ============ ================ =====================

The runs count from the first job frame shown to the end of the second, so
they see fewer fields than a whole second. From 1080i50 the core reaches
96 % of its derived 43.87, as 1080i60 reaches 98 % of 41.65, and
FRAMES_DROPPED stayed at 0 in every pairing. At the 20 frames a second of the requirements
channel B carries 82.9 + 207.4 = 290.3 MB/s with 1080p50 out, 54 % of raw.

The triple buffer drops a frame only when two jobs finish within one output
frame. The core's frame period is 24.52 ms from 1080i60, 22.80 ms from
1080i50, 33.33 ms from 1080p30 and 40.00 ms from 1080p25, each longer than
either output frame (16.67 ms and 20.00 ms). The converter therefore only
repeats, and ``FRAMES_DROPPED`` stays at zero in steady state in every
pairing. The closest pairing is 1080i50 to 1080p50, 22.80 ms against 20.00 ms.

The short-frame builds do not keep these ratios. A CI job takes 17.5 to 18.1
us from 1080i60 (see the testbench's tally latency figures), less than the
18.75 us of a short 1080p50 frame, so 1080i60 to 1080p50 drops frames at CI
size. A short 1080i50 field (1,392 capture clocks, 18.75 us) is longer than a
job, so the core runs one job a field there, at the period of a short
1080p50 frame, and a job that ends early can drop one. CI cases of these two
pairings must not require ``FRAMES_DROPPED`` to stay at zero.

Real-time FIFOs
~~~~~~~~~~~~~~~

Port 0 waits at most 274 memory clocks (2.03 us) for a grant, one maximum
burst of another port and one refresh (see `SDRAM controller`_). Every other
port only sets the core's rate, and its FIFOs of 512 words hold two maximum
bursts, so one burst can queue while the previous one drains.

Capture writes one pixel pair every two capture clocks during active video,
37.1 M words a second, and the field writer forwards the words to the write
FIFO of port 0 at the memory clock. A burst is requested when its whole
length is counted in that FIFO, four memory clocks (30 ns) after the last
word is pushed (see `Dual-clock FIFO and its reset`_). In the worst case a
256-word burst then waits 2.06 us, while 77 more words arrive, and drains at
135 M words a second, faster than capture fills.

================================== ======= ======== =====================
FIFO                               Words   Needed   Margin at peak rate
================================== ======= ======== =====================
Capture FIFO, 34 bits              512     a few    the writer keeps it empty
Port A0 write FIFO                 512     333      179 words, 4.8 us
Port B0 read FIFO                  1024    see text 351 words, 4.7 us
================================== ======= ======== =====================

The output takes one word an output clock during active video, 74.25 M
words a second, and 960 words in every line of 1100 clocks at 1080p60 or 1320
at 1080p50. The peak rate, and with it the margin below, is the same in both
standards. The frame reader requests a burst when the read FIFO has room for
it, counting the words of bursts already requested, so the FIFO and the
requests in flight together hold at least 1024 - 256 = 768 words. A new
request then waits at most
2.03 us for its grant, 6 more memory clocks for its first word and a few
clocks in each FIFO crossing, about 2.16 us or 161 output clocks in all.
That includes the arbiter's view of the space, which follows the reader's
pops five memory clocks late. The FIFO holds at least 768 - 256 = 512 words
when the request is made, so at least 351 words are left when its data
arrives.

This margin is a full-size figure. At the short-frame raster a frame has only
512 words, and its first active line comes four lines (2.6 us) after the
frame start, against a port-0 wait of up to 2.03 us. There, host bursts on
channel B can make the first lines of a frame late, and they count in
``UNDERFLOWS``.

Pins
~~~~

=================== ===== =========================================================
Port                Pins  Count
=================== ===== =========================================================
Video in            21    20 data, clock
Video out           21    20 data, clock
SDRAM, each         57    32 DQ, 13 address, 2 bank, 4 DQM, CS#, RAS#, CAS#, WE#, CKE, clock
USB bridge          14    8 data, RXF#, TXE#, RD#, WR#, OE#, clock
I2C                 2     SCL, SDA
Reference, reset    2
All                 174
=================== ===== =========================================================

The package bonds 205 user pins, so 31 are spare. The pin and bank plan in
the pinout document places 23 pins on bank 0 (27 bonded), 23 on bank 1 (33),
32 on bank 7 (32), 33 on bank 6 (33), 6 on bank 8 (13), 32 on bank 2 (34) and
25 on bank 3 (33). The board rule of the specification puts the memories on
the top and bottom edges and the video ports on the left and right. The
bottom edge of the CABGA381 has only bank 8, with 13 bonded pins of which 7
serve configuration, against the 57 of one memory, so the rule cannot hold on
this package. We keep the package's figures and the part of the rule that
matters electrically: the 1.8 V video ports and the 3.3 V memories never
share a bank, and the two memories sit on opposite edges. The video ports
take the top edge and the memories the left and right.

RAMs and multipliers
~~~~~~~~~~~~~~~~~~~~

An EBR holds 18 Kbit, as 512 x 36, 1K x 18 or 2K x 9. A 512-word FIFO of up
to 36 bits takes one block and a 1024-word FIFO of 32 bits two.

================================= ===== ==== ====== ===== ====== ==========================================
Unit of the requirements          Built RAMs Budget Mults Budget Blocks
================================= ===== ==== ====== ===== ====== ==========================================
Input capture and field writer    yes   2    8      0     0      capture FIFO, port A0 write FIFO
SDRAM controllers and arbiters    yes   9    16     0     0      port FIFOs of A1, A2, A3, A5, B1, B2
Deinterlacer                      yes   22   24     24    24     ten line buffers, two history buffers
Graphics plane, character layer   yes   9    16     2     6      palette twice, font, cell RAM, port A4 read FIFO
Keyer and four-layer blender      yes   1    4      21    44     output FIFO
Frame-rate converter and output   yes   2    16     0     8      port B0 read FIFO of 1024 words
Trace units, four                 yes   32   32     0     0      2048 x 72 bits each
Host bridge, register bus, I2C    yes   1    2      0     0      read buffer of a block read
All                                     78   118    47    82
================================= ===== ==== ====== ===== ====== ==========================================

The real-time FIFOs of ports A0 and B0 are counted with their clients, the
port A4 read FIFO with the graphics plane, which uses it as its line buffer,
and every other port FIFO with the controllers, at whose end of the crossing
it sits. The deinterlacer buffers five lines of F0 (four read and one
written), two of F-1 and three of F-2, each of 960 words in two blocks as
1K x 18, and two history lines of 240 words in one block each, 22 of its 24.
Its 24 multipliers are listed in `Deinterlacer arithmetic`_. The figures of
the other units are derived in their own sections. The whole subsystem needs
78 of the 118 block RAMs and 47 of the 82 multipliers of the requirements.
Every unit fits its own budget, so no budget is moved between units.

Unit boundaries
~~~~~~~~~~~~~~~

The graphics unit and the keyer and blender are measured out of context by
``flow/budget.sh``, each from its own module list:

=================================== ==============================================
Unit                                Modules
=================================== ==============================================
Graphics plane and character layer  ``gfx_layer``, ``char_layer``, ``tally_regs``,
                                    ``tally_border``
Keyer and four-layer blender        ``compositor`` with the instances above cut
                                    out at their ports, ``keyer_blender``
=================================== ==============================================

The graphics modules are built one at a time and their figures added. The
tally registers, their decode, read-back and job copies are ``tally_regs``,
so the border adds no logic outside the two lists. Against its release 1.0
figure (``fpga/budget_baseline.tsv``) each unit may grow by a tenth in LUT4
and carry halves and take no new block RAM. The graphics unit may take no
new multiplier and the keyer and blender at most two.

Parameters
----------

============== ========= ======== ========================================
Parameter      Full size CI       Meaning
============== ========= ======== ========================================
H_ACTIVE       1920      64       active pixels a line
V_ACTIVE       1080      16       active lines a frame
H_TOTAL        2200      96       samples a line, 60 Hz, input and output
H_TOTAL_50     2640      116      samples a line, 50 Hz, input and output
V_TOTAL        1125      24       output lines a frame
V_START        42        5        first active output line
LOSS_CYCLES    128       128      core clocks without a presence edge
RETURN_CYCLES  256       256      core clocks of presence before release
============== ========= ======== ========================================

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
- The core's input-loss level and its ``stale`` flag reach the output domain
  each through a two-flop synchronizer, crossings that the architecture's
  table does not list. The output needs them to choose between the last frame
  and the matte.
- Refresh is issued every 768 clocks rather than at the 1054-clock tREFI, so
  a refresh that waits behind a maximum burst still comes in time.
- The 1080p30 and 1080p25 relocks cannot complete a frame within two field
  periods (see `Input loss and relock`_). Capture is writing again just over
  two field periods after the clock returns, and the complete frame follows
  up to 3.921 field periods after it.
- The ARM and STOP requests of a trace unit cross from the host in a request
  and acknowledge handshake with the trigger settings as held payload, and a
  heartbeat toggle crosses back like the capture presence toggle. The
  architecture's crossing table lists only the trace RAM and status. The
  heartbeat lets the host declare a unit's clock stopped, and a clock-stop
  flag from the host stops the unit when its clock returns.
- The tally border is opaque only. The half mix, ``b + (((t - b) * 129 +
  128) >> 8)`` a sample, was built as a subtraction, a rounding add, a
  selection between half and opaque and a final add for each of the four
  samples, and it took the keyer and blender from 1,871 to 2,084 LUT4 and
  carry halves against the limit of 2,058 (``flow/budget.sh``). The opaque
  border alone takes it to 1,918. The pipeline therefore grows by one clock,
  the selection of ``L4``, not by two or three.
- Of the tally registers only ``TALLY_CONTROL`` is read back. The thickness
  and colour registers are write-only, because in the second release their
  read-back took about 24 LUT4 a register of the graphics unit, whose whole
  growth may be a tenth.
- The USB bridge takes 9 pins of bank 6 and 5 of bank 8, not 8 and 6, and
  the clock enable of SDRAM A takes the sixth user pin of bank 8. That pin
  (WRITEN) has neither an input delay nor I/O registers, so it cannot carry
  a bridge input or a registered bridge output, and the clock enable is
  static after initialisation. Both standards still keep to their banks.
