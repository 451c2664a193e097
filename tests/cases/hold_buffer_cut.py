# Hold buffer with its input cut

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
buffers = [inst for inst in block.getInsts() if inst.getName().startswith("hold")]
if not buffers:
    print("hold_buffer_cut: no hold buffer in the database")
    sys.exit(1)

# Cut the first hold buffer's input from its net.
buffers[0].findITerm("A").disconnect()
odb.write_db(db, sys.argv[2])
print(f"hold_buffer_cut: input of {buffers[0].getName()} cut")
