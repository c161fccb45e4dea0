import argparse
import fnmatch
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
PARTITIONS = 4
BENCHES = {"tia_channel": ("scan_capture_channel_tb", 8, 115),     # bench, scan ports, held input bits
           "tia_top": ("scan_capture_top_tb", 35, 120)}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
CHAIN_CELLS = {"sg13g2_buf_": ("A", "X", 0), "sg13g2_dlygate4sd": ("A", "X", 0), "sg13g2_inv_": ("A", "Y", 1)}
UNSCANNED = {"u_scan_ctrl.phase0*": "shift clock divider", "u_scan_ctrl.phase1*": "shift clock divider",
             "u_scan_ctrl.phase_marker*": "scan_phase flop, clocked by clk_shift0 itself",
             "u_scan_ctrl.u_test_sync.*": "test_mode synchronizer of the divider"}
SRAM_OUTPUTS = ("A_DOUT", "B_DOUT")
TIMEOUT = 1800
LISTED = 20                     # names printed of each list, the rest go to the work folder


def fail(message):
    print(f"FAIL scan_capture_sim: {message}")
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


def run_together(jobs, timeout=TIMEOUT):
    """Run (command, log) pairs at the same time, and fail on the first that fails."""
    started = []
    for command, log in jobs:
        output = open(log, "w")
        started.append((subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                         env=dict(os.environ, TMPDIR="/tmp")), output, command, log))
    deadline = time.time() + timeout
    failed = None
    for process, output, command, log in started:
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            failed = failed or f"{command[0]} timed out after {timeout} s, see {log}"
        else:
            if process.returncode != 0:
                failed = failed or f"{command[0]} returned {process.returncode}, see {log}"
        output.close()
    if failed:
        for process, _, _, _ in started:
            if process.poll() is None:
                process.kill()
        fail(failed)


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


def listing(title, entries, path):
    """Print a list of names with their reasons, the first few in the log and all of them in a file."""
    path.write_text("".join(f"{name} {reason}\n" for name, reason in entries))
    if not entries:
        return
    print(f"{title}: {len(entries)}, all in {path}")
    for name, reason in entries[:LISTED]:
        print(f"  {name}: {reason}")
    if len(entries) > LISTED:
        print(f"  ... {len(entries) - LISTED} more")


class Design:
    """The flattened netlist of a level, read through Yosys, as cells and the bits that join them."""

    def __init__(self, sources, top, work, name):
        graph = work / f"{name}.json"
        script = work / f"{name}_flatten.ys"
        script.write_text(f"read_liberty -lib {CELL_LIBERTY}\n"
                          + "".join(f"read_liberty -lib {SRAM_LIBERTY / f'{sram}_typ_1p20V_25C.lib'}\n" for sram in SRAMS)
                          + "".join(f"read_verilog {pathlib.Path(source).resolve()}\n" for source in sources)
                          + f"hierarchy -check -top {top}\nsetattr -mod -unset keep_hierarchy\n"
                          f"flatten -noscopeinfo -separator /\nhierarchy -top {top}\n"
                          f"write_json {graph}\n")
        run(["yosys", "-q", "-s", str(script)], work / f"{name}_flatten.log")
        module = json.loads(graph.read_text())["modules"][top]
        self.ports = {port: entry["bits"] for port, entry in module["ports"].items()}
        self.cells = module["cells"]
        self.loads = {}
        for cell, entry in self.cells.items():
            if not entry.get("port_directions"):
                fail(f"{name}: cell {cell} of type {entry['type']} has no port directions")
            for pin, bits in entry["connections"].items():
                if entry["port_directions"][pin] != "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads.setdefault(bit, []).append((cell, pin))

    def flops(self, types):
        return {cell: entry for cell, entry in self.cells.items() if entry["type"] in types}

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def outputs(self, cell):
        entry = self.cells[cell]
        return [bit for pin, bits in entry["connections"].items() if entry["port_directions"][pin] == "output"
                for bit in bits if isinstance(bit, int)]


# CHAINS IN THE FINAL NETLIST
def chain_step(design, bit, scan_out):
    """The flops (by SCD) and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out:
            found.append(("out", scan_out.index(net), inverted))
        for cell, pin in design.loads.get(net, []):
            kind = design.cells[cell]["type"]
            if kind in SCAN_FLOPS and pin == "SCD":
                found.append(("flop", cell, inverted))
                continue
            for prefix, (source, sink, inverts) in CHAIN_CELLS.items():
                if kind.startswith(prefix) and pin == source and design.pin(cell, sink) is not None:
                    pending.append((design.pin(cell, sink), inverted ^ inverts))
    return found


def trace_chains(design, chains):
    """Each chain as its flops in shift order, each with the inversions ahead of it, and the
    inversions between the last flop and scan_out."""
    scan_in = design.ports.get("scan_in", [])
    scan_out = design.ports.get("scan_out", [])
    if len(scan_in) != chains or len(scan_out) != chains:
        fail(f"the netlist has {len(scan_in)} scan_in and {len(scan_out)} scan_out bits, the bench {chains}")
    traced = []
    on_chain = set()
    for chain in range(chains):
        flops = []
        bit = scan_in[chain]
        while True:
            found = chain_step(design, bit, scan_out)
            if len(found) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                fail(f"chain {chain} continues to {len(found)} places after {where}: {found[:4]}")
            kind, target, inverted = found[0]
            if kind == "out":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                traced.append((flops, inverted))
                break
            if target in on_chain:
                fail(f"chain {chain} meets {target} a second time")
            on_chain.add(target)
            flops.append((target, inverted))
            bit = design.pin(target, "Q")
            if bit is None:
                fail(f"chain {chain}: {target} has no Q net")
    return traced


# FLOPS BEHIND THE SRAMS
def sram_cone(design):
    """The flops whose data, clock or reset an SRAM output reaches without a flop between,
    with the SRAM pin that reaches each."""
    masked = {}
    for sram, entry in design.cells.items():
        if entry["type"] not in SRAMS:
            continue
        for port in SRAM_OUTPUTS:
            pending = [bit for bit in entry["connections"].get(port, []) if isinstance(bit, int)]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for cell, _ in design.loads.get(net, []):
                    kind = design.cells[cell]["type"]
                    if kind in PLAIN_FLOPS or kind in SCAN_FLOPS:
                        masked.setdefault(cell, f"{sram}/{port}")
                    elif kind not in SRAMS:
                        pending.extend(design.outputs(cell))
    return masked


def main():
    parser = argparse.ArgumentParser(description="Shift random states into every scan chain of a final netlist, "
                                     "capture once and shift out, against the netlist before scan insertion.")
    parser.add_argument("--level", choices=list(BENCHES), required=True)
    parser.add_argument("--channel", required=True, help="final tia_channel netlist (.v) or database (.odb)")
    parser.add_argument("--channel-reference", required=True, help="tia_channel netlist before scan insertion")
    parser.add_argument("--channel-report", required=True, help="scan_chains.rpt of the partition's flow")
    parser.add_argument("--top", help="final tia_top netlist or database")
    parser.add_argument("--top-reference", help="tia_top netlist before scan insertion")
    parser.add_argument("--top-report", help="scan_chains.rpt of the top's flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench, chains, input_bits = BENCHES[arguments.level]
    chip = arguments.level == "tia_top"

    # EXPECTED LENGTHS
    channel_lengths = read_report(arguments.channel_report)
    lengths = [channel_lengths[chain] for chain in sorted(channel_lengths)]
    if chip:
        if not (arguments.top and arguments.top_reference and arguments.top_report):
            fail("the top needs --top, --top-reference and --top-report")
        top_lengths = read_report(arguments.top_report)
        lengths = lengths * PARTITIONS
        own = [chain for chain in sorted(top_lengths) if chain >= len(lengths)]
        if not own:
            fail(f"{arguments.top_report} gives none of the top's own chains")
        lengths += [top_lengths[chain] for chain in own]
    if len(lengths) != chains:
        fail(f"the reports give {len(lengths)} chains, the bench has {chains}")

    # NETLISTS
    finals = [netlist(arguments.channel, work, "tia_channel")]
    references = [pathlib.Path(arguments.channel_reference)]
    if chip:
        finals.append(netlist(arguments.top, work, "tia_top"))
        references.append(pathlib.Path(arguments.top_reference))
    for source in references:
        if not source.is_file():
            fail(f"{source} not found")
    final = Design(finals, arguments.level, work, "final")
    reference = Design(references, arguments.level, work, "reference")

    # CHAINS
    traced = trace_chains(final, chains)
    for chain, ((flops, _), length) in enumerate(zip(traced, lengths)):
        if len(flops) != length:
            fail(f"chain {chain} has {len(flops)} flops in the netlist, {length} in the report")
    steps_in = max(lengths)

    # FLOPS THAT ARE NOT COMPARED
    reference_flops = reference.flops(PLAIN_FLOPS | SCAN_FLOPS)
    unknown_types = sorted({entry["type"] for entry in reference.cells.values()
                            if re.match(r"sg13g2_(s?df|dl[hl])", entry["type"])} - PLAIN_FLOPS)
    if unknown_types:
        fail(f"the reference holds sequential cells without a model: {unknown_types}")
    chained = {flop for flops, _ in traced for flop, _ in flops}
    masked = sram_cone(reference)
    final_masked = sram_cone(final)
    masked_entries = [(flop, f"{masked[flop]} reaches it") for flop in sorted(chained & set(masked))]
    unmatched = [(flop, "no flop of this name in the reference")
                 for flop in sorted(chained - set(reference_flops))]
    off_chain = []
    for flop in sorted(set(final.flops(PLAIN_FLOPS | SCAN_FLOPS)) - chained):
        reasons = [reason for pattern, reason in UNSCANNED.items() if fnmatch.fnmatchcase(flop, pattern)]
        off_chain.append((flop, f"not on a chain, {reasons[0]}" if reasons else "not on a chain"))
    reference_only = [(flop, "in the reference only") for flop in sorted(set(reference_flops) - chained)
                      if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in UNSCANNED)]
    cone_only = [(flop, f"{final_masked[flop]} reaches it in the final netlist only")
                 for flop in sorted(set(final_masked) - set(masked))]

    # PATTERNS
    # Bit 0 of a $readmemb word is its last character.
    generator = random.Random(arguments.seed)
    capture = steps_in
    steps = capture + 1 + steps_in
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(steps)]
    held = [generator.randint(0, 1) for _ in range(input_bits)]
    patterns = work / "patterns.txt"
    inputs = work / "inputs.txt"
    patterns.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    inputs.write_text("".join(str(bit) for bit in held) + "\n")

    # LOADED STATE
    # Cycle n shifts the bit of step n into the first flop, so after the load the flop at
    # position p holds the bit of step capture - 1 - p, with the inversions up to it.
    loaded = {}
    for chain, (flops, _) in enumerate(traced):
        inverted = 0
        for position, (flop, inverts) in enumerate(flops):
            inverted ^= inverts
            loaded[flop] = pattern[capture - 1 - position][chain] ^ inverted

    # REFERENCE STATE
    # Two tasks for the reference bench: one deposits the loaded state into every flop that is
    # on a chain, the other records those flops after the capture.
    def hierarchical(flop):
        parts = [part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} " for part in flop.split("/")]
        return "dut." + ".".join(parts) + ".state"

    recorded = sorted(flop for flop in loaded if flop in reference_flops)
    (work / "scan_reference_state.svh").write_text(
        "string  state_name;\ninteger state_file;\n\ntask deposit_state;\n  begin\n"
        + "".join(f"    {hierarchical(flop)} = 1'b{loaded[flop]};\n" for flop in recorded)
        + "  end\nendtask\n\ntask record_state;\n  begin\n"
        "    if (!$value$plusargs(\"state=%s\", state_name)) begin\n"
        "      $fatal(1, \"scan reference: +state is needed\");\n    end\n"
        "    state_file = $fopen(state_name, \"w\");\n"
        + "".join(f"    $fwrite(state_file, \"%b\\n\", {hierarchical(flop)});\n" for flop in recorded)
        + "    $fclose(state_file);\n  end\nendtask\n")

    # MODELS
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}; "
         f"write_verilog -noattr {cells}"], work / "cells.log")
    reference_cells = work / "reference_cells.v"
    reference_cells.write_text(re.sub(r"module (\w+)\(.*?endmodule\n",
                                      lambda found: "" if found.group(1) in PLAIN_FLOPS else found.group(0),
                                      cells.read_text(), flags=re.S))
    common = [ROOT / f"tb/scan/{bench}.sv", ROOT / "tb/scan/sg13g2_slgcp_1.v"]
    final_sources = common + finals + [cells] + [SRAM_MODELS / f"{name}.v" for name in SRAMS] \
        + [SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    reference_sources = common + references + [reference_cells, ROOT / "tb/scan/scan_reference_flops.sv",
                                               ROOT / "tb/scan/scan_reference_srams.sv"]
    for source in final_sources + reference_sources:
        if not pathlib.Path(source).is_file():
            fail(f"{source} not found")

    # SIMULATION
    # The final netlist runs in Verilator, with its C++ compiled without optimisation, which
    # takes a fifth of the time. The reference runs in Icarus, four-state, beside it, and only
    # for the cycles around the capture, since its flops take the loaded state directly.
    jobs = str(max(1, arguments.threads - 1))
    program = work / "reference.vvp"
    run_together([(["verilator", "--binary", "-j", jobs, "--build-jobs", jobs, "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-DFUNCTIONAL", "--top-module", bench, "-MAKEFLAGS", "OPT_FAST=-O0",
                    "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0", "-Mdir", str(work / "final_obj"),
                    "-o", "simulation"] + [str(source) for source in final_sources], work / "final_build.log"),
                   (["iverilog", "-g2012", "-DSCAN_REFERENCE", "-I", str(work), "-o", str(program), "-s", bench]
                    + [str(source) for source in reference_sources], work / "reference_build.log")])
    results = work / "results.txt"
    state = work / "reference_state.txt"
    for path in (results, state):
        path.unlink(missing_ok=True)
    plusargs = [f"+patterns={patterns}", f"+inputs={inputs}"]
    run_together([([str(work / "final_obj/simulation"), f"+results={results}", f"+steps={steps}",
                    f"+capture={capture}"] + plusargs, work / "final_run.log"),
                  (["vvp", "-n", str(program), f"+results={work / 'reference_results.txt'}", f"+state={state}",
                    "+steps=4", "+capture=2"] + plusargs, work / "reference_run.log")])

    # RESULTS
    if not results.is_file():
        fail(f"no results from the final netlist, see {work / 'final_run.log'}")
    rows = results.read_text().split()
    if len(rows) != steps or any(len(row) != chains or set(row) - set("01") for row in rows):
        fail(f"{len(rows)} of {steps} result rows, or unknown bits, see {results}")
    outputs = [[int(row[chains - 1 - chain]) for chain in range(chains)] for row in rows]
    if not state.is_file():
        fail(f"no state from the reference, see {work / 'reference_run.log'}")
    values = state.read_text().split()
    if len(values) != len(recorded):
        fail(f"the reference recorded {len(values)} of {len(recorded)} flops, see {state}")
    captured_reference = dict(zip(recorded, values))

    # COMPARISON
    # A flop at position p leaves the chain at step capture + length - p, with the inversions
    # behind it.
    failed = []
    shift_errors = []
    compared = 0
    changed = 0
    for chain, ((flops, out_inverted), length) in enumerate(zip(traced, lengths)):
        through = sum(inverts for _, inverts in flops) + out_inverted
        for step in range(length, capture + 1):
            if outputs[step][chain] != pattern[step - length][chain] ^ (through & 1):
                shift_errors.append(f"chain {chain}: load bit of step {step - length} comes out wrong")
                break
        after = [0] * (length + 1)
        after[length] = out_inverted
        for position in range(length - 1, -1, -1):
            after[position] = after[position + 1] ^ (flops[position + 1][1] if position + 1 < length else 0)
        wrong = []
        for position, (flop, _) in enumerate(flops):
            if flop in masked or flop not in reference_flops:
                continue
            seen = outputs[capture + length - position][chain] ^ after[position]
            compared += 1
            if captured_reference[flop] not in ("0", "1"):
                wrong.append(f"{flop} captured {seen}, reference unknown ({captured_reference[flop]})")
                continue
            expected = int(captured_reference[flop])
            changed += expected != loaded[flop]
            if seen != expected:
                wrong.append(f"{flop} captured {seen}, reference {expected}")
        if wrong:
            failed.append(f"chain {chain}: {len(wrong)} mismatches, first {wrong[0]}")
            (work / f"mismatches_{chain}.txt").write_text("\n".join(wrong) + "\n")
        print(f"chain {chain}: {length} flops, {len(wrong)} mismatches")

    # REPORT
    unknown = sum(1 for flop, _ in masked_entries if captured_reference.get(flop) not in ("0", "1"))
    print(f"masked: {len(masked_entries)} flops behind an SRAM output, which is unknown in capture; "
          f"the four-state reference gives an unknown value for {unknown} of them")
    by_sram = {}
    for flop, reason in masked_entries:
        by_sram[reason] = by_sram.get(reason, 0) + 1
    for reason, count in sorted(by_sram.items()):
        print(f"  {count} flops: {reason}")
    (work / "masked.txt").write_text("".join(f"{flop} {reason}\n" for flop, reason in masked_entries))
    listing("not compared", unmatched + off_chain, work / "not_compared.txt")
    listing("reference flops on no chain", reference_only, work / "reference_only.txt")
    listing("flops that an SRAM output reaches in the final netlist only", cone_only, work / "cone_only.txt")
    for line in shift_errors + failed:
        print(f"error: {line}")
    if unmatched or reference_only or any(reason == "not on a chain" for _, reason in off_chain):
        failed.append("flops that cannot be compared")

    verdict = "PASS" if not failed and not shift_errors else "FAIL"
    print(f"{verdict} scan_capture_sim: {arguments.level}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{compared} flops compared ({changed} changed in capture), {len(masked_entries)} masked, "
          f"{sum(1 for line in failed if 'mismatches' in line)} chains with mismatches, "
          f"seed {arguments.seed}, {time.time() - started:.0f} s, " + " and ".join(str(path) for path in finals))
    sys.exit(0 if verdict == "PASS" else 1)


main()
