#!/usr/bin/env python3
# Cells and area by unit

import argparse
import gzip
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOP = "gap_recovery"

# Units of the plan, by the modules that the top instantiates. The top's own cells and the
# two reset synchronizers go to the last row.
UNITS = [
    ("Sequence check, channel state and interval set", ["channel_update"]),
    ("Deadline heap", ["deadline_heap"]),
    ("Request issuer", ["request_issuer"]),
    ("Hold buffer and fill merger", ["hold_buffer"]),
    ("Ingress units", ["feed_ingress", "fill_ingress"]),
    ("Output merge", ["output_merge"]),
    ("Ring and control registers", ["ring_node", "ring_bridge", "control_registers"]),
    ("Reset synchronizers and top level", ["reset_sync", TOP]),
]

MACRO = re.compile(r"^fake(ram|regfile)")
FLOP = re.compile(r"^DFF")
KEYWORDS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
            "memories", "memory bits", "processes", "cells", "submodules"}
ENTRY = re.compile(r"^\s+(\d+|-)\s+(-|[0-9.]+(?:E[+-]\d+)?)\s+(\S.*?)\s*$")
AREA_LINE = re.compile(r"^\s+Chip area for module '\\?(.+)': ([0-9.]+)\s*$")


def fail(message):
    print(f"size_by_unit: FAIL: {message}", flush=True)
    sys.exit(1)


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\barea\s*:\s*([0-9.eE+-]+)\s*;?", text):
            if match.group(1):
                cell = match.group(1)
            elif cell is not None and cell not in areas:
                areas[cell] = float(match.group(2))
                cell = None
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas


def base_name(module):
    return module.split("$", 1)[0].lstrip("\\")


def parse_stat(path):
    """Module sections of a Yosys stat report: local cell types, submodules and area."""
    if not path.exists():
        fail(f"{path} is missing")
    modules = {}
    hierarchy_total = None
    section = None
    entries = []
    for line in path.read_text(errors="replace").splitlines():
        header = re.match(r"^=== (.+) ===\s*$", line)
        if header:
            if section is not None and section != "design hierarchy":
                fail(f"module {section} has no chip area line")
            section = header.group(1)
            entries = []
            continue
        if section is None:
            continue
        area = AREA_LINE.match(line)
        if area and section != "design hierarchy":
            if area.group(1) != section:
                fail(f"area line of {area.group(1)} inside the section of {section}")
            modules[section] = {"entries": entries, "area": float(area.group(2))}
            section = None
            continue
        entry = ENTRY.match(line)
        if entry:
            count, _, name = entry.groups()
            if section == "design hierarchy":
                if name == "cells" and hierarchy_total is None:
                    hierarchy_total = int(count)
                continue
            entries.append((name, 0 if count == "-" else int(count)))
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith(("+", "|", "of which")) or section == "design hierarchy":
            continue
        fail(f"unparsed line in the section of {section}: {line!r}")
    if section is not None and section != "design hierarchy":
        fail(f"module {section} has no chip area line")
    if TOP not in modules:
        fail(f"no section for {TOP} in {path}")
    return modules, hierarchy_total


def split_module(name, entries, modules, areas):
    """Local cell types and submodule instances of one module, checked against its own totals."""
    types, children, local_cells = {}, {}, None
    for entry, count in entries:
        if entry in KEYWORDS:
            if entry == "cells":
                local_cells = count
            continue
        if entry in modules:
            children[entry] = children.get(entry, 0) + count
        elif entry in areas:
            types[entry] = types.get(entry, 0) + count
        else:
            fail(f"{name}: {entry} is neither a module of the report nor a Liberty cell")
    if local_cells is None:
        fail(f"{name}: no cell count")
    if sum(types.values()) != local_cells:
        fail(f"{name}: cell types add up to {sum(types.values())}, the report says {local_cells}")
    return types, children


def totals(name, modules, areas, cache):
    """Cells, flops, macros and standard-cell area of a module and everything below it."""
    if name in cache:
        return cache[name]
    types, children = split_module(name, modules[name]["entries"], modules, areas)
    area = sum(areas[cell] * count for cell, count in types.items())
    if abs(area - modules[name]["area"]) > 0.01:
        fail(f"{name}: Liberty areas give {area:.3f} um2, the report says {modules[name]['area']:.3f}")
    result = {
        "cells": sum(count for cell, count in types.items() if not MACRO.match(cell)),
        "flops": sum(count for cell, count in types.items() if FLOP.match(cell)),
        "macros": sum(count for cell, count in types.items() if MACRO.match(cell)),
        "area": sum(areas[cell] * count for cell, count in types.items() if not MACRO.match(cell)),
    }
    for child, count in children.items():
        below = totals(child, modules, areas, cache)
        for key in result:
            result[key] += count * below[key]
    cache[name] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", type=Path, required=True, help="stat report of a synthesis that kept the units")
    parser.add_argument("--flat-stat", type=Path, help="stat report of the flow's flat synthesis")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty files that the synthesis mapped to")
    args = parser.parse_args()

    # cell areas
    print(f"size_by_unit: reading {len(args.liberty)} Liberty files", flush=True)
    areas = read_liberty_areas(args.liberty)

    # units from the kept hierarchy
    print(f"size_by_unit: reading {args.stat}", flush=True)
    modules, hierarchy_total = parse_stat(args.stat)
    top_types, top_children = split_module(TOP, modules[TOP]["entries"], modules, areas)
    cache = {}
    rows = []
    claimed = set()
    for unit, bases in UNITS:
        row = {"cells": 0, "flops": 0, "macros": 0, "area": 0.0}
        parts = []
        for child, count in top_children.items():
            if base_name(child) in bases:
                parts.append((child, count))
        if TOP in bases:
            parts.append((TOP, 0))
        for child, count in parts:
            if child == TOP:
                local = {"cells": sum(n for c, n in top_types.items() if not MACRO.match(c)),
                         "flops": sum(n for c, n in top_types.items() if FLOP.match(c)),
                         "macros": sum(n for c, n in top_types.items() if MACRO.match(c)),
                         "area": sum(areas[c] * n for c, n in top_types.items() if not MACRO.match(c))}
            else:
                below = totals(child, modules, areas, cache)
                local = {key: count * value for key, value in below.items()}
                claimed.add(child)
            for key in row:
                row[key] += local[key]
        rows.append((unit, ", ".join(bases), row))
    missing = set(top_children) - claimed
    if missing:
        fail(f"no unit for {', '.join(sorted(missing))}")

    cells = sum(row["cells"] for _, _, row in rows)
    macros = sum(row["macros"] for _, _, row in rows)
    if hierarchy_total is not None and hierarchy_total != cells + macros:
        fail(f"units add up to {cells + macros} cells, the report's hierarchy says {hierarchy_total}")

    # table
    print()
    print(f"{'Unit':48s} {'Modules':40s} {'Cells':>7s} {'Share':>6s} {'Flops':>6s} {'Area um2':>9s} {'Macros':>6s}")
    for unit, bases, row in rows:
        share = 100.0 * row["cells"] / cells
        print(f"{unit:48s} {bases:40s} {row['cells']:7d} {share:5.1f}% {row['flops']:6d} {row['area']:9.1f} {row['macros']:6d}")
    area = sum(row["area"] for _, _, row in rows)
    flops = sum(row["flops"] for _, _, row in rows)
    print(f"{'Total, units kept':48s} {'':40s} {cells:7d} {100.0:5.1f}% {flops:6d} {area:9.1f} {macros:6d}")

    # flat total of the flow
    if args.flat_stat:
        print(f"size_by_unit: reading {args.flat_stat}", flush=True)
        flat_modules, _ = parse_stat(args.flat_stat)
        if len(flat_modules) != 1:
            fail(f"{args.flat_stat} is not flat: {len(flat_modules)} modules")
        flat = totals(TOP, flat_modules, areas, {})
        print(f"{'Total, flat (the flow synthesis)':48s} {'':40s} {flat['cells']:7d} {'':6s} {flat['flops']:6d} {flat['area']:9.1f} {flat['macros']:6d}")
        print(f"size_by_unit: keeping the units costs {cells - flat['cells']:+d} cells "
              f"({100.0 * (cells - flat['cells']) / flat['cells']:+.1f}%) and {area - flat['area']:+.1f} um2")
    print(f"size_by_unit: {cells + macros} cells with the macros, {len(rows)} units", flush=True)


if __name__ == "__main__":
    main()
