#!/usr/bin/env python3
"""Cone finder case run"""

import subprocess
import sys
from pathlib import Path

SECTIONS = ("options", "both", "old", "new", "compare", "expected")


def read_case(path):
    """Split a case file into its sections, each headed by a line '== name'."""
    sections = {name: [] for name in SECTIONS}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            if current not in sections:
                sys.exit(f"{path.stem}: FAIL, unknown section {current}")
            continue
        if current is None:
            continue
        sections[current].append(line)
    for name in ("both", "old", "new"):
        if not sections[name]:
            sys.exit(f"{path.stem}: FAIL, no section {name}")
    return sections


def main():
    case, work = Path(sys.argv[1]), Path(sys.argv[2])
    split_only = "--split" in sys.argv[3:]
    finder_arguments = [argument for argument in sys.argv[3:] if argument != "--split"]
    name = case.stem

    # Write the netlists and the log
    sections = read_case(case)
    work.mkdir(parents=True, exist_ok=True)
    for side in ("old", "new"):
        text = sections["both"] + sections[side] + ["endmodule", ""]
        (work / f"{side}.v").write_text("\n".join(text))
    (work / "compare.log").write_text("\n".join(sections["compare"]) + "\n")
    (work / "expected.tsv").write_text("\n".join(sections["expected"]) + "\n")
    print(f"{name}: netlists and comparison log written to {work}")
    if split_only:
        return
    if not sections["compare"]:
        sys.exit(f"{name}: FAIL, no section compare")

    # Run the cone finder
    options = " ".join(sections["options"]).split()
    if "--metal" in options:
        options += ["--work", str(work / "run")]
    else:
        kept = []
        skipping = False
        for argument in finder_arguments:
            if argument.startswith("--"):
                skipping = argument == "--liberty"
            if not skipping:
                kept.append(argument)
        finder_arguments = kept
    command = [sys.executable, "scripts/eco_cones.py", *options, "--old", str(work / "old.v"), "--new", str(work / "new.v"),
               "--compare", str(work / "compare.log"), "--out", str(work / "table.tsv"), *finder_arguments]
    print(f"{name}: running the cone finder {' '.join(options)}")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "finder.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")

    # Check an expected stop
    stops = [line[5:].strip() for line in sections["expected"] if line.startswith("stop:")]
    if stops:
        output = result.stdout + result.stderr
        if result.returncode != 0 and all(stop in output for stop in stops):
            print(f"{name}: PASS, the cone finder stopped with: {stops[0]}")
            return
        print(result.stderr.strip()[-400:])
        print(f"{name}: FAIL, the cone finder was to stop with: {stops[0]}")
        sys.exit(1)
    if result.returncode != 0:
        print(result.stderr.strip()[-400:])
        print(f"{name}: FAIL, the cone finder stopped")
        sys.exit(1)

    # Compare the tables
    found = [line for line in (work / "table.tsv").read_text().splitlines() if line and not line.startswith("#")]
    expected = [line for line in sections["expected"] if line and not line.startswith("#")]
    if found != expected:
        missing = [line for line in expected if line not in found]
        extra = [line for line in found if line not in expected]
        for line in missing[:8]:
            print(f"  expected, not found: {line}")
        for line in extra[:8]:
            print(f"  found, not expected: {line}")
        print(f"{name}: FAIL, the table differs from the expected one ({len(missing)} lines missing, {len(extra)} extra)")
        sys.exit(1)
    print(f"{name}: PASS, the table equals the expected {len(expected)} lines")


if __name__ == "__main__":
    main()
