#!/usr/bin/env python3
"""Power and cell accounting of a layout."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_COLUMNS = ["instance", "master", "area_um2", "origin", "sink", "clocks", "holds", "level",
                "depth", "fanout", "buffers"]
ORIGINS = {"fill", "tap", "macro", "register", "clock_gate", "hold", "setup", "remap", "electrical",
           "port_in", "port_out", "scan_out", "tree", "tree_delay", "branch", "tie", "logic"}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MASTER = re.compile(r"^(?P<function>.*?)x(?P<size>\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Sums must meet the sign-off's totals to this share
TOLERANCE = 0.001


def fail(message):
    print(f"account: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    if not Path(path).is_file():
        fail(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_netlist(path):
    """Instance name to master of a flat synthesized netlist."""
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master == "module":
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"no instances in {path}")
    return instances


def size(text):
    return float(text.replace("p", "0.", 1) if text.startswith("p") else text.replace("p", "."))


def master_change(before, after):
    """Kind of change from the synthesized master to the placed one."""
    if before == after:
        return "unchanged"
    old, new = MASTER.match(before), MASTER.match(after)
    if not old or not new:
        return "other"
    if old["function"].startswith("DFF") and new["function"].startswith("SDF"):
        return "scan swap"
    if old["function"] != new["function"]:
        return "other function"
    sized = size(new["size"]) - size(old["size"])
    swapped = old["vt"] != new["vt"]
    if sized and swapped:
        return "resized and Vt swapped"
    if sized > 0:
        return "upsized"
    if sized < 0:
        return "downsized"
    return f"Vt swapped {VT_NAMES[old['vt']]} to {VT_NAMES[new['vt']]}"


def cell_group(row):
    """Group of an added cell, with what it serves."""
    origin, sink, clocks = row["origin"], row["sink"], row["clocks"]
    if origin == "hold":
        if sink == "si":
            where = {"different": "clock nets differ", "same": "same clock net",
                     "port": "from scan_in"}.get(clocks, f"source {clocks}")
            return f"hold buffers into SI, {where}", "hold margin"
        if sink == "d":
            where = {"different": "clock nets differ", "same": "same clock net",
                     "port": "from an input port", "logic": "from logic"}.get(clocks, f"source {clocks}")
            return f"hold buffers into D, {where}", "hold margin"
        if sink.startswith("macro_"):
            return f"hold buffers into register-file {sink[6:]}", "hold margin"
        return f"hold buffers into {sink}", "hold margin"
    if origin == "setup":
        kind = "inverters" if re.match(r"^(INV|CKINV)", row["master"]) else "buffers"
        return f"setup repair {kind}", "setup repair"
    if origin == "remap":
        return "setup repair, restructured logic", "setup repair"
    if origin == "electrical":
        return "slew and capacitance repair buffers", "electrical repair"
    if origin == "tree":
        if row["level"] == "gate":
            return "clock tree, buffers behind a clock gate", "clock distribution"
        return f"clock tree, {row['level']}", "clock distribution"
    if origin == "tree_delay":
        return "clock tree, delay ahead of the root", "clock distribution"
    if origin == "branch":
        return "register-file clock branch", "clock distribution"
    if origin == "port_in":
        return "input port buffers", "interface"
    if origin == "port_out":
        return "output port buffers", "interface"
    if origin == "scan_out":
        return "scan-out buffers", "test"
    if origin == "tie":
        return "tie cells", "function"
    return f"other added cells ({origin})", "unknown"


def power_group(row, synthesized):
    """Power group of any instance."""
    origin = row["origin"]
    if origin == "macro":
        return "register files"
    if origin == "register":
        return "registers"
    if origin == "clock_gate":
        return "register-file clock branch" if row["level"] == "macro" else "register clock gates"
    if origin == "logic" and row["instance"] in synthesized:
        return "synthesized logic"
    if origin == "tie" and row["instance"] in synthesized:
        return "synthesized logic"
    if origin == "hold":
        sink = row["sink"]
        return f"hold buffers into {'register-file pins' if sink.startswith('macro_') else sink.upper() if sink in ('si', 'd') else sink}"
    if origin in ("fill", "tap"):
        return "fill, decap and taps"
    return cell_group(row)[0]


CLOCK_GROUPS = ["clock tree, delay ahead of the root", "clock tree, root", "clock tree, trunk",
                "clock tree, leaf", "clock tree, buffers behind a clock gate", "register clock gates",
                "register-file clock branch"]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="table of the cell accounting script")
    parser.add_argument("--masters", required=True, help="table of master areas")
    parser.add_argument("--clock-pins", required=True, help="table of the clock pin script")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    args = parser.parse_args()

    # Read the inputs
    cells = read_table(args.cells, CELL_COLUMNS)
    print(f"account: {len(cells)} instances in {args.cells}", file=sys.stderr)
    for number_, row in enumerate(cells, start=2):
        if row["origin"] not in ORIGINS:
            fail(f"{args.cells} line {number_}: unknown origin '{row['origin']}'")
        row["area"] = number(row["area_um2"], f"{args.cells} line {number_}")
    clock_pins = {row["instance"]: number(row["clock_internal_w"], args.clock_pins)
                  for row in read_table(args.clock_pins, ["instance", "clock_internal_w", "clock_activity"])}
    synthesized = read_netlist(args.netlist)
    print(f"account: {len(synthesized)} instances in {args.netlist}", file=sys.stderr)
    power_path = Path(args.signoff) / "power" / "instances.tsv"
    power = {}
    masters_in_power = {}
    for number_, row in enumerate(read_table(power_path, POWER_COLUMNS), start=2):
        values = [number(row[name], f"{power_path} line {number_}")
                  for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
        power[row["instance"]] = values
        masters_in_power[row["instance"]] = row["cell"]
    print(f"account: {len(power)} instances in {power_path}", file=sys.stderr)
    report_path = Path(args.signoff) / "report.json"
    if not report_path.is_file():
        fail(f"no file {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "synth_cells", "placed_cells"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_path} lacks {', '.join(missing)}")

    # Match the layout with the sign-off's power table
    names = {row["instance"] for row in cells}
    if names != set(power):
        only_layout, only_power = sorted(names - set(power)), sorted(set(power) - names)
        fail(f"the layout and the power table differ: {len(only_layout)} instances only in the layout "
             f"({' '.join(only_layout[:3])}), {len(only_power)} only in the power table ({' '.join(only_power[:3])})")
    changed = [row["instance"] for row in cells if row["master"] != masters_in_power[row["instance"]]]
    if changed:
        fail(f"{len(changed)} instances have another master in the power table ({' '.join(changed[:3])})")
    registers = {row["instance"] for row in cells if row["origin"] == "register"}
    if registers != set(clock_pins):
        fail(f"the clock pin table has {len(clock_pins)} registers, the layout {len(registers)}")

    # Count as the sign-off does: no fill, decap, taps or macros
    physical = {"fill", "tap", "macro"}
    placed = [row for row in cells if row["origin"] not in physical]
    synthesized_cells = {name: master for name, master in synthesized.items() if MASTER.match(master)}
    if len(placed) != figures["placed_cells"]:
        fail(f"{len(placed)} placed cells counted, the sign-off reports {figures['placed_cells']}")
    if len(synthesized_cells) != figures["synth_cells"]:
        fail(f"{len(synthesized_cells)} synthesized cells counted, the sign-off reports {figures['synth_cells']}")

    # Cells added after synthesis, by group
    areas = {row["master"]: number(row["area_um2"], args.masters)
             for row in read_table(args.masters, ["master", "area_um2"])}
    added = defaultdict(lambda: [0, 0.0, ""])
    for row in placed:
        if row["instance"] in synthesized_cells:
            continue
        group, serves = cell_group(row)
        added[group][0] += 1
        added[group][1] += row["area"]
        added[group][2] = serves
    kept = {row["instance"] for row in placed} & set(synthesized_cells)
    removed = [name for name in synthesized_cells if name not in kept]
    removed_area = 0.0
    for name in removed:
        if synthesized_cells[name] not in areas:
            fail(f"no area for the removed master {synthesized_cells[name]}")
        removed_area += areas[synthesized_cells[name]]
    rows = []
    causes = ["hold margin", "setup repair", "electrical repair", "clock distribution", "interface", "test", "function", "unknown"]
    for group in sorted(added, key=lambda name: (causes.index(added[name][2]), -added[name][0])):
        count, area, serves = added[group]
        rows.append([group, f"{count:,}", f"{area:,.2f}", serves])
    total_added = sum(value[0] for value in added.values())
    rows.append(["synthesized cells removed", f"{-len(removed):,}", f"{-removed_area:,.2f}", ""])
    net = total_added - len(removed)
    net_area = sum(value[1] for value in added.values()) - removed_area
    rows.append(["net change", f"{net:,}", f"{net_area:,.2f}", ""])
    if net != figures["placed_cells"] - figures["synth_cells"]:
        fail(f"the groups add up to {net} cells, not {figures['placed_cells'] - figures['synth_cells']}")
    print(f"account: {total_added} cells added, {len(removed)} removed", file=sys.stderr)
    print("Cells added after synthesis")
    print("---------------------------")
    print()
    print(rst_table(["Group", "Cells", "Area (um2)", "Serves"], rows))
    print()

    # Masters changed on kept cells
    changes = defaultdict(lambda: [0, 0.0])
    for row in placed:
        if row["instance"] not in kept:
            continue
        before = synthesized_cells[row["instance"]]
        if before not in areas and before != row["master"]:
            fail(f"no area for the synthesized master {before}")
        kind = master_change(before, row["master"])
        changes[kind][0] += 1
        changes[kind][1] += row["area"] - areas.get(before, row["area"])
    rows = [[kind, f"{count:,}", f"{area:+,.2f}"] for kind, (count, area) in
            sorted(changes.items(), key=lambda item: -item[1][0])]
    print("Synthesized cells kept, by change of master")
    print("-------------------------------------------")
    print()
    print(rst_table(["Change", "Cells", "Area change (um2)"], rows))
    print()

    # Scan links and their hold buffers
    links = defaultdict(lambda: [0, 0, 0])
    for row in cells:
        if row["origin"] != "register":
            continue
        holds = int(number(row["holds"], f"holds of {row['instance']}"))
        links[row["clocks"]][0] += 1
        links[row["clocks"]][1] += holds > 0
        links[row["clocks"]][2] += holds
    labels = {"different": "register on another clock net", "same": "register on the same clock net",
              "port": "scan_in port", "logic": "logic", "none": "unconnected"}
    rows = [[labels.get(relation, relation), f"{count:,}", f"{held:,}", f"{holds:,}"]
            for relation, (count, held, holds) in sorted(links.items(), key=lambda item: -item[1][0])]
    print("Scan links by source")
    print("--------------------")
    print()
    print(rst_table(["Source of the SI pin", "Links", "With hold buffers", "Hold buffers"], rows))
    print()

    # Clock gates and the buffers behind them
    gates = [row for row in cells if row["origin"] == "clock_gate" and row["level"] == "register"]
    behind = Counter(row["buffers"] for row in gates)
    single = [int(row["fanout"]) for row in gates if row["buffers"] == "1"]
    print(f"Register clock gates: {len(gates):,}. Buffers behind a gate: "
          + ", ".join(f"{count:,} gates with {buffers}" for buffers, count in sorted(behind.items())) + ".")
    if single:
        spread = Counter(single)
        print(f"Registers behind a gate with one buffer: {min(single)} to {max(single)}, "
              + ", ".join(f"{count:,} gates with {registers}" for registers, count in sorted(spread.items())) + ".")
    print()

    # Power by group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = defaultdict(float)
    for row in cells:
        internal, switching, leak, total = power[row["instance"]]
        if abs(internal + switching + leak - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"the power of {row['instance']} does not add up")
        group = power_group(row, synthesized_cells)
        if group == "registers":
            clock = clock_pins[row["instance"]]
            groups["registers, clock pins (estimate)"][0] += 1
            groups["registers, clock pins (estimate)"][1] += clock
            group = "registers, data and outputs"
            internal -= clock
            groups[group][0] -= 1
        groups[group][0] += 1
        groups[group][1] += internal
        groups[group][2] += switching
        groups[group][3] += leak
        vt = MASTER.match(row["master"])
        if vt:
            leakage[VT_NAMES[vt["vt"]]] += leak
        elif row["origin"] == "macro":
            leakage["register files"] += leak
        elif row["origin"] in ("fill", "tap"):
            leakage["fill, decap and taps"] += leak
        else:
            fail(f"no threshold voltage in the master {row['master']}")
    macro_instances = sum(groups["register files"][1:])
    added_by_signoff = figures["macro_power_mw"] / 1e3 - macro_instances
    order = CLOCK_GROUPS + ["registers, clock pins (estimate)", "registers, data and outputs", "synthesized logic"]
    rest = sorted((name for name in groups if name not in order and name != "register files"),
                  key=lambda name: -sum(groups[name][1:]))
    rows = []
    total = [0.0, 0.0, 0.0]
    clock = [sum(groups[name][index] for name in CLOCK_GROUPS) for index in range(4)]
    for name in order + rest + ["register files"]:
        if name == "registers, clock pins (estimate)":
            count, internal, switching, leak = clock
            rows.append(["clock network (the rows above)", f"{count:,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                         f"{leak * 1e3:.3f}", f"{(internal + switching + leak) * 1e3:.3f}",
                         f"{(internal + switching + leak) * 1e3 / figures['power_mw'] * 100:.1f}"])
        if name not in groups:
            continue
        count, internal, switching, leak = groups[name]
        for index, value in enumerate((internal, switching, leak)):
            total[index] += value
        rows.append([name, f"{count:,}" if count else "", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leak * 1e3:.3f}", f"{(internal + switching + leak) * 1e3:.3f}",
                     f"{(internal + switching + leak) * 1e3 / figures['power_mw'] * 100:.1f}"])
    rows.append(["register files, added by the sign-off", "", "", "", "", f"{added_by_signoff * 1e3:.3f}",
                 f"{added_by_signoff * 1e3 / figures['power_mw'] * 100:.1f}"])
    whole = sum(total) + added_by_signoff
    rows.append(["total", f"{len(cells):,}", f"{total[0] * 1e3:.3f}", f"{total[1] * 1e3:.3f}",
                 f"{total[2] * 1e3:.3f}", f"{whole * 1e3:.3f}", "100.0"])
    print("Power by group")
    print("--------------")
    print()
    print(rst_table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                    rows))
    print()

    # Check the sums against the sign-off
    for label, value, figure in [("internal", total[0], "internal_power_mw"),
                                 ("switching", total[1], "switching_power_mw"),
                                 ("leakage", total[2], "leakage_power_mw"),
                                 ("total", whole, "power_mw")]:
        expected = figures[figure]
        if abs(value * 1e3 - expected) > TOLERANCE * abs(expected):
            fail(f"the groups' {label} power is {value * 1e3:.4f} mW, the sign-off's {figure} {expected:.4f}")
    print(f"account: the groups meet the sign-off's totals within {TOLERANCE:.1%}", file=sys.stderr)

    # Leakage by threshold voltage
    rows = [[name, f"{value * 1e3:.4f}", f"{value / total[2] * 100:.1f}"]
            for name, value in sorted(leakage.items(), key=lambda item: -item[1])]
    rows.append(["total", f"{total[2] * 1e3:.4f}", "100.0"])
    print("Leakage by threshold voltage")
    print("----------------------------")
    print()
    print(rst_table(["Cells", "Leakage (mW)", "Share (%)"], rows))
    print()

    # The sign-off's own split, for comparison
    clock = sum(clock[1:])
    sequential = sum(sum(groups[name][1:]) for name in
                     ("registers, clock pins (estimate)", "registers, data and outputs"))
    macro = macro_instances + added_by_signoff
    combinational = sum(total) + added_by_signoff - clock - sequential - macro
    rows = []
    for label, value, figure in [("clock", clock, "clock_power_mw"), ("sequential", sequential, "sequential_power_mw"),
                                 ("combinational", combinational, "combinational_power_mw"),
                                 ("macro", macro, "macro_power_mw")]:
        rows.append([label, f"{figures[figure]:.3f}", f"{value * 1e3:.3f}", f"{value * 1e3 - figures[figure]:+.3f}"])
    print("Groups against the sign-off's categories")
    print("----------------------------------------")
    print()
    print(rst_table(["Category", "Sign-off (mW)", "These groups (mW)", "Difference (mW)"], rows))
    print(f"account: PASS, {len(placed)} placed cells and {whole * 1e3:.2f} mW accounted for", file=sys.stderr)


if __name__ == "__main__":
    main()
