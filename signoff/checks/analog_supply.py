#!/usr/bin/env python3
"""Static drop and DC current density of the receiver's own supply nets, from their pins on the die edge to the macro."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

TINY_OHM = 1e-6


def fail(message):
    print(f"analog_supply: FAIL {message}")
    sys.exit(1)


class Network:
    def __init__(self):
        self.index = {}
        self.resistors = []

    def node(self, layer, x, y):
        key = (layer, round(x, 4), round(y, 4))
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def add(self, a, b, ohms, kind, width=None, layer=None, cuts=None):
        if a != b:
            self.resistors.append((a, b, max(ohms, TINY_OHM), kind, width, layer, cuts))


def centre_lines(net, design, technology):
    """Each wire and rectangle of a net as a centre line with a width."""
    lines = []
    for layer, width, x1, y1, x2, y2, _ in net["wires"]:
        lines.append((layer, width, x1, y1, x2, y2))
    for rect in net["rects"]:
        if rect.x2 - rect.x1 >= rect.y2 - rect.y1:
            middle = (rect.y1 + rect.y2) / 2
            lines.append((rect.layer, rect.y2 - rect.y1, rect.x1, middle, rect.x2, middle))
        else:
            middle = (rect.x1 + rect.x2) / 2
            lines.append((rect.layer, rect.x2 - rect.x1, middle, rect.y1, middle, rect.y2))
    return lines


def project(line, x, y):
    """The nearest point of a centre line to (x, y), and whether (x, y) lies on the wire."""
    layer, width, x1, y1, x2, y2 = line
    if x1 == x2:
        py = min(max(y, min(y1, y2)), max(y1, y2))
        return (x1, py), abs(x - x1) <= width / 2 + 1e-6 and abs(y - py) <= 1e-6
    px = min(max(x, min(x1, x2)), max(x1, x2))
    return (px, y1), abs(y - y1) <= width / 2 + 1e-6 and abs(x - px) <= 1e-6


def contact(lines, rects):
    """Points where a net's wires meet pin rectangles: the centre of each overlap."""
    points = []
    for rect in rects:
        for line in lines:
            layer, width, x1, y1, x2, y2 = line
            if layer != rect.layer:
                continue
            wire = layout.Rect(layer, min(x1, x2) - (width / 2 if x1 == x2 else 0), min(y1, y2) - (width / 2 if y1 == y2 else 0),
                               max(x1, x2) + (width / 2 if x1 == x2 else 0), max(y1, y2) + (width / 2 if y1 == y2 else 0))
            if not wire.overlaps(rect, margin=1e-6):
                continue
            x = (max(wire.x1, rect.x1) + min(wire.x2, rect.x2)) / 2
            y = (max(wire.y1, rect.y1) + min(wire.y2, rect.y2)) / 2
            points.append((layer, x, y))
    return points


def solve(name, design, technology, instance, current_ma):
    net = design.special.get(name)
    if net is None:
        raise ValueError(f"no special net {name} in the DEF")
    lines = centre_lines(net, design, technology)
    if not lines:
        raise ValueError(f"{name} has no wires")
    sources = [rect for pin in design.pins.values() if pin["net"] == name for rect in pin["rects"]]
    component = design.components.get(instance)
    if component is None:
        raise ValueError(f"no instance {instance}")
    macro = technology.macros[component.master]
    if name not in macro["pins"]:
        raise ValueError(f"{component.master} has no pin {name}")
    loads = design.pin_rects(component, name, technology)
    source_points = contact(lines, sources)
    load_points = contact(lines, loads)
    if not source_points:
        raise ValueError(f"no wire of {name} reaches its die pin")
    if not load_points:
        raise ValueError(f"no wire of {name} reaches the pin of {instance}")

    # points of interest on each layer: wire ends, vias and contacts
    network = Network()
    points = {}
    for layer, width, x1, y1, x2, y2 in lines:
        points.setdefault(layer, set()).update({(x1, y1), (x2, y2)})
    via_links = []
    for via, x, y in net["vias"]:
        definition = design.vias.get(via) or technology.vias.get(via)
        if definition is None:
            raise ValueError(f"via {via} is not defined")
        metals = [layer for layer, *_ in definition["rects"] if technology.layers.get(layer, {}).get("type") == "ROUTING"]
        if "layers" in definition:
            metals = [definition["layers"][0], definition["layers"][2]]
        cut, cuts = next(((layer, count) for layer, count in definition["cuts"].items()
                          if technology.layers.get(layer, {}).get("type") == "CUT"), (None, 0))
        if cut is None or len(set(metals)) != 2:
            raise ValueError(f"via {via} has no cut or not two metals")
        bottom, top = sorted(set(metals), key=technology.order.index)
        for layer in (bottom, top):
            points.setdefault(layer, set()).add((x, y))
        via_links.append((bottom, top, x, y, cut, cuts))
    for layer, x, y in source_points + load_points:
        points.setdefault(layer, set()).add((x, y))

    # wires split at every point on them
    for line in lines:
        layer, width, x1, y1, x2, y2 = line
        rpersq = technology.layers[layer].get("rpersq")
        if rpersq is None:
            raise ValueError(f"layer {layer} has no sheet resistance")
        along = []
        for x, y in points.get(layer, ()):
            nearest, on = project(line, x, y)
            if on:
                along.append(nearest)
                network.add(network.node(layer, x, y), network.node(layer, *nearest), TINY_OHM, "join")
        along = sorted(set(along))
        for a, b in zip(along, along[1:]):
            length = abs(b[0] - a[0]) + abs(b[1] - a[1])
            network.add(network.node(layer, *a), network.node(layer, *b), rpersq * length / width, "wire",
                        width=width, layer=layer)
    for bottom, top, x, y, cut, cuts in via_links:
        rcut = technology.layers[cut].get("rcut")
        if rcut is None:
            raise ValueError(f"cut layer {cut} has no resistance")
        network.add(network.node(bottom, x, y), network.node(top, x, y), rcut / cuts, "via", layer=cut, cuts=cuts)

    # nodal analysis: die pins at 0 V, the macro's current shared by its pin contacts
    count = len(network.index)
    conductance = numpy.zeros((count, count))
    for a, b, ohms, *_ in network.resistors:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    fixed = sorted({network.node(*point) for point in source_points})
    free = [node for node in range(count) if node not in set(fixed)]
    injected = numpy.zeros(count)
    for point in load_points:
        injected[network.node(*point)] += current_ma * 1e-3 / len(load_points)
    reduced = conductance[numpy.ix_(free, free)]
    try:
        solution = numpy.linalg.solve(reduced, injected[free])
    except numpy.linalg.LinAlgError:
        raise ValueError(f"{name} is not connected from its die pin to the macro")
    voltage = numpy.zeros(count)
    voltage[free] = solution
    drop = max(voltage[network.node(*point)] for point in load_points)

    # current density of each wire piece and via
    worst = (0.0, "")
    for a, b, ohms, kind, width, layer, cuts in network.resistors:
        if kind == "join":
            continue
        current_ma_here = abs(voltage[a] - voltage[b]) / ohms * 1e3
        limit = technology.layers[layer].get("dc_limit")
        if limit is None:
            raise ValueError(f"layer {layer} has no DCCURRENTDENSITY")
        density = current_ma_here / width if kind == "wire" else current_ma_here / cuts
        ratio = density / limit
        if ratio > worst[0]:
            unit = "mA/um" if kind == "wire" else "mA per cut"
            worst = (ratio, f"{density:.3f} {unit} on {layer} against {limit:g}")
    return drop, worst, len(network.resistors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--instance", required=True, help="the macro that the nets feed")
    parser.add_argument("--current-ma", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    technology = layout.read_lef(args.lef)
    design = layout.read_def(args.def_file, technology, sections=("COMPONENTS", "PINS", "SPECIALNETS"))

    total = 0.0
    problems = []
    summary = []
    for name in args.net:
        drop, (ratio, where), pieces = solve(name, design, technology, args.instance, args.current_ma)
        total += drop
        print(f"analog_supply: {name}: drop {drop * 1e3:.3f} mV ({100 * drop / args.volts:.4f}%) over {pieces} "
              f"pieces, worst density {100 * ratio:.1f}% of the limit ({where})")
        summary.append(f"{name} {drop * 1e3:.2f} mV, {100 * ratio:.0f}% of its DC limit")
        if ratio > 1.0:
            problems.append(f"{name} carries {where}")

    # the macro sees the drop of both nets
    percent = 100 * total / args.volts
    if percent > args.limit_pct:
        problems.append(f"drop {total * 1e3:.2f} mV is {percent:.3f}% of {args.volts} V, over {args.limit_pct}%")
    if problems:
        fail("; ".join(problems))
    print(f"analog_supply: PASS {args.current_ma:g} mA: {'; '.join(summary)}; both together {percent:.4f}% of "
          f"{args.volts:g} V against {args.limit_pct:g}%")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
