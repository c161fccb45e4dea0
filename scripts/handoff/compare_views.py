#!/usr/bin/env python3
"""Compare the port timing of a block's Liberty views with flat timing of its layout."""

import argparse
import csv
import re
import sys

FIGURES = ("late_rise", "late_fall", "early_rise", "early_fall")


def fail(message):
    print(f"FAIL compare_views: {message}")
    sys.exit(1)


def read_view(path):
    """Check and delay arcs of the Liberty view by (pin, related pin)."""
    pins = {}
    pin = related = kind = table = None
    index = None
    with open(path) as view:
        for line in view:
            if re.match(r"\s*bus\(", line):
                pin = None
                continue
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                pins.setdefault(pin, {"direction": None, "arcs": {}})
                related = kind = table = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin:
                pins[pin]["direction"] = match.group(1)
                continue
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                kind = match.group(1)
                table = None
                continue
            match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)", line)
            if match:
                table = match.group(1)
                index = None
                continue
            match = re.match(r'\s*index_1\("([^"]+)"\)', line)
            if match and table:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r'\s*values\("([^"]+)"\)', line)
            if match and table and pin and related:
                values = [float(value) for value in match.group(1).split(",")]
                arc = pins[pin]["arcs"].setdefault(related, {})
                arc[(kind, table)] = (index, values)
                table = None
    return pins


def at_load(table, load):
    """A delay table at one load, linear between its points and beyond its ends."""
    index, values = table
    if index is None:
        if len(values) != 1:
            fail("a delay table without an index")
        return values[0]
    for at in range(1, len(index)):
        if load <= index[at] or at == len(index) - 1:
            low, high = index[at - 1], index[at]
            return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)
    return values[0]


def view_figures(arc, direction, load, derate):
    """Late and early figures of one arc, in the order of FIGURES."""
    if direction == "input":
        names = [("setup_rising", "rise_constraint"), ("setup_rising", "fall_constraint"),
                 ("hold_rising", "rise_constraint"), ("hold_rising", "fall_constraint")]
        return [arc[name][1][0] if name in arc else None for name in names]

    # The level above derates the view's delay arcs by its own OCV, as sign-off does.
    figures = []
    for scale in (1.0 + derate, 1.0 - derate):
        for table in ("cell_rise", "cell_fall"):
            name = ("rising_edge", table)
            figures.append(scale * at_load(arc[name], load) if name in arc else None)
    return figures


def optimism(direction, view, flat):
    """How far the view is more lenient than the layout, per figure, in ns."""
    result = []
    for at, (mine, measured) in enumerate(zip(view, flat)):
        if mine is None or measured is None:
            result.append(None)
        elif direction == "output" and at >= 2:
            result.append(mine - measured)
        else:
            result.append(measured - mine)
    return result


def worst(values, pick):
    present = [value for value in values if value is not None]
    return pick(present) if present else None


def text(value):
    return "-" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns the view may be lenient")
    parser.add_argument("--load", type=float, required=True, help="pF on every output, as in the flat run")
    parser.add_argument("--derate", type=float, required=True, help="OCV that the level above applies to delay arcs")
    parser.add_argument("corners", nargs="+", metavar="CORNER=VIEW,FLAT", help="a view and flat figures per corner")
    arguments = parser.parse_args()

    failed = 0
    compared = 0
    print(f"{'corner':6} {'port':16} {'clock':9} {'check':10} {'view':>9} {'flat':>9} {'check':10} "
          f"{'view':>9} {'flat':>9} {'lenient':>9}  result")
    for entry in arguments.corners:
        match = re.match(r"([^=]+)=([^,]+),(.+)$", entry)
        if not match:
            fail(f"{entry} is not CORNER=VIEW,FLAT")
        corner, view_path, flat_path = match.groups()
        pins = read_view(view_path)
        if not pins:
            fail(f"{view_path} has no pins")

        flat = {}
        with open(flat_path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if any(name not in row for name in FIGURES):
                    fail(f"{flat_path} has no column of {FIGURES}")
                flat[(row["port"], row["clock"])] = (row["direction"],
                    [float(row[name]) if row[name] else None for name in FIGURES])
        if not flat:
            fail(f"{flat_path} has no figures")

        keys = set(flat)
        for pin, entries in pins.items():
            for related, arc in entries["arcs"].items():
                if any(kind in ("setup_rising", "hold_rising", "rising_edge") for kind, _ in arc):
                    keys.add((pin, related))
                elif arc:
                    print(f"{corner:6} {pin:16} {related:9} arc of kind {sorted({kind for kind, _ in arc})}, not compared")

        for pin in sorted(pins):
            if pins[pin]["direction"] in ("input", "output") and not any(key[0] == pin for key in keys):
                print(f"{corner:6} {pin:16} {'-':9} no clocked path in the view or the layout")

        for pin, related in sorted(keys):
            if pin not in pins:
                print(f"{corner:6} {pin:16} {related:9} not in the view  FAIL")
                failed += 1
                continue
            direction = pins[pin]["direction"]
            arc = pins[pin]["arcs"].get(related, {})
            mine = view_figures(arc, direction, arguments.load, arguments.derate) if arc else [None] * 4
            measured = flat.get((pin, related), (direction, [None] * 4))[1]
            missing = [name for name, a, b in zip(FIGURES, mine, measured) if (a is None) != (b is None)]
            lenient = worst(optimism(direction, mine, measured), max)
            late, early = ("setup", "hold") if direction == "input" else ("max delay", "min delay")
            early_pick = max if direction == "input" else min
            line = (f"{corner:6} {pin:16} {related:9} {late:10} {text(worst(mine[:2], max)):>9} "
                    f"{text(worst(measured[:2], max)):>9} {early:10} {text(worst(mine[2:], early_pick)):>9} "
                    f"{text(worst(measured[2:], early_pick)):>9} {text(lenient):>9}")
            if missing:
                print(f"{line}  FAIL: {', '.join(missing)} only in the {'view' if mine[FIGURES.index(missing[0])] is not None else 'layout'}")
                failed += 1
            elif lenient is not None and lenient > arguments.tolerance:
                print(f"{line}  FAIL")
                failed += 1
            else:
                print(f"{line}  ok")
            compared += 1

    if compared == 0:
        fail("nothing was compared")
    if failed:
        print(f"FAIL compare_views: {failed} of {compared} ports and clocks lenient by more than "
              f"{arguments.tolerance:.3f} ns or not in both")
        sys.exit(1)
    print(f"PASS compare_views: {compared} ports and clocks within {arguments.tolerance:.3f} ns")


if __name__ == "__main__":
    main()
