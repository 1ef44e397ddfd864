#!/usr/bin/env python3
"""ECO cone collection"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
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


def read_netlist(path):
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


def main():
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
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_cones: FAIL, the ports differ")
    old_boundary = {name for name in old.instances if old.is_boundary(name)}
    new_boundary = {name for name in new.instances if new.is_boundary(name)}
    if old_boundary != new_boundary:
        added = sorted(new_boundary - old_boundary)[:5]
        removed = sorted(old_boundary - new_boundary)[:5]
        sys.exit(f"eco_cones: FAIL, registers or macros differ (added {added}, removed {removed})")

    # Take the registers that the RTL comparison found changed
    log = open(arguments.compare).read().splitlines()
    if not any(re.match(r"^Found \d+ \$equiv cells in equiv", line) for line in log):
        sys.exit(f"eco_cones: FAIL, no comparison result in {arguments.compare}")

    # A log cut off inside the list would give too few registers, so its
    # unproven lines must add up to the count that the comparison states
    counts = [int(match.group(1)) for match in
              (re.match(r"^\s*Of those cells \d+ are proven and (\d+) are unproven", line) for line in log) if match]
    listed = sum(1 for line in log if re.match(r"^\s*Unproven \$equiv ", line))
    if len(counts) != 1 or counts[0] != listed:
        stated = counts[0] if len(counts) == 1 else "no count of"
        sys.exit(f"eco_cones: FAIL, {arguments.compare} states {stated} unproven signals and lists {listed}")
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
