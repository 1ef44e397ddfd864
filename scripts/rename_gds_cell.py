"""Copy a GDS with its top cell renamed, for the hand-off views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True, help="the top cell's name in the copy")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"rename_gds_cell: {args.source} has {len(tops)} top cells, not one")
    top = tops[0]
    if top.name != args.cell:
        if layout.has_cell(args.cell):
            sys.exit(f"rename_gds_cell: {args.source} already holds a cell {args.cell}")
        print(f"rename_gds_cell: top cell {top.name} renamed to {args.cell}")
        top.name = args.cell
    else:
        print(f"rename_gds_cell: top cell is already {args.cell}")
    layout.write(args.target)
    print(f"rename_gds_cell: wrote {args.target}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
