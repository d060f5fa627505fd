#!/usr/bin/env python3
"""Spare cells of each level for a later metal-only fix.

Usage: spare_cells.py --def LEVEL=DEF ... --out TABLE.csv

Reads each level's final DEF and lists every instance whose name starts with spare_, with its cell, its cluster
and its place in um in the level's own coordinates (doc/spare_cells.csv is this table, committed). Exits 1
without writing the table where a level has no spare cell.
"""

import argparse
import csv
import re
import sys


def spares_of(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    rows = []
    for match in re.finditer(r"-\s+(spare_(c\d+)_\w+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             components):
        name, cluster, cell, x, y, orientation = match.groups()
        rows.append((name, cell, cluster, int(x) / units, int(y) / units, orientation))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    table = []
    for item in args.defs:
        level, _, path = item.partition("=")
        rows = spares_of(path)
        if not rows:
            sys.exit(f"spare_cells: no spare cell in {path}")
        table += [(level, *row) for row in sorted(rows, key=lambda row: (row[2], row[0]))]
        clusters = len({row[2] for row in rows})
        print(f"spare_cells: {level}: {len(rows)} cells in {clusters} clusters")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "instance", "cell", "cluster", "x_um", "y_um", "orientation"])
        for level, name, cell, cluster, x, y, orientation in table:
            writer.writerow([level, name, cell, cluster, f"{x:.3f}", f"{y:.3f}", orientation])


if __name__ == "__main__":
    main()
