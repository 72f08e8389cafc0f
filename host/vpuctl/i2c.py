"""I2C command scripts run through the I2C master."""
import re
from dataclasses import dataclass, field

from .device import DeviceError, InputError

ACTIONS = ("start", "write", "read", "nack", "stop")
BUSY_TIMEOUT_S = 0.1


@dataclass
class Step:
    line: int
    text: str
    actions: dict = field(default_factory=dict)
    expect: int | None = None
    wait_s: float | None = None


@dataclass
class Result:
    line: int
    text: str
    status: int | None = None
    byte: int | None = None
    errors: list = field(default_factory=list)
    recovered: bool = False

    @property
    def ok(self):
        return not self.errors

    def report(self):
        parts = [f"line {self.line}: {self.text}"]
        if self.recovered:
            parts.append("bus recovered first")
        if self.byte is not None:
            parts.append(f"read 0x{self.byte:02x}")
        parts += self.errors or ["ok"]
        return ", ".join(parts)


def _byte(text, number):
    try:
        value = int(text, 0)
    except ValueError:
        raise InputError(f"line {number}: {text!r} is not a byte") from None
    if not 0 <= value <= 0xFF:
        raise InputError(f"line {number}: {text} does not fit a byte")
    return value


def parse(text):
    steps = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.lower().split()
        step = Step(number, line)

        # Wait
        if words[0] == "wait":
            match = re.fullmatch(r"wait\s+(\d+(?:\.\d*)?)\s*(us|ms)", line.lower())
            if not match:
                raise InputError(f"line {number}: expected 'wait <number> us|ms', got {line!r}")
            step.wait_s = float(match.group(1)) * (1e-6 if match.group(2) == "us" else 1e-3)
            steps.append(step)
            continue

        # Command
        position = 0
        while position < len(words):
            word = words[position]
            if word == "expect":
                if "read" not in step.actions or step.expect is not None or position + 1 >= len(words):
                    raise InputError(f"line {number}: 'expect <byte>' must follow a read, once")
                step.expect = _byte(words[position + 1], number)
                position += 2
                continue
            if word not in ACTIONS:
                raise InputError(f"line {number}: unknown word {word!r} (start, write <byte>, read, "
                                 "nack, stop, expect <byte>, wait)")
            if word in step.actions:
                raise InputError(f"line {number}: {word} given twice")
            if word == "write":
                if position + 1 >= len(words):
                    raise InputError(f"line {number}: write needs a byte")
                step.actions[word] = _byte(words[position + 1], number)
                position += 2
                continue
            step.actions[word] = 1
            position += 1
        if "write" in step.actions and "read" in step.actions:
            raise InputError(f"line {number}: one command cannot both write and read")
        if "nack" in step.actions and "read" not in step.actions:
            raise InputError(f"line {number}: nack belongs to a read")
        if not set(step.actions) & {"start", "write", "read", "stop"}:
            raise InputError(f"line {number}: no start, write, read or stop")
        steps.append(step)
    return steps


def run_script(device, text, timeout_s=BUSY_TIMEOUT_S):
    steps = parse(text)
    command = device.register("core.I2C_COMMAND")
    status_register = device.register("core.I2C_STATUS")
    data_register = device.register("core.I2C_READ_DATA")
    results = []
    for step in steps:
        result = Result(step.line, step.text)
        results.append(result)
        if step.wait_s is not None:
            device.wait_s(step.wait_s)
            continue

        fields = {name: 1 for name in step.actions if name != "write"}
        if "write" in step.actions:
            fields.update(write=1, byte=step.actions["write"])
        device.write(command, command.encode(**fields))

        def idle():
            result.status = device.read(status_register)
            return not status_register.decode(result.status)["busy"]
        try:
            device.poll(f"I2C line {step.line} ({step.text})", idle, timeout_s)
        except DeviceError as error:
            raise DeviceError(f"{error}, I2C_STATUS still busy") from error
        status = status_register.decode(result.status)
        result.recovered = bool(status["recovered"])

        # Report
        if status["rejected"]:
            result.errors.append("rejected")
            continue
        if status["arbitration_lost"]:
            result.errors.append("arbitration lost")
        if status["bus_error"]:
            result.errors.append("bus error")
        if "write" in step.actions and not status["ack"] and not result.errors:
            result.errors.append("NACK to the write")
        if "read" in step.actions and not result.errors:
            result.byte = device.read_fields(data_register)["byte"]
            if step.expect is not None and result.byte != step.expect:
                result.errors.append(f"expected 0x{step.expect:02x}")
    return results
