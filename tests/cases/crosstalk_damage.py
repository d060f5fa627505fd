#!/usr/bin/env python3
"""Deliberate test bug: raises, in place, the coupling capacitance of every net on the worst coupled setup path that
the crosstalk delay check found, so that its late reading must fail.

Usage: crosstalk_damage.py [--session MODE CORNER] SUMMARY SPEF ...
  SUMMARY  summary.json of the check, written after the SPEF files
  SPEF     the parasitics of the top and of the partition; each net is raised in the files of its own level

The factor k is sized to the path's slack s. The late reading already holds each coupling twice where the plain one
holds it once, and that step added d to the path's data delay. Raising each coupling k times adds about 2 (k - 1) d,
so k = 1 + s / d (at least 2) takes about twice the slack.
"""

import argparse
import glob
import json
import math
import os
import re
import sys


def fail(message):
    sys.exit(f"crosstalk_damage: {message}")


def design_of(path):
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
    if found is None:
        fail(f"{path} names no design")
    return found.group(1)


def raise_coupling(path, victims, factor):
    """Scales every coupling capacitor with a node on one of the victim nets, and their nets' totals. Returns the
    number of capacitors scaled."""
    with open(path) as handle:
        text = handle.read()
    names = dict((name.replace("\\", ""), index) for index, name in
                 re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
    indices = {names[net] for net in victims if net in names}
    if len(indices) != len(victims):
        fail(f"{path} lacks the nets {', '.join(sorted(net for net in victims if net not in names))}")

    scaled = 0

    def section(match):
        nonlocal scaled
        header, total, body = match.group(1), float(match.group(2)), match.group(3)
        added = 0.0
        lines = body.split("\n")
        inside = False
        for number, line in enumerate(lines):
            if line.startswith("*"):
                inside = line.startswith("*CAP")
                continue
            fields = line.split()
            if not inside or len(fields) != 4:
                continue
            if fields[1].split(":")[0] in indices or fields[2].split(":")[0] in indices:
                value = float(fields[3])
                added += value * (factor - 1)
                fields[3] = f"{value * factor:.6g}"
                lines[number] = " ".join(fields)
                scaled += 1
        return f"{header} {total + added:.6g}\n" + "\n".join(lines)

    damaged = re.sub(r"^(\*D_NET \S+) (\S+)\n(.*?)(?=^\*END)", section, text, flags=re.M | re.S)
    if scaled == 0:
        fail(f"no coupling capacitor of the path's nets in {path}")
    with open(path, "w") as handle:
        handle.write(damaged)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--session", nargs=2, metavar=("MODE", "CORNER"),
                        help="the worst path of this mode and corner, in place of the worst of all")
    parser.add_argument("summary")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()

    files = sorted({path for pattern in args.spef for path in glob.glob(pattern)})
    if not files:
        fail(f"no file matches {' '.join(args.spef)}")
    if not os.path.isfile(args.summary):
        fail(f"no summary {args.summary}: the check did not run")
    with open(args.summary) as handle:
        summary = json.load(handle)

    # the summary must come from these files
    made = os.path.getmtime(args.summary)
    for record in summary["sessions"]:
        for read in (record["spef"], record["block_spef"]):
            if read is None:
                continue
            if not any(os.path.samefile(read, path) for path in files):
                fail(f"the check read {read}, which is not among the files to damage")
            if os.path.getmtime(read) > made:
                fail(f"{read} is newer than {args.summary}: run the check again first")

    # the path and its factor
    if args.session:
        chosen = [path for path in summary["worst_setup_paths"] if [path["mode"], path["corner"]] == args.session]
        if not chosen:
            fail(f"the summary has no session {' '.join(args.session)}")
        path = chosen[0]
    else:
        path = summary["worst_setup_path"]
    step = path["data_ns"] - path["plain_data_ns"]
    if step <= 0:
        fail(f"coupling adds no delay to the path to {path['end']} ({step:.4f} ns)")
    factor = max(2, math.ceil(1 + max(path["slack_ns"], 0.0) / step))

    # each net to the files of its own level
    prefixes = [f"{instance}/" for instance in summary["instances"]]
    nets = {summary["level"]: set(), summary["block"]: set()}
    for record in path["nets"]:
        if record["late_pf"] <= record["early_pf"]:
            continue
        name = record["net"]
        for prefix in prefixes:
            if name.startswith(prefix):
                nets[summary["block"]].add(name[len(prefix):])
                break
        else:
            nets[summary["level"]].add(name)
    designs = {path_name: design_of(path_name) for path_name in files}
    for level, victims in nets.items():
        if victims and level not in designs.values():
            fail(f"the path's nets {', '.join(sorted(victims))} lie in {level}, and no file given is of {level}")

    print(f"crosstalk_damage: {path['mode']} {path['corner']} path {path['start']} -> {path['end']}, slack "
          f"{path['slack_ns']:.3f} ns, coupling step {step:.3f} ns, factor {factor}")
    for spef, level in designs.items():
        victims = nets.get(level, set())
        if victims:
            count = raise_coupling(spef, victims, factor)
            print(f"crosstalk_damage: {spef}: {count} coupling capacitors of {len(victims)} nets times {factor}")


if __name__ == "__main__":
    main()
