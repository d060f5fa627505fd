#!/usr/bin/env python3
"""Slew at every pin of each clock tree against the SDC's clock-path limit, where an SDC sets one."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from flat_timing import missing_parasitics, parasitics  # noqa: E402

# cells that the clock passes through: buffers, inverters, clock gates, muxes and simple gates
THROUGH = r"_(buf|inv|slgcp|lgcp|mux2|mux4|and2|and3|and4|nand2|nand3|nor2|nor3|or2|or3|xor2|xnor2|dlygate\w*)_\d+$"


def fail(message):
    print(f"clock_slew: FAIL {message}")
    sys.exit(1)


def limits_of(path):
    """Clock-path slew limits of an SDC: (value in ns, clock names or None for every clock, line)."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if not (re.search(r"\bset_max_transition\b", code) and "-clock_path" in code):
                continue
            value = re.search(r"set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\b", code)
            if value is None:
                raise ValueError(f"{path}:{number}: no plain number in '{code.strip()}'")
            if "all_clocks" in code:
                clocks = None
            else:
                names = re.search(r"get_clocks\s+\{?([^\]}]+)\}?\]", code)
                if names is None:
                    raise ValueError(f"{path}:{number}: no clocks read in '{code.strip()}'")
                clocks = names.group(1).split()
            found.append((float(value.group(1)), clocks, f"{path}:{number}"))
    return found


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
    modes = dict(item.split("=", 1) for item in args.mode)
    for path in modes.values():
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # applies only where a mode's SDC limits the clock paths
    limits = {mode: limits_of(sdc) for mode, sdc in modes.items()}
    if not any(limits.values()):
        names = ", ".join(os.path.basename(path) for path in modes.values())
        print(f"clock_slew: N/A {args.name}: no SDC of its modes ({names}) limits the slew on clock paths with "
              "set_max_transition -clock_path, so there is no limit to measure")
        return

    if not args.pnr:
        fail("no timer command (--pnr or PNR)")
    def_file = os.path.join(args.results, f"{args.stage}.def")
    signoff_dir = args.signoff or os.path.join("build/signoff", args.name)
    corners = {corner: libraries.split() for corner, libraries in (item.split("=", 1) for item in args.libs)}
    for path in [def_file, *args.lef, *(lib for libs in corners.values() for lib in libs)]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)
    notes = set()
    over = []
    measured = 0
    worst_ratio = (0.0, "")
    for corner, libraries in corners.items():
        spef = parasitics(args.name, args.results, corner, notes, signoff_dir, args.stage)
        if spef is None:
            fail(f"no parasitics of {args.name} at the {corner} corner")
        for mode, sdc in modes.items():
            if not limits[mode]:
                notes.add(f"{mode} sets no clock-path limit")
                continue
            log = os.path.join(args.work, f"{args.name}_{mode}_{corner}.log")
            environment = dict(os.environ, SLEW_LEFS=" ".join(args.lef), SLEW_LIBS=" ".join(libraries),
                               SLEW_DEF=def_file, SLEW_SPEF=spef, SLEW_SDC=sdc, SLEW_MODE=mode,
                               SLEW_CORNER=corner, SLEW_THROUGH=THROUGH)
            with open(log, "w") as handle:
                result = subprocess.run([*args.pnr.split(), os.path.join(HERE, "clock_slew.tcl")], stdout=handle,
                                        stderr=subprocess.STDOUT, env=environment, timeout=1800)
            with open(log) as handle:
                text = handle.read()
            if result.returncode != 0 or f"slew: {mode} {corner} done" not in text:
                fail(f"the {mode} {corner} session ended with code {result.returncode} (see {log})")
            missing = missing_parasitics(text)
            if missing is None or missing:
                fail(f"{spef} does not belong to {def_file} ({len(missing or [])} drivers without parasitics)")
            for clock, pins, worst, pin in re.findall(r"^slew: \S+ \S+ clock (\S+) pins (\d+) worst (\S+) at (\S+)$",
                                                      text, re.M):
                bounds = [value for value, clocks, _ in limits[mode] if clocks is None or clock in clocks]
                if not bounds:
                    continue
                limit = min(bounds)
                measured += int(pins)
                ratio = float(worst) / limit
                if ratio > worst_ratio[0]:
                    worst_ratio = (ratio, f"{float(worst):.3f} ns at {pin} on {clock} ({mode}, {corner})")
                print(f"clock_slew: {args.name} {mode:6} {corner:5} {clock:14} {pins} pins, worst {float(worst):.3f} ns "
                      f"against {limit:g}")
                if float(worst) > limit:
                    over.append(f"{clock} {float(worst):.3f} ns at {pin} ({mode}, {corner}) over {limit:g}")
    for note in sorted(notes):
        print(f"clock_slew: note: {note}")
    if measured == 0:
        fail("a clock-path limit is set, but it matched no clock")
    if over:
        fail("; ".join(over[:4]))
    print(f"clock_slew: PASS {args.name}: {measured} clock-tree pins within their limit, worst "
          f"{100 * worst_ratio[0]:.0f}% of it ({worst_ratio[1]})")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
