import os
import re
import sys
import tempfile
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import device, packets, regmap  # noqa: E402
from vpuctl.packets import RequestError  # noqa: E402
from vpuctl.transport import LinkError  # noqa: E402
from tests.fake_bridge import ARMED, STOPPED, TRIGGERED, Bridge, journal_path, open_device, trace_status  # noqa: E402

MAP = regmap.load()


def address(name):
    return MAP.lookup(name).address


class Registers(unittest.TestCase):
    def setUp(self):
        self.device, self.bridge, self.link = open_device(self)

    def test_read_and_write_by_name(self):
        self.assertEqual(self.device.read("ID"), 0x56505531)
        self.assertEqual(self.device.read("core.DI_WEIGHTS"), 0x4424)
        self.device.write("core.DI_CORING", 0x123)
        self.assertEqual(self.bridge.values[0x3001], 0x123)
        self.assertEqual(self.device.read("core.DI_CORING"), 0x123)
        self.device.write(0x3007, 0xCAFEF00D)
        self.assertEqual(self.device.read(0x3007), 0xCAFEF00D)
        self.device.write("TRACE_PRETRIGGER[output]", 5)
        self.assertEqual(self.bridge.values[0x0132], 5)

    def test_fields(self):
        self.assertEqual(self.device.read_fields("core.DI_WEIGHTS"),
                         {"same_parity": 4, "opposite_parity": 2, "luma": 4, "chroma": 4})
        self.device.write_fields("core.DI_WEIGHTS", luma=9)
        self.assertEqual(self.bridge.values[0x3009], 0x4924)
        self.device.write_fields("core.DI_MODE", mode="WEAVE")
        self.assertEqual(self.bridge.values[0x3008], 1)
        self.bridge.status[2] = trace_status(STOPPED, triggered=1, cause=1, trigger_index=77, held=2048)
        fields = self.device.read_fields("TRACE_STATUS[core]")
        self.assertEqual((fields["state"], fields["triggered"], fields["stop_cause"]), (3, 1, 1))
        self.assertEqual((fields["trigger_index"], fields["samples"]), (77, 2048))

    def test_refused_before_sending(self):
        cases = {
            "unknown name": lambda: self.device.read("NO_SUCH_REGISTER"),
            "unknown name written": lambda: self.device.write("NO_SUCH_REGISTER", 0),
            "ambiguous name": lambda: self.device.read("SCRATCH"),
            "read-only register": lambda: self.device.write("core.STATUS", 1),
            "read-only by address": lambda: self.device.write(0x0000, 1),
            "value wider than the fields": lambda: self.device.write("core.DI_MODE", 4),
            "bits outside the fields": lambda: self.device.write("SOFT_RESET", 0x10),
            "value above 32 bits": lambda: self.device.write("core.SCRATCH", 1 << 32),
            "negative value": lambda: self.device.write("core.SCRATCH", -1),
            "field too wide": lambda: self.device.write_fields("core.DI_WEIGHTS", luma=16),
            "unknown field": lambda: self.device.write_fields("core.DI_WEIGHTS", colour=1),
            "unknown value name": lambda: self.device.write_fields("core.DI_MODE", mode="SIDEWAYS"),
            "plane too short": lambda: self.device.load_plane(0, bytes(1920 * 1080 - 1)),
            "plane too long": lambda: self.device.load_plane(1, bytes(1920 * 1080 + 1)),
            "palette of 255": lambda: self.device.load_palette([0] * 255),
            "palette of 257": lambda: self.device.load_palette([0] * 257),
            "cells of 4095": lambda: self.device.load_cells([0] * 4095),
            "font of 4097": lambda: self.device.load_font(bytes(4097)),
        }
        for name, call in cases.items():
            with self.subTest(name):
                before = len(self.link.written)
                with self.assertRaises(RequestError):
                    call()
                self.assertEqual(len(self.link.written), before, "bytes were sent")

    def test_forced_read_only_write(self):
        self.device.write("core.STATUS", 1, force=True)
        self.assertEqual(self.bridge.register_writes(0x3002), [1])

    def test_error_status_raises(self):
        self.bridge.stopped_clock.add(1)
        with self.assertRaises(device.DeviceError) as caught:
            self.device.read("capture.STATUS")
        self.assertEqual(caught.exception.status, packets.TIMEOUT)
        self.assertIn("capture.STATUS", str(caught.exception))
        self.assertIn("TIMEOUT", str(caught.exception))
        with self.assertRaises(device.DeviceError):
            self.device.write("capture.SCRATCH", 1)

    def test_raw_access(self):
        self.assertEqual(tuple(self.device.raw_read(0x3FFF)), (packets.BAD_ADDRESS, 0))
        self.assertEqual(self.device.raw_write(0x0140, 1), packets.BAD_ADDRESS)
        self.assertEqual(tuple(self.device.raw_read(0x3501)), (packets.OK, 0))
        self.assertEqual(self.device.raw_write(0x3007, 9), packets.OK)
        self.assertEqual(self.bridge.values[0x3007], 9)
        self.assertEqual(self.device.raw_write(0x3004, 9), packets.OK)
        self.assertEqual(self.bridge.values[0x3004], 0)

    def test_dump_keeps_going_after_timeout(self):
        self.bridge.stopped_clock.add(1)
        results = self.device.dump()
        readable = [r for r in MAP.registers if r.access in ("RO", "RW")]
        self.assertLessEqual({r.address for r in readable}, {r.address for r, _ in results})
        for register, value in results:
            if register.domain == "capture":
                self.assertIsInstance(value, device.DeviceError, register.qualified)
            elif register.access in ("RO", "RW"):
                self.assertIsInstance(value, int, register.qualified)
        values = {r.address: v for r, v in results}
        self.assertEqual(values[0x3009], 0x4424)
        core_only = self.device.dump(["core"])
        self.assertTrue(core_only)
        self.assertEqual({r.domain for r, _ in core_only}, {"core"})


class Memory(unittest.TestCase):
    def test_write_and_read_split(self):
        dev, bridge, _ = open_device(self)
        words = [(n * 0x9E3779B1) & 0xFFFFFFFF for n in range(600)]
        dev.mem_write("A", 0x1F0, words)
        writes = bridge.requests(0x03)
        self.assertEqual([(r.word_address, r.count) for r in writes],
                         [(0x1F0, 16), (0x200, 256), (0x300, 256), (0x400, 72)])
        self.assertEqual([bridge.memory[0][0x1F0 + n] for n in range(600)], words)
        self.assertEqual(len(bridge.memory[0]), 600)
        self.assertEqual(dev.mem_read(0, 0x1F0, 600), words)
        reads = bridge.requests(0x04)
        self.assertEqual([(r.word_address, r.count) for r in reads],
                         [(0x1F0, 16), (0x200, 256), (0x300, 256), (0x400, 72)])
        self.assertEqual(dev.mem_read("A", 0x2FF, 2), words[0x2FF - 0x1F0:0x301 - 0x1F0])

    def test_bursts_never_cross_a_block(self):
        dev, bridge, _ = open_device(self)
        for start, count in ((0, 1), (255, 1), (255, 2), (3, 1000), (0xFFFF00, 256), (0x123456, 3000)):
            bridge.executed.clear()
            dev.mem_write("B", start, [start & 0xFFFF] * count)
            dev.mem_read(1, start, count)
            for opcode in (0x03, 0x04):
                bursts = bridge.requests(opcode)
                self.assertEqual(sum(r.count for r in bursts), count)
                self.assertEqual(bursts[0].word_address, start)
                for first, second in zip(bursts, bursts[1:]):
                    self.assertEqual(second.word_address, first.word_address + first.count)
                for burst in bursts:
                    self.assertLessEqual(burst.count, 256)
                    self.assertEqual(burst.word_address // 256, (burst.word_address + burst.count - 1) // 256)
                    self.assertEqual(burst.channel, 1)

    def test_window_of_requests(self):
        for window in (1, 4):
            with self.subTest(window=window):
                dev, bridge, _ = open_device(self, window=window)
                dev.mem_write(0, 0, list(range(4096)))
                self.assertEqual(bridge.most_in_flight, window)
                bridge.most_in_flight = 0
                self.assertEqual(dev.mem_read(0, 0, 4096), list(range(4096)))
                self.assertEqual(bridge.most_in_flight, window)

    def test_error_status(self):
        dev, bridge, _ = open_device(self)
        bridge.closed[1] = True
        with self.assertRaises(device.DeviceError) as caught:
            dev.mem_read("B", 0, 10)
        self.assertEqual(caught.exception.status, packets.PORT_CLOSED)


class Layers(unittest.TestCase):
    def test_plane_rows_at_their_stride(self):
        dev, bridge, _ = open_device(self, raster=(48, 16))
        layout = MAP.layout(48, 16)
        indices = bytes((7 * n + 3) & 0xFF for n in range(48 * 16))
        dev.load_plane(1, indices)
        expected = {}
        for row in range(16):
            base = layout.row("graphics_plane", 1, row)
            for k in range(12):
                pixels = indices[48 * row + 4 * k:48 * row + 4 * k + 4]
                expected[base + k] = sum(pixel << 8 * j for j, pixel in enumerate(pixels))
        self.assertEqual(bridge.memory[0], expected)
        self.assertEqual(bridge.memory[1], {})
        plane = layout.base("graphics_plane", 1)
        self.assertEqual(layout.row("graphics_plane", 1, 1) - plane, 16)
        for row in range(16):
            for pad in range(12, 16):
                self.assertNotIn(plane + 16 * row + pad, bridge.memory[0])

    def test_palette(self):
        dev, bridge, _ = open_device(self)
        bridge.values[address("PALETTE_ADDRESS")] = 77
        entries = [(n * 0x01030507) & 0xFFFFFFFF for n in range(256)]
        dev.load_palette(entries)
        self.assertEqual(bridge.rams["palette"]["content"], dict(enumerate(entries)))
        writes = [r for r in bridge.requests(0x01)]
        self.assertEqual((writes[0].address, writes[0].data), (address("PALETTE_ADDRESS"), 0))
        self.assertEqual([r.address for r in writes[1:]], [address("PALETTE_DATA")] * 256)

    def test_cells_and_font(self):
        dev, bridge, _ = open_device(self)
        cells = [(n * 37) & 0x1FFFF for n in range(4096)]
        dev.load_cells(cells)
        self.assertEqual(bridge.rams["cells"]["content"], dict(enumerate(cells)))
        font = bytes((n * 11) & 0xFF for n in range(4096))
        dev.load_font(font)
        self.assertEqual(bridge.rams["font"]["content"], dict(enumerate(font)))
        self.assertEqual(bridge.register_writes(address("FONT_ADDRESS")), [0])
        self.assertEqual(bridge.register_writes(address("CELL_ADDRESS")), [0])


class FrameDump(unittest.TestCase):
    def setUp(self):
        self.device, self.bridge, _ = open_device(self, raster=(48, 16))
        self.layout = MAP.layout(48, 16)
        for buffer in range(3):
            for word in range(self.layout.size("frame_buffer")):
                at = self.layout.base("frame_buffer", buffer) + word
                self.bridge.memory[1][at] = 0xEE000000 | buffer << 16 | word
        self.busy_polls = 3
        self.status_reads = []
        self.bridge.read_hooks[0x3002] = self.core_status
        self.bridge.read_hooks[0x3006] = lambda: 0x12340000 | 2 << 6 | 1

    def core_status(self):
        """Job running while CONTROL bit 0 is set, and for three more polls after it is cleared."""
        self.status_reads.append(len(self.bridge.executed))
        if self.bridge.values[0x3000] & 1:
            return 1 << 3
        if self.busy_polls:
            self.busy_polls -= 1
            return 1 << 3
        return 0

    def expected(self, buffer):
        return [[self.bridge.memory[1][self.layout.row("frame_buffer", buffer, row) + k] for k in range(24)]
                for row in range(16)]

    def test_dump_after_jobs_stop(self):
        frame = self.device.dump_frame()
        self.assertEqual(frame.buffer, 1)
        self.assertEqual(frame.last_job, 0x12340081)
        words = frame.words
        if words and not isinstance(words[0], (list, tuple)):
            words = [list(words[24 * row:24 * row + 24]) for row in range(16)]
        self.assertEqual([list(row) for row in words], self.expected(1))
        self.assertEqual(self.bridge.register_writes(0x3000), [0, 1])
        self.assertEqual(self.bridge.values[0x3000], 1)

        # Order: CONTROL cleared, STATUS read idle, then channel B reads, then CONTROL restored
        executed = self.bridge.executed
        cleared = next(n for n, r in enumerate(executed) if r.opcode == 1 and r.address == 0x3000)
        reads = [n for n, r in enumerate(executed) if r.opcode == 4]
        restored = max(n for n, r in enumerate(executed) if r.opcode == 1 and r.address == 0x3000)
        self.assertEqual(self.busy_polls, 0)
        self.assertLess(cleared, reads[0])
        self.assertLess(max(self.status_reads), reads[0])
        self.assertLess(reads[-1], restored)
        for n in reads:
            self.assertEqual(executed[n].channel, 1)

        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "frame.yuv")
            device.write_yuv(frame, path)
            with open(path, "rb") as source:
                data = source.read()
        self.assertEqual(data, b"".join(w.to_bytes(4, "big") for row in self.expected(1) for w in row))

    def test_named_buffer(self):
        frame = self.device.dump_frame(buffer=2)
        words = frame.words
        if words and not isinstance(words[0], (list, tuple)):
            words = [list(words[24 * row:24 * row + 24]) for row in range(16)]
        self.assertEqual([list(row) for row in words], self.expected(2))

    def test_control_restored_after_failed_read(self):
        self.bridge.closed[1] = True
        with self.assertRaises(device.DeviceError):
            self.device.dump_frame()
        self.assertEqual(self.bridge.register_writes(0x3000), [0, 1])
        self.assertEqual(self.bridge.values[0x3000], 1)

    def test_control_kept_clear(self):
        self.bridge.values[0x3000] = 0
        self.device.dump_frame()
        self.assertEqual(self.bridge.values[0x3000], 0)

    def test_job_never_ends(self):
        self.busy_polls = float("inf")
        with self.assertRaises((device.DeviceError, TimeoutError)):
            self.device.dump_frame()
        self.assertEqual(self.bridge.requests(0x04), [])
        self.assertEqual(self.bridge.values[0x3000], 1)


class TraceArm(unittest.TestCase):
    def setUp(self):
        self.device, self.bridge, _ = open_device(self)
        self.old = trace_status(STOPPED, triggered=1, cause=0, trigger_index=1024, held=2048)
        self.bridge.status = [self.old] * 4

    def arms(self, unit):
        return self.bridge.register_writes(0x0100 + 0x10 * unit)

    def test_arm(self):
        for unit, name in enumerate(("capture", "memory", "core", "output")):
            with self.subTest(unit=name):
                self.device.trace_arm(name)
                self.assertEqual(self.arms(unit), [1])
                self.assertEqual(self.bridge.status[unit] & 3, ARMED)

    def test_arm_of_triggered_unit_confirms(self):
        self.bridge.drop_arm[3] = False
        self.bridge.read_hooks[0x0131] = lambda: trace_status(TRIGGERED, triggered=1)
        self.device.trace_arm(3)

    def test_refused_in_soft_reset(self):
        for unit in range(4):
            with self.subTest(unit=unit):
                self.bridge.values[0x0001] = 1 << unit
                with self.assertRaises(device.DeviceError):
                    self.device.trace_arm(unit)
                self.assertEqual(self.arms(unit), [])
        self.bridge.values[0x0001] = 0

    def test_refused_on_timeout(self):
        self.bridge.stopped_clock.add(1)
        with self.assertRaises(device.DeviceError) as caught:
            self.device.trace_arm("capture")
        self.assertEqual(self.arms(0), [])
        self.assertIn("capture", str(caught.exception))

    def test_refused_while_input_lost(self):
        self.bridge.read_hooks[0x3002] = lambda: 1
        with self.assertRaises(device.DeviceError):
            self.device.trace_arm("capture")
        self.assertEqual(self.arms(0), [])
        self.device.trace_arm("core")
        self.assertEqual(self.arms(2), [1])

    def test_dropped_arm(self):
        self.bridge.drop_arm[1] = True
        with self.assertRaises(device.DeviceError) as caught:
            self.device.trace_arm("memory")
        self.assertIn("ARM dropped", str(caught.exception))
        self.assertEqual(self.arms(1), [1])
        self.assertEqual(self.bridge.status[1], self.old)

    def test_trigger_and_stop(self):
        self.bridge.values[0x0124] = 0xFFFF
        self.bridge.values[0x0128] = 0x1234
        self.device.trace_trigger("core")
        for offset in (4, 5, 6, 8, 9, 10):
            self.assertEqual(self.bridge.values[0x0120 + offset], 0, hex(offset))
        self.assertEqual(self.arms(2), [1])
        self.device.trace_stop("core")
        self.assertEqual(self.arms(2), [1, 2])

    def test_setup_and_condition(self):
        self.device.trace_setup("output", pre=100, mask=(0xAB << 64) | (0x12345678 << 32) | 0x9ABCDEF0,
                                value=(0xCD << 64) | 0x1)
        base = 0x0130
        self.assertEqual(self.bridge.values[base + 2], 100)
        self.assertEqual([self.bridge.values[base + n] for n in (4, 5, 6)], [0x9ABCDEF0, 0x12345678, 0xAB])
        self.assertEqual([self.bridge.values[base + n] for n in (8, 9, 10)], [1, 0, 0xCD])
        result = self.device.trace_condition("output", frame_start=1, line=5)
        mask = (1 << 9) | (0x7FF << 21)
        value = (1 << 9) | (5 << 21)
        if result is not None:
            self.assertEqual(tuple(result)[:2], (mask, value))
            return
        self.assertEqual([self.bridge.values[base + n] for n in (4, 5, 6)], [mask, 0, 0])
        self.assertEqual([self.bridge.values[base + n] for n in (8, 9, 10)], [value, 0, 0])

    def test_wait_and_read(self):
        self.bridge.status[2] = trace_status(ARMED)
        polls = []

        def status():
            polls.append(1)
            return self.old if len(polls) > 3 else trace_status(TRIGGERED, triggered=1)
        self.bridge.read_hooks[0x0121] = status
        self.device.trace_wait("core", 1.0)
        del self.bridge.read_hooks[0x0121]
        self.bridge.status[2] = self.old
        record = self.device.trace_read("core")
        reads = self.bridge.requests(0x05)
        self.assertEqual([(r.unit, r.start, r.count) for r in reads], [(2, 0, 2048)])
        self.assertEqual(len(record.samples), 2048)

    def test_read_refused_unless_stopped(self):
        self.bridge.status[0] = trace_status(ARMED)
        with self.assertRaises(device.DeviceError):
            self.device.trace_read(0)
        self.assertEqual(self.bridge.requests(0x05), [])
        self.bridge.status[0] = self.old
        self.bridge.trace_read_status[0] = packets.NOT_STOPPED
        with self.assertRaises(device.DeviceError) as caught:
            self.device.trace_read(0)
        self.assertEqual(caught.exception.status, packets.NOT_STOPPED)


class Recovery(unittest.TestCase):
    """A run cut inside a request, and the next run on the same journal."""

    LATENCY = 0.002

    def setUp(self):
        self.fresh()

    def fresh(self):
        self.journal = journal_path(self)
        self.bridge = Bridge()

    def first_run(self):
        dev, _, link = open_device(self, self.bridge, self.LATENCY, self.journal)
        return dev, link

    def second_run(self, automatic=True):
        """A new Device on the journal, recovering on opening or through recover()."""
        dev, _, link = open_device(self, self.bridge, self.LATENCY, self.journal, recover=automatic)
        report = None if automatic else dev.recover()
        return dev, link, report

    def third_run_sent(self):
        _, _, link = open_device(self, self.bridge, self.LATENCY, self.journal)
        return len(link.written)

    def report_text(self, report):
        lines = getattr(report, "lines", report)
        return "\n".join(str(line) for line in lines)

    def check_recovered(self, link, before, request):
        """Zeros sent, one exact ID read, then the cut request repeated whole."""
        zeros = max((len(run) for run in re.findall(b"\0+", bytes(link.written))), default=0)
        self.assertGreaterEqual(zeros, packets.LONGEST_REQUEST)
        executed = self.bridge.executed[before:]
        id_reads = [n for n, r in enumerate(executed) if r.raw == packets.reg_read(0)]
        self.assertTrue(id_reads, "no ID read")
        repeats = [n for n, r in enumerate(executed) if r.raw == request]
        self.assertTrue(repeats, "the cut request was not repeated")
        self.assertGreater(repeats[-1], id_reads[-1])
        self.assertEqual(self.bridge.pending, b"")

    def cut(self, call, cut_after=None, kill_when=None):
        dev, link = self.first_run()
        link.cut_after = cut_after
        link.kill_when = kill_when
        with self.assertRaises((LinkError, device.DeviceError)):
            call(dev)
        return len(self.bridge.executed)

    def id_reads(self):
        return [r for r in self.bridge.executed if r.raw == packets.reg_read(0)]

    def test_cut_register_write(self):
        request = packets.reg_write(0x3503, 0x00200010)
        for cut in range(1, len(request)):
            with self.subTest(cut=cut):
                self.fresh()
                before = self.cut(lambda dev: dev.write("core.TALLY_THICKNESS", 0x00200010), cut)
                with open(self.journal) as source:
                    text = re.sub(r"0x|[\s,:]", "", source.read().lower())
                self.assertIn(request.hex(), text)

                _, link, report = self.second_run(automatic=False)
                self.check_recovered(link, before, request)
                self.assertEqual(self.bridge.values[0x3503], 0x00200010)
                self.assertIn("TALLY_THICKNESS", self.report_text(report))
                self.assertEqual(self.third_run_sent(), 0)

    def test_opening_runs_recovery(self):
        request = packets.reg_write(0x3007, 0x01020304)
        before = self.cut(lambda dev: dev.write("core.SCRATCH", 0x01020304), 3)
        _, link, _ = self.second_run()
        self.check_recovered(link, before, request)
        self.assertEqual(self.bridge.values[0x3007], 0x01020304)
        self.assertEqual(self.third_run_sent(), 0)

    def test_reply_never_read(self):
        before = self.cut(lambda dev: dev.read("core.DI_GAIN"), kill_when=lambda bridge: True)
        self.assertEqual(len(self.bridge.replies), 6)
        dev, link, _ = self.second_run()
        self.check_recovered(link, before, packets.reg_read(0x300A))
        self.assertEqual(len(self.bridge.replies), 0)
        self.assertEqual(dev.read("ID"), 0x56505531)

    def test_cut_memory_write(self):
        words = [0x11111111 * (n % 15 + 1) for n in range(256)]
        request = packets.mem_write(0, 0x8B3800, words)
        for cut in (1, 6, 7, 200, 1030):
            with self.subTest(cut=cut):
                self.fresh()
                before = self.cut(lambda dev: dev.mem_write("A", 0x8B3800, words), cut)
                _, link, report = self.second_run(automatic=False)
                self.check_recovered(link, before, request)
                self.assertEqual([self.bridge.memory[0].get(0x8B3800 + n) for n in range(256)], words)
                self.assertIn("8b3800", self.report_text(report).lower())

    def test_cut_palette_load(self):
        entries = [0xFF000000 | n << 16 | (255 - n) << 8 | n for n in range(256)]
        entry = 40
        before = self.cut(lambda dev: dev.load_palette(entries), 7 + 7 * entry + 4)
        _, link, _ = self.second_run()
        self.check_recovered(link, before, packets.reg_write(address("PALETTE_DATA"), entries[entry]))
        content = self.bridge.rams["palette"]["content"]
        for n in range(entry + 1):
            self.assertEqual(content[n], entries[n], n)
        self.assertEqual(self.bridge.register_writes(address("PALETTE_ADDRESS"))[-1], entry)

    def test_trace_read_reply_never_read(self):
        self.bridge.status[3] = trace_status(STOPPED, triggered=1, trigger_index=1024, held=2048)
        before = self.cut(lambda dev: dev.trace_read(3), kill_when=lambda bridge: bridge.requests(0x05))
        self.assertGreater(len(self.bridge.replies), 18000)
        dev, link, _ = self.second_run()
        self.check_recovered(link, before, packets.trace_read(3, 0, 2048))
        self.assertEqual(len(self.bridge.replies), 0)
        self.assertEqual(dev.read("ID"), 0x56505531)

    def make_pending(self):
        self.cut(lambda dev: dev.write("core.SCRATCH", 0x01020304), 3)
        return len(self.id_reads())

    def test_garbage_after_id_once(self):
        before = self.make_pending()
        self.bridge.garbage_after_id = 1
        try:
            self.second_run()
        except (LinkError, device.DeviceError):
            return
        self.assertGreaterEqual(len(self.id_reads()) - before, 2, "garbage after the ID reply was accepted")

    def test_wrong_id_once(self):
        before = self.make_pending()
        self.bridge.id_overrides.append(0x56505530)
        try:
            self.second_run()
        except (LinkError, device.DeviceError):
            return
        self.assertGreaterEqual(len(self.id_reads()) - before, 2, "a wrong ID was accepted")

    def test_wrong_id_always(self):
        before = self.make_pending()
        self.bridge.id_overrides.extend([0x12345678] * 10)
        with self.assertRaises((LinkError, device.DeviceError)):
            self.second_run()
        self.assertLessEqual(len(self.id_reads()) - before, 4)

    def test_garbage_always(self):
        before = self.make_pending()
        self.bridge.garbage_after_id = 10
        with self.assertRaises((LinkError, device.DeviceError)):
            self.second_run()
        self.assertLessEqual(len(self.id_reads()) - before, 4)


if __name__ == "__main__":
    unittest.main()
