#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Picture of global-route overflow over the macros
# ============================================================================

"""Usage: congestion_map.py CONGESTION_RPT DEF OUT_PNG LEF...

Each gcell edge of the router's congestion report is drawn by its overflow
in tracks, horizontal edges in red and vertical ones in blue, on a grey die
with the macros of the DEF outlined (sizes from the LEFs). A white tick on
the west edge of each register file marks its pin column.
"""

import re
import struct
import sys
import zlib

SCALE = 3.0

BACKGROUND = (232, 232, 232)
BANK       = (90, 90, 90)
SRAM       = (20, 120, 40)
PIN_SIDE   = (255, 255, 255)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-" and words[2] in sizes:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            x = float(match.group(1)) / units
            y = float(match.group(2)) / units
            width, height = sizes[words[2]]
            if match.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((words[2], x, y, x + width, y + height))
    return die, macros


def read_report(path):
    edges = []
    kind = None
    overflow = 0
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type"):
            kind = line.split(":", 1)[1].split()[0]
        elif line.startswith("comment"):
            overflow = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.startswith("bbox"):
            numbers = [float(word) for word in re.findall(r"-?\d+\.\d+", line.split("on Layer")[0])]
            edges.append((kind, overflow, numbers))
    return edges


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(colour) * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        x0 = max(0, int(x0))
        x1 = min(self.width, max(int(x1), x0 + 1))
        y0 = max(0, int(y0))
        y1 = min(self.height, max(int(y1), y0 + 1))
        for row in range(y0, y1):
            self.rows[row][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)

    def outline(self, x0, y0, x1, y1, colour, width=2):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(tag, data):
            body = tag + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def edge_colour(kind, overflow):
    strength = min(overflow, 3) / 3.0
    if kind.startswith("Horizontal"):
        return (255, int(190 * (1 - strength)), 0)
    return (0, int(160 * (1 - strength)), 255)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, def_path, png = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    edges = read_report(report)

    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    canvas = Canvas(width, height, BACKGROUND)

    def to_pixels(x, y):
        return (x - die[0]) * SCALE, height - (y - die[1]) * SCALE

    # Macros
    for master, x0, y0, x1, y1 in macros:
        left, top = to_pixels(x0, y1)
        right, bottom = to_pixels(x1, y0)
        colour = SRAM if master.startswith("fakeregfile") else BANK
        canvas.outline(left, top, right, bottom, colour)
        if master.startswith("fakeregfile"):
            canvas.fill(left, top, left + 2, bottom, PIN_SIDE)

    # Overflow edges, at least 3 pixels so that single edges show
    for kind, overflow, (x0, y0, x1, y1) in sorted(edges, key=lambda edge: edge[1]):
        left, top = to_pixels(x0, y1)
        right, bottom = to_pixels(x1, y0)
        middle_x = (left + right) / 2
        middle_y = (top + bottom) / 2
        half = max(1.5, (right - left) / 2)
        canvas.fill(middle_x - half, middle_y - half, middle_x + half, middle_y + half,
                    edge_colour(kind, overflow))

    canvas.write_png(png)
    total = sum(edge[1] for edge in edges)
    print(f"congestion_map: {len(edges)} edges, {total} tracks of overflow, {png}")


if __name__ == "__main__":
    main()
