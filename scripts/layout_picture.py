#!/usr/bin/env python3
# Floorplan picture for the README

import argparse
import struct
import sys
import zlib
from pathlib import Path

import odb

SCALE = 4.0
BACKGROUND = (250, 250, 250)
MACRO = (70, 70, 70)
MACRO_EDGE = (20, 20, 20)
RAILS = {"VDD": (200, 40, 40), "VSS": (40, 70, 200)}
PAD_UM = 20.0

# unit colors, by the instance name's first level
UNITS = {
    "u_update": (230, 159, 0),
    "u_heap": (86, 180, 233),
    "u_issuer": (0, 158, 115),
    "u_hold": (204, 121, 167),
    "u_feed": (213, 94, 0),
    "u_fill": (240, 228, 66),
    "u_merge": (0, 114, 178),
    "u_ring": (120, 120, 120),
    "u_bridge": (120, 120, 120),
    "u_control": (120, 120, 120),
}
OTHER = (185, 185, 185)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def fill(self, x1, y1, x2, y2, color, alpha=1.0):
        x1, x2 = max(0, int(x1)), min(self.width, max(int(x1) + 1, int(x2)))
        y1, y2 = max(0, int(y1)), min(self.height, max(int(y1) + 1, int(y2)))
        for y in range(y1, y2):
            row = (self.height - 1 - y) * self.width
            for x in range(x1, x2):
                at = 3 * (row + x)
                for channel in range(3):
                    old = self.pixels[at + channel]
                    self.pixels[at + channel] = int(old + alpha * (color[channel] - old))

    def outline(self, x1, y1, x2, y2, color, alpha=1.0):
        self.fill(x1, y1, x2, y1 + 1, color, alpha)
        self.fill(x1, y2 - 1, x2, y2, color, alpha)
        self.fill(x1, y1, x1 + 1, y2, color, alpha)
        self.fill(x2 - 1, y1, x2, y2, color, alpha)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * y:3 * self.width * (y + 1)]) for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_bumps(path):
    """Bump pad centres of each rail, from the comment-free feed point list."""
    centres = {}
    net = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("sources."):
            net = line.split(".")[1].split()[0]
            centres[net] = []
        elif net and line.strip().startswith("["):
            layer, x, y = line.strip().rstrip(",").strip("[]").split(", ")
            centres[net].append((float(x), float(y)))
    pads = {}
    for net, points in centres.items():
        # group the feed points of each pad, which lie within one pad width of each other
        groups = []
        for x, y in points:
            for group in groups:
                if abs(group[0][0] - x) <= PAD_UM + 1 and abs(group[0][1] - y) <= PAD_UM + 1:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        pads[net] = [((min(p[0] for p in group) + max(p[0] for p in group)) / 2, (min(p[1] for p in group) + max(p[1] for p in group)) / 2) for group in groups]
    return pads


def main():
    parser = argparse.ArgumentParser(description="Draw cells by unit, macros, M7 straps and bump pads of a placed or routed database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bumps", required=True, help="the sign-off bump feed points (TOML)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    canvas = Canvas(width, height)

    def px(value):
        return value / dbu * SCALE

    # cells by unit
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        name = inst.getName().replace("\\", "")
        color = UNITS.get(name.split(".")[0], OTHER)
        box = inst.getBBox()
        canvas.fill(px(box.xMin()), px(box.yMin()), px(box.xMax()), px(box.yMax()), color)
        cells += 1

    # macros
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            canvas.fill(px(box.xMin()), px(box.yMin()), px(box.xMax()), px(box.yMax()), MACRO)
            canvas.outline(px(box.xMin()), px(box.yMin()), px(box.xMax()), px(box.yMax()), MACRO_EDGE)
            macros += 1

    # M7 straps, light over the cells
    straps = 0
    for name, color in RAILS.items():
        net = block.findNet(name)
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
                    continue
                canvas.fill(px(box.xMin()), px(box.yMin()), px(box.xMax()), px(box.yMax()), color, 0.35)
                straps += 1

    # bump pads
    pads = read_bumps(arguments.bumps)
    for name, centres in pads.items():
        for x, y in centres:
            half = PAD_UM / 2
            for inset in range(2):
                canvas.outline((x - half) * SCALE + inset, (y - half) * SCALE + inset,
                               (x + half) * SCALE - inset, (y + half) * SCALE - inset, RAILS[name])

    canvas.write_png(arguments.out)
    print(f"layout_picture: {cells} cells, {macros} macros, {straps} M7 straps, "
          f"{sum(len(c) for c in pads.values())} bump pads, {width} x {height} px -> {arguments.out}")
    if cells == 0 or macros == 0 or straps == 0:
        print("layout_picture: FAIL nothing to draw")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
