#!/usr/bin/env python3
"""Rewrite an RGB or RGBA picture as an indexed PNG, each channel rounded to
six levels (216 colours at most)."""

import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


data = open(args.input, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"{args.input} is not a PNG")
header = None
packed = b""
for kind, body in chunks(data):
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        packed += body
width, height, depth, colour, _, _, interlace = header
if depth != 8 or colour not in (2, 6) or interlace:
    sys.exit(f"{args.input}: only 8-bit RGB or RGBA without interlace is read")
channels = 4 if colour == 6 else 3
stride = width * channels
raw = zlib.decompress(packed)

# undo the row filters
rows = []
previous = bytearray(stride)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = bytearray(raw[start + 1:start + 1 + stride])
    for i in range(stride):
        left = line[i - channels] if i >= channels else 0
        up = previous[i]
        corner = previous[i - channels] if i >= channels else 0
        if kind == 1:
            line[i] = (line[i] + left) & 255
        elif kind == 2:
            line[i] = (line[i] + up) & 255
        elif kind == 3:
            line[i] = (line[i] + ((left + up) >> 1)) & 255
        elif kind == 4:
            estimate = left + up - corner
            distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
            line[i] = (line[i] + (left, up, corner)[distances.index(min(distances))]) & 255
    rows.append(bytes(line))
    previous = line

# colours, alpha dropped
level = [round(value / 51) * 51 for value in range(256)]
palette = {}
indexed = bytearray()
for line in rows:
    indexed.append(0)
    for i in range(0, stride, channels):
        pixel = bytes(level[value] for value in line[i:i + 3])
        index = palette.get(pixel)
        if index is None:
            index = palette[pixel] = len(palette)
        indexed.append(index)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


with open(args.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", b"".join(sorted(palette, key=palette.get))))
    out.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
    out.write(chunk(b"IEND", b""))
print(f"{args.output}: {width} x {height}, {len(palette)} colours")
