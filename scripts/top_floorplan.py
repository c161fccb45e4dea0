import json
import math
import pathlib
import sys

import odb

# TARGETS
CHANNEL_GAP = 83 * 0.48         # 39.84 um, the widest on the site grid within the specification's 40 um
END_GAP = CHANNEL_GAP           # die edge to the outer partitions, for the TopMetal1 straps there
ASPECT = 5.0                    # die width over height

# GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 1 * ROW_HEIGHT
HALO_X = 20.0                   # keep-out beside each partition, which empties the channels of rows
HALO_Y = 1 * ROW_HEIGHT         # keep-out above and below each partition
NORTH_ROWS = 5                  # four rows above the halo hold the TDC input buffers and their hold delay

# PINS
PIN_LAYER = "Metal4"
PIN_PITCH = 4 * SITE_WIDTH
PIN_DEPTH = 1.0
PARTITION = "tia_channel"
TDC_PORTS = ("tdc_valid", "tdc_edge", "tdc_code")
SCAN_PORTS = ("scan_in", "scan_out")
SOUTH_GROUPS = [                # west to east, around the middle of the south edge
    ["hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready"],
    ["hreadyout", "hresp", "hrdata", "irq"],
    ["clk_test", "test_mode", "scan_en", "scan_phase", "scan_in", "scan_out"],
]
CORNER_PINS = ["clk_meas", "rst_meas_n"]   # the measurement clock enters at the southwest corner


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bus_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def base_name(name):
    return name.partition("[")[0]


def main():
    synth_odb, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # QUERY THE NETLIST
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getName())
    if len(partitions) != 4:
        sys.exit(f"top_floorplan: expected four {PARTITION} instances, found {len(partitions)}")
    master = partitions[0].getMaster()
    width, height = master.getWidth() / units, master.getHeight() / units

    def pin_x(mterm):
        boxes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
        return sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / units

    # A top port joins a partition port by its net, through buffers at most.
    def top_port(iterm, seen=None):
        seen = seen or set()
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        for other in net.getITerms():
            inst = other.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_") and inst.getName() not in seen:
                seen.add(inst.getName())
                for far in inst.getITerms():
                    if far.getSigType() == "SIGNAL" and far.getMTerm().getName() != other.getMTerm().getName():
                        found = top_port(far, seen)
                        if found:
                            return found
        return None

    # OUTLINE
    die_width = snap_up(4 * width + 3 * CHANNEL_GAP + 2 * END_GAP, SITE_WIDTH)
    die_height = snap_up(die_width / ASPECT, ROW_HEIGHT)
    die = (0.0, 0.0, die_width, die_height)
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    partition_y = core[3] - NORTH_ROWS * ROW_HEIGHT - height
    south_strip = partition_y - core[1]

    # PARTITIONS
    placements = []
    for index, inst in enumerate(partitions):
        x = END_GAP + index * (width + CHANNEL_GAP)
        placements.append({"instance": inst.getName(), "x": round(x, 3), "y": round(partition_y, 3),
                           "width": width, "height": height, "orientation": "R0"})

    # PINS ABOVE AND UNDER THE PARTITIONS
    pins = []
    placed = set()
    for inst, place in zip(partitions, placements):
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if base_name(name) not in TDC_PORTS + SCAN_PORTS:
                continue
            port = top_port(iterm)
            if port is None:
                sys.exit(f"top_floorplan: {inst.getName()}/{name} reaches no top port")
            north = base_name(name) in TDC_PORTS
            pins.append({"name": port, "side": "north" if north else "south",
                         "x": round(place["x"] + pin_x(iterm.getMTerm()), 3),
                         "y": die[3] - PIN_DEPTH / 2 if north else die[1] + PIN_DEPTH / 2})
            placed.add(port)

    # PINS OF THE SOUTH STRIP
    ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed), key=bus_key)
    x = END_GAP
    for name in CORNER_PINS:
        pins.append({"name": name, "side": "south", "x": round(x, 3), "y": die[1] + PIN_DEPTH / 2})
        placed.add(name)
        x += PIN_PITCH
    groups = [[name for name in ports if base_name(name) in group and name not in placed] for group in SOUTH_GROUPS]
    missing = [name for name in ports if name not in placed and not any(name in group for group in groups)]
    if missing:
        sys.exit(f"top_floorplan: no side for ports {missing}")

    # The groups sit in the channel below the middle, between partitions 1 and 2, 20 um apart.
    count = sum(len(group) for group in groups)
    span = (count - len(groups)) * PIN_PITCH + (len(groups) - 1) * 20.0
    x = snap_down(die_width / 2 - span / 2, SITE_WIDTH)
    for group in groups:
        for name in group:
            pins.append({"name": name, "side": "south", "x": round(x, 3), "y": die[1] + PIN_DEPTH / 2})
            x += PIN_PITCH
        x += 20.0 - PIN_PITCH

    # OUTPUT
    def box(values):
        return " ".join(f"{value:.3f}" for value in values)

    (out_dir / "outline.mk").write_text(f"export DIE_AREA = {box(die)}\nexport CORE_AREA = {box(core)}\n"
                                        f"export MACRO_PLACE_HALO = {HALO_X} {HALO_Y}\n")
    (out_dir / "macros.tcl").write_text("".join(
        f"place_macro -macro_name {{{place['instance']}}} -location {{{place['x']:.3f} {place['y']:.3f}}} "
        f"-orientation {place['orientation']} -exact\n" for place in placements))
    pin_width = max(db.getTech().findLayer(PIN_LAYER).getWidth() / units, 0.2)
    (out_dir / "pins.tcl").write_text("".join(
        f"place_pin -pin_name {{{pin['name']}}} -layer {PIN_LAYER} -location {{{pin['x']:.3f} {pin['y']:.3f}}} "
        f"-pin_size {{{pin_width:.3f} {PIN_DEPTH:.3f}}}\n" for pin in pins))
    summary = {"die": die, "core": core, "partition": [width, height], "south_strip_um": round(south_strip, 2),
               "channel_gap_um": CHANNEL_GAP, "partitions": placements, "pins": pins}
    (out_dir / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"top_floorplan: die {die_width:.2f} x {die_height:.2f} um, partitions {width:.2f} x {height:.2f} um, "
          f"south strip {south_strip:.1f} um, {len(pins)} pins")


main()
