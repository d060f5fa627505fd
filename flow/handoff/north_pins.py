#!/usr/bin/env python3
"""North pin order of the routed top for the driver-strip team.

Usage: north_pins.py --def TOP.def --out TABLE.csv

Reads the top's DEF, takes every pin whose shape reaches the die's north edge, sorts them west to east and writes
them as a table (doc/north_pins.csv is this table, committed). Exits 1 without writing the table where the order
differs from the specification's: partition 0 to 3, each colN_data[0] to [127], colN_beat[0] to [3], colN_kind[0]
and [1], colN_valid and colN_latch.
"""

import argparse
import csv
import re
import sys

PARTITIONS = 4
FIELDS = [("data", 128), ("beat", 4), ("kind", 2), ("valid", None), ("latch", None)]


def wanted_order():
    names = []
    for partition in range(PARTITIONS):
        for field, width in FIELDS:
            if width is None:
                names.append(f"col{partition}_{field}")
            else:
                names.extend(f"col{partition}_{field}[{bit}]" for bit in range(width))
    return names


def placed_box(orient, x, y, box):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }[orient]
    return turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for block in section.split(";\n    - "):
        name = re.search(r"^\s*-?\s*(\S+) \+ NET", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not (name and shape and place):
            continue
        box = placed_box(place.group(3), int(place.group(1)), int(place.group(2)),
                         [int(value) for value in shape.groups()[1:]])
        pins.append({"pin": name.group(1), "layer": shape.group(1), "box": box})
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    north = sorted((pin for pin in pins if pin["box"][3] == die[3]), key=lambda pin: (pin["box"][0], pin["pin"]))
    found = [pin["pin"] for pin in north]
    wanted = wanted_order()

    # order against the specification
    faults = []
    if len(found) != len(wanted):
        faults.append(f"{len(found)} pins on the north edge, {len(wanted)} wanted")
    for column, (name, expected) in enumerate(zip(found, wanted)):
        if name != expected:
            faults.append(f"column {column} is {name}, {expected} wanted")
    if faults:
        for fault in faults[:10]:
            print(f"north_pins: {fault}")
        print(f"north_pins: FAIL {len(faults)} differences from the specification's order")
        return 1

    with open(arguments.out, "w", newline="") as handle:
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["column", "pin", "partition", "bus", "bit", "x_um", "layer", "width_um"])
        for column, pin in enumerate(north):
            match = re.fullmatch(r"col(\d)_(\w+?)(?:\[(\d+)\])?", pin["pin"])
            x0, _, x1, _ = pin["box"]
            table.writerow([column, pin["pin"], f"u_partition{match.group(1)}", f"col{match.group(1)}_{match.group(2)}",
                            match.group(3) or "", f"{(x0 + x1) / 2 / units:.3f}", pin["layer"],
                            f"{(x1 - x0) / units:.3f}"])
    print(f"north_pins: PASS {len(north)} pins in the specification's order, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
