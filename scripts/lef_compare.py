#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: outline, pins, pin order, layers.

    python3 scripts/lef_compare.py OLD.lef NEW.lef

Prints one line for each difference and a last line PASS or FAIL. It compares the macro's
name, CLASS, ORIGIN and SIZE, the pins in the order that the files give them (DIRECTION, USE and
every LAYER with its RECT shapes), and the set of layers under OBS. The shapes under OBS are
listed only by count, since they follow the routing. A file without a MACRO, or a line inside a
MACRO that the parser does not know, fails the comparison.
"""
import re
import sys

KNOWN_MACRO = ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY")
KNOWN_PIN = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "PROPERTY", "TAPERRULE", "NETEXPR",
             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


def parse(path):
    """Return a dict of the one macro in PATH."""
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "head": {}, "pins": [], "obs": {}}
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
                macro["obs"].setdefault(layer, 0)
            elif key in ("RECT", "POLYGON"):
                macro["obs"][layer] += 1
            else:
                raise ValueError(f"{path}:{number}: unknown line under OBS: {line}")
            continue
        if pin is not None:
            if in_port:
                if key == "END":
                    in_port = False
                elif key == "LAYER":
                    layer = words[1]
                    pin["shapes"].append((layer, []))
                elif key in ("RECT", "POLYGON"):
                    pin["shapes"][-1][1].append(" ".join(words))
                elif key == "CLASS":
                    pin["shapes"].append(("CLASS " + words[1], []))
                else:
                    raise ValueError(f"{path}:{number}: unknown line in a PORT: {line}")
            elif key == "PORT":
                in_port = True
            elif key == "END":
                if words[1:] != [pin["name"]]:
                    raise ValueError(f"{path}:{number}: END {words[1:]} inside pin {pin['name']}")
                macro["pins"].append(pin)
                pin = None
            elif key.startswith(KNOWN_PIN):
                pin["attributes"].append(" ".join(words))
            else:
                raise ValueError(f"{path}:{number}: unknown line in pin {pin['name']}: {line}")
            continue
        if key == "PIN":
            pin = {"name": words[1], "attributes": [], "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "END":
            if words[1:] == [macro["name"]]:
                return macro
            raise ValueError(f"{path}:{number}: END {words[1:]} inside macro {macro['name']}")
        elif key in KNOWN_MACRO:
            macro["head"].setdefault(key, []).append(" ".join(words))
        else:
            raise ValueError(f"{path}:{number}: unknown line in macro {macro['name']}: {line}")
    raise ValueError(f"{path}: no complete MACRO")


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py OLD.lef NEW.lef")
        return 2
    try:
        old, new = parse(sys.argv[1]), parse(sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef_compare: {error}")
        return 1
    differences = []
    if old["name"] != new["name"]:
        differences.append(f"macro name {old['name']} -> {new['name']}")
    for key in ("CLASS", "ORIGIN", "SIZE"):
        if old["head"].get(key) != new["head"].get(key):
            differences.append(f"{key} {old['head'].get(key)} -> {new['head'].get(key)}")
    old_names = [pin["name"] for pin in old["pins"]]
    new_names = [pin["name"] for pin in new["pins"]]
    if sorted(old_names) != sorted(new_names):
        differences.append(f"pins only in the old view: {sorted(set(old_names) - set(new_names))[:10]}")
        differences.append(f"pins only in the new view: {sorted(set(new_names) - set(old_names))[:10]}")
    elif old_names != new_names:
        differences.append("pin order differs")
    new_by_name = {pin["name"]: pin for pin in new["pins"]}
    for pin in old["pins"]:
        other = new_by_name.get(pin["name"])
        if other is None:
            continue
        if sorted(pin["attributes"]) != sorted(other["attributes"]):
            differences.append(f"pin {pin['name']}: {pin['attributes']} -> {other['attributes']}")
        if pin["shapes"] != other["shapes"]:
            differences.append(f"pin {pin['name']}: shapes {pin['shapes'][:2]} -> {other['shapes'][:2]}")
    if sorted(old["obs"]) != sorted(new["obs"]):
        differences.append(f"OBS layers {sorted(old['obs'])} -> {sorted(new['obs'])}")
    for line in differences:
        print("  " + line)
    shapes = sum(len(rects) for pin in new["pins"] for _, rects in pin["shapes"])
    summary = (f"{new['name']}, {len(new_names)} pins with {shapes} shapes, size {new['head'].get('SIZE')}, "
               f"OBS on {len(new['obs'])} layers ({sum(old['obs'].values())} and {sum(new['obs'].values())} shapes)")
    if differences:
        print(f"FAIL lef_compare: {summary}, {len(differences)} differences")
        return 1
    print(f"PASS lef_compare: {summary}, outline, pins, pin order and layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
