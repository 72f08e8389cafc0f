import os
import socket
import subprocess
import sys
import tempfile
import threading
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class RecordingBench:
    """A simulation link end that answers every message and records what the bridge was sent."""

    def __init__(self, path):
        self.sent = bytearray()
        self.messages = []
        self.server = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.server.bind(path)
        self.server.listen(4)
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        while True:
            try:
                connection, _ = self.server.accept()
            except OSError:
                return
            with connection:
                self.talk(connection)

    def receive(self, connection, count):
        data = b""
        while len(data) < count:
            more = connection.recv(count - len(data))
            if not more:
                raise EOFError
            data += more
        return data

    def talk(self, connection):
        while True:
            try:
                kind = self.receive(connection, 1)
                payload = self.receive(connection, int.from_bytes(self.receive(connection, 4), "big"))
            except (EOFError, OSError):
                return
            self.messages.append((kind, payload))
            if kind == b"W":
                self.sent += payload
                continue
            answer = (b"D", b"") if kind == b"R" else (b"C", b"ok 0 0")
            connection.sendall(answer[0] + len(answer[1]).to_bytes(4, "big") + answer[1])

    def close(self):
        self.server.close()


class BadInput(unittest.TestCase):
    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = folder.name
        self.bench = RecordingBench(os.path.join(self.folder, "link"))
        self.addCleanup(self.bench.close)

    def file(self, name, data):
        path = os.path.join(self.folder, name)
        with open(path, "wb" if isinstance(data, bytes) else "w") as out:
            out.write(data)
        return path

    def vpuctl(self, *arguments):
        environment = dict(os.environ, PYTHONPATH=HOST, VPUCTL_LINK=f"sim:{self.folder}/link",
                           VPUCTL_JOURNAL=os.path.join(self.folder, "journal"))
        return subprocess.run([sys.executable, "-m", "vpuctl", *arguments], capture_output=True, text=True,
                              env=environment, timeout=60)

    def check_refused(self, *arguments):
        result = self.vpuctl("--journal", os.path.join(self.folder, "journal"), *arguments)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertEqual(bytes(self.bench.sent), b"", "bytes were sent to the bridge")
        self.assertTrue(result.stderr.strip(), "no message")
        return result

    def test_unknown_register(self):
        self.check_refused("read", "NO_SUCH_REGISTER")
        self.check_refused("write", "NO_SUCH_REGISTER", "1")
        self.check_refused("read", "SCRATCH")
        self.check_refused("write", "core.DI_WEIGHTS", "colour=1")
        self.check_refused("dump", "video")

    def test_wrong_file_size(self):
        self.check_refused("load", "plane", "0", self.file("plane", bytes(1920 * 1080 - 1)))
        self.check_refused("--raster", "48x16", "load", "plane", "1", self.file("small", bytes(48 * 16 + 1)))
        self.check_refused("load", "palette", self.file("palette", bytes(1023)))
        self.check_refused("load", "cells", self.file("cells", bytes(16383)))
        self.check_refused("load", "font", self.file("font", bytes(4095)))
        self.check_refused("mem", "write", "A", "0", self.file("words", bytes(5)))

    def test_count_out_of_range(self):
        out = os.path.join(self.folder, "out")
        self.check_refused("mem", "read", "A", "0", "0", out)
        self.check_refused("mem", "read", "B", "0xFFFFFF", "2", out)
        self.check_refused("mem", "read", "C", "0", "1", out)

    def test_bad_i2c_line(self):
        script = "# set up the receiver\nstart write 76\nwrite 1\n\nwrite 80 stop\nread nack stop\njump 3\n"
        result = self.check_refused("i2c", "run", self.file("setup.i2c", script))
        self.assertRegex(result.stderr, r"\b7\b")
        script = "start write 76\nwrite 999 stop\n"
        result = self.check_refused("i2c", "run", self.file("wide.i2c", script))
        self.assertRegex(result.stderr, r"\b2\b")

    def test_help(self):
        result = self.vpuctl("--help")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("usage", result.stdout.lower())
        for command in ("read", "write", "dump", "mem", "load", "frame", "trace", "i2c", "standard", "recover"):
            self.assertRegex(result.stdout, rf"\b{command}\b")
        self.assertEqual(bytes(self.bench.sent), b"")


if __name__ == "__main__":
    unittest.main()
