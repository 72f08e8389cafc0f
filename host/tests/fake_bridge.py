"""In-memory model of the host bridge's packet machine, and a transport to it."""
import collections
import os
import sys
import tempfile

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import regmap  # noqa: E402
from vpuctl import transport as link  # noqa: E402

OK, TIMEOUT, BAD_ADDRESS, BAD_OPCODE, PORT_CLOSED, NOT_STOPPED = range(6)
HEADER = {0x01: 6, 0x02: 2, 0x03: 6, 0x04: 6, 0x05: 5}
REPLY_SECONDS_PER_BYTE = 1 / 30e6
REQUEST_SECONDS = 100e-6  # crossing and USB turnaround of one request

IDLE, ARMED, TRIGGERED, STOPPED = range(4)


def trace_status(state, triggered=0, cause=0, trigger_index=0, held=0):
    return state | triggered << 2 | cause << 4 | trigger_index << 8 | held << 20


class Request:
    def __init__(self, raw):
        self.raw = bytes(raw)
        self.opcode = raw[0]
        if self.opcode in (0x01, 0x02):
            self.address = int.from_bytes(raw[1:3], "big")
        if self.opcode == 0x01:
            self.data = int.from_bytes(raw[3:7], "big")
        if self.opcode in (0x03, 0x04):
            self.target = int.from_bytes(raw[1:5], "big")
            self.channel = self.target >> 24 & 1
            self.word_address = self.target & 0xFFFFFF
            self.count = int.from_bytes(raw[5:7], "big") + 1
        if self.opcode == 0x03:
            self.words = [int.from_bytes(raw[7 + 4 * n:11 + 4 * n], "big") for n in range(self.count)]
        if self.opcode == 0x05:
            self.unit = raw[1]
            self.start = int.from_bytes(raw[2:4], "big")
            self.count = int.from_bytes(raw[4:6], "big") + 1


class Bridge:
    """Registers, layer RAMs, both SDRAM channels and the four trace units."""

    def __init__(self, the_map=None):
        self.map = the_map or regmap.load()
        self.values = {}
        for register in self.map.registers:
            self.values[register.address] = register.reset or 0
        self.memory = [{}, {}]
        self.closed = [False, False]
        self.rams = {}
        for name, ram in self.map.rams.items():
            self.rams[name] = {"address": self.map.lookup(ram["address"]).address,
                               "data": self.map.lookup(ram["data"]).address,
                               "entries": ram["entries"], "bits": ram["bits"], "content": {}}
        self.status = [0] * 4
        self.samples = [[0] * 2048 for _ in range(4)]
        self.drop_arm = [False] * 4
        self.armed_shown = [0] * 4
        self.before_arm = [0] * 4
        self.trace_read_status = [None] * 4
        self.stopped_clock = set()  # domains whose register access times out
        self.frame_s = 1e-3         # output frame, in bridge time
        self.standard_in_use = 0    # output STATUS bit 5
        self.standard_stuck = False
        self.frames_seen = 0
        self.read_hooks = {}
        self.id_overrides = collections.deque()
        self.garbage_after_id = 0
        self.executed = []
        self.received = bytearray()
        self.pending = bytearray()
        self.replies = collections.deque()  # (time the byte can be read, byte, end of a reply)
        self.time = 0.0
        self.delay = 0.0
        self.in_flight = 0
        self.most_in_flight = 0

    # BYTE PARSING

    def feed(self, data):
        for byte in data:
            self.received.append(byte)
            if not self.pending:
                if byte not in HEADER:
                    self.reply(bytes([0xFF, BAD_OPCODE]))
                    continue
                self.in_flight += 1
                self.most_in_flight = max(self.most_in_flight, self.in_flight)
            self.pending.append(byte)
            if len(self.pending) == self.length():
                raw, self.pending = bytes(self.pending), bytearray()
                self.execute(Request(raw))

    def length(self):
        opcode = self.pending[0]
        length = 1 + HEADER[opcode]
        if opcode == 0x03 and len(self.pending) >= 7:
            length += 4 * (int.from_bytes(self.pending[5:7], "big") + 1)
        return length

    def reply(self, data, counted=True):
        if data[0] != 0xFF:
            self.time += REQUEST_SECONDS
        start = max(self.time + self.delay, self.replies[-1][0] if self.replies else 0.0)
        for n, byte in enumerate(data):
            last = counted and n == len(data) - 1 and data[0] != 0xFF
            self.replies.append((start + (n + 1) * REPLY_SECONDS_PER_BYTE, byte, last))

    def take(self, count, deadline):
        out = bytearray()
        while self.replies and len(out) < count and self.replies[0][0] <= deadline:
            when, byte, last = self.replies.popleft()
            out.append(byte)
            self.time = max(self.time, when)
            if last:
                self.in_flight -= 1
        return bytes(out)

    # REQUESTS

    def execute(self, request):
        self.executed.append(request)
        self.output_frames()
        for unit in range(4):
            if self.armed_shown[unit]:
                self.armed_shown[unit] -= 1
                if not self.armed_shown[unit]:
                    self.status[unit] = self.before_arm[unit]
        if request.opcode == 0x01:
            self.reply(bytes([0x81, self.register_write(request.address, request.data)]))
        elif request.opcode == 0x02:
            status, value = self.register_read(request.address)
            self.reply(bytes([0x82, status]) + value.to_bytes(4, "big"))
            if request.address == 0 and status == OK and self.garbage_after_id:
                self.garbage_after_id -= 1
                self.reply(bytes([0x5A]), counted=False)
        elif request.opcode == 0x03:
            status = self.memory_check(request)
            if status == OK:
                for n, word in enumerate(request.words):
                    self.memory[request.channel][request.word_address + n] = word
            self.reply(bytes([0x83, status]))
        elif request.opcode == 0x04:
            status = self.memory_check(request)
            payload = b""
            if status == OK:
                memory = self.memory[request.channel]
                payload = b"".join(memory.get(request.word_address + n, 0).to_bytes(4, "big")
                                   for n in range(request.count))
            self.reply(bytes([0x84, status]) + payload)
        else:
            status, payload = self.trace_read(request)
            self.reply(bytes([0x85, status]) + payload)

    # The formatter takes STANDARD at each frame start, and all the time
    # while the output is held in reset
    def output_frames(self):
        frames = int(self.time / self.frame_s)
        output = self.map.domain_number("output")
        if output in self.stopped_clock or self.standard_stuck:
            self.frames_seen = frames
            return
        held = self.values[0x0001] >> (output - 1) & 1
        if held or frames != self.frames_seen:
            self.standard_in_use = self.values[self.map.lookup("output.STANDARD").address] & 1
        self.frames_seen = frames

    def register_status(self, address):
        domain = address >> 12
        if domain not in {d["number"] for d in self.map.domains.values()}:
            return BAD_ADDRESS, None
        if domain and (self.values[0x0001] >> (domain - 1) & 1 or domain in self.stopped_clock):
            return TIMEOUT, None
        register = self.map.by_address.get(address)
        if register is None:
            return BAD_ADDRESS, None
        return OK, register

    def register_read(self, address):
        status, register = self.register_status(address)
        if status != OK:
            return status, 0
        if address == 0 and self.id_overrides:
            return OK, self.id_overrides.popleft()
        if register.access in ("WO", "reserved"):
            return OK, 0
        if address in self.read_hooks:
            return OK, self.read_hooks[address]()
        if register.base_name == "TRACE_STATUS":
            return OK, self.status[register.index]
        if register.qualified == "output.STATUS":
            return OK, (self.values[address] & ~0x20 | self.standard_in_use << 5) & register.readable
        return OK, self.values[address] & register.readable

    def register_write(self, address, data):
        status, register = self.register_status(address)
        if status != OK:
            return status
        if register.access in ("RO", "reserved"):
            return OK
        if register.qualified == "output.STANDARD" and data & 2:
            return OK
        if register.access == "WO":
            self.values[address] = data & register.mask
        else:
            self.values[address] = data & register.writable
        if register.base_name == "SOFT_RESET":
            for domain in range(1, 5):
                if data >> (domain - 1) & 1:
                    self.reset_domain(domain)
        if register.base_name == "TRACE_CONTROL":
            self.trace_command(register.index, data & 3)
        for ram in self.rams.values():
            if address == ram["data"]:
                entry = self.values[ram["address"]]
                ram["content"][entry] = data & ((1 << ram["bits"]) - 1)
                self.values[ram["address"]] = (entry + 1) % ram["entries"]
        return OK

    def reset_domain(self, domain):
        for register in self.map.registers:
            if register.domain_number == domain and not register.power_on_only:
                self.values[register.address] = register.reset or 0

    def memory_check(self, request):
        if request.target >> 25 or request.count > 256 or \
                request.word_address % 256 + request.count > 256:
            return BAD_ADDRESS
        if self.closed[request.channel]:
            return PORT_CLOSED
        return OK

    # TRACE UNITS

    def trace_command(self, unit, command):
        state = self.status[unit] & 3
        if command == 1:
            held = self.values[0x0001] >> unit & 1 or unit + 1 in self.stopped_clock
            if self.drop_arm[unit] or held:
                if not self.armed_shown[unit]:
                    self.before_arm[unit] = self.status[unit]
                self.armed_shown[unit] = 4
            self.status[unit] = trace_status(ARMED)
        elif command == 2 and state in (ARMED, TRIGGERED):
            self.status[unit] = trace_status(STOPPED, cause=1, held=2048)

    def trace_read(self, request):
        if request.unit > 3 or request.start + request.count - 1 > 2047:
            return BAD_ADDRESS, b""
        forced = self.trace_read_status[request.unit]
        if forced is not None:
            return forced, b""
        if self.status[request.unit] & 3 != STOPPED:
            return NOT_STOPPED, b""
        samples = self.samples[request.unit][request.start:request.start + request.count]
        return OK, b"".join(sample.to_bytes(9, "big") for sample in samples)

    # VIEWS FOR THE TESTS

    def requests(self, opcode=None):
        return [r for r in self.executed if opcode is None or r.opcode == opcode]

    def register_writes(self, address):
        return [r.data for r in self.requests(0x01) if r.address == address]


class FakeLink(link.Transport):
    """A transport to a Bridge that can be cut after a number of bytes."""

    def __init__(self, bridge, latency_s=0.0):
        self.bridge = bridge
        self.latency_s = latency_s
        bridge.delay = latency_s
        self.written = bytearray()
        self.cut_after = None
        self.dead = False
        self.kill_when = None  # reads fail once this holds for the bridge

    def write(self, data):
        if self.dead:
            raise link.LinkError("link closed")
        data = bytes(data)
        if self.cut_after is not None and len(data) > self.cut_after:
            accepted = data[:self.cut_after]
            self.written += accepted
            self.bridge.feed(accepted)
            self.dead = True
            raise link.LinkError(f"link cut after {self.cut_after} bytes")
        if self.cut_after is not None:
            self.cut_after -= len(data)
        self.written += data
        self.bridge.feed(data)

    def read(self, count, timeout_s):
        if self.kill_when and self.kill_when(self.bridge):
            self.dead = True
        if self.dead:
            raise link.LinkError("link closed")
        deadline = self.bridge.time + max(timeout_s, 0.0)
        data = self.bridge.take(count, deadline)
        if len(data) < count:
            self.bridge.time = max(self.bridge.time, deadline)
        return data

    def now_s(self):
        return self.bridge.time

    def close(self):
        self.dead = True


# VCD READER

def read_vcd(path):
    """Header, variables by name and value changes of a VCD file."""
    with open(path) as source:
        tokens = source.read().split()
    header = {"comment": "", "timescale": ""}
    variables = {}
    changes = []
    n, time, body = 0, None, False
    while n < len(tokens):
        token = tokens[n]
        if not body and token.startswith("$") and token != "$end":
            end = tokens.index("$end", n)
            words = tokens[n + 1:end]
            if token == "$var":
                variables[words[3]] = (int(words[1]), words[2])
            elif token == "$timescale":
                header["timescale"] = "".join(words)
            elif token == "$comment":
                header["comment"] += " ".join(words) + "\n"
            elif token == "$enddefinitions":
                body = True
            n = end + 1
            continue
        if token in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
            n += 1
        elif token.startswith("$comment"):
            n = tokens.index("$end", n) + 1
        elif token.startswith("#"):
            time = int(token[1:])
            n += 1
        elif token[0] in "bB":
            changes.append((time, tokens[n + 1], token[1:].lower()))
            n += 2
        elif token[0] in "01xXzZ":
            changes.append((time, token[1:], token[0].lower()))
            n += 1
        else:
            raise ValueError(f"unparsed VCD token {token!r}")
    return header, variables, changes


def vcd_samples(variables, changes, times):
    """Every variable's value at each of the given times, as int or 'x'."""
    names = {code: name for name, (_, code) in variables.items()}
    by_time = {}
    for time, code, value in changes:
        if code not in names:
            raise ValueError(f"change of an undeclared variable {code!r}")
        by_time.setdefault(time, []).append((names[code], value))
    state, out = {}, []
    pending = sorted(by_time)
    for time in times:
        while pending and pending[0] <= time:
            for name, value in by_time[pending.pop(0)]:
                state[name] = "x" if "x" in value or "z" in value else int(value, 2)
        out.append(dict(state))
    return out, sorted(by_time)


# DEVICES ON A FAKE BRIDGE

def journal_path(test_case):
    folder = tempfile.TemporaryDirectory()
    test_case.addCleanup(folder.cleanup)
    return os.path.join(folder.name, "journal")


def open_device(test_case, bridge=None, latency_s=0.0, journal=None, **options):
    from vpuctl import device
    bridge = bridge or Bridge()
    transport = FakeLink(bridge, latency_s)
    journal = journal or journal_path(test_case)
    return device.Device(transport, journal=journal, **options), bridge, transport
