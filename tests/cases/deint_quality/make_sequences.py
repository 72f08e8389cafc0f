#!/usr/bin/env python3
import argparse
import functools
import math
import os


def hash32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def clamp(value):
    return max(16, min(235, int(round(value))))


# DETAILED PICTURE

# 5 x 7 strokes of a few characters, one row of bits a line
GLYPHS = [
    [0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E],
    [0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E],
    [0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10],
    [0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11],
    [0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F],
    [0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04],
]


def detail(x, row):
    """Luma and chroma of a canvas point: text, texture, thin lines and colour patches."""
    band = (row // 45) % 4
    luma = 110 + 30 * math.sin(x * 0.05) * math.cos(row * 0.04)
    cb, cr = 128 + 30 * math.sin(x * 0.013), 128 + 30 * math.cos(row * 0.017)

    if band == 0:
        # Text, one glyph every 7 pixels on rows of 10
        glyph = GLYPHS[hash32((x // 7) * 31 + (row // 10)) % len(GLYPHS)]
        gx, gy = x % 7, row % 10
        if gx < 5 and gy < 7 and (glyph[gy] >> (4 - gx)) & 1:
            luma = 225
    elif band == 1:
        # Fine texture
        luma = 60 + (hash32(x * 4099 + row * 131) & 0x7F)
        cb += (hash32(x * 17 + row * 7919) & 0x1F) - 16
    elif band == 2:
        # One-row lines every third row, and a two-row pair
        if row % 3 == 0:
            luma = 200
        if row % 45 in (31, 32):
            luma, cr = 40, 200
    else:
        # Colour patches with sharp vertical and horizontal sides
        patch = (x // 24 + row // 9) % 3
        cb, cr = ((60, 200), (200, 90), (128, 128))[patch]
        luma = 90 + 40 * patch
    return clamp(luma), clamp(cb), clamp(cr)


# SEQUENCES

@functools.lru_cache(maxsize=None)
def canvas(width, height):
    return [[detail(x, row) for x in range(width)] for row in range(height)]


def static(n, width, height):
    return canvas(width, height)


def pan(n, width, height, speed=3):
    wide = canvas(width + speed * 64 * (n // 64 + 1), height)
    return [line[speed * n:speed * n + width] for line in wide]


def rotating_line(n, width, height, step=math.radians(3)):
    angle = 0.3 + step * n
    dx, dy = math.cos(angle), math.sin(angle)
    cx, cy = width / 2, height / 2
    picture = []
    for row in range(height):
        line = []
        for x in range(width):
            distance = abs((x - cx) * dy - (row - cy) * dx)
            weight = max(0.0, 1.0 - distance / 1.2)
            line.append((clamp(50 + 170 * weight), 128, 128))
        picture.append(line)
    return picture


def chroma_edge(n, width, height, speed=4):
    edge = width / 4 + speed * n
    picture = []
    for row in range(height):
        line = []
        for x in range(width):
            weight = min(1.0, max(0.0, (x - edge) / 2 + 0.5))
            line.append((128, clamp(70 + 120 * weight), clamp(190 - 120 * weight)))
        picture.append(line)
    return picture


SEQUENCES = {
    "static": static,
    "pan": pan,
    "rotating_line": rotating_line,
    "chroma_edge": chroma_edge,
}


def write_y4m(path, make_frame, frames, width, height):
    with open(path, "wb") as out:
        out.write(b"YUV4MPEG2 W%d H%d F60:1 Ip A1:1 C422\n" % (width, height))
        for n in range(frames):
            picture = make_frame(n, width, height)
            # 4:2:2 chroma sits at the even pixel
            luma = bytes(sample[0] for line in picture for sample in line)
            cb = bytes(line[x][1] for line in picture for x in range(0, width, 2))
            cr = bytes(line[x][2] for line in picture for x in range(0, width, 2))
            out.write(b"FRAME\n" + luma + cb + cr)


def main():
    parser = argparse.ArgumentParser(description="Write the progressive test sequences of the deinterlacer quality run.")
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=320)
    parser.add_argument("--height", type=int, default=180)
    parser.add_argument("--frames", type=int, default=40)
    args = parser.parse_args()
    if args.width % 4 or args.height % 2:
        parser.error("width must be a multiple of 4 and height even")

    os.makedirs(args.folder, exist_ok=True)
    for name, make_frame in SEQUENCES.items():
        path = os.path.join(args.folder, name + ".y4m")
        write_y4m(path, make_frame, args.frames, args.width, args.height)
        print(path)


if __name__ == "__main__":
    main()
