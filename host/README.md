# vpuctl

vpuctl drives the host bridge of the VPU subsystem from a PC for bring-up. It
sends the host packets of the interface document (Host packets) over a byte
link and reads their replies in order. Every register address, field, memory
stride, layer RAM and probe word comes from `vpuctl/map.toml` through
`vpuctl/regmap.py`, the same source that `gen_tables.py` turns into the
documents' tables and `tb/regmap.h`.

The tool has four layers:

- `packets.py` encodes the five requests, checks their fields before anything
  is sent and parses the replies.
- `transport.py` carries bytes, to the FT232H on the board or to the
  Verilator testbench through a Unix socket.
- `device.py` names registers, splits memory into bursts, keeps the journal
  and recovers a link that has lost its place. `trace.py` and `i2c.py` hold
  the trace records and the I2C scripts.
- `cli.py` is the `vpuctl` command.

Only the standard library of Python 3.11 is needed, except for the board,
where the FT232H link needs pyftdi.

## Installation

```
pip install ./host                 # vpuctl on PATH
pip install './host[ft232h]'       # with pyftdi, for the board
```

The package can also run from the checkout without installing:

```
PYTHONPATH=host python3 -m vpuctl --help
```

## Connecting

The link is given by `--link` or by `VPUCTL_LINK`.

| Link | URL | Latency bound |
|---|---|---|
| FT232H on the board | `ftdi://ftdi:232h/1` or any pyftdi URL | 2 ms latency timer and one USB frame |
| Verilator testbench | `sim:/tmp/vpu.sock` | none, the link runs in simulated time |

On the board the FT232H must be set in its EEPROM for the 245 FIFO
interface. The tool opens it in synchronous FIFO mode and sets the latency
timer to 2 ms. The FT232H link has not been run here, because no board is on
this machine, and it should be treated as untested until it has read ID on a
board.

For simulation we start a link binary of the top-level testbench, which
carries the same bytes to its USB FIFO model and runs its clocks while the
tool waits for reply bytes:

```
build/tb/link_fpga/Vvpu_top +scenario=link +link=/tmp/vpu.sock &
vpuctl --link sim:/tmp/vpu.sock --raster 48x16 id
```

`--raster` must match the raster that the binary was built for, because the
plane size and every memory row address follow from it. Time limits such as
`trace wait --timeout` count link time, which is simulated time on this link.
The bench stays up between commands, so each `vpuctl` run connects again.

## Bring-up order

We bring a board up in this order:

1. `vpuctl id` must print `ID 0x56505531`.
2. `vpuctl read SOFT_RESET` shows which domains the host holds in reset.
   `vpuctl write SOFT_RESET 0` releases them, and `vpuctl dump` then answers
   for every domain. A domain that still answers TIMEOUT is in reset, has lost
   its input (capture) or has no clock.
3. `vpuctl i2c run sdi.i2c` sets up the SDI chips.
4. The layers are loaded (`load palette`, `load plane`, `load font`, `load
   cells`) and enabled through their registers.
5. Trace units are set up, armed and read out when something needs a look.

## Commands

Global options come before the command: `--link URL`, `--raster WxH`
(1920x1080 by default) and `--journal PATH`. Registers are named as in the
map, with the domain where a name is in several (`core.CONTROL`), an index
for repeated registers (`TRACE_STATUS[core]`, `CHAR_COLOUR[3]`) or a number
(`0x3000`). Trace units are named `capture`, `memory`, `core` and `output`
or numbered 0 to 3.

| Command | Does |
|---|---|
| `id` | reads ID and fails unless it is the map's value |
| `read REG...` | prints each value and its decoded fields on one line |
| `write REG VALUE` | writes a value, refused for RO and reserved registers unless `--force` is given |
| `write REG FIELD=VALUE...` | read-modify-write of an RW register, fields by number or value name |
| `dump [DOMAIN...]` | reads every RO and RW register of the domains, all five by default |
| `mem read A\|B ADDRESS COUNT FILE` | words of a channel into a file |
| `mem write A\|B ADDRESS FILE` | a file into a channel |
| `load plane 0\|1 FILE` | graphics plane, one palette index a pixel |
| `load palette FILE` | 256 palette entries |
| `load cells FILE` | 4096 character cells |
| `load font FILE` | 4096 font rows |
| `frame dump FILE [--image FILE.ppm] [--buffer N]` | the last finished frame, or buffer N |
| `trace setup UNIT [--pre N] [--mask HEX] [--value HEX] [--when FIELD=VALUE...]` | pre-trigger samples and trigger condition |
| `trace arm UNIT...` | ARM, confirmed by reading ARMED or TRIGGERED |
| `trace trigger UNIT...` | ARM with mask 0, so the unit triggers once PRE samples are in |
| `trace stop UNIT...` | STOP |
| `trace wait UNIT... [--timeout SECONDS]` | waits for STOPPED, 1 s by default |
| `trace read UNIT... --vcd DIR` | reads each record into `DIR/<unit>.vcd` |
| `i2c run FILE` | runs an I2C script |
| `standard` | shows the input's line family and length and the output standard |
| `standard 1080p60\|1080p50 [--no-wait] [--timeout SECONDS]` | writes output STANDARD and waits until output STATUS shows it, 0.1 s by default |
| `recover` | regains step with the bridge and repeats any cut request |

Examples:

```
vpuctl read core.STATUS LAST_JOB
vpuctl write DI_WEIGHTS luma=5 chroma=4
vpuctl write TALLY_CONTROL state=PREVIEW
vpuctl write TALLY_THICKNESS 0x00100008
vpuctl dump core output
vpuctl mem read B 0 960 row0.bin
vpuctl mem write A 0x8b3800 plane_row.bin
vpuctl load plane 0 logo.idx
vpuctl write GFX_CONTROL enable=1 plane=0
vpuctl frame dump frame.yuv --image frame.ppm
vpuctl trace setup output --pre 64 --when frame_start=1
vpuctl trace arm output capture
vpuctl trace wait output capture --timeout 0.1
vpuctl trace read output capture --vcd traces
vpuctl trace trigger core
vpuctl i2c run sdi.i2c
vpuctl standard 1080p50
```

A write of a write-only register by fields starts from 0, because it cannot
be read back, so every field that matters must be given.

`frame dump` clears core CONTROL bit 0, waits until core STATUS bit 3 (job
running) reads 0, reads LAST_JOB and dumps the buffer of that job row by row.
CONTROL is restored as it was, also when the dump fails. While the dump runs
no new job starts, so the output repeats the last frame.

`trace arm` first checks that SOFT_RESET does not hold the unit's domain,
that a register of the domain answers and, for capture, that core STATUS
does not show the input lost. A unit drops an ARM in any of those cases and
then shows its old record again, so the tool refuses the ARM rather than
give back an old record as new. After the ARM it reads TRACE_STATUS behind
three host register reads and requires ARMED or TRIGGERED.

## Standards

Capture measures every line from EAV to EAV and shows the last length and
its family in INPUT_LINE. The output sends the standard of STANDARD, which
the formatter takes at each frame start, and output STATUS bit 5 shows the
standard of the frame being sent. `vpuctl standard` reads capture STATUS,
INPUT_LINE, output STANDARD and output STATUS in one batch:

```
$ vpuctl standard
input   1080i50 (50 Hz family, last line 2640 capture clocks)
output  1080p60 in use, STANDARD 1080p50, change pending at the next frame start
```

| Input line | When |
|---|---|
| `1080i60`, `1080p30`, `1080i50` or `1080p25` with the family and length | capture is locked, named from the family and capture STATUS bit 2 (the last field was progressive) |
| family and length, `capture not locked` | a line was measured but capture has not locked |
| `neither family` and the length | the last line is of neither length |
| `no line measured` | INPUT_LINE reads 0, after power-on or a capture reset |

The output line names the standard in use and the one in STANDARD, and says
that a change is pending when the two differ. A register that does not
answer (capture held in reset or the input lost, for example) is reported on
its line, the other line is still printed, and the command exits with
status 1.

`vpuctl standard 1080p50` writes STANDARD and reads output STATUS until bit
5 shows the new standard. The wait is bounded by `--timeout`, 0.1 s of link
time by default, which is five 1080p50 frames. A write answered TIMEOUT
fails at once, and a wait that runs out fails with what STATUS and STANDARD
showed. Both errors say whether SOFT_RESET holds the output in reset,
otherwise the output clock may be absent. `--no-wait` only writes the
register. Only the codes that the map names are accepted, so the tool never
sends code 2 or 3, which the register ignores.

STANDARD is reset by power-on only, so an output SOFT_RESET keeps the
standard on the wire. The change of standard is a mode change of the SDI
transmitter, which is set up separately with `i2c run`. `read` and `dump`
decode the fields by the map's value names, as in `family=50HZ`,
`standard=1080P50` and `code=1080P50`.

`tests/test_standard.py` runs the command and `Device.set_standard` on the
fake bridge, which takes STANDARD at each of its frame starts, ignores codes
2 and 3 and keeps STANDARD through an output reset. Each new test was seen
to fail on a planted copy:

| Planted | Tests that failed |
|---|---|
| `set_standard` returns without waiting | frame start, set and back, both time-outs, output stops answering, read and dump |
| the wait takes any STATUS | frame start, set and back, both time-outs, read and dump |
| the wait gives up at the first STATUS answered TIMEOUT | output stops answering |
| SOFT_RESET not read for the reason | output held in reset |
| codes 2 and 3 accepted | unknown standard sends nothing |
| the pending change not shown, or STANDARD shown as the standard in use | pending change |
| INPUT_LINE 0 not taken as no line | input formats |
| capture STATUS bit 2 inverted | input formats, both standards shown |
| the four reads made with status checks | capture in reset still shows the output |
| value names ignored by `read` | read and dump |
| the fake bridge's output reset clears STANDARD | output soft reset keeps STANDARD |

## Capture writes answered TIMEOUT

A capture write answered TIMEOUT may or may not land, depending on whether
the core declared an input loss, whose hold returns every capture register
except the error counters to its reset value. The tool therefore reads core
LOSS_EVENTS in the same batch just ahead of every capture write, so the
count costs no round trip of its own. We read it each time rather than keep
the last value seen, because every `vpuctl` run connects again and would
have no value at its first write, and a kept value would also count a loss
that ended before the write was sent.

After a TIMEOUT the tool reads core LOSS_EVENTS, core STATUS and SOFT_RESET,
and adds one of these outcomes to the error:

| Outcome (`kind`) | When | Reported as |
|---|---|---|
| `loss declared` | LOSS_EVENTS differs from its value before the write, or core STATUS bit 0 (input lost) is set | input loss declared: the capture registers return to their reset values when the input returns; write again after relock |
| `held in reset` | no loss shown, and SOFT_RESET bit 0 is set | SOFT_RESET holds capture in reset, so the write was not taken; write again after the release |
| `no loss` | LOSS_EVENTS unchanged, and both bits clear | no loss declared: the write can still land when the capture clock returns |
| `unknown` | the core did not answer LOSS_EVENTS or STATUS after the write, or no loss is shown and LOSS_EVENTS could not be read before it | outcome unknown |

A `no loss` outcome says only that no loss had been declared when the tool
read the core. A loss declared later still returns the register to its reset
value.

The error is a `DeviceError` with status TIMEOUT and the kind in its
`outcome` attribute, and the command exits with status 1. The tool does not
wait for relock and does not repeat the write. A caller can make the same
reads with `Device.capture_write_outcome(loss_events_before)`, which returns
a `CaptureWriteOutcome` of `kind` and `text`. The interface document
(Concurrent requests) gives the register timeout and the detection time that
decide which outcome a stopped clock gives.

`tests/test_capture_write.py` runs each outcome on the fake bridge, with
LOSS_EVENTS moving during the write, core STATUS showing the input lost, no
loss, SOFT_RESET held, the core silent and the count before the write
missing, and checks that writes to other domains and capture reads send no
extra reads and carry no outcome. Each of its 11 tests was seen to fail on a
planted copy of `device.py`:

| Planted in `device.py` | Tests that failed |
|---|---|
| LOSS_EVENTS compared never | loss counted during the write, loss ahead of SOFT_RESET, outcome without a write |
| STATUS input lost ignored | input lost with the count unchanged, count before the write missing, outcome without a write |
| the count before the write dropped | loss counted, loss ahead of SOFT_RESET, no loss (`unknown` given) |
| SOFT_RESET tested ahead of the loss | held in SOFT_RESET (text), loss ahead of SOFT_RESET |
| a declared loss reported as "the write can still land" | loss counted, input lost |
| a silent core not tested for | core silent (`TypeError` on the missing STATUS) |
| an answered capture write raised | answered capture write |
| the outcome added to writes of every domain | other domains, for memory, core and output |
| a capture read preceded by a LOSS_EVENTS read | capture read unaffected |

The command line's exit status 1 for these errors is not covered by a
test.

## File formats

| File | Format |
|---|---|
| memory (`mem read`, `mem write`) | 32-bit words, big-endian, length a multiple of 4 |
| plane | exactly H_ACTIVE x V_ACTIVE bytes, row-major palette indices |
| palette | exactly 1024 bytes, 256 entries of alpha, Y, Cb, Cr |
| cells | exactly 16384 bytes, 4096 big-endian words, bits 16:0 used |
| font | exactly 4096 bytes, row `v` of code `c` at index `16 c + v` |
| frame dump | V_ACTIVE rows of H_ACTIVE / 2 pair words, big-endian (Y0, Cb, Y1, Cr), no stride padding |
| image | binary PPM (P6) by the viewing conversion of the specification |
| trace | one VCD a unit, described below |

A plane is stored with pixel `4k + j` of a row in bits `8j + 7:8j` of word
`k`, and each row at its own row address, which is shorter than the stride
whenever H_ACTIVE / 4 is not a power of two.

A VCD has a timescale of 1 ps and one sample a clock period of the unit
(74.25 MHz capture and output, 135 MHz memory, 54 MHz core). Each probe
field of the map is a wire of its own width, with `trigger` high on the
trigger sample and `valid` high on valid samples. Only the samples the unit
holds appear (from index `2048 - held`). After a stop by a lost capture
clock, indices 0 to 2 can have been written by the returning clock, so they
show `valid` low and `x` on every field. A `$comment` at the top gives the
unit, its clock, TRACE_STATUS, the samples held, the trigger index and the
stop cause.

An I2C script has one bus command a line. A line holds any of `start`,
`write <byte>`, `read`, `nack` and `stop`, which the master runs in the order
START, byte, STOP. `read ... expect <byte>` checks the byte read, and `wait
<number> us` or `ms` lets link time pass. Text after `#` is a comment. The
whole script is checked before anything is sent, and a bad line is reported
with its number.

```
start write 0xa0          # receiver, register 0x10
write 0x10
start write 0xa1
read nack stop expect 0x5a
wait 2 ms
```

Each line waits until I2C_STATUS is no longer busy and is reported with any
of rejected, arbitration lost, bus error or a NACK to its write, and the byte
of a read. A line that fails does not stop the script, and the command then
exits with status 1.

## Exit status

| Status | Meaning |
|---|---|
| 0 | success |
| 1 | device error: a status other than OK, a refused ARM or read, a NACK or a failed check |
| 2 | bad input: usage, unknown name, wrong file size, value or count out of range (nothing was sent) |
| 3 | link error: no link, no reply in time, a reply out of step, or recovery failed |

## Journal and recovery

Before a request is handed to the link it is written to the journal, with
its bytes, its description and, for a data write of the palette, cell or
font RAM, the address register value to restore before it is repeated. It is
removed once its whole reply has been read. The journal is `--journal`, else
`$VPUCTL_JOURNAL`, else `$XDG_STATE_HOME/vpuctl/journal`, else
`~/.local/state/vpuctl/journal`. Each line is one JSON object.

A run that is killed or loses the link leaves its requests in the journal,
and the next run recovers before it does anything else. `vpuctl recover`
does the same on demand:

1. It sends 1,031 zero bytes, the longest request, which complete any cut
   request.
2. It reads and drops bytes until the link has been quiet for the longest
   reply, a register timeout and the link latency together (632 us on the
   simulation link, 3.6 ms on the FT232H).
3. It sends an ID read and requires exactly `82 00 56 50 55 31` and then
   quiet. The sequence is tried three times before the tool gives up.
4. For each pending request it reports what the cut may have written for
   every number of its bytes that reached the bridge, restores the address
   register and repeats the request whole.

A cut write can act on another register than its own. A cut write of
TALLY_THICKNESS after 2 of its 7 bytes, for example, writes
TALLY_CONTROL = 0, and the repeat does not undo that. The report names such
registers, and we set them again by hand. A cut memory write can leave zeros
in its block. A RAM load or plane load that was cut has only its pending
requests repeated, so the load must be run again.

## Limits

- One tool at a time may use a link. Two processes on one link interleave
  their requests and replies.
- A reply that does not arrive within the link latency, 17.1 us, 1 ms for the
  memory arbiter and five longest replies of link time is a link error.
- The tool does not check the video itself. A frame dump is compared with the
  reference model by the testbench, not by vpuctl.
- It writes no register that the command does not name, except core CONTROL
  during a frame dump and the address registers of the layer RAMs.
- It has no retry of a request that was answered with an error status.
- The FT232H link is untested, and the EEPROM set-up of the FT232H is not
  done by the tool.
