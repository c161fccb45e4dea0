import argparse
import pathlib
import re
import sys

import odb

# TARGET
LIMIT = 0.08                    # hold buffers over cell area, each level and the whole chip
PARTITIONS = 4

# The resizer names every buffer that repair_timing -hold inserts hold<N>, and both levels' ECO
# stages name their own delay cells eco_hold_<N>, eco_hold_<round>_<N> or eco_hold_second_<N>.
HOLD_NAME = re.compile(r"(hold\d+|eco_hold(_second)?(_\d+)+)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
PHYSICAL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")


def measure(path):
    """Hold buffer area, cell area and hold buffer count of one level."""
    if not pathlib.Path(path).is_file():
        print(f"FAIL hold_buffers: {path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    cells = hold = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_MASTERS):
            continue
        area = master.getWidth() * master.getHeight() / units**2
        cells += area
        if HOLD_NAME.match(inst.getName().split(".")[-1].split("/")[-1]):
            hold += area
            count += 1
    return hold, cells, count


def main():
    parser = argparse.ArgumentParser(description="Area of the flow's hold buffers against cell area.")
    parser.add_argument("--channel", required=True, help="database of tia_channel")
    parser.add_argument("--top", required=True, help="database of tia_top")
    arguments = parser.parse_args()

    channel = measure(arguments.channel)
    top = measure(arguments.top)
    whole = (PARTITIONS * channel[0] + top[0], PARTITIONS * channel[1] + top[1], PARTITIONS * channel[2] + top[2])

    failed = 0
    for name, (hold, cells, count) in (("tia_channel", channel), ("tia_top, own cells", top), ("chip", whole)):
        share = hold / cells if cells else float("inf")
        passed = share < LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {count} hold buffers, {hold:.0f} of {cells:.0f} um2, "
              f"{100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    share = whole[0] / whole[1] if whole[1] else float("inf")
    print(f"{'PASS' if not failed else 'FAIL'} hold_buffers: {100 * share:.2f}% of cell area on the chip, "
          f"{failed} figures over {100 * LIMIT:.0f}%")
    sys.exit(1 if failed else 0)


main()
