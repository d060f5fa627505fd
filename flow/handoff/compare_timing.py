#!/usr/bin/env python3
"""Hand-off timing against sign-off's figures of the same layout.

Usage: compare_timing.py --report REPORT.json --input KEY=FILE ... [--tolerance-ns NS] [LOG ...]

Without logs it only checks that sign-off's report belongs to these files: each input that the report lists under
KEY must have the hash of FILE, or the parasitics beside the report are not of this layout. With logs it reads their
'read_back:' lines and compares each mode's and corner's worst setup and hold slack with the report's, and fails
where one differs by more than the tolerance.
"""

import argparse
import hashlib
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--input", action="append", required=True, metavar="KEY=FILE")
    parser.add_argument("--tolerance-ns", type=float, default=0.02)
    parser.add_argument("logs", nargs="*")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"read_back: FAIL no sign-off report to compare with ({error})")
        return 1
    for pair in arguments.input:
        key, path = pair.split("=", 1)
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if report.get("inputs", {}).get(key) != digest:
            print(f"read_back: FAIL {arguments.report} was not made from {path} (as {key})")
            return 1
    if not arguments.logs:
        print(f"read_back: sign-off report of {report.get('name')} is of these files")
        return 0

    # worst slacks read back from the handed files
    found = {}
    for path in arguments.logs:
        with open(path) as handle:
            results = re.findall(r"^read_back: \S+ (\S+) (\S+) setup (\S+) hold (\S+)$", handle.read(), re.M)
        if not results:
            print(f"read_back: FAIL {path} has no result")
            return 1
        for mode, corner, setup, hold in results:
            found[(mode, corner, "setup")] = float(setup)
            found[(mode, corner, "hold")] = float(hold)

    figures = report.get("figures", {})
    faults = 0
    print(f"{'mode':6} {'corner':16} {'check':6} {'handed':>9} {'sign-off':>9} {'difference':>10}")
    for (mode, corner, check), value in sorted(found.items()):
        reference = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if reference is None:
            print(f"{mode:6} {corner:16} {check:6} {value:9.4f} {'none':>9}")
            faults += 1
            continue
        difference = value - reference
        mark = "" if abs(difference) <= arguments.tolerance_ns else "  over"
        faults += bool(mark)
        print(f"{mode:6} {corner:16} {check:6} {value:9.4f} {reference:9.4f} {difference:+10.4f}{mark}")
    if faults:
        print(f"read_back: FAIL {faults} of {len(found)} slacks differ from sign-off's by more than "
              f"{arguments.tolerance_ns} ns")
        return 1
    print(f"read_back: PASS {len(found)} slacks within {arguments.tolerance_ns} ns of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
