#!/usr/bin/env python3
"""Marks named cells of a DEF on a picture of it.

Usage: mark_cells.py --def LAYOUT.def --lef CELLS.lef ... --area X0 Y0 X1 Y1 --resolution UM
                     --mark PATTERN=COLOUR[:PIXELS] ... [--tree PREFIX=COLOUR ...] IN.png OUT.png

The picture must show exactly the area given, at the resolution given (um per pixel), as save_image -area
draws it. Every instance whose name matches a pattern (fnmatch) gets a box in that pattern's colour, at least
PIXELS wide (5 if not given), so that single cells show on a picture of the whole die. With --tree, every
net named PREFIX_net* gets a line from its driver to each buffer of the tree that it drives, so that a buffer
tree shows as its trunk and branches rather than its routing.
"""

import argparse
import fnmatch
import re
import subprocess
import sys


def sizes(lefs):
    size = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if found:
                size[match.group(1)] = (float(found.group(1)), float(found.group(2)))
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--mark", action="append", default=[], help="PATTERN=COLOUR")
    parser.add_argument("--tree", action="append", default=[], help="PREFIX=COLOUR")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    size = sizes(args.lef)
    with open(args.layout) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    x0, y0, x1, y1 = args.area
    draws = []
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name, master, x, y = match.groups()
        width, height = size.get(master, (0.0, 0.0))
        places[name] = ((int(x) / units + width / 2 - x0) / args.resolution,
                        (y1 - int(y) / units - height / 2) / args.resolution)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for item in args.tree:
        prefix, _, colour = item.partition("=")
        count = 0
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", nets, re.M):
            if not fnmatch.fnmatchcase(match.group(1), f"{prefix}_net*"):
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            drivers = [inst for inst, pin in pins if pin in ("X", "Y") and inst in places]
            if len(drivers) != 1:
                sys.exit(f"mark_cells: net {match.group(1)} has no single driver among its cells")
            for inst, pin in pins:
                if inst != drivers[0] and inst in places and inst.startswith(f"{prefix}_"):
                    (ax, ay), (bx, by) = places[drivers[0]], places[inst]
                    draws += ["-stroke", colour, "-strokewidth", "3", "-draw", f"line {ax:.0f},{ay:.0f} {bx:.0f},{by:.0f}"]
            count += 1
        if not count:
            sys.exit(f"mark_cells: no net matches {prefix}_net*")
        print(f"mark_cells: {count} nets of {prefix} in {colour}")
    for item in args.mark:
        pattern, _, colour = item.partition("=")
        colour, _, least = colour.partition(":")
        least = float(least or 5)
        count = 0
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
            name, master, x, y = match.groups()
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            if master not in size:
                sys.exit(f"mark_cells: no LEF size for {master}")
            width, height = size[master]
            left = (int(x) / units - x0) / args.resolution
            top = (y1 - int(y) / units - height) / args.resolution
            right = max(left + width / args.resolution, left + least)
            bottom = max(top + height / args.resolution, top + least)
            draws += ["-fill", colour, "-stroke", "black", "-strokewidth", "1", "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
            count += 1
        if not count:
            sys.exit(f"mark_cells: no instance matches {pattern}")
        print(f"mark_cells: {count} instances of {pattern} in {colour}")
    subprocess.run(["convert", args.input, *draws, args.output], check=True)


if __name__ == "__main__":
    main()
