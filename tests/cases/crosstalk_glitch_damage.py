#!/usr/bin/env python3
"""Deliberate test bug: raises one reset net's coupling tenfold in SPEF files, in place, so that the crosstalk
glitch check must fail on it.

Usage: crosstalk_glitch_damage.py NET SPEF ...
       crosstalk_glitch_damage.py figures=CSV SPEF ...
The net must reach an asynchronous reset pin (RESET_B). Its coupling entries are raised in its own section and in
its neighbours', with each net's total. Paths may be patterns, and at least one file must match.
With figures=CSV, the net is taken from a clean run's figures of the crosstalk glitch check: of the level's own
nets in the clock/reset class that a tie cell holds (the most weakly held there), the one with the highest peak
that reaches a RESET_B pin in the first file.
"""

import csv
import glob
import re
import sys

FACTOR = 10.0
CLASS = "clock/reset"
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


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


def chosen(figures, path):
    """The own tie-held clock/reset net with the highest peak that reaches RESET_B in the file."""
    with open(figures, newline="") as handle:
        rows = [row for row in csv.DictReader(handle)
                if row["class"] == CLASS and "/" not in row["net"] and row["cell"].startswith(TIE_CELLS)]
    if not rows:
        sys.exit(f"crosstalk_glitch_damage: no tie-held {CLASS} net in {figures}")
    with open(path) as handle:
        text = handle.read()
    mapping = names(text)
    reaching = set()
    for block in blocks(text):
        if re.search(r"^\*I \S+:RESET_B I", block.group(3), re.M):
            reaching.add(mapping.get(block.group(1), block.group(1)).replace("\\", ""))
    for row in sorted(rows, key=lambda row: -float(row["peak"])):
        if row["net"] in reaching:
            print(f"crosstalk_glitch_damage: chose {row['net']} ({row['cell']}, peak {row['peak']}) from {figures}")
            return row["net"]
    sys.exit(f"crosstalk_glitch_damage: no tie-held {CLASS} net of {figures} reaches RESET_B in {path}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    paths = sorted({path for pattern in sys.argv[2:] for path in glob.glob(pattern)})
    if not paths:
        sys.exit(f"crosstalk_glitch_damage: no file matches {' '.join(sys.argv[2:])}")
    net = sys.argv[1]
    if net.startswith("figures="):
        net = chosen(net[len("figures="):], paths[0])
    for path in paths:
        damage(path, net)
