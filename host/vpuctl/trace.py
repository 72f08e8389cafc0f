"""Trace records and their VCD files."""
from . import regmap
from .packets import TRACE_SAMPLES


def status_register(the_map=None):
    return (the_map or regmap.default_map()).lookup("TRACE_STATUS[0]")


class TraceRecord:
    def __init__(self, unit, probe, status, samples, the_map=None):
        if len(samples) != TRACE_SAMPLES:
            raise ValueError(f"a record has {TRACE_SAMPLES} samples, not {len(samples)}")
        self.unit = unit
        self.probe = probe
        self.status = status
        self.status_register = status_register(the_map)
        fields = self.status_register.decode(status)
        self.state = fields["state"]
        self.triggered = fields["triggered"]
        self.stop_cause = fields["stop_cause"]
        self.trigger_index = fields["trigger_index"]
        self.held = fields["samples"]
        self.samples = list(samples)
        self.first_valid = TRACE_SAMPLES - min(self.held, TRACE_SAMPLES)

        # The returning capture clock writes up to three samples before the loss hold stops the unit
        clock_stopped = self.status_register.field("stop_cause").values["CLOCK_STOPPED"]
        self.invalid = {0, 1, 2} if self.stop_cause == clock_stopped else set()

    @property
    def name(self):
        return self.probe.name

    @property
    def state_name(self):
        return self.status_register.field("state").text(self.state)

    @property
    def stop_cause_name(self):
        return self.status_register.field("stop_cause").text(self.stop_cause)

    def valid(self, index):
        return self.first_valid <= index < TRACE_SAMPLES and index not in self.invalid

    def field(self, index, name):
        return self.probe_field(name).get(self.samples[index])

    def probe_field(self, name):
        for field in self.probe.fields:
            if field.name == name:
                return field
        raise KeyError(f"probe {self.probe.name} has no field {name!r}")


# VCD

def _identifiers():
    number = 0
    while True:
        text, value = "", number
        while True:
            text = chr(33 + value % 94) + text
            value = value // 94 - 1
            if value < 0:
                break
        yield text
        number += 1


def _value_text(width, value, code):
    if width == 1:
        return f"{value}{code}"
    if value == "x":
        return f"bx {code}"
    return f"b{value:b} {code}"


def write_vcd(record, path):
    probe = record.probe
    period_ps = 1e6 / probe.mhz
    codes = _identifiers()
    signals = [(field.name, field.width, next(codes), field) for field in probe.fields]
    trigger_code = next(codes) if record.triggered else None
    valid_code = next(codes)

    lines = [
        f"$comment unit {probe.name} ({record.unit}), clock {probe.mhz:g} MHz, "
        f"TRACE_STATUS 0x{record.status:08x}, {record.held} samples held, "
        + (f"trigger index {record.trigger_index}, " if record.triggered else "not triggered, ")
        + f"stop cause {record.stop_cause_name} $end",
        "$timescale 1 ps $end",
        f"$scope module {probe.name} $end",
    ]
    for name, width, code, _ in signals:
        lines.append(f"$var wire {width} {code} {name} $end")
    if trigger_code:
        lines.append(f"$var wire 1 {trigger_code} trigger $end")
    lines.append(f"$var wire 1 {valid_code} valid $end")
    lines += ["$upscope $end", "$enddefinitions $end"]

    last = {}
    for index in range(record.first_valid, TRACE_SAMPLES):
        valid = record.valid(index)
        values = {}
        for name, width, code, field in signals:
            values[code] = (width, field.get(record.samples[index]) if valid else "x")
        if trigger_code:
            values[trigger_code] = (1, int(record.triggered and index == record.trigger_index))
        values[valid_code] = (1, int(valid))
        changes = [_value_text(width, value, code) for code, (width, value) in values.items()
                   if last.get(code) != value]
        if index == record.first_valid:
            lines.append(f"#{round(index * period_ps)}")
            lines += ["$dumpvars"] + changes + ["$end"]
        elif changes:
            lines.append(f"#{round(index * period_ps)}")
            lines += changes
        last.update({code: value for code, (_, value) in values.items()})

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
