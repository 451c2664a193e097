#!/usr/bin/env python3
# Seven-metal platform test

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED = ["M8", "M9", "V7", "V8", "V9", "Pad"]
METALS = [f"M{number}" for number in range(1, 8)]
CUTS = [f"V{number}" for number in range(1, 7)]
CHANGED = ["lef/asap7_tech_1x_201209.lef", "rcx_patterns.rules", "setRC.tcl", "openRoad/make_tracks.tcl", "fastroute.tcl"]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

failures = []


def report(ok, text):
    print(f"{'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def blocks(text):
    """{(kind, name): text} of the LEF's LAYER, VIA and VIARULE blocks."""
    found = {}
    for match in re.finditer(r"(?ms)^(LAYER|VIA|VIARULE)\s+(\S+)(.*?)^END\s+\2[ \t]*$", text):
        found[match.group(1), match.group(2)] = match.group(0)
    return found


def check_lef(path):
    print(f"technology LEF {path}")
    text = path.read_text()
    own, kit = blocks(text), blocks((KIT / "lef" / "asap7_tech_1x_201209.lef").read_text())
    layers = {name for kind, name in own if kind == "LAYER"}
    for name in REMOVED:
        report(name not in layers, f"no LAYER {name}")
    for name in METALS + CUTS:
        report(name in layers, f"LAYER {name} kept")
    for (kind, name), body in own.items():
        if kind != "LAYER":
            named = set(re.findall(r"(?m)^\s*LAYER\s+(\S+)", body))
            report(not named & set(REMOVED), f"{kind} {name} uses no removed layer")
        report(kit.get((kind, name)) == body, f"{kind} {name} equals the kit's")

    # read it in OpenROAD
    openroad = shutil.which("openroad")
    if not openroad:
        report(False, "openroad is on the PATH")
        return
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "read.tcl"
        script.write_text(
            f"read_lef {{{path}}}\n"
            "set tech [[ord::get_db] getTech]\n"
            "set top [$tech findRoutingLayer [$tech getRoutingLayerCount]]\n"
            "puts \"ROUTING [$tech getRoutingLayerCount] [$top getName]\"\n")
        result = subprocess.run([openroad, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    found = re.search(r"ROUTING (\d+) (\S+)", result.stdout)
    report(bool(found), "OpenROAD reads the LEF")
    if found:
        report(found.groups() == ("7", "M7"), f"OpenROAD sees {found.group(1)} routing layers, the top one {found.group(2)}")


def check_rules(path):
    print(f"extraction rules {path}")
    text = path.read_text()
    count = re.search(r"(?m)^LayerCount (\d+)", text)
    report(bool(count) and count.group(1) == "7", f"LayerCount {count.group(1) if count else 'missing'}")
    titles = re.findall(r"(?m)^Metal (\d+) (\D+?)\s*(\d*)(?: UNDER (\d+))?\s*$", text)
    high = sorted({title for title in titles if max(int(word) for word in (title[0], title[2], title[3]) if word) > 7})
    report(not high, f"no table names a metal above M7 ({len(high)} do)")
    for metal in range(1, 8):
        report(any(int(title[0]) == metal for title in titles), f"tables for metal {metal} kept")
    report(text.rstrip().endswith("END DensityModel 0"), "closing line kept")


def check_tcl(path, original):
    print(f"Tcl {path}")
    lines = [line for line in path.read_text().splitlines() if not line.lstrip().startswith("#")]
    pattern = re.compile(r"(?<![\w$])(" + "|".join(REMOVED) + r")(?!\w)")
    named = [line for line in lines if pattern.search(line)]
    report(not named, f"names no removed layer ({len(named)} lines do)")
    kit = [line for line in original.read_text().splitlines() if not line.lstrip().startswith("#")]
    report([line for line in kit if not pattern.search(line)] == lines, "other lines equal the kit's")


def check_links(folder):
    print(f"other files of {folder}")
    kit = KIT.resolve()
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder).as_posix()
        if relative in CHANGED or path.name.startswith(".") or (path.is_dir() and not path.is_symlink()):
            continue
        inside = path.is_symlink() and path.resolve() == kit / relative
        report(inside, f"{relative} is the kit's own")


def main():
    parser = argparse.ArgumentParser(description="Check the seven-metal platform.")
    parser.add_argument("--folder", type=Path, default=Path("build/platform/asap7_m7"))
    parser.add_argument("--lef", type=Path, help="technology LEF to check in place of the folder's (the kit's must fail)")
    arguments = parser.parse_args()

    folder = arguments.folder
    lef = arguments.lef or folder / "lef" / "asap7_tech_1x_201209.lef"
    for path in (lef, *(folder / name for name in CHANGED[1:])):
        if not path.is_file():
            print(f"FAIL missing {path} (run make platform)")
            return 1

    check_lef(lef)
    check_rules(folder / "rcx_patterns.rules")
    check_tcl(folder / "setRC.tcl", KIT / "setRC.tcl")
    check_tcl(folder / "openRoad" / "make_tracks.tcl", KIT / "openRoad" / "make_tracks.tcl")
    check_tcl(folder / "fastroute.tcl", KIT / "fastroute.tcl")
    check_links(folder)

    if failures:
        print(f"test_platform: {len(failures)} failed")
        return 1
    print("test_platform: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
