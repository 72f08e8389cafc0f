import os
import sys
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from vpuctl import packets  # noqa: E402
from vpuctl.packets import RequestError  # noqa: E402


def hexes(text):
    return bytes.fromhex(text)


class Constants(unittest.TestCase):
    def test_status_codes(self):
        names = {0: "OK", 1: "TIMEOUT", 2: "BAD_ADDRESS", 3: "BAD_OPCODE", 4: "PORT_CLOSED", 5: "NOT_STOPPED"}
        for code, name in names.items():
            self.assertEqual(getattr(packets, name), code)
            self.assertEqual(packets.STATUS_NAMES[code], name)

    def test_limits(self):
        self.assertEqual(packets.LONGEST_REQUEST, 1031)
        self.assertEqual(packets.LONGEST_REPLY, 18434)
        self.assertEqual(packets.REPLY_BYTES_PER_SECOND, 30e6)
        self.assertAlmostEqual(packets.REG_TIMEOUT_S, 17.0667e-6, delta=0.001e-6)

    def test_request_error_is_value_error(self):
        self.assertTrue(issubclass(RequestError, ValueError))


class Encoders(unittest.TestCase):
    """Bytes written out from the Host packets table, big-endian, count less one."""

    def test_register_write(self):
        self.assertEqual(packets.reg_write(0x3503, 0x00100008), hexes("01 35 03 00 10 00 08"))
        self.assertEqual(packets.reg_write(0x0000, 0xFFFFFFFF), hexes("01 00 00 FF FF FF FF"))

    def test_register_read(self):
        self.assertEqual(packets.reg_read(0x1000), hexes("02 10 00"))
        self.assertEqual(packets.reg_read(0xFFFF), hexes("02 FF FF"))

    def test_memory_write(self):
        self.assertEqual(packets.mem_write(1, 0x8B3800, [0x01020304, 0xA0B0C0D0]),
                         hexes("03 01 8B 38 00 00 01 01 02 03 04 A0 B0 C0 D0"))
        self.assertEqual(packets.mem_write(0, 0x0000FF, [0xDEADBEEF]), hexes("03 00 00 00 FF 00 00 DE AD BE EF"))
        full = packets.mem_write(0, 0xFFFF00, list(range(256)))
        self.assertEqual(len(full), 1031)
        self.assertEqual(full[:7], hexes("03 00 FF FF 00 00 FF"))
        self.assertEqual(full[-4:], hexes("00 00 00 FF"))

    def test_memory_read(self):
        self.assertEqual(packets.mem_read(0, 0x0000FF, 1), hexes("04 00 00 00 FF 00 00"))
        self.assertEqual(packets.mem_read(1, 0x000100, 256), hexes("04 01 00 01 00 00 FF"))
        self.assertEqual(packets.mem_read(1, 0xFFFFFF, 1), hexes("04 01 FF FF FF 00 00"))

    def test_trace_read(self):
        self.assertEqual(packets.trace_read(2, 0, 2048), hexes("05 02 00 00 07 FF"))
        self.assertEqual(packets.trace_read(3, 2047, 1), hexes("05 03 07 FF 00 00"))
        self.assertEqual(packets.trace_read(0, 0x123, 16), hexes("05 00 01 23 00 0F"))


class RequestErrors(unittest.TestCase):
    def test_bad_requests(self):
        cases = {
            "register address too big": lambda: packets.reg_read(0x10000),
            "register write address too big": lambda: packets.reg_write(0x10000, 0),
            "negative register address": lambda: packets.reg_read(-1),
            "register data too wide": lambda: packets.reg_write(0x0004, 1 << 32),
            "memory read count 0": lambda: packets.mem_read(0, 0, 0),
            "memory read count 257": lambda: packets.mem_read(0, 0, 257),
            "memory write of no words": lambda: packets.mem_write(0, 0, []),
            "memory write of 257 words": lambda: packets.mem_write(0, 0, [0] * 257),
            "read across a block": lambda: packets.mem_read(0, 0xFF, 2),
            "write across a block": lambda: packets.mem_write(1, 0x1F0, [0] * 17),
            "read word address 2**24": lambda: packets.mem_read(0, 1 << 24, 1),
            "write word address 2**24": lambda: packets.mem_write(0, 1 << 24, [0]),
            "word too wide": lambda: packets.mem_write(0, 0, [1 << 32]),
            "negative word": lambda: packets.mem_write(0, 0, [-1]),
            "read channel 2": lambda: packets.mem_read(2, 0, 1),
            "write channel 2": lambda: packets.mem_write(2, 0, [0]),
            "trace unit 4": lambda: packets.trace_read(4, 0, 1),
            "trace count 0": lambda: packets.trace_read(0, 0, 0),
            "trace count 2049": lambda: packets.trace_read(0, 0, 2049),
            "trace start 1 with 2048 samples": lambda: packets.trace_read(0, 1, 2048),
            "trace start 2047 with 2 samples": lambda: packets.trace_read(1, 2047, 2),
            "trace start 2048": lambda: packets.trace_read(1, 2048, 1),
        }
        for name, call in cases.items():
            with self.subTest(name), self.assertRaises(RequestError):
                call()


class ReplyLength(unittest.TestCase):
    def test_lengths(self):
        self.assertEqual(packets.reply_length(packets.reg_write(0x0004, 5)), 2)
        self.assertEqual(packets.reply_length(packets.reg_read(0x0004)), 6)
        self.assertEqual(packets.reply_length(packets.mem_write(0, 0, [1, 2, 3])), 2)
        self.assertEqual(packets.reply_length(packets.mem_read(0, 0, 1)), 6)
        self.assertEqual(packets.reply_length(packets.mem_read(1, 0x300, 256)), 2 + 1024)
        self.assertEqual(packets.reply_length(packets.trace_read(0, 0, 2048)), 18434)
        self.assertEqual(packets.reply_length(packets.trace_read(3, 10, 5)), 2 + 45)


class ParseReply(unittest.TestCase):
    def test_register_write(self):
        request = packets.reg_write(0x3004, 1)
        for status in range(6):
            with self.subTest(status=status):
                reply = packets.parse_reply(request, bytes([0x81, status]))
                self.assertEqual(reply.status, status)
                self.assertIsNone(reply.data)

    def test_register_read(self):
        request = packets.reg_read(0x0000)
        reply = packets.parse_reply(request, hexes("82 00 56 50 55 31"))
        self.assertEqual((reply.status, reply.data), (0, 0x56505531))
        for status in range(1, 6):
            with self.subTest(status=status):
                reply = packets.parse_reply(request, bytes([0x82, status, 0, 0, 0, 0]))
                self.assertEqual(reply.status, status)

    def test_memory_write(self):
        request = packets.mem_write(0, 0x10, [7])
        for status in range(6):
            with self.subTest(status=status):
                self.assertEqual(packets.parse_reply(request, bytes([0x83, status])).status, status)

    def test_memory_read(self):
        request = packets.mem_read(1, 0x40, 2)
        reply = packets.parse_reply(request, hexes("84 00 01 02 03 04 FF FE FD FC"))
        self.assertEqual(reply.status, 0)
        self.assertEqual(list(reply.words), [0x01020304, 0xFFFEFDFC])
        for status in range(1, 6):
            with self.subTest(status=status):
                reply = packets.parse_reply(request, bytes([0x84, status]))
                self.assertEqual(reply.status, status)
                self.assertFalse(reply.words)

    def test_trace_read(self):
        request = packets.trace_read(1, 100, 2)
        reply = packets.parse_reply(request, hexes("85 00 80 00 00 00 00 00 00 00 01 01 23 45 67 89 AB CD EF 00"))
        self.assertEqual(reply.status, 0)
        self.assertEqual(list(reply.samples), [(1 << 71) | 1, 0x0123456789ABCDEF00])
        for status in range(1, 6):
            with self.subTest(status=status):
                reply = packets.parse_reply(request, bytes([0x85, status]))
                self.assertEqual(reply.status, status)
                self.assertFalse(reply.samples)

    def test_wrong_opcode(self):
        cases = [(packets.reg_read(0x0000), hexes("81 00 56 50 55 31")),
                 (packets.reg_read(0x0000), hexes("FF 03")),
                 (packets.reg_write(0x0004, 1), hexes("82 00")),
                 (packets.mem_read(0, 0, 1), hexes("83 00 00 00 00 00")),
                 (packets.trace_read(0, 0, 1), hexes("84 00 00 00 00 00 00 00 00 00 00"))]
        for request, reply in cases:
            with self.subTest(reply=reply.hex()), self.assertRaises(packets.ReplyError):
                packets.parse_reply(request, reply)

    def test_wrong_length(self):
        cases = [(packets.reg_read(0x0000), hexes("82 00 56 50 55")),
                 (packets.reg_read(0x0000), hexes("82 01")),
                 (packets.reg_write(0x0004, 1), hexes("81")),
                 (packets.reg_write(0x0004, 1), hexes("81 00 00")),
                 (packets.mem_read(0, 0, 2), hexes("84 00 00 00 00 01")),
                 (packets.mem_read(0, 0, 1), hexes("84 04 00 00 00 00")),
                 (packets.trace_read(0, 0, 2), hexes("85 00 00 00 00 00 00 00 00 00 01")),
                 (packets.trace_read(0, 0, 1), b"")]
        for request, reply in cases:
            with self.subTest(reply=reply.hex()), self.assertRaises(packets.ReplyError):
                packets.parse_reply(request, reply)


class Describe(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(packets.describe(packets.reg_write(0x3503, 0x00100008)),
                         "register write core.TALLY_THICKNESS (0x3503) = 0x00100008")
        self.assertEqual(packets.describe(packets.mem_write(0, 0x8B3800, [0] * 256)),
                         "memory write A 0x8b3800, 256 words")
        self.assertEqual(packets.describe(packets.trace_read(2, 0, 2048)), "trace read core, samples 0 to 2047")

    def test_other_requests(self):
        text = packets.describe(packets.reg_read(0x1000))
        self.assertIn("capture.STATUS", text)
        self.assertIn("0x1000", text)
        text = packets.describe(packets.mem_read(1, 0x200, 16))
        self.assertRegex(text, r"\bB\b")
        self.assertRegex(text.lower(), r"0x0*200\b")
        self.assertIn("16", text)
        text = packets.describe(packets.trace_read(0, 5, 10))
        self.assertIn("capture", text)
        self.assertIn("5 to 14", text)


if __name__ == "__main__":
    unittest.main()
