import contextlib
import io
import os
import sys
import tempfile
import unittest
from unittest import mock

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import cli, device, packets, regmap  # noqa: E402
from tests import fake_bridge  # noqa: E402

MAP = regmap.load()
STANDARD = MAP.lookup("output.STANDARD").address
OUTPUT_STATUS = MAP.lookup("output.STATUS").address
SOFT_RESET = MAP.lookup("SOFT_RESET").address
CAPTURE_STATUS = MAP.lookup("capture.STATUS").address
INPUT_LINE = MAP.lookup("capture.INPUT_LINE").address


def status_reads(bridge):
    return [r for r in bridge.requests(0x02) if r.address == OUTPUT_STATUS]


class SetStandard(unittest.TestCase):
    def setUp(self):
        self.dev, self.bridge, self.link = fake_bridge.open_device(self)

    def test_waits_for_the_frame_start(self):
        code = self.dev.set_standard("1080p50")
        self.assertEqual(code, 1)
        self.assertEqual(self.bridge.register_writes(STANDARD), [1])
        self.assertEqual(self.bridge.standard_in_use, 1)
        self.assertGreaterEqual(self.bridge.time, self.bridge.frame_s, "returned before a frame start")
        self.assertGreater(len(status_reads(self.bridge)), 1, "STATUS read only once")

        self.dev.set_standard("1080P60")
        self.assertEqual(self.bridge.register_writes(STANDARD), [1, 0])
        self.assertEqual(self.bridge.standard_in_use, 0)
        self.assertGreaterEqual(self.bridge.time, 2 * self.bridge.frame_s)

    def test_no_wait(self):
        self.assertIsNone(self.dev.set_standard("1080p50", wait=False))
        self.assertEqual(self.bridge.register_writes(STANDARD), [1])
        self.assertEqual(status_reads(self.bridge), [])

    def test_unknown_standard_sends_nothing(self):
        for name in ("1080i50", "720p50", 2, 3, True):
            with self.subTest(name=name), self.assertRaises(device.InputError):
                self.dev.set_standard(name)
        self.assertEqual(self.bridge.executed, [])

    def test_timeout_when_status_never_shows_it(self):
        self.bridge.standard_stuck = True
        with self.assertRaises(device.DeviceError) as caught:
            self.dev.set_standard("1080p50", timeout_s=0.01)
        message = str(caught.exception)
        self.assertIn("not in use after 0.01 s", message)
        self.assertIn("still shows 1080p60", message)
        self.assertIn("STANDARD reads 1080p50", message)
        self.assertLess(self.bridge.time, 0.02, "the wait ran past its bound")

    def test_output_held_in_reset(self):
        self.dev.write_fields("SOFT_RESET", output=1)
        with self.assertRaises(device.DeviceError) as caught:
            self.dev.set_standard("1080p50")
        self.assertEqual(caught.exception.status, packets.TIMEOUT)
        self.assertIn("SOFT_RESET holds the output in reset", str(caught.exception))
        self.assertEqual(status_reads(self.bridge), [])

    def test_output_clock_absent(self):
        self.bridge.stopped_clock.add(4)
        with self.assertRaises(device.DeviceError) as caught:
            self.dev.set_standard("1080p60")
        self.assertEqual(caught.exception.status, packets.TIMEOUT)
        self.assertIn("clock may be absent", str(caught.exception))

    def test_output_stops_answering_during_the_wait(self):
        write = self.bridge.register_write

        def stop_after_standard(address, data):
            status = write(address, data)
            if address == STANDARD:
                self.bridge.stopped_clock.add(4)
            return status
        self.bridge.register_write = stop_after_standard
        with self.assertRaises(device.DeviceError) as caught:
            self.dev.set_standard("1080p50", timeout_s=0.005)
        message = str(caught.exception)
        self.assertEqual(caught.exception.status, packets.TIMEOUT)
        self.assertIn("output STATUS did not answer", message)
        self.assertIn("clock may be absent", message)
        self.assertGreaterEqual(self.bridge.time, 0.005, "gave up before the bound")


class Command(unittest.TestCase):
    def setUp(self):
        self.bridge = fake_bridge.Bridge()
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.journal = os.path.join(folder.name, "journal")

    def vpuctl(self, *arguments):
        out, err = io.StringIO(), io.StringIO()
        link = fake_bridge.FakeLink(self.bridge)
        with mock.patch.object(cli, "open_link", return_value=link), contextlib.redirect_stdout(out), \
                contextlib.redirect_stderr(err):
            try:
                code = cli.main(["--link", "sim:fake", "--journal", self.journal, *arguments])
            except SystemExit as exit:
                code = exit.code
        return code, out.getvalue(), err.getvalue()

    def set_input(self, length, family, locked=1, progressive=0):
        self.bridge.values[CAPTURE_STATUS] = locked | progressive << 2
        self.bridge.values[INPUT_LINE] = length | family << 16

    def test_shows_both_standards(self):
        self.set_input(2640, 2)
        code, out, err = self.vpuctl("standard")
        self.assertEqual(code, 0, err)
        self.assertEqual(out.splitlines(), ["input   1080i50 (50 Hz family, last line 2640 capture clocks)",
                                            "output  1080p60 in use, STANDARD 1080p60"])

    def test_input_formats(self):
        cases = {(2200, 1, 1, 0): "input   1080i60 (60 Hz family, last line 2200 capture clocks)",
                 (2200, 1, 1, 1): "input   1080p30 (60 Hz family, last line 2200 capture clocks)",
                 (2640, 2, 1, 1): "input   1080p25 (50 Hz family, last line 2640 capture clocks)",
                 (2640, 2, 0, 0): "input   50 Hz family, last line 2640 capture clocks, capture not locked",
                 (2300, 0, 1, 0): "input   neither family, last line 2300 capture clocks",
                 (0, 0, 0, 0): "input   no line measured"}
        for setting, line in cases.items():
            with self.subTest(setting=setting):
                self.set_input(*setting)
                code, out, err = self.vpuctl("standard")
                self.assertEqual(code, 0, err)
                self.assertEqual(out.splitlines()[0], line)

    def test_pending_change(self):
        self.bridge.standard_stuck = True
        self.bridge.values[STANDARD] = 1
        code, out, err = self.vpuctl("standard")
        self.assertEqual(code, 0, err)
        self.assertEqual(out.splitlines()[1],
                         "output  1080p60 in use, STANDARD 1080p50, change pending at the next frame start")

    def test_set_and_back(self):
        self.set_input(2200, 1)
        code, out, err = self.vpuctl("standard", "1080p50")
        self.assertEqual(code, 0, err)
        self.assertEqual(out.splitlines()[1], "output  1080p50 in use, STANDARD 1080p50")
        code, out, err = self.vpuctl("standard")
        self.assertEqual(out.splitlines()[1], "output  1080p50 in use, STANDARD 1080p50")
        code, out, err = self.vpuctl("standard", "1080p60")
        self.assertEqual(code, 0, err)
        self.assertEqual(out.splitlines()[1], "output  1080p60 in use, STANDARD 1080p60")
        self.assertEqual(self.bridge.register_writes(STANDARD), [1, 0])

    def test_no_wait(self):
        code, out, err = self.vpuctl("standard", "1080p50", "--no-wait")
        self.assertEqual(code, 0, err)
        self.assertIn("not waited for", out)
        self.assertEqual(status_reads(self.bridge), [])
        code, out, err = self.vpuctl("standard", "--no-wait")
        self.assertEqual(code, cli.EXIT_INPUT)

    def test_bad_standard_sends_nothing(self):
        for name in ("1080i50", "2", "p50"):
            with self.subTest(name=name):
                code, out, err = self.vpuctl("standard", name)
                self.assertEqual(code, cli.EXIT_INPUT, out + err)
                self.assertIn("1080p60, 1080p50", err)
        self.assertEqual(self.bridge.executed, [])

    def test_timeout_exit_status(self):
        self.bridge.standard_stuck = True
        code, out, err = self.vpuctl("standard", "1080p50", "--timeout", "0.005")
        self.assertEqual(code, cli.EXIT_DEVICE)
        self.assertIn("not in use after 0.005 s", err)

    def test_capture_in_reset_still_shows_output(self):
        self.bridge.values[SOFT_RESET] = 1
        code, out, err = self.vpuctl("standard")
        self.assertEqual(code, cli.EXIT_DEVICE)
        lines = out.splitlines()
        self.assertTrue(lines[0].startswith("input   INPUT_LINE did not answer"), lines[0])
        self.assertEqual(lines[1], "output  1080p60 in use, STANDARD 1080p60")
        self.assertIn("capture.INPUT_LINE", err)

    def test_read_and_dump_decode_the_values(self):
        self.set_input(2640, 2)
        self.vpuctl("standard", "1080p50")
        code, out, err = self.vpuctl("read", "INPUT_LINE", "output.STATUS", "output.STANDARD")
        self.assertEqual(code, 0, err)
        lines = out.splitlines()
        self.assertIn("length=2640 family=50HZ", lines[0])
        self.assertIn("standard=1080P50", lines[1])
        self.assertIn("code=1080P50", lines[2])
        code, out, err = self.vpuctl("dump", "capture", "output")
        self.assertEqual(code, 0, err)
        self.assertIn("family=50HZ", out)
        self.assertRegex(out, r"output\.STANDARD \(0x4009\) = 0x00000001  code=1080P50")


class Bridge(unittest.TestCase):
    """The fake bridge's own STANDARD rules, which the tests above lean on."""

    def test_codes_two_and_three_ignored(self):
        dev, bridge, _ = fake_bridge.open_device(self)
        dev.write("output.STANDARD", 1)
        for code in (2, 3):
            dev.write("output.STANDARD", code)
            self.assertEqual(dev.read("output.STANDARD"), 1)

    def test_output_soft_reset_keeps_standard(self):
        dev, bridge, _ = fake_bridge.open_device(self)
        dev.set_standard("1080p50")
        dev.write("output.SCRATCH", 5)
        dev.write_fields("SOFT_RESET", output=1)
        dev.write("SOFT_RESET", 0)
        self.assertEqual(dev.read("output.SCRATCH"), 0)
        self.assertEqual(dev.read("output.STANDARD"), 1)
        self.assertEqual(dev.read_fields("output.STATUS")["standard"], 1)


if __name__ == "__main__":
    unittest.main()
