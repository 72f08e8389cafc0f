import os
import sys
import tempfile
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import device, regmap  # noqa: E402
from tests.fake_bridge import open_device  # noqa: E402

# 100% colour bars of BT.709 at 8 bits, with RGB worked out by hand from the
# specification's Viewing conversion
BARS = [
    ("white", (235, 128, 128), (255, 255, 255)),
    ("yellow", (219, 16, 138), (254, 255, 0)),
    ("cyan", (188, 154, 16), (0, 254, 255)),
    ("green", (173, 42, 26), (0, 255, 1)),
    ("magenta", (78, 214, 230), (255, 0, 254)),
    ("red", (63, 102, 240), (255, 1, 0)),
    ("blue", (32, 240, 118), (1, 0, 255)),
    ("black", (16, 128, 128), (0, 0, 0)),
]

# Clamping at both ends, mid grey and two colours inside the range
OTHERS = [
    ("top of range", (254, 254, 254), (255, 183, 255)),
    ("bottom of range", (1, 1, 1), (0, 77, 0)),
    ("mid grey", (126, 128, 128), (128, 128, 128)),
    ("orange", (100, 90, 200), (227, 68, 17)),
    ("sky", (180, 200, 60), (69, 212, 255)),
]


def clamp(value):
    return max(0, min(255, value))


def viewing(y, cb, cr):
    r = (298 * (y - 16) + 459 * (cr - 128) + 128) >> 8
    g = (298 * (y - 16) - 55 * (cb - 128) - 136 * (cr - 128) + 128) >> 8
    b = (298 * (y - 16) + 541 * (cb - 128) + 128) >> 8
    return clamp(r), clamp(g), clamp(b)


def read_ppm(path):
    with open(path, "rb") as source:
        data = source.read()
    fields, at = [], 0
    while len(fields) < 4:
        while data[at:at + 1].isspace():
            at += 1
        if data[at:at + 1] == b"#":
            at = data.index(b"\n", at) + 1
            continue
        end = at
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[at:end])
        at = end
    magic, width, height, top = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
    pixels = data[at + 1:]
    return magic, width, height, top, pixels


def pair(y0, cb, y1, cr):
    return y0 << 24 | cb << 16 | y1 << 8 | cr


class Formula(unittest.TestCase):
    def test_hand_values(self):
        for name, code, rgb in BARS + OTHERS:
            with self.subTest(name):
                self.assertEqual(viewing(*code), rgb)

    def test_bars_near_full_scale(self):
        for name, code, rgb in BARS:
            for value in rgb:
                self.assertTrue(value <= 1 or value >= 254, name)


class ViewingConversion(unittest.TestCase):
    def test_ppm_of_a_frame(self):
        dev, bridge, _ = open_device(self, raster=(16, 2))
        layout = regmap.load().layout(16, 2)
        bridge.read_hooks[0x3006] = lambda: 0
        rows = [[pair(y, cb, y, cr) for _, (y, cb, cr), _ in BARS],
                [pair(y, cb, y, cr) for _, (y, cb, cr), _ in OTHERS] +
                [pair(16, 128, 235, 128), pair(235, 16, 16, 138), pair(60, 200, 200, 60)]]
        for row, words in enumerate(rows):
            for k, word in enumerate(words):
                bridge.memory[1][layout.row("frame_buffer", 0, row) + k] = word
        frame = dev.dump_frame()

        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "frame.ppm")
            device.write_ppm(frame, path)
            magic, width, height, top, pixels = read_ppm(path)
        self.assertEqual((magic, width, height, top), (b"P6", 16, 2, 255))
        self.assertEqual(len(pixels), 16 * 2 * 3)

        expected = bytearray()
        for words in rows:
            for word in words:
                y0, cb, y1, cr = word >> 24, word >> 16 & 0xFF, word >> 8 & 0xFF, word & 0xFF
                expected += bytes(viewing(y0, cb, cr)) + bytes(viewing(y1, cb, cr))
        self.assertEqual(pixels, bytes(expected))
        self.assertEqual(pixels[:6], bytes([255, 255, 255] * 2))
        self.assertEqual(pixels[3 * 14:3 * 16], bytes([0, 0, 0] * 2))
        self.assertEqual(pixels[3 * 26:3 * 28], bytes([0, 0, 0, 255, 255, 255]))


if __name__ == "__main__":
    unittest.main()
