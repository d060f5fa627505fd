#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")


def content_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_report(folder, problems, what):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        problems.append(f"{what}: no report {path}")
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"{what}: {path} cannot be read ({error})")
        return None
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        problems.append(f"{what}: {path} has no inputs section")
        return None
    return report


def same_layout(report, level, layout_hash, problems, what):
    """Whether the report's run read a DEF of this level with the layout's content."""
    recorded = {path: digest for path, digest in report["inputs"].items()
                if path.endswith(".def") and level in os.path.normpath(path).split(os.sep)}
    if not recorded:
        problems.append(f"{what}: the report names no DEF of {level}")
        return False
    if layout_hash not in recorded.values():
        names = ", ".join(f"{path} ({digest[:12]})" for path, digest in sorted(recorded.items()))
        problems.append(f"{what}: the report is for another layout: {names}, not {layout_hash[:12]}")
        return False
    return True


def same_inputs(report, files, problems, what):
    for path in files:
        recorded = report["inputs"].get(os.path.normpath(path))
        if recorded is None:
            continue
        if not os.path.isfile(path):
            problems.append(f"{what}: {path}, which sign-off read, is missing")
        elif content_hash(path) != recorded:
            problems.append(f"{what}: sign-off read another {path} than the one timed here")


def eco_figures(folder, mode, corner, problems, what):
    path = os.path.join(folder, f"figures_{mode}_{corner}.txt")
    if not os.path.isfile(path):
        problems.append(f"{what}: no figures file {path}")
        return {}
    with open(path) as handle:
        text = handle.read()
    found = re.fullmatch(rf"{mode} {corner} setup (\S+) hold (\S+)\s*", text)
    if not found:
        problems.append(f"{what}: {path} does not read '{mode} {corner} setup S hold H'")
        return {}
    figures = {}
    for check, value in zip(CHECKS, found.groups()):
        try:
            figures[check] = float(value)
        except ValueError:
            problems.append(f"{what}: {path} gives no {check} figure ({value})")
    return figures


def signoff_figure(report, mode, corner, check, problems, what):
    if report is None:
        return None
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        problems.append(f"{what}: sign-off's report has no figure {key}")
        return None
    return float(value)


def level_rows(args, index, problems):
    level = args.level[index]
    layout = args.layout[index]
    rows = []
    if not os.path.isfile(layout):
        problems.append(f"{level}: no layout {layout}")
        layout_hash = None
    else:
        layout_hash = content_hash(layout)

    # the ECO stage's parasitics, of the same layout
    parasitics = read_report(args.parasitics[index], problems, f"{level} parasitics")
    if parasitics is not None and layout_hash:
        same_layout(parasitics, level, layout_hash, problems, f"{level} parasitics {args.parasitics[index]}")

    # sign-off's report, of the same layout and inputs
    report = read_report(args.signoff[index], problems, f"{level} sign-off")
    if report is not None:
        where = f"{level} sign-off {args.signoff[index]}"
        if layout_hash and not same_layout(report, level, layout_hash, problems, where):
            report = None
        elif "slack" not in report.get("checks", {}) or "slack" in report.get("not_run", []):
            problems.append(f"{where}: the report has no slack section")
            report = None
        else:
            same_inputs(report, args.input, problems, where)

    for mode in MODES:
        for corner in CORNERS:
            figures = eco_figures(args.figures[index], mode, corner, problems, level)
            for check in CHECKS:
                eco = figures.get(check)
                signoff = signoff_figure(report, mode, corner, check, problems, level)
                difference = None if eco is None or signoff is None else round((eco - signoff) * 1000.0, 1) + 0.0
                passed = difference is not None and abs(difference) <= args.bar * 1000.0
                rows.append((level, mode, corner, check, eco, signoff, difference, passed))
    return rows


def number(value, digits, sign=True):
    if value is None:
        return "missing"
    return f"{value:{'+' if sign else ''}.{digits}f}"


def main():
    parser = argparse.ArgumentParser(
        description="The ECO stage's final slacks on sign-off's parasitics against sign-off's own figures")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--layout", action="append", required=True, help="the level's final DEF")
    parser.add_argument("--parasitics", action="append", required=True,
                        help="the sign-off folder whose parasitics the ECO figures read")
    parser.add_argument("--signoff", action="append", required=True, help="the level's sign-off folder")
    parser.add_argument("--figures", action="append", required=True, help="folder of the ECO figures files")
    parser.add_argument("--input", action="append", default=[],
                        help="another file that the ECO figures read, held to sign-off's copy where it has one")
    parser.add_argument("--bar", type=float, default=0.020, help="largest difference that passes, in ns")
    parser.add_argument("--table", help="file to write the table to")
    args = parser.parse_args()
    counts = {len(getattr(args, name)) for name in ("level", "layout", "parasitics", "signoff", "figures")}
    if len(counts) != 1:
        parser.error("--level, --layout, --parasitics, --signoff and --figures go together, once a level")

    problems = []
    rows = []
    for index in range(len(args.level)):
        rows += level_rows(args, index, problems)

    header = ("level", "mode", "corner", "check", "ECO (ns)", "sign-off (ns)", "difference (ps)", "")
    lines = [header]
    for level, mode, corner, check, eco, signoff, difference, passed in rows:
        lines.append((level, mode, corner, check, number(eco, 4), number(signoff, 4), number(difference, 1),
                      "PASS" if passed else "FAIL"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]

    failed = [row for row in rows if not row[7]]
    worst = max((abs(row[6]) for row in rows if row[6] is not None), default=None)
    if failed or problems:
        verdict = (f"eco_correlation: FAIL {len(rows) - len(failed)} of {len(rows)} figures within "
                   f"{args.bar * 1000:.0f} ps, {len(problems)} problems")
    else:
        verdict = (f"eco_correlation: PASS {len(rows)} of {len(rows)} figures within {args.bar * 1000:.0f} ps, "
                   f"largest difference {worst:.1f} ps")
    text = "\n".join(table + [f"eco_correlation: {problem}" for problem in problems] + [verdict]) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed or problems else 0)


if __name__ == "__main__":
    main()
