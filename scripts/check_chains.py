import argparse
import fnmatch
import pathlib
import re
import sys

import odb

# TARGETS
CHAIN_LIMIT = 400
CHAIN_BALANCE = 1.10            # longest chain over shortest, across the chip
PARTITIONS = 4
FLOP_MASTERS = "sg13g2_*df*"
SCAN_MASTERS = "sg13g2_sdf*"
FIRST_STAGES = ["*sync.stage1*"]
CLOCK_SOURCES = ["u_scan_ctrl.u_shift*"]   # buffers and inverters that carry the generated shift clocks
UNSCANNED = ["u_scan_ctrl.phase0*", "u_scan_ctrl.phase1*", "u_scan_ctrl.u_test_sync.*", "u_scan_ctrl.phase_marker*"]

# Cells that pass a clock or scan data unchanged, and the input that carries it in test mode.
CLOCK_PASS = {"sg13g2_buf_*": "A", "sg13g2_inv_*": "A", "sg13g2_slgcp_*": "CLK", "sg13g2_lgcp_*": "CLK",
              "sg13g2_mux2_*": "A1"}
DATA_PASS = {"sg13g2_buf_*": "A", "sg13g2_inv_*": "A", "sg13g2_dlygate*": "A"}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pass_pin(master, table):
    for pattern, pin in table.items():
        if fnmatch.fnmatchcase(master, pattern):
            return pin
    return None


def inverting(master):
    return fnmatch.fnmatchcase(master, "sg13g2_inv_*")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


class Level:
    def __init__(self, path, label):
        self.label = label
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.flops = {inst.getName(): inst for inst in self.block.getInsts()
                      if fnmatch.fnmatchcase(inst.getMaster().getName(), FLOP_MASTERS)}

    def clock_root(self, iterm):
        """Driver at the head of a clock pin's tree, and whether the tree inverts."""
        inverted = False
        for _ in range(200):
            net = iterm.getNet()
            if net is None:
                return "unconnected", inverted
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0], inverted
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1:
                return f"{net.getName()} with {len(drivers)} drivers", inverted
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            pin = pass_pin(master, CLOCK_PASS)
            if pin is None or inst.getMaster().isBlock() or matches(inst.getName(), CLOCK_SOURCES):
                return f"{inst.getName()}/{drivers[0].getMTerm().getName()}", inverted
            inverted ^= inverting(master)
            iterm = inst.findITerm(pin)
        return "loop", inverted

    def loads(self, net, seen):
        """Scan flops, block pins and output ports that a scan net reaches through buffers."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getName() in self.flops and pin == "SCD":
                found.append(("flop", iterm))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("block", iterm))
            elif pass_pin(master, DATA_PASS) == pin and inst.getName() not in seen:
                seen.add(inst.getName())
                following = output_net(inst)
                if following is not None:
                    found += self.loads(following, seen)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm))
        return found


def read_report(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+) length (\d+)", line)
        if not found:
            print(f"FAIL check_chains: {path}: unparsed line '{line}'")
            sys.exit(1)
        lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        print(f"FAIL check_chains: {path}: no chains")
        sys.exit(1)
    return lengths


def trace(level, chain, start_net, partition_chains, problems):
    """Walk one chain from its scan_in net. Returns the flops in order, the partition
    chains met on the way and the clock roots."""
    flops, partitions, net, ended = [], [], start_net, False
    visited = set()
    while net is not None:
        found = level.loads(net, set())
        steps = [item for item in found if item[0] in ("flop", "block")]
        ports = [item[1].getName() for item in found if item[0] == "port"]
        if len(steps) > 1:
            problems.append(f"{level.label} chain {chain} forks after {flops[-1].getName() if flops else 'scan_in'}")
            return flops, partitions
        if not steps:
            if f"scan_out[{chain}]" not in ports:
                problems.append(f"{level.label} chain {chain} does not reach scan_out[{chain}] (reaches {ports})")
            ended = True
            break
        kind, iterm = steps[0]
        inst = iterm.getInst()
        if kind == "block":
            pin = iterm.getMTerm().getName()
            index = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if index is None or partition_chains is None:
                problems.append(f"{level.label} chain {chain} enters {inst.getName()}/{pin}")
                return flops, partitions
            partitions.append((inst, int(index.group(1))))
            out = inst.findITerm(f"scan_out[{index.group(1)}]")
            net = out.getNet() if out is not None else None
            continue
        if inst.getName() in visited:
            problems.append(f"{level.label} chain {chain} meets {inst.getName()} twice")
            return flops, partitions
        visited.add(inst.getName())
        flops.append(inst)
        net = None
        for pin in ("Q", "Q_N"):
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                continue
            following = level.loads(iterm.getNet(), set())
            if any(kind != "port" or item.getName().startswith("scan_out") for kind, item in following):
                net = iterm.getNet()
                break
    if not ended:
        problems.append(f"{level.label} chain {chain} stops at {flops[-1].getName() if flops else 'scan_in'}")
    return flops, partitions


def check_level(level, report, partition, problems, lines):
    """Chains of one database. partition holds the channel's chains when the level is the top."""
    wanted = read_report(report) if report else None
    chains = 0
    while level.block.findBTerm(f"scan_in[{chains}]") is not None:
        chains += 1
    chained = set()
    results = {}
    for chain in range(chains):
        start = level.block.findBTerm(f"scan_in[{chain}]")
        if start.getNet() is None:
            problems.append(f"{level.label} scan_in[{chain}] unconnected")
            continue
        flops, partitions = trace(level, chain, start.getNet(), partition, problems)
        chained.update(inst.getName() for inst in flops)

        # LENGTH
        length = len(flops)
        for inst, index in partitions:
            length += partition["lengths"].get(index, 0)
        if wanted is not None and wanted.get(chain) != len(flops):
            problems.append(f"{level.label} chain {chain} traced {len(flops)} flops, the flow's report gives {wanted.get(chain)}")

        # SHIFT CLOCK
        roots = {level.clock_root(inst.findITerm("CLK")) for inst in flops}
        for inst, index in partitions:
            root, inverted = level.clock_root(inst.findITerm("clk"))
            roots |= {(root, inverted ^ inner) for inner in partition["inverted"][index]}
            if partition["roots"][index] != {"clk"}:
                problems.append(f"{level.label} chain {chain}: partition chain {index} has clock roots {partition['roots'][index]}")
        if len(roots) != 1:
            problems.append(f"{level.label} chain {chain} has {len(roots)} shift clocks: {sorted(roots)[:4]}")

        # LAST FLOP
        if flops and not partitions and matches(flops[-1].getName(), FIRST_STAGES):
            problems.append(f"{level.label} chain {chain} ends on synchronizer stage {flops[-1].getName()}")
        results[chain] = {"length": length, "own": len(flops), "roots": roots,
                          "partitions": [inst.getName() for inst, _ in partitions]}

    # FLOPS OUTSIDE THE CHAINS
    missing = sorted(name for name in level.flops if name not in chained and not matches(name, UNSCANNED))
    plain = sorted(name for name, inst in level.flops.items()
                   if not fnmatch.fnmatchcase(inst.getMaster().getName(), SCAN_MASTERS) and not matches(name, UNSCANNED))
    if missing:
        problems.append(f"{level.label}: {len(missing)} flops in no chain, e.g. {missing[:3]}")
    if plain:
        problems.append(f"{level.label}: {len(plain)} flops are not scan flops, e.g. {plain[:3]}")
    lines.append(f"{level.label}: {chains} chains, {len(chained)} of {len(level.flops)} flops chained")
    return results


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of the partition and the top.")
    parser.add_argument("--channel", required=True, help="database of tia_channel")
    parser.add_argument("--channel-report", required=True, help="scan_chains.rpt of the partition's flow")
    parser.add_argument("--top", help="database of tia_top")
    parser.add_argument("--top-report", help="scan_chains.rpt of the top's flow")
    parser.add_argument("--channel-only", action="store_true",
                        help="the partition's chains alone, which is no verdict on the chip")
    arguments = parser.parse_args()

    problems, lines = [], []
    paths = [arguments.channel, arguments.channel_report]
    if not arguments.channel_only:
        paths += [arguments.top, arguments.top_report]
    for path in paths:
        if not path or not pathlib.Path(path).is_file():
            print(f"FAIL check_chains: {path or 'the top database and report'} not found")
            sys.exit(1)

    # PARTITION
    channel = Level(arguments.channel, "tia_channel")
    results = check_level(channel, arguments.channel_report, None, problems, lines)
    partition = {"lengths": {chain: result["length"] for chain, result in results.items()},
                 "roots": {chain: {root for root, _ in result["roots"]} for chain, result in results.items()},
                 "inverted": {chain: {inverted for _, inverted in result["roots"]} for chain, result in results.items()}}

    if arguments.channel_only:
        report(lines, problems, [result["length"] for result in results.values()], "tia_channel only")

    # TOP, WITH THE PARTITION'S CHAINS IN PLACE
    top = Level(arguments.top, "tia_top")
    top_report = read_report(arguments.top_report)
    top_results = check_level(top, None, partition, problems, lines)
    for chain, result in top_results.items():
        if not result["partitions"] and top_report.get(chain) != result["own"]:
            problems.append(f"tia_top chain {chain} traced {result['own']} flops, the flow's report gives {top_report.get(chain)}")
    instances = sorted({name for result in top_results.values() for name in result["partitions"]})
    if len(instances) != PARTITIONS:
        problems.append(f"tia_top chains pass through {len(instances)} partitions, not {PARTITIONS}")
    for chain, result in top_results.items():
        names = result["partitions"]
        index = int(names[0][len("u_channel"):]) if len(names) == 1 and names[0].startswith("u_channel") else 0
        root = next(iter(result["roots"]), ("none", False))[0]
        if not fnmatch.fnmatchcase(root, f"u_scan_ctrl.u_shift{index}_*"):
            problems.append(f"tia_top chain {chain} ({names or 'own flops'}) is clocked from {root}, "
                            f"not through the clk_shift{index} source u_scan_ctrl.u_shift{index}_*")

    # LENGTHS ACROSS THE CHIP
    report(lines, problems, [result["length"] for result in top_results.values()], "chip")


def report(lines, problems, lengths, scope):
    for line in lines:
        print(line)
    print("chain lengths: " + " ".join(str(length) for length in lengths))
    for problem in problems:
        print(f"error: {problem}")
    longest = max(lengths, default=0)
    shortest = min(lengths, default=0)
    ratio = longest / shortest if shortest else float("inf")
    passed = not problems and lengths and longest <= CHAIN_LIMIT and ratio <= CHAIN_BALANCE
    print(f"{'PASS' if passed else 'FAIL'} check_chains: {scope}, {len(lengths)} chains, {shortest} to {longest} flops "
          f"(limit {CHAIN_LIMIT}), longest/shortest {ratio:.3f} (limit {CHAIN_BALANCE:.2f}), {len(problems)} errors")
    sys.exit(0 if passed else 1)


main()
