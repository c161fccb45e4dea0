import argparse

import odb

parser = argparse.ArgumentParser(description="Copy a database with unconnected delay cells named like the flow's hold buffers.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--share", type=float, default=0.09, help="their share of cell area")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dlygate4sd3_1")

cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
            if not inst.getMaster().isBlock())
count = int(arguments.share * cells / (master.getWidth() * master.getHeight())) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"hold{900000 + index}")
print(f"hold fault: {count} delay cells added")
odb.write_db(db, arguments.target)
