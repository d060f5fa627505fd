#!/usr/bin/env python3
"""Four-state simulation of the top RTL through each reset: no control output may be unknown after one."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def fail(message):
    print(f"reset_outputs: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/pyrenees_tcon.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"))
    args = parser.parse_args()
    if not args.simulate:
        fail("no simulator command (--simulate or SIMULATE)")

    # The bench's files and the receiver's model are taken from the tree above the design file's folder, so
    # that a patched copy of the sources is simulated with its own bench.
    with open(args.design) as handle:
        design = json.load(handle)
    tree = os.path.dirname(os.path.dirname(args.design))

    # the design's sources, with the receiver's behavioural model in place of its stub
    sources = []
    for path in design["files"]:
        if re.search(r"(^|/)dphy_rx\.sv$", path):
            path = os.path.join(tree, "model", "dphy_rx_model.sv")
        sources.append(path)
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    cells = os.path.join(KIT, "sg13g2_stdcell", "verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, f"{name}.v") for name in design["macros"] if name.startswith("RM_")]
    bench = [os.path.join(tree, "tb", name) for name in ("tcon_model_pkg.sv", "dsi_host.sv")]
    bench.append(os.path.join(HERE, "reset_outputs_tb.sv"))
    files = models + sources + bench
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    os.makedirs(args.work, exist_ok=True)
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = args.simulate.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        result = subprocess.run([*command, os.path.abspath(filelist), "reset_outputs_tb"], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=args.work, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    found = re.search(r"RESET_OUTPUTS samples (\d+) unknown (\d+) strobes (\d+) beats (\d+) first (.*)", text)
    if not found:
        fail(f"no result line; the simulation ended with code {result.returncode} (see {log})")
    samples, unknown, strobes, beats = (int(found.group(n)) for n in range(1, 5))
    if unknown or result.returncode != 0:
        fail(f"{unknown} unknown control outputs in {samples} samples, first {found.group(5)} (see {log})")
    if samples == 0 or strobes == 0 or beats == 0:
        fail(f"the run moved nothing ({samples} samples, {strobes} row strobes, {beats} beats)")
    print(f"reset_outputs: PASS no control output unknown in {samples} core cycles through five resets (all, core, PHY, APB, all) "
          f"({strobes} row strobes, {beats} beats of partition 0)")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
