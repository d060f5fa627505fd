#!/usr/bin/env python3
"""Insertion delay and skew of every clock of a level, from its final layout and extracted parasitics (report only)."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from flat_timing import missing_parasitics, parasitics  # noqa: E402


def fail(message):
    print(f"clock_tree: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stage", default="6_final", help="the saved stage whose files are read")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBERTY ...")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--signoff", help="the level's sign-off folder (default build/signoff/NAME)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", default=os.environ.get("PNR"))
    args = parser.parse_args()
    if not args.pnr:
        fail("no timer command (--pnr or PNR)")
    def_file = os.path.join(args.results, f"{args.stage}.def")
    signoff_dir = args.signoff or os.path.join("build/signoff", args.name)
    modes = dict(item.split("=", 1) for item in args.mode)
    corners = {corner: libraries.split() for corner, libraries in (item.split("=", 1) for item in args.libs)}
    for path in [def_file, *args.lef, *modes.values(), *(lib for libs in corners.values() for lib in libs)]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    os.makedirs(args.work, exist_ok=True)
    notes = set()
    rows = []
    for corner, libraries in corners.items():
        spef = parasitics(args.name, args.results, corner, notes, signoff_dir, args.stage)
        if spef is None:
            fail(f"no parasitics of {args.name} at the {corner} corner (sign-off's or the flow's {args.stage}.spef)")
        for mode, sdc in modes.items():
            log = os.path.join(args.work, f"{args.name}_{mode}_{corner}.log")
            environment = dict(os.environ, TREE_LEFS=" ".join(args.lef), TREE_LIBS=" ".join(libraries),
                               TREE_DEF=def_file, TREE_SPEF=spef, TREE_SDC=sdc, TREE_MODE=mode,
                               TREE_CORNER=corner)
            with open(log, "w") as handle:
                result = subprocess.run([*args.pnr.split(), os.path.join(HERE, "clock_tree.tcl")], stdout=handle,
                                        stderr=subprocess.STDOUT, env=environment, timeout=1800)
            with open(log) as handle:
                text = handle.read()
            if result.returncode != 0 or "tree: done" not in text:
                fail(f"the {mode} {corner} session ended with code {result.returncode} (see {log})")
            missing = missing_parasitics(text)
            if missing is None:
                fail(f"no parasitic annotation report in {log}")
            if missing:
                fail(f"{mode} {corner}: {len(missing)} loaded drivers without all their parasitics (first "
                     f"{', '.join(missing[:3])}), so {spef} does not belong to {def_file}")
            clocks = re.findall(rf"^tree: {mode} {corner} clock (\S+) flops (\d+) insertion (\S+) (\S+) skew (\S+)$",
                                text, re.M)
            if not clocks:
                fail(f"no clock arrival reported in {log}")
            for clock, flops, low, high, skew in clocks:
                rows.append((mode, corner, clock, int(flops), float(low), float(high), float(skew)))

    for mode, corner, clock, flops, low, high, skew in rows:
        print(f"clock_tree: {args.name} {mode:6} {corner:5} {clock:14} {flops:5} flip-flops, insertion {low:.3f} to "
              f"{high:.3f} ns, skew {skew:.3f} ns")
    for note in sorted(notes):
        print(f"clock_tree: note: {note}")
    worst = max(rows, key=lambda row: row[6])
    print(f"clock_tree: REPORT {args.name}: {len(rows)} clock figures, largest skew {worst[6]:.3f} ns on {worst[2]} "
          f"({worst[0]}, {worst[1]}), arrivals at the flip-flops without derates; no limit is set for skew or "
          "insertion, so they are not judged")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
