#!/usr/bin/env python3
"""Setup and hold with coupling capacitance read early as ground (every neighbour switching with the victim) and
late as twice its value (every neighbour switching against it), flat across both levels or on a partition alone."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from flat_timing import missing_parasitics, parasitics

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"crosstalk_delay: FAIL {message}")
    sys.exit(1)


def session(command, environment, log, label, timeout):
    """Runs one timer session and returns its log, or fails the check."""
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([*command, os.path.join(HERE, "crosstalk_delay.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{label}: the session ran past {timeout} s (see {log})")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or f"crosstalk: {label} done" not in text:
        fail(f"{label}: the session ended with code {result.returncode} (see {log})")
    missing = missing_parasitics(text)
    if missing is None:
        fail(f"{label}: no parasitic annotation report in {log}")
    unannotated = re.findall(r"^unannotated: (\S+) (\S+)$", text, re.M)
    if missing or unannotated:
        names = missing + [f"{pin} ({side})" for side, pin in unannotated]
        fail(f"{label}: {len(names)} loaded drivers without parasitics (first {', '.join(names[:3])}), see {log}")
    if not re.search(r"^drivers: [1-9]\d*$", text, re.M):
        fail(f"{label}: no drivers were checked for parasitics (see {log})")
    return text, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level timed, the top or a partition alone")
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--stage", default="6_final", help="the saved stage whose files are read")
    parser.add_argument("--top-signoff", help="the level's sign-off folder (default build/signoff/TOP)")
    parser.add_argument("--block", help="the hardened block whose instances are linked in flat")
    parser.add_argument("--block-results")
    parser.add_argument("--block-stage", help="the block's saved stage, where it differs from the top's")
    parser.add_argument("--block-signoff", help="the block's sign-off folder (default build/signoff/BLOCK)")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--free-scan-enable", action="append", default=[], metavar="MODE",
                        help="a mode whose SDC is read with FLOW_SCAN_EN_FREE=1")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBERTY ...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="the timer's command line, which runs a script")
    args = parser.parse_args()
    if not args.pnr:
        fail("no timer command (--pnr or PNR)")
    if args.block and not args.block_results:
        fail("--block needs --block-results")

    # netlists and the block's instances
    top_signoff = args.top_signoff or os.path.join("build/signoff", args.top)
    top_netlist = os.path.join(args.top_results, f"{args.stage}.v")
    netlists = [top_netlist]
    instances = []
    if args.block:
        block_stage = args.block_stage or args.stage
        block_signoff = args.block_signoff or os.path.join("build/signoff", args.block)
        block_netlist = os.path.join(args.block_results, f"{block_stage}.v")
        netlists.insert(0, block_netlist)
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"missing final netlist {path}")
    if args.block:
        with open(top_netlist) as handle:
            instances = re.findall(rf"^\s*{args.block}\s+\\?(\S+)\s*\(", handle.read(), re.M)
        if not instances:
            fail(f"no instance of {args.block} in {top_netlist}")

    modes = dict(item.split("=", 1) for item in args.mode)
    for mode in args.free_scan_enable:
        if mode not in modes:
            fail(f"--free-scan-enable names {mode}, which is no mode")
    corners = {}
    for item in args.libs:
        corner, libraries = item.split("=", 1)
        corners[corner] = libraries.split()
    for path in [*modes.values(), *(lib for libraries in corners.values() for lib in libraries)]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # two sessions per mode and corner, the coupled reading and then the plain one
    # The plain reading gets a session of its own because a second scene beside the coupled one timed hold up to
    # 20 ps away from a plain session, and read in the other order the timer crashed.
    os.makedirs(args.work, exist_ok=True)
    command = args.pnr.split()
    notes = set()
    figures = {}
    paths = []
    proofs = []
    worst_paths = []
    sessions = []
    for corner, libraries in corners.items():
        top_spef = parasitics(args.top, args.top_results, corner, notes, top_signoff, args.stage)
        block_spef = None
        if args.block:
            block_spef = parasitics(args.block, args.block_results, corner, notes, block_signoff, block_stage)
        if top_spef is None or (args.block and block_spef is None):
            fail(f"no parasitics of every level at the {corner} corner")
        for mode, sdc in modes.items():
            environment = dict(os.environ, XTALK_LIBS=" ".join(libraries), XTALK_NETLISTS=" ".join(netlists),
                               XTALK_TOP=args.top, XTALK_SPEF=top_spef,
                               XTALK_BLOCK_SPEF=" ".join(f"{name} {block_spef}" for name in instances),
                               XTALK_SDC=sdc, XTALK_MODE=mode, XTALK_CORNER=corner, XTALK_PROOF="", XTALK_PATH="")
            if mode in args.free_scan_enable:
                environment["FLOW_SCAN_EN_FREE"] = "1"
            else:
                environment.pop("FLOW_SCAN_EN_FREE", None)

            texts = {}
            for reading in ("coupled", "plain"):
                label = f"{mode} {corner} {reading}"
                environment["XTALK_READING"] = reading
                log = os.path.join(args.work, f"{mode}_{corner}_{reading}.log")
                texts[reading], seconds = session(command, environment, log, label, args.timeout)
                sessions.append({"mode": mode, "corner": corner, "reading": reading, "seconds": round(seconds, 1),
                                 "spef": top_spef, "block_spef": block_spef, "log": log})
                if reading == "plain":
                    continue

                # the proof net and the worst path, which the plain session times again
                proof = re.search(rf"^proof: {label} (\S+) (\S+) (\S+) (\S+) (\S+)$", texts[reading], re.M)
                worst = re.search(rf"^worst: {label} (\S+) (\S+) (\S+) (\S+)$", texts[reading], re.M)
                if proof is None or worst is None:
                    fail(f"{label}: no proof net or no worst setup path in {log}")
                environment["XTALK_PROOF"] = f"{proof.group(2)} {proof.group(3)}"
                environment["XTALK_PATH"] = f"{worst.group(2)} {worst.group(3)}"

            # both readings' figures by clock
            for reading, text in texts.items():
                lines = re.findall(rf"^timing: {mode} {corner} {reading} clock (\S+) setup (\S+) hold (\S+)$",
                                   text, re.M)
                if not lines:
                    fail(f"{mode} {corner} {reading}: no clock reported")
                for clock, setup, hold in lines:
                    for value in (setup, hold):
                        if value != "none":
                            float(value)
                    figures.setdefault((mode, corner, clock), {})[reading] = (setup, hold)
                found = re.findall(rf"^path: {mode} {corner} {reading} (\S+) (setup|hold) (\S+) (\S+) (\S+)$",
                                   text, re.M)
                if len(found) != sum(value != "none" for _, setup, hold in lines for value in (setup, hold)):
                    fail(f"{mode} {corner} {reading}: the worst paths do not match the slacks reported")
                for clock, check, slack, start, end in found:
                    paths.append({"mode": mode, "corner": corner, "reading": reading, "clock": clock,
                                  "check": check, "slack": float(slack), "start": start, "end": end})

            # the proof net: late above plain, early below it
            coupled = re.search(rf"^proof: {mode} {corner} coupled (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                texts["coupled"], re.M)
            plain = re.search(rf"^proof: {mode} {corner} plain (\S+) (\S+) (\S+) (\S+) (\S+)$", texts["plain"], re.M)
            if plain is None or "none" in coupled.groups() + plain.groups():
                fail(f"{mode} {corner}: no wire delay of the proof net {coupled.group(1)} in both readings")
            early, late = float(coupled.group(4)), float(coupled.group(5))
            plain_early, plain_late = float(plain.group(4)), float(plain.group(5))
            proofs.append({"mode": mode, "corner": corner, "net": coupled.group(1), "driver": coupled.group(2),
                           "load": coupled.group(3), "early_ns": early, "plain_early_ns": plain_early,
                           "plain_late_ns": plain_late, "late_ns": late,
                           "holds": late > plain_late and early < plain_early})

            # the worst coupled setup path and its nets
            worst = re.search(rf"^worst: {mode} {corner} coupled (\S+) (\S+) (\S+) (\S+)$", texts["coupled"], re.M)
            again = re.search(rf"^same_path: {mode} {corner} plain (\S+) (\S+)$", texts["plain"], re.M)
            nets = re.findall(r"^path_net: (\S+) (\S+) (\S+) (\S+) (\S+)$", texts["coupled"], re.M)
            if again is None or not nets:
                fail(f"{mode} {corner}: the worst coupled setup path was not traced in both readings")
            worst_paths.append({"mode": mode, "corner": corner, "slack_ns": float(worst.group(1)),
                                "start": worst.group(2), "end": worst.group(3), "data_ns": float(worst.group(4)),
                                "plain_slack_ns": float(again.group(1)), "plain_data_ns": float(again.group(2)),
                                "nets": [{"net": net, "driver": driver, "load": load, "early_pf": float(low),
                                          "late_pf": float(high)} for net, driver, load, low, high in nets]})

    # figures, the worst paths and the proofs
    failing = []
    worst = {}
    rows = []
    for (mode, corner, clock), readings in figures.items():
        coupled_setup, coupled_hold = readings["coupled"]
        plain_setup, plain_hold = readings.get("plain", ("none", "none"))
        print(f"crosstalk_delay: {mode:6} {corner:5} {clock:10} setup {coupled_setup:>8} ns (plain {plain_setup:>8})"
              f"  hold {coupled_hold:>8} ns (plain {plain_hold:>8})")
        rows.append({"mode": mode, "corner": corner, "clock": clock,
                     "coupled_setup_ns": None if coupled_setup == "none" else float(coupled_setup),
                     "plain_setup_ns": None if plain_setup == "none" else float(plain_setup),
                     "coupled_hold_ns": None if coupled_hold == "none" else float(coupled_hold),
                     "plain_hold_ns": None if plain_hold == "none" else float(plain_hold)})
        for check, value in (("setup", coupled_setup), ("hold", coupled_hold)):
            if value == "none":
                continue
            slack = float(value)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, f"{mode} {corner} {clock}")
            if slack < 0.0:
                failing.append(f"{check} {value} ns on {clock} ({mode}, {corner})")
    for path in paths:
        if path["reading"] == "coupled":
            print(f"crosstalk_delay: worst {path['check']:5} {path['mode']:6} {path['corner']:5} {path['clock']:10} "
                  f"{path['slack']:8.3f} ns  {path['start']} -> {path['end']}")
    for proof in proofs:
        print(f"crosstalk_delay: proof {proof['mode']:6} {proof['corner']:5} net {proof['net']} ({proof['driver']} to "
              f"{proof['load']}): early {proof['early_ns']:.4f} plain {proof['plain_early_ns']:.4f}/"
              f"{proof['plain_late_ns']:.4f} late {proof['late_ns']:.4f} ns")
        if not proof["holds"]:
            failing.append(f"the proof net {proof['net']} ({proof['mode']}, {proof['corner']}) is not slower late "
                           f"and faster early than plain")
    for session_record in sessions:
        print(f"crosstalk_delay: session {session_record['mode']:6} {session_record['corner']:5} "
              f"{session_record['reading']:8} {session_record['seconds']:7.1f} s")
    for note in sorted(notes):
        print(f"crosstalk_delay: note: {note}")

    # summary for the run records and the planted fault
    deepest = min(worst_paths, key=lambda path: path["slack_ns"])
    with open(os.path.join(args.work, "summary.json"), "w") as handle:
        json.dump({"level": args.top, "block": args.block, "instances": instances, "clocks": rows, "paths": paths,
                   "proofs": proofs, "worst_setup_paths": worst_paths, "worst_setup_path": deepest,
                   "sessions": sessions}, handle, indent=1)

    level = f"{len(instances)} {args.block} and {args.top} flat" if args.block else args.top
    summary = ", ".join(f"worst {check} {slack:.3f} ns ({where})" for check, (slack, where) in sorted(worst.items()))
    if failing:
        fail(f"{level}: {len(failing)} coupled slacks or proofs under the bar (0 ns): " + "; ".join(failing[:6])
             + f"; {summary}")
    print(f"crosstalk_delay: PASS {level}, {len(modes)} modes at {len(corners)} corners, early and late coupling: "
          f"{summary}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError, json.JSONDecodeError) as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
