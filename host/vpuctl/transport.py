"""Byte links to the host bridge, on the board or in the testbench."""
import socket
import time


class LinkError(OSError):
    pass


class Transport:
    latency_s = 0.0

    def write(self, data):
        raise NotImplementedError

    def read(self, count, timeout_s):
        raise NotImplementedError

    def now_s(self):
        raise NotImplementedError

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


# SIMULATION LINK

class SimLink(Transport):
    latency_s = 0.0
    wall_timeout_s = 600.0

    def __init__(self, path):
        self.path = path
        self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.sock.settimeout(self.wall_timeout_s)
        try:
            self.sock.connect(path)
        except OSError as error:
            self.sock.close()
            raise LinkError(f"cannot connect to the testbench at {path}: {error.strerror or error}") from error

    def _send(self, kind, payload):
        try:
            self.sock.sendall(kind + len(payload).to_bytes(4, "big") + payload)
        except OSError as error:
            raise LinkError(f"testbench link {self.path}: {error}") from error

    def _exactly(self, count):
        data = bytearray()
        while len(data) < count:
            try:
                chunk = self.sock.recv(count - len(data))
            except socket.timeout as error:
                raise LinkError(f"testbench link {self.path}: no answer in {self.wall_timeout_s:.0f} s "
                                "of wall time") from error
            except OSError as error:
                raise LinkError(f"testbench link {self.path}: {error}") from error
            if not chunk:
                raise LinkError(f"testbench link {self.path}: closed by the testbench")
            data += chunk
        return bytes(data)

    def _receive(self, expected_kind):
        header = self._exactly(5)
        kind, length = header[:1], int.from_bytes(header[1:], "big")
        payload = self._exactly(length)
        if kind != expected_kind:
            raise LinkError(f"testbench link {self.path}: message {kind!r}, expected {expected_kind!r}")
        return payload

    def write(self, data):
        if data:
            self._send(b"W", bytes(data))

    def read(self, count, timeout_s):
        timeout_ns = max(0, round(timeout_s * 1e9))
        self._send(b"R", count.to_bytes(4, "big") + timeout_ns.to_bytes(8, "big"))
        data = self._receive(b"D")
        if len(data) > count:
            raise LinkError(f"testbench link {self.path}: {len(data)} bytes for a read of {count}")
        return data

    def bench(self, command):
        self._send(b"C", command.encode("ascii"))
        answer = self._receive(b"C").decode("ascii", "replace")
        if answer.startswith("ok"):
            return answer
        raise LinkError(f"testbench command {command!r}: {answer}")

    def now_s(self):
        words = self.bench("time").split()
        try:
            return int(words[1]) * 1e-9
        except (IndexError, ValueError) as error:
            raise LinkError(f"testbench command 'time': unreadable answer {' '.join(words)!r}") from error

    def close(self):
        self.sock.close()


# FT232H

class Ft232h(Transport):
    latency_timer_ms = 2
    usb_frame_s = 1e-3

    def __init__(self, url):
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError as error:
            raise LinkError("the FT232H link needs pyftdi (pip install pyftdi, or the ft232h extra)") from error
        self.url = url
        self.latency_s = self.latency_timer_ms * 1e-3 + self.usb_frame_s
        self.ftdi = Ftdi()
        try:
            self.ftdi.open_from_url(url)
            self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
            self.ftdi.set_latency_timer(self.latency_timer_ms)
            self.ftdi.purge_buffers()
        except Exception as error:
            raise LinkError(f"cannot open {url} in synchronous FIFO mode: {error}") from error

    def write(self, data):
        try:
            written = self.ftdi.write_data(bytes(data))
        except Exception as error:
            raise LinkError(f"{self.url}: write failed: {error}") from error
        if written != len(data):
            raise LinkError(f"{self.url}: wrote {written} of {len(data)} bytes")

    def read(self, count, timeout_s):
        deadline = time.monotonic() + timeout_s
        data = bytearray()
        while len(data) < count:
            try:
                chunk = self.ftdi.read_data(count - len(data))
            except Exception as error:
                raise LinkError(f"{self.url}: read failed: {error}") from error
            data += chunk
            if time.monotonic() >= deadline:
                break
            if not chunk:
                time.sleep(1e-4)
        return bytes(data)

    def now_s(self):
        return time.monotonic()

    def close(self):
        self.ftdi.close()


def open_link(url):
    if not url:
        raise LinkError("no link given (--link or VPUCTL_LINK)")
    if url.startswith("sim:"):
        return SimLink(url[4:])
    if url.startswith("ftdi://"):
        return Ft232h(url)
    raise LinkError(f"unknown link {url!r}: use sim:PATH or ftdi://...")
