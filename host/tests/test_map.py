import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(HOST)
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import regmap  # noqa: E402

GEN_TABLES = os.path.join(HOST, "gen_tables.py")


def read_text(path):
    with open(path) as source:
        return source.read()


class MapContent(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.map = regmap.load()

    def test_addresses_unique_and_inside_domain(self):
        numbers = {d["number"] for d in self.map.domains.values()}
        seen = set()
        for register in self.map.registers:
            self.assertNotIn(register.address, seen, register.qualified)
            seen.add(register.address)
            self.assertIn(register.address >> 12, numbers, register.qualified)
            self.assertEqual(register.address >> 12, register.domain_number, register.qualified)
            self.assertLessEqual(register.address & 0xFFF, 0xFFF)
        self.assertEqual(len(self.map.by_address), len(self.map.registers))

    def test_access_matches_kind(self):
        allowed = {"RO": {"static", "live"}, "RW": {"static"}, "WO": {"write-only"}, "reserved": {"reserved"}}
        for register in self.map.registers:
            self.assertIn(register.kind, allowed[register.access], register.qualified)

    def test_write_only_reads_reset_zero(self):
        write_only = [r for r in self.map.registers if r.access == "WO"]
        self.assertTrue(write_only)
        for register in write_only:
            self.assertEqual(register.read_reset, 0, register.qualified)
            self.assertEqual(register.readable, 0, register.qualified)

    def test_counters_have_events(self):
        counters = [r for r in self.map.registers if r.live == "counter"]
        self.assertTrue(counters)
        for register in counters:
            self.assertIn(register.events, self.map.events, register.qualified)

    def test_error_counters_kept_through_loss(self):
        kept = sorted(r.qualified for r in self.map.registers if r.kept_through_loss)
        self.assertEqual(kept, ["capture.FIELD_ERRORS", "capture.LINE_ERRORS", "capture.TRS_ERRORS"])

    def test_kept_through_loss_outside_capture_rejected(self):
        source = read_text(regmap.MAP_FILE)
        old = 'name = "LOSS_EVENTS"\n'
        self.assertIn(old, source)
        data = tomllib.loads(source.replace(old, old + "kept_through_loss = true\n", 1))
        with self.assertRaises(regmap.MapError) as caught:
            regmap.Map(data)
        self.assertIn("LOSS_EVENTS", str(caught.exception))

    def test_output_standard_power_on_only(self):
        kept = sorted(r.qualified for r in self.map.registers if r.power_on_only)
        self.assertEqual(kept, ["output.STANDARD"])
        standard = self.map.lookup("output.STANDARD")
        self.assertTrue(standard.acts, "STANDARD must be left out of the generic sweeps")
        self.assertEqual(standard.field("code").values, {"1080P60": 0, "1080P50": 1})
        status = self.map.lookup("output.STATUS").field("standard")
        self.assertEqual((status.lsb, status.values), (5, {"1080P60": 0, "1080P50": 1}))
        family = self.map.lookup("capture.INPUT_LINE").field("family")
        self.assertEqual(family.values, {"NEITHER": 0, "60HZ": 1, "50HZ": 2})

    def test_bad_power_on_only_rejected(self):
        source = read_text(regmap.MAP_FILE)
        old = "power_on_only = true\n"
        self.assertIn(old, source)
        plants = {"not a boolean": source.replace(old, 'power_on_only = "yes"\n', 1),
                  "an integer": source.replace(old, "power_on_only = 1\n", 1),
                  "on an RO register": source.replace('name = "MATTE_FRAMES"\n',
                                                      'name = "MATTE_FRAMES"\npower_on_only = true\n', 1)}
        for what, text in plants.items():
            with self.subTest(plant=what):
                self.assertNotEqual(text, source)
                with self.assertRaises(regmap.MapError) as caught:
                    regmap.Map(tomllib.loads(text))
                self.assertIn("power_on_only", str(caught.exception))

    def test_probe_words_cover_72_bits(self):
        self.assertEqual([p.unit for p in self.map.probes], [0, 1, 2, 3])
        for probe in self.map.probes:
            used = 0
            for field in probe.fields:
                self.assertLessEqual(field.msb, 71, f"{probe.name}.{field.name}")
                self.assertEqual(used & field.mask, 0, f"{probe.name}.{field.name} overlaps")
                used |= field.mask
            lowest = min(field.lsb for field in probe.fields)
            self.assertEqual(used, ((1 << 72) - 1) & ~((1 << lowest) - 1), f"probe {probe.name} has a gap")

    def test_probe_clocks(self):
        # Clocks and reset table of the interface document (core at its FPGA rate)
        expected = {"capture": 74.25, "memory": 135.0, "core": 54.0, "output": 74.25}
        self.assertEqual({p.name: p.mhz for p in self.map.probes}, expected)


class Lookup(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.map = regmap.load()

    def test_accepted_names(self):
        cases = {"ID": 0x0000, "core.STATUS": 0x3002, "TRACE_STATUS[core]": 0x0121,
                 "TRACE_STATUS[2]": 0x0121, "0x3008": 0x3008, "output.SCRATCH": 0x4008}
        for text, address in cases.items():
            with self.subTest(text=text):
                self.assertEqual(self.map.lookup(text).address, address)
        self.assertEqual(self.map.lookup("0x3008").name, "DI_MODE")

    def test_rejected_names(self):
        for text in ("SCRATCH", "NO_SUCH_REGISTER", "video.STATUS", "TRACE_STATUS[7]", "0x3FFF"):
            with self.subTest(text=text), self.assertRaises(regmap.MapError):
                self.map.lookup(text)

    def test_ambiguous_name_lists_domains(self):
        with self.assertRaises(regmap.MapError) as caught:
            self.map.lookup("SCRATCH")
        self.assertIn("core.SCRATCH", str(caught.exception))


class FullSizeLayout(unittest.TestCase):
    """Figures typed in from the External memory map of the specification."""

    @classmethod
    def setUpClass(cls):
        cls.layout = regmap.load().layout(1920, 1080)

    def test_sizes(self):
        sizes = self.layout.sizes
        self.assertEqual(sizes["SLOT_WORDS"], 1105920)
        self.assertEqual(sizes["HIST_BASE"], 8847360)
        self.assertEqual(sizes["GFX_BASE"], 9123840)
        self.assertEqual(sizes["GFX_PLANE_WORDS"], 552960)

    def test_graphics_rows(self):
        for plane in (0, 1):
            for row in (0, 1, 2, 539, 1079):
                self.assertEqual(self.layout.row("graphics_plane", plane, row), 9123840 + plane * 552960 + 512 * row)
        self.assertEqual(self.layout.row_words("graphics_plane"), 480)
        self.assertEqual(self.layout.channel("graphics_plane"), 0)

    def test_frame_rows(self):
        for buffer in (0, 1, 2):
            for row in (0, 1, 540, 1079):
                self.assertEqual(self.layout.row("frame_buffer", buffer, row), buffer * 1105920 + 1024 * row)
        self.assertEqual(self.layout.row_words("frame_buffer"), 960)
        self.assertEqual(self.layout.channel("frame_buffer"), 1)

    def test_channel_a_use(self):
        end = 0
        for name, region in self.layout.regions.items():
            if region["channel"] == "A":
                end = max(end, self.layout.base(name, region["count"] - 1) + self.layout.size(name))
        self.assertEqual(end, 10229760)

    def test_row_bursts(self):
        graphics = self.layout.row("graphics_plane", 1, 7)
        self.assertEqual([n for _, n in self.layout.bursts(graphics, 480)], [256, 224])
        frame = self.layout.row("frame_buffer", 2, 1079)
        bursts = self.layout.bursts(frame, 960)
        self.assertEqual([n for _, n in bursts], [256, 256, 256, 192])
        for address, count in bursts:
            self.assertEqual(address // 256, (address + count - 1) // 256)

    def test_rows_out_of_range(self):
        with self.assertRaises(regmap.MapError):
            self.layout.row("frame_buffer", 3, 0)
        with self.assertRaises(regmap.MapError):
            self.layout.row("graphics_plane", 0, 1080)


class SmallLayout(unittest.TestCase):
    def test_strides_at_48x16(self):
        layout = regmap.load().layout(48, 16)
        self.assertEqual(layout.sizes["LINE_STRIDE"], 32)
        self.assertEqual(layout.sizes["GFX_STRIDE"], 16)
        self.assertEqual(layout.sizes["HIST_STRIDE"], 8)
        self.assertEqual(layout.row_words("frame_buffer"), 24)
        self.assertEqual(layout.row_words("graphics_plane"), 12)
        self.assertEqual(layout.row_words("history_plane"), 6)
        gfx_base = layout.sizes["GFX_BASE"]
        for row in range(16):
            self.assertEqual(layout.row("graphics_plane", 0, row), gfx_base + 16 * row)
            self.assertEqual(layout.row("frame_buffer", 1, row), 16 * 32 + 32 * row)


class GeneratedTables(unittest.TestCase):
    def run_check(self, *arguments):
        return subprocess.run([sys.executable, GEN_TABLES, "--check", *arguments],
                              capture_output=True, text=True, timeout=120)

    def copy_tree(self, target):
        shutil.copytree(os.path.join(ROOT, "doc"), os.path.join(target, "doc"))
        os.makedirs(os.path.join(target, "tb"))
        shutil.copy(os.path.join(ROOT, "tb", "regmap.h"), os.path.join(target, "tb", "regmap.h"))

    def test_committed_documents_agree(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_copy_agrees(self):
        with tempfile.TemporaryDirectory() as folder:
            self.copy_tree(folder)
            result = self.run_check("--root", folder)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_changed_reset_in_document_is_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            self.copy_tree(folder)
            path = os.path.join(folder, "doc", "interface.rst")
            text = read_text(path)
            changed = re.sub(r"^(0x009   DI_WEIGHTS +RW +)4424 ", r"\g<1>4425 ", text, count=1, flags=re.M)
            self.assertNotEqual(changed, text)
            with open(path, "w") as out:
                out.write(changed)
            result = self.run_check("--root", folder)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("4425", result.stdout)

    def test_changed_map_is_caught(self):
        source = read_text(regmap.MAP_FILE)
        changes = [('["trs", "7:4",', '["trs", "7:5",'),
                   ('name = "DI_GAIN"\naccess = "RW"\nkind = "static"\nreset = 0xA0',
                    'name = "DI_GAIN"\naccess = "RW"\nkind = "static"\nreset = 0xA1'),
                   ('reset = 0\nkept_through_loss = true\nmeaning = "TRS', 'reset = 0\nmeaning = "TRS'),
                   ('reset = 0\npower_on_only = true\n', 'reset = 0\n')]
        for old, new in changes:
            with self.subTest(change=new), tempfile.TemporaryDirectory() as folder:
                self.copy_tree(folder)
                self.assertIn(old, source)
                path = os.path.join(folder, "map.toml")
                with open(path, "w") as out:
                    out.write(source.replace(old, new, 1))
                result = self.run_check("--root", folder, "--map", path)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn("(from the map)", result.stdout)


if __name__ == "__main__":
    unittest.main()
