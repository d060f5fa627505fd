#!/usr/bin/env python3
"""Writes a copy of one RTL file with one bit of one operand inverted inside one expression.

The copy is the mutant that the comparator mutant check proves equal to the design: the same change as the
mutant that sign-off draws, one operand bit inverted where a single expression reads it, while every other
reader of that operand keeps the true value. The expression must occur exactly once in the file.
"""

import argparse
import re
import sys


def fail(message):
    print(f"comparator_mutant: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the RTL file")
    parser.add_argument("output", help="the mutant copy")
    parser.add_argument("--expression", required=True, help="the expression, as written in the RTL")
    parser.add_argument("--operand", required=True, help="the operand inside it, a part select such as x[9:0]")
    parser.add_argument("--bit", type=int, required=True, help="the operand's bit to invert, from 0")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")
    select = re.fullmatch(r"\s*\w+\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", args.operand)
    if not select:
        fail(f"the operand '{args.operand}' is not a part select NAME[HIGH:LOW]")
    width = int(select[1]) - int(select[2]) + 1
    if width < 1 or not 0 <= args.bit < width:
        fail(f"bit {args.bit} is outside the operand '{args.operand}' ({width} bits)")
    found = text.count(args.expression)
    if found != 1:
        fail(f"the expression '{args.expression}' occurs {found} times in {args.source}, not once")
    if args.expression.count(args.operand) != 1:
        fail(f"the operand '{args.operand}' does not occur once in '{args.expression}'")

    changed = args.expression.replace(args.operand, f"({args.operand} ^ {width}'d{1 << args.bit})")
    line = text[:text.index(args.expression)].count("\n") + 1
    with open(args.output, "w") as handle:
        handle.write(text.replace(args.expression, changed))
    print(f"comparator_mutant: {args.source}:{line}: '{args.expression}' becomes '{changed}' in {args.output}")


if __name__ == "__main__":
    main()
