#!/usr/bin/env python3
"""Deliberate test bug: takes the diode that guards the input of scan_out[4]'s port buffer out of the top's GDS,
so that the check of antenna ratios across the partitions' edges must fail on it.

Usage: edge_diode_damage.py GDS DEF
The DEF is the one of the same layout. The GDS is changed in place.
"""

import os
import re
import sys

import klayout.db as db

PORT = "scan_out[4]"


def main(gds, def_file):
    with open(def_file) as handle:
        text = handle.read()
    heads = [statement.split(" + ", 1)[0] for statement in
             text[text.index("\nNETS "):text.index("\nEND NETS")].split(";")]

    # the port's buffer, the net into it and the diodes on that net
    port = next((head for head in heads if f"( PIN {PORT} )" in head), None)
    if port is None:
        sys.exit(f"edge_diode_damage: no net on {PORT} in {def_file}")
    buffer = re.search(r"\( (\S+) X \)", port).group(1)
    guarded = next(head for head in heads if f"( {buffer} A )" in head)
    places = set()
    for instance in re.findall(r"\( (\S+) A \)", guarded):
        place = re.search(rf"^\s*- {re.escape(instance)} sg13g2_antennanp \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
        if place:
            places.add((int(place.group(1)), int(place.group(2))))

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
    if not doomed:
        sys.exit(f"edge_diode_damage: no diode beside {buffer} in {gds}")
    for instance in doomed:
        instance.delete()
    layout.write(gds)
    print(f"edge_diode_damage: {len(doomed)} of the diodes beside {buffer} taken out of {gds}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or not all(os.path.isfile(path) for path in sys.argv[1:]):
        sys.exit(__doc__)
    main(*sys.argv[1:])
