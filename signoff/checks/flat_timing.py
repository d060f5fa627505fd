#!/usr/bin/env python3
"""Flat timing of the top with its hardened blocks linked in, each level with its own extracted parasitics."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"flat_timing: FAIL {message}")
    sys.exit(1)


def recorded_layout(signoff_dir, final_def):
    """Whether sign-off's finished run read this very DEF, by the content hash that its report keeps of each
    input: True or False, or None where no finished run names the file (a run still going has emptied its
    folder and written no report yet)."""
    report = os.path.join(signoff_dir, "report.json")
    if not (os.path.isfile(report) and os.path.isfile(final_def)):
        return None
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = inputs.get(os.path.normpath(final_def))
    if recorded is None:
        return None
    with open(final_def, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest() == recorded


def parasitics(name, results, corner, notes, signoff_dir, stage="6_final"):
    """The parasitics of a corner from the level's sign-off folder where sign-off extracted them from the final
    layout, else the flow's own extraction of it. A finished sign-off run is matched to the DEF by content,
    since a DEF can be written again unchanged after the run; during a run, by date."""
    final_def = os.path.join(results, f"{stage}.def")
    same = recorded_layout(signoff_dir, final_def)
    built = os.path.getmtime(final_def) if os.path.isfile(final_def) else 0
    found = sorted(path for path in glob.glob(f"{signoff_dir}/parasitics/*{corner}*.spef")
                   if same or (same is None and os.path.getmtime(path) >= built))
    if found:
        return found[0]
    if same is False:
        notes.add(f"{name}: sign-off's report names another {final_def} than the one built, so its parasitics "
                  f"belong to another layout")
    final = os.path.join(results, f"{stage}.spef")
    if os.path.isfile(final):
        notes.add(f"{name} has no sign-off parasitics of the {corner} corner newer than its layout, so the flow's "
                  f"nominal extraction {final} stands in")
        return final
    return None


def missing_parasitics(text):
    """Drivers that the timer found without parasitics, or with some of them, apart from input ports that drive
    nothing. None when the report is absent."""
    report = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n"
                       r"((?: \S+\n)*)", text, re.S)
    if report is None:
        return None
    loadless = set(re.findall(r"^loadless: (\S+)$", text, re.M))
    names = re.findall(r"^ (\S+)$", report.group(2) + report.group(4), re.M)
    return [name for name in names if name not in loadless]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-results", required=True)
    parser.add_argument("--stage", default="6_final", help="the saved stage whose files are read")
    parser.add_argument("--block-stage", help="the block's saved stage, where it differs from the top's")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBERTY ...")
    parser.add_argument("--top-signoff", help="the top's sign-off folder (default build/signoff/TOP)")
    parser.add_argument("--block-signoff", help="the block's sign-off folder (default build/signoff/BLOCK)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack that passes, in ns")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="the timer's command line, which runs a script")
    args = parser.parse_args()
    if not args.pnr:
        fail("no timer command (--pnr or PNR)")

    block_stage = args.block_stage or args.stage
    top_signoff = args.top_signoff or os.path.join("build/signoff", args.top)
    block_signoff = args.block_signoff or os.path.join("build/signoff", args.block)

    # final netlists and the block's instances
    top_netlist = os.path.join(args.top_results, f"{args.stage}.v")
    block_netlist = os.path.join(args.block_results, f"{block_stage}.v")
    for path in (top_netlist, block_netlist):
        if not os.path.isfile(path):
            fail(f"missing final netlist {path}")
    with open(top_netlist) as handle:
        instances = re.findall(rf"^\s*{args.block}\s+\\?(\S+)\s*\(", handle.read(), re.M)
    if not instances:
        fail(f"no instance of {args.block} in {top_netlist}")

    modes = dict(item.split("=", 1) for item in args.mode)
    corners = {}
    for item in args.libs:
        corner, libraries = item.split("=", 1)
        corners[corner] = libraries.split()
    for path in [*modes.values(), *(lib for libraries in corners.values() for lib in libraries)]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # one session per mode and corner, since generated clocks mix corners in a shared one
    os.makedirs(args.work, exist_ok=True)
    notes = set()
    results = []
    trees = []
    command = args.pnr.split()
    for corner, libraries in corners.items():
        top_spef = parasitics(args.top, args.top_results, corner, notes, top_signoff, args.stage)
        block_spef = parasitics(args.block, args.block_results, corner, notes, block_signoff, block_stage)
        if top_spef is None or block_spef is None:
            fail(f"no parasitics of both levels at the {corner} corner (sign-off's or the flow's {args.stage}.spef "
                 f"and {block_stage}.spef)")
        for mode, sdc in modes.items():
            log = os.path.join(args.work, f"{mode}_{corner}.log")
            environment = dict(os.environ, FLAT_LIBS=" ".join(libraries),
                               FLAT_NETLISTS=f"{block_netlist} {top_netlist}", FLAT_TOP=args.top,
                               FLAT_SPEF=top_spef,
                               FLAT_BLOCK_SPEF=" ".join(f"{name} {block_spef}" for name in instances),
                               FLAT_SDC=sdc, FLAT_MODE=mode, FLAT_CORNER=corner)
            with open(log, "w") as handle:
                result = subprocess.run([*command, os.path.join(HERE, "flat_timing.tcl")], stdout=handle,
                                        stderr=subprocess.STDOUT, env=environment, timeout=3600)
            with open(log) as handle:
                text = handle.read()
            if result.returncode != 0 or f"flat: {mode} {corner} done" not in text:
                fail(f"the {mode} {corner} session ended with code {result.returncode} (see {log})")
            missing = missing_parasitics(text)
            if missing is None:
                fail(f"no parasitic annotation report in {log}")
            if missing:
                fail(f"{mode} {corner}: {len(missing)} loaded drivers without all their parasitics (first "
                     f"{', '.join(missing[:3])}), so {top_spef} and {block_spef} do not belong to these netlists")
            lines = re.findall(r"^flat: (\S+) (\S+) clock (\S+) setup (\S+) hold (\S+)$", text, re.M)
            if not lines:
                fail(f"no clock reported in {log}")
            results += lines
            trees += re.findall(rf"^tree: ({mode}) ({corner}) clock (\S+) flops (\d+) insertion (\S+) (\S+) skew (\S+)$",
                                text, re.M)

    # verdict
    failing = []
    worst = {}
    for mode, corner, clock, setup, hold in results:
        print(f"flat_timing: {mode:6} {corner:5} {clock:14} setup {setup:>8} ns  hold {hold:>8} ns")
        for check, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                continue
            slack = float(value)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, f"{mode} {corner} {clock}")
            if slack < (args.hold_margin if check == "hold" else 0.0):
                failing.append(f"{check} {value} ns on {clock} ({mode}, {corner})")
    for mode, corner, clock, flops, low, high, skew in trees:
        print(f"flat_timing: {mode:6} {corner:5} {clock:14} {flops:>5} flip-flops of both levels, insertion {low} to "
              f"{high} ns, skew {skew} ns (with derates)")
    for note in sorted(notes):
        print(f"flat_timing: note: {note}")
    summary = ", ".join(f"worst {check} {slack:.3f} ns ({where})" for check, (slack, where) in sorted(worst.items()))
    if failing:
        fail(f"{len(failing)} slacks under the bar (setup 0, hold {args.hold_margin} ns): " + "; ".join(failing[:6])
             + f"; {summary}")
    print(f"flat_timing: PASS {len(instances)} {args.block} and {args.top} flat, {len(modes)} modes at "
          f"{len(corners)} corners, hold bar {args.hold_margin} ns: {summary}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
