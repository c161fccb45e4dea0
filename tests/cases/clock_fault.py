import argparse

import odb

parser = argparse.ArgumentParser(description="Copy a database with delay cells ahead of one flop's clock pin.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cells", type=int, default=8, help="about 0.6 ns each at the slow corner")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dlygate4sd3_1")

flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp"))
clock = flop.findITerm("CLK")
net = clock.getNet()
x, y = flop.getLocation()
for index in range(arguments.cells):
    delay = odb.dbInst_create(block, master, f"clock_fault_delay{index}")
    delay.setLocation(x, y)
    delay.setPlacementStatus("PLACED")
    delay.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"clock_fault_net{index}")
    delay.findITerm("X").connect(net)
clock.disconnect()
clock.connect(net)
print(f"clock fault: {arguments.cells} delay cells ahead of {flop.getName()}/CLK")
odb.write_db(db, arguments.target)
