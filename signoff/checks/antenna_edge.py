#!/usr/bin/env python3
"""Antenna ratios of the nets that cross a hardened partition's edge, by the PDK's antenna deck read strictly."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"antenna_edge: FAIL no KLayout module for Python: {error}")
    sys.exit(1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# The strict reading lets diffusion protect a gate only on the layers through which it is joined to it. The
# PDK's own deck takes any diffusion on the finished net, so a driver that only a higher metal joins protects
# the lower layers too. Each edit must match exactly once, or the deck has changed under the check.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# cumulative ratio that each rule of the deck compares with its limit
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                               "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

GATPOLY, ACTIV, CONT, METAL1, METAL1_TEXT, BOUNDARY = (5, 0), (1, 0), (6, 0), (8, 0), (8, 25), (189, 4)


def fail(message):
    print(f"antenna_edge: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, target):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise ValueError(f"{kit_deck} has {count} places for the edit '{pattern}', not one")
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{kit_deck} does not set script_dir exactly once")
    with open(target, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, topcell, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ValueError(f"the deck ran past {timeout} s (log {log})")
    if result.returncode != 0 or not os.path.isfile(report):
        raise ValueError(f"the deck stopped with exit code {result.returncode} (log {log})")


def read_markers(report, dbu):
    """Each marker as (rule, limit, ratio, polygon on the top cell in database units)."""
    root = ElementTree.parse(report).getroot()
    limits = {}
    for category in root.find("categories").iter("category"):
        number = re.search(r"([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[category.findtext("name").strip("'")] = float(number.group(1)) if number else None
    cells = root.find("cells").findall("cell")
    if len(cells) != 1:
        raise ValueError(f"{report} places markers in {len(cells)} cells; only the top cell is read")
    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        values = {}
        shapes = []
        for value in item.iter("value"):
            content = (value.text or "").strip()
            named = re.match(r"\[#(\w+)\] float: (\S+)$", content)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif content.startswith("polygon: "):
                shapes.append(db.DPolygon.from_s(content[len("polygon: "):]))
            elif content.startswith("box: "):
                shapes.append(db.DPolygon(db.DBox.from_s(content[len("box: "):])))
        kind, _, layer = rule.partition("_")
        ratio = values.get(METAL_SUMS.get(layer) if kind == "Ant.b" else VIA_SUMS.get(layer))
        if not shapes:
            raise ValueError(f"a marker of {rule} in {report} has no shape")
        for shape in shapes:
            markers.append((rule, limits.get(rule), ratio, shape.to_itype(dbu)))
    return markers


def def_netlist(path):
    """Components by (master, x, y) in database units, and the net on each (instance, pin)."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    for statement in layout.section(text, "COMPONENTS").split(";"):
        words = layout.def_tokens(statement)
        if len(words) < 3 or words[0] != "-":
            continue
        for key in ("PLACED", "FIXED"):
            if key in words:
                position = words.index(key)
                components[(words[2], int(words[position + 2]), int(words[position + 3]))] = \
                    words[1].replace("\\", "")
    nets = {}
    for statement in layout.section(text, "NETS").split(";"):
        head = statement.split(" + ", 1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[(instance.replace("\\", ""), pin.replace("\\", ""))] = name.group(1).replace("\\", "")
    if not components or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return components, nets


class Cells:
    """Leaf cells of the GDS: their outline and, for each gate, the pins that its poly reaches on Metal1."""

    def __init__(self, gds_layout):
        self.layers = {spec: gds_layout.find_layer(*spec) for spec in
                       (GATPOLY, ACTIV, CONT, METAL1, METAL1_TEXT, BOUNDARY)}
        self.gates = {}

    def region(self, cell, spec):
        index = self.layers[spec]
        return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()

    def outline(self, cell):
        index = self.layers[BOUNDARY]
        box = cell.bbox_per_layer(index) if index is not None else db.Box()
        return box if not box.empty() else cell.bbox()

    def gate_pins(self, cell):
        if cell.cell_index() not in self.gates:
            activ = self.region(cell, ACTIV)
            contacts = self.region(cell, CONT)
            metal = self.region(cell, METAL1).merged()
            labels = []
            index = self.layers[METAL1_TEXT]
            if index is not None:
                for shape in cell.shapes(index).each():
                    if shape.is_text():
                        spot = shape.text.trans.disp
                        labels.append((shape.text.string, db.Region(db.Box(spot, spot).enlarged(1, 1))))
            entries = []
            for polygon in self.region(cell, GATPOLY).merged().each():
                strip = db.Region(polygon)
                gates = strip & activ
                if gates.is_empty():
                    continue
                reached = metal.interacting(contacts.overlapping(strip))
                entries.append((gates, sorted(name for name, spot in labels if not (reached & spot).is_empty())))
            self.gates[cell.cell_index()] = entries
        return self.gates[cell.cell_index()]


def locate(shape, cell, cells, block):
    """The chain of instances from the top down to the leaf cell that holds a gate marker, each as
    (master, placed outline), and the pins that the gate's poly reaches (None inside a macro)."""
    for instance in cell.each_overlapping_inst(shape.bbox()):
        child = instance.cell
        if child.name.startswith("VIA"):
            continue
        placed = cells.outline(child).transformed(instance.cplx_trans)
        if not placed.contains(shape.bbox().center()):
            continue
        local = shape.transformed(instance.cplx_trans.inverted())
        if child.name == block:
            below = locate(local, child, cells, block)
            return ([(child.name, placed)] + below[0], below[1]) if below else ([(child.name, placed)], None)
        if child.child_cells() > 0:
            return [(child.name, placed)], None
        for gates, pins in cells.gate_pins(child):
            if not gates.interacting(db.Region(local)).is_empty():
                return [(child.name, placed)], pins
    return None


def fix_for(side, first, pin_layer):
    below = f"joined to it below {first}"
    if side == "top":
        return f"a diode beside the gate, {below}"
    if METALS.index(first) < METALS.index(pin_layer):
        return f"a diode beside the gate inside the partition, {below}, since the partition's own wiring exceeds"
    return f"a diode beside the partition's pin on the top's side, {below}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the top's merged GDS")
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF of the same layout")
    parser.add_argument("--block", required=True, help="master of the hardened partition")
    parser.add_argument("--block-def", required=True, help="the partition's DEF of the GDS merged into the top")
    parser.add_argument("--deck", required=True, help="the PDK's antenna deck")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pin-layer", default="Metal4", help="layer of the partition's signal pins")
    parser.add_argument("--stand", type=float, default=220.0,
                        help="highest cumulative metal ratio that may stand above the deck's limit")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for path in (args.gds, args.def_file, args.block_def, args.deck):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)
    print(f"antenna_edge: judges the gates on every net that crosses a {args.block} edge, by the PDK's antenna "
          f"deck read so that diffusion protects a gate only on the layers through which it is joined to it. A "
          f"cumulative metal ratio above the deck's limit and up to {args.stand:g} stands and is listed; a higher "
          f"one, or a marker of any other rule on such a net, fails.")

    # strict deck, run on the merged GDS
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    strict_deck(args.deck, deck)
    start = time.time()
    run_deck(deck, args.gds, args.topcell, report, os.path.join(args.work, "antenna_strict.log"), args.threads,
             args.timeout)
    print(f"antenna_edge: deck ran {time.time() - start:.0f} s on {args.gds}")

    # nets of both levels, and those that reach a partition's pin
    top_components, top_nets = def_netlist(args.def_file)
    block_components, block_nets = def_netlist(args.block_def)
    partitions = {name for (master, _, _), name in top_components.items() if master == args.block}
    if not partitions:
        fail(f"no instance of {args.block} in {args.def_file}")
    crossing = {}
    for (instance, pin), net in top_nets.items():
        if instance in partitions:
            crossing.setdefault(net, []).append(f"{instance}/{pin}")
    block_pins = {net: pin for (instance, pin), net in block_nets.items() if instance == "PIN"}

    gds_layout = db.Layout()
    gds_layout.read(args.gds)
    top = gds_layout.cell(args.topcell)
    if top is None:
        fail(f"no cell {args.topcell} in {args.gds}")
    cells = Cells(gds_layout)
    markers = read_markers(report, gds_layout.dbu)

    # each marker to its gate, the gate's net and whether that net crosses an edge
    gates = {}
    unresolved = []
    elsewhere = {}
    for rule, limit, ratio, shape in markers:
        found = locate(shape, top, cells, args.block)
        where = f"{rule} at ({shape.bbox().center().x * gds_layout.dbu:.2f}, " \
                f"{shape.bbox().center().y * gds_layout.dbu:.2f})"
        if found is None:
            unresolved.append(f"{where}: no cell holds the gate")
            continue
        chain, pins = found
        names = []
        for level, (master, placed) in enumerate(chain):
            components = top_components if level == 0 else block_components
            name = components.get((master, placed.left, placed.bottom))
            if name is None:
                # a macro's GDS may reach beyond its abstract's outline
                inside = [other for (kind, x, y), other in components.items()
                          if kind == master and placed.contains(db.Point(x, y))]
                name = inside[0] if len(inside) == 1 else None
            if name is None:
                unresolved.append(f"{where}: no {master} placed at ({placed.left}, {placed.bottom}) in the DEF")
                break
            names.append(name)
        else:
            side = "partition" if len(names) == 2 else "top"
            if pins is None:
                nets = set()
                for (instance, pin), net in (block_nets if side == "partition" else top_nets).items():
                    if instance == names[-1]:
                        nets.add(net)
                reaching = [net for net in nets if (net in block_pins if side == "partition" else net in crossing)]
                if reaching:
                    unresolved.append(f"{where}: inside macro {'/'.join(names)}, whose pins reach {reaching[0]}")
                else:
                    elsewhere.setdefault(f"inside macro {'/'.join(names)}", []).append(rule)
                continue
            if not pins:
                elsewhere.setdefault(f"{'/'.join(names)} (a gate inside the cell)", []).append(rule)
                continue
            for pin in pins:
                inner = None
                if side == "partition":
                    inner = block_nets.get((names[1], pin))
                    edge = block_pins.get(inner)
                    net = top_nets.get((names[0], edge)) if edge else None
                    through = [f"{names[0]}/{edge}"] if edge else []
                else:
                    net = top_nets.get((names[0], pin))
                    through = crossing.get(net, [])
                key = (net, "/".join(names) + "/" + pin)
                if not through:
                    elsewhere.setdefault(f"{key[1]} on {net or inner}", []).append(rule)
                    continue
                if ratio is None and rule.startswith("Ant.b_"):
                    unresolved.append(f"{where}: the marker carries no cumulative ratio")
                    continue
                entry = gates.setdefault(key, {"side": side, "through": through, "rules": {}})
                entry["rules"][rule] = (max(ratio or 0.0, entry["rules"].get(rule, (0.0, limit))[0]), limit)

    # judgement, one row for each gate on a crossing net
    rows = []
    failed = []
    for (net, gate), entry in sorted(gates.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        metal = {rule.split("_", 1)[1]: value for rule, value in entry["rules"].items() if rule.startswith("Ant.b_")}
        others = {rule: value for rule, value in entry["rules"].items() if not rule.startswith("Ant.b_")}
        if metal:
            first = min(metal, key=METALS.index)
            worst, limit = max(metal.values())
            if worst > args.stand:
                verdict = "fails"
                failed.append(f"{net} at {gate} {worst:.1f}")
            else:
                verdict = f"stands, within {args.stand:g} against {limit:g}"
            rows.append((net, ", ".join(entry["through"]), gate, f"Ant.b from {first}", f"{worst:.1f}", verdict,
                         fix_for(entry["side"], first, args.pin_layer)))
        for rule, (worst, limit) in sorted(others.items()):
            failed.append(f"{net} at {gate} {rule} {worst:.1f}")
            rows.append((net, ", ".join(entry["through"]), gate, rule, f"{worst:.1f}",
                         "fails" if limit is None else f"fails, limit {limit:g}", "a diode beside the gate"))

    listing = os.path.join(args.work, "antenna_edge.txt")
    with open(listing, "w") as handle:
        handle.write("net\tpartition pin\tgate\trule\tratio\tverdict\tfix\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        for place, rules in sorted(elsewhere.items()):
            handle.write(f"not judged\t\t{place}\t{', '.join(sorted(set(rules)))}\n")
    for row in rows:
        print(f"antenna_edge: {row[0]} ({row[1]}) gate {row[2]}: {row[3]}, ratio {row[4]}, {row[5]}. Fix: {row[6]}")
    if elsewhere:
        print(f"antenna_edge: note: {sum(len(rules) for rules in elsewhere.values())} markers on "
              f"{len(elsewhere)} gates of nets that stay inside one level are not judged here (listed in {listing})")
    if unresolved:
        fail(f"{len(unresolved)} markers not mapped to a net: " + "; ".join(unresolved[:3]))
    if failed:
        fail(f"over {args.stand:g} on nets across the {args.block} edge, {len(failed)} in all: "
             + "; ".join(failed[:5]))
    standing = len(rows)
    print(f"antenna_edge: PASS {len(markers)} markers, {len(crossing)} nets across the {args.block} edges, "
          f"{standing} gates on them listed as standing and none over {args.stand:g}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
