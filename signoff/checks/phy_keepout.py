#!/usr/bin/env python3
"""Nothing placed in the receiver's keep-out or its lane corridor, and no signal wire over the receiver."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

PIN_TOLERANCE_UM = 0.5


def fail(message):
    print(f"phy_keepout: FAIL {message}")
    sys.exit(1)


def shapes(net, design, technology):
    found = [layout.wire_rect(wire) for wire in net["wires"]] + list(net["rects"])
    for via, x, y in net["vias"]:
        found += layout.via_rects(via, x, y, design, technology)
    return found


def inside_of(shape, body):
    return layout.Rect(shape.layer, max(shape.x1, body.x1), max(shape.y1, body.y1), min(shape.x2, body.x2),
                       min(shape.y2, body.y2))


def within(part, pin):
    """Whether the part of a wire over the macro lies on one of its pins."""
    return (part.x1 >= pin.x1 - PIN_TOLERANCE_UM and part.x2 <= pin.x2 + PIN_TOLERANCE_UM
            and part.y1 >= pin.y1 - PIN_TOLERANCE_UM and part.y2 <= pin.y2 + PIN_TOLERANCE_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--halo-um", type=float, required=True)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    technology = layout.read_lef(args.lef)
    design = layout.read_def(args.def_file, technology)
    phy = design.components.get(args.instance)
    if phy is None:
        fail(f"no instance {args.instance} in {args.def_file}")
    body = design.box(phy, technology)
    halo = layout.Rect(None, body.x1 - args.halo_um, body.y1 - args.halo_um, body.x2 + args.halo_um,
                       body.y2 + args.halo_um)
    corridor = layout.Rect(None, body.x1, design.die[1], body.x2, body.y1)
    problems = []

    # placement: keep-out ring and corridor
    inside = []
    for component in design.components.values():
        if component is phy:
            continue
        box = design.box(component, technology)
        if box.overlaps(halo) or box.overlaps(corridor):
            inside.append(component.name)
    if inside:
        problems.append(f"{len(inside)} instances in the keep-out or corridor ({', '.join(sorted(inside)[:4])})")

    # wires: over the macro only at its own pins, in the corridor only the macro's own nets
    phy_pins = {}
    for net, pins in design.net_pins.items():
        for instance, pin in pins:
            if instance == args.instance:
                phy_pins.setdefault(net, []).extend(design.pin_rects(phy, pin, technology))
    over = []
    stray = []
    checked = 0
    for name, net in design.nets.items():
        for shape in shapes(net, design, technology):
            checked += 1
            if shape.overlaps(body):
                part = inside_of(shape, body)
                allowed = any(within(part, pin) for pin in phy_pins.get(name, []) if pin.layer == shape.layer)
                if not allowed:
                    over.append(f"{name} {shape}")
            if shape.overlaps(corridor) and name not in phy_pins:
                stray.append(f"{name} {shape}")
    if over:
        problems.append(f"{len(over)} signal shapes over {args.instance} ({'; '.join(over[:3])})")
    if stray:
        problems.append(f"{len(stray)} shapes of other nets in the lane corridor ({'; '.join(stray[:3])})")
    supply_pins = {pin: design.pin_rects(phy, pin, technology) for pin, data in
                   technology.macros[phy.master]["pins"].items() if data["use"] in ("POWER", "GROUND")}
    supply_over = [name for name, net in design.special.items() for shape in shapes(net, design, technology)
                   if shape.overlaps(body)
                   and not any(within(inside_of(shape, body), pin) for pin in supply_pins.get(name, []))]
    if problems:
        fail("; ".join(problems))
    note = (f"; supply shapes over it: {len(supply_over)} ({', '.join(sorted(set(supply_over)))})"
            if supply_over else "")
    print(f"phy_keepout: PASS {args.instance} at ({body.x1:g}, {body.y1:g}) to ({body.x2:g}, {body.y2:g}): no "
          f"instance within {args.halo_um:g} um or in the corridor to the die edge, no signal wire over it "
          f"({checked} signal shapes read){note}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
