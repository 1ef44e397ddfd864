#!/usr/bin/env python3
"""SLVT share of a layout netlist."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Leave taps, fill and decap out of the count. They carry no logic, and the
# fill of a routed block alone would more than halve the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt share: FAIL, {message}")
    sys.exit(1)


def statements(text):
    """Split the netlist into statements of tokens, comments removed."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if statement:
                fail(f"endmodule inside a statement ({' '.join(statement[:4])} ...)")
            yield [token]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"the netlist ends inside a statement ({' '.join(statement[:4])} ...)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent of the cells")
    args = parser.parse_args()

    # Read the netlist and the macro names
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    try:
        macros = set(json.loads(Path(args.design).read_text())["macros"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"no macro list in {args.design}: {error}")
    print(f"slvt share: reading {netlist}")

    # Count the instances by master
    masters = Counter()
    modules = 0
    for statement in statements(netlist.read_text()):
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head in KEYWORDS or not statement:
            continue
        elif len(statement) >= 3 and statement[2] == "(" and statement[1] not in KEYWORDS:
            masters[head] += 1
        else:
            fail(f"unparsed statement: {' '.join(statement[:6])} ...")
    if modules != 1:
        fail(f"{modules} modules in the netlist, not one flat module")

    # Sort the masters into flavours, macros and physical cells
    flavours = Counter()
    physical = 0
    macro_count = 0
    for master, count in masters.items():
        match = CELL.search(master)
        if master in macros:
            macro_count += count
        elif match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            fail(f"{master} ({count} instances) is neither a cell of the kit nor a listed macro")
    cells = sum(flavours.values())
    if cells == 0:
        fail("no standard cells in the netlist")

    # Compare the share with the limit
    share = 100.0 * flavours["SL"] / cells
    print(f"slvt share: {cells} cells ({flavours['L']} LVT, {flavours['SL']} SLVT, {flavours['R']} RVT), "
          f"{macro_count} macros, {physical} tap, fill and decap cells left out")
    if share > args.limit:
        print(f"slvt share: FAIL, {share:.1f}% SLVT is over the limit of {args.limit:.0f}%")
        sys.exit(1)
    print(f"slvt share: pass, {share:.1f}% SLVT against the limit of {args.limit:.0f}%")


if __name__ == "__main__":
    main()
