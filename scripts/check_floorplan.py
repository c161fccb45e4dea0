import argparse
import fnmatch
import pathlib
import re
import shlex
import sys
import tomllib

import odb

# TARGETS
UTILIZATION = 0.52              # the specification's partition utilization
UTILIZATION_TOLERANCE = 0.03    # port and repair buffers of placement, and rounding to rows and sites
MIN_HALO = 10.0                 # um kept free of rows and cells around every SRAM
CHAIN_LIMIT = 400
CHAIN_BALANCE = 0.10            # shortest chain at least 90% of the longest
NORTH_PORTS = ["tdc_valid", "tdc_edge", "tdc_code[[]*"]
SOUTH_MACROS = {"RM_IHPSG13_2P_512x32_c2_bm_bist"}
NORTH_MACROS = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}   # placement may upsize
FIRST_STAGES = ["*sync.stage1*"]   # the first flop of tia_sync


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_variables(path):
    variables = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("export ") and "=" in line:
            name, _, value = line[len("export "):].partition("=")
            variables[name] = " ".join(shlex.split(value)) if value else ""
    return variables


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed tia_channel to its floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("variables", help="vars.sh of the flow run")
    parser.add_argument("--limits", default="signoff/tia_channel.limits.toml")
    parser.add_argument("--package", default="rtl/tia_pkg.sv")
    arguments = parser.parse_args()

    checks = Checks()
    variables = read_variables(arguments.variables)
    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    package = pathlib.Path(arguments.package).read_text()
    chains_wanted = int(re.search(r"localparam\s+int\s+SCAN_CHAINS\s*=\s*(\d+)", package).group(1))

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def microns(box):
        return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)

    core = microns(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    # UTILIZATION
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / units**2
    utilization = area / core_area
    checks.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
                  f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # MACRO SIDES, ORIENTATIONS AND PIN EDGES
    masters = sorted(inst.getMaster().getName() for inst in macros)
    checks.result("macro set", masters == sorted(NORTH_MACROS | SOUTH_MACROS), ", ".join(masters))
    for inst in macros:
        name = inst.getMaster().getName()
        box = microns(inst.getBBox())
        pins = [microns(shape) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                for shape in [iterm.getBBox()]]
        pin_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / len(pins)
        facing = "north" if pin_y > (box[1] + box[3]) / 2 else "south"
        if name in NORTH_MACROS:
            side, flush, wanted = "north", abs(box[3] - core[3]) < 0.01, "south"
        else:
            side, flush, wanted = "south", abs(box[1] - core[1]) < 0.01, "north"
        inside = core[0] <= box[0] and box[2] <= core[2]
        checks.result(f"macro {name}", flush and inside and facing == wanted and inst.isFixed(),
                      f"{inst.getOrient()} at ({box[0]:.2f}, {box[1]:.2f}), {'flush with' if flush else 'away from'} "
                      f"the {side} core edge, pins facing {facing} (wanted {wanted})")

    # KEEP-OUTS
    halo = [float(value) for value in variables.get("MACRO_PLACE_HALO", "0 0").split()]
    checks.result("halo setting", min(halo) >= MIN_HALO, f"MACRO_PLACE_HALO {halo}, at least {MIN_HALO} um")
    keep_outs = []
    for inst in macros:
        box = microns(inst.getBBox())
        keep_outs.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]))
    rows_inside = sum(1 for row in block.getRows() for keep_out in keep_outs if overlaps(microns(row.getBBox()), keep_out))
    blocked = [microns(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    covered = sum(1 for keep_out in keep_outs
                  if any(area[0] <= max(keep_out[0], core[0]) and area[1] <= max(keep_out[1], core[1])
                         and area[2] >= min(keep_out[2], core[2]) and area[3] >= min(keep_out[3], core[3]) for area in blocked))
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(inst.getLocation()[1] in row_ys for inst in cells)
    cells_inside = 0
    for inst in cells:
        box = microns(inst.getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(keep_out[0] < x < keep_out[2] and keep_out[1] < y < keep_out[3] for keep_out in keep_outs):
            cells_inside += 1
    # Global placement leaves cells overlapping fixed objects, which legalization removes. Before
    # that, the rows and the placement blockages are what keep the halos free.
    checks.result("keep-outs", rows_inside == 0 and covered == len(keep_outs) and (cells_inside == 0 or not legal),
                  f"{rows_inside} rows in the SRAM halos, {covered} of {len(keep_outs)} halos blocked, "
                  f"{cells_inside} cells inside them {'after' if legal else 'before'} legalization")

    # PINS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    tech = db.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    die = microns(block.getDieArea())
    north_spans = [microns(inst.getBBox())[0::2] for inst in macros if inst.getMaster().getName() in NORTH_MACROS]
    south_spans = [microns(inst.getBBox())[0::2] for inst in macros if inst.getMaster().getName() in SOUTH_MACROS]
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(pin_box, pin.getPlacementStatus()) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        shape = boxes[0][0]
        x = (shape.xMin() + shape.xMax()) / 2 / units
        north = any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH_PORTS)
        edge_y = die[3] if north else die[1]
        spans = north_spans if north else south_spans
        on_edge = abs((shape.yMax() if north else shape.yMin()) / units - edge_y) < 0.01
        free = not any(span[0] <= x <= span[1] for span in spans)
        low_enough = shape.getTechLayer().getRoutingLevel() <= top_level
        if not (on_edge and free and low_enough):
            misplaced.append(f"{name} at ({x:.2f}) on {shape.getTechLayer().getName()}")
    checks.result("pin sides", not misplaced,
                  "TDC ports on the north edge and all others on the south edge, beside the SRAMs"
                  + (f"; misplaced: {misplaced[:10]}" if misplaced else ""))

    # ROUTING LAYERS
    settings = (variables.get("MIN_ROUTING_LAYER"), variables.get("MAX_ROUTING_LAYER"))
    checks.result("routing layers", settings[1] == top_layer, f"flow routes {settings[0]} to {settings[1]}, limit {top_layer}")
    supply_pins = {shape.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                   for bterm in net.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()}
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    grid_layers.add(shape.getTechLayer().getName())
    checks.result("supply layers", supply_pins == {supply_layer} and grid_layers <= {"Metal1", "Metal4", "Metal5", supply_layer},
                  f"supply pins on {sorted(supply_pins)}, grid on {sorted(grid_layers)}")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high_wires += 1
                break
    checks.result("signal wires", high_wires == 0, f"{high_wires} signal nets above {top_layer}")

    # SCAN
    plain = [inst.getName() for inst in cells if inst.getMaster().getName() in PLAIN_FLOPS]
    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName() in SCAN_FLOPS}
    checks.result("scan flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain flops {plain[:5]}")

    def next_flops(net, seen):
        found, ends = [], []
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if inst.getName() in scan_flops and pin == "SCD":
                found.append(inst)
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_inv_")) \
                    and inst.getName() not in seen:
                seen.add(inst.getName())
                output = [other for other in inst.getITerms() if other.isOutputSignal()][0].getNet()
                if output is not None:
                    more, more_ends = next_flops(output, seen)
                    found += more
                    ends += more_ends
        ends += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return found, ends

    lengths, problems, visited = [], [], set()
    for chain in range(chains_wanted):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{chain}] missing")
            continue
        net, length, last = start.getNet(), 0, None
        while True:
            found, ends = next_flops(net, set())
            if len(found) > 1:
                problems.append(f"chain {chain} forks after {last.getName() if last else 'scan_in'}")
                break
            if not found:
                if f"scan_out[{chain}]" not in ends:
                    problems.append(f"chain {chain} does not reach scan_out[{chain}] ({ends})")
                break
            last = found[0]
            if last.getName() in visited:
                problems.append(f"chain {chain} meets {last.getName()} twice")
                break
            visited.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {last.getName()}")
                break
        if last is not None and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in FIRST_STAGES):
            problems.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
        lengths.append(length)
    extra = block.findBTerm(f"scan_in[{chains_wanted}]")
    if extra is not None:
        problems.append(f"more scan ports than SCAN_CHAINS = {chains_wanted}")
    if len(visited) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(visited)} scan flops on no chain")
    balanced = bool(lengths) and min(lengths) >= (1 - CHAIN_BALANCE) * max(lengths) and max(lengths) <= CHAIN_LIMIT
    checks.result("scan chains", not problems and balanced and len(lengths) == chains_wanted,
                  f"{len(lengths)} of {chains_wanted} chains, lengths {lengths}, limit {CHAIN_LIMIT}, "
                  f"balance {100 * CHAIN_BALANCE:.0f}%" + (f"; {problems[:5]}" if problems else ""))

    print(f"check_floorplan: {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


main()
