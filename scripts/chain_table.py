import argparse
import fnmatch
import pathlib
import re
import sys

import odb

PARTITION = "tia_channel"
SHIFT_SOURCE = re.compile(r"u_scan_ctrl\.u_shift(\d)_")

# Cells that pass scan data or a clock unchanged, and the input that carries it in test mode.
DATA_PASS = {"sg13g2_buf_*": "A", "sg13g2_inv_*": "A", "sg13g2_dlygate*": "A"}
CLOCK_PASS = {"sg13g2_buf_*": "A", "sg13g2_inv_*": "A", "sg13g2_slgcp_*": "CLK", "sg13g2_lgcp_*": "CLK",
              "sg13g2_mux2_*": "A1"}


def fail(message):
    print(f"FAIL chain_table: {message}")
    sys.exit(1)


def pass_pin(master, table):
    for pattern, pin in table.items():
        if fnmatch.fnmatchcase(master, pattern):
            return pin
    return None


def first_load(net):
    """The partition pin or scan flop that a scan input reaches through buffers and delay cells."""
    for _ in range(50):
        following = None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if inst.getMaster().isBlock() or iterm.getMTerm().getName() == "SCD":
                return iterm
            if pass_pin(master, DATA_PASS) == iterm.getMTerm().getName():
                following = next((other.getNet() for other in inst.getITerms() if other.isOutputSignal()), None)
        if following is None:
            return None
        net = following
    return None


def shift_clock(iterm):
    """Name of the shift clock whose source drives a clock pin through the tree."""
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        found = SHIFT_SOURCE.match(inst.getName())
        if found:
            return f"clk_shift{found.group(1)}"
        pin = pass_pin(inst.getMaster().getName(), CLOCK_PASS)
        if pin is None:
            return None
        iterm = inst.findITerm(pin)
    return None


def pin_x(bterm, units):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{bterm.getName()} has {len(boxes)} shapes, not one")
    return (boxes[0].xMin() + boxes[0].xMax()) / 2 / units


def read_lengths(path):
    lengths = None
    verdict = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("chain lengths:"):
            lengths = [int(value) for value in line.split(":", 1)[1].split()]
        elif re.match(r"(PASS|FAIL) check_chains:", line):
            verdict = line
    if verdict is None or lengths is None:
        fail(f"{path} has no chain lengths or no verdict of the chain check")
    if not verdict.startswith("PASS check_chains: chip"):
        fail(f"{path} holds no passing chip verdict: {verdict}")
    return lengths, verdict


def main():
    parser = argparse.ArgumentParser(description="Scan chain table of tia_top for the integration notes.")
    parser.add_argument("database", help="final database of tia_top")
    parser.add_argument("--check-log", required=True, help="log of the chip's chain check (make check-chains)")
    parser.add_argument("--run", default="", help="name of the run that made the database")
    parser.add_argument("--output", required=True, help="reStructuredText table of the chains")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.check_log):
        if not pathlib.Path(path).is_file():
            fail(f"{path} not found")
    lengths, verdict = read_lengths(arguments.check_log)

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{arguments.database} holds no block")
    units = block.getDbUnitsPerMicron()

    # CHAINS
    chains = 0
    while block.findBTerm(f"scan_in[{chains}]") is not None:
        chains += 1
    if chains != len(lengths):
        fail(f"{arguments.database} has {chains} scan inputs, the chain check gives {len(lengths)} lengths")
    rows = []
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_out is None or scan_in.getNet() is None:
            fail(f"chain {chain} has no scan_out pin or an unconnected scan_in")
        load = first_load(scan_in.getNet())
        if load is None:
            fail(f"scan_in[{chain}] reaches no scan flop or partition")
        inst = load.getInst()
        if inst.getMaster().getName() == PARTITION:
            index = re.fullmatch(r"scan_in\[(\d+)\]", load.getMTerm().getName())
            if index is None:
                fail(f"scan_in[{chain}] enters {inst.getName()}/{load.getMTerm().getName()}")
            holder = f"``{inst.getName()}`` chain {index.group(1)}"
            clock = shift_clock(inst.findITerm("clk"))
        else:
            holder = "``tia_top``, own flops"
            clock = shift_clock(inst.findITerm("CLK"))
        if clock is None:
            fail(f"the clock of chain {chain} leads to no shift clock source")
        rows.append([str(chain), str(lengths[chain]), f"``{clock}``", holder,
                     f"{pin_x(scan_in, units):.2f}", f"{pin_x(scan_out, units):.2f}"])

    # OUTPUT
    source = f"{arguments.database} ({arguments.run})" if arguments.run else arguments.database
    text = [f".. Generated by scripts/chain_table.py from {source} and {arguments.check_log}. Do not edit by hand.",
            "", f".. Chain check: {verdict}", "",
            ".. list-table::", "   :header-rows: 1", "   :widths: 8 8 14 34 12 12", ""]
    for row in [["chain", "flops", "shift clock", "flops of", "scan_in x (um)", "scan_out x (um)"]] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text("\n".join(text) + "\n")
    print(f"PASS chain_table: {chains} chains of {min(lengths)} to {max(lengths)} flops")


main()
