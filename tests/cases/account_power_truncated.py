#!/usr/bin/env python3
"""Accounting on a truncated power table."""

import shutil
import subprocess
import sys
from pathlib import Path

# Share of the power table kept, cut in the middle of a row
KEEP = 0.6


def main():
    cells, masters, clock_pins, netlist, signoff, work = sys.argv[1:7]

    # Copy the sign-off's report and a cut power table into a folder of its own
    copy = Path(work)
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "power").mkdir(parents=True)
    shutil.copy(Path(signoff) / "report.json", copy / "report.json")
    text = (Path(signoff) / "power" / "instances.tsv").read_text()
    cut = int(len(text) * KEEP)
    (copy / "power" / "instances.tsv").write_text(text[:cut])
    print(f"account_power_truncated: {cut} of {len(text)} characters of the power table kept in {copy}")

    # Run the accounting, which must fail on the table
    result = subprocess.run([sys.executable, "scripts/account.py", "--cells", cells, "--masters", masters,
                             "--clock-pins", clock_pins, "--netlist", netlist, "--signoff", str(copy)],
                            capture_output=True, text=True)
    print(result.stdout[-400:], end="")
    if result.returncode != 0 and "account: FAIL" in result.stdout and "instances" in result.stdout:
        print("account_power_truncated: PASS, the accounting failed on the cut table")
        sys.exit(0)
    if result.returncode != 0:
        print(f"account_power_truncated: FAIL, the accounting stopped for another reason: {result.stderr.strip()[-300:]}")
        sys.exit(1)
    print("account_power_truncated: FAIL, the accounting passed a cut power table")
    sys.exit(1)


if __name__ == "__main__":
    main()
