import argparse
import pathlib
import sys

import odb

# TARGETS
CHANNEL_LIMIT = 40.0            # um between neighbouring partitions
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03    # port and repair buffers of placement, and rounding to rows and sites
PARTITION_MASTER = "tia_channel"
PARTITIONS = 4
FILL_TYPES = {"CORE_SPACER"}
FILL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")


def read_block(path):
    if not pathlib.Path(path).is_file():
        print(f"FAIL check_channels: {path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="Channel widths between the top's partitions, and partition utilization.")
    parser.add_argument("--top", required=True, help="database of tia_top")
    parser.add_argument("--channel", required=True, help="database of tia_channel")
    arguments = parser.parse_args()

    failed = 0

    # CHANNELS BETWEEN PARTITIONS
    top = read_block(arguments.top)
    units = top.getDbUnitsPerMicron()
    boxes = sorted((inst.getBBox().xMin() / units, inst.getBBox().yMin() / units, inst.getBBox().xMax() / units,
                    inst.getBBox().yMax() / units, inst.getName())
                   for inst in top.getInsts() if inst.getMaster().getName() == PARTITION_MASTER)
    widths = []
    problems = []
    if len(boxes) != PARTITIONS:
        problems.append(f"{len(boxes)} partitions placed, not {PARTITIONS}")
    for west, east in zip(boxes, boxes[1:]):
        widths.append(east[0] - west[2])
        if min(west[3], east[3]) <= max(west[1], east[1]):
            problems.append(f"{west[4]} and {east[4]} do not stand in one row")
    widest = max(widths, default=float("inf"))
    passed = not problems and widest <= CHANNEL_LIMIT and min(widths) >= 0
    failed += not passed
    for problem in problems:
        print(f"error: {problem}")
    print(f"{'PASS' if passed else 'FAIL'} channel widths: "
          + ", ".join(f"{west[4]}-{east[4]} {width:.2f} um" for west, east, width in zip(boxes, boxes[1:], widths))
          + f" (limit {CHANNEL_LIMIT:.0f} um)")

    # PARTITION UTILIZATION
    channel = read_block(arguments.channel)
    units = channel.getDbUnitsPerMicron()
    core = channel.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    area = 0.0
    for inst in channel.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES or master.getName().startswith(FILL_MASTERS):
            continue
        area += master.getWidth() * master.getHeight() / units**2
    utilization = area / core_area
    passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} partition utilization: {100 * utilization:.1f}% "
          f"({area:.0f} um2 of cells and SRAMs in a core of {core_area:.0f} um2), "
          f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")

    print(f"{'PASS' if not failed else 'FAIL'} check_channels: {failed} failed")
    sys.exit(1 if failed else 0)


main()
