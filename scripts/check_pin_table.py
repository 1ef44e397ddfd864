#!/usr/bin/env python3
"""Check that a document holds every table of a generated pin table."""

import argparse
import re
import sys
from pathlib import Path

RULE = re.compile(r"^=+( +=+)*$")
START = re.compile(r"^=+( +=+)+$")

# Outline, signal pins, supply straps and M7 bands
TABLES = 4


def tables(text):
    """Simple RST tables of a text, each as a list of lines.

    A table starts at a rule of two or more columns after a blank line,
    which leaves out section underlines, and ends at its third rule.
    """
    found, current, rules, previous = [], None, 0, ""
    for line in text.splitlines():
        line = line.rstrip()
        if current is None:
            if START.match(line) and not previous.strip():
                current, rules = [line], 1
        else:
            current.append(line)
            if RULE.match(line):
                rules += 1
                if rules == 3:
                    found.append(current)
                    current = None
        previous = line
    if current is not None:
        sys.exit(f"pin table check: FAIL, a table is not closed: {current[1] if len(current) > 1 else current[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", help="compare with the tables from this section heading to the end")
    args = parser.parse_args()

    generated = tables(Path(args.generated).read_text())
    text = Path(args.doc).read_text()
    if args.section:
        heading = re.search(rf"^{re.escape(args.section)}\n[-=~^]+$", text, re.M)
        if heading is None:
            print(f"pin table check: FAIL, {args.doc} has no section {args.section}")
            sys.exit(1)
        text = text[heading.start():]
    written = tables(text)
    if len(generated) != TABLES:
        print(f"pin table check: FAIL, {args.generated} has {len(generated)} tables, not {TABLES}")
        sys.exit(1)

    # Compare each table with the document's table of the same header
    stale = 0
    for table in generated:
        header = table[1].split()
        matches = [other for other in written if other[1].split() == header]
        if table in matches:
            print(f"pin table check: table {' '.join(header[:2])} ... found, {len(table) - 4} rows")
            continue
        stale += 1
        if not matches:
            print(f"pin table check: FAIL, {args.doc} has no table headed {' '.join(header)}")
            continue
        other = matches[0]
        for line, seen in zip(table, other):
            if line != seen:
                print(f"pin table check: FAIL, {args.doc} has\n  {seen}\nwhere the layout gives\n  {line}")
                break
        else:
            print(f"pin table check: FAIL, {args.doc} has {len(other) - 4} rows where the layout gives "
                  f"{len(table) - 4}")
    if stale:
        print(f"pin table check: FAIL, {stale} of {len(generated)} tables differ; paste {args.generated} "
              f"into {args.doc}")
        sys.exit(1)
    print(f"pin table check: PASS, {args.doc} holds all {len(generated)} tables")


if __name__ == "__main__":
    main()
