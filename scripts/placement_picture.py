#!/usr/bin/env python3
"""Draws a placed database's instance boxes, coloured by unit, as a PNG."""
import struct
import sys
import zlib

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

COLOURS = {
    "u_park_buffer": (220, 60, 60),
    "u_xlate_cache": (60, 120, 220),
    "u_intake": (60, 180, 60),
    "u_handle_table": (230, 160, 0),
    "u_addr_split": (150, 60, 200),
    "u_revoke": (0, 180, 180),
    "u_bist": (120, 120, 0),
    "u_xbar": (220, 60, 60),
    "u_write_merge": (60, 120, 220),
    "u_walk_arb": (60, 180, 60),
    "u_csr": (230, 160, 0),
    "u_revoke_ctrl": (0, 180, 180),
    "u_tap": (150, 60, 200),
}
MACRO = (150, 150, 150)
TAP = (225, 225, 225)
OTHER = (90, 90, 90)

lines = open(boxes_file).read().split("\n")
fields = lines[0].split()
if fields[0] != "die":
    sys.exit(f"{boxes_file}: no die line")
x0, y0, x1, y1 = map(int, fields[1:5])
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    left, bottom, right, top = box
    for y in range(max(0, int((bottom - y0) * scale)), min(height, int((top - y0) * scale) + 1)):
        row = image[height - 1 - y]
        for x in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
            row[x] = colour


records = []
for line in lines[1:]:
    if not line:
        continue
    parts = line.split()
    if len(parts) != 6:
        sys.exit(f"{boxes_file}: unparsed line: {line}")
    records.append((parts[0], parts[1], tuple(map(int, parts[2:]))))
if not records:
    sys.exit(f"{boxes_file}: no instances")

# Macros first, so cells placed beside them stay visible.
for kind, name, box in records:
    if kind == "macro":
        fill(box, MACRO)
for kind, name, box in records:
    if kind == "tap":
        fill(box, TAP)
    elif kind == "cell":
        fill(box, COLOURS.get(name.split(".")[0].split("/")[0], OTHER))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
