"""Host packets of the USB FIFO bridge."""
from dataclasses import dataclass, field

from . import regmap

# STATUS CODES

OK = 0
TIMEOUT = 1
BAD_ADDRESS = 2
BAD_OPCODE = 3
PORT_CLOSED = 4
NOT_STOPPED = 5

STATUS_NAMES = {
    OK: "OK",
    TIMEOUT: "TIMEOUT",
    BAD_ADDRESS: "BAD_ADDRESS",
    BAD_OPCODE: "BAD_OPCODE",
    PORT_CLOSED: "PORT_CLOSED",
    NOT_STOPPED: "NOT_STOPPED",
}

# OPCODES

REG_WRITE = 0x01
REG_READ = 0x02
MEM_WRITE = 0x03
MEM_READ = 0x04
TRACE_READ = 0x05
REPLY_BAD_OPCODE = 0xFF

HEADER_BYTES = {REG_WRITE: 6, REG_READ: 2, MEM_WRITE: 6, MEM_READ: 6, TRACE_READ: 5}

# LIMITS

BURST_WORDS = 256
WORD_ADDRESSES = 1 << 24
TRACE_SAMPLES = 2048
SAMPLE_BYTES = 9
LONGEST_REQUEST = 1 + 6 + 4 * BURST_WORDS
LONGEST_REPLY = 2 + SAMPLE_BYTES * TRACE_SAMPLES
REPLY_BYTES_PER_SECOND = 30e6
REG_TIMEOUT_S = 1024 / 60e6

CHANNEL_NAMES = ("A", "B")
TRACE_UNIT_COUNT = 4


class RequestError(ValueError):
    pass


class ReplyError(ValueError):
    pass


@dataclass
class Reply:
    status: int
    data: int | None = None
    words: list = field(default_factory=list)
    samples: list = field(default_factory=list)

    @property
    def status_name(self):
        return STATUS_NAMES.get(self.status, f"status 0x{self.status:02x}")


# CHECKS

def _integer(name, value, low, high):
    if isinstance(value, bool) or not isinstance(value, int):
        raise RequestError(f"{name} must be an integer, not {value!r}")
    if not low <= value <= high:
        if high > 0xFFFF:
            raise RequestError(f"{name} {value:#x} out of range {low:#x} to {high:#x}")
        raise RequestError(f"{name} {value} out of range {low} to {high}")
    return value


def channel_number(channel):
    if isinstance(channel, str) and channel.upper() in CHANNEL_NAMES:
        return CHANNEL_NAMES.index(channel.upper())
    if channel in (0, 1) and not isinstance(channel, bool):
        return channel
    raise RequestError(f"channel {channel!r} is neither A (0) nor B (1)")


def _burst(word_address, count):
    _integer("word address", word_address, 0, WORD_ADDRESSES - 1)
    _integer("word count", count, 1, BURST_WORDS)
    if word_address // BURST_WORDS != (word_address + count - 1) // BURST_WORDS:
        raise RequestError(f"{count} words from 0x{word_address:06x} cross a {BURST_WORDS}-word block")


# ENCODERS

def reg_write(address, data):
    _integer("register address", address, 0, 0xFFFF)
    _integer("register data", data, 0, 0xFFFFFFFF)
    return bytes([REG_WRITE]) + address.to_bytes(2, "big") + data.to_bytes(4, "big")


def reg_read(address):
    _integer("register address", address, 0, 0xFFFF)
    return bytes([REG_READ]) + address.to_bytes(2, "big")


def mem_write(channel, word_address, words):
    channel = channel_number(channel)
    words = list(words)
    _burst(word_address, len(words))
    for index, word in enumerate(words):
        _integer(f"word {index}", word, 0, 0xFFFFFFFF)
    target = (channel << 24) | word_address
    return (bytes([MEM_WRITE]) + target.to_bytes(4, "big") + (len(words) - 1).to_bytes(2, "big")
            + b"".join(word.to_bytes(4, "big") for word in words))


def mem_read(channel, word_address, count):
    channel = channel_number(channel)
    _burst(word_address, count)
    target = (channel << 24) | word_address
    return bytes([MEM_READ]) + target.to_bytes(4, "big") + (count - 1).to_bytes(2, "big")


def trace_read(unit, start, count):
    _integer("trace unit", unit, 0, TRACE_UNIT_COUNT - 1)
    _integer("first sample", start, 0, TRACE_SAMPLES - 1)
    _integer("sample count", count, 1, TRACE_SAMPLES)
    if start + count - 1 > TRACE_SAMPLES - 1:
        raise RequestError(f"samples {start} to {start + count - 1} run past {TRACE_SAMPLES - 1}")
    return bytes([TRACE_READ, unit]) + start.to_bytes(2, "big") + (count - 1).to_bytes(2, "big")


# DECODING

def request_length(header):
    """Whole length of a request from its opcode and header, or None while the header is short."""
    if not header:
        return None
    opcode = header[0]
    if opcode not in HEADER_BYTES:
        return 1
    length = 1 + HEADER_BYTES[opcode]
    if opcode == MEM_WRITE:
        if len(header) < length:
            return None
        length += 4 * (int.from_bytes(header[5:7], "big") + 1)
    return length


def _fields(request):
    if not request or request[0] not in HEADER_BYTES:
        raise RequestError(f"not a request: {request[:8].hex()}")
    length = request_length(request)
    if length is None or len(request) != length:
        raise RequestError(f"request {request[:8].hex()}... is {len(request)} bytes, not {length}")
    opcode = request[0]
    if opcode == REG_WRITE:
        return opcode, int.from_bytes(request[1:3], "big"), int.from_bytes(request[3:7], "big")
    if opcode == REG_READ:
        return opcode, int.from_bytes(request[1:3], "big"), None
    if opcode in (MEM_WRITE, MEM_READ):
        target = int.from_bytes(request[1:5], "big")
        return opcode, target, int.from_bytes(request[5:7], "big") + 1
    unit = request[1]
    return opcode, (unit, int.from_bytes(request[2:4], "big")), int.from_bytes(request[4:6], "big") + 1


def reply_length(request):
    opcode, _, count = _fields(request)
    if opcode == REG_READ:
        return 6
    if opcode == MEM_READ:
        return 2 + 4 * count
    if opcode == TRACE_READ:
        return 2 + SAMPLE_BYTES * count
    return 2


def payload_length(request, status):
    """Bytes that follow the opcode and status of a reply with this status."""
    opcode = request[0]
    if opcode == REG_READ:
        return 4
    if status != OK:
        return 0
    return reply_length(request) - 2


def parse_reply(request, reply):
    opcode, _, count = _fields(request)
    reply = bytes(reply)
    if len(reply) < 2:
        raise ReplyError(f"{describe(request)}: reply of {len(reply)} bytes")
    if reply[0] != opcode | 0x80:
        raise ReplyError(f"{describe(request)}: reply opcode 0x{reply[0]:02x}, expected 0x{opcode | 0x80:02x}")
    status = reply[1]
    expected = 2 + payload_length(request, status)
    if len(reply) != expected:
        raise ReplyError(f"{describe(request)}: reply of {len(reply)} bytes with status "
                         f"{STATUS_NAMES.get(status, hex(status))}, expected {expected}")
    result = Reply(status)
    if opcode == REG_READ:
        result.data = int.from_bytes(reply[2:6], "big")
    elif opcode == MEM_READ and status == OK:
        result.words = [int.from_bytes(reply[n:n + 4], "big") for n in range(2, len(reply), 4)]
    elif opcode == TRACE_READ and status == OK:
        result.samples = [int.from_bytes(reply[n:n + SAMPLE_BYTES], "big")
                          for n in range(2, len(reply), SAMPLE_BYTES)]
    return result


# DESCRIPTIONS

def register_text(address, the_map=None):
    register = (the_map or regmap.default_map()).by_address.get(address)
    if register is None:
        return f"0x{address:04x}"
    return f"{register.qualified} (0x{address:04x})"


def describe(request, the_map=None):
    opcode, where, count = _fields(request)
    if opcode == REG_WRITE:
        return f"register write {register_text(where, the_map)} = 0x{count:08x}"
    if opcode == REG_READ:
        return f"register read {register_text(where, the_map)}"
    if opcode in (MEM_WRITE, MEM_READ):
        channel = CHANNEL_NAMES[(where >> 24) & 1] if where >> 25 == 0 else f"target 0x{where:08x}"
        verb = "write" if opcode == MEM_WRITE else "read"
        noun = "word" if count == 1 else "words"
        return f"memory {verb} {channel} 0x{where & 0xFFFFFF:06x}, {count} {noun}"
    unit, start = where
    probes = {probe.unit: probe.name for probe in (the_map or regmap.default_map()).probes}
    name = probes.get(unit, f"unit {unit}")
    return f"trace read {name}, samples {start} to {start + count - 1}"


def zero_completed(request, received):
    """The request that the bridge executes when only its first bytes arrive and zeros follow."""
    data = bytearray(request[:received])
    while True:
        length = request_length(bytes(data))
        if length is not None and len(data) >= length:
            return bytes(data[:length])
        data.append(0)
