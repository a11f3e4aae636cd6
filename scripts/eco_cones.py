#!/usr/bin/env python3
"""Functional patch of a routed layout from a new synthesis.

LAYOUT is the netlist of the start layout and NEW the synthesis of the changed RTL. Registers,
latches, clock gates, SRAMs and pad cells keep their instance names through synthesis and
layout. Both netlists are simulated bit-parallel from the same random values at those cells'
outputs and at the ports (uniform and biased patterns), which gives each net a signature of
its function whatever its buffering, sizing or structure.

An end is an input pin of such a cell in NEW. An end has changed where its signature differs
between NEW and LAYOUT, or else where the SMT solver z3 does not prove its two cones equal over
those cells' outputs and the ports (signatures miss a change that only rare inputs reach, such
as a count cleared on one state and one word count). A changed end gets its fan-in cone from
NEW, copied gate by gate down to the nets that the layout already has: a layout net with the
same signature (the driver nearest the root of a buffer tree), taken only once z3 proves it
equal. Gates of the layout that then drive nothing are swept, with the antenna diodes on their
nets. The equivalence check of the patched netlist against the new RTL stays the judge.

Input ports and output pins of registers or pad cells given with --hold keep their value in
both netlists: holding scan and test mode off at their input pads compares the functional mode,
as the equivalence check does, and leaves the scan path alone.

Writes the patch as Tcl for flow/eco_patch.tcl (eco_net, eco_cell, eco_connect, eco_remove)
and a report of the ends, cells and nets that it touches. Fails on what it can't carry: a
register, SRAM or pad cell added or removed, or a changed clock pin.

usage: eco_cones.py --liberty LIB... --std-liberty LIB --new V --layout V
                    --patch TCL --report TXT [--prefix NAME] [--hold PORT|INST/PIN=0|1 ...]
"""
import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

BLOCK = 512
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1


# Liberty: pin directions and output functions of every cell, and which cells hold state

def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"\n]*)"?\s*;')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            kind, name = stack[-1]
            if kind == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "functions": {}, "state": False}
            elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory") and len(stack) >= 3:
                cells[stack[1][1]]["state"] = True
        elif match.group(0) == "}":
            if not stack:
                sys.exit(f"FAIL  {path}: unbalanced braces")
            stack.pop()
        elif match.group(3) and len(stack) >= 3 and stack[1][0] == "cell":
            attribute, value = match.group(3), match.group(4).strip()
            cell = cells[stack[1][1]]
            if attribute == "direction" and stack[-1][0] in ("pin", "bus"):
                for name in stack[-1][1].split(","):
                    cell["pins"][name.strip()] = value
            elif attribute == "function" and stack[-1][0] == "pin":
                cell["functions"][stack[-1][1]] = value
            elif attribute == "clock_gating_integrated_cell":
                cell["state"] = True
    if stack:
        sys.exit(f"FAIL  {path}: unbalanced braces")
    if not cells:
        sys.exit(f"FAIL  {path}: no cells read")
    return cells


def compile_function(cell, pin, function):
    """A Liberty function as a Python function of the input pins' bit vectors."""
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
    if re.search(r"[^A-Za-z0-9_~&|^() ]", expression) or re.search(r"\w\s+\w|\)\s*\(|\w\s*\(|\)\s*\w", expression):
        sys.exit(f"FAIL  function of {cell}/{pin} not understood: {function}")
    code = f"lambda {', '.join(names)}: ({expression}) & MASK" if names else f"lambda: ({expression}) & MASK"
    return names, eval(code, {"MASK": MASK})


# Structural Verilog as synthesis and the layout tool write it

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, cells, std_cells):
        self.path = path
        self.cells = cells
        self.std_cells = std_cells
        self.ports = {}       # port bit: direction
        self.insts = {}       # instance: (cell, {pin bit: net})
        self.parse(path)
        self.drivers = {}     # net: (instance, pin), or ("", port) for an input port
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            elif direction == "output":
                self.loads[port].append(("", port))
        for inst, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"FAIL  {path}: net {net} has two drivers")
                    self.drivers[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))

    def direction(self, cell, pin):
        pins = self.cells.get(cell, {}).get("pins", {})
        return pins.get(pin, pins.get(pin.split("[")[0], "unknown"))

    def is_gate(self, inst):
        cell = self.insts[inst][0]
        return cell in self.std_cells and not self.cells[cell]["state"] and bool(self.cells[cell]["functions"])

    def parse(self, path):
        stream = tokens(path)
        look = []

        def take():
            return look.pop() if look else next(stream, ("end", ""))

        def net_name():
            kind, name = take()
            if kind == "num" and take()[1] == "'":
                _, value = take()
                if value not in ("b0", "b1"):
                    sys.exit(f"FAIL  {path}: constant {name}'{value} not understood")
                return f"1'{value}"
            if kind != "id":
                sys.exit(f"FAIL  {path}: net name expected, found {name!r}")
            kind2, mark = take()
            if (kind2, mark) == ("mark", "["):
                _, index = take()
                take()
                return f"{name}[{index}]"
            look.append((kind2, mark))
            return name

        def expression():
            kind, mark = take()
            if (kind, mark) == ("mark", "{"):
                nets = []
                while True:
                    nets.append(net_name())
                    _, mark = take()
                    if mark == "}":
                        return nets
            look.append((kind, mark))
            return [net_name()]

        while True:
            kind, word = take()
            if kind == "end":
                break
            if word in ("module", "wire"):
                while take()[1] != ";":
                    pass
            elif word in ("input", "output", "inout"):
                width = None
                kind, mark = take()
                if mark == "[":
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    width = (msb, lsb)
                else:
                    look.append((kind, mark))
                while True:
                    kind, name = take()
                    if name == ";":
                        break
                    if name == ",":
                        continue
                    if width:
                        step = 1 if width[0] <= width[1] else -1
                        for bit in range(width[0], width[1] + step, step):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
            elif word == "endmodule":
                continue
            elif kind == "id":
                cell = word
                _, inst = take()
                if take()[1] != "(":
                    sys.exit(f"FAIL  {path}: instance {inst} of {cell} not understood")
                pins = {}
                while True:
                    _, mark = take()
                    if mark == ")":
                        break
                    if mark == ",":
                        continue
                    if mark != ".":
                        sys.exit(f"FAIL  {path}: pin of {inst} not understood at {mark!r}")
                    _, pin = take()
                    take()
                    nets = expression()
                    take()
                    if len(nets) == 1 and pin in self.cells.get(cell, {}).get("pins", {}):
                        pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                if take()[1] != ";":
                    sys.exit(f"FAIL  {path}: instance {inst} not closed")
                self.insts[inst] = (cell, pins)
            else:
                sys.exit(f"FAIL  {path}: {word!r} not understood")


def function_tree(function):
    """A Liberty function as a tree: ("var", NAME), ("const", 0|1), ("not", T), (OP, T, T)."""
    text = function.replace(" ", "")
    position = 0

    def peek():
        return text[position] if position < len(text) else ""

    def expression():
        nonlocal position
        tree = xor_term()
        while peek() in ("+", "|"):
            position += 1
            tree = ("or", tree, xor_term())
        return tree

    def xor_term():
        nonlocal position
        tree = and_term()
        while peek() == "^":
            position += 1
            tree = ("xor", tree, and_term())
        return tree

    def and_term():
        nonlocal position
        tree = factor()
        while peek() in ("*", "&"):
            position += 1
            tree = ("and", tree, factor())
        return tree

    def factor():
        nonlocal position
        char = peek()
        if char == "!":
            position += 1
            return ("not", factor())
        if char == "(":
            position += 1
            tree = expression()
            if peek() != ")":
                raise ValueError(function)
            position += 1
            return tree
        match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
        if not match:
            raise ValueError(function)
        position += len(match.group(0))
        if match.group(0) in ("0", "1"):
            return ("const", int(match.group(0)))
        return ("var", match.group(0))

    tree = expression()
    if position != len(text):
        raise ValueError(function)
    return tree


def tree_vars(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*[tree_vars(branch) for branch in tree[1:]])


def smt(tree, pins):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], pins)})"
    return f"({kind} {smt(tree[1], pins)} {smt(tree[2], pins)})"


class Prover:
    """Proves two nets equal over the outputs of registers, SRAMs and pads and the ports, by the
    SMT solver z3, one query at a time."""

    def __init__(self, trees, held):
        self.trees = trees
        self.held = held
        self.solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       text=True)
        self.queries = 0

    def cone(self, netlist, net, prefix, lines, leaves):
        names = {}
        todo = [net]
        while todo:
            current = todo[-1]
            if current in names:
                todo.pop()
                continue
            driver = netlist.drivers.get(current)
            if current in ("1'b0", "1'b1") or driver is None:
                names[current] = "true" if current == "1'b1" else "false"
            elif not driver[0] or not netlist.is_gate(driver[0]):
                key = driver[1] if not driver[0] else "/".join(driver)
                if key in self.held:
                    names[current] = "true" if self.held[key] else "false"
                else:
                    leaf = "leaf_" + hashlib.sha1(key.encode()).hexdigest()[:16]
                    leaves.add(leaf)
                    names[current] = leaf
            else:
                inst, pin = driver
                cell, pins = netlist.insts[inst]
                tree = self.trees[(cell, pin)]
                inputs = sorted(tree_vars(tree))
                missing = [pins[p] for p in inputs if pins[p] not in names]
                if missing:
                    todo.extend(missing)
                    continue
                name = f"{prefix}{len(lines)}"
                lines.append(f"(define-fun {name} () Bool {smt(tree, {p: names[pins[p]] for p in inputs})})")
                names[current] = name
            todo.pop()
        return names[net]

    def equal(self, new, new_net, layout, layout_net):
        lines = []
        leaves = set()
        left = self.cone(new, new_net, "n", lines, leaves)
        right = self.cone(layout, layout_net, "l", lines, leaves)
        script = ["(push 1)"] + [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines
        script += [f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        self.solver.stdin.write("\n".join(script) + "\n")
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"FAIL  the SMT solver answered {answer!r}")
        return answer == "unsat"


def leaf_value(*name):
    """Random patterns for a register, SRAM or pad output or a port, the same in both netlists:
    a uniform block, blocks biased to 1 and to 0, and another uniform one."""
    seed = hashlib.sha256("|".join(name).encode()).digest()
    generator = random.Random(seed)
    uniform = generator.getrandbits(BLOCK)
    ones = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
    zeros = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
    other = generator.getrandbits(BLOCK)
    return uniform | ones << BLOCK | zeros << 2 * BLOCK | other << 3 * BLOCK


class Signatures:
    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.values = {}

    def leaf(self, name, *key):
        if name in self.held:
            return MASK if self.held[name] else 0
        return leaf_value(*key)

    def of(self, net):
        values = self.values
        todo = [net]
        while todo:
            current = todo[-1]
            if current in values:
                todo.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if current == "1'b1":
                values[current] = MASK
            elif driver is None:
                values[current] = 0
            elif not driver[0]:
                values[current] = self.leaf(driver[1], "port", driver[1])
            elif not self.netlist.is_gate(driver[0]):
                values[current] = self.leaf("/".join(driver), "leaf", *driver)
            else:
                inst, pin = driver
                cell, pins = self.netlist.insts[inst]
                names, function = self.functions[(cell, pin)]
                inputs = [pins.get(name) for name in names]
                if None in inputs:
                    sys.exit(f"FAIL  {self.netlist.path}: {inst} ({cell}) has no net on a pin of {pin}'s function")
                missing = [n for n in inputs if n not in values]
                if missing:
                    todo.extend(missing)
                    continue
                values[current] = function(*[values[n] for n in inputs])
            todo.pop()
        return values[net]


def tcl(name):
    if re.search(r"[{}\\\s]", name):
        sys.exit(f"FAIL  name {name!r} can't be written in the patch")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--std-liberty", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=0|1")
    args = parser.parse_args()
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"FAIL  --hold {item}: a port or pin and 0 or 1")
        held[port] = value == "1"

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    std_cells = set(read_liberty(args.std_liberty))
    functions = {}
    trees = {}
    for cell in std_cells:
        for pin, function in cells[cell]["functions"].items():
            if not cells[cell]["state"]:
                functions[(cell, pin)] = compile_function(cell, pin, function)
                trees[(cell, pin)] = function_tree(function)

    new = Netlist(args.new, cells, std_cells)
    layout = Netlist(args.layout, cells, std_cells)
    for name in held:
        inst, _, pin = name.rpartition("/")
        for netlist in (new, layout):
            if inst and (inst not in netlist.insts or netlist.direction(netlist.insts[inst][0], pin) != "output"):
                sys.exit(f"FAIL  held pin {name} is not an output pin in {netlist.path}")
            if not inst and netlist.ports.get(pin) != "input":
                sys.exit(f"FAIL  held port {name} is not an input port in {netlist.path}")
    new_values = Signatures(new, functions, held)
    layout_values = Signatures(layout, functions, held)

    # Every register, latch, clock gate, SRAM and pad of the new synthesis stands in the layout
    leaves = sorted(i for i in new.insts if not new.is_gate(i))
    missing = [i for i in leaves if i not in layout.insts]
    if missing:
        sys.exit(f"FAIL  {len(missing)} registers, SRAMs or pads of the synthesis are not in the layout: {missing[:10]}")
    # The scan stitching's lockup latches are the layout's own
    extra = sorted(i for i in layout.insts if not layout.is_gate(i) and i not in new.insts
                   and layout.insts[i][0] in std_cells and cells[layout.insts[i][0]]["state"]
                   and not layout.insts[i][0].startswith("sg13g2_dllrq"))
    if extra:
        sys.exit(f"FAIL  {len(extra)} registers of the layout are not in the new synthesis: {extra[:10]}")

    # Ends: input pins of those cells, as the new synthesis connects them
    ends = []
    for inst in leaves:
        cell, pins = new.insts[inst]
        for pin, net in sorted(pins.items()):
            if new.direction(cell, pin) != "input":
                continue
            layout_net = layout.insts[inst][1].get(pin)
            if layout_net is None:
                sys.exit(f"FAIL  pin {inst}/{pin} of the new synthesis is not in the layout")
            ends.append((inst, pin, net, layout_net))
    for port, direction in new.ports.items():
        if direction == "output" and new.drivers.get(port, ("", ""))[0] and new.is_gate(new.drivers[port][0]):
            sys.exit(f"FAIL  output port {port} is driven by a gate; the patch reaches ports only through pad cells")
    prover = Prover(trees, held)
    changed = []
    for end in ends:
        if new_values.of(end[2]) != layout_values.of(end[3]):
            changed.append(end)
        elif not prover.equal(new, end[2], layout, end[3]):
            changed.append(end)
    proved_only = [end for end in changed if new_values.of(end[2]) == layout_values.of(end[3])]
    clocks = [f"{inst}/{pin}" for inst, pin, _, _ in changed if "CLK" in pin]
    if clocks:
        sys.exit(f"FAIL  clock pins changed, which a patch of the data cones can't carry: {clocks[:10]}")

    # Layout nets by signature, the root of each buffer tree first
    def is_buffer(inst):
        cell = layout.insts[inst][0]
        return cells[cell]["functions"] and all(f.strip() == "A" for f in cells[cell]["functions"].values())

    by_value = {}
    for net, (inst, pin) in sorted(layout.drivers.items()):
        if inst and not layout.is_gate(inst) and not (inst in layout.insts and inst in new.insts):
            continue
        value = layout_values.of(net)
        rank = 1 if inst and layout.is_gate(inst) and is_buffer(inst) else 0
        if value in (0, MASK) and not (inst and layout.insts[inst][0].startswith("sg13g2_tie")):
            continue
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    new_cells = []
    new_nets = {}
    reused = set()

    def realize(net):
        todo = [net]
        while todo:
            current = todo[-1]
            if current in new_nets:
                todo.pop()
                continue
            value = new_values.of(current)
            driver = new.drivers.get(current)
            tie = driver is not None and driver[0] and new.insts[driver[0]][0].startswith("sg13g2_tie")
            if value in by_value and (value not in (0, MASK) or tie) \
                    and prover.equal(new, current, layout, by_value[value][1]):
                new_nets[current] = by_value[value][1]
                reused.add(by_value[value][1])
                todo.pop()
                continue
            if driver is None or not driver[0] or not new.is_gate(driver[0]):
                sys.exit(f"FAIL  net {current} of the new synthesis has no counterpart in the layout")
            inst, out_pin = driver
            cell, pins = new.insts[inst]
            outputs = [p for p in pins if new.direction(cell, p) == "output"]
            if len(outputs) != 1:
                sys.exit(f"FAIL  gate {inst} ({cell}) has {len(outputs)} outputs")
            inputs = [n for p, n in pins.items() if new.direction(cell, p) == "input"]
            missing = [n for n in inputs if n not in new_nets]
            if missing:
                todo.extend(missing)
                continue
            number = len(new_cells) + 1
            new_nets[current] = f"{args.prefix}_n{number}"
            connections = [(pin, new_nets[current] if pin == out_pin else new_nets[pin_net])
                           for pin, pin_net in sorted(pins.items())]
            new_cells.append((f"{args.prefix}_g{number}", cell, connections, inst))
            todo.pop()
        return new_nets[net]

    reconnections = []
    for inst, pin, net, before in changed:
        reconnections.append((inst, pin, before, realize(net)))

    # Sweep: gates of the layout whose outputs no longer reach a load. Antenna diodes are no
    # loads, and go with the net they sit on.
    def is_diode(inst):
        cell, pins = layout.insts[inst]
        return cell in std_cells and not any(layout.direction(cell, p) == "output" for p in pins)

    loads = {net: {load for load in pins if not (load[0] and is_diode(load[0]))}
             for net, pins in layout.loads.items()}
    for inst, pin, before, net in reconnections:
        loads.get(before, set()).discard((inst, pin))
    for name, cell, connections, _ in new_cells:
        for pin, net in connections:
            if new.direction(cell, pin) == "input":
                loads.setdefault(net, set()).add((name, pin))
    removed = []
    removed_set = set()
    todo = sorted({before for _, _, before, _ in reconnections})
    while todo:
        net = todo.pop()
        if loads.get(net) or net in layout.ports:
            continue
        driver = layout.drivers.get(net)
        if driver is None or not driver[0] or driver[0] in removed_set or not layout.is_gate(driver[0]):
            continue
        inst = driver[0]
        cell, pins = layout.insts[inst]
        outputs = [n for p, n in pins.items() if layout.direction(cell, p) == "output"]
        if any(loads.get(n) or n in layout.ports for n in outputs):
            continue
        removed.append(inst)
        removed_set.add(inst)
        for output in outputs:
            for diode, _ in layout.loads.get(output, []):
                if diode and is_diode(diode) and diode not in removed_set:
                    removed.append(diode)
                    removed_set.add(diode)
        for pin, pin_net in pins.items():
            if layout.direction(cell, pin) == "input":
                loads.get(pin_net, set()).discard((inst, pin))
                todo.append(pin_net)

    with open(args.patch, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.layout}\n")
        out.write(f"# {len(changed)} ends changed, {len(new_cells)} cells added, {len(removed)} cells removed\n")
        for name, cell, connections, _ in new_cells:
            for pin, net in connections:
                if new.direction(cell, pin) == "output":
                    out.write(f"eco_net {tcl(net)}\n")
        for name, cell, connections, _ in new_cells:
            pairs = " ".join(f"{pin} {tcl(net)}" for pin, net in connections)
            out.write(f"eco_cell {tcl(name)} {cell} {{{pairs}}}\n")
        for inst, pin, before, net in reconnections:
            out.write(f"eco_connect {tcl(inst)} {pin} {tcl(net)}\n")
        for inst in removed:
            out.write(f"eco_remove {tcl(inst)}\n")

    with open(args.report, "w") as out:
        out.write(f"ends compared: {len(ends)}, changed: {len(changed)}, of which {len(proved_only)} found by "
                  f"the proof alone, with equal signatures\n")
        out.write(f"layout nets proved equal to the new synthesis's and taken: {len(reused)} "
                  f"({prover.queries} proofs)\n")
        for inst, pin, before, net in reconnections:
            out.write(f"  {inst}/{pin}: {before} -> {net}\n")
        by_cell = defaultdict(int)
        for _, cell, _, _ in new_cells:
            by_cell[cell] += 1
        out.write(f"cells added: {len(new_cells)}\n")
        for cell in sorted(by_cell):
            out.write(f"  {cell:24s} {by_cell[cell]:5d}\n")
        for name, cell, _, source in new_cells:
            out.write(f"  {name} {cell} copies {source}\n")
        out.write(f"cells removed: {len(removed)}\n")
        for inst in removed:
            out.write(f"  {inst} {layout.insts[inst][0]}\n")
    print(f"eco cones: {len(ends)} ends compared, {len(changed)} changed, {len(new_cells)} cells added, "
          f"{len(removed)} cells removed")


if __name__ == "__main__":
    main()
