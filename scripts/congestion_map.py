#!/usr/bin/env python3
"""Congestion map of a placed level, as a PNG picture.

    congestion_map.py --def 3_place.def --lef A.lef [B.lef ...] \
        --report 3_place.congestion.rpt --out map.png [--scale PX_PER_UM]

The report is the global router's congestion report (global_route
-congestion_report_file): one entry per gcell edge over the reduced capacity,
with its box and its overflow in tracks ('congestion:N'). The picture shows the
die in dark grey, each macro or hardened block placed in the DEF as a lighter
box, and each entry's box coloured by its overflow: 1 track yellow, 2 or 3
orange, 4 and more red. Where entries overlap, the highest overflow is drawn.
A legend line goes to standard output with the counts per colour.

Written for this project's records under runs/; the PNG writer is plain zlib,
since the machine's Python has no imaging package.
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "die": (40, 40, 40),
    "block": (90, 110, 140),
    1: (240, 220, 40),
    2: (245, 140, 20),
    4: (220, 30, 30),
}


def fail(message):
    print("congestion_map: " + message, file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"MACRO (\S+)", text)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
                if match and macro is not None:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    blocks = []
    in_components = False
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("no UNITS in %s" % path)
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail("no DIEAREA in %s" % path)
    die = tuple(int(value) / units for value in match.groups())
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail("no COMPONENTS in %s" % path)
    for entry in text[start:end].split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        blocks.append((x0, y0, x0 + width, y0 + height))
    return die, blocks


def read_report(path):
    entries = []
    with open(path) as handle:
        text = handle.read()
    for chunk in text.split("violation type:")[1:]:
        level = re.search(r"congestion:(\d+)", chunk)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", chunk)
        if not level or not box:
            fail("an entry of %s has no congestion figure or no box" % path)
        entries.append((int(level.group(1)), tuple(float(value) for value in box.groups())))
    return entries


def colour_of(level):
    if level >= 4:
        return COLOURS[4]
    if level >= 2:
        return COLOURS[2]
    return COLOURS[1]


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height - 1, -1, -1):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, blocks = read_def(args.def_file, sizes)
    entries = read_report(args.report)
    scale = args.scale
    width = max(1, int(round((die[2] - die[0]) * scale)))
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = bytearray(COLOURS["die"] * (width * height))
    levels = [0] * (width * height)

    def fill(box, colour, level=None):
        x0 = max(0, int((box[0] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        x1 = min(width, max(x0 + 1, int(round((box[2] - die[0]) * scale))))
        y1 = min(height, max(y0 + 1, int(round((box[3] - die[1]) * scale))))
        for y in range(y0, y1):
            for x in range(x0, x1):
                index = y * width + x
                if level is not None:
                    if levels[index] >= level:
                        continue
                    levels[index] = level
                pixels[index * 3:index * 3 + 3] = bytes(colour)

    for box in blocks:
        # a frame one pixel wide inside each block, so that neighbours stay apart
        fill(box, COLOURS["block"])
        inner = (box[0] + 1.0 / scale, box[1] + 1.0 / scale, box[2] - 1.0 / scale, box[3] - 1.0 / scale)
        if inner[2] > inner[0] and inner[3] > inner[1]:
            fill(inner, tuple(value * 3 // 4 for value in COLOURS["block"]))
    counts = {1: 0, 2: 0, 4: 0}
    for level, box in entries:
        fill(box, colour_of(level), level)
        counts[4 if level >= 4 else 2 if level >= 2 else 1] += 1

    write_png(args.out, width, height, pixels)
    print("congestion_map: %s, %d x %d px, %d blocks, %d entries: %d of 1 track (yellow), "
          "%d of 2 to 3 (orange), %d of 4 and more (red)" % (
              args.out, width, height, len(blocks), len(entries), counts[1], counts[2], counts[4]))


if __name__ == "__main__":
    main()
