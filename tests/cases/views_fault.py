#!/usr/bin/env python3
# Broken hand-off views

import argparse
import re
import sys
from pathlib import Path


def drop_lef_pin(source, out, pin):
    """Copy a LEF without one PIN block."""
    kept, dropped, inside = [], 0, False
    for line in source.read_text().splitlines(keepends=True):
        if re.match(rf"^\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
            dropped += 1
            continue
        if inside:
            if re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
                inside = False
            continue
        kept.append(line)
    out.write_text("".join(kept))
    return dropped


def drop_spef_net(source, out, net):
    """Copy a SPEF without the D_NET of one net, found through the name map."""
    index, dropped, inside = None, 0, False
    with open(source) as reader, open(out, "w") as writer:
        for line in reader:
            if index is None and line.startswith("*") and line.split()[1:2] == [net]:
                index = line.split()[0]
            if index is not None and line.startswith("*D_NET ") and line.split()[1] == index:
                inside = True
                dropped += 1
                continue
            if inside:
                if line.startswith("*END"):
                    inside = False
                continue
            writer.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Write a LEF without one pin or a SPEF without one net.")
    parser.add_argument("kind", choices=["lef", "spef"])
    parser.add_argument("source", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--name", required=True, help="the pin or net to drop")
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        print(f"views_fault: {arguments.source} is missing")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    drop = drop_lef_pin if arguments.kind == "lef" else drop_spef_net
    dropped = drop(arguments.source, arguments.out, arguments.name)
    if dropped != 1:
        print(f"views_fault: found {dropped} blocks for {arguments.name} in {arguments.source}, not 1")
        return 1
    print(f"views_fault: wrote {arguments.out} without {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
