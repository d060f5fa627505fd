#!/usr/bin/env python3
"""Bound on the coupling between top signal wires that run beside a partition's outline and the partition's own
wires inside it, which neither level's extraction sees (report only)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def fail(message):
    print(f"crosstalk_edges: FAIL {message}")
    sys.exit(1)


def coupling_rules(path, layers):
    """Coupling per micrometre of run (fF/um) against edge-to-edge spacing, for each routing layer, from the
    extraction rules' tables of a wire with nothing above or below it (the largest coupling they give)."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for match in re.finditer(r"^Metal (\d+) OVER 0\nDIST count (\d+) width \S+\n(.*?)^END DIST", text, re.M | re.S):
        rows = [tuple(float(value) for value in line.split()) for line in match.group(3).strip().splitlines()]
        if len(rows) != int(match.group(2)) or any(len(row) != 4 for row in rows):
            fail(f"unparsed table of Metal {match.group(1)} in {path}")
        index = int(match.group(1)) - 1
        if index < len(layers):
            tables[layers[index]] = [(spacing, coupling * 1000) for spacing, coupling, _, _ in rows]
    if not tables:
        fail(f"no coupling tables in {path}")
    return tables


def per_micrometre(table, spacing):
    """The rules' figure at the largest listed spacing up to this one, and never less than the figure at the
    layer's smallest spacing scaled by that spacing over this one. The rules give no coupling past two pitches
    on Metal2 to Metal5, and the bound must not vanish there."""
    smallest, at_smallest = table[0]
    listed = [coupling for listed_spacing, coupling in table if listed_spacing <= spacing]
    return max(listed[-1] if listed else at_smallest, at_smallest * smallest / max(spacing, smallest))


def segments(net, dx=0.0, dy=0.0):
    """Straight wires as (layer, horizontal, position across, low, high, half width)."""
    found = []
    for layer, width, x1, y1, x2, y2, _ in net["wires"]:
        if y1 == y2:
            found.append((layer, True, y1 + dy, min(x1, x2) + dx, max(x1, x2) + dx, width / 2))
        elif x1 == x2:
            found.append((layer, False, x1 + dx, min(y1, y2) + dy, max(y1, y2) + dy, width / 2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rules", required=True, help="the extraction rules that sign-off extracts with")
    parser.add_argument("--reach-um", type=float, default=10.0, help="how far from the outline wires are taken")
    args = parser.parse_args()
    for path in [args.def_file, args.block_def, args.rules, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    technology = layout.read_lef(args.lef)
    routing = [name for name in technology.order if technology.layers[name].get("type") == "ROUTING"]
    rules = coupling_rules(args.rules, routing)
    top = layout.read_def(args.def_file, technology, sections=("COMPONENTS", "NETS"))
    block = layout.read_def(args.block_def, technology, sections=("NETS",))
    width = block.die[2] - block.die[0]
    height = block.die[3] - block.die[1]
    instances = sorted(name for name, component in top.components.items() if component.master == args.block)
    if not instances:
        fail(f"no instance of {args.block} in {args.def_file}")
    outlines = {}
    for name in instances:
        component = top.components[name]
        if component.orient != "N":
            fail(f"{name} is placed {component.orient}; the outline is read for unturned partitions only")
        outlines[name] = (component.x, component.y, component.x + width, component.y + height)

    # top wires outside every outline, and the partition ports that each top net reaches
    top_wires = []
    for net_name, net in top.nets.items():
        for layer, horizontal, across, low, high, half in segments(net):
            x1, x2, y1, y2 = (low, high, across - half, across + half) if horizontal else \
                (across - half, across + half, low, high)
            if not any(x1 < right and left < x2 and y1 < upper and lower < y2
                       for left, lower, right, upper in outlines.values()):
                top_wires.append((net_name, layer, horizontal, across, low, high, half))
    port_net = {pin: net_name for net_name, pins in block.net_pins.items() for instance, pin in pins
                if instance == "PIN"}
    joined = {(instance, port_net[pin]): net_name for net_name, pins in top.net_pins.items()
              for instance, pin in pins if instance in outlines and pin in port_net}

    print(f"crosstalk_edges: {len(instances)} {args.block} of {width:.2f} x {height:.2f} um, top wires and partition "
          f"wires within {args.reach_um} um of each edge, coupling per um from {os.path.basename(args.rules)}")
    worst = (0.0, "")
    for name in instances:
        left, lower, right, upper = outlines[name]
        inside = [(net_name, *segment) for net_name, net in block.nets.items()
                  for segment in segments(net, left, lower)]
        for edge, horizontal, line, low, high, sign in (("north", True, upper, left, right, 1),
                                                        ("south", True, lower, left, right, -1),
                                                        ("east", False, right, lower, upper, 1),
                                                        ("west", False, left, lower, upper, -1)):
            # gap from the outline: positive outside for top wires, inside for partition wires
            outside = []
            for net_name, layer, wire_horizontal, across, start, end, half in top_wires:
                gap = sign * (across - line) - half
                run = min(end, high) - max(start, low)
                if wire_horizontal == horizontal and 0 <= gap <= args.reach_um and run > 0:
                    outside.append((gap, -run, net_name, layer, across, start, end, half))
            near = []
            for net_name, layer, wire_horizontal, across, start, end, half in inside:
                depth = sign * (line - across) - half
                if wire_horizontal == horizontal and 0 <= depth <= args.reach_um:
                    near.append((depth, net_name, layer, across, start, end, half))
            if not outside:
                print(f"crosstalk_edges: {name} {edge}: no top signal wire within {args.reach_um} um; "
                      f"{len(near)} partition wires within reach inside")
                continue

            # every same-layer pair across the edge, bounded by the rules' coupling at its spacing
            outside.sort()
            pairs = {}
            for gap, _, top_net, layer, across, start, end, half in outside:
                for depth, block_net, block_layer, block_across, block_start, block_end, block_half in near:
                    overlap = min(end, block_end) - max(start, block_start)
                    if block_layer != layer or overlap <= 0 or joined.get((name, block_net)) == top_net:
                        continue
                    spacing = abs(across - block_across) - half - block_half
                    key = (top_net, block_net)
                    pairs[key] = pairs.get(key, 0.0) + per_micrometre(rules[layer], spacing) * overlap
            gap, run, top_net, layer = outside[0][0], -outside[0][1], outside[0][2], outside[0][3]
            nearest_inside = f"nearest {min(near)[0]:.2f} um" if near else "none"
            text = (f"crosstalk_edges: {name} {edge}: nearest top wire {top_net} on {layer} {gap:.2f} um outside, "
                    f"run {run:.1f} um; {len(outside)} top wires and {len(near)} partition wires within reach "
                    f"({nearest_inside} inside)")
            if not pairs:
                print(text + "; no same-layer partition wire beside them")
                continue

            # the unseen coupling of one net, summed over the other level's nets
            partition_side = {}
            top_side = {}
            for (pair_top, pair_block), value in pairs.items():
                partition_side[pair_block] = partition_side.get(pair_block, 0.0) + value
                top_side[pair_top] = top_side.get(pair_top, 0.0) + value
            victim, most = max(partition_side.items(), key=lambda item: item[1])
            top_victim, top_most = max(top_side.items(), key=lambda item: item[1])
            print(f"{text}; at most {most:.3f} fF on partition net {name}/{victim}, {top_most:.3f} fF on top net "
                  f"{top_victim}")
            for value, label in ((most, f"{name}/{victim}"), (top_most, top_victim)):
                if value > worst[0]:
                    worst = (value, f"{label} at the {edge} edge of {name}")
    if worst[0]:
        print(f"crosstalk_edges: largest coupling that one net has across the outline: {worst[0]:.3f} fF, "
              f"{worst[1]}")
    else:
        print("crosstalk_edges: no top wire runs beside a partition wire on the same layer within reach")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
