#!/usr/bin/env python3
"""Spare cells of each level for a later metal-only fix.

Usage: spare_cells.py --def LEVEL=DEF ... [--used LEVEL=LIST ...] --out TABLE.csv

Reads each level's final DEF and lists every instance whose name starts with spare_, with its cell, its cluster
and its place in um in the level's own coordinates (doc/spare_cells.csv is this table, committed). After a
metal-only fix, --used names a file that lists the level's spare cells taken up, one instance a line, and the
table gains a column that marks them. Exits 1 without writing the table where a
level has no spare cell, or where a listed cell is not one of the level's spares.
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
    parser.add_argument("--used", action="append", default=[], help="LEVEL=LIST")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    levels = [item.partition("=")[0] for item in args.defs]
    used = {}
    for item in args.used:
        level, _, path = item.partition("=")
        if level not in levels:
            sys.exit(f"spare_cells: used cells listed for {level}, which has no DEF here")
        with open(path) as handle:
            used[level] = {line.strip() for line in handle if line.strip()}
    table = []
    for item in args.defs:
        level, _, path = item.partition("=")
        rows = spares_of(path)
        if not rows:
            sys.exit(f"spare_cells: no spare cell in {path}")
        unknown = sorted(used.get(level, set()) - {row[0] for row in rows})
        if unknown:
            sys.exit(f"spare_cells: {len(unknown)} cells listed as used are no spares of {level} in {path} "
                     f"(first {', '.join(unknown[:3])})")
        table += [(level, *row) for row in sorted(rows, key=lambda row: (row[2], row[0]))]
        clusters = len({row[2] for row in rows})
        taken = f", {len(used[level])} of them used" if level in used else ""
        print(f"spare_cells: {level}: {len(rows)} cells in {clusters} clusters{taken}")
    header = ["level", "instance", "cell", "cluster", "x_um", "y_um", "orientation"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header + (["used"] if used else []))
        for level, name, cell, cluster, x, y, orientation in table:
            row = [level, name, cell, cluster, f"{x:.3f}", f"{y:.3f}", orientation]
            if used:
                row.append("yes" if name in used.get(level, set()) else "no")
            writer.writerow(row)


if __name__ == "__main__":
    main()
