# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

import odb

REMOVED_LAYERS = ["M8", "M9", "V7", "V8", "V9", "Pad"]
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
LOCKUP = re.compile(r"^DLLx")

# Flops with an asynchronous clear, which have no scan twin: the two reset synchronizers and the
# port registers that must fall as soon as the reset is asserted
UNSCANNED = [
    re.compile(r"^u_core_reset\.(meta|stable)\b"),
    re.compile(r"^u_ring_reset\.(meta|stable)\b"),
    re.compile(r"^u_feed\.(ready_q|feed_tready)\b"),
    re.compile(r"^u_fill\.(ready_q|fill_tready)\b"),
    re.compile(r"^u_merge\.(head_valid|out_tvalid)\b"),
    re.compile(r"^u_issuer\.u_rewind_buffer\.out_valid\b"),
    re.compile(r"^u_issuer\.u_snap_buffer\.out_valid\b"),
    re.compile(r"^u_ring\.(out_valid_q|ring_out_valid)\b"),
]
UNSCANNED_COUNT = 10
TOLERANCE_UM = 0.5
MAX_PLACED_UTILIZATION = 70.0
# outline frozen at RTL freeze, given to the flow as fixed figures
FROZEN_DIE_AREA = "0 0 237.589 150.113"
FROZEN_CORE_AREA = "2.16 2.16 235.429 147.953"
MAX_DIE_AREA_UM2 = 35700.0
MAX_STRAP_SHARE = 30.0
MAX_SLVT_SHARE = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

# macros by role: master, instance pattern
MACROS = {
    "state": ("fakeram_256x64", r"u_state_mem[./]u_ram$"),
    "range_0": ("fakeram_256x128", r"u_range_mem_0[./]u_ram$"),
    "range_1": ("fakeram_256x128", r"u_range_mem_1[./]u_ram$"),
    "data_0": ("fakeram_256x128", r"u_data_mem_0[./]u_ram$"),
    "data_1": ("fakeram_256x128", r"u_data_mem_1[./]u_ram$"),
    "data_2": ("fakeram_256x128", r"u_data_mem_2[./]u_ram$"),
    "data_3": ("fakeram_256x128", r"u_data_mem_3[./]u_ram$"),
    "link": ("fakeram7_256x32", r"u_link_mem[./]u_ram$"),
    "level_0": ("fakeregfile_64x64", r"u_level_mem_0[./]u_ram$"),
    "level_1": ("fakeregfile_64x64", r"u_level_mem_1[./]u_ram$"),
}

# port patterns by edge
EDGES = [
    ("west", r"feed_"),
    ("east", r"out_"),
    ("north", r"(fill_|snap_|rewind_|clk$|rst_n$)"),
    ("south", r"(ring_|scan_)"),
]

failures = []


def report(ok, text):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures.append(text)
    return ok


def read_settings(paths):
    """Plain NAME = value lines of the flow's make fragments, later files winning."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def setting(settings, name):
    value = settings.get(name)
    if value is None or "$" in value:
        report(False, f"{name} is not set to a plain value in the flow settings")
        return None
    return value


def microns(value, dbu):
    return value / dbu


def load(path):
    if not Path(path).is_file():
        report(False, f"{path} exists")
        raise SystemExit(finish())
    db = odb.dbDatabase.create()
    return odb.read_db(db, str(path))


def is_flop(master):
    return bool(re.match(r"^(DFF|SDF|DHL|DLL)", master.getName()))


def check_layers(db, settings, block):
    print("check_floorplan: routing layers")
    tech = db.getTech()
    names = {layer.getName() for layer in tech.getLayers()}
    for name in REMOVED_LAYERS:
        report(name not in names, f"the technology has no {name}")
    count = tech.getRoutingLayerCount()
    top = [layer for layer in tech.getLayers() if layer.getRoutingLevel() == count]
    report(count == 7 and top and top[0].getName() == "M7", f"the top routing layer is {top[0].getName() if top else '?'} ({count} routing layers)")
    report(setting(settings, "MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = {box.getTechLayer().getName() for bterm in (net.getBTerms() if net else []) for pin in bterm.getBPins() for box in pin.getBoxes()}
        report(layers == {"M7"}, f"{name} block pins are on {', '.join(sorted(layers)) or 'nothing'}")


def check_outline(block, synth_block, settings, dbu):
    print("check_floorplan: outline and utilization")
    core = block.getCoreArea()
    width, height = microns(core.dx(), dbu), microns(core.dy(), dbu)
    ratio = width / height
    report(abs(ratio - 1.6) <= 0.05, f"core {width:.1f} x {height:.1f} um, {ratio:.2f}:1 (about 1.6:1)")
    report(setting(settings, "DIE_AREA") == FROZEN_DIE_AREA, f"DIE_AREA is {settings.get('DIE_AREA')} (frozen {FROZEN_DIE_AREA})")
    report(setting(settings, "CORE_AREA") == FROZEN_CORE_AREA, f"CORE_AREA is {settings.get('CORE_AREA')} (frozen {FROZEN_CORE_AREA})")
    report("CORE_UTILIZATION" not in settings,
           f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION', 'not set')} (the frozen outline takes none)")
    die = block.getDieArea()
    die_area = microns(die.dx(), dbu) * microns(die.dy(), dbu)
    report(die_area <= MAX_DIE_AREA_UM2,
           f"die {microns(die.dx(), dbu):.3f} x {microns(die.dy(), dbu):.3f} um, {die_area:.0f} um2 (at most {MAX_DIE_AREA_UM2:.0f})")

    def area(insts, macros):
        return sum(microns(inst.getMaster().getWidth(), dbu) * microns(inst.getMaster().getHeight(), dbu)
                   for inst in insts if inst.getMaster().isBlock() == macros)

    core_area = width * height
    macro_area = area(block.getInsts(), True)
    synthesized = area(synth_block.getInsts(), False)
    wanted = (synthesized + macro_area) / 0.50
    report(abs(core_area / wanted - 1) <= 0.02,
           f"core {core_area:.0f} um2 for {synthesized:.0f} um2 of synthesized cells and {macro_area:.0f} um2 of macros at 50% ({wanted:.0f} um2)")
    placed = area([inst for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName())], False)
    utilization = 100 * (placed + macro_area) / core_area
    report(utilization <= MAX_PLACED_UTILIZATION,
           f"placed utilization {utilization:.1f}% ({placed:.0f} um2 of cells, at most {MAX_PLACED_UTILIZATION:.0f}%)")


def find_macros(block):
    found = {}
    for role, (master, pattern) in MACROS.items():
        hits = [inst for inst in block.getInsts() if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
        if report(len(hits) == 1, f"{role}: {len(hits)} instance of {master} matches {pattern}"):
            found[role] = hits[0]
    return found


def pin_side(inst):
    """The edge of the macro on which its signal pins lie."""
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        sides.add("east" if (pin.xMin() + pin.xMax()) / 2 > middle else "west")
    return sides.pop() if len(sides) == 1 else "mixed"


def check_macros(block, macros, settings, dbu):
    print("check_floorplan: macros")
    core = block.getCoreArea()
    box = {role: inst.getBBox() for role, inst in macros.items()}
    side = {role: pin_side(inst) for role, inst in macros.items()}

    def um(value):
        return microns(value, dbu)

    for role in ("range_0", "range_1", "data_0", "data_1", "data_2", "data_3", "link"):
        if role in box:
            report(box[role].yMin() == core.yMin(), f"{role} is flush with the south edge")
    if {"state", "range_0"} <= box.keys():
        gap = um(box["state"].yMin() - box["range_0"].yMax())
        halo = float(setting(settings, "MACRO_ROWS_HALO_Y") or 0)
        report(2 * halo - TOLERANCE_UM <= gap <= 2 * halo + 0.1 and box["state"].xMin() == box["range_0"].xMin(),
               f"state stands on range_0, {gap:.2f} um above it (both halos, {2 * halo:.1f} um)")
    for role in ("level_0", "level_1"):
        if role in box:
            report(um(core.yMax() - box[role].yMax()) < 0.05, f"{role} is flush with the north edge")

    # pairs facing across their channels
    for west, east, width in (("range_0", "range_1", 25.0), ("data_0", "data_1", 15.0), ("data_2", "data_3", 15.0), ("level_0", "level_1", 10.0)):
        if {west, east} <= box.keys():
            channel = um(box[east].xMin() - box[west].xMax())
            report(side[west] == "east" and side[east] == "west" and abs(channel - width) <= TOLERANCE_UM,
                   f"{west} ({side[west]} pins, {macros[west].getOrient()}) faces {east} ({side[east]} pins, {macros[east].getOrient()}) across {channel:.2f} um")
    if "state" in box:
        report(side["state"] == "east", f"state faces the update channel ({side['state']} pins)")
    if {"link", "data_3"} <= box.keys():
        report(box["link"].xMin() > box["data_3"].xMax() and side["link"] == "east", f"link ends the hold cluster, pins {side['link']}")
    if {"range_0"} <= box.keys():
        strip = um(box["range_0"].xMin() - core.xMin())
        report(abs(strip - 15.0) <= 1.0, f"west strip {strip:.2f} um")
    if {"range_1", "data_0"} <= box.keys():
        report(box["range_1"].xMax() < box["data_0"].xMin(), "update cluster lies west of the hold cluster")

    # halos and keep-outs
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X") or 0)
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y") or 0)
    report(halo_x >= 2.0 and halo_y >= 2.0, f"row halo {halo_x} x {halo_y} um")
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in (inst for inst in block.getInsts() if inst.getMaster().isBlock()):
        outer = inst.getBBox()
        halo = inst.getHalo()
        report(halo is not None and min(um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())) >= halo_x,
               f"{inst.getName()} has a halo of {halo_x} um")
        left, bottom = outer.xMin() - round(halo_x * dbu), outer.yMin() - round(halo_y * dbu)
        right, top = outer.xMax() + round(halo_x * dbu), outer.yMax() + round(halo_y * dbu)
        crossing = [row for row in rows if row.xMin() < right and left < row.xMax() and row.yMin() < top and bottom < row.yMax()]
        inside = 0
        for cell in cells:
            x, y = cell.getLocation()
            x += cell.getMaster().getWidth() // 2
            y += cell.getMaster().getHeight() // 2
            inside += outer.xMin() < x < outer.xMax() and outer.yMin() < y < outer.yMax()
        report(not crossing, f"{inst.getName()}: {len(crossing)} rows in its keep-out")
        if inside:
            print(f"check_floorplan: note {inside} globally placed cells overlap {inst.getName()}, for detailed placement to move")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    report(len(soft) >= 4, f"{len(soft)} soft blockages at the channel mouths")


def check_pins(block, macros, dbu):
    print("check_floorplan: pins")
    die = block.getDieArea()
    south_top = max((inst.getBBox().yMax() for role, inst in macros.items() if role != "state" and not role.startswith("level")), default=0)
    corner = macros["link"].getBBox().xMax() if "link" in macros else die.xMax()
    gap = (macros["range_1"].getBBox().xMax(), macros["data_0"].getBBox().xMin()) if {"range_1", "data_0"} <= macros.keys() else (0, 0)
    wrong, unplaced = [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        at = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
              "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        wanted = next(edge for edge, pattern in EDGES + [("none", "")] if re.match(pattern, name))
        if not at.get(wanted):
            wrong.append(f"{name} ({'/'.join(edge for edge, hit in at.items() if hit) or 'inside'}, wants {wanted})")
        elif wanted in ("west", "east") and box.yMin() < south_top:
            wrong.append(f"{name} (below the north band)")
        elif name in ("clk", "rst_n") and abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > 0.05 * die.dx():
            wrong.append(f"{name} (away from the middle of the north edge)")
        elif wanted == "south" and not gap[0] <= box.xMin() <= gap[1] and not box.xMin() >= corner:
            wrong.append(f"{name} (neither between the clusters nor in the south-east corner)")
    report(not unplaced, f"{len(unplaced)} ports unplaced {', '.join(unplaced[:5])}")
    report(not wrong, f"{len(wrong)} ports off their edge {', '.join(wrong[:5])}")


def forward(net):
    """The SI pins, lockup latch D pins and scan outputs that a net reaches through buffers and inverters."""
    found, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm.getInst()))
            elif iterm.getMTerm().getName() == "D" and LOCKUP.match(master):
                found.append(("lockup", iterm.getInst()))
            elif BUFFERS.match(master):
                todo += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
    return found


def backward(iterm):
    """The port or the cell that drives a pin, through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFERS.match(inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return None


def branch(iterm):
    """The clock gate or clock port above a clock pin, through the tree's buffers and inverters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not BUFFERS.match(inst.getMaster().getName()):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def feeds_one_flop(inst):
    net = inst.findITerm("QN").getNet()
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]
        if len(loads) != 1 or net.getBTerms():
            return False
        master = loads[0].getInst().getMaster().getName()
        if is_flop(loads[0].getInst().getMaster()):
            return loads[0].getMTerm().getName() == "D"
        if not BUFFERS.match(master):
            return False
        net = next((other.getNet() for other in loads[0].getInst().getITerms() if other.isOutputSignal()), None)
    return False


def check_scan(block, require_chains):
    print("check_floorplan: scan")
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    lockups = [inst for inst in flops if LOCKUP.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if inst not in scan and inst not in lockups]
    unexpected = [inst for inst in plain if not inst.getMaster().getName().startswith("DFFASRHQN")
                  or not any(pattern.match(inst.getName()) for pattern in UNSCANNED)]
    report(len(plain) == UNSCANNED_COUNT and not unexpected,
           f"{len(scan)} scan flops; {len(plain)} flops left out, which must be the {UNSCANNED_COUNT} flops with an "
           f"asynchronous clear (reset synchronizers and port registers): "
           + ", ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in (unexpected or plain)[:UNSCANNED_COUNT]))
    enables = [inst.getName() for inst in scan if backward(inst.findITerm("SE")) != "scan_en"]
    report(not enables, f"{len(enables)} scan flops have SE off scan_en {' '.join(enables[:3])}")

    stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("check_floorplan: the scan chains are not stitched yet, so they are not checked")
        report(not require_chains, "scan chains are stitched")
        return
    report(len(stitched) == len(scan), f"{len(stitched)} of {len(scan)} scan flops are on a chain")

    # A link between clock branches must pass a lockup latch clocked from the launching flop's branch.
    starts = [(f"scan_in[{index}]", "clk") for index in range(8)] + [("scan_ring_in", "ring_clk")]
    on_chain, lengths, latched, crossings, bare, wrong = set(), [], set(), 0, [], []
    for port, clock in starts:
        bterm = block.findBTerm(port)
        step = forward(bterm.getNet()) if bterm else []
        chain, clocks, end, latch = [], set(), None, None
        while True:
            flops_here = [item for kind, item in step if kind == "flop"]
            ports_here = [item.getName() for kind, item in step if kind == "port"]
            lockups_here = [item for kind, item in step if kind == "lockup"]
            if len(flops_here) + len(ports_here) + len(lockups_here) != 1 or len(chain) > len(scan):
                break
            if lockups_here and chain and latch is None:
                latch = lockups_here[0]
                step = forward(latch.findITerm("Q").getNet())
                continue
            if not flops_here:
                end = ports_here[0] if ports_here and latch is None else None
                break
            inst = flops_here[0]
            if chain:
                launch, capture = branch(chain[-1].findITerm("CLK")), branch(inst.findITerm("CLK"))
                crossings += launch != capture
                if latch is None and launch != capture:
                    bare.append(f"{chain[-1].getName()} -> {inst.getName()}")
                elif latch is not None and (launch == capture or branch(latch.findITerm("CLK")) != launch):
                    wrong.append(latch.getName())
            if latch is not None:
                latched.add(latch.getName())
                latch = None
            chain.append(inst)
            clocks.add(backward(inst.findITerm("CLK")))
            step = forward(inst.findITerm("QN").getNet())
        wanted_end = port.replace("_in", "_out")
        if clock == "clk":
            lengths.append(len(chain))
        on_chain.update(inst.getName() for inst in chain)
        ok = end == wanted_end and clocks == {clock} and chain and not feeds_one_flop(chain[-1])
        report(ok, f"{port} -> {end}: {len(chain)} flops on {', '.join(sorted(str(one) for one in clocks))}"
               + (f", ends at {chain[-1].getName()}" if chain else ""))
    report(len(on_chain) == len(scan), f"{len(on_chain)} of {len(scan)} scan flops reached from the scan inputs")
    report(lengths and max(lengths) - min(lengths) <= 1, f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    report(not bare, f"{len(bare)} of {crossings} links between clock branches without a lockup latch {', '.join(bare[:3])}")
    report(not wrong, f"{len(wrong)} lockup latches not clocked from the launching branch of a link between branches {' '.join(wrong[:3])}")
    report(len(latched) == len(lockups), f"{len(latched)} of {len(lockups)} lockup latches on a chain link")


def check_straps(db, block, dbu):
    print("check_floorplan: strap share")
    core = block.getCoreArea()
    tech = db.getTech()
    for name, vertical in (("M6", False), ("M7", True)):
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if layer is None or grid is None:
            report(False, f"{name} has tracks")
            continue
        tracks = grid.getGridX() if vertical else grid.getGridY()
        low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
        tracks = [track for track in tracks if low <= track <= high]
        span = core.dy() if vertical else core.dx()
        straps = []
        for net in (block.findNet("VDD"), block.findNet("VSS")):
            for wire in (net.getSWires() if net else []):
                for box in wire.getWires():
                    if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != name:
                        continue
                    length = box.yMax() - box.yMin() if vertical else box.xMax() - box.xMin()
                    if length >= span / 2:
                        straps.append((box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax()))
        reach = layer.getWidth() // 2 + layer.getSpacing(max(high - low for low, high in straps) if straps else 0, 0)
        blocked = sum(any(low - reach < track < high + reach for low, high in straps) for track in tracks)
        share = 100 * blocked / max(len(tracks), 1)
        report(straps and share <= MAX_STRAP_SHARE, f"{name}: {len(straps)} straps block {blocked} of {len(tracks)} tracks ({share:.1f}%, at most {MAX_STRAP_SHARE:.0f}%)")


def check_vt(block):
    print("check_floorplan: threshold voltage mix")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    share = 100 * slvt / max(len(cells), 1)
    report(cells and share <= MAX_SLVT_SHARE,
           f"{slvt} of {len(cells)} instances are SLVT ({share:.1f}%, at most {MAX_SLVT_SHARE:.0f}%; fill and decap cells left out)")


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth-odb", help="synthesized database (default: 1_synth.odb beside --odb)")
    parser.add_argument("--config", action="append", required=True, help="flow settings; later files win")
    parser.add_argument("--require-chains", action="store_true", help="fail while the scan chains are not stitched")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    db = load(arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    synth = load(arguments.synth_odb or Path(arguments.odb).with_name("1_synth.odb"))
    print(f"check_floorplan: {arguments.odb}, {len(block.getInsts())} instances")

    check_layers(db, settings, block)
    check_outline(block, synth.getChip().getBlock(), settings, dbu)
    macros = find_macros(block)
    check_macros(block, macros, settings, dbu)
    check_pins(block, macros, dbu)
    check_scan(block, arguments.require_chains)
    check_straps(db, block, dbu)
    check_vt(block)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
