#!/usr/bin/env python3
"""Scan chain cut in a layout netlist."""

import re
import sys
from pathlib import Path

CHAIN = 5
POSITION = 300


def main():
    netlist, record, out = sys.argv[1:4]
    victim = None
    for line in Path(record).read_text().splitlines():
        chain, position, name = line.split("\t")
        if int(chain) == CHAIN and int(position) == POSITION:
            victim = name.replace("\\", "")
    if victim is None:
        sys.exit(f"scan_chain_cut: chain {CHAIN} has no position {POSITION}")

    # Move the SI pin onto the D net of its own flip-flop, so that chain 5
    # no longer reaches scan_out[5] from scan_in[5]
    text = Path(netlist).read_text()
    escaped = re.escape(victim)
    match = re.search(r"^\s*SDFH\w+\s+\\?" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"scan_chain_cut: {victim} is not in {netlist}")
    pins = match.group(1)
    d_net = re.search(r"\.D\(([^)]*)\)", pins).group(1)
    cut = re.sub(r"\.SI\([^)]*\)", f".SI({d_net})", pins, count=1)
    Path(out).write_text(text[:match.start(1)] + cut + text[match.end(1):])
    print(f"scan_chain_cut: {victim} (chain {CHAIN}, position {POSITION}) SI moved to {d_net.strip()}")


if __name__ == "__main__":
    main()
