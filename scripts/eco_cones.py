#!/usr/bin/env python3
"""ECO cone collection"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_directions(lef_files):
    """Read each cell's output pins from the LEF views."""
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, assigns=None):
    """Read a flat gate-level netlist into ports and instances."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    statements = body.split(";")
    inputs = set()
    outputs = set()
    instances = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        port = PORT.match(statement)
        if port:
            names = [name.strip() for name in port.group(5).split(",")]
            for name in names:
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if port.group(1) == "input" else outputs).update(bits)
            continue
        if assigns is not None and statement.startswith("assign "):
            alias = ASSIGN.match(statement)
            if not alias:
                sys.exit(f"eco_cones: FAIL, unparsed assignment in {path}: {statement[:120]}")
            assigns[net_name(alias.group(1))] = net_name(alias.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"eco_cones: FAIL, unparsed statement in {path}: {statement[:120]}")
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net_name(net)
        instances[name] = (cell, connections)
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, outputs_of):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        self.outputs_of = outputs_of
        for name, (cell, connections) in self.instances.items():
            if cell not in outputs_of:
                sys.exit(f"eco_cones: FAIL, no LEF view for cell {cell}")
            for pin, net in connections.items():
                if pin in outputs_of[cell] and net:
                    if net in self.driver:
                        sys.exit(f"eco_cones: FAIL, net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)

    def is_register(self, name):
        return self.instances[name][0].startswith(("DFF", "SDF"))

    def is_boundary(self, name):
        cell = self.instances[name][0]
        return self.is_register(name) or cell.startswith("fakeregfile")

    def fan_in(self, nets):
        """Walk back from nets to registers, macros and ports; give the gates and the bounds."""
        gates = set()
        bounds = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.inputs:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if self.is_boundary(name):
                bounds.add(name)
                continue
            if name in gates:
                continue
            gates.add(name)
            cell, connections = self.instances[name]
            stack.extend(n for p, n in connections.items() if p not in self.outputs_of[cell])
        return gates, bounds


def changed_registers(path, netlist):
    """Map the RTL registers that the comparison left unproven to the netlist's flip-flops."""
    words = set()
    for line in open(path):
        match = re.match(r"^\s*Unproven \$equiv \S+ \\(\S+)_gold( \[(\d+)\])?", line)
        if match:
            words.add((match.group(1), int(match.group(3) or 0)))
    registers = []
    for name in netlist.instances:
        if not netlist.is_register(name):
            continue
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        word, bit = (match.group(1), int(match.group(2))) if match else (base, 0)
        if (word, bit) in words:
            registers.append(name)
    unmatched = {word for word, _ in words} - {re.sub(r"(\[\d+\])?\$_[A-Z0-9_]+_$", "", name) for name in registers}
    return sorted(registers), sorted(unmatched)


SPARE_TYPES = ("INVx1", "NAND2x1", "AND2x2", "OR3x1", "OR4x1", "AO21x1", "OA21x2", "OA22x2", "MAJx2",
               "OA331x1", "BUFx2")
SPARE_SUFFIX = "_ASAP7_75t_L"
LIBERTY_KEYS = ("cell (", "pin (", "direction", "function", "ff (", "latch (", "statetable")


def read_liberty(paths):
    """Read each cell's output functions and whether it holds state."""
    cells = {}
    for path in paths:
        search = "zgrep" if path.endswith(".gz") else "grep"
        command = [search, "-F"] + [word for key in LIBERTY_KEYS for word in ("-e", key)] + [path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_cones: FAIL, no cells read from {path}: {result.stderr.strip()[:200]}")
        cell = pin = None
        for line in result.stdout.splitlines():
            line = line.strip()
            match = re.match(r'^cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "functions": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'^pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"^direction\s*:\s*(\w+)", line)
            if match and pin and match.group(1) == "output":
                cell["outputs"][pin] = None
                continue
            match = re.match(r'^function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["functions"][pin] = match.group(1)
                continue
            if re.match(r"^(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
    return cells


def parse_function(text):
    """Parse a Liberty function into a tree of ('var'|'const'|'not'|'and'|'or'|'xor', ...)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            tree = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text}")
    return tree


def tree_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        tree_inputs(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            tree_inputs(term, found)
    return found


def tree_text(tree, name, style):
    """Write a function tree as a Python expression on bit vectors or as Verilog."""
    kind = tree[0]
    if kind == "var":
        return name(tree[1])
    if kind == "const":
        if style == "python":
            return "mask" if tree[1] else "0"
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        inner = tree_text(tree[1], name, style)
        return f"(mask ^ {inner})" if style == "python" else f"(~{inner})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_text(term, name, style) for term in tree[1]) + ")"


class Library:
    """Cell functions from Liberty and pin directions from LEF."""

    def __init__(self, liberty_paths, lef_paths):
        self.cells = read_liberty(liberty_paths)
        self.outputs_of = read_directions(lef_paths)
        self.compiled = {}

    def kind(self, cell):
        if cell.startswith(("DFF", "SDF")):
            return "register"
        if cell.startswith("ICG"):
            return "gate"
        view = self.cells.get(cell)
        if view is None:
            if cell in self.outputs_of:
                return "macro"
            sys.exit(f"eco_cones: FAIL, no Liberty or LEF view for cell {cell}")
        if view["sequential"]:
            sys.exit(f"eco_cones: FAIL, sequential cell {cell} is neither a register nor a clock gate")
        outputs = self.outputs_of.get(cell, set(view["outputs"]))
        if outputs and all(pin in view["functions"] for pin in outputs):
            return "logic"
        return "macro"

    def logic(self, cell):
        """Give the output pins of a logic cell with their input pins, trees and Python functions."""
        if cell not in self.compiled:
            view = self.cells[cell]
            outputs = []
            for pin in sorted(self.outputs_of.get(cell, set(view["outputs"]))):
                try:
                    tree = parse_function(view["functions"][pin])
                except (ValueError, IndexError) as error:
                    sys.exit(f"eco_cones: FAIL, function of {cell}/{pin} not read: {error}")
                inputs = tree_inputs(tree)
                arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
                body = tree_text(tree, lambda name: f"v{inputs.index(name)}", "python")
                function = eval(f"lambda mask{', ' if arguments else ''}{arguments}: {body}")
                outputs.append((pin, inputs, tree, function))
            self.compiled[cell] = outputs
        return self.compiled[cell]

    def output_pins(self, cell):
        return self.outputs_of.get(cell, set(self.cells.get(cell, {}).get("outputs", {})))


class Design:
    """A flat netlist with its cells sorted by kind, for simulation and cone walks."""

    def __init__(self, path, library, spare_prefix=None):
        self.path = path
        self.library = library
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.kinds = {name: library.kind(cell) for name, (cell, _) in self.instances.items()}
        self.spares = {name for name in self.instances if spare_prefix and name.startswith(spare_prefix)}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            outputs = self.library.output_pins(cell)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f"eco_cones: FAIL, net {net} has two drivers in {self.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sort_logic()
        self.position = {name: index for index, name in enumerate(self.order)}

    def sort_logic(self):
        """Order the logic cells so that each comes after the cells that drive it."""
        logic = [name for name, kind in self.kinds.items() if kind == "logic"]
        waiting = {}
        for name in logic:
            count = 0
            for net in self.input_nets(name):
                driver = self.driver.get(net)
                if driver and self.kinds[driver[0]] == "logic":
                    count += 1
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell, connections = self.instances[name]
            for pin in self.library.output_pins(cell):
                for load, _ in self.loads.get(connections.get(pin), []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(logic):
            sys.exit(f"eco_cones: FAIL, {len(logic) - len(order)} logic cells in {self.path} sit on a combinational loop")
        return order

    def input_nets(self, name):
        cell, connections = self.instances[name]
        pins = []
        for _, inputs, _, _ in self.library.logic(cell):
            pins += [pin for pin in inputs if pin not in pins]
        nets = []
        for pin in pins:
            net = connections.get(pin)
            if net is None:
                sys.exit(f"eco_cones: FAIL, input {name}/{pin} is not connected in {self.path}")
            nets.append(net)
        return nets

    def registers(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "register" and name not in self.spares)

    def clock_gate(self, register):
        """Follow a register's clock back through buffers and inverters to its clock gate."""
        net = self.instances[register][1].get("CLK")
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, _ = driver
            if self.kinds[name] == "gate":
                return name
            if self.kinds[name] != "logic":
                return None
            cell, connections = self.instances[name]
            functions = self.library.logic(cell)
            if len(functions) != 1 or len(functions[0][1]) != 1:
                return None
            net = connections[functions[0][1][0]]
        return None


def source_key(design, net):
    """Name the free value behind a net that no logic cell drives."""
    if net in ("1'b0", "1'b1"):
        return net
    if net in design.inputs:
        return f"port:{net}"
    driver = design.driver.get(net)
    if driver is None:
        return f"undriven:{design.path}:{net}"
    name, pin = driver
    if design.kinds[name] == "register":
        return f"register:{name}:{pin}"
    if design.kinds[name] == "macro":
        return f"macro:{name}:{pin}"
    if design.kinds[name] == "gate":
        return f"clock:{design.path}:{net}"
    return None


class Vectors:
    """Random values shared by both netlists, one bit a vector."""

    def __init__(self, width, seed, held_low):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held_low = set(held_low)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            if key == "1'b0":
                self.values[key] = 0
            elif key == "1'b1":
                self.values[key] = self.mask
            elif key.startswith("port:") and key[5:] in self.held_low:
                self.values[key] = 0
            elif key.startswith("register:") and key.endswith(":Q"):
                self.values[key] = self.mask ^ self.value(key[:-2] + ":QN")
            else:
                self.values[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        return self.values[key]

    def weak(self, signature, least=8):
        ones = bin(signature).count("1")
        return ones < least or self.width - ones < least


def simulate(design, vectors):
    mask = vectors.mask
    signature = {}
    design.undriven = set()
    for net in set(design.driver) | set(design.inputs) | {"1'b0", "1'b1"}:
        key = source_key(design, net)
        if key is not None:
            signature[net] = vectors.value(key)
    for name in design.order:
        cell, connections = design.instances[name]
        for pin, inputs, _, function in design.library.logic(cell):
            arguments = []
            for input_pin in inputs:
                net = connections[input_pin]
                if net not in signature:
                    design.undriven.add(net)
                    signature[net] = vectors.value(source_key(design, net))
                arguments.append(signature[net])
            net = connections.get(pin)
            if net:
                signature[net] = function(mask, *arguments)
    return signature


def next_state(design, signature, vectors, register, enable=None):
    """Give a register's next value, held where its clock gate is off, with the enable used."""
    connections = design.instances[register][1]
    data = signature[connections["D"]]
    if enable is None:
        gate = design.clock_gate(register)
        if gate is None:
            enable = vectors.mask
        else:
            gate_connections = design.instances[gate][1]
            enable = signature[gate_connections["ENA"]] | signature.get(gate_connections.get("SE"), 0)
    held = vectors.mask ^ vectors.value(f"register:{register}:QN")
    return (enable & data) | (~enable & held & vectors.mask), enable


def read_placement(path):
    """Read the placed location of every component of a DEF."""
    places = {}
    inside = False
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def fan_in_pins(design, net, depth):
    """List the input pins of logic cells within depth levels behind a net."""
    found = []
    level = {net}
    seen = set()
    for level_number in range(1, depth + 1):
        following = set()
        for item in level:
            driver = design.driver.get(item)
            if driver is None or design.kinds[driver[0]] != "logic" or driver[0] in seen:
                continue
            name = driver[0]
            seen.add(name)
            cell, connections = design.instances[name]
            for _, inputs, _, _ in design.library.logic(cell):
                for pin in inputs:
                    found.append((name, pin, level_number))
                    following.add(connections[pin])
        level = following
    return found, seen


def fan_out_nets(design, names, limit=20000):
    """Collect the nets that the outputs of the given cells reach through logic."""
    nets = set()
    stack = list(names)
    visited = set()
    while stack and len(nets) < limit:
        name = stack.pop()
        if name in visited:
            continue
        visited.add(name)
        cell, connections = design.instances[name]
        for pin in design.library.output_pins(cell):
            net = connections.get(pin)
            if not net or net in nets:
                continue
            nets.add(net)
            stack.extend(load for load, _ in design.loads.get(net, []) if design.kinds[load] == "logic")
    return nets


def forced_value(design, signature, mask, root_net, cone, name, pin, value):
    """Evaluate a net with one input pin of a cell in its cone forced to a value."""
    path = [gate for gate in cone if gate == name or design.position[gate] > design.position[name]]
    path.sort(key=design.position.get)
    changed = {}
    for gate in path:
        cell, connections = design.instances[gate]
        for output, inputs, _, function in design.library.logic(cell):
            arguments = []
            for input_pin in inputs:
                if gate == name and input_pin == pin:
                    arguments.append(value)
                else:
                    net = connections[input_pin]
                    arguments.append(changed.get(net, signature[net]))
            net = connections.get(output)
            if net:
                changed[net] = function(mask, *arguments)
    return changed.get(root_net, signature[root_net])


def logic_cone(design, nets, limit=200000):
    """Collect the logic cells behind nets, back to registers, macros and ports."""
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or design.kinds[driver[0]] != "logic" or driver[0] in gates:
            continue
        gates.add(driver[0])
        if len(gates) > limit:
            sys.exit(f"eco_cones: FAIL, the cone behind {nets[:3]} passes {limit} cells")
        stack.extend(design.input_nets(driver[0]))
    return gates, seen


def safe_name(text, used):
    name = re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_") or "n"
    if name[0].isdigit():
        name = "n" + name
    base, count = name, 1
    while name in used:
        count += 1
        name = f"{base}_{count}"
    used.add(name)
    return name


class Miter:
    """Cones of both netlists written as Verilog assignments, with shared inputs."""

    def __init__(self, vectors):
        self.vectors = vectors
        self.inputs = {}
        self.lines = []
        self.used = set()
        self.wires = {}
        self.written = set()
        self.outputs = []

    def source(self, key):
        if key in ("1'b0", "1'b1"):
            return key
        if key.startswith("port:") and key[5:] in self.vectors.held_low:
            return "1'b0"
        if key.startswith("register:") and key.endswith(":Q"):
            return f"(~{self.source(key[:-2] + ':QN')})"
        if key not in self.inputs:
            self.inputs[key] = safe_name("in_" + key.split(":", 1)[1].split("/")[-1], self.used)
        return self.inputs[key]

    def net(self, design, side, net):
        """Give the Verilog name of a net, writing its cone on first use."""
        if (side, net) in self.wires:
            return self.wires[(side, net)]
        gates, _ = logic_cone(design, [net])
        for gate in sorted(gates - {name for written_side, name in self.written if written_side == side},
                           key=design.position.get):
            self.written.add((side, gate))
            cell, connections = design.instances[gate]
            for pin, inputs, tree, _ in design.library.logic(cell):
                output = connections.get(pin)
                if not output:
                    continue
                for input_pin in inputs:
                    self.wire(design, side, connections[input_pin])
                text = tree_text(tree, lambda name: self.wires[(side, connections[name])], "verilog")
                wire = self.wire(design, side, output)
                self.lines.append(f"  assign {wire} = {text};")
        return self.wire(design, side, net)

    def wire(self, design, side, net):
        if (side, net) not in self.wires:
            key = source_key(design, net)
            driver = design.driver.get(net)
            if key is not None and not (driver and design.kinds[driver[0]] == "logic"):
                self.wires[(side, net)] = self.source(key)
            else:
                name = safe_name(f"{side}_{net}", self.used)
                self.lines.insert(0, f"  wire {name};")
                self.wires[(side, net)] = name
        return self.wires[(side, net)]

    def prove(self, label, left, right):
        name = safe_name(f"differ_{label}", self.used)
        self.lines.append(f"  assign {name} = {left} ^ {right};")
        self.outputs.append((label, name))

    def run(self, work, stem):
        """Prove every difference output constant 0 with Yosys's SAT solver.

        All of them are proven at once first, as one solver run is far quicker
        than one a property. Only when that fails is each proven alone, to name
        the ones that are refuted.
        """
        inputs = sorted(self.inputs.values())
        differences = [name for _, name in self.outputs]
        ports = inputs + differences + ["any_difference"]
        text = [f"module {stem}({', '.join(ports)});"]
        text += [f"  input {name};" for name in inputs]
        text += [f"  output {name};" for name in differences + ["any_difference"]]
        text += self.lines
        union = " | ".join(differences) if differences else "1'b0"
        text += [f"  assign any_difference = {union};", "endmodule", ""]
        verilog = work / f"{stem}.v"
        verilog.write_text("\n".join(text))
        combined = self.solve(work, f"{stem}_all", verilog, stem, ["any_difference"])
        if combined["any_difference"] == "proven":
            return {label: "proven" for label, _ in self.outputs}
        verdicts = self.solve(work, f"{stem}_each", verilog, stem, differences)
        return {label: verdicts[name] for label, name in self.outputs}

    def solve(self, work, script_stem, verilog, top, properties):
        script = [f"read_verilog {verilog}", f"hierarchy -top {top}", "proc", "opt_clean"]
        for name in properties:
            script += [f"log eco_cones_proof_begin {name}", f"sat -prove {name} 0", f"log eco_cones_proof_end {name}"]
        (work / f"{script_stem}.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(work / f"{script_stem}.log"), str(work / f"{script_stem}.ys")],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            sys.exit(f"eco_cones: FAIL, the proof run {work / script_stem}.ys stopped: {result.stderr.strip()[-300:]}")
        log = (work / f"{script_stem}.log").read_text()
        verdicts = {}
        for name in properties:
            section = re.search(rf"eco_cones_proof_begin {name}\n(.*?)eco_cones_proof_end {name}\n", log, re.S)
            if section is None:
                verdicts[name] = "no result"
            elif "SAT proof finished - no model found: SUCCESS!" in section.group(1):
                verdicts[name] = "proven"
            elif "SAT proof finished - model found: FAIL!" in section.group(1):
                verdicts[name] = "refuted"
            else:
                verdicts[name] = "no result"
        return verdicts


def spare_liberty(liberty_paths, path):
    """Write a Liberty file that holds the spare group's cell types alone."""
    wanted = {name + SPARE_SUFFIX for name in SPARE_TYPES}
    header = None
    templates = {}
    cells = {}
    for source in liberty_paths:
        if "LVT" not in Path(source).name:
            continue
        text = (gzip.open(source, "rt") if source.endswith(".gz") else open(source)).read()
        first = text.find("\n  cell (")
        if first < 0:
            continue
        head = text[:first]
        if header is None:
            header = head
        for match in re.finditer(r"\n  lu_table_template \((\w+)\) \{.*?\n  \}", head, re.S):
            templates.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    cells[match.group(1)] = text[match.start():match.end() - 1 + brace.end()]
                    break
    missing = sorted(wanted - set(cells))
    if header is None or missing:
        sys.exit(f"eco_cones: FAIL, no Liberty view of the spare cells {missing or sorted(wanted)}")
    header = re.sub(r"\n  lu_table_template \(\w+\) \{.*?\n  \}", "", header, flags=re.S)
    with open(path, "w") as output:
        output.write(header.rstrip() + "\n")
        for template in templates.values():
            output.write(template + "\n")
        for name in sorted(cells):
            output.write(cells[name] + "\n")
        output.write("}\n")


class Finder:
    """Cut search on the base netlist against the patched one."""

    def __init__(self, base, patched, vectors, base_signature, patched_signature, places):
        self.base = base
        self.patched = patched
        self.vectors = vectors
        self.base_signature = base_signature
        self.patched_signature = patched_signature
        self.places = places
        self.matches = defaultdict(list)
        for net, value in base_signature.items():
            driver = base.driver.get(net)
            if net in ("1'b0", "1'b1") or vectors.weak(value):
                continue
            if driver and (base.kinds[driver[0]] in ("gate",) or driver[0] in base.spares):
                continue
            self.matches[value].append(net)
        self.walks = {}

    def base_match(self, net):
        value = self.patched_signature.get(net)
        if value is None or self.vectors.weak(value):
            return False
        return value in self.matches or (value ^ self.vectors.mask) in self.matches

    def walk(self, signal, limit=64):
        """Give the patched-netlist cells that build a signal from nets that the base holds."""
        if signal in self.walks:
            return self.walks[signal]
        gates = set()
        bounds = set()
        stack = [signal]
        seen = set()
        result = None
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                continue
            if self.base_match(net):
                bounds.add(net)
                continue
            driver = self.patched.driver.get(net)
            if driver is None or self.patched.kinds[driver[0]] != "logic":
                break
            gates.add(driver[0])
            if len(gates) > limit:
                break
            stack.extend(self.patched.input_nets(driver[0]))
        else:
            result = (frozenset(gates), frozenset(bounds))
        self.walks[signal] = result
        return result

    def boundary_net(self, signal, forbidden, reference):
        """Pick the base net equal to a patched-netlist signal, nearest the roots where placement is known."""
        value = self.patched_signature[signal]
        choices = [(net, "same") for net in self.matches.get(value, [])]
        choices += [(net, "inverted") for net in self.matches.get(value ^ self.vectors.mask, [])]
        choices = [choice for choice in choices if choice[0] not in forbidden]
        if not choices:
            return None

        def distance(choice):
            driver = self.base.driver.get(choice[0])
            place = self.places.get(driver[0]) if driver else None
            if place is None or reference is None:
                return (1, 0, choice[0])
            return (0, abs(place[0] - reference[0]) + abs(place[1] - reference[1]), choice[0])

        return min(choices, key=distance)


def changed_words(path):
    words = set()
    for line in open(path):
        match = re.match(r"^\s*Unproven \$equiv \S+ \\(\S+)_gold( \[(\d+)\])?", line)
        if match:
            words.add(match.group(1))
    return words


def check_same_ports(old, new):
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_cones: FAIL, the ports differ")


def check_same_boundary(old_boundary, new_boundary):
    if old_boundary != new_boundary:
        added = sorted(new_boundary - old_boundary)[:5]
        removed = sorted(old_boundary - new_boundary)[:5]
        sys.exit(f"eco_cones: FAIL, registers or macros differ (added {added}, removed {removed})")


def check_compare_log(path):
    """Refuse a comparison log without its result, or cut off inside its list of unproven signals."""
    log = open(path).read().splitlines()
    if not any(re.match(r"^Found \d+ \$equiv cells in equiv", line) for line in log):
        sys.exit(f"eco_cones: FAIL, no comparison result in {path}")
    counts = [int(match.group(1)) for match in
              (re.match(r"^\s*Of those cells \d+ are proven and (\d+) are unproven", line) for line in log) if match]
    listed = sum(1 for line in log if re.match(r"^\s*Unproven \$equiv ", line))
    if len(counts) != 1 or counts[0] != listed:
        stated = counts[0] if len(counts) == 1 else "no count of"
        sys.exit(f"eco_cones: FAIL, {path} states {stated} unproven signals and lists {listed}")


def register_word(name):
    return re.sub(r"(\[\d+\])?\$_[A-Z0-9_]+_$", "", name)


def metal_main():
    parser = argparse.ArgumentParser(description="Find a metal-only patch of the base layout's netlist")
    parser.add_argument("--metal", action="store_true", required=True)
    parser.add_argument("--old", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--compare", required=True, help="log of the register-by-register RTL comparison")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="placement", help="placed DEF of the base layout, to pick boundary nets near the roots")
    parser.add_argument("--out", required=True, help="patch table")
    parser.add_argument("--work", required=True, help="folder for the proof and mapping runs")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--held-low", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--depth", type=int, default=3, help="levels of the base cone searched for a cut")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the views and both netlists
    check_compare_log(arguments.compare)
    print(f"eco_cones: reading {len(arguments.liberty)} Liberty files")
    library = Library(arguments.liberty, arguments.lef)
    print(f"eco_cones: reading {arguments.old}")
    base = Design(arguments.old, library, arguments.spare_prefix)
    print(f"eco_cones: reading {arguments.new}")
    patched = Design(arguments.new, library)
    check_same_ports(base, patched)
    base_boundary = {name for name, kind in base.kinds.items() if kind in ("register", "macro") and name not in base.spares}
    patched_boundary = {name for name, kind in patched.kinds.items() if kind in ("register", "macro")}
    check_same_boundary(base_boundary, patched_boundary)

    # Simulate both netlists
    vectors = Vectors(arguments.vectors, arguments.seed, arguments.held_low)
    print(f"eco_cones: simulating {len(base.order)} and {len(patched.order)} logic cells on {vectors.width} "
          f"random vectors, {', '.join(arguments.held_low) or 'no port'} held at 0")
    base_signature = simulate(base, vectors)
    patched_signature = simulate(patched, vectors)
    for design in (base, patched):
        if design.undriven:
            print(f"eco_cones: note, {len(design.undriven)} nets of {design.path} have no driver and are taken as "
                  f"free inputs, such as {sorted(design.undriven)[0]}")

    # Compare every register's next value
    registers = base.registers()
    differing = []
    patched_next = {}
    for register in registers:
        old_next, _ = next_state(base, base_signature, vectors, register)
        new_next, new_enable = next_state(patched, patched_signature, vectors, register)
        patched_next[register] = (new_next, new_enable)
        if old_next != new_next:
            differing.append(register)

    # Check them against the RTL comparison. It flattens arrays of words
    # (counter[9][0] is counter[0] [288]) and proves a register behind a
    # changed wire from that wire's old value, so its list names the changed
    # registers neither fully nor by their netlist names.
    words = {re.sub(r"\[\d+\]", "", word) for word in changed_words(arguments.compare)}
    print(f"eco_cones: {len(differing)} of {len(registers)} registers take a different next value")
    for name in differing:
        print(f"  {name}")
    for name in differing:
        if re.sub(r"\[\d+\]", "", register_word(name)) not in words:
            print(f"eco_cones: note, the RTL comparison lists no word of {name}; it lists {', '.join(sorted(words))}")
    if not words and differing:
        sys.exit("eco_cones: FAIL, the netlists differ where the RTL comparison found the two RTLs equal")
    if not differing:
        sys.exit("eco_cones: FAIL, no register's next value differs")

    # Prove the registers of the named words as well, because a change that
    # no vector shows would pass the simulation.
    named = [name for name in registers if re.sub(r"\[\d+\]", "", register_word(name)) in words]
    proven_registers = sorted(set(differing) | set(named))
    clocked_by = defaultdict(set)
    for register in registers:
        gate = base.clock_gate(register)
        if gate:
            clocked_by[gate].add(register)

    # Find the roots
    roots = []
    gate_targets = {}
    for register in differing:
        new_next, new_enable = patched_next[register]
        patched_data = patched.instances[register][1]["D"]
        roots.append({"instance": register, "pin": "D", "register": register, "net": base.instances[register][1]["D"],
                      "target": patched_signature[patched_data], "care": new_enable, "signal": patched_data})
        gate = base.clock_gate(register)
        patched_gate = patched.clock_gate(register)
        if gate is None:
            if new_enable != vectors.mask:
                sys.exit(f"eco_cones: FAIL, {register} has no clock gate in the base and a gated clock in the patched netlist")
            continue
        if gate in gate_targets:
            if gate_targets[gate] != new_enable:
                sys.exit(f"eco_cones: FAIL, clock gate {gate} serves registers whose new enables differ")
            continue
        gate_targets[gate] = new_enable
        gate_connections = base.instances[gate][1]
        signal = patched.instances[patched_gate][1]["ENA"] if patched_gate else "1'b1"
        roots.append({"instance": gate, "pin": "ENA", "register": register, "net": gate_connections["ENA"],
                      "target": new_enable, "care": vectors.mask, "signal": signal})

    # Locate the roots
    places = read_placement(arguments.placement) if arguments.placement else {}
    located = [places[root["instance"]] for root in roots if root["instance"] in places]
    reference = None
    if located:
        reference = (sum(x for x, _ in located) / len(located), sum(y for _, y in located) / len(located))
    finder = Finder(base, patched, vectors, base_signature, patched_signature, places)

    # Collect candidate signals
    patched_cone = set()
    for root in roots:
        if root["signal"] not in ("1'b0", "1'b1"):
            patched_cone |= logic_cone(patched, [root["signal"]])[1]
    patched_cone = sorted(patched_cone)

    def attempt(banned):
        # Search the cuts twice. The second sweep sees the first sweep's choices
        # for later roots, so that an early root can share their signals.
        previous = []
        for sweep in (1, 2):
            chosen_gates = set()
            chosen_outputs = set()
            rewires = {}
            selections = []
            for index, root in enumerate(roots):
                later = [item for item in previous if roots.index(item[0]) > index]
                shared_gates = chosen_gates.union(*[item[5] for item in later])
                shared_outputs = chosen_outputs | {(item[3], item[4]) for item in later}
                shared_rewires = {(item[1], item[2]): (item[3], item[4]) for item in later}
                shared_rewires.update(rewires)
                data_net = root["net"]
                if (base_signature[data_net] ^ root["target"]) & root["care"] == 0:
                    root["needed"] = False
                    continue
                root["needed"] = True
                pins, cone = fan_in_pins(base, data_net, arguments.depth)
                candidates = [(root["instance"], root["pin"], 0)] + [(name, pin, level) for name, pin, level in pins]
                best = None
                for name, pin, level in candidates:
                    if (root["instance"], name, pin) in banned:
                        continue

                    # Skip a pin on a nearly constant net (a long carry), because the
                    # vectors cannot tell what it must become.
                    if level and vectors.weak(base_signature[base.instances[name][1][pin]]):
                        continue
                    if level == 0:
                        required, care = root["target"], root["care"]
                    else:
                        low = forced_value(base, base_signature, vectors.mask, data_net, cone, name, pin, 0)
                        high = forced_value(base, base_signature, vectors.mask, data_net, cone, name, pin, vectors.mask)
                        good_low = ~(low ^ root["target"]) & root["care"]
                        good_high = ~(high ^ root["target"]) & root["care"]
                        if root["care"] & ~good_low & ~good_high:
                            continue
                        care = (good_low ^ good_high) & vectors.mask
                        required = good_high & ~good_low & vectors.mask
                    if vectors.weak(required & care) or vectors.weak(~required & care & vectors.mask):
                        continue
                    for signal in patched_cone:
                        value = patched_signature.get(signal)
                        if value is None:
                            continue
                        if (value ^ required) & care == 0:
                            polarity = "same"
                        elif (value ^ vectors.mask ^ required) & care == 0:
                            polarity = "inverted"
                        else:
                            continue
                        built = finder.walk(signal)
                        if built is None:
                            continue
                        gates, _ = built
                        added = len(gates - shared_gates) + (1 if polarity == "inverted" and (signal, polarity) not in shared_outputs else 0)
                        earlier = shared_rewires.get((name, pin))
                        if earlier is not None and earlier != (signal, polarity):
                            continue
                        current = base_signature[base.instances[name][1][pin]]
                        change = bin((current ^ required) & care).count("1")
                        cost = (added, len(gates), 0 if earlier else 1, change, level, signal)
                        if best is None or cost < best[0]:
                            best = (cost, name, pin, signal, polarity, gates)
                if best is None:
                    sys.exit(f"eco_cones: FAIL, no cut within {arguments.depth} levels of {root['instance']}/{root['pin']} "
                             "matches a signal of the patched netlist")
                _, name, pin, signal, polarity, gates = best
                chosen_gates |= gates
                chosen_outputs.add((signal, polarity))
                rewires[(name, pin)] = (signal, polarity)
                selections.append((root, name, pin, signal, polarity, gates))
                if sweep == 2:
                    print(f"  {root['instance']}/{root['pin']}: cut at {name}/{pin}, {polarity} {signal}")
            previous = selections
        needed = [root for root in roots if root["needed"]]
        print(f"eco_cones: {len(needed)} of {len(roots)} roots need a change, cut at {len(rewires)} pins, "
              f"{len(chosen_gates)} cells of the patched netlist to rebuild")

        # Pick the boundary nets
        forbidden = fan_out_nets(base, {name for name, _ in rewires if base.kinds[name] == "logic"})
        signals = {signal for signal, _ in chosen_outputs}
        bounds = set()
        for signal in signals:
            bounds |= finder.walk(signal)[1]
        boundary = {}
        for net in sorted(bounds):
            picked = finder.boundary_net(net, forbidden, reference)
            if picked is None:
                sys.exit(f"eco_cones: FAIL, the patched netlist's {net} matches only base nets behind the cut")
            boundary[net] = picked

        # Write the new logic
        # Merge inputs by base net
        used = set()
        base_inputs = {}
        for net, (picked, _) in sorted(boundary.items()):
            if picked not in base_inputs:
                base_inputs[picked] = safe_name("b_" + picked, used)
        inputs = {net: base_inputs[picked] for net, (picked, _) in boundary.items()}
        wires = {}
        body = []

        def wire(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net in inputs:
                return f"(~{inputs[net]})" if boundary[net][1] == "inverted" else inputs[net]
            if net not in wires:
                wires[net] = safe_name("w_" + net, used)
            return wires[net]

        for gate in sorted(chosen_gates, key=patched.position.get):
            cell, connections = patched.instances[gate]
            for pin, pin_inputs, tree, _ in library.logic(cell):
                output = connections.get(pin)
                if output and output not in inputs:
                    text = tree_text(tree, lambda name: wire(connections[name]), "verilog")
                    body.append(f"  assign {wire(output)} = {text};")
        word = safe_name(register_word(needed[0]["register"]).split(".")[-1], set())
        names = {}
        stems = {}
        for signal, polarity in sorted(chosen_outputs):
            if signal not in stems:
                stems[signal] = f"{word}_sel" if not stems else f"{word}_sel{len(stems) + 1}"
            stem = stems[signal]
            names[(signal, polarity)] = safe_name(stem if polarity == "same" else stem + "_n", used)
        outputs = list(names.values())
        for (signal, polarity), name in names.items():
            text = wire(signal)
            body.append(f"  assign {name} = {'~' if polarity == 'inverted' else ''}{text};")
        ports = sorted(base_inputs.values()) + outputs
        logic_text = [f"module eco_logic({', '.join(ports)});"]
        logic_text += [f"  input {name};" for name in sorted(base_inputs.values())]
        logic_text += [f"  output {name};" for name in outputs]
        logic_text += [f"  wire {name};" for name in wires.values()]
        logic_text += body + ["endmodule", ""]
        (work / "logic.v").write_text("\n".join(logic_text))

        # Map onto the spare types
        spare_lib = work / "spare_cells.lib"
        spare_liberty(arguments.liberty, spare_lib)
        script = [f"read_verilog {work / 'logic.v'}", "synth -flatten -top eco_logic", f"abc -liberty {spare_lib}",
                  "opt_clean -purge", f"stat -liberty {spare_lib}", f"write_verilog -noattr {work / 'mapped.v'}"]
        (work / "map.ys").write_text("\n".join(script) + "\n")
        print(f"eco_cones: mapping {len(chosen_gates)} cells of new logic onto the spare types")
        result = subprocess.run(["yosys", "-q", "-l", str(work / "map.log"), str(work / "map.ys")],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            sys.exit(f"eco_cones: FAIL, mapping stopped: {result.stderr.strip()[-300:]}")
        aliases = {}
        _, _, mapped = read_netlist(work / "mapped.v", aliases)
        gate_lines = []
        gate_types = defaultdict(int)
        internal = {}
        input_port = {name: picked for picked, name in base_inputs.items()}

        def patch_net(net):
            while net in aliases:
                net = aliases[net]
            if net in input_port:
                return f"base:{input_port[net]}"
            if net in outputs:
                return f"new:{net}"
            if net in ("1'b0", "1'b1"):
                sys.exit(f"eco_cones: FAIL, the mapped logic ties a pin to {net}")
            if net not in internal:
                internal[net] = f"{word}_n{len(internal) + 1}"
            return f"new:{internal[net]}"

        for name, (cell, connections) in sorted(mapped.items()):
            short = cell[:-len(SPARE_SUFFIX)] if cell.endswith(SPARE_SUFFIX) else cell
            if short not in SPARE_TYPES:
                sys.exit(f"eco_cones: FAIL, the mapped logic uses {cell}, which no spare group holds")
            gate_types[short] += 1
            pins = "\t".join(f"{pin}={patch_net(net)}" for pin, net in sorted(connections.items()))
            output_pins = library.output_pins(cell)
            output = next(patch_net(net) for pin, net in sorted(connections.items()) if pin in output_pins)
            gate_lines.append([short, pins, output])

        # Resolve copied outputs
        output_net = {}
        for name in outputs:
            target = name
            while target in aliases:
                target = aliases[target]
            output_net[name] = patch_net(target) if target != name else f"new:{name}"
        driven = {output for _, _, output in gate_lines}
        for name in outputs:
            if output_net[name].startswith("new:") and output_net[name] not in driven:
                sys.exit(f"eco_cones: FAIL, no mapped cell drives {name}")

        # Name each gate by its output
        gates = sorted((output.split(":", 1)[1], short, pins) for short, pins, output in gate_lines)
        print(f"eco_cones: {len(gates)} spare cells: " + ", ".join(f"{count} {short}" for short, count in sorted(gate_types.items())))

        # Simulate the patched base
        patched_base = apply_patch(base, gates, rewires, names, output_net)
        check_signature = simulate(patched_base, vectors)
        wrong = []
        for register in registers:
            value, _ = next_state(patched_base, check_signature, vectors, register)
            if value != patched_next[register][0]:
                wrong.append(register)
        print(f"eco_cones: simulation of the patched base, {len(wrong)} of {len(registers)} registers differ "
              f"from the patched netlist on {vectors.width} vectors (a signature match is not a proof)")
        if wrong:
            sys.exit(f"eco_cones: FAIL, the patch leaves {len(wrong)} registers different, first {wrong[0]}")

        # Add the registers that the moved pins reach
        reached = fan_out_nets(patched_base, {f"eco:{gate_id}" for gate_id, _, _ in gates}
                               | {name for name, _ in rewires if base.kinds[name] == "logic"})
        touched = set(proven_registers)
        for name, _ in rewires:
            if base.kinds[name] == "register":
                touched.add(name)
            elif base.kinds[name] == "gate":
                touched |= clocked_by.get(name, set())
        for net in reached:
            for load, pin in patched_base.loads.get(net, []):
                if patched_base.kinds[load] == "register" and pin == "D":
                    touched.add(load)
                elif patched_base.kinds[load] == "gate" and pin == "ENA":
                    touched |= clocked_by.get(load, set())
        checked = sorted(touched)

        # Prove boundary nets and next values
        miter = Miter(vectors)
        for net, (picked, polarity) in sorted(boundary.items()):
            left = miter.net(base, "base", picked)
            right = miter.net(patched, "patched", net)
            miter.prove(f"boundary {picked} as {net}", left, f"~{right}" if polarity == "inverted" else right)
        for register in checked:
            sides = []
            for side, design in (("eco", patched_base), ("patched", patched)):
                connections = design.instances[register][1]
                data = miter.net(design, side, connections["D"])
                gate = design.clock_gate(register)
                if gate is None:
                    enable = "1'b1"
                else:
                    gate_connections = design.instances[gate][1]
                    enable = miter.net(design, side, gate_connections["ENA"])
                    if gate_connections.get("SE"):
                        enable = f"({enable} | {miter.net(design, side, gate_connections['SE'])})"
                held = f"(~{miter.source(f'register:{register}:QN')})"
                sides.append(f"(({enable} & {data}) | (~{enable} & {held}))")
            miter.prove(f"register {register}", sides[0], sides[1])
        print(f"eco_cones: proving {len(boundary)} boundary nets and the next values of {len(checked)} registers "
              f"({len(differing)} changed, {len(touched) - len(proven_registers)} more that the patch reaches, the others "
              f"of the words that the RTL comparison names) with Yosys's SAT solver")
        verdicts = miter.run(work, "proof")
        for label, verdict in sorted(verdicts.items()):
            if not label.startswith("register") or verdict != "proven":
                print(f"  {label}: {verdict}")
        proven = sum(1 for verdict in verdicts.values() if verdict == "proven")
        print(f"eco_cones: {proven} of {len(verdicts)} proven, register outputs, macro outputs and ports taken as free inputs")
        if proven != len(verdicts):
            refuted = [label for label, verdict in verdicts.items() if verdict == "refuted"]
            if len(refuted) + proven != len(verdicts):
                sys.exit("eco_cones: FAIL, a proof gave no result")
            return {"refuted": refuted, "selections": selections}
        return {"refuted": [], "selections": selections, "boundary": boundary, "gates": gates, "rewires": rewires,
                "names": names, "output_net": output_net, "needed": needed}

    # Search, dropping refuted cuts
    banned = set()
    for round_number in range(1, 6):
        found = attempt(banned)
        if not found["refuted"]:
            break
        for label in found["refuted"]:
            kind, name = label.split(" ", 2)[:2]
            if kind == "boundary":
                sys.exit(f"eco_cones: FAIL, boundary net {name} matched its signal on every vector and is refuted")
            if name not in differing:
                sys.exit(f"eco_cones: FAIL, {name} takes the same next value on every vector and is refuted, "
                         "so its change is too rare for the vectors to find a cut")
            for root, cut_name, cut_pin, _, _, _ in found["selections"]:
                if root["register"] == name and root["pin"] == "D":
                    banned.add((root["instance"], cut_name, cut_pin))
        print(f"eco_cones: round {round_number}, {len(found['refuted'])} next values refuted, "
              f"{len(banned)} cuts dropped, searching again")
    else:
        sys.exit("eco_cones: FAIL, five rounds of the search left refuted next values")
    boundary, gates, rewires = found["boundary"], found["gates"], found["rewires"]
    names, output_net, needed = found["names"], found["output_net"], found["needed"]

    # Write the patch table
    with open(arguments.out, "w") as table:
        table.write("# Generated by scripts/eco_cones.py --metal from the base and patched netlists\n")
        table.write(f"# Cuts chosen on {vectors.width} random vectors; boundary nets and next values proven by SAT\n")
        for root in roots:
            if root["needed"]:
                table.write(f"root\t{root['instance']}\t{root['pin']}\t{root['register']}\n")
        for net, (picked, polarity) in sorted(boundary.items(), key=lambda item: item[1][0]):
            driver = patched.driver.get(net)
            signal = net
            if driver and patched.kinds[driver[0]] == "register":
                signal = register_word(driver[0]) + register_bit(driver[0])
                polarity = {"same": "inverted", "inverted": "same"}[polarity] if driver[1] == "QN" else polarity
            table.write(f"boundary\t{picked}\t{signal}\t{polarity}\n")
        for gate_id, short, pins in gates:
            table.write(f"gate\t{gate_id}\t{short}\t{pins}\n")
        for (name, pin), key in sorted(rewires.items()):
            table.write(f"rewire\t{name}\t{pin}\t{output_net[names[key]]}\n")
    print(f"eco_cones: {len(needed)} roots, {len(boundary)} boundary nets, {len(gates)} gates, {len(rewires)} rewires, "
          f"written to {arguments.out}")


def register_bit(name):
    match = re.search(r"(\[\d+\])\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else ""


def apply_patch(base, gates, rewires, names, output_net):
    """Give a copy of the base netlist with the new gates added and the cut pins moved."""
    patched = Design.__new__(Design)
    patched.path = base.path + " with the patch"
    patched.library = base.library
    patched.inputs, patched.outputs = base.inputs, base.outputs
    patched.instances = {name: (cell, dict(connections)) for name, (cell, connections) in base.instances.items()}
    patched.kinds = dict(base.kinds)
    patched.spares = base.spares

    def database_net(text):
        kind, name = text.split(":", 1)
        return name if kind == "base" else f"eco:{name}"

    for gate_id, short, pins in gates:
        connections = {pin: database_net(net) for pin, net in (item.split("=", 1) for item in pins.split("\t"))}
        name = f"eco:{gate_id}"
        patched.instances[name] = (short + SPARE_SUFFIX, connections)
        patched.kinds[name] = "logic"
    for (name, pin), key in rewires.items():
        patched.instances[name][1][pin] = database_net(output_net[names[key]])
    patched.index()
    return patched

def main():
    if "--metal" in sys.argv[1:]:
        metal_main()
        return
    parser = argparse.ArgumentParser(description="Collect the new fan-in cones of the registers that changed")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--compare", required=True, help="log of the register-by-register RTL comparison")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="table of the cone cells to copy")
    arguments = parser.parse_args()

    outputs_of = read_directions(arguments.lef)
    print(f"eco_cones: reading {arguments.old}")
    old = Netlist(arguments.old, outputs_of)
    print(f"eco_cones: reading {arguments.new}")
    new = Netlist(arguments.new, outputs_of)

    # Compare the port lists and the register and macro names
    check_same_ports(old, new)
    old_boundary = {name for name in old.instances if old.is_boundary(name)}
    new_boundary = {name for name in new.instances if new.is_boundary(name)}
    check_same_boundary(old_boundary, new_boundary)

    # Take the registers that the RTL comparison found changed
    check_compare_log(arguments.compare)
    changed, unmatched = changed_registers(arguments.compare, new)
    for word in unmatched:
        bits = [port for port in new.outputs if port == word or port.startswith(word + "[")]
        if not bits:
            print(f"eco_cones: note, {word} changed and is no register or port; its registers are listed below")
            continue
        for port in bits:
            if not new.fan_in([port])[1] & set(changed):
                sys.exit(f"eco_cones: FAIL, output {port} changed with no changed register behind it")
        print(f"eco_cones: note, output {word} changed through the registers below")
    print(f"eco_cones: {len(changed)} of {len(new_boundary)} registers and macros changed fan-in")
    for name in changed:
        print(f"  {name}")
    if not changed:
        sys.exit("eco_cones: FAIL, no register's fan-in changed")

    # Collect the new cones of their data pins; a changed clock or clock gate
    # would change the tree, which this stage does not do
    roots = []
    for name in changed:
        cell, connections = new.instances[name]
        old_connections = old.instances[name][1]
        for pin, net in sorted(connections.items()):
            if pin in outputs_of[cell]:
                continue
            if pin == "CLK":
                old_driver = old.driver.get(old_connections[pin], (old_connections[pin], ""))[0]
                new_driver = new.driver.get(net, (net, ""))[0]
                if old_driver != new_driver:
                    sys.exit(f"eco_cones: FAIL, {name} is clocked by {new_driver}, was {old_driver}")
                continue
            roots.append((name, pin, net))
    gates = new.fan_in(net for _, _, net in roots)[0]

    # Write the table: roots, then cells with each pin's net, where a net is
    # new, or a register's, macro's or port's own
    def boundary_of(net):
        if net in new.inputs:
            return f"port:{net}"
        name, pin = new.driver[net]
        if name in gates:
            return f"new:{net}"
        return f"instance:{name}/{pin}"

    with open(arguments.out, "w") as table:
        table.write("# Generated by scripts/eco_cones.py from the two netlists and the RTL comparison\n")
        for name, pin, net in roots:
            table.write(f"root\t{name}\t{pin}\t{boundary_of(net)}\n")
        for name in sorted(gates):
            cell, connections = new.instances[name]
            pins = " ".join(f"{pin}={boundary_of(net)}" for pin, net in sorted(connections.items()))
            table.write(f"cell\t{name}\t{cell}\t{pins}\n")
    print(f"eco_cones: {len(roots)} data pins, {len(gates)} cells in their new cones, written to {arguments.out}")


if __name__ == "__main__":
    main()
