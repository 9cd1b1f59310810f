#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shrink_image.py : scales a layout picture down by block averages
# ----------------------------------------------------------------------

import argparse
import struct
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(SIGNATURE):
        raise SystemExit(f"{path} is no PNG file")
    position = len(SIGNATURE)
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")

    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    pixels = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = np.cumsum(line.reshape(width, channels), axis=0).reshape(stride) & 0xFF
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 3:
                    guess = (left + up) // 2
                else:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    guess = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                current[x] = (line[x] + guess) & 0xFF
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    rows[:, 1:] = pixels.reshape(height, width * 3)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(SIGNATURE + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Scales a layout picture down by block averages.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=32, help="grey levels kept per channel")
    args = parser.parse_args()

    pixels = read_png(args.source)
    f = args.factor
    height, width = (pixels.shape[0] // f) * f, (pixels.shape[1] // f) * f
    blocks = pixels[:height, :width].reshape(height // f, f, width // f, f, 3).mean(axis=(1, 3))

    # Fewer levels per channel let the cell texture compress.
    step = 256 / args.levels
    small = (np.floor(blocks / step) * step + step / 2).clip(0, 255).astype(np.uint8)
    write_png(args.target, small)


if __name__ == "__main__":
    main()
