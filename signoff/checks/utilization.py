#!/usr/bin/env python3
"""Utilization of each level, and of the die with every level counted, against the 54% goal (report only)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def areas(design, technology, blocks):
    """Standard-cell and macro area of a level, fill and decap cells aside, and the blocks' instances."""
    cells = macros = 0.0
    instances = {}
    for component in design.components.values():
        macro = technology.macros.get(component.master)
        if macro is None:
            raise ValueError(f"no LEF for {component.master}")
        width, height = macro["size"]
        if component.master in blocks:
            instances.setdefault(component.master, []).append(component.name)
        elif macro["class"].startswith("BLOCK"):
            macros += width * height
        elif "SPACER" in macro["class"] or re.search(r"_(fill|decap)_", component.master):
            continue
        else:
            cells += width * height
    return cells, macros, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hardened block inside it")
    parser.add_argument("--core", nargs=4, type=float, required=True, help="core area of the floorplan")
    parser.add_argument("--goal-pct", type=float, default=54.0)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef, *(item.split("=", 1)[1] for item in args.block)]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    technology = layout.read_lef(args.lef)
    blocks = dict(item.split("=", 1) for item in args.block)
    design = layout.read_def(args.def_file, technology, sections=("COMPONENTS",))
    x1, y1, x2, y2 = args.core
    core = (x2 - x1) * (y2 - y1)
    cells, macros, instances = areas(design, technology, blocks)
    level = 100.0 * (cells + macros + sum(technology.macros[name]["size"][0] * technology.macros[name]["size"][1]
                                           * len(names) for name, names in instances.items())) / core
    total = cells + macros
    for name, path in blocks.items():
        if name not in instances:
            fail(f"no instance of {name} in {args.def_file}")
        block = layout.read_def(path, technology, sections=("COMPONENTS",))
        block_cells, block_macros, _ = areas(block, technology, {})
        total += len(instances[name]) * (block_cells + block_macros)
        print(f"utilization: {name}: {block_cells:,.0f} um2 of cells and {block_macros:,.0f} um2 of macros, "
              f"{len(instances[name])} instances")
    every = 100.0 * total / core
    print(f"utilization: {os.path.basename(args.def_file)}: core {x2 - x1:.1f} x {y2 - y1:.1f} um, "
          f"{cells:,.0f} um2 of cells and {macros:,.0f} um2 of macros at this level")
    print(f"utilization: REPORT level {level:.1f}% (blocks by outline), every level {every:.1f}% against the "
          f"{args.goal_pct:.0f}% goal of RTL freeze; fill and decap cells are not counted, and the figure is not "
          "judged")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
