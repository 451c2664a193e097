# Layout faults for the layout checks
#
# Writes a copy of a database with one fault that a layout check must catch:
#   straps       a second M7 strap beside every VDD strap, past 30% of the tracks
#   slvt         every other standard cell swapped to its SLVT twin
#   utilization  unplaced BUFx24 cells worth 40% of the core
#   lockup       the first lockup latch removed, so that its link between clock branches is bare

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fault", required=True, choices=["straps", "slvt", "utilization", "lockup"])
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

if arguments.fault == "straps":
    net = block.findNet("VDD")
    wire = net.getSWires()[0]
    added = 0
    for box in list(wire.getWires()):
        if box.isVia() or box.getTechLayer().getName() != "M7":
            continue
        shift = int(1.35 * dbu)
        odb.dbSBox_create(wire, box.getTechLayer(), box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax(), "STRIPE")
        added += 1
    print(f"layout_fault: added {added} M7 straps to VDD")

elif arguments.fault == "slvt":
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    swapped = 0
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_L")]
    for inst in cells[::2]:
        twin = masters.get(inst.getMaster().getName()[:-2] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    print(f"layout_fault: swapped {swapped} cells to SLVT")

elif arguments.fault == "lockup":
    latches = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DLLx")]
    if not latches:
        sys.exit("layout_fault: the database has no lockup latch")
    latch = latches[0]
    source = latch.findITerm("D").getNet()
    output = latch.findITerm("Q").getNet()
    for iterm in list(output.getITerms()):
        if iterm.isInputSignal():
            iterm.connect(source)
    name = latch.getName()
    odb.dbInst_destroy(latch)
    odb.dbNet_destroy(output)
    print(f"layout_fault: removed {name} and joined its link")

else:
    master = db.findMaster("BUFx24_ASAP7_75t_L")
    core = block.getCoreArea()
    wanted = 0.4 * core.dx() * core.dy()
    each = master.getWidth() * master.getHeight()
    count = int(wanted / each) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"layout_fault_{index}")
    print(f"layout_fault: added {count} unplaced BUFx24 cells")

odb.write_db(db, arguments.out)
