#!/usr/bin/env python3
"""Deliberate test bug: takes every diode that the top's flow puts at the partitions' edges out of the top's GDS,
so that the check of antenna ratios across the partitions' edges must fail on it.

Usage: edge_diode_damage.py GDS DEF
The DEF is the one of the same layout. The GDS is changed in place.
"""

import os
import re
import sys

import klayout.db as db

PREFIX = "partition_antenna_"


def main(gds, def_file):
    with open(def_file) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {(int(x), int(y)) for x, y in re.findall(
        rf"-\s+{PREFIX}\d+\s+sg13g2_antennanp\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components)}
    if not places:
        sys.exit(f"edge_diode_damage: no diode named {PREFIX}* in {def_file}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    cell = layout.cell("sg13g2_antennanp")
    outline = cell.bbox_per_layer(layout.layer(189, 4))
    doomed = []
    for instance in top.each_inst():
        placed = outline.transformed(instance.trans)
        if instance.cell_index == cell.cell_index() and (placed.left, placed.bottom) in places:
            doomed.append(instance)
    if len(doomed) != len(places):
        sys.exit(f"edge_diode_damage: {len(doomed)} of the {len(places)} edge diodes found in {gds}")
    for instance in doomed:
        instance.delete()
    layout.write(gds)
    print(f"edge_diode_damage: {len(doomed)} edge diodes taken out of {gds}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or not all(os.path.isfile(path) for path in sys.argv[1:]):
        sys.exit(__doc__)
    main(*sys.argv[1:])
