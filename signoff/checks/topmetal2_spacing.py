#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LAYER = "TopMetal2"


def fail(message):
    print(f"topmetal2_spacing: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--space-um", type=float, default=5.0)
    parser.add_argument("--width-um", type=float, default=5.0)
    parser.add_argument("--run-um", type=float, default=50.0)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    technology = layout.read_lef(args.lef)
    if LAYER not in technology.layers:
        fail(f"no layer {LAYER} in the technology LEF")
    design = layout.read_def(args.def_file, technology, sections=("PINS", "SPECIALNETS", "NETS"))

    # every TopMetal2 shape: supply straps and rings, pins, via pads and signal wires
    rects = []
    for nets in (design.special, design.nets):
        for name, net in nets.items():
            for wire in net["wires"]:
                if wire[0] == LAYER:
                    rect = layout.wire_rect(wire)
                    rect.net = name
                    rects.append(rect)
            for rect in net["rects"]:
                if rect.layer == LAYER:
                    rect.net = name
                    rects.append(rect)
            for via, x, y in net["vias"]:
                for rect in layout.via_rects(via, x, y, design, technology):
                    if rect.layer == LAYER:
                        rect.net = name
                        rects.append(rect)
    for pin in design.pins.values():
        rects += [rect for rect in pin["rects"] if rect.layer == LAYER]

    # pairs side by side, whether or not the two lines join elsewhere; only two long rectangles can run far enough
    long = [item for item, rect in enumerate(rects) if max(rect.x2 - rect.x1, rect.y2 - rect.y1) > args.run_um]
    violations = {}
    closest = None
    pairs = 0
    for position, a in enumerate(long):
        for b in long[position + 1:]:
            first, second = rects[a], rects[b]
            run_x = min(first.x2, second.x2) - max(first.x1, second.x1)
            run_y = min(first.y2, second.y2) - max(first.y1, second.y1)
            if run_x > args.run_um and run_y < 0:
                gap, run, width = -run_y, run_x, max(first.y2 - first.y1, second.y2 - second.y1)
            elif run_y > args.run_um and run_x < 0:
                gap, run, width = -run_x, run_y, max(first.x2 - first.x1, second.x2 - second.x1)
            else:
                continue
            if width <= args.width_um:
                continue
            pairs += 1
            if closest is None or gap < closest[0]:
                closest = (gap, first, second)
            if gap < args.space_um - 1e-6:
                key = tuple(sorted(tuple(round(value, 3) for value in (rect.x1, rect.y1, rect.x2, rect.y2))
                                   for rect in (first, second)))
                violations.setdefault(key, f"{first.net} {first} and {second.net} {second}: {gap:.2f} um over "
                                           f"{run:.0f} um")
    if not rects:
        print(f"topmetal2_spacing: PASS {os.path.basename(args.def_file)} has no {LAYER} shape")
        return
    if violations:
        fail(f"{len(violations)} pairs of shapes closer than {args.space_um:g} um: "
             + "; ".join(list(violations.values())[:3]))
    nearest = f", nearest {closest[0]:.2f} um" if closest else ""
    print(f"topmetal2_spacing: PASS {len(rects)} {LAYER} shapes, {pairs} pairs with a line wider than "
          f"{args.width_um:g} um side by side over {args.run_um:g} um, all at least {args.space_um:g} um apart{nearest}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
