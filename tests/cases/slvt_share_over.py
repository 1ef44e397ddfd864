#!/usr/bin/env python3
"""SLVT share check on a netlist over the limit."""

import re
import subprocess
import sys
from pathlib import Path

# Share of SLVT cells in the damaged copy, percent
TARGET = 40.0


def main():
    netlist, copy = sys.argv[1:3]
    text = Path(netlist).read_text()

    # Turn RVT cells into their SLVT twins, from the top, until the share reaches the target
    instance = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL|R)(\s)", re.M)
    flavours = [match.group(2) for match in instance.finditer(text)]
    needed = int(TARGET / 100 * len(flavours)) + 1 - flavours.count("SL")
    if needed <= 0 or flavours.count("R") < needed:
        print(f"slvt_share_over: FAIL, cannot reach {TARGET}% from {len(flavours)} cells")
        sys.exit(1)
    swapped = 0

    def swap(match):
        nonlocal swapped
        if match.group(2) == "R" and swapped < needed:
            swapped += 1
            return f"{match.group(1)}SL{match.group(3)}"
        return match.group(0)

    Path(copy).write_text(instance.sub(swap, text))
    print(f"slvt_share_over: {swapped} RVT cells of {len(flavours)} made SLVT in {copy}")

    # Run the check, which must fail on the share
    result = subprocess.run([sys.executable, "scripts/check_slvt_share.py", "--netlist", copy],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 and "over the limit" in result.stdout:
        print("slvt_share_over: PASS, the check failed on the SLVT share")
        sys.exit(0)
    if result.returncode != 0:
        print(f"slvt_share_over: FAIL, the check stopped for another reason: {result.stderr.strip()}")
        sys.exit(1)
    print("slvt_share_over: FAIL, the check passed a netlist over the limit")
    sys.exit(1)


if __name__ == "__main__":
    main()
