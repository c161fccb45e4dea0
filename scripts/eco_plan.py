"""Functional ECO plan: the registers whose next state the patched RTL changes, and their cones."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 512                      # random patterns, evaluated as one integer a net
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(path):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if close < 0:
                raise SystemExit(f"eco plan: unterminated cell {name} in {path}")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body))
        inputs = []
        outputs = {}
        clocks = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
                if re.search(r'\bclock\s*:\s*"?true"?', pin_body[:pin_body.find("timing") if "timing" in pin_body else 2000]):
                    clocks.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body[:pin_body.find("timing") if "timing" in pin_body else 2000])
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = {"inputs": inputs, "outputs": outputs, "clocks": clocks, "sequential": sequential}
    if not cells:
        raise SystemExit(f"eco plan: no cells read from {path}")
    return cells


def parse_function(text):
    """A Liberty function as a tree: ("pin", name), ("const", 0 or 1), ("not", x), (op, x, y)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise SystemExit(f"eco plan: unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise SystemExit(f"eco plan: cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and (peek() in "*&" or peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_01]", peek())):
            if peek() in "*&":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() is not None and peek() in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise SystemExit(f"eco plan: cannot read the function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


# NETLIST
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")


def strip(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        body = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\(.*?^endmodule", text, re.S | re.M)
        if not body:
            raise SystemExit(f"eco plan: no module {top} in {path}")
        # Attributes carry source paths, which differ between the trees.
        self.modules = {strip(m.group(1)): re.sub(r"\(\*.*?\*\)", "", m.group(0)) for m in
                        re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M)}
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.assigns = []
        statements = re.sub(r"\(\*.*?\*\)", "", body.group(0)).split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = strip(name)
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.bits(left), self.bits(right)))
                continue
            cell = re.match(r"^(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise SystemExit(f"eco plan: cannot read the statement '{statement[:120]}' in {path}")
            master, name, connections = cell.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin.group(1)] = self.bits(pin.group(2))
            self.cells[strip(name)] = (strip(master), pins)

    def bits(self, text):
        """The nets of an expression, most significant first; constants as '0' and '1'."""
        result = []
        for token in TOKEN.findall(text):
            if token in "{},":
                continue
            constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
                value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
                result.extend("1" if value >> i & 1 else "0" for i in range(width - 1, -1, -1))
                continue
            if token.startswith("\\"):
                result.append(token[1:])
                continue
            select = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
            if select:
                name, high = select.group(1), int(select.group(2))
                low = int(select.group(3)) if select.group(3) is not None else high
                step = -1 if high >= low else 1
                result.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                continue
            if token in self.ranges:
                high, low = self.ranges[token]
                step = -1 if high >= low else 1
                result.extend(f"{token}[{i}]" for i in range(high, low + step, step))
            else:
                result.append(token)
        return result

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def pin_bits(pin, nets):
    """Bit names of a cell pin: the pin itself for one net, pin[i] for a bus."""
    if len(nets) == 1:
        return [pin]
    return [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]


class Graph:
    """Drivers, leaves and endpoints of one netlist's top module."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.endpoints = {}
        self.sequential = set()
        for name, kind in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if kind == "input":
                    self.driver[bit] = ("leaf", f"port:{bit}")
                elif kind == "output":
                    self.endpoints[f"port:{bit}"] = self.resolve(bit)
        for name, (master, pins) in netlist.cells.items():
            cell = liberty.get(master)
            if cell is None or cell["sequential"]:
                self.sequential.add(name)
                outputs = cell["outputs"].keys() if cell else None
                for pin, nets in pins.items():
                    is_output = (pin in outputs) if cell else (pin in BLACKBOX_OUTPUTS.get(master, ()))
                    if cell is None and master not in BLACKBOX_OUTPUTS:
                        raise SystemExit(f"eco plan: no Liberty cell and no port directions for {master} ({name})")
                    for bit, net in zip(pin_bits(pin, nets), nets):
                        if is_output:
                            self.driver[net] = ("leaf", f"{name}/{bit}")
                        else:
                            self.endpoints[f"{name}/{bit}"] = net
            else:
                for pin, nets in pins.items():
                    if pin in cell["outputs"]:
                        self.driver[nets[0]] = ("cell", name, pin)
        for key, net in list(self.endpoints.items()):
            self.endpoints[key] = self.resolve(net)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def value(self, net, leaves, memo):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        if net == "0":
            return 0
        if net == "1":
            return MASK
        driver = self.driver.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "leaf":
            result = leaves(driver[1])
        else:
            _, name, pin = driver
            master, pins = self.netlist.cells[name]
            cell = self.liberty[master]
            function = cell["outputs"][pin]
            if function is None:
                raise SystemExit(f"eco plan: output {pin} of {master} has no function")
            values = {input_pin: self.value(pins[input_pin][0], leaves, memo) for input_pin in cell["inputs"] if input_pin in pins}
            result = evaluate(FUNCTIONS.setdefault(function, parse_function(function)), values)
        memo[net] = result
        return result

    def define(self, net, prefix, leaf_symbol, lines, done):
        """SMT-LIB definitions of a net and everything behind it; returns its symbol."""
        net = self.resolve(net)
        if net == "0":
            return "false"
        if net == "1":
            return "true"
        if net in done:
            return done[net]
        driver = self.driver.get(net)
        if driver is None:
            symbol = "false"
        elif driver[0] == "leaf":
            symbol = leaf_symbol(driver[1])
        else:
            _, name, pin = driver
            master, pins = self.netlist.cells[name]
            cell = self.liberty[master]
            names = {input_pin: self.define(pins[input_pin][0], prefix, leaf_symbol, lines, done)
                     for input_pin in cell["inputs"] if input_pin in pins}
            symbol = f"{prefix}{len(done)}"
            tree = FUNCTIONS.setdefault(cell["outputs"][pin], parse_function(cell["outputs"][pin]))
            lines.append(f"(define-fun {symbol} () Bool {smt(tree, names)})")
        done[net] = symbol
        return symbol

    def cone(self, net, cells):
        """The combinational cells behind a net, added to cells in the order that builds them."""
        net = self.resolve(net)
        driver = self.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in cells:
            return
        master, pins = self.netlist.cells[driver[1]]
        for pin in self.liberty[master]["inputs"]:
            if pin in pins:
                self.cone(pins[pin][0], cells)
        cells[driver[1]] = None


FUNCTIONS = {}
# Output pins of the blocks that the top's netlist holds as black boxes.
BLACKBOX_OUTPUTS = {}


def db_name(name):
    """Instance and net names as the database holds them: brackets are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def reference(graph, net):
    """How the stage finds a net of the patched netlist in the database."""
    net = graph.resolve(net)
    if net in ("0", "1"):
        return {"kind": "constant", "value": int(net)}
    driver = graph.driver.get(net)
    if driver is None:
        raise SystemExit(f"eco plan: net {net} of the patched netlist has no driver")
    if driver[0] == "cell":
        return {"kind": "cell", "net": db_name(f"eco_net_{net}")}
    key = driver[1]
    if key.startswith("port:"):
        return {"kind": "port", "name": key[5:]}
    instance, pin = key.split("/", 1)
    return {"kind": "leaf", "instance": db_name(instance), "pin": pin}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the released layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="tia_top")
    parser.add_argument("--blackbox", action="append", default=[], help="MODULE=OUTPUT,OUTPUT,...")
    parser.add_argument("--scan-master", required=True, help="flop that the flow's scan swap puts in place of a plain one")
    parser.add_argument("--plain-masters", required=True, help="comma-separated flops that the scan swap replaces")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="z3's limit for one endpoint")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    for entry in arguments.blackbox:
        module, outputs = entry.split("=", 1)
        BLACKBOX_OUTPUTS[module] = set(outputs.split(","))

    old_netlist = Netlist(arguments.old, arguments.top)
    new_netlist = Netlist(arguments.new, arguments.top)
    # Kept submodules enter the top as black boxes, so they must be unchanged.
    for name, text in new_netlist.modules.items():
        if name == arguments.top:
            continue
        if old_netlist.modules.get(name) != text:
            raise SystemExit(f"eco plan: module {name} differs between the netlists, and this stage patches only {arguments.top}")
        BLACKBOX_OUTPUTS.setdefault(name, set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?\\?(\S+);", text, re.M)))
    old = Graph(old_netlist, liberty)
    new = Graph(new_netlist, liberty)

    # COMPARE
    # Both netlists get the same random value at each leaf of the same name, so an endpoint
    # whose function is unchanged gives the same value in both.
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = random.Random(key).getrandbits(WIDTH)
        return leaf_values[key]

    old_memo, new_memo = {}, {}
    changed, added, removed, alike = [], [], [], []
    for key, net in sorted(new.endpoints.items()):
        if key not in old.endpoints:
            added.append(key)
        elif new.value(net, leaves, new_memo) != old.value(old.endpoints[key], leaves, old_memo):
            changed.append(key)
        else:
            alike.append(key)

    # Random patterns miss a difference that needs many leaves at once, so every endpoint that
    # they find alike is proved alike by z3, one query an endpoint.
    symbols = {}

    def leaf_symbol(key):
        if key not in symbols:
            symbols[key] = f"leaf{len(symbols)}"
        return symbols[key]

    lines, old_done, new_done, queries = [], {}, {}, []
    for key in alike:
        queries.append((key, old.define(old.endpoints[key], "old", leaf_symbol, lines, old_done),
                        new.define(new.endpoints[key], "new", leaf_symbol, lines, new_done)))
    script = [f"(set-option :timeout {arguments.timeout_ms})"]
    script += [f"(declare-const {symbol} Bool)" for symbol in symbols.values()]
    script += lines
    for key, old_symbol, new_symbol in queries:
        script.append(f"(push 1)(assert (distinct {old_symbol} {new_symbol}))(check-sat)(pop 1)")
    smt_path = arguments.output + ".smt2"
    open(smt_path, "w").write("\n".join(script) + "\n")
    answer = subprocess.run(["z3", "-smt2", smt_path], capture_output=True, text=True)
    verdicts = answer.stdout.split()
    if answer.returncode != 0 or len(verdicts) != len(queries):
        raise SystemExit(f"eco plan: z3 gave {len(verdicts)} answers for {len(queries)} queries "
                         f"(exit {answer.returncode}): {answer.stderr[:400]} {answer.stdout[-400:]}")
    for (key, _, _), verdict in zip(queries, verdicts):
        if verdict == "sat":
            changed.append(key)
        elif verdict != "unsat":
            raise SystemExit(f"eco plan: z3 answered {verdict} for {key}, so its change is undecided")
    changed.sort()
    print(f"eco plan: {len(queries)} endpoints alike under random patterns, "
          f"{sum(v == 'sat' for v in verdicts)} of them changed by z3")
    removed = sorted(key for key in old.endpoints if key not in new.endpoints)
    new_sequential = sorted(new.sequential - old.sequential)
    removed_sequential = sorted(old.sequential - new.sequential)
    if any(not key.split("/")[0] in new_sequential and key in added for key in added):
        stray = [key for key in added if key.split("/")[0] not in new_sequential]
        if stray:
            raise SystemExit(f"eco plan: new endpoints on cells that both netlists hold: {stray}")

    # CLOCKS
    # A new flop joins the clock tree of a flop that the start holds on the same clock net,
    # so its clock pin gets no cone. A changed clock of a held flop is not patched here.
    def clock_pin(key):
        instance, pin = key.split("/", 1)
        cell = liberty.get(new_netlist.cells[instance][0]) if instance in new_netlist.cells else None
        return cell is not None and pin in cell["clocks"]

    for key in changed:
        if not key.startswith("port:") and clock_pin(key):
            raise SystemExit(f"eco plan: the clock of {key} changed, which this stage does not patch")
    clock_of = {}
    for key in added:
        if clock_pin(key):
            net = new.resolve(new.endpoints[key])
            instance = key.split("/", 1)[0]
            siblings = sorted(other for other, other_net in old.endpoints.items()
                              if other_net == old.resolve(net) and clock_pin(other) and other.split("/")[0] in new_netlist.cells)
            if not siblings:
                raise SystemExit(f"eco plan: no flop of the start shares the clock net {net} of {key}")
            # The flop with the longest common name, a neighbour in the RTL, is likely placed near.
            def shared(other):
                return len(os.path.commonprefix([other, key]))
            clock_of[key] = max(siblings, key=lambda other: (shared(other), other))
    added = [key for key in added if key not in clock_of]

    # CONES
    targets = changed + added
    cells = {}
    for key in targets:
        new.cone(new.endpoints[key], cells)
    plan = {
        "changed_endpoints": changed,
        "new_endpoints": added,
        "removed_endpoints": removed,
        "new_sequential": [],
        "removed_sequential": removed_sequential,
        "cells": [],
        "connections": [],
    }
    plain = arguments.plain_masters.split(",")
    for name in new_sequential:
        master, pins = new_netlist.cells[name]
        plan["new_sequential"].append({
            "name": db_name(name),
            "master": arguments.scan_master if master in plain else master,
            "netlist_master": master,
        })
    for name in cells:
        master, pins = new_netlist.cells[name]
        cell = liberty[master]
        entry = {"name": db_name(f"eco_{name.strip('_')}"), "master": master, "inputs": {}, "outputs": {}}
        for pin, nets in pins.items():
            if pin in cell["outputs"]:
                entry["outputs"][pin] = db_name(f"eco_net_{new.resolve(nets[0])}")
            else:
                entry["inputs"][pin] = reference(new, nets[0])
        plan["cells"].append(entry)
    for key in targets:
        if key.startswith("port:"):
            plan["connections"].append({"port": key[5:], "source": reference(new, new.endpoints[key])})
        else:
            instance, pin = key.split("/", 1)
            plan["connections"].append({"instance": db_name(instance), "pin": pin, "source": reference(new, new.endpoints[key])})

    for key, sibling in sorted(clock_of.items()):
        instance, pin = key.split("/", 1)
        like, like_pin = sibling.split("/", 1)
        plan["connections"].append({"instance": db_name(instance), "pin": pin,
                                    "source": {"kind": "clock", "instance": db_name(like), "pin": like_pin}})

    json.dump(plan, open(arguments.output, "w"), indent=1)
    print(f"eco plan: {len(changed)} endpoints changed, {len(added)} new, {len(removed)} removed; "
          f"{len(new_sequential)} flops added, {len(removed_sequential)} removed; {len(cells)} cells in the new cones")
    for key in changed:
        print(f"eco plan: changed {key}")
    for key in added:
        print(f"eco plan: new {key}")
    for key, sibling in sorted(clock_of.items()):
        print(f"eco plan: new {key} on the clock net of {sibling}")
    for key in removed:
        print(f"eco plan: removed {key}")


if __name__ == "__main__":
    main()
