# Integration figures

import argparse
import csv
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

import odb

FINAL_ODB = "flow/results/asap7/gap_recovery/base/6_final.odb"
FLOW_RESULTS = "flow/results"
REPORT = "signoff/full/report.json"
POWER_DIR = "signoff/full/power"
SHIFT_LOG = "scan/shift/shift.log"
SHIFT_NETLIST_SCRIPT = "scan/shift/write_netlist.tcl"

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
CLOCKS = ["clk", "ring_clk"]
CORNERS = ["SS", "TT", "FF"]
# The port budgets are those of func, so its arrivals are the ones quoted.
MODE = "func"
CHAINS = [f"scan_in[{index}]" for index in range(8)] + ["scan_ring_in"]
POWER_TOLERANCE_MW = 0.005

# pin groups: edge, label, pattern
PIN_GROUPS = [
    ("west", "feed_*", r"feed_"),
    ("east", "out_*", r"out_"),
    ("north", "rst_n", r"rst_n$"),
    ("north", "clk", r"clk$"),
    ("north", "fill_*", r"fill_"),
    ("north", "rewind_*, snap_*", r"(rewind|snap)_"),
    ("south", "scan_*", r"scan_(en|mode|in\[\d+\]|out\[\d+\])$"),
    ("south", "ring_*, scan_ring_*", r"(ring|scan_ring)_"),
]

failures = []


class Missing(Exception):
    pass


class Source:
    """What one file of the build gives, or why it gives nothing."""

    def __init__(self, read, *arguments):
        try:
            self.data, self.reason = read(*arguments), None
        except Missing as missing:
            self.data, self.reason = None, str(missing)

    def get(self):
        if self.reason:
            raise Missing(self.reason)
        return self.data


def progress(text):
    print(f"integration_figures: {text}", flush=True)


def figure(label, value):
    try:
        text = value()
    except Missing as missing:
        failures.append(label)
        print(f"FAIL {label}: {missing}", flush=True)
        return
    print(f"{label}: {text}", flush=True)


def tenths(value):
    return str(Decimal(str(value)).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def need_file(path):
    if not path.is_file():
        raise Missing(f"no {path}")
    return path


# database

def read_database(path):
    need_file(path)
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Missing(f"{path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()

    def um(value):
        return value / dbu

    # measure the outline
    outline = {
        "die": (um(die.dx()), um(die.dy())),
        "core": (um(core.dx()), um(core.dy())),
        "inset": {"west": um(core.xMin() - die.xMin()), "south": um(core.yMin() - die.yMin()),
                  "east": um(die.xMax() - core.xMax()), "north": um(die.yMax() - core.yMax())},
    }

    # sum the cell and macro area
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells + macros)
    outline["utilization"] = 100 * area / (um(core.dx()) * um(core.dy()))
    outline["macros"] = len(macros)
    outline["macros_inside"] = sum(core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                                   and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax()
                                   for inst in macros)
    outline["macro_masters"] = {inst.getMaster().getName() for inst in macros}

    # group the pins by edge
    groups = {label: [] for _, label, _ in PIN_GROUPS}
    strays = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        matches = [label for _, label, pattern in PIN_GROUPS if re.match(pattern, name)]
        if len(matches) != 1:
            strays.append(f"{name} ({len(matches)} groups)")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            strays.append(f"{name} (unplaced)")
            continue
        box = boxes[0]
        edges = [edge for edge, hit in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                        ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())) if hit]
        groups[matches[0]].append({
            "name": name,
            "edges": edges,
            "x": um(box.xMin() + box.xMax()) / 2,
            "y": um(box.yMin() + box.yMax()) / 2,
            "layer": box.getTechLayer().getName() if box.getTechLayer() else "?",
        })
    return {"outline": outline, "pins": groups, "strays": strays}


def pin_range(database, edge, label):
    pins = database.get()["pins"][label]
    if not pins:
        raise Missing(f"no pin of {label} in the database")
    off = [pin["name"] for pin in pins if pin["edges"] != [edge]]
    if off:
        raise Missing(f"{len(off)} pins not on the {edge} edge alone: {', '.join(off[:4])}")
    axis = "y" if edge in ("west", "east") else "x"
    low = min(pin[axis] for pin in pins)
    high = max(pin[axis] for pin in pins)
    layers = ", ".join(sorted({pin["layer"] for pin in pins}))
    if len(pins) == 1:
        return f"{axis} {low:.2f} um (on {layers})"
    return f"{axis} {low:.2f} to {high:.2f} um ({len(pins)} pins on {layers})"


def show_database(database):
    def outline():
        return database.get()["outline"]

    def strays():
        found = database.get()["strays"]
        if found:
            raise Missing(f"{len(found)} signal pins fit no pin group or are unplaced: {', '.join(found[:4])}")
        return "none"

    # print the outline
    figure("die", lambda: "{:.3f} x {:.3f} um".format(*outline()["die"]))
    figure("die area", lambda: f"{outline()['die'][0] * outline()['die'][1]:,.0f} um2")
    figure("core", lambda: "{:.3f} x {:.3f} um".format(*outline()["core"]))
    figure("core area", lambda: f"{outline()['core'][0] * outline()['core'][1]:,.0f} um2")
    figure("core inside the die", lambda: ", ".join(f"{edge} {inset:.3f}" for edge, inset in outline()["inset"].items()) + " um")
    figure("core aspect ratio", lambda: f"{outline()['core'][0] / outline()['core'][1]:.2f}:1")
    figure("utilization without fill and decap", lambda: f"{outline()['utilization']:.1f} %")
    figure("macros", lambda: f"{outline()['macros']}")
    figure("macros inside the core", lambda: f"{outline()['macros_inside']}")

    # print the pin ranges
    figure("signal pins outside the groups", strays)
    for edge, label, _ in PIN_GROUPS:
        figure(f"{edge} {label} placed", lambda edge=edge, label=label: pin_range(database, edge, label))


# sign-off report

def read_report(path):
    need_file(path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON ({error})")
    if not isinstance(report.get("checks"), dict) or not isinstance(report.get("figures"), dict):
        raise Missing(f"{path} has no checks or no figures")
    return report


def report_figure(report, name):
    value = report.get()["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {name} in {REPORT}")
    return value


def report_item(report, check, name):
    items = report.get()["checks"].get(check, {}).get("items", [])
    found = [item for item in items if item.get("name") == name]
    if len(found) != 1:
        raise Missing(f"{len(found)} items {check}/{name} in {REPORT}")
    return found[0]


def port_skew(report, clock, corner):
    name = f"port_skew/{MODE}/{corner}/{clock}"
    text = report_item(report, "clocks", name).get("text", "")
    found = re.match(r"^([\d.]+) ns \(at most ([\d.]+)\), \S+ at [\d.]+, mean [\d.]+; \d+ of (\d+) port registers over$", text)
    if not found:
        raise Missing(f"unparsed clocks/{name}: {text!r}")
    return {"distance": Decimal(found.group(1)) * 1000, "allowed": Decimal(found.group(2)) * 1000, "registers": int(found.group(3))}


def port_registers(report, clock):
    counts = {corner: port_skew(report, clock, corner)["registers"] for corner in CORNERS}
    if len(set(counts.values())) != 1:
        raise Missing("the corners count different port registers: " + ", ".join(f"{corner} {count}" for corner, count in counts.items()))
    return f"{counts[CORNERS[0]]}"


def show_clocks(report):
    for clock in CLOCKS:
        for corner in CORNERS:
            figure(f"{clock} {corner} mean arrival at the port registers",
                   lambda clock=clock, corner=corner: f"{tenths(1000 * report_figure(report, f'clock_arrival_{clock}_{MODE}_{corner}_ns'))} ps")
            figure(f"{clock} {corner} largest distance from the mean",
                   lambda clock=clock, corner=corner: f"{tenths(port_skew(report, clock, corner)['distance'])} ps")
            figure(f"{clock} {corner} allowed distance",
                   lambda clock=clock, corner=corner: f"{tenths(port_skew(report, clock, corner)['allowed'])} ps")
        figure(f"{clock} port registers", lambda clock=clock: port_registers(report, clock))


# power

def read_power(folder, database):
    table = need_file(folder / "instances.tsv")
    log = need_file(folder / "clocks.log")
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log.read_text(), re.M)}
    if not group_of:
        raise Missing(f"no GROUP line in {log}")
    watts = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0, "leakage": 0.0}
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"no instance in {table}")

    # tell the macros by their masters in the database
    outline = database.get()["outline"]
    macros = [row for row in rows if row.get("cell") in outline["macro_masters"]]
    if len(macros) != outline["macros"]:
        raise Missing(f"{len(macros)} macros in {table}, {outline['macros']} in the database")
    macro_names = {row["instance"] for row in macros}

    for row in rows:
        try:
            total, leakage = float(row["total_w"]), float(row["leakage_w"])
        except (KeyError, TypeError, ValueError):
            raise Missing(f"unparsed row of {table}: {row}")
        group = "macro" if row["instance"] in macro_names else group_of.get(row["instance"], "combinational")
        watts[group] += total
        watts["leakage"] += leakage
    return {group: value * 1000 for group, value in watts.items()}


def power_run(report):
    text = report_item(report, "power", "total").get("text", "")
    found = re.match(r"^[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not found:
        raise Missing(f"unparsed power/total: {text!r}")
    return f"corner {found.group(3)}, mode {found.group(2)}, run {found.group(1)}"


def power_agreement(report, power):
    measured = power.get()
    wrong = [f"{group} {measured[group]:.3f} against {report_figure(report, name):.3f}"
             for group, name in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                                 ("combinational", "combinational_power_mw"), ("leakage", "leakage_power_mw"))
             if abs(measured[group] - report_figure(report, name)) > POWER_TOLERANCE_MW]
    if wrong:
        raise Missing(f"{POWER_DIR} and {REPORT} disagree (mW): {', '.join(wrong)}")
    return "agree"


def assumed_macro_power(report, power):
    assumed = report_figure(report, "macro_power_mw") - power.get()["macro"]
    if assumed < -POWER_TOLERANCE_MW:
        raise Missing(f"the macros draw less in {REPORT} than in {POWER_DIR}")
    return f"{assumed:.2f} mW"


def show_power(report, power):
    figure("power measured at", lambda: power_run(report))
    figure("power reports against report.json", lambda: power_agreement(report, power))
    figure("power clock network", lambda: f"{report_figure(report, 'clock_power_mw'):.2f} mW")
    figure("power registers", lambda: f"{report_figure(report, 'sequential_power_mw'):.2f} mW")
    figure("power combinational logic", lambda: f"{report_figure(report, 'combinational_power_mw'):.2f} mW")
    figure("power macros", lambda: f"{report_figure(report, 'macro_power_mw'):.2f} mW")
    figure("power macros from their Liberty views", lambda: f"{power.get()['macro']:.2f} mW")
    figure("power macros assumed by the statement of work", lambda: assumed_macro_power(report, power))
    figure("power total", lambda: f"{report_figure(report, 'power_mw'):.2f} mW")
    figure("power leakage", lambda: f"{report_figure(report, 'leakage_power_mw'):.2f} mW")
    figure("workload length", lambda: f"{report_figure(report, 'workload_ns') / 1000:.2f} us")
    figure("energy over the workload", lambda: f"{report_figure(report, 'workload_energy_nj'):,.0f} nJ")


# scan chains

def read_shift(build):
    log = need_file(build / SHIFT_LOG)
    script = need_file(build / SHIFT_NETLIST_SCRIPT)

    # Check that the shift ran on a database of this build, because make scan-sim takes any database.
    found = re.search(r"^read_db \{(.+)\}$", script.read_text(), re.M)
    if not found:
        raise Missing(f"no read_db line in {script}")
    database = Path(found.group(1)).resolve()
    if not database.is_relative_to((build / FLOW_RESULTS).resolve()):
        raise Missing(f"the shift ran on {database}, which is not in {build / FLOW_RESULTS}")

    chains = {}
    passed = None
    for line in log.read_text().splitlines():
        if not line.startswith("chain ") and not line.startswith("scan shift:"):
            continue
        good = re.match(r"^chain (\S+) -> (\S+): (\d+) flops, (\d+) lockup latches, (inverting|non-inverting), \d+ bits passed$", line)
        bad = re.match(r"^chain (\S+) -> (\S+): (\d+) flops, (\d+) lockup latches, FAILED at bit (-?\d+)$", line)
        total = re.match(r"^scan shift: (\d+) chains passed$", line)
        if good:
            chains[good.group(1)] = {"out": good.group(2), "length": int(good.group(3)), "lockups": int(good.group(4)),
                                     "inverting": good.group(5) == "inverting"}
        elif bad:
            chains[bad.group(1)] = {"out": bad.group(2), "length": int(bad.group(3)), "lockups": int(bad.group(4)),
                                    "failed": bad.group(5)}
        elif total:
            passed = int(total.group(1))
        elif not re.match(r"^chain \S+ -> \S+: bit \d+ came out as", line) and not re.match(r"^scan shift: \d+ of \d+ chains failed$", line):
            raise Missing(f"unparsed line of {log}: {line!r}")
    if passed != len(chains) and not any("failed" in found for found in chains.values()):
        raise Missing(f"{log} does not end with every chain passed")
    return {"database": database, "chains": chains}


def chain(shift, name):
    found = shift.get()["chains"].get(name)
    if found is None:
        raise Missing(f"no chain from {name} in {SHIFT_LOG}")
    if found["out"] != name.replace("_in", "_out"):
        raise Missing(f"the chain from {name} ends at {found['out']}")
    if "failed" in found:
        raise Missing(f"the shift failed at bit {found['failed']}")
    return found


def show_scan(shift, build):
    if shift.reason is None:
        progress(f"scan chains as shifted on {FLOW_RESULTS}/{shift.get()['database'].relative_to((build / FLOW_RESULTS).resolve())}")
    for name in CHAINS:
        label = f"{name} to {name.replace('_in', '_out')}"
        figure(f"{label} length", lambda name=name: f"{chain(shift, name)['length']:,} flops")
        figure(f"{label} lockup latches", lambda name=name: f"{chain(shift, name)['lockups']}")
        figure(f"{label} scan_out polarity", lambda name=name: "inverted" if chain(shift, name)["inverting"] else "as shifted in")
    figure("scan flops on the chains", lambda: f"{sum(chain(shift, name)['length'] for name in CHAINS):,}")
    figure("lockup latches on the chains", lambda: f"{sum(chain(shift, name)['lockups'] for name in CHAINS)}")


def main():
    parser = argparse.ArgumentParser(description="Print the figures of doc/integration.rst from one finished build.")
    parser.add_argument("--build", type=Path, required=True, help="build directory of the run")
    arguments = parser.parse_args()
    build = arguments.build

    # read the final database
    progress(f"reading {build / FINAL_ODB}")
    database = Source(read_database, build / FINAL_ODB)
    show_database(database)

    # read the sign-off report
    progress(f"reading {build / REPORT}")
    report = Source(read_report, build / REPORT)
    show_clocks(report)

    # read the power reports
    progress(f"reading {build / POWER_DIR}")
    power = Source(read_power, build / POWER_DIR, database)
    show_power(report, power)

    # read the scan shift log
    progress(f"reading {build / SHIFT_LOG}")
    shift = Source(read_shift, build)
    show_scan(shift, build)

    if failures:
        progress(f"{len(failures)} figures not found")
        return 1
    progress("every figure found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
