#!/usr/bin/env python3
"""Nets that the ECO round routes again at twice the spacing: those whose crosstalk glitch, as the glitch
check figures it on the level's layout, comes within a share of their bar in any mode.

Usage: spaced_nets.py --share 0.8 [--own-only] --out NETS.txt glitch_func.csv glitch_shift.csv
"""

import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--share", type=float, required=True, help="share of a net's bar above which it is spaced")
    parser.add_argument("--own-only", action="store_true", help="leave out nets inside hardened blocks (NAME/...)")
    parser.add_argument("--out", required=True)
    parser.add_argument("figures", nargs="+", help="the glitch check's figures, one file a mode")
    args = parser.parse_args()

    chosen = {}
    for path in args.figures:
        if not os.path.isfile(path):
            sys.exit(f"spaced_nets: no glitch figures in {path}, so the check did not finish")
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"spaced_nets: {path} lists no net")
        for row in rows:
            net = row["net"]
            if args.own_only and "/" in net:
                continue
            share = float(row["peak"]) / float(row["bar"])
            if share > args.share:
                chosen[net] = max(share, chosen.get(net, 0.0))

    with open(args.out, "w") as handle:
        for net in sorted(chosen):
            handle.write(f"{net}\n")
    worst = max(chosen.values(), default=0.0)
    print(f"spaced_nets: {len(chosen)} nets above {args.share} of their bar (worst {worst:.2f}) in {args.out}")


if __name__ == "__main__":
    main()
