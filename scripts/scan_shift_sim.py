import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
PARTITIONS = 4
BENCH_CHAINS = {"tia_channel": 8, "tia_top": 35}   # scan ports of each bench
EXTRA_STEPS = 128               # bits compared on every chain beyond its length
TIMEOUT = 1800


def fail(message):
    print(f"FAIL scan_shift_sim: {message}")
    sys.exit(1)


def run(command, log, timeout=TIMEOUT):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} returned {result.returncode}, see {log}")


def read_report(path):
    if not pathlib.Path(path).is_file():
        fail(f"{path} not found")
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+) length (\d+)", line)
        if not found:
            fail(f"{path}: unparsed line '{line}'")
        lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        fail(f"{path}: no chains")
    return lengths


def netlist(path, work, name):
    """A Verilog netlist, written from the database first when a database is given."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} not found")
    if path.suffix != ".odb":
        return path
    written = work / f"{name}.v"
    script = work / f"{name}_write_verilog.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / f"{name}_write_verilog.log")
    return written


def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["tia_channel", "tia_top"], required=True)
    parser.add_argument("--channel", required=True, help="tia_channel netlist (.v) or database (.odb)")
    parser.add_argument("--channel-report", required=True, help="scan_chains.rpt of the partition's flow")
    parser.add_argument("--top", help="tia_top netlist or database")
    parser.add_argument("--top-report", help="scan_chains.rpt of the top's flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # EXPECTED LENGTHS
    channel_lengths = read_report(arguments.channel_report)
    if arguments.level == "tia_channel":
        lengths = [channel_lengths[chain] for chain in sorted(channel_lengths)]
    else:
        if not (arguments.top and arguments.top_report):
            fail("the top needs --top and --top-report")
        if not pathlib.Path(arguments.top_report).is_file():
            fail(f"{arguments.top_report} not found")
        top_lengths = read_report(arguments.top_report)
        lengths = [channel_lengths[chain] for _ in range(PARTITIONS) for chain in sorted(channel_lengths)]
        own = [chain for chain in sorted(top_lengths) if chain >= len(lengths)]
        if not own:
            fail(f"{arguments.top_report} gives none of the top's own chains")
        lengths += [top_lengths[chain] for chain in own]

    if len(lengths) != BENCH_CHAINS[arguments.level]:
        fail(f"the reports give {len(lengths)} chains, the bench has {BENCH_CHAINS[arguments.level]}")

    # NETLISTS AND MODELS
    netlists = [netlist(arguments.channel, work, "tia_channel")]
    if arguments.level == "tia_top":
        netlists.append(netlist(arguments.top, work, "tia_top"))
    sources = list(netlists)
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}; "
         f"write_verilog -noattr {cells}"], work / "cells.log")
    sources += [cells, ROOT / "tb/scan/sg13g2_slgcp_1.v"]
    sources += [SRAM_MODELS / f"{name}.v" for name in SRAMS]
    sources.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    bench = "scan_shift_channel_tb" if arguments.level == "tia_channel" else "scan_shift_top_tb"
    sources.insert(0, ROOT / f"tb/scan/{bench}.sv")
    for source in sources:
        if not pathlib.Path(source).is_file():
            fail(f"{source} not found")

    # PATTERNS
    chains = len(lengths)
    steps = max(lengths) + EXTRA_STEPS
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(steps)]
    patterns = work / "patterns.txt"
    results = work / "results.txt"
    # Bit 0 of a $readmemb word is its last character.
    patterns.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    results.unlink(missing_ok=True)

    # SIMULATION
    program = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", bench] + [str(source) for source in sources],
        work / "iverilog.log")
    run(["vvp", "-n", str(program), f"+patterns={patterns}", f"+results={results}", f"+steps={steps}"],
        work / "vvp.log")
    if not results.is_file():
        fail(f"no results from the simulation, see {work / 'vvp.log'}")
    rows = results.read_text().split()
    if len(rows) != steps or any(len(row) != chains for row in rows):
        fail(f"{len(rows)} of {steps} result rows, see {results}")
    outputs = [[row[chains - 1 - chain] for chain in range(chains)] for row in rows]

    # COMPARISON
    # A chain of L flops returns the bit of step n at step n + L.
    failed = []
    for chain, length in enumerate(lengths):
        sent = [str(pattern[step][chain]) for step in range(steps)]
        seen = [outputs[step][chain] for step in range(steps)]
        if seen[length:] == sent[:steps - length]:
            continue
        delays = [delay for delay in range(1, steps - EXTRA_STEPS // 2) if seen[delay:] == sent[:steps - delay]]
        inverted = [delay for delay in range(1, steps - EXTRA_STEPS // 2)
                    if seen[delay:] == [str(1 - int(bit)) for bit in sent[:steps - delay]]]
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        failed.append(f"chain {chain}: expected after {length} shifts, "
                      + (f"comes out after {delays[0]}" if delays else
                         f"comes out inverted after {inverted[0]}" if inverted else
                         f"no match ({unknown} unknown bits)"))
    for line in failed:
        print(f"error: {line}")
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} scan_shift_sim: {arguments.level}, {chains - len(failed)} of {chains} chains shift "
          f"{steps} random bits through {min(lengths)} to {max(lengths)} flops, "
          + " and ".join(str(path) for path in netlists))
    sys.exit(0 if not failed else 1)


main()
