#!/usr/bin/env python3
"""Path families of a timing report."""

import argparse
import collections
import json
import re
import sys


def family(pin):
    """Register family of a pin: the instance without indices or cell suffix."""
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    inst = pin.rsplit("/", 1)[0]
    inst = re.sub(r"\$_.*$", "", inst)
    if inst.startswith("clockgate"):
        return "clock gate enables"
    return re.sub(r"\\?\[\d+\\?\]", "[*]", inst)


def unit(pin):
    if "/" not in pin:
        return "ports"
    match = re.match(r"(u_[a-z0-9_]+?)(?:\.|_macro|$)", pin)
    if match:
        return match.group(1)
    if pin.startswith("clockgate"):
        return "clock gates"
    return "top"


def path_figures(check):
    """Logic depth, buffers, wire delay and data path delay of one path."""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    wire = 0.0
    cells = 0
    buffers = 0
    previous = None
    for point in points:
        is_output = "capacitance" in point
        if is_output:
            if previous is not None:
                cells += 1
                if re.match(r"(BUF|HB|INV)", point["cell"]):
                    buffers += 1
            previous = point["arrival"]
        elif previous is not None:
            wire += point["arrival"] - previous
    delay = points[-1]["arrival"] - launch
    return cells, buffers, wire, delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("paths")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = []
    with open(args.endpoints) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path_families: line {number} of {args.endpoints} is not start, end and slack")
            rows.append((fields[0], fields[1], float(fields[2])))
    with open(args.paths) as stream:
        checks = json.load(stream)["checks"]
    if rows and not checks:
        sys.exit("path_families: endpoints without any reported path")

    failing = [row for row in rows if row[2] < 0]
    print(f"{args.title}: {len(rows)} endpoints listed, {len(failing)} failing")

    # Failing endpoints by unit and family, then the ones near the clock
    for label, subset in (("failing", failing), ("listed", rows)):
        groups = collections.defaultdict(list)
        for start, end, slack in subset:
            groups[(unit(end), family(end))].append((slack, family(start)))
        print(f"\n{label} endpoints by unit and family")
        print(f"{'unit':<22} {'endpoint family':<52} {'count':>5} {'worst ps':>9}  main start family")
        for (unit_name, name), items in sorted(groups.items(), key=lambda kv: min(kv[1])[0]):
            starts = collections.Counter(start for _, start in items).most_common(1)[0][0]
            print(f"{unit_name:<22} {name:<52} {len(items):>5} {min(items)[0]:>9.1f}  {starts}")

    # Slack histogram
    print(f"\nslack histogram, bins of {args.bin:g} ps")
    bins = collections.Counter(int((slack // args.bin) * args.bin) for _, _, slack in rows)
    for low in sorted(bins):
        print(f"  {low:>6} to {low + args.bin:>6g} ps {bins[low]:>6}  {'#' * min(60, bins[low] // max(1, len(rows) // 300))}")

    # Worst paths
    print("\nworst paths")
    print(f"{'slack':>7} {'depth':>5} {'inv+buf':>7} {'wire %':>6} {'delay':>6}  start -> end")
    for check in checks:
        cells, buffers, wire, delay = path_figures(check)
        share = 100.0 * wire / delay if delay > 0 else 0.0
        print(f"{check['slack'] * 1e12:>7.1f} {cells:>5} {buffers:>7} {share:>6.1f} {delay * 1e12:>6.1f}  "
              f"{check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
