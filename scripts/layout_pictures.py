#!/usr/bin/env python3
"""Placement and clock tree pictures"""

import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 4
UNITS = [
    ("spare", r"^spare_", (0, 0, 0)),
    ("way0", r"^(u_dir\.)?g_way\\?\[0\\?\]", (230, 85, 13)),
    ("way1", r"^(u_dir\.)?g_way\\?\[1\\?\]", (253, 174, 107)),
    ("way2", r"^(u_dir\.)?g_way\\?\[2\\?\]", (49, 163, 84)),
    ("way3", r"^(u_dir\.)?g_way\\?\[3\\?\]", (161, 217, 155)),
    ("ift", r"^u_ift\b", (49, 130, 189)),
    ("intake", r"^u_intake\b", (158, 202, 225)),
    ("select", r"^u_select\b", (117, 107, 177)),
    ("chase", r"^u_chase\b", (214, 39, 40)),
    ("netif", r"^u_netif\b", (140, 86, 75)),
    ("ring", r"^(u_ring|u_reset_sync|u_ring_reset_sync)\b", (255, 215, 0)),
]
UNKNOWN = (150, 150, 150)
BACKGROUND = (255, 255, 255)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            start = 3 * (y * self.width + max(0, x0))
            end = 3 * (y * self.width + min(self.width - 1, x1) + 1)
            if end > start:
                self.pixels[start:end] = bytes(colour) * ((end - start) // 3)

    def outline(self, x0, y0, x1, y1, colour, width=1):
        for step in range(width):
            self.fill(x0 + step, y0 + step, x1 - step, y0 + step, colour)
            self.fill(x0 + step, y1 - step, x1 - step, y1 - step, colour)
            self.fill(x0 + step, y0 + step, x0 + step, y1 - step, colour)
            self.fill(x1 - step, y0 + step, x1 - step, y1 - step, colour)

    def line(self, x0, y0, x1, y1, colour):
        # Draw a Manhattan route, horizontal first, as the tree's wires run
        self.fill(min(x0, x1), y0, max(x0, x1), y0, colour)
        self.fill(x1, min(y0, y1), x1, max(y0, y1), colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def read_dump(path):
    die = None
    regions = []
    cells = []
    nets = []
    clocks = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "D":
                    die = tuple(float(value) for value in fields[1:5])
                elif kind == "R":
                    regions.append((fields[1], tuple(float(value) for value in fields[2:6])))
                elif kind == "I":
                    cells.append((fields[2], fields[3], tuple(float(value) for value in fields[4:8])))
                elif kind == "N":
                    nets.append([int(value) for value in fields[1:]])
                elif kind == "C":
                    clocks.append((fields[1], int(fields[2]), fields[3],
                                   tuple(float(value) for value in fields[4:8])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"pictures: cannot read line {number} of {path}: {line.strip()}")
    if die is None or not cells:
        sys.exit(f"pictures: {path} holds no die or no cells")
    return die, regions, cells, nets, clocks


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return None


def assign_units(cells, nets, rounds=6):
    units = [unit_of(name) for name, _, _ in cells]
    neighbours = [[] for _ in cells]
    for members in nets:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Give each unnamed cell the most common unit among its neighbours, a few times over
    for _ in range(rounds):
        previous = list(units)
        for index, unit in enumerate(previous):
            if unit is not None:
                continue
            votes = Counter(previous[other] for other in neighbours[index] if previous[other] is not None)
            if votes:
                units[index] = votes.most_common(1)[0][0]
        if units == previous:
            break
    return units


def placement_picture(die, regions, cells, units, path):
    def pixel(x, y):
        return int((x - die[0]) * SCALE), int((die[3] - y) * SCALE)

    width, height = pixel(die[2], die[1])
    canvas = Canvas(width + 1, height + 1)

    # Draw the standard cells by unit, then the macros and regions on top
    for (name, kind, box), unit in zip(cells, units):
        if kind == "macro":
            continue
        colour = UNKNOWN if unit is None else UNITS[unit][2]
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        canvas.fill(x0, y0, max(x0, x1 - 1), max(y0, y1 - 1), colour)
    for (name, kind, box), unit in zip(cells, units):
        if kind != "macro":
            continue
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        colour = UNKNOWN if unit is None else UNITS[unit][2]
        canvas.fill(x0, y0, x1, y1, tuple(min(255, 160 + value // 3) for value in colour))
        canvas.outline(x0, y0, x1, y1, (0, 0, 0), 2)
    for _, box in regions:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        canvas.outline(x0, y0, x1, y1, (255, 0, 255), 1)
    canvas.outline(0, 0, width, height, (0, 0, 0), 1)
    canvas.write(path)


def clock_picture(die, cells, clocks, path):
    def pixel(x, y):
        return int((x - die[0]) * SCALE), int((die[3] - y) * SCALE)

    width, height = pixel(die[2], die[1])
    canvas = Canvas(width + 1, height + 1)
    for name, kind, box in cells:
        if kind == "macro":
            x0, y1 = pixel(box[0], box[1])
            x1, y0 = pixel(box[2], box[3])
            canvas.outline(x0, y0, x1, y1, (180, 180, 180), 1)

    # Draw deeper levels first, so that the trunk stays on top
    deepest = max(level for _, level, _, _ in clocks)
    for clock, level, sink, points in sorted(clocks, key=lambda item: -item[1]):
        x0, y0 = pixel(points[0], points[1])
        x1, y1 = pixel(points[2], points[3])
        if clock == "ring_clk":
            colour = (255, 160, 0) if sink == "sink" else (200, 100, 0)
        elif sink == "sink":
            colour = (170, 200, 255)
        else:
            shade = int(200 * level / max(1, deepest))
            colour = (shade, shade // 2, 255 - shade)
        canvas.line(x0, y0, x1, y1, colour)
    canvas.outline(0, 0, width, height, (0, 0, 0), 1)
    canvas.write(path)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_pictures.py DUMP PLACEMENT_PNG CLOCK_PNG")
    dump, placement_png, clock_png = sys.argv[1:]
    die, regions, cells, nets, clocks = read_dump(dump)
    if not clocks:
        sys.exit(f"pictures: {dump} holds no clock tree")
    units = assign_units(cells, nets)
    named = sum(1 for name, _, _ in cells if unit_of(name) is not None)
    unknown = sum(1 for unit in units if unit is None)
    print(f"pictures: {len(cells)} cells, {named} named by unit, {unknown} left grey, {len(clocks)} clock segments")
    for index, (unit, _, _) in enumerate(UNITS):
        print(f"pictures: {unit} {sum(1 for value in units if value == index)} cells")
    placement_picture(die, regions, cells, units, placement_png)
    clock_picture(die, cells, clocks, clock_png)
    print(f"pictures: wrote {placement_png} and {clock_png}")


if __name__ == "__main__":
    main()
