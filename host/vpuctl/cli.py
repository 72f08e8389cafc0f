"""Command line of vpuctl."""
import argparse
import os
import re
import sys

from . import device as device_module, i2c, packets, regmap, trace
from .device import Device, DeviceError, InputError
from .packets import RequestError
from .transport import LinkError, open_link

EXIT_DEVICE, EXIT_INPUT, EXIT_LINK = 1, 2, 3


class FileProblem(Exception):
    pass


# FORMATTING

def field_text(field, value):
    label = field.text(value)
    if label is not None:
        return f"{field.name}={label}"
    if field.name == "count" or (field.width != 8 and field.width < 20):
        return f"{field.name}={value}"
    return f"{field.name}=0x{value:x}"


def register_line(register, value):
    head = f"{register.qualified} (0x{register.address:04x})"
    if isinstance(value, Exception):
        return f"{head} {value.__class__.__name__ if value.status is None else packets.STATUS_NAMES[value.status]}"
    fields = " ".join(field_text(field, field.get(value)) for field in register.fields)
    return f"{head} = 0x{value:08x}" + (f"  {fields}" if fields else "")


def number(text, what):
    try:
        return int(text, 0)
    except ValueError:
        raise InputError(f"{what} {text!r} is not a number") from None


# FILES

def read_file(path, size=None, multiple=None):
    try:
        with open(path, "rb") as source:
            data = source.read()
    except OSError as error:
        raise FileProblem(f"cannot read {path}: {error.strerror}") from error
    if size is not None and len(data) != size:
        raise InputError(f"{path} is {len(data)} bytes, expected exactly {size}")
    if multiple is not None and len(data) % multiple:
        raise InputError(f"{path} is {len(data)} bytes, not a multiple of {multiple}")
    return data


def words_of(data):
    return [int.from_bytes(data[n:n + 4], "big") for n in range(0, len(data), 4)]


def write_file(path, data):
    try:
        with open(path, "wb") as output:
            output.write(data)
    except OSError as error:
        raise FileProblem(f"cannot write {path}: {error.strerror}") from error


# COMMANDS

def do_id(args, the_map):
    value = args.open().read("host.ID")
    print(f"ID 0x{value:08x}")
    if value != the_map.id:
        raise DeviceError(f"ID reads 0x{value:08x}, expected 0x{the_map.id:08x}")


def lookup(the_map, name):
    try:
        return the_map.lookup(name)
    except regmap.MapError as error:
        raise InputError(str(error)) from error


def lookup_field(register, name):
    try:
        return register.field(name)
    except regmap.MapError as error:
        raise InputError(str(error)) from error


def do_read(args, the_map):
    registers = [lookup(the_map, name) for name in args.registers]
    device = args.open()
    for register in registers:
        print(register_line(register, device.read(register)))


def do_write(args, the_map):
    register = lookup(the_map, args.register)
    assignments = [item for item in args.values if "=" in item]
    if assignments and len(assignments) != len(args.values):
        raise InputError("give either one VALUE or FIELD=VALUE pairs")
    if not assignments and len(args.values) != 1:
        raise InputError("give one VALUE")
    if assignments:
        fields = {}
        for item in assignments:
            name, text = item.split("=", 1)
            lookup_field(register, name)
            fields[name] = int(text, 0) if re.fullmatch(r"0x[0-9a-fA-F]+|\d+", text) else text
        value = args.open().write_fields(register, **fields)
    else:
        value = number(args.values[0], "value")
        if register.access in ("RO", "reserved") and not args.force:
            raise InputError(f"{register.qualified} is {register.access}; add --force to send the write anyway")
        args.open().write(register, value, force=args.force)
    print(f"{register.qualified} (0x{register.address:04x}) <- 0x{value:08x}")


def do_dump(args, the_map):
    for name in args.domains:
        if name not in the_map.domains:
            raise InputError(f"unknown domain {name!r} (one of {', '.join(the_map.domains)})")
    for register, value in args.open().dump(args.domains or None):
        print(register_line(register, value))


def do_mem(args, the_map):
    channel = packets.channel_number(args.channel)
    address = number(args.address, "address")
    if args.action == "read":
        count = number(args.count, "count")
        if not 1 <= count <= packets.WORD_ADDRESSES:
            raise InputError(f"count {count} out of range 1 to {packets.WORD_ADDRESSES}")
        if not 0 <= address or address + count > packets.WORD_ADDRESSES:
            raise InputError(f"{count} words from 0x{address:06x} run past the channel")
        words = args.open().mem_read(channel, address, count)
        write_file(args.file, b"".join(word.to_bytes(4, "big") for word in words))
        print(f"read {len(words)} words from {args.channel.upper()} 0x{address:06x} into {args.file}")
    else:
        words = words_of(read_file(args.file, multiple=4))
        if not words:
            raise InputError(f"{args.file} is empty")
        if not 0 <= address or address + len(words) > packets.WORD_ADDRESSES:
            raise InputError(f"{len(words)} words from 0x{address:06x} run past the channel")
        args.open().mem_write(channel, address, words)
        print(f"wrote {len(words)} words to {args.channel.upper()} 0x{address:06x}")


def do_load(args, the_map):
    width, height = args.raster
    if args.layer == "plane":
        if args.plane not in ("0", "1"):
            raise InputError(f"plane {args.plane!r} is neither 0 nor 1")
        data = read_file(args.file, size=width * height)
        args.open().load_plane(int(args.plane), data)
    elif args.layer == "palette":
        entries = the_map.rams["palette"]["entries"]
        args.open().load_palette(words_of(read_file(args.file, size=4 * entries)))
    elif args.layer == "cells":
        entries = the_map.rams["cells"]["entries"]
        cells = words_of(read_file(args.file, size=4 * entries))
        bits = the_map.rams["cells"]["bits"]
        for index, cell in enumerate(cells):
            if cell >> bits:
                raise InputError(f"{args.file}: cell {index} is 0x{cell:08x}, wider than {bits} bits")
        args.open().load_cells(cells)
    else:
        args.open().load_font(read_file(args.file, size=the_map.rams["font"]["entries"]))
    print(f"loaded {args.layer} from {args.file}")


def do_frame(args, the_map):
    frame = args.open().dump_frame(buffer=args.buffer)
    data = b"".join(word.to_bytes(4, "big") for row in frame.words for word in row)
    write_file(args.file, data)
    if args.image:
        try:
            device_module.write_ppm(frame, args.image)
        except OSError as error:
            raise FileProblem(f"cannot write {args.image}: {error.strerror}") from error
    print(f"buffer {frame.buffer} (LAST_JOB 0x{frame.last_job:08x}), {frame.h_active}x{frame.v_active} "
          f"to {args.file}" + (f" and {args.image}" if args.image else ""))


def status_line(register, status):
    state = register.field("state").text(status["state"])
    text = f"{register.index_name} {state}"
    if state == "STOPPED":
        cause = register.field("stop_cause").text(status["stop_cause"])
        text += f", {status['samples']} samples held, stop cause {cause}"
        if status["triggered"]:
            text += f", trigger index {status['trigger_index']}"
    return text


def do_trace(args, the_map):
    units = args.units if isinstance(args.units, list) else [args.units]
    probes = {str(probe.unit): probe.name for probe in the_map.probes}
    for unit in units:
        if unit not in probes and unit not in probes.values():
            raise InputError(f"no trace unit {unit!r} ({', '.join(f'{n} {name}' for n, name in probes.items())})")
    names = [probes.get(unit, unit) for unit in units]

    if args.action == "setup":
        mask = number(args.mask, "mask") if args.mask is not None else None
        value = number(args.value, "value") if args.value is not None else None
        pre = number(args.pre, "pre") if args.pre is not None else None
        if args.when:
            if mask is not None or value is not None:
                raise InputError("give --when or --mask and --value, not both")
            fields = {}
            for item in args.when:
                if "=" not in item:
                    raise InputError(f"--when {item!r} is not FIELD=VALUE")
                name, text = item.split("=", 1)
                fields[name] = number(text, name)
            mask, value = args.open().trace_condition(names[0], **fields)
        args.open().trace_setup(names[0], pre=pre, mask=mask, value=value)
        print(f"{names[0]} set up" + (f", mask 0x{mask:018x} value 0x{value:018x}" if mask is not None else ""))
        return

    device = args.open()
    for name in names:
        register = device.register(f"TRACE_STATUS[{name}]")
        if args.action == "arm":
            print(status_line(register, device.trace_arm(name)))
        elif args.action == "trigger":
            print(status_line(register, device.trace_trigger(name)))
        elif args.action == "stop":
            device.trace_stop(name)
            print(status_line(register, device.trace_status(name)))
        elif args.action == "wait":
            print(status_line(register, device.trace_wait(name, args.timeout)))
        else:
            record = device.trace_read(name)
            os.makedirs(args.vcd, exist_ok=True)
            path = os.path.join(args.vcd, f"{name}.vcd")
            try:
                trace.write_vcd(record, path)
            except OSError as error:
                raise FileProblem(f"cannot write {path}: {error.strerror}") from error
            invalid = f", indices {sorted(record.invalid)} invalid" if record.invalid else ""
            print(f"{status_line(register, register.decode(record.status))}{invalid}, to {path}")


def do_i2c(args, the_map):
    try:
        with open(args.file) as source:
            text = source.read()
    except OSError as error:
        raise FileProblem(f"cannot read {args.file}: {error.strerror}") from error
    i2c.parse(text)
    results = i2c.run_script(args.open(), text)
    for result in results:
        print(result.report())
    failed = [result for result in results if not result.ok]
    if failed:
        raise DeviceError(f"{len(failed)} of {len(results)} I2C lines failed, first line {failed[0].line}")


def family_text(label):
    return re.sub(r"(\d+)HZ", r"\1 Hz", label)


INPUT_FORMATS = {("60HZ", 0): "1080i60", ("60HZ", 1): "1080p30", ("50HZ", 0): "1080i50", ("50HZ", 1): "1080p25"}


def input_text(the_map, status, line):
    if isinstance(line, Exception):
        return f"input   INPUT_LINE did not answer: {line}"
    if not line["length"]:
        return "input   no line measured"
    label = the_map.lookup("capture.INPUT_LINE").field("family").text(line["family"]) or str(line["family"])
    measured = f"last line {line['length']} capture clocks"
    if label == "NEITHER":
        return f"input   neither family, {measured}"
    family = f"{family_text(label)} family"
    if isinstance(status, Exception):
        return f"input   {family}, {measured}, capture STATUS did not answer: {status}"
    if not status["locked"]:
        return f"input   {family}, {measured}, capture not locked"
    name = INPUT_FORMATS.get((label, status["progressive"]), family)
    return f"input   {name} ({family}, {measured})"


def output_text(device, selected, status):
    if isinstance(selected, Exception):
        return f"output  STANDARD did not answer: {selected}"
    if isinstance(status, Exception):
        return f"output  STANDARD {device.standard_name(selected['code'])}, STATUS did not answer: {status}"
    text = f"output  {device.standard_name(status['standard'])} in use, " \
           f"STANDARD {device.standard_name(selected['code'])}"
    if selected["code"] != status["standard"]:
        text += ", change pending at the next frame start"
    return text


def do_standard(args, the_map):
    if args.standard is None and args.no_wait:
        raise InputError("--no-wait needs a standard to write")
    if args.standard is not None:
        names = [label.lower() for label in the_map.lookup("output.STANDARD").field("code").values]
        if args.standard.lower() not in names:
            raise InputError(f"output standard {args.standard!r} is none of {', '.join(names)}")
        device = args.open()
        if args.no_wait:
            device.set_standard(args.standard, wait=False)
            print(f"output.STANDARD <- {args.standard.lower()}, not waited for")
            return
        device.set_standard(args.standard, timeout_s=args.timeout)
    else:
        device = args.open()
    seen = device.standards()
    print(input_text(the_map, seen["capture.STATUS"], seen["capture.INPUT_LINE"]))
    print(output_text(device, seen["output.STANDARD"], seen["output.STATUS"]))
    failed = [name for name, value in seen.items() if isinstance(value, Exception)]
    if failed:
        raise DeviceError(f"{', '.join(failed)} did not answer")


def do_recover(args, the_map):
    report = args.open(recover=False).recover()
    for line in report:
        print(line)
    if report.failures:
        raise DeviceError(f"{report.failures} repeated request(s) failed")


# PARSER

def raster(text):
    match = re.fullmatch(r"(\d+)x(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"raster {text!r} is not WxH")
    return int(match.group(1)), int(match.group(2))


def build_parser():
    parser = argparse.ArgumentParser(prog="vpuctl", description="Bring-up tool for the VPU host bridge.")
    parser.add_argument("--link", default=os.environ.get("VPUCTL_LINK"),
                        help="sim:PATH or ftdi://... (default $VPUCTL_LINK)")
    parser.add_argument("--raster", type=raster, default=(1920, 1080), help="active raster WxH")
    parser.add_argument("--journal", help="journal file of requests in flight")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("id", help="read and check ID").set_defaults(handler=do_id)

    command = commands.add_parser("read", help="read registers")
    command.add_argument("registers", nargs="+", metavar="REG")
    command.set_defaults(handler=do_read)

    command = commands.add_parser("write", help="write a register")
    command.add_argument("register", metavar="REG")
    command.add_argument("values", nargs="+", metavar="VALUE | FIELD=VALUE")
    command.add_argument("--force", action="store_true", help="send a write to a read-only register")
    command.set_defaults(handler=do_write)

    command = commands.add_parser("dump", help="read every register of the domains")
    command.add_argument("domains", nargs="*", metavar="DOMAIN")
    command.set_defaults(handler=do_dump)

    command = commands.add_parser("mem", help="memory to and from files")
    actions = command.add_subparsers(dest="action", required=True)
    action = actions.add_parser("read")
    action.add_argument("channel", choices=["A", "B", "a", "b"])
    action.add_argument("address")
    action.add_argument("count")
    action.add_argument("file")
    action = actions.add_parser("write")
    action.add_argument("channel", choices=["A", "B", "a", "b"])
    action.add_argument("address")
    action.add_argument("file")
    command.set_defaults(handler=do_mem)

    command = commands.add_parser("load", help="load a layer memory")
    layers = command.add_subparsers(dest="layer", required=True)
    layer = layers.add_parser("plane")
    layer.add_argument("plane")
    layer.add_argument("file")
    for name in ("palette", "cells", "font"):
        layers.add_parser(name).add_argument("file")
    command.set_defaults(handler=do_load)

    command = commands.add_parser("frame", help="frame dumps")
    actions = command.add_subparsers(dest="action", required=True)
    action = actions.add_parser("dump")
    action.add_argument("file")
    action.add_argument("--image", metavar="FILE.ppm")
    action.add_argument("--buffer", type=int, choices=[0, 1, 2])
    command.set_defaults(handler=do_frame)

    command = commands.add_parser("trace", help="trace units")
    actions = command.add_subparsers(dest="action", required=True)
    action = actions.add_parser("setup")
    action.add_argument("units", metavar="UNIT")
    action.add_argument("--pre")
    action.add_argument("--mask")
    action.add_argument("--value")
    action.add_argument("--when", nargs="+", action="extend", metavar="FIELD=VALUE")
    for name in ("arm", "trigger", "stop", "wait", "read"):
        action = actions.add_parser(name)
        action.add_argument("units", nargs="+", metavar="UNIT")
        if name == "wait":
            action.add_argument("--timeout", type=float, default=1.0, metavar="SECONDS")
        if name == "read":
            action.add_argument("--vcd", required=True, metavar="DIR")
    command.set_defaults(handler=do_trace)

    command = commands.add_parser("i2c", help="I2C scripts")
    actions = command.add_subparsers(dest="action", required=True)
    actions.add_parser("run").add_argument("file")
    command.set_defaults(handler=do_i2c)

    command = commands.add_parser("standard", help="show the input and output standards, or set the output's")
    command.add_argument("standard", nargs="?", metavar="1080p60 | 1080p50")
    command.add_argument("--no-wait", action="store_true", help="write STANDARD without waiting for STATUS")
    command.add_argument("--timeout", type=float, default=device_module.STANDARD_WAIT_S, metavar="SECONDS",
                         help=f"longest wait for STATUS to show the standard ({device_module.STANDARD_WAIT_S:g} s)")
    command.set_defaults(handler=do_standard)

    commands.add_parser("recover", help="regain step with the bridge").set_defaults(handler=do_recover)
    return parser


def main(argv=None):
    parser = build_parser()
    args = parser.parse_args(argv)
    opened = []

    def open_device(recover=True):
        if not args.link:
            raise InputError("no link: give --link sim:PATH or ftdi://... or set VPUCTL_LINK")
        the_device = Device(open_link(args.link), the_map=the_map, journal=args.journal,
                            raster=args.raster, recover=recover)
        opened.append(the_device)
        for line in the_device.recovery or []:
            print(f"recover: {line}", file=sys.stderr)
        return the_device

    def open_once(recover=True):
        return opened[0] if opened else open_device(recover)

    try:
        the_map = regmap.load()
        the_map.layout(*args.raster)
        args.open = open_once
        args.handler(args, the_map)
        return 0
    except LinkError as error:
        print(f"vpuctl: link error: {error}", file=sys.stderr)
        return EXIT_LINK
    except DeviceError as error:
        print(f"vpuctl: {error}", file=sys.stderr)
        return EXIT_DEVICE
    except (RequestError, regmap.MapError, FileProblem) as error:
        print(f"vpuctl: {error}", file=sys.stderr)
        return EXIT_INPUT
    finally:
        for the_device in opened:
            the_device.link.close()


if __name__ == "__main__":
    sys.exit(main())
