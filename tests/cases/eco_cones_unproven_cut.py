#!/usr/bin/env python3
"""Cone collection on a comparison log cut off inside its list of unproven signals."""

import subprocess
import sys
from pathlib import Path


def main():
    compare, work = Path(sys.argv[1]), Path(sys.argv[2])
    arguments = sys.argv[3:]

    # Keep the log up to its first unproven signal, as a run that stopped
    # while writing the list would leave it
    work.mkdir(parents=True, exist_ok=True)
    lines = compare.read_text().splitlines(keepends=True)
    first = next((index for index, line in enumerate(lines) if line.lstrip().startswith("Unproven $equiv")), None)
    if first is None:
        print(f"eco_cones_unproven_cut: FAIL, {compare} lists no unproven signal to cut")
        sys.exit(1)
    if sum(1 for line in lines if line.lstrip().startswith("Unproven $equiv")) < 2:
        print(f"eco_cones_unproven_cut: FAIL, {compare} lists one unproven signal, so a cut list would be whole")
        sys.exit(1)
    cut = work / "compare.log"
    cut.write_text("".join(lines[:first + 1]))
    print(f"eco_cones_unproven_cut: {len(lines) - first - 1} of {len(lines)} lines dropped in {cut}")

    # Collect the cones, which must fail on that log
    result = subprocess.run([sys.executable, "scripts/eco_cones.py", "--compare", str(cut),
                             "--out", str(work / "cones.tsv"), *arguments], capture_output=True, text=True)
    print(result.stdout[-400:], end="")
    output = result.stdout + result.stderr
    if result.returncode != 0 and "eco_cones: FAIL" in output and "unproven signals and lists" in output:
        print(result.stderr.strip()[-300:])
        print("eco_cones_unproven_cut: PASS, the cone collection failed on the cut list")
        sys.exit(0)
    if result.returncode != 0:
        print(f"eco_cones_unproven_cut: FAIL, the cone collection stopped for another reason: {result.stderr.strip()[-300:]}")
        sys.exit(1)
    print("eco_cones_unproven_cut: FAIL, the cone collection passed a cut list of unproven signals")
    sys.exit(1)


if __name__ == "__main__":
    main()
