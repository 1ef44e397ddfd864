#!/usr/bin/env python3
"""Held-net route checks on damaged copies of its inputs and outputs."""

import re
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/eco_route.py"


def net_span(lines, name, start):
    """Line range of a net's statement, from its first line to the one that ends it."""
    pattern = re.compile(rf"^\s+- {re.escape(name)} ")
    first = next(number for number in range(start, len(lines)) if pattern.match(lines[number]))
    last = first
    while not lines[last].rstrip().endswith(";"):
        last += 1
    return first, last


def section_start(lines, name):
    return next(number for number, line in enumerate(lines) if line.startswith(f"{name} "))


def changed_nets(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    return {row[0]: row for row in rows}


# Damages of the routed DEF, each with the message that splice must give

def held_moved(lines, changed):
    """Move one M2 shape of the first held signal net by 1 nm."""
    start = section_start(lines, "SPECIALNETS")
    for number in range(start, len(lines)):
        match = re.match(r"^(\s+NEW M2 18 \+ SHAPE COREWIRE \( )(\d+)( .*)$", lines[number])
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}\n"
            return f"line {number + 1}", "held nets came back changed"
    raise SystemExit("no held M2 shape found")


def upper_layer(lines, changed):
    """Give the first new net a via up to M7 and a stub on it."""
    name = sorted(net for net, row in changed.items() if row[1] == "new")[0]
    first, last = net_span(lines, name, section_start(lines, "NETS"))
    via = next(number for number in range(first, last + 1) if re.search(r"\) VIA\d\d", lines[number]))
    x, y = re.search(r"\( (\d+) (\d+) \)", lines[via]).groups()
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
    lines.insert(last + 1, f"      NEW M6 ( {x} {y} ) VIA67\n      NEW M7 ( {x} {y} ) ( * {int(y) + 500} ) ;\n")
    return f"net {name}", "wiring on M7"


def old_wire_cut(lines, changed):
    """Take one element out of the fixed wire of the first touched net that gained pins."""
    name = sorted(net for net, row in changed.items() if row[1] == "touched" and row[2])[0]
    first, last = net_span(lines, name, section_start(lines, "NETS"))
    fixed = next(number for number in range(first, last + 1) if "+ FIXED" in lines[number])
    lines[fixed + 1] = ""
    return f"net {name}", "held wire came back changed"


def open_net(lines, changed):
    """Take the first via out of the largest new net."""
    name = max((net for net, row in changed.items() if row[1] == "new"), key=lambda net: len(changed[net][2].split()))
    first, last = net_span(lines, name, section_start(lines, "NETS"))
    via = next(number for number in range(first + 1, last) if re.search(r"\) VIA\d\d\s*$", lines[number]))
    lines[via] = ""
    return f"net {name}", "groups"


def rule_spacing(lines, changed):
    """Run a stub of the first new net beside an M4 wire of a held net under a rule, 40 nm off."""
    start = section_start(lines, "SPECIALNETS")
    held = None
    for number in range(start, section_start(lines, "NETS")):
        if lines[number].startswith("    - "):
            name = lines[number].split()[1]
        match = re.search(r"M4 24 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines[number])
        if match and name in RULE_NETS:
            held = name
            x1, y, x2, _ = (int(value) for value in match.groups())
            break
    if held is None:
        raise SystemExit("no held M4 wire of a net under a rule")
    name = sorted(net for net, row in changed.items() if row[1] == "new")[0]
    first, last = net_span(lines, name, section_start(lines, "NETS"))
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
    lines.insert(last + 1, f"      NEW M4 ( {x1} {y + 64} ) ( {x2} * ) ;\n")
    return f"net {name} beside {held}", "asks for"


def cell_moved(lines, changed):
    """Move the first placed cell one site east."""
    for number in range(section_start(lines, "COMPONENTS"), len(lines)):
        match = re.match(r"^(.* \+ (?:PLACED|FIXED) \( )(\d+)( .*)$", lines[number])
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}\n"
            return f"line {number + 1}", "COMPONENTS of"
    raise SystemExit("no placed cell found")


CASES = {"held_moved": held_moved, "cell_moved": cell_moved, "upper_layer": upper_layer, "old_wire_cut": old_wire_cut, "open_net": open_net,
         "rule_spacing": rule_spacing}
RULE_NETS = set()


def pin_kept(rows):
    """List a pin that stays on its net among that net's removed pins."""
    for row in rows:
        if row[1] == "touched" and row[2]:
            row[3] = " ".join(row[3].split() + row[2].split()[:1])
            return f"net {row[0]}", "is still on it"
    raise SystemExit("no touched net that gained a pin")


def main():
    rewired, scratch, held_rules, routed, changed_path, work = sys.argv[1:7]
    lefs = sys.argv[7:]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    changed = changed_nets(changed_path)
    RULE_NETS.update(line.split("\t")[0] for line in Path(held_rules).read_text().splitlines()
                     if line and not line.startswith("#"))
    original = Path(routed).read_text().splitlines(keepends=True)

    # Write the damaged copies of the route, then splice them
    runs = {}
    for case, damage in CASES.items():
        lines = list(original)
        where, expected = damage(lines, changed)
        damaged = work / f"{case}.def"
        damaged.write_text("".join(lines))
        print(f"eco_route_{case}: damaged {where} in {damaged}")
        command = [sys.executable, SCRIPT, "splice", "--scratch", scratch, "--routed", str(damaged), "--lef", *lefs,
                   "--held-rules", held_rules, "--out", str(work / f"{case}_spliced.def"),
                   "--summary", str(work / f"{case}_summary.tsv")]
        runs[case] = (command, expected)

    # Write a changed-net list that contradicts the layout, then prepare on it
    rows = [list(row) for row in changed.values()]
    where, expected = pin_kept(rows)
    damaged = work / "pin_kept.tsv"
    damaged.write_text("".join("\t".join(row) + "\n" for row in rows))
    print(f"eco_route_pin_kept: damaged {where} in {damaged}")
    runs["pin_kept"] = ([sys.executable, SCRIPT, "prepare", "--def", rewired, "--changed", str(damaged),
                         "--lef", *lefs, "--out", str(work / "pin_kept_scratch.def"),
                         "--held-rules", str(work / "pin_kept_rules.tsv")], expected)

    # Compare a damaged route with the route, which must differ
    runs["compare_differs"] = ([sys.executable, SCRIPT, "compare", "--first", routed, "--second",
                                str(work / "open_net.def"), "--nets", changed_path, "--lef", *lefs], "differ")
    print(f"eco_route_compare_differs: the route against {work / 'open_net.def'}")

    # Give the ECO's rule check one violation more than the base layout's, on this ECO's own nets
    touched = sorted(net for net, row in changed.items() if row[1] == "touched")
    new = sorted(net for net, row in changed.items() if row[1] == "new")
    if not touched or not new:
        raise SystemExit("no touched and new changed nets to name in a rule report")
    violation = ("violation type: Metal Spacing\n\tsrcs: net:{0} net:{1}\n"
                 "\tbbox = (20.0000, 150.0000) - (20.0180, 150.0360) on Layer M2\n")
    base = work / "drc_base.rpt"
    base.write_text(violation.format("VDD", touched[0]))
    eco = work / "drc_eco.rpt"
    eco.write_text(violation.format("VDD", touched[0]) + violation.format(touched[-1], new[0]))
    runs["drc_new"] = ([sys.executable, SCRIPT, "drc", "--base", str(base), "--eco", str(eco)], "are new")
    print(f"eco_route_drc_new: one violation added in {eco}")

    # Run four at a time
    failed = 0
    cases = list(runs)
    for start in range(0, len(cases), 4):
        batch = {case: subprocess.Popen(runs[case][0], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                 for case in cases[start:start + 4]}
        for case, process in batch.items():
            expected = runs[case][1]
            output, _ = process.communicate()
            (work / f"{case}.log").write_text(output)
            if process.returncode != 0 and "eco_route: FAIL" in output and expected in output:
                print(f"eco_route_{case}: PASS, the script failed with '{expected}'")
            elif process.returncode != 0:
                failed += 1
                print(f"eco_route_{case}: FAIL, the script stopped for another reason: {output.strip()[-300:]}")
            else:
                failed += 1
                print(f"eco_route_{case}: FAIL, the script passed the damaged input")
    print(f"{len(runs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
