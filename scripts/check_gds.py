#!/usr/bin/env python3
# GDS layer check

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

REMOVED = ["M8", "M9", "V7", "V8", "V9"]


def layer_numbers(lyt):
    """{name: GDS layer number} from the layer map of the platform's KLayout technology."""
    text = Path(lyt).read_text()
    numbers = {}
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/\d+'", mapping):
            numbers.setdefault(name, int(layer))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape on M8, M9, V7, V8 or V9 in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.lyt)
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        print(f"check_gds: FAIL the layer map names no {', '.join(missing)}")
        return 1
    if not Path(arguments.gds).is_file():
        print(f"check_gds: FAIL {arguments.gds} is missing")
        return 1

    print(f"check_gds: reading {arguments.gds}", flush=True)
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"check_gds: FAIL {len(top)} top cells")
        return 1
    top = top[0]
    failures = 0
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        total += count
        names = [name for name in REMOVED if numbers[name] == info.layer]
        if names:
            ok = count == 0
            failures += not ok
            print(f"check_gds: {'ok  ' if ok else 'FAIL'} {names[0]} ({info.layer}/{info.datatype}): {count} shapes")
    for name in REMOVED:
        if not any(layout.get_info(index).layer == numbers[name] for index in layout.layer_indexes()):
            print(f"check_gds: ok   {name} ({numbers[name]}): no layer in the file")
    print(f"check_gds: top cell {top.name}, {total} shapes in all")
    if total == 0:
        print("check_gds: FAIL the layout holds no shapes")
        failures += 1
    print(f"check_gds: {'passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
