import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import regmap, trace  # noqa: E402
from tests.fake_bridge import STOPPED, open_device, read_vcd, trace_status, vcd_samples  # noqa: E402

NAMES = ["capture", "memory", "core", "output"]
CLOCK_STOPPED = 3


def same(value, number, name):
    return value == number or value == name


def sample_time(index, mhz):
    return round(index * Fraction(1_000_000) / Fraction(mhz))


class TraceFiles(unittest.TestCase):
    def setUp(self):
        self.map = regmap.load()
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = folder.name

    def record(self, unit, status, seed=1):
        device, bridge, _ = open_device(self)
        generator = random.Random(seed)
        bridge.samples[unit] = [generator.getrandbits(72) for _ in range(2048)]
        bridge.status[unit] = status
        return device.trace_read(unit), bridge.samples[unit]

    def vcd(self, record):
        path = os.path.join(self.folder, "unit.vcd")
        trace.write_vcd(record, path)
        return read_vcd(path)

    def check_vcd(self, unit, status, invalid=(), seed=1):
        """Decode the VCD of one record and compare it with the samples."""
        record, samples = self.record(unit, status, seed)
        probe = self.map.probe(unit)
        held = status >> 20
        triggered = status >> 2 & 1
        trigger_index = status >> 8 & 0x7FF
        first = 2048 - held
        header, variables, changes = self.vcd(record)

        self.assertEqual(header["timescale"], "1ps")
        self.assertIn(NAMES[unit], header["comment"])
        for field in probe.fields:
            self.assertIn(field.name, variables)
            self.assertEqual(variables[field.name][0], field.width, field.name)
        self.assertEqual(variables["valid"][0], 1)
        if triggered:
            self.assertEqual(variables["trigger"][0], 1)
        else:
            self.assertNotIn("trigger", variables)
        self.assertEqual(len(variables), len(probe.fields) + 1 + triggered)

        times = [sample_time(i, probe.mhz) for i in range(first, 2048)]
        decoded, change_times = vcd_samples(variables, changes, times)
        self.assertEqual(change_times[0], times[0], "the first shown sample is not first_valid")
        self.assertLessEqual(set(change_times), set(times), "a change falls between samples")
        for index, values in zip(range(first, 2048), decoded):
            good = index not in invalid
            self.assertEqual(values["valid"], int(good), index)
            if triggered:
                self.assertEqual(values["trigger"], int(index == trigger_index), index)
            for field in probe.fields:
                expected = field.get(samples[index]) if good else "x"
                self.assertEqual(values[field.name], expected, f"{field.name} at {index}")
        return record

    def test_complete_record_each_unit(self):
        for unit in range(4):
            with self.subTest(unit=NAMES[unit]):
                status = trace_status(STOPPED, triggered=1, cause=0, trigger_index=1024, held=2048)
                self.check_vcd(unit, status, seed=unit)

    def test_record_fields(self):
        status = trace_status(STOPPED, triggered=1, cause=1, trigger_index=2000, held=100)
        record, samples = self.record(1, status)
        self.assertTrue(same(record.unit, 1, "memory"))
        self.assertEqual(record.probe.name, "memory")
        self.assertEqual(record.status, status)
        self.assertTrue(same(record.state, 3, "STOPPED"))
        self.assertTrue(record.triggered)
        self.assertTrue(same(record.stop_cause, 1, "STOP"))
        self.assertEqual(record.trigger_index, 2000)
        self.assertEqual(record.held, 100)
        self.assertEqual(record.first_valid, 1948)
        self.assertEqual(set(record.invalid), set())
        self.assertEqual(list(record.samples), samples)
        self.assertFalse(record.valid(1947))
        self.assertTrue(record.valid(1948))
        self.assertTrue(record.valid(2047))
        self.assertEqual(record.field(2000, "a_addr"), samples[2000] >> 53 & 0x1FFF)
        self.assertEqual(record.field(1948, "a_command"), samples[1948] >> 68)

    def test_stopped_early_shows_held_samples_only(self):
        status = trace_status(STOPPED, triggered=1, cause=1, trigger_index=2000, held=100)
        self.check_vcd(1, status)

    def test_stopped_before_trigger(self):
        status = trace_status(STOPPED, triggered=0, cause=1, held=700)
        record = self.check_vcd(2, status)
        self.assertFalse(record.triggered)

    def test_clock_stop_marks_three_samples(self):
        status = trace_status(STOPPED, triggered=1, cause=CLOCK_STOPPED, trigger_index=1024, held=2048)
        record = self.check_vcd(0, status, invalid=(0, 1, 2))
        self.assertEqual(set(record.invalid), {0, 1, 2})
        self.assertFalse(record.valid(0))
        self.assertFalse(record.valid(2))
        self.assertTrue(record.valid(3))

    def test_clock_stop_before_trigger(self):
        status = trace_status(STOPPED, triggered=0, cause=CLOCK_STOPPED, held=2048)
        self.check_vcd(0, status, invalid=(0, 1, 2))

    def test_clock_stop_outside_held_samples(self):
        status = trace_status(STOPPED, triggered=0, cause=CLOCK_STOPPED, held=1000)
        self.check_vcd(0, status, invalid=(0, 1, 2))

    def test_other_stop_causes_mark_nothing(self):
        for cause in (0, 1, 2):
            with self.subTest(cause=cause):
                status = trace_status(STOPPED, triggered=1, cause=cause, trigger_index=1024, held=2048)
                record = self.check_vcd(0, status, seed=cause)
                self.assertEqual(set(record.invalid), set())


if __name__ == "__main__":
    unittest.main()
