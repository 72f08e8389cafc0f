#!/usr/bin/env python3
"""End-to-end cases of the host tool vpuctl against the design in the testbench."""
import argparse
import concurrent.futures
import fnmatch
import os
import random
import re
import signal
import socket
import subprocess
import sys
import tempfile
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HOST = os.path.join(ROOT, "host")
sys.path.insert(0, HOST)

from vpuctl import regmap  # noqa: E402

SETS = ("link_fpga", "link_silicon")
FULL_SET = "full"

CAPTURE_HZ = 74.25e6
CAPTURE_DRIFT = 1e-4           # the source model drifts by up to 100 ppm
OUTPUT_HZ = 74.25e6
MEMORY_HZ = 135e6
HOST_HZ = 60e6
CORE_HZ_MAX = 74.25e6          # silicon core clock, the faster of the two
REFRESH_CYCLES = 768
REG_TIMEOUT = 1024
INIT_REFRESHES = 8

FULL_PLANE_CLOCKS = 2_336_000  # 1080p plane load, about 39 ms of host clocks
TRACE_BYTES = 4 * 2048 * 9
REPLY_RATE = 30e6


class CaseFailure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CaseFailure(message)


# BENCH CONNECTION

class Bench:
    """One testbench process in scenario link, with its link and device."""

    def __init__(self, binary, seed, folder):
        self.folder = folder
        self.socket_path = os.path.join(folder, "link.sock")
        self.journal = os.path.join(folder, "journal")
        self.log_path = os.path.join(folder, "bench.log")
        self.map = regmap.load()
        self.link = None
        self.dev = None
        self.log = open(self.log_path, "wb")
        self.proc = subprocess.Popen(
            [binary, "+scenario=link", f"+link={self.socket_path}", f"+seed={seed}"],
            stdout=self.log, stderr=subprocess.STDOUT, cwd=folder)
        deadline = time.monotonic() + 120
        while not os.path.exists(self.socket_path):
            if self.proc.poll() is not None:
                raise CaseFailure(f"bench exited with {self.proc.returncode} before it opened its link")
            if time.monotonic() > deadline:
                raise CaseFailure("bench opened no link socket within 120 s")
            time.sleep(0.05)
        self.connect()
        fields = self.command("raster").split()
        check(len(fields) == 5, f"raster answer {fields}")
        self.h_active, self.v_active, self.h_total, self.v_total, self.h_total_50 = (int(x) for x in fields)
        self.layout = self.map.layout(self.h_active, self.v_active)
        self.dev = self.device()
        self.settle()

    def settle(self):
        """Wait until both channels are initialised and capture has locked after power-up."""
        from vpuctl import device
        deadline = self.now_ns() + 1_000_000
        while self.now_ns() < deadline:
            try:
                if self.dev.read("memory.STATUS") == 3 and self.dev.read("capture.STATUS") & 1:
                    return
            except device.DeviceError:
                pass
            self.run_us(2)
        raise CaseFailure("capture not locked or SDRAM not initialised 1 ms after power-up")

    def connect(self):
        from vpuctl import transport
        deadline = time.monotonic() + 30
        while True:
            try:
                self.link = transport.open_link(f"sim:{self.socket_path}")
                return self.link
            except OSError:
                if time.monotonic() > deadline or self.proc.poll() is not None:
                    raise
                time.sleep(0.05)

    def disconnect(self):
        if self.link is not None:
            self.link.close()
        self.link = None
        self.dev = None

    def device(self, link=None, journal=None, **options):
        from vpuctl import device
        return device.Device(link or self.link, journal=journal or self.journal,
                             raster=(self.h_active, self.v_active), **options)

    def reopen(self):
        self.connect()
        self.dev = self.device()
        return self.dev

    def command(self, text):
        """Bench command answer without its leading ok."""
        answer = self.link.bench(text).strip()
        return answer[2:].strip() if answer.startswith("ok") else answer

    def now_ns(self):
        return int(self.command("time").split()[0])

    def host_clocks(self):
        return int(self.command("time").split()[1])

    def run_us(self, us):
        self.command(f"run {us:g}")

    def status(self):
        """The bench's counters as a dict of name to integer."""
        text = self.command("status")
        pairs = dict((key, int(value)) for key, value in re.findall(r"([A-Za-z_]\w*)[=:]\s*(-?\d+)", text))
        check(pairs, f"status answer not understood: {text!r}")
        return pairs, text

    def failures(self):
        pairs, text = self.status()
        for key in ("failures", "failed", "errors"):
            if key in pairs:
                return pairs[key], text
        raise CaseFailure(f"status answer names no failure count: {text!r}")

    def frames_checked(self):
        pairs, text = self.status()
        for key in ("frames_checked", "frames", "checked"):
            if key in pairs:
                return pairs[key]
        raise CaseFailure(f"status answer names no frame count: {text!r}")

    def peek(self, channel, address, count):
        words = []
        while count:
            take = min(count, 256)
            text = self.command(f"peek {channel} {address:#x} {take}")
            got = [int(token, 16) for token in text.split()]
            check(len(got) == take, f"peek {channel} {address:#x} {take} gave {len(got)} words")
            words += got
            address += take
            count -= take
        return words

    def finish(self):
        """Quit the bench and return its own verdict line."""
        if self.link is None:
            self.connect()
        try:
            self.link.bench("quit")
        except OSError:
            pass
        self.link.close()
        self.link = None
        try:
            self.proc.wait(timeout=120)
        except subprocess.TimeoutExpired:
            self.proc.kill()
            self.proc.wait()
            raise CaseFailure("bench still running 120 s after quit")
        self.log.close()
        with open(self.log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log if line.startswith("CASE link_bench ")]
        check(lines, f"bench wrote no CASE link_bench line, exit code {self.proc.returncode}")
        check(lines[-1].startswith("CASE link_bench PASS"), lines[-1])
        check(self.proc.returncode == 0, f"bench exit code {self.proc.returncode}")

    def kill(self):
        if self.proc.poll() is None:
            self.proc.kill()
            self.proc.wait()

    # Periods of the events that bound each live counter, in seconds
    def event_period(self, events, divider):
        capture = 1 / (CAPTURE_HZ * (1 + CAPTURE_DRIFT))
        periods = {
            "field": (self.v_total // 2) * self.h_total * capture,
            "line": self.h_total * capture,
            "capture_clock": capture,
            "refresh": REFRESH_CYCLES / MEMORY_HZ,
            "timeout": REG_TIMEOUT / HOST_HZ,
            "output_frame": (self.h_total // 2) * self.v_total / OUTPUT_HZ,
            "output_clock": 1 / OUTPUT_HZ,
            "i2c_command": 10 * divider / CORE_HZ_MAX,
        }
        check(events in periods, f"no period known for events {events!r}")
        return periods[events]

    @property
    def output_frame_clocks(self):
        return (self.h_total // 2) * self.v_total

    def output_frame_s(self, standard=0):
        h_total = self.h_total_50 if standard else self.h_total
        return (h_total // 2) * self.v_total / OUTPUT_HZ


# HELPERS

def reg(bench, name):
    return bench.map.lookup(name)


def expect_error(call, status=None, names=()):
    from vpuctl import device
    try:
        call()
    except device.DeviceError as error:
        message = str(error)
        if status is not None:
            check(error.status == status, f"DeviceError status {error.status}, expected {status}: {message}")
        for name in names:
            check(name.lower() in message.lower(), f"message does not name {name!r}: {message}")
        return message
    raise CaseFailure("no DeviceError raised")


def wait_register(bench, name, predicate, timeout_s, what):
    dev = bench.dev
    start = bench.now_ns()
    while True:
        value = dev.read(name)
        if predicate(value):
            return value
        if bench.now_ns() - start > timeout_s * 1e9:
            raise CaseFailure(f"{what}: {name} still 0x{value:08x} after {timeout_s * 1e6:.0f} us")
        bench.run_us(max(1, round(timeout_s * 5e3)))


def wait_jobs(bench, count, timeout_s):
    first = bench.dev.read("JOBS")
    wait_register(bench, "JOBS", lambda value: value >= first + count, timeout_s, f"{count} jobs")


def stop_jobs(bench):
    bench.dev.write("core.CONTROL", 0)
    wait_register(bench, "core.STATUS", lambda value: not value & 8, 200e-6, "job end")


def expect_clean(bench, what):
    failures, text = bench.failures()
    check(failures == 0, f"{what}: bench status " + " / ".join(text.splitlines()))


def lost_input(bench):
    """Stop the capture clock and wait until the core declares the loss."""
    bench.command("input stop")
    wait_register(bench, "core.STATUS", lambda value: value & 1, 100e-6, "input loss")


def returned_input(bench):
    bench.command("input return")
    wait_register(bench, "core.STATUS", lambda value: not value & 1, 200e-6, "input return")
    wait_register(bench, "capture.STATUS", lambda value: value & 1, 200e-6, "capture lock")


def words_of_plane(indices, width):
    """Row-major palette indices as rows of 32-bit words, pixel 4k+j in bits 8j+7:8j."""
    rows = []
    for row in range(len(indices) // width):
        line = indices[row * width:(row + 1) * width]
        rows.append([int.from_bytes(line[4 * k:4 * k + 4], "little") for k in range(width // 4)])
    return rows


def layer_content(bench, seed=7):
    rng = random.Random(seed)
    width, height = bench.h_active, bench.v_active
    indices = bytes((x * 5 + y * 11 + rng.randrange(3)) & 0xFF for y in range(height) for x in range(width))
    palette = []
    for entry in range(256):
        alpha = (0, 255, 128, rng.randrange(256))[entry % 4]
        palette.append((alpha << 24) | (rng.randrange(16, 236) << 16) | (rng.randrange(16, 241) << 8)
                       | rng.randrange(16, 241))
    cells = [(rng.randrange(2) << 16) | (rng.randrange(16) << 12) | (rng.randrange(16) << 8) | rng.randrange(256)
             for _ in range(4096)]
    font = bytes(rng.randrange(256) for _ in range(4096))
    return indices, palette, cells, font


def load_layers(bench, seed=7):
    """Plane 0, palette, cells and font over the link, then both layers on."""
    dev = bench.dev
    indices, palette, cells, font = layer_content(bench, seed)
    dev.load_palette(palette)
    dev.load_cells(cells)
    dev.load_font(font)
    dev.load_plane(0, indices)
    for index in range(16):
        dev.write(f"CHAR_COLOUR[{index}]", 0x108080 + index * 0x0A0303)
    dev.write_fields("CHAR_ORIGIN", x0=8, y0=2)
    dev.write_fields("CHAR_SIZE", columns=3, rows=1)
    dev.write_fields("GFX_CONTROL", enable=1, plane=0)
    dev.write_fields("CHAR_CONTROL", enable=1)
    return indices


def cli(bench, *arguments, timeout=600):
    environment = dict(os.environ, PYTHONPATH=HOST, HOME=bench.folder, XDG_STATE_HOME=bench.folder,
                       VPUCTL_JOURNAL=os.path.join(bench.folder, "cli-journal"))
    environment.pop("VPUCTL_LINK", None)
    command = [sys.executable, "-m", "vpuctl", "--link", f"sim:{bench.socket_path}",
               "--raster", f"{bench.h_active}x{bench.v_active}",
               "--journal", os.path.join(bench.folder, "cli-journal")] + list(arguments)
    done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment,
                          cwd=bench.folder)
    return done.returncode, done.stdout + done.stderr


def cli_expect(bench, code, *arguments):
    got, output = cli(bench, *arguments)
    check(got == code, f"vpuctl {' '.join(arguments)}: exit {got}, expected {code}: {output.strip()[-300:]}")
    return output


# VCD

def read_vcd(path):
    """Header, variables by name (id, width) and value changes as (time, id, value)."""
    with open(path) as source:
        text = source.read()
    head, marker, body = text.partition("$enddefinitions")
    check(marker, f"{path}: no $enddefinitions")
    body = body.split("$end", 1)[1]
    timescale = re.search(r"\$timescale\s+(.*?)\s*\$end", head, re.S)
    comment = re.search(r"\$comment\s+(.*?)\s*\$end", head, re.S)
    variables = {}
    for width, ident, name in re.findall(r"\$var\s+wire\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end", head):
        variables[name] = (ident, int(width))
    changes = []
    now = None
    tokens = iter(body.split())
    for token in tokens:
        if token.startswith("#"):
            now = int(token[1:])
        elif token.startswith("$"):
            continue
        elif token[0] in "bB":
            ident = next(tokens)
            changes.append((now, ident, token[1:].lower()))
        else:
            changes.append((now, token[1:], token[0].lower()))
    check(None not in (change[0] for change in changes), f"{path}: a value change before the first time")
    return {"timescale": timescale.group(1).split() if timescale else None,
            "comment": comment.group(1) if comment else "", "variables": variables, "changes": changes}


def vcd_values(vcd, times):
    """Value of every variable at each of the given times, as text."""
    changes = sorted(vcd["changes"], key=lambda change: change[0])
    state = {}
    out = []
    position = 0
    for moment in times:
        while position < len(changes) and changes[position][0] <= moment:
            state[changes[position][1]] = changes[position][2]
            position += 1
        out.append(dict(state))
    return out


def check_vcd(bench, record, path):
    """The VCD of a record shows exactly its valid range, in its own clock, as the record says."""
    from vpuctl import trace
    trace.write_vcd(record, path)
    vcd = read_vcd(path)
    probe = bench.map.probe(record.unit if isinstance(record.unit, int) else record.unit)
    check(vcd["timescale"] in (["1", "ps"], ["1ps"]), f"timescale {vcd['timescale']}")
    period = 1e6 / probe.mhz
    first = 2048 - record.held
    check(record.first_valid == first, f"first_valid {record.first_valid}, held {record.held}")
    times = [round(index * period) for index in range(first, 2048)]
    moments = sorted({change[0] for change in vcd["changes"]})
    check(moments and moments[0] == times[0], f"first time {moments[:1]}, expected {times[0]} (index {first})")
    check(moments[-1] <= round(2048 * period), f"last time {moments[-1]} past index 2047")
    stray = set(moments) - set(times) - {round(2048 * period)}
    check(not stray, f"value changes between samples at {sorted(stray)[:3]}")
    for field in probe.fields:
        check(field.name in vcd["variables"], f"no variable {field.name}")
        check(vcd["variables"][field.name][1] == field.width,
              f"{field.name} width {vcd['variables'][field.name][1]}, expected {field.width}")
    check("valid" in vcd["variables"], "no variable valid")
    check(("trigger" in vcd["variables"]) == bool(record.triggered),
          f"trigger variable {'missing' if record.triggered else 'present'} with triggered {record.triggered}")
    states = vcd_values(vcd, times)
    for offset, index in enumerate(range(first, 2048)):
        state = states[offset]
        valid = record.valid(index)
        check(valid == (index not in record.invalid), f"valid({index}) disagrees with invalid")
        check(state.get(vcd["variables"]["valid"][0]) == ("1" if valid else "0"), f"valid at {index}")
        if record.triggered:
            flag = state.get(vcd["variables"]["trigger"][0])
            check(flag == ("1" if index == record.trigger_index else "0"), f"trigger at {index} is {flag}")
        for field in probe.fields:
            text = state.get(vcd["variables"][field.name][0])
            check(text is not None, f"{field.name} has no value at index {index}")
            if valid:
                check("x" not in text and int(text, 2) == record.field(index, field.name),
                      f"{field.name} at index {index}: VCD {text}, record {record.field(index, field.name):x}")
            else:
                check(set(text) == {"x"}, f"{field.name} at invalid index {index} shows {text}")
    unit_name = probe.name
    check(unit_name in vcd["comment"], f"comment names no unit: {vcd['comment']!r}")
    check(f"{record.status:08x}" in vcd["comment"].lower(), f"comment has no TRACE_STATUS: {vcd['comment']!r}")
    return vcd


# REGISTER MAP (H5)

def case_regmap_reset(bench):
    """Every register of every domain after reset by its kind."""
    dev = bench.dev
    start_ns = bench.now_ns()
    values = {}
    for register in bench.map.registers:
        if register.kind == "reserved":
            status, data = dev.raw_read(register.address)
            check(status == 0 and data == 0, f"{register.qualified}: reserved reads status {status} data {data:#x}")
            continue
        values[register.address] = dev.read(register.qualified)
    end_ns = bench.now_ns()
    divider = values[reg(bench, "I2C_DIVIDER").address]

    checked = 0
    memory_status = values[reg(bench, "memory.STATUS").address]
    for register in bench.map.registers:
        if register.kind == "reserved":
            continue
        value = values[register.address]
        name = register.qualified
        if register.kind == "static":
            check(value == register.reset, f"{name} reads {value:#010x}, reset {register.reset:#010x}")
        elif register.kind == "write-only":
            check(value == 0, f"{name} (write-only) reads {value:#010x}")
        elif register.live == "status":
            check(not value & ~register.readable, f"{name} reads {value:#010x}, outside its fields")
        else:
            period = bench.event_period(register.events, divider)
            bound = end_ns * 1e-9 / period + 1
            if register.events == "refresh":
                bound += INIT_REFRESHES
                if memory_status & 3 == 3:
                    check(value >= INIT_REFRESHES, f"{name} reads {value} with both channels initialised")
            check(register.reset <= value <= bound, f"{name} reads {value}, bound {bound:.1f}")
        checked += 1

    # second read of every live counter
    grown = 0
    for register in bench.map.registers:
        if register.live != "counter":
            continue
        value = dev.read(register.qualified)
        first = values[register.address]
        period = bench.event_period(register.events, divider)
        bound = (bench.now_ns() - start_ns) * 1e-9 / period + 1
        check(value >= first, f"{register.qualified} fell from {first} to {value}")
        check(value - first <= bound, f"{register.qualified} grew by {value - first}, bound {bound:.1f}")
        grown += value > first

    # dump agrees with the single reads of static registers
    from vpuctl import device
    for register, value in dev.dump():
        if isinstance(value, device.DeviceError):
            raise CaseFailure(f"dump: {register.qualified}: {value}")
        if register.kind == "static":
            check(value == register.reset, f"dump: {register.qualified} {value:#010x}")
    return f"{checked} registers and {sum(1 for r in bench.map.registers if r.kind == 'reserved')} reserved " \
           f"read at reset, {grown} counters moved between reads"


def sweep_register(bench, register):
    dev = bench.dev
    writable = register.writable
    patterns = [0xFFFFFFFF, 0] + [1 << bit for bit in range(32)]
    for pattern in patterns:
        if pattern & ~register.mask:
            status = dev.raw_write(register.address, pattern)
            check(status == 0, f"{register.qualified} write {pattern:#010x}: status {status}")
        else:
            dev.write(register.qualified, pattern)
        value = dev.read(register.qualified)
        check(value == pattern & writable,
              f"{register.qualified} wrote {pattern:#010x}, read {value:#010x}, expected {pattern & writable:#010x}")
    dev.write(register.qualified, register.reset)
    check(dev.read(register.qualified) == register.reset, f"{register.qualified} not back at reset")
    return len(patterns)


def case_regmap_rw_fields(bench):
    """All ones, all zeros and a walking one through every RW register that does not act."""
    dev = bench.dev
    # MATTE writes during matte frames have a case of their own
    wait_register(bench, "output.STATUS", lambda value: value & 1, 300e-6, "a buffer shown")
    stop_jobs(bench)
    control = reg(bench, "core.CONTROL")
    swept = [r for r in bench.map.registers if r.access == "RW" and not r.acts and r is not control]
    writes = 0
    for register in swept:
        writes += sweep_register(bench, register)
    writes += sweep_register(bench, control)
    dev.write("core.CONTROL", 1)
    wait_jobs(bench, 2, 200e-6)
    expect_clean(bench, "after the sweep")
    check(reg(bench, "output.STANDARD") not in swept, "the sweep wrote output STANDARD")
    in_use = reg(bench, "output.STATUS").decode(dev.read("output.STATUS"))["standard"]
    line = bench.status()[0]["line_length"]
    check(in_use == 0 and line == bench.h_total,
          f"after the sweep output STATUS shows standard {in_use}, the decoder's line is {line} samples")
    return f"{len(swept) + 1} RW registers, {writes} writes read back, output still 1080p60"


def case_regmap_ro_writes(bench):
    """A write of all ones to every RO register changes nothing."""
    from vpuctl import device
    dev = bench.dev
    divider = dev.read("I2C_DIVIDER")
    steady = {"BUS_STATUS", "I2C_STATUS", "I2C_READ_DATA"}
    read_only = [r for r in bench.map.registers if r.access == "RO"]
    for register in read_only:
        name = register.qualified
        try:
            dev.write(name, 0)
        except device.DeviceError as error:
            raise CaseFailure(f"{name}: refusal of an RO write raised DeviceError, not before sending: {error}")
        except Exception:
            pass
        else:
            raise CaseFailure(f"{name}: write to an RO register without force was sent")
        before_ns = bench.now_ns()
        before = dev.read(name)
        status = dev.raw_write(register.address, 0xFFFFFFFF)
        check(status == 0, f"{name}: write answered {status}")
        after = dev.read(name)
        elapsed = (bench.now_ns() - before_ns) * 1e-9
        if register.kind == "static":
            check(after == before == register.reset, f"{name}: {before:#010x} then {after:#010x}")
        elif register.live == "counter":
            bound = elapsed / bench.event_period(register.events, divider) + 1
            check(before <= after <= before + bound, f"{name}: {before} then {after} after the write")
        else:
            check(not after & ~register.readable, f"{name}: {after:#010x} outside its fields after the write")
            if register.base_name in steady or register.base_name == "TRACE_STATUS" or \
                    register.qualified == "memory.STATUS":
                check(after == before, f"{name}: {before:#010x} then {after:#010x} after the write")
    return f"{len(read_only)} RO registers written with all ones"


def case_output_matte_midframe(bench):
    """MATTE written during matte frames is taken at the next frame start."""
    dev = bench.dev
    stop_jobs(bench)
    check(not dev.read("output.STATUS") & 1, "a buffer is shown, so the output sends no matte")
    for value in (0x206080, 0x806040, 0x50A0A0, 0x30C050, 0x108080):
        dev.write("output.MATTE", value)
        bench.run_us(bench.output_frame_s() * 3e6)
    dev.write("core.CONTROL", 1)
    wait_jobs(bench, 3, 300e-6)
    expect_clean(bench, "after five MATTE writes during matte frames")
    return "five MATTE writes, each during a matte frame"


# OUTPUT STANDARD

def standard_wait_s(bench):
    return 5 * bench.output_frame_s(1)


def take_standard(bench, code):
    """Set the output standard with the tool, then let the decoder see two whole frames of it."""
    dev = bench.dev
    dev.set_standard(code, timeout_s=standard_wait_s(bench))
    name = dev.standard_name(code)
    in_use = reg(bench, "output.STATUS").decode(dev.read("output.STATUS"))["standard"]
    check(in_use == code, f"{name}: the tool returned while output STATUS showed standard {in_use}")
    check(dev.read("output.STANDARD") == code, f"{name}: STANDARD reads {dev.read('output.STANDARD')}")
    pairs = bench.status()[0]
    frames, checked = pairs["output_frames"], pairs["frames_checked"]
    deadline = bench.now_ns() + 4 * bench.output_frame_s(1) * 1e9
    while bench.status()[0]["output_frames"] < frames + 2:
        check(bench.now_ns() < deadline, f"{name}: the decoder ended fewer than 2 frames in 4 frame periods")
        bench.run_us(bench.output_frame_s(1) * 0.25e6)
    pairs = bench.status()[0]
    wanted = bench.h_total_50 if code else bench.h_total
    check(pairs["line_length"] == wanted, f"{name}: the decoder's line is {pairs['line_length']} samples, "
          f"expected {wanted}")
    check(pairs["frames_checked"] > checked, f"{name}: no frame checked")
    expect_clean(bench, f"in {name}")
    return pairs["line_length"]


def case_regmap_standard(bench):
    """STANDARD written with its two codes only, each waited for, and codes 2 and 3 ignored."""
    from vpuctl import packets
    dev = bench.dev
    standard = reg(bench, "output.STANDARD")
    check(standard.acts and standard.power_on_only, "output STANDARD is not marked acts and power_on_only")
    status_register = reg(bench, "output.STATUS")
    notes = []
    # Each ignored code would flip the standard just set if its low bit were taken
    for code, ignored in ((1, 2), (0, 3)):
        line = take_standard(bench, code)
        status = dev.raw_write(standard.address, ignored)
        check(status == packets.OK, f"STANDARD write of {ignored} answered {status}")
        check(dev.read(standard) == code, f"STANDARD write of {ignored} over {code}: reads {dev.read(standard)}")
        bench.run_us(2 * bench.output_frame_s(1) * 1e6)
        in_use = status_register.decode(dev.read(status_register))["standard"]
        check(in_use == code, f"STATUS shows standard {in_use} after the write of {ignored}")
        check(bench.status()[0]["line_length"] == line, f"the decoder's line changed after the write of {ignored}")
        notes.append(f"{dev.standard_name(code)} in lines of {line}, code {ignored} ignored")
    expect_clean(bench, "after the standard changes")
    return ", then ".join(notes)


def send_batch(bench, requests, reply_length):
    link = bench.link
    link.write(b"".join(requests))
    want = reply_length * len(requests)
    got = b""
    deadline = bench.now_ns() + 5_000_000
    while len(got) < want:
        got += link.read(want - len(got), 200e-6)
        check(bench.now_ns() < deadline or len(got) == want, f"{len(got)} of {want} reply bytes")
    return [got[i:i + reply_length] for i in range(0, want, reply_length)]


def case_regmap_bad_addresses(bench):
    """Every empty address of domains 0 to 4, and some of 5 to 15, answers BAD_ADDRESS."""
    from vpuctl import packets
    dev = bench.dev
    empty = [(domain << 12) | offset for domain in range(5) for offset in range(4096)
             if (domain << 12) | offset not in bench.map.by_address]
    for start in range(0, len(empty), 128):
        batch = empty[start:start + 128]
        for address, reply in zip(batch, send_batch(bench, [packets.reg_read(a) for a in batch], 6)):
            check(reply == bytes([0x82, packets.BAD_ADDRESS, 0, 0, 0, 0]),
                  f"read of 0x{address:04x} answered {reply.hex()}")
        for address, reply in zip(batch, send_batch(bench, [packets.reg_write(a, 0xFFFFFFFF) for a in batch], 2)):
            check(reply == bytes([0x81, packets.BAD_ADDRESS]), f"write of 0x{address:04x} answered {reply.hex()}")
    check(dev.read("ID") == bench.map.id, "ID after the sweep")

    others = [0x5000, 0x5FFF, 0x6123, 0x7007, 0x8000, 0x9ABC, 0xA001, 0xBFFF, 0xC100, 0xD3D3, 0xE000, 0xFFFF]
    for address in others:
        status, data = dev.raw_read(address)
        check(status == packets.BAD_ADDRESS and data == 0, f"read of 0x{address:04x}: status {status} data {data:#x}")
        status = dev.raw_write(address, 0xFFFFFFFF)
        check(status == packets.BAD_ADDRESS, f"write of 0x{address:04x}: status {status}")

    for register in bench.map.registers:
        if register.kind == "static":
            value = dev.read(register.qualified)
            check(value == register.reset, f"{register.qualified} reads {value:#010x} after the sweep")
    return f"{len(empty)} empty addresses of domains 0 to 4 read and written, {len(others)} of domains 5 to 15"


# SOFT_RESET

def soft_reset_case(domain):
    def case(bench):
        dev = bench.dev
        scratch = f"{domain}.SCRATCH"
        address = reg(bench, scratch).address
        if domain == "output":
            take_standard(bench, 1)
        dev.write(scratch, 0x5A5A0000 | address)
        check(dev.read(scratch) == 0x5A5A0000 | address, f"{scratch} before the reset")
        statics = [r for r in bench.map.domain_registers(domain) if r.kind == "static"]
        kept = {r.qualified: dev.read(r.qualified) for r in statics if r.power_on_only}
        jobs = dev.read("JOBS") if domain != "core" else None
        timeouts = dev.read("TIMEOUTS")

        dev.write_fields("SOFT_RESET", **{domain: 1})
        from vpuctl import packets
        read_message = expect_error(lambda: dev.read(scratch), packets.TIMEOUT, (scratch, "TIMEOUT"))
        expect_error(lambda: dev.write(scratch, 1), packets.TIMEOUT, (scratch, "TIMEOUT"))
        check(f"{address:04x}" in read_message.lower(), f"message has no address: {read_message}")
        check(dev.read("TIMEOUTS") == timeouts + 2, "TIMEOUTS did not count both accesses")
        bench.run_us(5)

        dev.write("SOFT_RESET", 0)
        if domain == "output":
            in_use = reg(bench, "output.STATUS").decode(dev.read("output.STATUS"))["standard"]
            check(in_use == 1, f"output STATUS shows standard {in_use} at the release, 1080p50 was in use")
        for register in statics:
            value = dev.read(register.qualified)
            wanted = kept.get(register.qualified, register.reset)
            rule = "kept through the reset" if register.power_on_only else "reset"
            check(value == wanted, f"{register.qualified} reads {value:#010x} after the reset, {rule} "
                  f"{wanted:#010x}")
        check(dev.read("BUS_STATUS") == 0, "BUS_STATUS after the release")
        if domain == "capture":
            wait_register(bench, "capture.STATUS", lambda value: value & 1, 200e-6, "capture lock")
        frames = bench.frames_checked()
        wait_jobs(bench, 3, 300e-6)
        bench.run_us(bench.output_frame_s() * 3e6)
        check(bench.frames_checked() > frames, "no frame checked after the release")
        if jobs is not None:
            check(dev.read("JOBS") > jobs, "JOBS did not grow")
        expect_clean(bench, f"after the {domain} reset")
        kept_text = ""
        if domain == "output":
            line = take_standard(bench, 1)
            take_standard(bench, 0)
            kept_text = f", 1080p50 kept (lines of {line}) and set back to 1080p60"
        return f"TIMEOUT while held ({read_message}), {len(statics)} static registers at their rule after " \
               f"release{kept_text}, video continues"
    return case


# MEMORY (H2)

def spare_area(bench, channel):
    """A 4K-word area below the channel's last block that no region uses."""
    layout = bench.layout
    used = 0
    for name, region in layout.regions.items():
        if region["channel"] == channel:
            used = max(used, layout.base(name, region["count"] - 1) + layout.size(name))
    spare = layout.channel_words - 0x2000
    check(spare >= used, f"channel {channel} used up to 0x{used:x}")
    return spare


def case_memory_blocks(bench):
    dev = bench.dev
    rng = random.Random(11)
    done = []
    for channel in ("A", "B"):
        last = bench.layout.channel_words - bench.layout.block_words
        spare = spare_area(bench, channel)
        for address, count in ((last, 256), (spare + 0x37, 700), (spare + 0x400, 1)):
            words = [rng.getrandbits(32) for _ in range(count)]
            dev.mem_write(channel, address, words)
            back = dev.mem_read(channel, address, count)
            check(back == words, f"{channel} 0x{address:06x}: {count} words read back differ")
            peeked = bench.peek(channel, address, count)
            check(peeked == words, f"peek {channel} 0x{address:06x} {count} differs from what was written")
            done.append(f"{channel} 0x{address:06x}+{count}")
    expect_clean(bench, "after the blocks")
    return "written, read and peeked: " + ", ".join(done)


def case_memory_layers(bench):
    """Layers loaded over the link at a raster whose lines are shorter than their strides."""
    dev = bench.dev
    layout = bench.layout
    stride = layout.sizes["GFX_STRIDE"]
    row_words = layout.row_words("graphics_plane")
    check(row_words < stride and bench.h_active // 2 < layout.sizes["LINE_STRIDE"],
          f"raster {bench.h_active}x{bench.v_active} has no line padding")
    base = layout.base("graphics_plane", 0)
    sentinel = [0xA5000000 | index for index in range(layout.size("graphics_plane"))]
    dev.mem_write("A", base, sentinel)

    frames = bench.frames_checked()
    indices = load_layers(bench)
    wait_jobs(bench, 3, 300e-6)
    bench.run_us(bench.output_frame_s() * 4e6)
    after = bench.frames_checked()
    check(after > frames, f"frames checked {frames} then {after}")
    expect_clean(bench, "with the layers on")

    expected = words_of_plane(indices, bench.h_active)
    for row in range(bench.v_active):
        address = layout.row("graphics_plane", 0, row)
        check(address == base + row * stride, f"row {row} at 0x{address:x}")
        peeked = bench.peek("A", address, stride)
        check(peeked[:row_words] == expected[row], f"graphics row {row} differs in SDRAM")
        padding = sentinel[address - base + row_words:address - base + stride]
        check(peeked[row_words:] == padding, f"padding words after row {row} were written")
    return f"frames checked {frames} to {after}, {bench.v_active} rows of {row_words} words at stride {stride}, " \
           f"padding untouched"


# FRAME DUMP (H4)

def case_frame_dump(bench):
    from vpuctl import device
    dev = bench.dev
    load_layers(bench)
    wait_jobs(bench, 3, 300e-6)
    frame = dev.dump_frame()
    check(len(frame.words) == bench.v_active and all(len(row) == bench.h_active // 2 for row in frame.words),
          "frame shape")
    check(dev.read("core.CONTROL") == 1, "core CONTROL not restored")
    f0_seq = reg(bench, "LAST_JOB").field("f0_seq").get(frame.last_job)
    expected = [int(token, 16) for token in bench.command(f"expected {f0_seq}").split()]
    flat = [word for row in frame.words for word in row]
    check(len(expected) == len(flat), f"expected gave {len(expected)} words, the dump {len(flat)}")
    differ = [index for index, (a, b) in enumerate(zip(flat, expected)) if a != b]
    check(not differ, f"dump of f0 seq {f0_seq} differs in {len(differ)} words, first at row "
          f"{differ[0] // (bench.h_active // 2) if differ else 0}")

    yuv = os.path.join(bench.folder, "frame.yuv")
    ppm = os.path.join(bench.folder, "frame.ppm")
    device.write_yuv(frame, yuv)
    device.write_ppm(frame, ppm)
    with open(yuv, "rb") as source:
        check(source.read() == b"".join(word.to_bytes(4, "big") for word in flat), "YUV file")
    with open(ppm, "rb") as source:
        image = source.read()
    header = f"P6\n{bench.h_active} {bench.v_active}\n255\n".encode()
    check(image.startswith(header), f"PPM header {image[:20]!r}")
    pixels = image[len(header):]
    check(len(pixels) == bench.h_active * bench.v_active * 3, "PPM size")
    for index, word in enumerate(flat):
        y0, cb, y1, cr = word >> 24, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF
        for pixel, luma in ((2 * index, y0), (2 * index + 1, y1)):
            got = tuple(pixels[3 * pixel:3 * pixel + 3])
            check(got == viewing_rgb(luma, cb, cr), f"pixel {pixel}: PPM {got}, expected {viewing_rgb(luma, cb, cr)}")

    jobs = dev.read("JOBS")
    wait_jobs(bench, 2, 300e-6)
    expect_clean(bench, "after the dump")
    return f"f0 seq {f0_seq} buffer {frame.buffer} equal to the model's frame, CONTROL restored, JOBS past {jobs}"


def viewing_rgb(y, cb, cr):
    def clamp(value):
        return max(0, min(255, value))
    return (clamp((298 * (y - 16) + 459 * (cr - 128) + 128) >> 8),
            clamp((298 * (y - 16) - 55 * (cb - 128) - 136 * (cr - 128) + 128) >> 8),
            clamp((298 * (y - 16) + 541 * (cb - 128) + 128) >> 8))


# TRACE (H3)

def set_condition(dev, unit, pre, **fields):
    result = dev.trace_condition(unit, **fields)
    if isinstance(result, tuple):
        dev.trace_setup(unit, pre=pre, mask=result[0], value=result[1])
    else:
        dev.trace_setup(unit, pre=pre)


def case_trace_units(bench):
    dev = bench.dev
    plan = {"output": (200, {"frame_start": 1}), "capture": (1000, {"trs_error": 1}),
            "core": (500, {"job_start": 1}), "memory": (300, {"a_refresh": 1})}
    for unit, (pre, fields) in plan.items():
        set_condition(dev, unit, pre, **fields)
    for unit in plan:
        dev.trace_arm(unit)
    bench.run_us(30)
    bench.command("trs_error")
    records = {}
    for unit in plan:
        dev.trace_wait(unit, 2e-3)
    start = bench.host_clocks()
    for unit in plan:
        records[unit] = dev.trace_read(unit)
    read_clocks = bench.host_clocks() - start

    notes = []
    for unit, (pre, fields) in plan.items():
        record = records[unit]
        check(record.state == 3 and record.triggered and record.stop_cause == 0,
              f"{unit}: state {record.state} triggered {record.triggered} cause {record.stop_cause}")
        check(record.held == 2048 and record.first_valid == 0 and not record.invalid,
              f"{unit}: held {record.held}, invalid {sorted(record.invalid)}")
        check(record.trigger_index == pre, f"{unit}: trigger index {record.trigger_index}, PRE {pre}")
        for name, value in fields.items():
            check(record.field(pre, name) == value, f"{unit}: {name} not {value} at index PRE")
        check_vcd(bench, record, os.path.join(bench.folder, f"{unit}.vcd"))

    output = records["output"]
    starts = [index for index in range(2048) if output.field(index, "frame_start")]
    spacing = {b - a for a, b in zip(starts, starts[1:])}
    check(len(starts) >= 2 and spacing == {bench.output_frame_clocks},
          f"frame starts at {starts}, spacing {spacing}, expected {bench.output_frame_clocks}")
    notes.append(f"frame starts {starts} ({bench.output_frame_clocks} clocks apart)")
    check(not records["capture"].field(pre_of(plan, "capture") - 1, "trs_error"), "capture: TRS error before PRE")
    expect_clean(bench, "after the trace")
    rate = TRACE_BYTES / (read_clocks / HOST_HZ) / 1e6
    return "; ".join(notes) + f"; four reads {read_clocks} host clocks ({rate:.2f} MB/s)"


def pre_of(plan, unit):
    return plan[unit][0]


def case_trace_early_stop(bench):
    dev = bench.dev
    set_condition(dev, "output", 100, line=0)
    dev.trace_arm("output")
    bench.run_us(8)
    dev.trace_stop("output")
    dev.trace_wait("output", 100e-6)
    record = dev.trace_read("output")
    check(record.state == 3 and not record.triggered and record.stop_cause == 1,
          f"state {record.state} triggered {record.triggered} cause {record.stop_cause}")
    check(0 < record.held < 2048, f"held {record.held}")
    check(record.first_valid == 2048 - record.held, f"first_valid {record.first_valid}")
    previous = None
    for index in range(record.first_valid, 2048):
        position = (record.field(index, "line") - 1) * (bench.h_total // 2) + record.field(index, "clock")
        if previous is not None:
            check(position == (previous + 1) % bench.output_frame_clocks,
                  f"output sample {index} not one clock after the one before")
        previous = position
    vcd = check_vcd(bench, record, os.path.join(bench.folder, "early.vcd"))
    expect_clean(bench, "after the early stop")
    return f"{record.held} samples held, VCD from index {record.first_valid} ({len(vcd['changes'])} changes)"


def case_trace_arm_refused_loss(bench):
    dev = bench.dev
    status = dev.read("TRACE_STATUS[capture]")
    lost_input(bench)
    message = expect_error(lambda: dev.trace_arm("capture"), None, ("capture",))
    check(dev.read("TRACE_STATUS[capture]") == status, "capture TRACE_STATUS changed by the refused ARM")
    bench.disconnect()
    output = cli_expect(bench, 1, "trace", "arm", "capture")
    bench.reopen()
    returned_input(bench)
    dev = bench.dev
    dev.trace_trigger("capture")
    dev.trace_wait("capture", 200e-6)
    expect_clean(bench, "after the return")
    return f"refused: {message}; CLI: {output.strip().splitlines()[-1] if output.strip() else ''}"


def case_trace_arm_refused_reset(bench):
    dev = bench.dev
    status = dev.read("TRACE_STATUS[output]")
    dev.write_fields("SOFT_RESET", output=1)
    message = expect_error(lambda: dev.trace_arm("output"), None, ("output",))
    check(dev.read("TRACE_STATUS[output]") == status, "output TRACE_STATUS changed by the refused ARM")
    bench.disconnect()
    output = cli_expect(bench, 1, "trace", "arm", "output")
    bench.reopen()
    dev = bench.dev
    dev.write("SOFT_RESET", 0)
    dev.trace_trigger("output")
    dev.trace_wait("output", 200e-6)
    check(dev.trace_read("output").held == 2048, "no whole record after the release")
    bench.run_us(bench.output_frame_s() * 3e6)
    expect_clean(bench, "after the release")
    return f"refused: {message}; CLI: {output.strip().splitlines()[-1] if output.strip() else ''}"


def case_trace_capture_clock_loss(bench):
    dev = bench.dev
    set_condition(dev, "capture", 1024, trs_error=1)
    dev.trace_arm("capture")
    bench.run_us(40)
    lost_input(bench)
    dev.trace_wait("capture", 100e-6)
    status = reg(bench, "TRACE_STATUS[capture]")
    value = dev.read("TRACE_STATUS[capture]")
    check(status.field("stop_cause").get(value) == 3, f"TRACE_STATUS 0x{value:08x}, stop cause not clock stopped")
    bench.command("input return")
    wait_register(bench, "core.STATUS", lambda word: not word & 1, 200e-6, "input return")
    record = dev.trace_read("capture")
    check(record.stop_cause == 3 and record.held == 2048, f"cause {record.stop_cause}, held {record.held}")
    check(record.invalid == {0, 1, 2}, f"invalid {sorted(record.invalid)}")
    check(not any(record.valid(index) for index in (0, 1, 2)) and record.valid(3), "valid() of indices 0 to 3")
    check_vcd(bench, record, os.path.join(bench.folder, "capture.vcd"))
    wait_register(bench, "capture.STATUS", lambda word: word & 1, 200e-6, "capture lock")
    expect_clean(bench, "after the return")
    return f"cause clock stopped, indices 0 to 2 invalid in the record and the VCD"


# I2C

I2C_SCRIPT = """
# chip 0x2D: pointer 0x10, three registers, then read them back
start write 0x5A
write 0x10
write 0xC1
write 0x52
write 0x3E stop
start write 0x5A
write 0x10
start write 0x5B
read expect 0xC1
read expect 0x52
read nack stop expect 0x3E
"""

I2C_NACK = """
start write 0x40 stop   # no chip at 0x20
"""


def case_i2c(bench):
    from vpuctl import i2c
    dev = bench.dev
    errors = dev.read("I2C_ERRORS")
    results = i2c.run_script(dev, I2C_SCRIPT)
    check(len(results) == 11, f"{len(results)} results for 11 command lines")
    for result in results:
        check(not result.errors, f"line {result.line} ({result.text}): {', '.join(result.errors)}")
    read_bytes = [result.byte for result in results if result.byte is not None]
    check(read_bytes == [0xC1, 0x52, 0x3E], f"bytes read {read_bytes}")
    for register, value in ((0x10, 0xC1), (0x11, 0x52), (0x12, 0x3E)):
        got = int(bench.command(f"i2c {register:#x}").split()[-1], 0)
        check(got == value, f"chip register 0x{register:02x} holds 0x{got:02x}, expected 0x{value:02x}")
    check(dev.read("I2C_ERRORS") == errors, "I2C_ERRORS grew on the good script")

    try:
        nack_results = i2c.run_script(dev, I2C_NACK)
        nack_text = "\n".join(str(result) for result in nack_results)
    except Exception as error:
        nack_text = str(error)
    check("nack" in nack_text.lower(), f"NACK not reported: {nack_text}")
    check(dev.read("I2C_ERRORS") == errors + 1, "I2C_ERRORS after the NACK")

    script = os.path.join(bench.folder, "nack.i2c")
    with open(script, "w") as out:
        out.write(I2C_NACK)
    bench.disconnect()
    output = cli_expect(bench, 1, "i2c", "run", script)
    check("nack" in output.lower(), f"CLI did not report the NACK: {output}")
    bench.reopen()
    expect_clean(bench, "after the scripts")
    return f"3 chip registers written and read back, NACK reported: {nack_text.strip().splitlines()[-1]}"


# ERRORS

class Forward:
    """Transport that passes everything to another, for wrappers that change writes."""

    def __init__(self, inner):
        self.inner = inner
        self.latency_s = inner.latency_s

    def write(self, data):
        return self.inner.write(data)

    def read(self, count, timeout_s):
        return self.inner.read(count, timeout_s)

    def now_s(self):
        return self.inner.now_s()

    def close(self):
        self.inner.close()

    def bench(self, command):
        return self.inner.bench(command)


class Hook(Forward):
    """Transport that lets a case change the next request."""

    def __init__(self, inner):
        super().__init__(inner)
        self.on_write = None

    def write(self, data):
        hook, self.on_write = self.on_write, None
        if hook:
            return hook(self.inner, bytes(data))
        return self.inner.write(data)


def phantom_map(bench):
    """The map with one core register that the design does not have."""
    import copy
    data = copy.deepcopy(bench.map.data)
    free = next(offset for offset in range(0xFFF, 0, -1) if (3 << 12) | offset not in bench.map.by_address)
    data["registers"].append({"domain": "core", "table": "core", "address": free, "name": "PHANTOM",
                              "access": "RW", "kind": "static", "reset": 0, "fields": {"value": "31:0"}})
    return regmap.Map(data), (3 << 12) | free


def case_errors(bench):
    from vpuctl import device, packets, transport
    dev = bench.dev
    notes = []

    # TIMEOUT
    dev.write_fields("SOFT_RESET", core=1)
    message = expect_error(lambda: dev.read("core.SCRATCH"), packets.TIMEOUT,
                           ("register read", "core.SCRATCH", "TIMEOUT"))
    notes.append(message)
    dev.write("SOFT_RESET", 0)
    check(dev.read("core.SCRATCH") == 0, "core SCRATCH after the release")

    # PORT_CLOSED
    spare = spare_area(bench, "B")
    dev.write_fields("SOFT_RESET", memory=1)
    message = expect_error(lambda: dev.mem_read("B", spare, 16), packets.PORT_CLOSED,
                           ("memory read", "B", f"{spare:x}", "PORT_CLOSED"))
    notes.append(message)
    expect_error(lambda: dev.mem_write("B", spare, [1] * 16), packets.PORT_CLOSED, ("memory write", "PORT_CLOSED"))
    dev.write("SOFT_RESET", 0)
    dev.mem_write("B", spare, list(range(16)))
    check(dev.mem_read("B", spare, 16) == list(range(16)), "port B after the release")

    # BAD_ADDRESS
    the_map, address = phantom_map(bench)
    phantom = bench.device(the_map=the_map, journal=os.path.join(bench.folder, "journal-phantom"))
    message = expect_error(lambda: phantom.read("PHANTOM"), packets.BAD_ADDRESS,
                           ("register read", "PHANTOM", f"{address:04x}", "BAD_ADDRESS"))
    notes.append(message)

    # NOT_STOPPED: an ARM slipped in ahead of the tool's trace read
    set_condition(dev, "output", 100, line=0)
    dev.trace_trigger("output")
    dev.trace_wait("output", 200e-6)
    hook = Hook(bench.link)
    hooked = bench.device(link=hook, journal=os.path.join(bench.folder, "journal-hook"))
    arm_address = reg(bench, "TRACE_CONTROL[output]").address
    set_condition(dev, "output", 100, line=0)

    def arm_first(inner, data):
        if data[0] == 0x05:
            inner.write(packets.reg_write(arm_address, 1))
            reply = b""
            while len(reply) < 2:
                reply += inner.read(2 - len(reply), 100e-6)
            check(reply == b"\x81\x00", f"slipped ARM answered {reply.hex()}")
        else:
            hook.on_write = arm_first
        return inner.write(data)

    hook.on_write = arm_first
    message = expect_error(lambda: hooked.trace_read("output"), packets.NOT_STOPPED,
                           ("trace read", "output", "NOT_STOPPED"))
    notes.append(message)
    dev.trace_stop("output")

    # BAD_OPCODE: the request replaced by one byte that is no opcode. The
    # tool takes the 0xFF reply as a link out of step, which is also accepted.
    hook.on_write = lambda inner, data: inner.write(b"\x42")
    try:
        hooked.read("core.SCRATCH")
    except device.DeviceError as error:
        check(error.status == packets.BAD_OPCODE, f"BAD_OPCODE reported as status {error.status}: {error}")
        message = str(error)
    except (transport.LinkError, packets.ReplyError) as error:
        message = str(error)
        check("0xff" in message.lower(), f"message does not name the 0xFF reply: {message}")
    else:
        raise CaseFailure("no error for a reply 0xFF 0x03")
    scratch = reg(bench, "core.SCRATCH").address
    check(f"core.SCRATCH (0x{scratch:04x})" in message, f"message names no request: {message}")
    notes.append(message)
    check(dev.read("ID") == bench.map.id, "link out of step after BAD_OPCODE")
    expect_clean(bench, "after the errors")
    return " | ".join(notes)


# RECOVERY (H1)

class Cut(Forward):
    """Transport that forwards only the first keep bytes of the next request with the given opcode, then fails."""

    def __init__(self, inner):
        super().__init__(inner)
        self.keep = None
        self.opcode = None
        self.cut = False

    def write(self, data):
        from vpuctl import transport
        if self.cut:
            raise transport.LinkError("link already cut")
        if self.keep is None or data[0] != self.opcode:
            return self.inner.write(data)
        if len(data) > self.keep:
            self.inner.write(bytes(data[:self.keep]))
            self.cut = True
            raise transport.LinkError(f"cut after {self.keep} bytes")
        self.keep -= len(data)
        return self.inner.write(data)


def cut_and_recover(bench, opcode, keep, request):
    """Run request on a device whose link is cut after keep bytes of the packet; recover on a new link."""
    cut = Cut(bench.link)
    device = bench.device(link=cut, recover=False)
    cut.keep, cut.opcode = keep, opcode
    try:
        request(device)
    except Exception as error:
        if not cut.cut:
            raise CaseFailure(f"request failed before the cut: {error!r}")
    else:
        raise CaseFailure(f"request with {keep} bytes sent did not fail")
    check(cut.cut, "the link was never cut")
    check(os.path.exists(bench.journal) and os.path.getsize(bench.journal) > 0, "journal empty after the cut")
    bench.disconnect()
    bench.connect()
    bench.dev = bench.device(recover=False)
    report = bench.dev.recover()
    lines = [str(line) for line in report]
    check(bench.dev.read("ID") == bench.map.id, "ID read after recovery")
    return lines


def completed(request, keep):
    return bytes(request[:keep]) + bytes(len(request) - keep)


def report_line(lines, keep, length):
    """The report's line for a cut after keep of length bytes."""
    for line in lines:
        match = re.search(r"(\d+)(?: to (\d+))? of (\d+) bytes arrived: (.*)", line)
        if match and int(match.group(3)) == length and \
                int(match.group(1)) <= keep <= int(match.group(2) or match.group(1)):
            return match.group(4)
    raise CaseFailure(f"report has no line for {keep} of {length} bytes: {lines}")


def case_recover_register_write(bench):
    from vpuctl import packets
    dev = bench.dev
    target = reg(bench, "core.SCRATCH")
    data = 0x12345678
    request = packets.reg_write(target.address, data)
    notes = []
    for keep in (1, 2, 3, 5, 6):
        dev.write("core.SCRATCH", 0x0BADF00D)
        lines = cut_and_recover(bench, request[0], keep, lambda device: device.write("core.SCRATCH", data))
        dev = bench.dev
        done = completed(request, keep)
        address, value = int.from_bytes(done[1:3], "big"), int.from_bytes(done[3:7], "big")
        hit = bench.map.by_address.get(address)
        line = report_line(lines, keep, len(request))
        effect = "is RO" if hit is not None and hit.access == "RO" else f"= 0x{value:08x}"
        check(f"(0x{address:04x})" in line and effect in line,
              f"cut at {keep}: report says {line!r}, expected 0x{address:04x} {effect}")
        check(dev.read("core.SCRATCH") == data, f"cut at {keep}: SCRATCH not repeated")
        if hit is not None and hit.access == "RW" and hit is not target:
            check(dev.read(hit.qualified) == value & hit.writable,
                  f"cut at {keep}: the zeros' write of {hit.qualified} not seen")
            notes.append(f"{keep}: {hit.qualified} = 0x{value:08x}")
            dev.write(hit.qualified, hit.reset)
        else:
            notes.append(f"{keep}: {hit.qualified if hit else hex(address)} = 0x{value:08x}")

    # a device opened on a journal with a pending request recovers by itself
    dev.write("core.SCRATCH", 0x0BADF00D)
    cut = Cut(bench.link)
    device = bench.device(link=cut, recover=False)
    cut.keep, cut.opcode = 4, request[0]
    try:
        device.write("core.SCRATCH", data)
    except Exception:
        check(cut.cut, "request failed before the cut")
    bench.disconnect()
    bench.reopen()
    check(bench.dev.read("core.SCRATCH") == data, "SCRATCH not repeated by the recovery at open")
    pending = open(bench.journal).read() if os.path.exists(bench.journal) else ""
    check(not pending.strip(), f"journal not empty after the recovery at open: {pending[:200]}")
    notes.append("4: recovered at open")

    wait_jobs(bench, 2, 300e-6)
    expect_clean(bench, "after the recoveries")
    return "zeros wrote " + ", ".join(notes)


def case_recover_memory_write(bench):
    from vpuctl import packets
    # A cut after the opcode writes one zero word at A 0, inside field slot 0.
    # The input is held lost, so no job reads a field stored before it.
    lost_input(bench)
    rng = random.Random(5)
    address = spare_area(bench, "B") + 0x100
    notes = []
    for keep in (1, 3, 6, 7 + 4 * 100 + 2, 1030):
        words = [rng.getrandbits(32) | 0x01010101 for _ in range(256)]
        request = packets.mem_write(1, address, words)
        done = completed(request, keep)
        target, count = int.from_bytes(done[1:5], "big"), int.from_bytes(done[5:7], "big")
        channel, word = "AB"[target >> 24 & 1], target & 0xFFFFFF
        before = bench.peek(channel, word, 1)[0]
        lines = cut_and_recover(bench, request[0], keep, lambda device: device.mem_write("B", address, words))
        line = report_line(lines, keep, len(request))
        effect = f"{count + 1} zero word" if keep < 8 else "zeros"
        check(f"{channel} 0x{word:06x}" in line and effect in line,
              f"cut at {keep}: report says {line!r}, expected {effect} at {channel} 0x{word:06x}")
        check(bench.peek("B", address, 256) == words, f"cut at {keep}: words not repeated")
        if (channel, word) != ("B", address):
            check(bench.peek(channel, word, 1)[0] == 0,
                  f"cut at {keep}: the zeros' word {channel} 0x{word:06x} not 0 (was 0x{before:08x})")
        notes.append(f"{keep}: {channel} 0x{word:06x} {count + 1} words")
    returned_input(bench)
    wait_jobs(bench, 3, 400e-6)
    expect_clean(bench, "after the recoveries")
    return "zeros wrote " + ", ".join(notes)


def case_recover_trace_read(bench):
    from vpuctl import packets
    dev = bench.dev
    dev.trace_trigger("output")
    dev.trace_wait("output", 200e-6)
    first = dev.trace_read("output").samples
    notes = []
    for keep in (1, 2, 4, 5):
        lines = cut_and_recover(bench, packets.trace_read(bench.map.probe("output").unit, 0, 2048)[0], keep,
                                lambda device: device.trace_read("output"))
        check(any(line.startswith("pending: trace read output") for line in lines),
              f"cut at {keep}: the trace read is not pending: {lines}")
        check(any("writes nothing" in line for line in lines), f"cut at {keep}: report claims a write: {lines}")
        again = bench.dev.trace_read("output").samples
        check(again == first, f"cut at {keep}: samples read again differ")
        notes.append(str(keep))
    expect_clean(bench, "after the recoveries")
    return f"cut after {', '.join(notes)} bytes, samples equal after each recovery"


# COMMAND LINE

def case_cli(bench):
    dev = bench.dev
    folder = bench.folder
    spare = spare_area(bench, "B")
    words = [(index * 0x01020304 + 0x11) & 0xFFFFFFFF for index in range(300)]
    indices, palette, cells, font = layer_content(bench, 9)
    files = {}

    def write_file(name, data):
        files[name] = os.path.join(folder, name)
        with open(files[name], "wb") as out:
            out.write(data)

    write_file("words.bin", b"".join(word.to_bytes(4, "big") for word in words))
    write_file("odd.bin", b"\x00" * 5)
    write_file("palette.bin", b"".join(entry.to_bytes(4, "big") for entry in palette))
    write_file("cells.bin", b"".join(cell.to_bytes(4, "big") for cell in cells))
    write_file("font.bin", font)
    write_file("plane.bin", indices)
    write_file("short.bin", bytes(1000))
    with open(os.path.join(folder, "good.i2c"), "w") as out:
        out.write("start write 0x5A\nwrite 0x20\nwrite 0x77 stop\n")
    bench.disconnect()

    output = cli_expect(bench, 0, "id")
    check("56505531" in output.lower(), f"id: {output}")
    cli_expect(bench, 0, "write", "core.SCRATCH", "0x1234")
    output = cli_expect(bench, 0, "read", "core.SCRATCH")
    check(re.search(r"0x0*1234\b", output, re.I), f"read: {output}")
    cli_expect(bench, 0, "write", "DI_WEIGHTS", "luma=5")
    output = cli_expect(bench, 0, "dump", "core")
    missing = [r.name for r in bench.map.domain_registers("core") if r.readable and r.name not in output]
    check(not missing, f"dump core names no {missing[:4]}")
    cli_expect(bench, 0, "mem", "write", "B", hex(spare), files["words.bin"])
    back = os.path.join(folder, "back.bin")
    cli_expect(bench, 0, "mem", "read", "B", hex(spare), "300", back)
    with open(back, "rb") as source:
        check(source.read() == open(files["words.bin"], "rb").read(), "mem read file")
    cli_expect(bench, 2, "mem", "write", "A", hex(spare), files["odd.bin"])
    cli_expect(bench, 2, "load", "palette", files["short.bin"])
    cli_expect(bench, 2, "read", "NO_SUCH_REGISTER")
    cli_expect(bench, 0, "load", "palette", files["palette.bin"])
    cli_expect(bench, 0, "load", "cells", files["cells.bin"])
    cli_expect(bench, 0, "load", "font", files["font.bin"])
    cli_expect(bench, 0, "load", "plane", "0", files["plane.bin"])
    cli_expect(bench, 0, "write", "GFX_CONTROL", "enable=1")
    cli_expect(bench, 0, "i2c", "run", os.path.join(folder, "good.i2c"))
    cli_expect(bench, 0, "trace", "setup", "output", "--pre", "200", "--when", "frame_start=1")
    cli_expect(bench, 0, "trace", "arm", "output")
    cli_expect(bench, 0, "trace", "wait", "output", "--timeout", "0.001")
    vcd_folder = os.path.join(folder, "vcd")
    os.makedirs(vcd_folder)
    cli_expect(bench, 0, "trace", "read", "output", "--vcd", vcd_folder)
    bench.reopen()
    dev = bench.dev
    check(dev.read("core.SCRATCH") == 0x1234, "SCRATCH after the CLI write")
    check(reg(bench, "DI_WEIGHTS").decode(dev.read("DI_WEIGHTS"))["luma"] == 5, "DI_WEIGHTS luma")
    check(bench.peek("B", spare, 300) == words, "peek after the CLI mem write")
    check(int(bench.command("i2c 0x20").split()[-1], 0) == 0x77, "chip register 0x20 after the CLI script")
    vcd = read_vcd(os.path.join(vcd_folder, "output.vcd"))
    check("frame_start" in vcd["variables"] and "trigger" in vcd["variables"], "output.vcd variables")
    wait_jobs(bench, 3, 300e-6)
    bench.disconnect()

    image = os.path.join(folder, "cli.ppm")
    raw = os.path.join(folder, "cli.yuv")
    cli_expect(bench, 0, "frame", "dump", raw, "--image", image)
    check(os.path.getsize(raw) == bench.h_active * bench.v_active * 2, "frame dump size")
    check(os.path.getsize(image) > bench.h_active * bench.v_active * 3, "PPM size")
    code, output = cli(bench, "--link", "sim:" + os.path.join(folder, "none.sock"), "id")
    check(code == 3, f"missing link: exit {code}: {output}")
    bench.reopen()
    expect_clean(bench, "after the CLI")
    return "id, read, write, dump, mem, load, frame dump, trace and i2c exit 0; bad input 2; no link 3"


def case_cli_standard(bench):
    # The link raster's source lines need not be of either family, so the
    # expected input line follows the length that capture measures
    line_register = reg(bench, "capture.INPUT_LINE")
    line = line_register.decode(bench.dev.read(line_register))
    families = {bench.h_total: (1, "1080i60 (60 Hz family, "), bench.h_total_50: (2, "1080i50 (50 Hz family, ")}
    family, head = families.get(line["length"], (0, "neither family, "))
    check(line["length"] and line["family"] == family,
          f"INPUT_LINE length {line['length']} family {line['family']}, expected family {family}")
    input_line = f"input   {head}last line {line['length']} capture clocks" + (")" if family else "")
    label = line_register.field("family").text(family)
    bench.disconnect()
    output = cli_expect(bench, 0, "standard").splitlines()
    check(output == [input_line, "output  1080p60 in use, STANDARD 1080p60"], f"standard: {output}")
    timeout = f"{standard_wait_s(bench):.6f}"
    cli_expect(bench, 0, "standard", "1080p50", "--timeout", timeout)
    output = cli_expect(bench, 0, "standard").splitlines()
    check(output == [input_line, "output  1080p50 in use, STANDARD 1080p50"], f"standard after 1080p50: {output}")
    output = cli_expect(bench, 0, "read", "INPUT_LINE", "output.STATUS", "output.STANDARD")
    for text in (f"length={line['length']} family={label}", "standard=1080P50", "code=1080P50"):
        check(text in output, f"read shows no {text}: {output}")
    cli_expect(bench, 2, "standard", "1080i50")
    cli_expect(bench, 0, "standard", "1080p60", "--timeout", timeout)
    output = cli_expect(bench, 0, "standard").splitlines()
    check(output == [input_line, "output  1080p60 in use, STANDARD 1080p60"], f"standard after 1080p60: {output}")
    bench.reopen()
    line = bench.status()[0]["line_length"]
    check(line == bench.h_total, f"the decoder's line is {line} samples after 1080p60")
    expect_clean(bench, "after the standard commands")
    return f"standard shows the input as '{input_line[8:]}' and 1080p60 out, 1080p50 set and shown in use, " \
           "1080p60 again"


# FULL SIZE

def case_full_plane_load(bench):
    dev = bench.dev
    rng = random.Random(3)
    palette = [(255 << 24) | (rng.randrange(16, 236) << 16) | (rng.randrange(16, 241) << 8) | rng.randrange(16, 241)
               for _ in range(256)]
    indices = bytes(((x >> 3) + (y >> 2) * 7) & 0xFF for y in range(bench.v_active) for x in range(bench.h_active))
    dev.load_palette(palette)
    start = bench.host_clocks()
    dev.load_plane(0, indices)
    clocks = bench.host_clocks() - start
    expected = words_of_plane(indices, bench.h_active)
    layout = bench.layout
    for row in (0, bench.v_active // 2, bench.v_active - 1):
        address = layout.row("graphics_plane", 0, row)
        check(bench.peek("A", address, len(expected[row])) == expected[row], f"graphics row {row} in SDRAM")
    frames = bench.frames_checked()
    dev.write_fields("GFX_CONTROL", enable=1, plane=0)
    wait_jobs(bench, 2, 0.2)
    bench.run_us(bench.output_frame_s() * 2e6)
    after = bench.frames_checked()
    check(after > frames, f"frames checked {frames} then {after}")
    expect_clean(bench, "with the plane on")
    return f"plane load {clocks} host clocks ({clocks / HOST_HZ * 1e3:.2f} ms) against {FULL_PLANE_CLOCKS} " \
           f"({clocks / FULL_PLANE_CLOCKS:.3f} of it), frames checked {frames} to {after}"


def case_full_trace_rate(bench):
    dev = bench.dev
    units = ("capture", "memory", "core", "output")
    for unit in units:
        dev.trace_trigger(unit)
    for unit in units:
        dev.trace_wait(unit, 2e-3)
    start = bench.host_clocks()
    records = [dev.trace_read(unit) for unit in units]
    clocks = bench.host_clocks() - start
    for unit, record in zip(units, records):
        check(record.held == 2048 and record.state == 3, f"{unit}: held {record.held} state {record.state}")
    rate = TRACE_BYTES / (clocks / HOST_HZ)
    check(abs(rate - REPLY_RATE) <= 0.05 * REPLY_RATE, f"rate {rate / 1e6:.2f} MB/s")
    expect_clean(bench, "after the reads")
    return f"four reads {clocks} host clocks ({clocks / HOST_HZ * 1e3:.3f} ms), {rate / 1e6:.2f} MB/s " \
           f"against 30 MB/s ({(rate / REPLY_RATE - 1) * 100:+.1f} %)"


CASES = {
    "regmap_reset": case_regmap_reset,
    "regmap_rw_fields": case_regmap_rw_fields,
    "regmap_ro_writes": case_regmap_ro_writes,
    "regmap_bad_addresses": case_regmap_bad_addresses,
    "regmap_standard": case_regmap_standard,
    "output_matte_midframe": case_output_matte_midframe,
    "soft_reset_capture": soft_reset_case("capture"),
    "soft_reset_memory": soft_reset_case("memory"),
    "soft_reset_core": soft_reset_case("core"),
    "soft_reset_output": soft_reset_case("output"),
    "memory_blocks": case_memory_blocks,
    "memory_layers": case_memory_layers,
    "frame_dump": case_frame_dump,
    "trace_units": case_trace_units,
    "trace_early_stop": case_trace_early_stop,
    "trace_arm_refused_loss": case_trace_arm_refused_loss,
    "trace_arm_refused_reset": case_trace_arm_refused_reset,
    "trace_capture_clock_loss": case_trace_capture_clock_loss,
    "i2c_script": case_i2c,
    "errors": case_errors,
    "recover_register_write": case_recover_register_write,
    "recover_memory_write": case_recover_memory_write,
    "recover_trace_read": case_recover_trace_read,
    "cli": case_cli,
    "cli_standard": case_cli_standard,
}

FULL_CASES = {
    "full_plane_load": case_full_plane_load,
    "full_trace_rate": case_full_trace_rate,
}


# ONE CASE IN ITS OWN PROCESS

def run_child(binary, name, seed):
    table = FULL_CASES if name in FULL_CASES else CASES
    folder = tempfile.mkdtemp(prefix=f"link-{name}-")
    os.environ["VPUCTL_JOURNAL"] = os.path.join(folder, "journal")
    os.environ["XDG_STATE_HOME"] = folder
    bench = None
    try:
        bench = Bench(binary, seed, folder)
        detail = table[name](bench)
        if bench.link is None:
            bench.reopen()
        expect_clean(bench, "at the end")
        bench.finish()
        print(f"RESULT PASS {detail}")
        return 0
    except CaseFailure as failure:
        print(f"RESULT FAIL {failure}")
    except Exception as error:
        print(f"RESULT FAIL {type(error).__name__}: {error}")
        traceback.print_exc()
    finally:
        if bench is not None:
            bench.kill()
            print(f"bench log {bench.log_path}", file=sys.stderr)
    return 1


def run_case(runner, binary, wrapper, name, seed, timeout, keep):
    label = f"{wrapper}/{name}"
    if not os.access(binary, os.X_OK):
        return label, False, f"no binary {binary}"
    command = [sys.executable, runner, "--child", name, "--binary", binary, "--seed", str(seed)]
    proc = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                            start_new_session=True)
    try:
        out, err = proc.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(proc.pid, signal.SIGKILL)
        proc.communicate()
        return label, False, f"timed out after {timeout} s"
    results = [line for line in out.splitlines() if line.startswith("RESULT ")]
    if keep:
        with open(os.path.join(keep, f"{wrapper}_{name}.log"), "w") as log:
            log.write(out + err)
    if not results:
        tail = " / ".join(err.strip().splitlines()[-3:])
        return label, False, f"no result, exit code {proc.returncode}: {tail}"
    verdict, _, detail = results[-1][7:].partition(" ")
    passed = verdict == "PASS" and proc.returncode == 0
    return label, passed, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, help="seconds for one case (600, or 14400 with --full)")
    parser.add_argument("--only", nargs="+", help="case names or patterns, with or without the wrapper set")
    parser.add_argument("--full", action="store_true", help="full-size cases on build/tb/full/Vvpu_top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--child", help=argparse.SUPPRESS)
    parser.add_argument("--binary", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.child:
        return run_child(args.binary, args.child, args.seed)

    if args.full:
        plan = [(FULL_SET, name) for name in FULL_CASES]
        timeout = args.timeout or 14400
    else:
        plan = [(wrapper, name) for wrapper in SETS for name in CASES]
        timeout = args.timeout or 600
    if args.only:
        plan = [(wrapper, name) for wrapper, name in plan
                if any(fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(f"{wrapper}/{name}", pattern)
                       for pattern in args.only)]
        if not plan:
            print(f"no case matches {' '.join(args.only)}")
            return 1
    logs = os.path.join(args.build, "runs", "link")
    os.makedirs(logs, exist_ok=True)
    runner = os.path.abspath(__file__)
    started = time.monotonic()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case, runner, os.path.join(args.build, wrapper, "Vvpu_top"), wrapper, name,
                               args.seed, timeout, logs) for wrapper, name in plan]
        for future in concurrent.futures.as_completed(futures):
            label, passed, detail = future.result()
            failed += not passed
            print(f"CASE {label} {'PASS' if passed else 'FAIL'} {detail}", flush=True)
    print(f"{len(plan) - failed} passed, {failed} failed ({time.monotonic() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
