#!/usr/bin/env python3
"""Pin table check on a document with one band moved."""

import re
import subprocess
import sys
from pathlib import Path


def main():
    generated, doc, copy = sys.argv[1:4]
    section = sys.argv[4] if len(sys.argv) > 4 else ""
    text = Path(doc).read_text()
    start = 0
    if section:
        heading = re.search(rf"^{re.escape(section)}\n[-=~^]+$", text, re.M)
        if heading is None:
            print(f"pin_table_stale_doc: FAIL, the document has no section {section}")
            sys.exit(1)
        start = heading.start()

    # Move the west end of band 1 by one nanometre
    header = re.compile(r"^Band +x from +x to", re.M).search(text, start)
    match = re.compile(r"^(1 +)(\d+\.\d{3})( .*)$", re.M).search(text, header.end()) if header else None
    if match is None:
        print("pin_table_stale_doc: FAIL, the document has no row for band 1")
        sys.exit(1)
    moved = f"{float(match.group(2)) + 0.001:.3f}"
    Path(copy).write_text(text[:match.start(2)] + moved + text[match.end(2):])
    print(f"pin_table_stale_doc: band 1 starts at {moved} in place of {match.group(2)} um")

    result = subprocess.run([sys.executable, str(Path(__file__).parents[2] / "scripts/check_pin_table.py"),
                             "--generated", generated, "--doc", copy] + (["--section", section] if section else []),
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 and moved in result.stdout:
        print("pin_table_stale_doc: PASS, the check failed on the moved band")
        sys.exit(0)
    print("pin_table_stale_doc: FAIL, the check " + ("passed" if result.returncode == 0 else "failed elsewhere"))
    sys.exit(1)


if __name__ == "__main__":
    main()
