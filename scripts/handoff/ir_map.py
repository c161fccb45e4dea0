import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

WIDTH = 720
BIN_UM = 8.0
GAP = 6
BAR = 10
EMPTY = (230, 230, 230)
MARK = (0, 0, 0)
SCALE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = min(int(fraction), len(SCALE) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[low + 1]))


def write_png(path, rows, source):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    # The picture names its generator and its run in a text chunk.
    header = struct.pack(">IIBBBBB", len(rows[0]), len(rows), 8, 2, 0, 0, 0)
    text = f"Software\x00scripts/handoff/ir_map.py from {source}".encode()
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def die_area(run):
    definition = run / "layout" / "final.def"
    if not definition.exists():
        fail(f"{definition} not found")
    units = None
    with definition.open() as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    fail(f"no DIEAREA in {definition}")


def read_rail(run, rail):
    log = run / "ir" / f"{rail}.log"
    table = run / "ir" / f"{rail}.voltage.csv"
    for path in (log, table):
        if not path.exists():
            fail(f"{path} not found")
    report = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(Total power|Supply voltage|Worstcase IR drop|Average IR drop)\s*:\s*(\S+)", line)
        if match:
            report[match.group(1)] = float(match.group(2))
    if len(report) != 4:
        fail(f"{log} lacks the IR report")

    supply = report["Supply voltage"]
    nodes = []
    with table.open() as rows:
        for row in csv.DictReader(rows):
            drop = abs(float(row["Voltage"]) - supply)
            nodes.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not nodes:
        fail(f"{table} holds no node")
    worst = max(nodes, key=lambda node: node[2])

    # The table and the report must come from the same analysis.
    if abs(worst[2] - report["Worstcase IR drop"]) > 0.05e-3 + 0.01 * report["Worstcase IR drop"]:
        fail(f"{table} gives a worst drop of {worst[2] * 1e3:.3f} mV, {log} {report['Worstcase IR drop'] * 1e3:.3f} mV")
    return report, nodes, worst


def draw(path, die, rails, source):
    left, bottom, right, top = die

    # Each pixel shows the worst node in a square of at least BIN_UM, about two cell rows, so
    # that the rows do not show as stripes. Small dies are drawn in larger pixels.
    size = max(BIN_UM, (right - left) / WIDTH)
    columns = max(1, int((right - left) / size))
    lines = max(1, int((top - bottom) / size))
    zoom = max(1, WIDTH // columns)
    largest = max(worst[2] for report, nodes, worst in rails.values()) or 1.0

    def place(x, y):
        column = min(columns - 1, max(0, int((x - left) / size)))
        line = min(lines - 1, max(0, lines - 1 - int((y - bottom) / size)))
        return line, column

    rows = []
    for name in sorted(rails):
        report, nodes, worst = rails[name]
        grid = [[None] * columns for _ in range(lines)]
        for x, y, drop, instance in nodes:
            line, column = place(x, y)
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
        picture = [[EMPTY if value is None else colour(value / largest) for value in line] for line in grid]
        picture = [[pixel for pixel in line for _ in range(zoom)] for line in picture for _ in range(zoom)]

        # A small cross marks the worst node.
        line, column = place(worst[0], worst[1])
        line, column = line * zoom + zoom // 2, column * zoom + zoom // 2
        for offset in range(-4, 5):
            if 0 <= column + offset < columns * zoom:
                picture[line][column + offset] = MARK
            if 0 <= line + offset < lines * zoom:
                picture[line + offset][column] = MARK
        rows.extend(picture)
        rows.extend([[(255, 255, 255)] * (columns * zoom) for _ in range(GAP)])
    width = columns * zoom
    rows.extend([[colour(column / max(1, width - 1)) for column in range(width)] for _ in range(BAR)])
    write_png(path, rows, source)
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="signoff run folders")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--rails", default="VDD VSS")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    fields = ["run", "workload", "rail", "power_w", "supply_v", "worst_drop_mv", "worst_drop_pct", "average_drop_mv",
              "worst_instance", "worst_x_um", "worst_y_um", "picture", "picture_full_scale_mv"]
    results = []
    for run in arguments.runs:
        if not run.is_dir():
            fail(f"{run} is not a folder")

        # The workload is the variant in the run's name: tia_top is the functional peak,
        # tia_top-shift the shift workload.
        workload = run.name.split("-", 1)[1] if "-" in run.name else "func"
        rails = {rail: read_rail(run, rail) for rail in arguments.rails.split()}
        picture = arguments.out / f"{run.name}_ir.png"
        largest = draw(picture, die_area(run), rails, run)
        for rail, (report, nodes, worst) in sorted(rails.items()):
            supply = report["Supply voltage"] or max(other[0]["Supply voltage"] for other in rails.values())
            results.append({
                "run": run.name, "workload": workload, "rail": rail, "power_w": f"{report['Total power']:.4g}",
                "supply_v": f"{supply:.3f}", "worst_drop_mv": f"{worst[2] * 1e3:.3f}",
                "worst_drop_pct": f"{100 * worst[2] / supply:.3f}",
                "average_drop_mv": f"{report['Average IR drop'] * 1e3:.3f}", "worst_instance": worst[3],
                "worst_x_um": f"{worst[0]:.2f}", "worst_y_um": f"{worst[1]:.2f}", "picture": picture.name,
                "picture_full_scale_mv": f"{largest * 1e3:.3f}"})

    summary = arguments.out / "ir_drop.csv"
    with summary.open("w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        writer.writerows(results)
    for result in results:
        print(f"ir_map: {result['run']} {result['rail']}: worst {result['worst_drop_mv']} mV ({result['worst_drop_pct']}%) "
              f"at {result['worst_instance']}, {result['power_w']} W")
    print(f"ir_map: {summary} and {len(arguments.runs)} pictures")


if __name__ == "__main__":
    main()
