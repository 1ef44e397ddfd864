#!/usr/bin/env python3
"""Cone collection on a comparison log that lost its result."""

import subprocess
import sys
from pathlib import Path


def main():
    compare, work = Path(sys.argv[1]), Path(sys.argv[2])
    arguments = sys.argv[3:]

    # Drop the comparison's status lines, as a run cut short would leave it
    work.mkdir(parents=True, exist_ok=True)
    lines = compare.read_text().splitlines(keepends=True)
    kept = [line for line in lines if "$equiv" not in line]
    cut = work / "compare.log"
    cut.write_text("".join(kept))
    print(f"eco_cones_unproven_lost: {len(lines) - len(kept)} of {len(lines)} lines dropped in {cut}")

    # Collect the cones, which must fail on that log
    result = subprocess.run([sys.executable, "scripts/eco_cones.py", "--compare", str(cut),
                             "--out", str(work / "cones.tsv"), *arguments], capture_output=True, text=True)
    print(result.stdout[-400:], end="")
    if result.returncode != 0 and "eco_cones: FAIL" in result.stdout + result.stderr:
        print("eco_cones_unproven_lost: PASS, the cone collection failed on the cut log")
        sys.exit(0)
    if result.returncode != 0:
        print(f"eco_cones_unproven_lost: FAIL, the cone collection stopped for another reason: {result.stderr.strip()[-300:]}")
        sys.exit(1)
    print("eco_cones_unproven_lost: FAIL, the cone collection passed a log without a result")
    sys.exit(1)


if __name__ == "__main__":
    main()
