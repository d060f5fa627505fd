#!/usr/bin/env python3
"""Deliberate test bug: raises one reset net's coupling tenfold in SPEF files, in place, so that the crosstalk
glitch check must fail on it.

Usage: crosstalk_glitch_damage.py NET SPEF ... [block:SPEF ...]
       crosstalk_glitch_damage.py figures=CSV SPEF ... block:SPEF ...
The net must reach an asynchronous reset pin (RESET_B). Its coupling entries are raised in its own section and in
its neighbours', with each net's total. Paths may be patterns, and at least one file must match. Files marked
block: hold the partition's parasitics.
With figures=CSV, the net is taken from a clean run's figures of the flat crosstalk glitch check: of the nets in
the clock/reset class that reach a RESET_B pin, the one with the highest peak. A net of a partition copy
(u_partitionN/NET) is damaged in the partition's files, and so in every copy; a net of the top in the others.
"""

import csv
import glob
import re
import sys

FACTOR = 10.0
CLASS = "clock/reset"


def blocks(text):
    return list(re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text, re.M | re.S))


def names(text):
    section = re.search(r"^\*NAME_MAP\n(.*?)^\*(?!\d)", text, re.M | re.S)
    return dict(line.split(None, 1) for line in section.group(1).splitlines() if line.strip()) if section else {}


def nodes_of(block):
    """The net's own nodes: its pins and its internal nodes NET:N."""
    own = {node for node in re.findall(r"^\*[PI] (\S+)", block.group(3), re.M)}
    return own, block.group(1) + ":"


COUPLING = re.compile(r"^(\d+) (\S+) (\S+) (\S+)[ \t]*$", re.M)


def couplings(body, own, prefix):
    """Coupling entries between the net of these nodes and another net."""
    start = body.find("*CAP\n")
    end = body.find("*RES\n", start)
    for line in COUPLING.finditer(body, start, end if end >= 0 else len(body)):
        first, second, value = line.group(2), line.group(3), float(line.group(4))
        mine = [node in own or node.startswith(prefix) for node in (first, second)]
        if value > 0 and mine[0] != mine[1]:
            yield line, value


def damage(path, net):
    with open(path) as handle:
        text = handle.read()
    mapping = names(text)
    index = next((key for key, name in mapping.items() if name.replace("\\", "") == net), net)
    found = [block for block in blocks(text) if block.group(1) == index]
    if not found:
        sys.exit(f"crosstalk_glitch_damage: no net {net} in {path}")
    if not re.search(r"^\*I \S+:RESET_B I", found[0].group(3), re.M):
        sys.exit(f"crosstalk_glitch_damage: net {net} reaches no RESET_B pin in {path}")
    own, prefix = nodes_of(found[0])

    edits = []
    for block in blocks(text):
        added = 0.0
        for line, value in couplings(block.group(3), own, prefix):
            start = block.start(3) + line.start(4)
            edits.append((start, start + len(line.group(4)), f"{value * FACTOR:.6g}"))
            added += value * (FACTOR - 1)
        if added:
            edits.append((block.start(2), block.end(2), f"{float(block.group(2)) + added:.6g}"))
    if not edits:
        sys.exit(f"crosstalk_glitch_damage: net {net} has no coupling in {path}")
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"crosstalk_glitch_damage: coupling of {net} raised {FACTOR:g} times in {path}")


def reaching(path):
    """Names of the nets that reach a RESET_B pin in a SPEF file."""
    with open(path) as handle:
        text = handle.read()
    mapping = names(text)
    return {mapping.get(block.group(1), block.group(1)).replace("\\", "")
            for block in blocks(text) if re.search(r"^\*I \S+:RESET_B I", block.group(3), re.M)}


def chosen(figures, top_path, block_path):
    """The clock/reset net with the highest clean peak that reaches RESET_B, with its level."""
    with open(figures, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["class"] == CLASS]
    own = reaching(top_path)
    inside = reaching(block_path) if block_path else set()
    rows = [row for row in rows if (row["net"].split("/", 1)[1] in inside if "/" in row["net"] else row["net"] in own)]
    if not rows:
        sys.exit(f"crosstalk_glitch_damage: no {CLASS} net of {figures} reaches RESET_B")
    row = max(rows, key=lambda row: float(row["peak"]))
    print(f"crosstalk_glitch_damage: chose {row['net']} ({row['cell']}, peak {row['peak']}) from {figures}")
    if "/" in row["net"]:
        return row["net"].split("/", 1)[1], "block"
    return row["net"], "top"


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    levels = {"top": [], "block": []}
    for pattern in sys.argv[2:]:
        level = "block" if pattern.startswith("block:") else "top"
        levels[level] += glob.glob(pattern[len("block:"):] if level == "block" else pattern)
    levels = {level: sorted(set(paths)) for level, paths in levels.items()}
    if not levels["top"]:
        sys.exit(f"crosstalk_glitch_damage: no file matches {' '.join(sys.argv[2:])}")
    net, level = sys.argv[1], "top"
    if net.startswith("figures="):
        net, level = chosen(net[len("figures="):], levels["top"][0], levels["block"][0] if levels["block"] else "")
    for path in levels[level]:
        damage(path, net)
