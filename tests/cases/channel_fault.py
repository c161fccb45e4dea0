import argparse

import odb

parser = argparse.ArgumentParser(description="Copy the top's database with one partition moved east.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", default="u_channel1")
parser.add_argument("--shift", type=float, default=20.0, help="um")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()
inst = block.findInst(arguments.instance)
x, y = inst.getLocation()
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + int(arguments.shift * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus(status)
print(f"channel fault: {arguments.instance} moved {arguments.shift} um east")
odb.write_db(db, arguments.target)
