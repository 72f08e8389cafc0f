#!/usr/bin/env python3
"""Smoke test of the link scenario: serve a link binary to a small client."""
import argparse
import os
import socket
import struct
import subprocess
import sys
import time

ID_REPLY = bytes([0x82, 0x00, 0x56, 0x50, 0x55, 0x31])
SOFT_RESET, SCRATCH = 0x0001, 0x0004
LAST_JOB = 0x3006
VIDEO_ALPHA, BLEND_MATTE, GFX_CONTROL, GFX_ALPHA = 0x3105, 0x3200, 0x3201, 0x3202
PALETTE_ADDRESS, PALETTE_DATA = 0x3203, 0x3204
OUT_CONTROL, OUT_MATTE = 0x4000, 0x4001
TIMEOUT_NS = 200_000


class Failed(Exception):
    pass


class Client:
    def __init__(self, path):
        self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.sock.connect(path)

    def close(self):
        self.sock.close()

    def send(self, kind, payload):
        self.sock.sendall(kind + struct.pack(">I", len(payload)) + payload)

    def receive(self):
        head = self.exactly(5)
        kind, length = head[:1], struct.unpack(">I", head[1:])[0]
        return kind, self.exactly(length)

    def exactly(self, length):
        data = b""
        while len(data) < length:
            chunk = self.sock.recv(length - len(data))
            if not chunk:
                raise Failed("the bench closed the connection")
            data += chunk
        return data

    def write(self, data):
        self.send(b"W", bytes(data))

    def read(self, count, timeout_ns=TIMEOUT_NS):
        self.send(b"R", struct.pack(">IQ", count, timeout_ns))
        kind, payload = self.receive()
        if kind != b"D":
            raise Failed(f"answer kind {kind!r} to a read request")
        return payload

    def command(self, line):
        self.send(b"C", line.encode())
        kind, payload = self.receive()
        if kind != b"C":
            raise Failed(f"answer kind {kind!r} to {line!r}")
        text = payload.decode()
        if not text.startswith("ok"):
            raise Failed(f"{line!r} answered {text!r}")
        return text


def expect(what, got, want):
    if got != want:
        raise Failed(f"{what}: got {got!r}, want {want!r}")
    print(f"{what}: ok")


def reg_write(client, address, value):
    client.write(struct.pack(">BHI", 0x01, address, value))
    return client.read(2)


def reg_read(client, address):
    client.write(struct.pack(">BH", 0x02, address))
    return client.read(6)


def connect(path, process, seconds=60):
    deadline = time.monotonic() + seconds
    while time.monotonic() < deadline:
        if process.poll() is not None:
            raise Failed(f"the bench exited with {process.returncode} before serving")
        if os.path.exists(path):
            try:
                return Client(path)
            except OSError:
                pass
        time.sleep(0.05)
    raise Failed(f"no socket at {path} after {seconds} s")


def frame_in_channel_b(client, words, raster):
    """Find the expected frame in one of the three frame buffers of channel B."""
    h_active, v_active = raster[0], raster[1]
    per_line = h_active // 2
    line_stride = stride(per_line)
    for slot in range(3):
        base = slot * v_active * line_stride
        found = True
        for row in range(v_active):
            line = client.command(f"peek B {base + row * line_stride} {per_line}").split()[1:]
            if line != words[row * per_line:(row + 1) * per_line]:
                found = False
                break
        if found:
            return slot
    return None


def smoke(client):
    raster = [int(x) for x in client.command("raster").split()[1:]]
    print("raster", raster)

    client.write([0x02, 0x00, 0x00])
    expect("ID read", client.read(6), ID_REPLY)

    expect("SCRATCH write", reg_write(client, SCRATCH, 0x5A17C0DE), bytes([0x81, 0x00]))
    expect("SCRATCH read", reg_read(client, SCRATCH), bytes([0x82, 0x00, 0x5A, 0x17, 0xC0, 0xDE]))

    # A reply left waiting when the client goes is there for the next one
    client.write([0x02, 0x00, 0x00])
    client.command("run 5")
    return raster


def after_reconnect(client, raster):
    expect("reply kept across a reconnect", client.read(6), ID_REPLY)
    client.write([0x5A])
    expect("byte that is no opcode", client.read(2), bytes([0xFF, 0x03]))

    client.command("run 2000")
    status = client.command("status")
    print(status)
    fields = dict(item.split("=") for item in status.splitlines()[0].split()[1:])
    expect("failures", fields["failures"], "0")
    if int(fields["frames_checked"]) == 0:
        raise Failed("no output frame checked")

    # The reference frame of the last finished job is one that channel B holds
    last = reg_read(client, LAST_JOB)
    if last[:2] != bytes([0x82, 0x00]):
        raise Failed(f"LAST_JOB read {last.hex()}")
    seq = struct.unpack(">I", last[2:])[0] >> 16
    words = None
    for candidate in (seq, seq - 1, seq - 2):
        client.send(b"C", f"expected {candidate & 0xFFFF}".encode())
        text = client.receive()[1].decode()
        if text.startswith("ok"):
            words = text.split()[1:]
            break
    if words is None:
        raise Failed(f"no expected frame for F0 seq {seq} or the two before")
    expect("expected frame size", len(words), raster[0] // 2 * raster[1])
    slot = frame_in_channel_b(client, words, raster)
    if slot is None:
        raise Failed(f"expected frame of F0 seq {candidate} is in no frame buffer of channel B")
    print(f"expected frame of F0 seq {candidate} found in channel B buffer {slot}")
    print(client.command("time"))


def write_ok(client, address, value):
    expect(f"write 0x{address:04x}", reg_write(client, address, value), bytes([0x81, 0x00]))


def stride(words):
    return 1 << (words - 1).bit_length()


def snoop_exercise(client, raster):
    """Drive the design past the bench's helpers, so only the snooper keeps its models right."""
    h_active, v_active = raster[0], raster[1]
    before = client.command("status").splitlines()[0]

    write_ok(client, OUT_MATTE, 0x2A7C9E)
    write_ok(client, OUT_CONTROL, 1)
    write_ok(client, PALETTE_ADDRESS, 0)
    for entry in (0x80EB8080, 0xFF515AF0, 0x40A010A0, 0x00000000):
        write_ok(client, PALETTE_DATA, entry)

    # Graphics plane 0 follows eight frame slots and two history planes in channel A
    plane_stride = stride(h_active // 4)
    base = 8 * v_active * stride(h_active // 2) + 2 * (v_active // 2) * stride(h_active // 8)
    for row in range(v_active):
        words = [(0x00010203 * (row + k) + 0x01000000 * k) & 0x03030303 for k in range(h_active // 4)]
        request = struct.pack(">BIH", 0x03, base + row * plane_stride, len(words) - 1)
        request += b"".join(struct.pack(">I", w) for w in words)
        if row == 3:
            # Cut short, and completed by the next message
            client.write(request[:13])
            client.command("run 2")
            client.write(request[13:])
        else:
            client.write(request)
        expect(f"plane row {row} write", client.read(2), bytes([0x83, 0x00]))

    # Layer writes back to back, answered together
    layer = [(GFX_CONTROL, 1), (GFX_ALPHA, 0xC0), (VIDEO_ALPHA, 0xE0), (BLEND_MATTE, 0x508050)]
    client.write(b"".join(struct.pack(">BHI", 0x01, a, v) for a, v in layer))
    expect("layer writes", client.read(2 * len(layer), 1_000_000), bytes([0x81, 0x00] * len(layer)))
    client.command("run 300")

    client.command("input stop")
    client.command("run 150")
    client.command("input return")
    client.command("run 300")
    client.command("trs_error")
    client.command("run 100")

    # A core reset with writes queued behind it, the first to the core in reset
    queued = [(SOFT_RESET, 4), (VIDEO_ALPHA, 0x90), (SOFT_RESET, 0), (BLEND_MATTE, 0x306040)]
    client.write(b"".join(struct.pack(">BHI", 0x01, a, v) for a, v in queued))
    expect("core reset with writes behind it", client.read(8, 1_000_000), bytes([0x81, 0, 0x81, 1, 0x81, 0, 0x81, 0]))
    client.command("run 300")

    # The other domains held in reset and released, a core write behind each release
    for bit in (2, 8, 1):
        write_ok(client, SOFT_RESET, bit)
        client.command("run 20")
        client.write(struct.pack(">BHI", 0x01, SOFT_RESET, 0) + struct.pack(">BHI", 0x01, VIDEO_ALPHA, 0xA0 + bit))
        expect(f"release of bit {bit}", client.read(4, 1_000_000), bytes([0x81, 0x00, 0x81, 0x00]))
        client.command("run 300")

    # A capture reset and its release, each queued behind a 256-word write to channel B
    burst = struct.pack(">BIH", 0x03, (1 << 24) | 0xF000, 255) + bytes(range(256)) * 4
    for value in (1, 0):
        client.write(burst + struct.pack(">BHI", 0x01, SOFT_RESET, value))
        expect(f"SOFT_RESET {value} behind a burst", client.read(4, 1_000_000), bytes([0x83, 0x00, 0x81, 0x00]))
        client.command("run 20" if value else "run 300")

    # The output reset cleared LOSS_MATTE, so this loss holds the last frame
    client.command("input stop")
    client.command("run 150")
    client.command("input return")
    client.command("run 300")

    after = client.command("status")
    print(before)
    print(after)
    fields = dict(item.split("=") for item in after.splitlines()[0].split()[1:])
    expect("failures after the snooped requests", fields["failures"], "0")
    old = dict(item.split("=") for item in before.split()[1:])
    if int(fields["frames_checked"]) < int(old["frames_checked"]) + 50:
        raise Failed(f"only {int(fields['frames_checked']) - int(old['frames_checked'])} frames checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("--dir", default=".", help="directory for the socket and the bench log")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the bench, e.g. +link_format=p")
    args = parser.parse_args()

    path = os.path.join(os.path.abspath(args.dir), "link.sock")
    log_path = os.path.join(os.path.abspath(args.dir), "link_smoke.log")
    if os.path.exists(path):
        os.unlink(path)
    with open(log_path, "w") as log:
        process = subprocess.Popen([os.path.abspath(args.binary), "+scenario=link", f"+link={path}"] + args.plusarg,
                                   stdout=log, stderr=subprocess.STDOUT, cwd=args.dir)
        try:
            client = connect(path, process)
            raster = smoke(client)
            client.close()
            client = connect(path, process)
            after_reconnect(client, raster)
            snoop_exercise(client, raster)
            client.command("quit")
            client.close()
            code = process.wait(timeout=args.timeout)
        except (Failed, OSError, subprocess.TimeoutExpired) as error:
            process.kill()
            process.wait()
            print(f"FAIL {args.binary}: {error}")
            return 1
    with open(log_path) as log:
        cases = [line.strip() for line in log if line.startswith("CASE ")]
    print("\n".join(cases))
    if code != 0 or cases != [c for c in cases if " PASS" in c] or not cases:
        print(f"FAIL {args.binary}: exit code {code}, see {log_path}")
        return 1
    print(f"PASS {args.binary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
