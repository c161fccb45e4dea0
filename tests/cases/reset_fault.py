import argparse

import odb

parser = argparse.ArgumentParser(description="Copy the top's database with delay cells ahead of one partition's rst_n pin.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", default="u_channel3", help="partition 3 by default, the farthest from the reset synchronizer")
parser.add_argument("--cells", type=int, default=20, help="about 0.7 ns each at the slow corner")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dlygate4sd3_1")

partition = block.findInst(arguments.instance)
if partition is None:
    raise SystemExit(f"reset fault: no instance {arguments.instance}")
reset = partition.findITerm("rst_n")
net = reset.getNet()
x, y = partition.getLocation()
for index in range(arguments.cells):
    delay = odb.dbInst_create(block, master, f"reset_fault_delay{index}")
    delay.setLocation(x, y)
    delay.setPlacementStatus("PLACED")
    delay.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"reset_fault_net{index}")
    delay.findITerm("X").connect(net)
reset.disconnect()
reset.connect(net)
print(f"reset fault: {arguments.cells} delay cells ahead of {arguments.instance}/rst_n")
odb.write_db(db, arguments.target)
