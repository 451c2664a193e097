# Scan chain order

import argparse
import re
import sys
from pathlib import Path

import odb

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLLx")
STARTS = [f"scan_in[{index}]" for index in range(8)] + ["scan_ring_in"]


def fail(message):
    print(f"scan_order: FAIL {message}", flush=True)
    sys.exit(1)


def forward(net, inverted):
    """The SI pins, lockup latch D pins and scan outputs that a net reaches through buffers and inverters."""
    found, todo, seen = [], [(net, inverted)], set()
    while todo:
        net, inverted = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm, inverted) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst, inverted))
            elif pin == "D" and LOCKUP.match(master):
                found.append(("lockup", inst, inverted))
            elif BUFFERS.match(master) or INVERTERS.match(master):
                flip = inverted ^ bool(INVERTERS.match(master))
                todo += [(other.getNet(), flip) for other in inst.getITerms() if other.isOutputSignal()]
    return found


def branch(inst):
    """The clock gate or clock port above a cell's clock pin, through the tree's buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if not (BUFFERS.match(driver.getMaster().getName()) or INVERTERS.match(driver.getMaster().getName())):
            return driver.getName()
        net = driver.findITerm("A").getNet()
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def trace(block, port):
    """Cells from a scan input to its scan output: (kind, instance, polarity held), and the output port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"{port} is missing or unconnected")
    cells, step = [], forward(bterm.getNet(), False)
    while True:
        if len(step) != 1:
            names = ", ".join(item.getName() for _, item, _ in step[:3])
            fail(f"{port}: after {cells[-1][1].getName() if cells else port} the chain reaches {len(step)} cells or ports {names}")
        kind, item, held = step[0]
        if kind == "port":
            return cells, item.getName(), held
        if len(cells) > 100000:
            fail(f"{port}: the chain loops")
        cells.append((kind, item, held))
        if kind == "flop":
            step = forward(item.findITerm("QN").getNet(), not held)
        else:
            step = forward(item.findITerm("Q").getNet(), held)


def main():
    parser = argparse.ArgumentParser(description="Write every scan chain's cells in shift order.")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    if not arguments.odb.is_file():
        fail(f"no database {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(arguments.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"scan_order: reading the chains of {arguments.odb}", flush=True)

    lines = [
        "# gap_recovery scan chain order",
        f"# database {arguments.odb.resolve()}",
        "# Cells run from the scan input to the scan output. A flop passes on its bit inverted (QN), and a lockup",
        "# latch passes it as it is. The last column gives the value each cell holds against the bit shifted in.",
    ]
    totals = {"flops": 0, "lockups": 0, "links": 0, "crossings": 0, "length": 0.0}
    for port in STARTS:
        cells, out_port, out_held = trace(block, port)
        flops = [inst for kind, inst, _ in cells if kind == "flop"]
        lockups = [inst for kind, inst, _ in cells if kind == "lockup"]
        crossings = sum(branch(first) != branch(second) for first, second in zip(flops, flops[1:]))
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1])
                     for a, b in zip(map(center, [inst for _, inst, _ in cells]), map(center, [inst for _, inst, _ in cells[1:]])))
        length /= dbu
        print(f"scan_order: {port} -> {out_port}: {len(flops)} flops, {len(lockups)} lockup latches, "
              f"{crossings} links between clock branches, {length:,.0f} um of links", flush=True)
        for name, value in (("flops", len(flops)), ("lockups", len(lockups)), ("links", max(len(flops) - 1, 0)),
                            ("crossings", crossings), ("length", length)):
            totals[name] += value

        # one chain
        lines += ["", f"chain {port} {out_port} flops {len(flops)} lockups {len(lockups)} "
                      f"out {'inverted' if out_held else 'true'}", f"scan_in {port}"]
        position = 0
        for kind, inst, held in cells:
            # The database puts a backslash before each bracket of a flattened name, and the netlist does not.
            name = inst.getName().replace("\\", "")
            if kind == "flop":
                position += 1
                lines.append(f"{position:5d} flop   invert {name} {'inverted' if held else 'true'}")
            else:
                lines.append(f"      lockup keep   {name} {'inverted' if held else 'true'}")
        lines.append(f"scan_out {out_port}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan_order: {totals['flops']} flops, {totals['lockups']} lockup latches, {totals['crossings']} of "
          f"{totals['links']} links between clock branches, {totals['length']:,.0f} um of links", flush=True)
    print(f"scan_order: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
