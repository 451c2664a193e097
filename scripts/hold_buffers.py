# Hold buffers by path class

import argparse
import collections
import csv
import re
import sys

import odb

CLASSES = [
    "scan link, same branch",
    "scan link, other branch",
    "scan link with functional loads",
    "input port",
    "functional, macro input",
    "functional, register or output port",
]


def fail(message):
    print(f"hold_buffers: FAIL {message}", flush=True)
    sys.exit(1)


def is_hold(inst):
    return inst.getName().startswith("hold")


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_net(inst):
    iterm = inst.findITerm("A")
    return iterm.getNet() if iterm is not None else None


# Walk up a clock pin's net to the first clock gate, or to the clock port.
def branch(register):
    net = register.findITerm("CLK").getNet()
    for _ in range(40):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return "port " + driver.getName()
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst.getName()
        if not re.match(r"^(BUF|HB|INV|CKINV)", master):
            return None
        net = input_net(inst)
    return None


# Walk back from a hold buffer through buffers and inverters to the cell or port that launches.
def launch(inst):
    for _ in range(64):
        net = input_net(inst)
        driver = driver_of(net) if net is not None else None
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if inst.findITerm("CLK") is not None or not re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            return driver
    return None


# Collect the pins that a chain of hold buffers ends on.
def loads(inst, found):
    net = inst.findITerm("Y").getNet()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if is_hold(iterm.getInst()):
            loads(iterm.getInst(), found)
        else:
            found.append(iterm)
    found.extend(net.getBTerms())
    return found


def classify(inst):
    start = launch(inst)
    if start is None:
        return None
    if isinstance(start, odb.dbBTerm):
        return "input port"
    kinds = set()
    ends = loads(inst, [])
    for end in ends:
        if isinstance(end, odb.dbBTerm):
            kinds.add("port")
        elif end.getInst().getMaster().getType() == "BLOCK":
            kinds.add("macro")
        elif end.getMTerm().getName() == "SI":
            kinds.add("scan")
        elif end.getInst().getName().startswith("scan_lockup") and end.getMTerm().getName() == "D":
            kinds.add("scan")
        else:
            kinds.add("register")
    if kinds == {"scan"}:
        source = start.getInst()
        if source.findITerm("CLK") is None:
            return None
        same = all(branch(source) == branch(end.getInst()) for end in ends)
        return "scan link, same branch" if same else "scan link, other branch"
    if "scan" in kinds:
        return "scan link with functional loads"
    if "macro" in kinds:
        return "functional, macro input"
    return "functional, register or output port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("--branches", help="write each register's clock branch here, for hold_correlation.py")
    args = parser.parse_args()

    power = {}
    if args.power:
        with open(args.power) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])

    print(f"hold_buffers: reading {args.odb}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    count = collections.Counter()
    area = collections.Counter()
    watts = collections.Counter()
    heads = 0
    instances = 0
    missing_power = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("DECAP", "FILLER")):
            continue
        instances += 1
        if not is_hold(inst):
            continue
        feed = driver_of(input_net(inst))
        if not (isinstance(feed, odb.dbITerm) and is_hold(feed.getInst())):
            heads += 1
        kind = classify(inst)
        if kind is None:
            fail(f"{inst.getName()}: the path that it sits on was not traced")
        count[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        if args.power:
            if inst.getName() not in power:
                missing_power += 1
            watts[kind] += power.get(inst.getName(), 0.0)
    if args.power and missing_power:
        fail(f"{missing_power} hold buffers have no row in {args.power}")

    if args.branches:
        with open(args.branches, "w") as table:
            for inst in block.getInsts():
                if inst.getMaster().isBlock():
                    table.write(f"{inst.getName()}\tmacro\n")
                elif inst.findITerm("CLK") is not None and re.match(r"^(SDF|DFF|DLL|DHL)", inst.getMaster().getName()):
                    table.write(f"{inst.getName()}\t{branch(inst)}\n")

    total = sum(count.values())
    print(f"hold_buffers: {total} hold buffers in {instances} instances (macros, fill and decap left out),"
          f" {heads} of them first in their chain")
    header = f"{'class':38s} {'buffers':>8s} {'area um2':>9s}"
    if args.power:
        header += f" {'power mW':>9s}"
    print(header)
    for kind in CLASSES + ["total"]:
        number = total if kind == "total" else count[kind]
        line = f"{kind:38s} {number:8d} {(sum(area.values()) if kind == 'total' else area[kind]):9.1f}"
        if args.power:
            line += f" {(sum(watts.values()) if kind == 'total' else watts[kind]) * 1e3:9.3f}"
        print(line)


if __name__ == "__main__":
    main()
