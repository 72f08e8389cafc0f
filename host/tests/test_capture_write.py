import os
import sys
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import device, packets, regmap  # noqa: E402
from tests.fake_bridge import TIMEOUT, Bridge, open_device  # noqa: E402

MAP = regmap.load()
LOSS_EVENTS = MAP.lookup("core.LOSS_EVENTS").address
CORE_STATUS = MAP.lookup("core.STATUS").address
SOFT_RESET = MAP.lookup("SOFT_RESET").address
CAPTURE_SCRATCH = MAP.lookup("capture.SCRATCH").address


class LossBridge(Bridge):
    """Capture stopped, with LOSS_EVENTS moving by `moved` once the capture write is in."""

    def __init__(self, moved=0, input_lost=False, before_times_out=False):
        super().__init__()
        self.stopped_clock.add(1)
        self.moved = moved
        self.before_times_out = before_times_out
        self.read_hooks[LOSS_EVENTS] = lambda: 7 + (self.moved if self.capture_written() else 0)
        self.read_hooks[CORE_STATUS] = lambda: 1 if input_lost else 0

    def capture_written(self):
        return any(r.address == CAPTURE_SCRATCH for r in self.requests(0x01))

    def register_read(self, address):
        if address == LOSS_EVENTS and self.before_times_out and not self.capture_written():
            return TIMEOUT, 0
        return super().register_read(address)


class CaptureWriteTimeout(unittest.TestCase):
    def write(self, bridge, value=0x1234):
        handle, bridge, _ = open_device(self, bridge)
        with self.assertRaises(device.DeviceError) as caught:
            handle.write("capture.SCRATCH", value)
        error = caught.exception
        self.assertEqual(error.status, packets.TIMEOUT)
        self.assertIn("capture.SCRATCH", str(error))
        return error, bridge

    def reads_of(self, bridge, address):
        return [n for n, r in enumerate(bridge.executed) if r.opcode == 0x02 and r.address == address]

    def test_loss_counted_during_the_write(self):
        error, bridge = self.write(LossBridge(moved=1))
        self.assertEqual(error.outcome, device.LOSS_DECLARED)
        self.assertIn("LOSS_EVENTS 7 to 8", str(error))
        self.assertIn("reset values", str(error))
        self.assertNotIn("can still land", str(error))

        # LOSS_EVENTS is read just ahead of the write and again after it
        write = [n for n, r in enumerate(bridge.executed) if r.opcode == 0x01][0]
        reads = self.reads_of(bridge, LOSS_EVENTS)
        self.assertEqual(len(reads), 2)
        self.assertEqual((reads[0], reads[1] > write), (write - 1, True))

    def test_input_lost_with_count_unchanged(self):
        error, _ = self.write(LossBridge(input_lost=True))
        self.assertEqual(error.outcome, device.LOSS_DECLARED)
        self.assertIn("core STATUS input lost", str(error))
        self.assertIn("reset values", str(error))

    def test_no_loss_write_can_still_land(self):
        error, _ = self.write(LossBridge())
        self.assertEqual(error.outcome, device.NO_LOSS)
        self.assertIn("LOSS_EVENTS still 7", str(error))
        self.assertIn("can still land when the capture clock returns", str(error))

    def test_held_in_soft_reset(self):
        bridge = LossBridge()
        bridge.stopped_clock.clear()
        bridge.values[SOFT_RESET] = 1
        error, _ = self.write(bridge)
        self.assertEqual(error.outcome, device.HELD_IN_RESET)
        self.assertIn("not taken", str(error))

    def test_loss_reported_ahead_of_soft_reset(self):
        bridge = LossBridge(moved=2)
        bridge.values[SOFT_RESET] = 1
        error, _ = self.write(bridge)
        self.assertEqual(error.outcome, device.LOSS_DECLARED)
        self.assertIn("LOSS_EVENTS 7 to 9", str(error))

    def test_core_silent(self):
        bridge = LossBridge(moved=1)
        bridge.stopped_clock.add(3)
        error, _ = self.write(bridge)
        self.assertEqual(error.outcome, device.UNKNOWN)
        self.assertIn("outcome unknown", str(error))

    def test_count_before_the_write_missing(self):
        error, _ = self.write(LossBridge(before_times_out=True))
        self.assertEqual(error.outcome, device.UNKNOWN)
        self.assertIn("not read before the write", str(error))
        error, _ = self.write(LossBridge(before_times_out=True, input_lost=True))
        self.assertEqual(error.outcome, device.LOSS_DECLARED)

    def test_outcome_without_a_write(self):
        handle, _, _ = open_device(self, LossBridge(input_lost=True))
        outcome = handle.capture_write_outcome(7)
        self.assertEqual(outcome.kind, device.LOSS_DECLARED)
        handle, _, _ = open_device(self, LossBridge())
        self.assertEqual(handle.capture_write_outcome(7).kind, device.NO_LOSS)
        self.assertEqual(handle.capture_write_outcome(6).kind, device.LOSS_DECLARED)
        self.assertEqual(handle.capture_write_outcome().kind, device.UNKNOWN)


class OtherAccesses(unittest.TestCase):
    def test_answered_capture_write(self):
        handle, bridge, _ = open_device(self, LossBridge(moved=1))
        bridge.stopped_clock.clear()
        handle.write("capture.SCRATCH", 0xA5A5)
        self.assertEqual(bridge.values[CAPTURE_SCRATCH], 0xA5A5)
        self.assertEqual(bridge.requests(0x02)[-1].address, LOSS_EVENTS)

    def test_other_domains_unaffected(self):
        for name, domain in (("memory.SCRATCH", 2), ("core.SCRATCH", 3), ("output.SCRATCH", 4)):
            with self.subTest(name):
                bridge = LossBridge(moved=1)
                bridge.stopped_clock.add(domain)
                handle, _, _ = open_device(self, bridge)
                reads = len(bridge.requests(0x02))
                with self.assertRaises(device.DeviceError) as caught:
                    handle.write(name, 1)
                self.assertEqual(caught.exception.status, packets.TIMEOUT)
                self.assertFalse(hasattr(caught.exception, "outcome"))
                self.assertNotIn("loss", str(caught.exception))
                self.assertEqual(len(bridge.requests(0x02)), reads, "registers read around the write")

    def test_capture_read_unaffected(self):
        bridge = LossBridge(moved=1)
        handle, _, _ = open_device(self, bridge)
        reads = len(bridge.requests(0x02))
        with self.assertRaises(device.DeviceError) as caught:
            handle.read("capture.TRS_ERRORS")
        self.assertFalse(hasattr(caught.exception, "outcome"))
        self.assertEqual(len(bridge.requests(0x02)), reads + 1)


if __name__ == "__main__":
    unittest.main()
