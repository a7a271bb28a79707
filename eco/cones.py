#!/usr/bin/env python3
# eco/cones.py OLD.v NEW.v LIBERTY... --tcl PATCH.tcl --report REPORT.txt
#
# A root is the data input of a flip-flop, the enable of a clock gate, an input of a macro or
# an output port. Both netlists are simulated on the same random values of their leaves
# (register and macro outputs, input ports and constants), which needs the registers to keep
# their names. Roots whose values differ have changed, and their cones in NEW are written as
# a patch for the layout database.

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
ROOT_PINS = {"D", "GATE", "RESET_B", "SET_B"}
SKIP_PINS = {"CLK", "CLK_N", "GATE_N", "SCE", "SCD"}


def read_liberty(paths):
    outputs = defaultdict(set)
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|clock_gating_integrated_cell|statetable)\b', line) and cell:
                    sequential.add(cell)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, functions, sequential


PATTERNS = 1024
BIASES = (1, 1, 1, 2, 5, -2, -5, 10)
MASK = (1 << (PATTERNS * len(BIASES))) - 1


def leaf_pattern(leaf):
    """Random bits for one leaf, in blocks with more ones or more zeros than even, so
    that wide AND and OR terms of a change are seen."""
    if leaf[0] == "constant":
        return MASK if leaf[1].endswith("1") else 0
    generator = random.Random(repr(leaf))
    pattern = 0
    for bias in BIASES:
        block = generator.getrandbits(PATTERNS)
        for _ in range(abs(bias) - 1):
            if bias > 0:
                block |= generator.getrandbits(PATTERNS)
            else:
                block &= generator.getrandbits(PATTERNS)
        pattern = (pattern << PATTERNS) | block
    return pattern


EXACT_LEAVES = 20
SPARSE = 256


def truth_table(count):
    """Values of count variables over all their combinations."""
    total = 1 << count
    patterns = []
    for index in range(count):
        width = 1 << (index + 1)
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        while width < total:
            pattern |= pattern << width
            width *= 2
        patterns.append(pattern)
    return patterns, (1 << total) - 1


def same_function(old, old_net, new, new_net, functions):
    """True or False when the two nets are compared over every value of their leaves, None
    when they have too many leaves for that."""
    leaves = sorted(old.support(old_net) | new.support(new_net), key=repr)
    if len(leaves) > EXACT_LEAVES:
        return None
    patterns, mask = truth_table(len(leaves))
    assignment = dict(zip(leaves, patterns))
    return old.evaluate(old_net, functions, assignment, mask) == new.evaluate(new_net, functions, assignment, mask)


def compile_function(text):
    if text.strip() in ("1", "0"):
        text = "-1" if text.strip() == "1" else "0"
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    return compile(expression, "<liberty>", "eval")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Cells as name -> (type, {pin: net}), and the ports with their directions."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\b\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"FAIL: {path} holds assign statements, which this reader does not take")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell_type, name, body in pattern.findall(text):
        if cell_type in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        cells[net_name(name)] = (cell_type, pins)
    return cells, ports


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.cells, self.ports = read_netlist(path)
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            if cell_type not in outputs:
                sys.exit(f"FAIL: {path}: cell {name} of type {cell_type} is in no Liberty file")
            for pin, net in pins.items():
                if pin in outputs[cell_type]:
                    if net in self.driver:
                        sys.exit(f"FAIL: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_leaf_cell(self, cell_type):
        return cell_type in self.sequential or not cell_type.startswith(CELL_PREFIX)

    def roots(self):
        found = {}
        for name, (cell_type, pins) in self.cells.items():
            if cell_type.startswith(CELL_PREFIX) and cell_type not in self.sequential:
                continue
            for pin, net in pins.items():
                if pin in self.outputs[cell_type] or pin in SKIP_PINS:
                    continue
                if cell_type.startswith(CELL_PREFIX) and pin not in ROOT_PINS:
                    continue
                found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def leaf(self, net):
        """The name of a cone leaf, or None for the output of a combinational cell."""
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("constant", net)
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        cell_type = self.cells[name][0]
        if self.is_leaf_cell(cell_type):
            return ("cell", name, pin)
        return None

    def simulate(self, functions):
        """Net values over random patterns, which the leaves share between netlists."""
        values = {}
        for net in list(self.driver) + list(self.ports):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = leaf_pattern(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell_type, pins = self.cells[name]
                inputs = {p: n for p, n in pins.items() if p not in self.outputs[cell_type]}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                code = functions.get((cell_type, pin))
                if code is None:
                    sys.exit(f"FAIL: no function for {cell_type} pin {pin}")
                value = {p: values[n] for p, n in inputs.items()}
                values[current] = eval(code, {}, {"value": value}) & MASK
                stack.pop()
        return values

    def support(self, net):
        """The leaves behind a net."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.driver[current]
            cell_type, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if p not in self.outputs[cell_type])
        return leaves

    def evaluate(self, net, functions, assignment, mask):
        """The value of one net for the given values of its leaves."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    values[current] = mask if leaf[1].endswith("1") else 0
                else:
                    values[current] = assignment[leaf]
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[cell_type]}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            value = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(functions[(cell_type, pin)], {}, {"value": value}) & mask
            stack.pop()
        return values[net]

    def cone(self, net, stop=()):
        """The combinational cells behind a net, up to leaves and the nets in stop."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None or current in stop:
                continue
            name, _ = self.driver[current]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            cell_type, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if p not in self.outputs[cell_type])
        return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that only the layout drives")
    arguments = parser.parse_args()

    outputs, functions, sequential = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, outputs, sequential)
    new = Netlist(arguments.new, outputs, sequential)

    old_roots = old.roots()
    new_roots = new.roots()
    for roots in (old_roots, new_roots):
        for root in [r for r in roots if r[0] == "port" and any(fnmatch.fnmatch(r[1], p) for p in arguments.inserted)]:
            del roots[root]
    missing = sorted(set(old_roots) - set(new_roots))
    added = sorted(set(new_roots) - set(old_roots))
    if missing or added:
        for root in missing:
            print(f"FAIL: root {root[0]}/{root[1]} is only in the old netlist")
        for root in added:
            print(f"FAIL: root {root[0]}/{root[1]} is only in the new netlist")
        sys.exit(1)

    old_values = old.simulate(functions)
    new_values = new.simulate(functions)
    changed = []
    for root in sorted(new_roots):
        old_value = old_values.get(old_roots[root])
        new_value = new_values.get(new_roots[root])
        if old_value is None:
            old_value = leaf_pattern(old.leaf(old_roots[root]))
        if new_value is None:
            new_value = leaf_pattern(new.leaf(new_roots[root]))
        if old_value != new_value:
            changed.append(root)

    # A net of the new cone that carries the same values as a net of the layout is taken from
    # the layout, and its cone is not copied. A pair with at most EXACT_LEAVES leaves is
    # compared over all their values. A wider pair is taken only when neither value is rare,
    # because a rare value, such as one address of a decoder, may be missed by the samples.
    # The equivalence checks of the patched layout prove what this match only samples.
    old_nets = defaultdict(list)
    for net, (name, pin) in old.driver.items():
        cell_type = old.cells[name][0]
        if re.search(r"__(clkbuf|clkinv|buf)", cell_type) or old.is_leaf_cell(cell_type):
            continue
        if old_values[net] not in (0, MASK):
            old_nets[old_values[net]].append(net)
    total = PATTERNS * len(BIASES)
    reused = {}
    checked = {"exact": 0, "sampled": 0, "refused": 0}
    for root in changed:
        for name in new.cone(new_roots[root]):
            cell_type, pins = new.cells[name]
            for pin, net in pins.items():
                if pin in outputs[cell_type] or new.leaf(net) is not None or net in reused:
                    continue
                for candidate in old_nets.get(new_values[net], []):
                    verdict = same_function(old, candidate, new, net, functions)
                    ones = bin(new_values[net]).count("1")
                    if verdict is None and SPARSE <= ones <= total - SPARSE:
                        checked["sampled"] += 1
                    elif verdict is not True:
                        checked["refused"] += 1
                        continue
                    else:
                        checked["exact"] += 1
                    reused[net] = old.driver[candidate]
                    break

    cells = []
    seen = set()
    for root in changed:
        if root[0] == "port":
            sys.exit(f"FAIL: output port {root[1]} changed, which the patch does not take")
        for name in new.cone(new_roots[root], reused):
            if name not in seen:
                seen.add(name)
                cells.append(name)

    # nets inside the patch get new names, leaves keep the names of their drivers
    net_ids = {}

    def reference(net):
        if net in reused:
            return f"pin {tcl_word(reused[net][0])} {reused[net][1]}"
        leaf = new.leaf(net)
        if leaf is None:
            if net not in net_ids:
                net_ids[net] = len(net_ids)
            return f"net eco_net_{net_ids[net]}"
        if leaf[0] == "cell":
            return f"pin {tcl_word(leaf[1])} {leaf[2]}"
        if leaf[0] == "port":
            return f"port {tcl_word(leaf[1])}"
        sys.exit(f"FAIL: cone leaf {leaf[0]} {leaf[1]} has no counterpart in the layout")

    lines = []
    cell_ids = {name: index for index, name in enumerate(cells)}
    for name in cells:
        cell_type, pins = new.cells[name]
        lines.append(f"eco_cell eco_cell_{cell_ids[name]} {cell_type}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect eco_cell_{cell_ids[name]} {pin} {reference(net)}")
    for root in changed:
        lines.append(f"eco_root {tcl_word(root[0])} {root[1]} {reference(new_roots[root])}")
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by eco/cones.py from the two synthesized netlists\n")
        handle.write("\n".join(lines) + "\n")

    leaves = set()
    for name in cells:
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs[cell_type] and (new.leaf(net) is not None or net in reused):
                leaves.add(new.leaf(net) or reused[net])
    types = defaultdict(int)
    for name in cells:
        types[re.sub("^" + CELL_PREFIX, "", new.cells[name][0])] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"roots compared: {len(new_roots)}\n")
        handle.write(f"roots changed: {len(changed)}\n")
        for root in changed:
            handle.write(f"  {root[0]}/{root[1]}: {len(new.cone(new_roots[root], reused))} cells\n")
        handle.write(f"cells in the patch: {len(cells)}\n")
        for cell_type, count in sorted(types.items()):
            handle.write(f"  {cell_type}: {count}\n")
        handle.write(f"leaves: {len(leaves)}, {len(set(reused.values()))} of them nets of the old netlist\n")
        handle.write(f"nets of the old netlist matched over all leaf values: {checked['exact']}, "
                     f"on samples alone: {checked['sampled']}, refused: {checked['refused']}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
