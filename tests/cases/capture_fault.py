import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Copy a final netlist with the gate that drives one flop's D "
                                 "replaced by its complement, so that the flop captures the inverse.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--flop", required=True, help="instance name of the flop, as in the netlist")
arguments = parser.parse_args()

# Each gate and its complement, with their output pins.
COMPLEMENTS = {"nand2": ("and2", "Y", "X"), "and2": ("nand2", "X", "Y"), "nor2": ("or2", "Y", "X"),
               "or2": ("nor2", "X", "Y"), "nand3": ("and3", "Y", "X"), "and3": ("nand3", "X", "Y"),
               "nor3": ("or3", "Y", "X"), "or3": ("nor3", "X", "Y"), "nand4": ("and4", "Y", "X"),
               "and4": ("nand4", "X", "Y"), "nor4": ("or4", "Y", "X"), "or4": ("nor4", "X", "Y"),
               "xor2": ("xnor2", "X", "Y"), "xnor2": ("xor2", "Y", "X"), "a21oi": ("a21o", "Y", "X"),
               "a21o": ("a21oi", "X", "Y"), "inv": ("buf", "Y", "X")}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate4sd")

text = pathlib.Path(arguments.source).read_text()
instances = {}
drivers = {}
for found in re.finditer(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);$", text, flags=re.M | re.S):
    kind, name = found.group(1), found.group(2).strip().lstrip("\\")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
    instances[name] = (kind, pins, found)
    for pin in ("X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = name

if arguments.flop not in instances:
    sys.exit(f"capture fault: no instance {arguments.flop}")
net = instances[arguments.flop][1].get("D")
gate = drivers.get(net)
while gate and instances[gate][0].startswith(BUFFERS):
    gate = drivers.get(instances[gate][1]["A"])
if not gate:
    sys.exit(f"capture fault: no gate drives D of {arguments.flop}")

kind, pins, found = instances[gate]
base = kind[len("sg13g2_"):].rsplit("_", 1)[0]
if base not in COMPLEMENTS:
    sys.exit(f"capture fault: {gate} is a {kind}, which has no complement in the table")
other, old_pin, new_pin = COMPLEMENTS[base]
changed = found.group(0).replace(kind, f"sg13g2_{other}_1", 1).replace(f".{old_pin}(", f".{new_pin}(")
pathlib.Path(arguments.target).write_text(text[:found.start()] + changed + text[found.end():])
print(f"capture fault: {gate} ({kind}), which drives D of {arguments.flop}, is now a sg13g2_{other}_1")
