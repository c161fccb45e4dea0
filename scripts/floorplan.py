import json
import math
import pathlib
import sys

import odb

# TARGETS
UTILIZATION = 0.52              # cells and SRAMs over the core
ASPECT = 1.6                    # core width over height

# FROZEN OUTLINE
# Fixed at RTL freeze from the netlist of that day at 52% and 1.6:1. The outline that the
# current netlist would get is still printed, so that a change of size shows.
CORE_WIDTH = 1373.28
CORE_HEIGHT = 858.06

# GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10 * SITE_WIDTH      # die edge to core edge
MARGIN_Y = 1 * ROW_HEIGHT

# MACROS
HALO = 20.0                     # keep-out around every SRAM, also cut from the rows
NORTH_GAP = HALO                # between the north SRAMs, whose halos then overlap and leave no row
BAND_MIN = 200.0                # least height of the logic band between the SRAM rows
NORTH_ROW = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]   # west to east, R0
SOUTH_ROW = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]                                      # flush east, MX

# PINS
PIN_LAYER = "Metal4"
PIN_PITCH = 4 * SITE_WIDTH
PIN_DEPTH = 1.0
NORTH_PINS = ["tdc_valid", "tdc_edge", "tdc_code"]
SOUTH_GROUPS = [                 # west to east, the clock nearest the partition's centre
    ["scan_in", "scan_out"],
    ["test_mode", "scan_en"],
    ["bist_"],
    ["reg_"],
    ["acq_"],
    ["tb_time"],
    ["rst_n", "clk"],
]

# SCAN
FLOP_MASTERS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_MASTER = "sg13g2_sdfrbp_1"


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bus_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def matches(name, prefix):
    return name == prefix or name.startswith(prefix + "[") or (prefix.endswith("_") and name.startswith(prefix))


def main():
    synth_odb, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def area_of(master):
        return master.getWidth() * master.getHeight() / units**2

    # QUERY THE NETLIST
    macros = {}
    cell_area = 0.0
    flops = 0
    scan_delta = 0.0
    scan_area = area_of(db.findMaster(SCAN_MASTER))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst.getName())
            continue
        if master.getName().startswith("sg13g2_buf_"):
            continue                # the floorplan step removes ABC's buffers
        cell_area += area_of(master)
        if master.getName() in FLOP_MASTERS:
            flops += 1
            scan_delta += scan_area - area_of(master)

    for name in NORTH_ROW + SOUTH_ROW:
        if len(macros.get(name, [])) != 1:
            sys.exit(f"floorplan: expected one instance of {name}, found {macros.get(name, [])}")

    def size_of(name):
        master = db.findMaster(name)
        return master.getWidth() / units, master.getHeight() / units

    sram_area = sum(size_of(name)[0] * size_of(name)[1] for name in NORTH_ROW + SOUTH_ROW)
    placed_area = cell_area + scan_delta

    # OUTLINE
    core_area = (placed_area + sram_area) / UTILIZATION
    width = snap_up(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    height = snap_up(core_area / width, ROW_HEIGHT)
    print(f"floorplan: this netlist at {UTILIZATION:.0%} would take a core of {width:.2f} x {height:.2f} um")
    width, height = CORE_WIDTH, CORE_HEIGHT

    north_width = sum(size_of(name)[0] for name in NORTH_ROW) + NORTH_GAP * (len(NORTH_ROW) - 1)
    north_height = max(size_of(name)[1] for name in NORTH_ROW)
    south_width, south_height = size_of(SOUTH_ROW[0])
    tdc_span = 2 * HALO + 20 * PIN_PITCH
    width = max(width, snap_up(north_width + tdc_span, SITE_WIDTH), snap_up(south_width + 2 * HALO, SITE_WIDTH))
    height = max(height, snap_up(north_height + south_height + 2 * HALO + BAND_MIN, ROW_HEIGHT))

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)

    # MACRO PLACEMENT
    placements = []
    x = core[0]
    for name in NORTH_ROW:
        macro_width, macro_height = size_of(name)
        placements.append({"master": name, "instance": macros[name][0], "orientation": "R0",
                           "x": round(x, 3), "y": round(core[3] - macro_height, 3),
                           "width": macro_width, "height": macro_height, "side": "north"})
        x += macro_width + NORTH_GAP
    north_free = (snap_up(x - NORTH_GAP + HALO, SITE_WIDTH), core[2])

    placements.append({"master": SOUTH_ROW[0], "instance": macros[SOUTH_ROW[0]][0], "orientation": "MX",
                       "x": round(core[2] - south_width, 3), "y": core[1],
                       "width": south_width, "height": south_height, "side": "south"})
    south_free = (core[0], snap_down(core[2] - south_width - HALO, SITE_WIDTH))

    # PIN PLACEMENT
    ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=bus_key)
    north_pins = [name for name in ports if any(matches(name, prefix) for prefix in NORTH_PINS)]
    groups = []
    for prefixes in SOUTH_GROUPS:
        members = [name for name in ports if any(matches(name, prefix) for prefix in prefixes)]
        if "scan_in" in prefixes:
            members = [name for index in range(len(members) // 2) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
        groups.append(members)
    placed = set(north_pins) | {name for group in groups for name in group}
    missing = [name for name in ports if name not in placed]
    if missing:
        sys.exit(f"floorplan: no side for ports {missing}")

    pins = []
    span = north_free[1] - north_free[0]
    x = snap_down(north_free[0] + (span - (len(north_pins) - 1) * PIN_PITCH) / 2, SITE_WIDTH)
    for name in north_pins:
        pins.append({"name": name, "side": "north", "x": round(x, 3), "y": die[3] - PIN_DEPTH / 2})
        x += PIN_PITCH

    # Groups are spread evenly over the free span, pins inside a group at the pin pitch.
    used = sum((len(group) - 1) * PIN_PITCH for group in groups)
    gap = snap_down((south_free[1] - south_free[0] - 2 * HALO - used) / (len(groups) - 1), SITE_WIDTH)
    x = snap_up(south_free[0] + HALO, SITE_WIDTH)
    for group in groups:
        for name in group:
            pins.append({"name": name, "side": "south", "x": round(x, 3), "y": die[1] + PIN_DEPTH / 2})
            x += PIN_PITCH
        x += gap - PIN_PITCH

    # OUTPUT
    def box(values):
        return " ".join(f"{value:.3f}" for value in values)

    (out_dir / "outline.mk").write_text(f"export DIE_AREA = {box(die)}\nexport CORE_AREA = {box(core)}\n"
                                        f"export MACRO_PLACE_HALO = {HALO} {HALO}\n")

    lines = []
    for macro in placements:
        lines.append(f"place_macro -macro_name {{{macro['instance']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                     f"-orientation {macro['orientation']} -exact")
    (out_dir / "macros.tcl").write_text("\n".join(lines) + "\n")

    tech_layer = db.getTech().findLayer(PIN_LAYER)
    pin_width = max(tech_layer.getWidth() / units, 0.2)
    lines = []
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {PIN_LAYER} -location {{{pin['x']:.3f} {pin['y']:.3f}}} "
                     f"-pin_size {{{pin_width:.3f} {PIN_DEPTH:.3f}}}")
    (out_dir / "pins.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "die": die, "core": core,
        "cell_area_um2": round(cell_area, 1), "scan_area_um2": round(scan_delta, 1), "flops": flops,
        "sram_area_um2": round(sram_area, 1),
        "utilization_planned": round((placed_area + sram_area) / (width * height), 4),
        "halo_um": HALO, "north_free": north_free, "south_free": south_free,
        "pin_layer": PIN_LAYER, "macros": placements, "pins": pins,
    }
    (out_dir / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, cells {placed_area:.0f} um2 "
          f"(scan {scan_delta:.0f}), SRAMs {sram_area:.0f} um2, utilization {summary['utilization_planned']:.3f}")


main()
