#!/usr/bin/env python3
"""Deliberate test bugs: damages a built file in place, so that one of the project's own checks must fail on it.

Usage: checks_damage.py KIND FILE ...
  keepout DEF        moves one standard cell into the receiver's keep-out
  topmetal2 DEF      adds a TopMetal2 strap 2 um beside the first one wider than 5 um
  analog DEF         narrows the VDDA wire to 0.5 um
  master DEF         renames one instance's master to a cell that no LEF has
  scan NETLIST       ties one scan cell's scan enable low
  spareflop NETLIST  renames one spare register, which makes it a register that no chain takes
  resistance SPEF..  multiplies every resistance by 1000
  slewlimit SDC      limits the slew on clock paths to 50 ps
  northpins DEF      swaps the places of col0_data[0] and col0_data[1]
  strobereset SV     takes the row strobe's delay line out of the row scheduler's reset
  remove FILE..      deletes the files
Paths may be patterns, and at least one file must match.
"""

import glob
import os
import re
import sys


def rewrite(path, change):
    with open(path) as handle:
        text = handle.read()
    damaged = change(text)
    if damaged == text:
        sys.exit(f"checks_damage: nothing to damage in {path}")
    with open(path, "w") as handle:
        handle.write(damaged)


def keepout(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x, y = map(int, re.search(r"- u_dphy dphy_rx \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text).groups())
    target = f"( {x + 20 * units} {y + 265 * units} )"
    return re.sub(r"(- \S+ sg13g2_(?!fill|decap)\w+ \+ PLACED )\( -?\d+ -?\d+ \)", rf"\g<1>{target}", text, count=1)


def topmetal2(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = r"NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) \3 \)"
    for match in re.finditer(pattern, text):
        width, x1, y, x2 = (int(value) for value in match.groups())
        if width > 5 * units and x2 - x1 > 50 * units:
            shifted = y + width + 2 * units
            twin = f"\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {x1} {shifted} ) ( {x2} {shifted} )"
            return text[:match.end()] + twin + text[match.end():]
    return text


def analog(text):
    return re.sub(r"(- VDDA \( PIN VDDA \)[^;]*?\+ ROUTED TopMetal1 )\d+", r"\g<1>500", text, count=1)


def master(text):
    return re.sub(r"(- \S+ )sg13g2_(?!fill|decap)\w+( \+ PLACED)", r"\1sg13g2_missing_cell\2", text, count=1)


def scan(text):
    return re.sub(r"(sg13g2_sdf\w+ [^;]*?\.SCE\()[^)]*\)", r"\g<1>1'b0)", text, count=1, flags=re.S)


def spareflop(text):
    return re.sub(r"(sg13g2_df\w+ )spare_(\w+_flop)", r"\1unstitched_\2", text, count=1)


def resistance(text):
    def scale(section):
        lines = section.group(0).split("\n")
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                fields[3] = repr(float(fields[3]) * 1000)
                lines[index] = " ".join(fields)
        return "\n".join(lines)
    return re.sub(r"\*RES\n.*?\*END", scale, text, flags=re.S)


def northpins(text):
    pattern = r"(- col0_data\[{}\] \+ NET [^;]*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \))"
    first = re.search(pattern.format(0), text, re.S)
    second = re.search(pattern.format(1), text, re.S)
    if not first or not second:
        return text
    for here, there in sorted([(first, second), (second, first)], key=lambda pair: -pair[0].start(2)):
        text = text[:here.start(2)] + there.group(2) + text[here.end(2):]
    return text


def strobereset(text):
    return re.sub(r"^[ \t]*strobe_delay[ \t]*<=[ \t]*'0;\n", "", text, count=1, flags=re.M)


def slewlimit(text):
    return text + "set_max_transition 0.05 -clock_path [all_clocks]\n"


if __name__ == "__main__":
    kinds = {"keepout": keepout, "topmetal2": topmetal2, "analog": analog, "master": master, "scan": scan, "spareflop": spareflop,
             "resistance": resistance, "slewlimit": slewlimit, "northpins": northpins, "strobereset": strobereset,
             "remove": None}
    if len(sys.argv) < 3 or sys.argv[1] not in kinds:
        sys.exit(__doc__)
    paths = sorted({path for pattern in sys.argv[2:] for path in glob.glob(pattern)})
    if not paths:
        sys.exit(f"checks_damage: no file matches {' '.join(sys.argv[2:])}")
    for path in paths:
        if sys.argv[1] == "remove":
            os.remove(path)
        else:
            rewrite(path, kinds[sys.argv[1]])
