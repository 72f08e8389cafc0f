"""The subsystem seen through the host bridge."""
import collections
import json
import os
import tempfile

from . import packets, regmap
from .packets import (LONGEST_REPLY, LONGEST_REQUEST, REG_TIMEOUT_S, REPLY_BYTES_PER_SECOND, TRACE_SAMPLES,
                      RequestError, ReplyError, describe)
from .trace import TraceRecord
from .transport import LinkError

# Allowance for a memory burst that waits for the arbiter and the video ports
MEMORY_WAIT_S = 1e-3
HOST_READS_BEHIND_ARM = 3


class InputError(RequestError, regmap.MapError):
    pass


class DeviceError(Exception):
    def __init__(self, message, status=None):
        super().__init__(message)
        self.status = status


class OutOfStep(LinkError, ReplyError):
    pass


class JournalError(DeviceError):
    pass


class NotInStep(LinkError):
    pass


Request = collections.namedtuple("Request", "data description restore", defaults=(None,))

# Five frames at 1080p50, the longer frame
STANDARD_WAIT_S = 0.1

# What became of a capture write answered TIMEOUT
LOSS_DECLARED, NO_LOSS, HELD_IN_RESET, UNKNOWN = "loss declared", "no loss", "held in reset", "unknown"
CaptureWriteOutcome = collections.namedtuple("CaptureWriteOutcome", "kind text")


# JOURNAL

def journal_path(path=None):
    if path:
        return path
    if os.environ.get("VPUCTL_JOURNAL"):
        return os.environ["VPUCTL_JOURNAL"]
    state = os.environ.get("XDG_STATE_HOME") or os.path.join(os.path.expanduser("~"), ".local", "state")
    return os.path.join(state, "vpuctl", "journal")


class Journal:
    """Requests handed to the link whose whole reply has not been read, one JSON object a line."""

    def __init__(self, path):
        self.path = path
        self.entries = []
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except FileNotFoundError:
            lines = []
        except OSError as error:
            raise JournalError(f"cannot read the journal {path}: {error.strerror}") from error
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            try:
                entry = json.loads(line)
                bytes.fromhex(entry["request"])
                entry["id"], entry["description"]
            except (ValueError, KeyError, TypeError) as error:
                raise JournalError(f"journal {path} line {number} is unreadable ({error}); "
                                   "move it aside and run vpuctl recover") from error
            self.entries.append(entry)
        self.next_id = max((entry["id"] for entry in self.entries), default=0) + 1

    def add(self, request):
        entry = {"id": self.next_id, "request": request.data.hex(), "description": request.description}
        if request.restore:
            register, value = request.restore
            entry["restore"] = {"register": register.qualified, "address": register.address, "value": value}
        self.next_id += 1
        self.entries.append(entry)
        self._save()
        return entry["id"]

    def remove(self, number):
        self.entries = [entry for entry in self.entries if entry["id"] != number]
        self._save()

    def _save(self):
        if not self.entries:
            try:
                os.unlink(self.path)
            except FileNotFoundError:
                pass
            except OSError as error:
                raise JournalError(f"cannot clear the journal {self.path}: {error.strerror}") from error
            return
        folder = os.path.dirname(os.path.abspath(self.path))
        try:
            os.makedirs(folder, exist_ok=True)
            handle, temporary = tempfile.mkstemp(dir=folder, prefix=".journal.")
            with os.fdopen(handle, "w") as output:
                output.write("".join(json.dumps(entry) + "\n" for entry in self.entries))
            os.replace(temporary, self.path)
        except OSError as error:
            raise JournalError(f"cannot write the journal {self.path}: {error.strerror}") from error


# RESULTS

class Frame:
    def __init__(self, words, last_job, buffer):
        self.words = words
        self.last_job = last_job
        self.buffer = buffer
        self.v_active = len(words)
        self.h_active = 2 * len(words[0]) if words else 0


class RecoveryReport(list):
    def __init__(self):
        super().__init__()
        self.attempts = 0
        self.drained = 0
        self.repeated = 0
        self.failures = 0


def spans(numbers):
    """1, 2, 3, 5 as '1 to 3, 5'."""
    parts, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            parts.append(str(start) if start == number else f"{start} to {number}")
            start = None
    return ", ".join(parts)


class Device:
    def __init__(self, transport, the_map=None, journal=None, raster=(1920, 1080), recover=True, window=4):
        self.link = transport
        self.map = the_map or regmap.load()
        self.raster = tuple(raster)
        try:
            self.layout = self.map.layout(*self.raster)
        except regmap.MapError as error:
            raise InputError(str(error)) from error
        if window < 1:
            raise InputError("window must be at least 1")
        self.window = window
        self.domain_names = {domain["number"]: name for name, domain in self.map.domains.items()}
        self.journal = Journal(journal_path(journal))
        self.lost = False
        self.recovery = None
        if recover and self.journal.entries:
            self.recovery = self.recover()

    # REQUESTS

    def _reply_timeout(self):
        queued = (self.window + 1) * LONGEST_REPLY / REPLY_BYTES_PER_SECOND
        return self.link.latency_s + REG_TIMEOUT_S + MEMORY_WAIT_S + queued

    def _read_reply(self, request):
        timeout = self._reply_timeout()
        head = self.link.read(2, timeout)
        if len(head) == 2 and head[0] != request.data[0] | 0x80:
            raise OutOfStep(f"{request.description}: reply opcode 0x{head[0]:02x}, expected "
                            f"0x{request.data[0] | 0x80:02x}; the link is out of step, run vpuctl recover")
        rest = b""
        if len(head) == 2:
            expected = packets.payload_length(request.data, head[1])
            rest = self.link.read(expected, timeout) if expected else b""
            if len(rest) == expected:
                try:
                    return packets.parse_reply(request.data, head + rest)
                except ReplyError as error:
                    raise OutOfStep(f"{error}; run vpuctl recover") from error
        got = len(head) + len(rest)
        raise LinkError(f"{request.description}: {got} reply bytes within {timeout * 1e3:.1f} ms "
                        f"of link time; run vpuctl recover")

    def _run(self, requests, check=True, window=None):
        """Send requests with up to window in flight and return their replies in order."""
        if self.lost:
            raise LinkError("the link lost its place in an earlier request; run vpuctl recover")
        window = window or self.window
        pending = collections.deque()
        replies, failure = [], None
        requests = iter(requests)
        more = True
        try:
            while True:
                while more and failure is None and len(pending) < window:
                    request = next(requests, None)
                    if request is None:
                        more = False
                        break
                    number = self.journal.add(request)
                    pending.append((request, number))
                    self.link.write(request.data)
                if not pending:
                    break
                request, number = pending.popleft()
                reply = self._read_reply(request)
                self.journal.remove(number)
                if check and reply.status != packets.OK and failure is None:
                    failure = self.status_error(request, reply.status)
                replies.append(reply)
        except LinkError:
            self.lost = True
            raise
        if failure:
            raise failure
        return replies

    def status_error(self, request, status):
        name = packets.STATUS_NAMES.get(status, f"status 0x{status:02x}")
        opcode = request.data[0]
        if status == packets.TIMEOUT:
            domain = self.domain_names.get(int.from_bytes(request.data[1:3], "big") >> 12, "addressed")
            causes = "held in reset, input lost or clock stopped" if domain == "capture" \
                else "held in reset or clock stopped"
            reason = f"the {domain} domain did not answer ({causes})"
        elif status == packets.BAD_ADDRESS:
            reason = {packets.REG_WRITE: "no such register", packets.REG_READ: "no such register",
                      packets.TRACE_READ: "no such unit or sample range"}.get(
                opcode, "target out of range or burst crossing a 256-word block")
        elif status == packets.PORT_CLOSED:
            channel = packets.CHANNEL_NAMES[request.data[1] & 1]
            reason = f"the host port of channel {channel} is closed by a memory reset"
        elif status == packets.NOT_STOPPED:
            reason = "the trace unit is not stopped"
        elif status == packets.BAD_OPCODE:
            reason = "the bridge did not take the opcode"
        else:
            reason = "unknown status"
        return DeviceError(f"{request.description}: {name}, {reason}", status)

    def request(self, data, restore=None):
        return Request(bytes(data), describe(data, self.map), restore)

    # REGISTERS

    def register(self, reg):
        if isinstance(reg, regmap.Register):
            return reg
        if isinstance(reg, int) and not isinstance(reg, bool):
            if reg in self.map.by_address:
                return self.map.by_address[reg]
            raise InputError(f"no register at 0x{reg:04x}")
        try:
            return self.map.lookup(str(reg))
        except regmap.MapError as error:
            raise InputError(str(error)) from error

    def read(self, reg):
        register = self.register(reg)
        return self._run([self.request(packets.reg_read(register.address))])[0].data

    def write(self, reg, value, force=False):
        register = self.register(reg)
        if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value <= 0xFFFFFFFF:
            raise InputError(f"{register.qualified}: value {value!r} is not a 32-bit number")
        if register.access in ("RO", "reserved") and not force:
            raise InputError(f"{register.qualified} is {register.access}; a write changes nothing "
                             "(force it to send anyway)")
        if register.fields and value & ~register.mask and not (force and register.access != "RW"):
            raise InputError(f"{register.qualified}: 0x{value:08x} is wider than its fields "
                             f"(mask 0x{register.mask:08x})")
        restore = None
        ram = self._ram_of_data(register)
        if ram:
            address_register = self.register(ram["address"])
            restore = (address_register, self.read(address_register))
        request = self.request(packets.reg_write(register.address, value), restore)
        if register.domain == "capture":
            self._write_capture(request)
        else:
            self._run([request])

    def _write_capture(self, request):
        # LOSS_EVENTS is read in the same batch as the write, so it costs no round trip of its own
        loss_events = self.register("core.LOSS_EVENTS")
        before, reply = self._run([self.request(packets.reg_read(loss_events.address)), request],
                                  check=False, window=2)
        if reply.status == packets.OK:
            return
        error = self.status_error(request, reply.status)
        if reply.status == packets.TIMEOUT:
            outcome = self.capture_write_outcome(before.data if before.status == packets.OK else None)
            error = DeviceError(f"{error}; {outcome.text}", reply.status)
            error.outcome = outcome.kind
        raise error

    def capture_write_outcome(self, loss_events_before=None):
        """What became of a capture write answered TIMEOUT, from core LOSS_EVENTS and STATUS."""
        registers = [self.register(name) for name in ("core.LOSS_EVENTS", "core.STATUS", "host.SOFT_RESET")]
        replies = self._run([self.request(packets.reg_read(r.address)) for r in registers], check=False,
                            window=len(registers))
        loss_events, status, soft_reset = ((reply.data if reply.status == packets.OK else None) for reply in replies)
        if loss_events is None or status is None:
            return CaptureWriteOutcome(UNKNOWN, "outcome unknown: the core did not answer LOSS_EVENTS and STATUS")

        input_lost = registers[1].decode(status)["input_lost"]
        counted = loss_events_before is not None and loss_events != loss_events_before
        if input_lost or counted:
            seen = f"LOSS_EVENTS {loss_events_before} to {loss_events}" if counted else "core STATUS input lost"
            return CaptureWriteOutcome(LOSS_DECLARED, f"input loss declared ({seen}): the capture registers "
                                       "return to their reset values when the input returns; write again "
                                       "after relock")
        if soft_reset is not None and registers[2].decode(soft_reset)["capture"]:
            return CaptureWriteOutcome(HELD_IN_RESET, "SOFT_RESET holds capture in reset, so the write was "
                                       "not taken; write again after the release")
        if loss_events_before is None:
            return CaptureWriteOutcome(UNKNOWN, f"outcome unknown: core STATUS shows no loss, but LOSS_EVENTS "
                                       f"(now {loss_events}) was not read before the write")
        return CaptureWriteOutcome(NO_LOSS, f"no loss declared (LOSS_EVENTS still {loss_events}): the write "
                                   "can still land when the capture clock returns")

    def read_fields(self, reg):
        register = self.register(reg)
        return register.decode(self.read(register))

    def write_fields(self, reg, **fields):
        register = self.register(reg)
        if register.access not in ("RW", "WO"):
            raise InputError(f"{register.qualified} is {register.access}, so its fields cannot be written")
        if not fields:
            raise InputError(f"{register.qualified}: no field given")
        try:
            register.encode(0, **fields)
        except regmap.MapError as error:
            raise InputError(str(error)) from error
        base = self.read(register) if register.access == "RW" else 0
        word = register.encode(base, **fields)
        self.write(register, word)
        return word

    def dump(self, domains=None):
        names = list(domains) if domains else list(self.map.domains)
        for name in names:
            if name not in self.map.domains:
                raise InputError(f"unknown domain {name!r} (one of {', '.join(self.map.domains)})")
        registers = [register for name in names for register in self.map.domain_registers(name)
                     if register.access in ("RO", "RW")]
        requests = [self.request(packets.reg_read(register.address)) for register in registers]
        replies = self._run(requests, check=False)
        result = []
        for register, request, reply in zip(registers, requests, replies):
            value = reply.data if reply.status == packets.OK else self.status_error(request, reply.status)
            result.append((register, value))
        return result

    def raw_read(self, address):
        reply = self._run([self.request(packets.reg_read(address))], check=False)[0]
        return reply.status, reply.data

    def raw_write(self, address, data):
        return self._run([self.request(packets.reg_write(address, data))], check=False)[0].status

    # STANDARDS

    def standard_code(self, name):
        """Code of an output standard given as 1080p50, 1080P60 or a number."""
        field = self.register("output.STANDARD").field("code")
        if isinstance(name, int) and not isinstance(name, bool) and field.text(name) is not None:
            return name
        for label, code in field.values.items():
            if isinstance(name, str) and name.upper() == label:
                return code
        raise InputError(f"output standard {name!r} is none of {', '.join(self.standard_names())}")

    def standard_names(self):
        return [label.lower() for label in self.register("output.STANDARD").field("code").values]

    def standard_name(self, code):
        label = self.register("output.STANDARD").field("code").text(code)
        return label.lower() if label is not None else f"code {code}"

    def standards(self):
        """Capture STATUS and INPUT_LINE, output STANDARD and STATUS, each decoded or a DeviceError."""
        names = ("capture.STATUS", "capture.INPUT_LINE", "output.STANDARD", "output.STATUS")
        registers = [self.register(name) for name in names]
        requests = [self.request(packets.reg_read(register.address)) for register in registers]
        replies = self._run(requests, check=False, window=len(requests))
        out = {}
        for name, register, request, reply in zip(names, registers, requests, replies):
            if reply.status == packets.OK:
                out[name] = register.decode(reply.data)
            else:
                out[name] = self.status_error(request, reply.status)
        return out

    def _output_held(self):
        """Why the output may not answer, from SOFT_RESET."""
        try:
            held = self.read_fields("host.SOFT_RESET")["output"]
        except DeviceError as error:
            return f"SOFT_RESET unreadable ({error})"
        if held:
            return "SOFT_RESET holds the output in reset"
        return "SOFT_RESET does not hold the output, so its clock may be absent"

    def set_standard(self, name, wait=True, timeout_s=STANDARD_WAIT_S):
        """Write output STANDARD and, with wait, poll until output STATUS shows the standard in use."""
        code = self.standard_code(name)
        wanted = self.standard_name(code)
        standard = self.register("output.STANDARD")
        status_register = self.register("output.STATUS")
        try:
            self.write(standard, standard.encode(code=code))
        except DeviceError as error:
            raise DeviceError(f"standard {wanted}: {error}; {self._output_held()}", error.status) from error
        if not wait:
            return None

        seen = {}

        def shown():
            try:
                seen["standard"] = self.read_fields(status_register)["standard"]
                seen.pop("error", None)
            except DeviceError as error:
                seen["error"] = error
                return False
            return seen["standard"] == code
        try:
            self.poll(f"standard {wanted}", shown, timeout_s)
        except DeviceError:
            if "error" in seen:
                detail = f"output STATUS did not answer ({seen['error']}); {self._output_held()}"
            else:
                detail = f"output STATUS bit 5 still shows {self.standard_name(seen['standard'])}"
                try:
                    detail += f", STANDARD reads {self.standard_name(self.read_fields(standard)['code'])}"
                except DeviceError as error:
                    detail += f", STANDARD did not answer ({error})"
            raise DeviceError(f"standard {wanted}: not in use after {timeout_s:g} s of link time, {detail}",
                              getattr(seen.get("error"), "status", None)) from None
        return code

    # MEMORY

    def _span(self, channel, address, count):
        channel = packets.channel_number(channel)
        if isinstance(address, bool) or not isinstance(address, int) or isinstance(count, bool) \
                or not isinstance(count, int):
            raise InputError("memory address and count must be integers")
        if address < 0 or count < 0 or address + count > self.layout.channel_words:
            raise InputError(f"{count} words from 0x{address:06x} run outside the channel's "
                             f"{self.layout.channel_words} words")
        return channel

    def mem_read(self, channel, address, count):
        channel = self._span(channel, address, count)
        requests = (self.request(packets.mem_read(channel, start, size))
                    for start, size in self.layout.bursts(address, count))
        return [word for reply in self._run(requests) for word in reply.words]

    def mem_write(self, channel, address, words):
        words = list(words)
        channel = self._span(channel, address, len(words))
        self._run(self._write_bursts(channel, address, words))

    def _write_bursts(self, channel, address, words):
        offset = 0
        for start, size in self.layout.bursts(address, len(words)):
            yield self.request(packets.mem_write(channel, start, words[offset:offset + size]))
            offset += size

    # LAYERS

    def load_plane(self, plane, indices):
        indices = bytes(indices)
        width, height = self.raster
        if len(indices) != width * height:
            raise InputError(f"a plane at {width}x{height} is {width * height} bytes, not {len(indices)}")
        region = "graphics_plane"
        self._check_index(region, plane)
        row_words = self.layout.row_words(region)
        if row_words * 4 != width:
            raise InputError(f"graphics rows of {row_words} words do not hold {width} pixels")
        channel = self.layout.channel(region)

        def bursts():
            for row in range(height):
                pixels = indices[row * width:(row + 1) * width]
                words = [int.from_bytes(pixels[4 * k:4 * k + 4], "little") for k in range(row_words)]
                yield from self._write_bursts(channel, self.layout.row(region, plane, row), words)
        self._run(bursts())

    def _check_index(self, region, index):
        count = self.layout.region(region)["count"]
        if isinstance(index, bool) or index not in range(count):
            raise InputError(f"{region.replace('_', ' ')} {index!r} out of range 0 to {count - 1}")

    def _ram_of_data(self, register):
        for ram in self.map.rams.values():
            if self.register(ram["data"]) is register:
                return ram
        return None

    def _load_ram(self, name, values):
        ram = self.map.rams[name]
        values = list(values)
        if len(values) != ram["entries"]:
            raise InputError(f"the {name} RAM takes {ram['entries']} entries, not {len(values)}")
        for index, value in enumerate(values):
            if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value < 1 << ram["bits"]:
                raise InputError(f"{name} entry {index}: {value!r} does not fit {ram['bits']} bits")
        address_register = self.register(ram["address"])
        data_register = self.register(ram["data"])

        def requests():
            yield self.request(packets.reg_write(address_register.address, 0))
            for index, value in enumerate(values):
                yield self.request(packets.reg_write(data_register.address, value), (address_register, index))
        self._run(requests())

    def load_palette(self, entries):
        self._load_ram("palette", entries)

    def load_cells(self, cells):
        self._load_ram("cells", cells)

    def load_font(self, rows):
        self._load_ram("font", bytes(rows))

    # FRAME DUMP

    def wait_s(self, seconds):
        """Let link time pass, in the testbench too."""
        start = self.link.now_s()
        while True:
            left = seconds - (self.link.now_s() - start)
            if left <= 0:
                return
            stray = self.link.read(1, left)
            if stray:
                self.lost = True
                raise OutOfStep(f"byte 0x{stray[0]:02x} arrived with no request in flight; run vpuctl recover")

    def poll(self, what, done, timeout_s):
        start = self.link.now_s()
        while True:
            result = done()
            if result:
                return result
            if self.link.now_s() - start > timeout_s:
                raise DeviceError(f"{what}: not done after {timeout_s:g} s of link time")

    def dump_frame(self, buffer=None, timeout_s=1.0):
        region = "frame_buffer"
        count = self.layout.region(region)["count"]
        if buffer is not None:
            self._check_index(region, buffer)
        control_register = self.register("core.CONTROL")
        status_register = self.register("core.STATUS")
        last_register = self.register("core.LAST_JOB")
        control = self.read(control_register)
        self.write(control_register, control_register.encode(control, start_jobs=0))
        try:
            self.poll("frame dump: wait for the running job to end",
                       lambda: not self.read_fields(status_register)["job_running"], timeout_s)
            last_job = self.read(last_register)
            chosen = last_register.field("buffer").get(last_job) if buffer is None else buffer
            if chosen >= count:
                raise DeviceError(f"frame dump: LAST_JOB 0x{last_job:08x} names buffer {chosen}")
            height = self.raster[1]
            row_words = self.layout.row_words(region)
            channel = self.layout.channel(region)

            def requests():
                for row in range(height):
                    for start, size in self.layout.bursts(self.layout.row(region, chosen, row), row_words):
                        yield self.request(packets.mem_read(channel, start, size))
            words = [word for reply in self._run(requests()) for word in reply.words]
        finally:
            if not self.lost:
                self.write(control_register, control)
        rows = [words[row * row_words:(row + 1) * row_words] for row in range(height)]
        return Frame(rows, last_job, chosen)

    # TRACE

    def _unit(self, unit):
        names = {probe.unit: probe.name for probe in self.map.probes}
        if isinstance(unit, str) and unit.isdigit():
            unit = int(unit)
        if isinstance(unit, int) and not isinstance(unit, bool) and unit in names:
            return unit, names[unit]
        for number, name in names.items():
            if unit == name:
                return number, name
        raise InputError(f"no trace unit {unit!r} ({', '.join(f'{n} {name}' for n, name in names.items())})")

    def _trace_register(self, base, name):
        return self.register(f"{base}[{name}]")

    def _split72(self, base, name, word):
        """Registers and words of a 72-bit mask or value, low bits first."""
        out, shift = [], 0
        for part in range(3):
            register = self._trace_register(f"{base}{part}", name)
            field = register.fields[0]
            out.append((register, ((word >> shift) & ((1 << field.width) - 1)) << field.lsb))
            shift += field.width
        if word >> shift:
            raise InputError(f"trace {name}: {base.split('_')[1].lower()} 0x{word:x} is wider than {shift} bits")
        return out

    def trace_setup(self, unit, pre=None, mask=None, value=None):
        name = self._unit(unit)[1]
        writes = []
        if pre is not None:
            register = self._trace_register("TRACE_PRETRIGGER", name)
            try:
                writes.append((register, register.encode(pre=pre)))
            except (regmap.MapError, TypeError) as error:
                raise InputError(f"trace {name}: {error}") from error
        for base, word in (("TRACE_MASK", mask), ("TRACE_VALUE", value)):
            if word is not None:
                if isinstance(word, bool) or not isinstance(word, int) or word < 0:
                    raise InputError(f"trace {name}: {word!r} is not a 72-bit number")
                writes += self._split72(base, name, word)
        self._run([self.request(packets.reg_write(register.address, word)) for register, word in writes])

    def trace_condition(self, unit, **fields):
        number, name = self._unit(unit)
        probe = self.map.probe(number)
        mask = value = 0
        for field_name, wanted in fields.items():
            field = next((field for field in probe.fields if field.name == field_name), None)
            if field is None:
                raise InputError(f"probe {name} has no field {field_name!r}")
            if isinstance(wanted, bool) or not isinstance(wanted, int) or not 0 <= wanted < 1 << field.width:
                raise InputError(f"probe {name}.{field_name} is {field.width} bits, {wanted!r} does not fit")
            mask |= field.mask
            value |= wanted << field.lsb
        return mask, value

    def trace_arm(self, unit):
        number, name = self._unit(unit)
        refused = f"trace arm {name} refused"
        soft_reset = self.read_fields("host.SOFT_RESET")
        if soft_reset[name]:
            raise DeviceError(f"{refused}: SOFT_RESET holds the {name} domain in reset")
        probe_register = next(register for register in self.map.domain_registers(name)
                              if register.access in ("RO", "RW"))
        try:
            self.read(probe_register)
        except DeviceError as error:
            raise DeviceError(f"{refused}: {error}", error.status) from error
        if name == "capture" and self.read_fields("core.STATUS")["input_lost"]:
            raise DeviceError(f"{refused}: core STATUS shows the input lost, so the loss hold keeps "
                              "capture in reset")

        # Read the status behind a few host reads, because a dropped ARM shows ARMED for some clocks
        control = self._trace_register("TRACE_CONTROL", name)
        status_register = self._trace_register("TRACE_STATUS", name)
        host_register = self.register("host.ID")
        batch = [self.request(packets.reg_write(control.address, control.encode(command="ARM")))]
        batch += [self.request(packets.reg_read(host_register.address))] * HOST_READS_BEHIND_ARM
        batch.append(self.request(packets.reg_read(status_register.address)))
        status = self._run(batch, window=len(batch))[-1].data
        decoded = status_register.decode(status)
        state = status_register.field("state")
        if state.text(decoded["state"]) not in ("ARMED", "TRIGGERED"):
            raise DeviceError(f"trace arm {name}: ARM dropped, {status_register.qualified} reads "
                              f"0x{status:08x} ({state.text(decoded['state'])}) behind "
                              f"{HOST_READS_BEHIND_ARM} host register reads")
        return decoded

    def trace_trigger(self, unit):
        self.trace_setup(unit, mask=0, value=0)
        return self.trace_arm(unit)

    def trace_stop(self, unit):
        name = self._unit(unit)[1]
        control = self._trace_register("TRACE_CONTROL", name)
        self.write(control, control.encode(command="STOP"))

    def trace_status(self, unit):
        name = self._unit(unit)[1]
        return self.read_fields(self._trace_register("TRACE_STATUS", name))

    def trace_wait(self, unit, timeout_s=1.0):
        number, name = self._unit(unit)
        state = self._trace_register("TRACE_STATUS", name).field("state")
        seen = {}

        def stopped():
            seen.update(self.trace_status(number))
            return state.text(seen["state"]) == "STOPPED"
        try:
            self.poll(f"trace wait {name}", stopped, timeout_s)
        except DeviceError as error:
            raise DeviceError(f"{error} (state {state.text(seen['state'])})") from error
        return dict(seen)

    def trace_read(self, unit):
        number, name = self._unit(unit)
        status_register = self._trace_register("TRACE_STATUS", name)
        status = self.read(status_register)
        state = status_register.field("state").text(status_register.decode(status)["state"])
        if state != "STOPPED":
            raise DeviceError(f"trace read {name} refused: the unit is {state}, not STOPPED")
        reply = self._run([self.request(packets.trace_read(number, 0, TRACE_SAMPLES))])[0]
        return TraceRecord(number, self.map.probe(number), status, reply.samples, self.map)

    # RECOVERY

    def _drain(self, quiet_s):
        limit = 8 * (LONGEST_REPLY / REPLY_BYTES_PER_SECOND + quiet_s)
        start = self.link.now_s()
        drained = 0
        while True:
            chunk = self.link.read(LONGEST_REPLY, quiet_s)
            if not chunk:
                return drained
            drained += len(chunk)
            if self.link.now_s() - start > limit:
                raise NotInStep(f"the link was never quiet for {quiet_s * 1e3:.2f} ms; "
                                f"{drained} bytes drained in {limit * 1e3:.1f} ms")

    def _resync(self, quiet_s):
        self.link.write(bytes(LONGEST_REQUEST))
        drained = self._drain(quiet_s)
        id_register = self.register("host.ID")
        self.link.write(packets.reg_read(id_register.address))
        expected = bytes([packets.REG_READ | 0x80, packets.OK]) + self.map.id.to_bytes(4, "big")
        answer = self.link.read(len(expected), self._reply_timeout())
        if answer != expected:
            raise NotInStep(f"the ID read answered {answer.hex(' ') or 'nothing'}, expected {expected.hex(' ')}")
        extra = self.link.read(1, quiet_s)
        if extra:
            raise NotInStep(f"byte 0x{extra[0]:02x} followed the ID reply")
        return drained

    def _write_effect(self, request):
        opcode = request[0]
        if opcode == packets.REG_WRITE:
            address = int.from_bytes(request[1:3], "big")
            data = int.from_bytes(request[3:7], "big")
            register = self.map.by_address.get(address)
            if register is None:
                return f"no register at 0x{address:04x}, nothing written"
            if register.access in ("RO", "reserved"):
                return f"{register.qualified} (0x{address:04x}) is {register.access}, nothing written"
            text = f"{register.qualified} (0x{address:04x}) = 0x{data:08x}"
            return text + (f", which {register.acts}" if register.acts else "")
        if opcode == packets.MEM_WRITE:
            target = int.from_bytes(request[1:5], "big")
            count = int.from_bytes(request[5:7], "big") + 1
            if target >> 25 or count > packets.BURST_WORDS or \
                    (target & 0xFF) + count > packets.BURST_WORDS:
                return "a write answered BAD_ADDRESS, nothing written"
            words = [int.from_bytes(request[n:n + 4], "big") for n in range(7, len(request), 4)]
            channel = packets.CHANNEL_NAMES[target >> 24]
            if not any(words):
                return f"{count} zero {'word' if count == 1 else 'words'} at {channel} 0x{target & 0xFFFFFF:06x}"
            return f"{count} words at {channel} 0x{target & 0xFFFFFF:06x} as sent"
        return "a read, nothing written"

    def _effects(self, request):
        if request[0] not in (packets.REG_WRITE, packets.MEM_WRITE):
            return ["    a read writes nothing, whatever part of it arrived"]
        lines = ["    none of its bytes arrived: nothing written"]
        header = 1 + packets.HEADER_BYTES[request[0]]
        outcomes = {}
        for received in range(1, min(header, len(request)) + 1):
            outcomes.setdefault(self._write_effect(packets.zero_completed(request, received)), []).append(received)
        for text, counts in outcomes.items():
            lines.append(f"    {spans(counts)} of {len(request)} bytes arrived: {text}")
        if request[0] == packets.MEM_WRITE:
            target = int.from_bytes(request[1:5], "big")
            count = int.from_bytes(request[5:7], "big") + 1
            channel = packets.CHANNEL_NAMES[target >> 24]
            first, last = target & 0xFFFFFF, (target & 0xFFFFFF) + count - 1
            lines.append(f"    {header + 1} to {len(request) - 1} of {len(request)} bytes arrived: the words of "
                         f"{channel} 0x{first:06x} to 0x{last:06x} from the cut on hold zeros, and a word cut "
                         "inside keeps only its leading bytes")
            lines.append(f"    all {len(request)} bytes arrived: written as sent")
        return lines

    def recover(self):
        report = RecoveryReport()
        quiet_s = LONGEST_REPLY / REPLY_BYTES_PER_SECOND + REG_TIMEOUT_S + self.link.latency_s
        errors = []
        for attempt in range(1, 4):
            report.attempts = attempt
            try:
                report.drained = self._resync(quiet_s)
            except NotInStep as error:
                errors.append(str(error))
                continue
            break
        else:
            raise LinkError("recovery failed after 3 attempts: " + "; ".join(errors))
        self.lost = False
        report += [f"attempt {number}: {text}" for number, text in enumerate(errors, 1)]
        report.append(f"in step after {LONGEST_REQUEST} zero bytes and {report.drained} bytes drained; "
                      f"the ID read answered exactly (attempt {report.attempts})")

        pending = list(self.journal.entries)
        if not pending:
            report.append("no request was pending")
        for entry in pending:
            request = bytes.fromhex(entry["request"])
            report.append(f"pending: {entry['description']}")
            report += self._effects(request)
            restore = entry.get("restore")
            try:
                if restore:
                    self._run([self.request(packets.reg_write(restore["address"], restore["value"]))])
                    report.append(f"    restored {restore['register']} = 0x{restore['value']:08x}")
                reply = self._run([self.request(request)], check=False)[0]
            except DeviceError as error:
                report.append(f"    not repeated: {error}")
                report.failures += 1
                self.journal.remove(entry["id"])
                continue
            report.repeated += 1
            if reply.status == packets.OK:
                report.append("    repeated whole: OK")
            else:
                report.append(f"    repeated whole: {self.status_error(self.request(request), reply.status)}")
                report.failures += 1
            self.journal.remove(entry["id"])
        return report


# FRAME FILES

def write_yuv(frame, path):
    with open(path, "wb") as output:
        for row in frame.words:
            output.write(b"".join(word.to_bytes(4, "big") for word in row))


def _clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def pair_rgb(word):
    """Both pixels of a pair word {Y0, Cb, Y1, Cr} as 8-bit RGB."""
    y0, cb, y1, cr = word >> 24, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF
    out = bytearray()
    for y in (y0, y1):
        luma = 298 * (y - 16)
        out += bytes((_clamp((luma + 459 * (cr - 128) + 128) >> 8),
                      _clamp((luma - 55 * (cb - 128) - 136 * (cr - 128) + 128) >> 8),
                      _clamp((luma + 541 * (cb - 128) + 128) >> 8)))
    return bytes(out)


def write_ppm(frame, path):
    with open(path, "wb") as output:
        output.write(f"P6\n{frame.h_active} {frame.v_active}\n255\n".encode("ascii"))
        for row in frame.words:
            output.write(b"".join(pair_rgb(word) for word in row))
