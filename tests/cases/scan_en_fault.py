import argparse

import odb

parser = argparse.ArgumentParser(description="Copy the top's database with delay cells ahead of one partition's scan_en pin.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", default="u_channel0", help="the partition of group 0 by default, whose arrival closes the window")
parser.add_argument("--cells", type=int, default=40, help="about 0.25 ns each at the fast corner")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dlygate4sd3_1")

partition = block.findInst(arguments.instance)
if partition is None:
    raise SystemExit(f"scan_en fault: no instance {arguments.instance}")
enable = partition.findITerm("scan_en")
net = enable.getNet()
x, y = partition.getLocation()
for index in range(arguments.cells):
    delay = odb.dbInst_create(block, master, f"scan_en_fault_delay{index}")
    delay.setLocation(x, y)
    delay.setPlacementStatus("PLACED")
    delay.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"scan_en_fault_net{index}")
    delay.findITerm("X").connect(net)
enable.disconnect()
enable.connect(net)
print(f"scan_en fault: {arguments.cells} delay cells ahead of {arguments.instance}/scan_en")
odb.write_db(db, arguments.target)
