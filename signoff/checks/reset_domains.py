#!/usr/bin/env python3
"""Registers that load from a flop which another clock domain's reset clears asynchronously."""

import argparse
import fnmatch
import json
import os
import resource
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
ASYNC_PORTS = ("ARST", "ALOAD", "AD", "SET", "CLR")
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
CARRY = {"$add", "$sub", "$neg"}
COMBINATIONAL = BITWISE | CARRY | {
    "$mux", "$bwmux", "$pmux", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl",
    "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$logic_not",
    "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$bmux", "$demux", "$lut", "$sop"}
IGNORED = {"$scopeinfo"}


def fail(message):
    print(f"reset_domains: FAIL {message}")
    sys.exit(1)


def pairs(values, option):
    result = {}
    for value in values:
        if "=" not in value:
            fail(f"{option} {value} is not NAME=VALUE")
        key, item = value.split("=", 1)
        result[key] = item
    return result


def elaborate(args, design, tree):
    files = [os.path.join(tree, path) for path in design["files"]]
    files.sort(key=lambda path: not path.endswith("_pkg.sv"))
    libraries = [CELL_LIBERTY]
    libraries += [SRAM_LIBERTY.format(name) for name in design.get("macros", []) if name.startswith("RM_")]
    for path in files + libraries:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, f"{args.top}.json")
    log = os.path.join(args.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    # Held inputs are tied inside the flat netlist and folded, so that the scan muxes settle on their
    # functional input before anything is traced.
    holds = [f"connect -set {name} 1'b{value}" for name, value in args.holds.items()]
    script = "; ".join([
        *(f"read_liberty -lib {path}" for path in libraries),
        f"read_slang -j 1 --ignore-assertions --empty-blackboxes --top {args.top} {' '.join(files)}",
        f"hierarchy -top {args.top}",
        "proc",
        "flatten -noscopeinfo",
        *holds,
        "opt_expr",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {netlist}",
    ])
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            errors = [line.strip() for line in handle if "error" in line.lower()]
        errors += [line.strip() for line in result.stderr.splitlines() if line.strip()]
        fail(f"Yosys ended with code {result.returncode}: {errors[0] if errors else 'no message'} (see {log})")
    with open(netlist) as handle:
        return json.load(handle)["modules"][args.top]


class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.macros = macros
        self.driver = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name, index)
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = (name, index, len(net["bits"]))
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if not (kind in FLOPS or kind in COMBINATIONAL or self.library_cell(kind) or self.macro_clock(kind)):
                fail(f"unknown cell type {kind} ({name})")
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)
        self.memo = {}
        self.visiting = set()
        self.async_memo = {}

    @staticmethod
    def library_cell(kind):
        return kind.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_mux2_", "sg13g2_slgcp_"))

    def macro_clock(self, kind):
        for pattern, pin in self.macros.items():
            if fnmatch.fnmatchcase(kind, pattern):
                return pin
        return None

    def register_name(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if name.startswith("$memory\\"):
            return name[len("$memory\\"):].rsplit("$", 1)[0]
        bits = self.cells[name]["connections"]["Q"]
        net = self.names.get(bits[0]) if isinstance(bits[0], int) else None
        return net[0] if net else name

    def bit_name(self, bit):
        net = self.names.get(bit)
        if net is None:
            return f"net {bit}"
        return net[0] if net[2] == 1 else f"{net[0]}[{net[1]}]"

    def inputs(self, name, port, index):
        """Input bits that one output bit of a combinational or library cell follows."""
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in BITWISE:
            return [pins[side][index] for side in ("A", "B") if side in pins and index < len(pins[side])] + \
                [pins[side][-1] for side in ("A", "B") if side in pins and index >= len(pins[side])
                 and cell["parameters"].get(f"{side}_SIGNED", "0").strip("0")]
        if kind in CARRY:
            return [bit for side in ("A", "B") if side in pins for bit in pins[side][:index + 1]]
        if kind in ("$mux", "$bwmux"):
            select = pins["S"] if kind == "$mux" else [pins["S"][index]]
            if select == ["0"]:
                return [pins["A"][index]]
            if select == ["1"]:
                return [pins["B"][index]]
            return [pins["A"][index], pins["B"][index], *select]
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][index], *pins["B"][index::width], *pins["S"]]
        if kind.startswith("sg13g2_mux2_"):
            if pins["S"] == ["0"]:
                return pins["A0"]
            if pins["S"] == ["1"]:
                return pins["A1"]
            return pins["A0"] + pins["A1"] + pins["S"]
        if kind.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return pins["A"]
        return [bit for pin, direction in cell["port_directions"].items() if direction == "input" for bit in pins[pin]]

    def sources(self, bit):
        """Flops, macros and ports at the start of the combinational cone of a bit."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        found = self.driver.get(bit)
        if found is None:
            fail(f"{self.bit_name(bit)} is undriven")
        if found[0] == "port":
            result = frozenset({("port", found[1])})
        else:
            name = found[1]
            kind = self.cells[name]["type"]
            if kind in FLOPS:
                result = frozenset({("flop", name)})
            elif self.macro_clock(kind):
                result = frozenset({("macro", name)})
            else:
                if bit in self.visiting:
                    fail(f"combinational loop through {self.bit_name(bit)}")
                self.visiting.add(bit)
                collected = set()
                for source in self.inputs(name, found[2], found[3]):
                    collected |= self.sources(source)
                self.visiting.discard(bit)
                result = frozenset(collected)
        self.memo[bit] = result
        return result

    def async_set(self, name):
        """Ports that change a flop's output at once through its asynchronous clear, set or load."""
        if name in self.async_memo:
            return self.async_memo[name]
        self.async_memo[name] = frozenset()
        cell = self.cells[name]
        result = set()
        for port in ASYNC_PORTS:
            for bit in cell["connections"].get(port, []):
                for kind, source in self.sources(bit):
                    if kind == "port":
                        result.add(source)
                    elif kind == "flop":
                        result |= self.async_set(source)
        self.async_memo[name] = frozenset(result)
        return self.async_memo[name]

    def clock(self, bit, what):
        """Clock root of a clock pin, with the enable bits of the clock gates on the way."""
        gates = []
        for _ in range(10000):
            found = self.driver.get(bit) if isinstance(bit, int) else None
            if found is None:
                fail(f"cannot trace the clock of {what}: {bit if not isinstance(bit, int) else self.bit_name(bit)} "
                     "is constant or undriven")
            if found[0] == "port":
                return found[1], gates
            name, port, index = found[1:]
            cell = self.cells[name]
            kind = cell["type"]
            pins = cell["connections"]
            if self.macro_clock(kind):
                return f"{name}.{port}", gates
            if kind.startswith("sg13g2_slgcp_"):
                gates += pins["GATE"] + pins["SCE"]
                bit = pins["CLK"][0]
            elif kind in ("$buf", "$pos", "$not") or kind.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_mux2_")) \
                    or (kind == "$mux" and pins["S"] in (["0"], ["1"])):
                following = self.inputs(name, port, index)
                if len(following) != 1:
                    fail(f"cannot trace the clock of {what} through {name} ({kind}), whose select is not held")
                bit = following[0]
            else:
                fail(f"cannot trace the clock of {what} through {name} ({kind})")
        fail(f"cannot trace the clock of {what}: no root after 10000 cells")

    def samples(self, bit, root, resets):
        """True where a data bit is one reset port, or one flop of another clock, through buffers only."""
        found = self.buffered(bit)
        if found is None:
            return False
        if found[0] == "port":
            return found[1] in resets
        cell = self.cells[found[1]]
        if cell["type"] not in FLOPS:
            return False
        return self.clock(cell["connections"]["CLK"][0], found[1])[0] != root

    def buffered(self, bit):
        """Driver of a bit through wires, buffers, inverters and held muxes only."""
        while isinstance(bit, int):
            found = self.driver.get(bit)
            if found is None or found[0] == "port":
                return found
            name, port, index = found[1:]
            kind = self.cells[name]["type"]
            pins = self.cells[name]["connections"]
            single = kind in ("$buf", "$pos", "$not") or kind.startswith(("sg13g2_buf_", "sg13g2_inv_"))
            single |= kind == "$logic_not" and len(pins["A"]) == 1
            single |= (kind == "$mux" or kind.startswith("sg13g2_mux2_")) and pins["S"] in (["0"], ["1"])
            if not single:
                return found
            following = self.inputs(name, port, index)
            if len(following) != 1:
                return found
            bit = following[0]
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/pyrenees_tcon.json")
    parser.add_argument("--top")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="clock root (a port or INSTANCE.PIN of a macro) and its own domain's reset port")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--macro", action="append", default=[], metavar="TYPE=PIN",
                        help="black box type (a pattern) and the clock pin that its inputs are timed to")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    domains = pairs(args.domain, "--domain")
    args.holds = pairs(args.hold, "--hold")
    macros = pairs(args.macro, "--macro")
    if not domains:
        fail("no clock domain given (--domain)")
    resets = set(domains.values())

    if not os.path.isfile(args.design):
        fail(f"missing file {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    args.top = args.top or design["top"]
    tree = os.path.dirname(os.path.dirname(os.path.abspath(args.design)))
    for name, value in args.holds.items():
        if value not in ("0", "1"):
            fail(f"--hold {name}={value} is not 0 or 1")

    module = elaborate(args, design, tree)
    for name in args.holds:
        if name not in module["ports"]:
            fail(f"held port {name} is not a port of {args.top}")
    for root, reset in domains.items():
        if "." not in root and root not in module["ports"]:
            fail(f"clock {root} is neither a port of {args.top} nor a macro pin")
        if reset not in module["ports"]:
            fail(f"reset {reset} is not a port of {args.top}")
    netlist = Netlist(module, macros)

    # registers: flops, and macros with their input pins
    findings = {}
    counts = dict.fromkeys(domains, 0)
    flops = macro_count = macro_pins = exempt = 0
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        clock_pin = netlist.macro_clock(kind)
        if kind in FLOPS:
            register = netlist.register_name(name)
            root, gates = netlist.clock(pins["CLK"][0], register)
            flops += 1
        elif clock_pin is None:
            continue
        elif cell["port_directions"].get(clock_pin) == "output":
            register, root, gates = name, f"{name}.{clock_pin}", []
            macro_count += 1
        elif clock_pin in pins:
            register = name
            root, gates = netlist.clock(pins[clock_pin][0], register)
            macro_count += 1
        else:
            fail(f"macro {name} ({kind}) has no pin {clock_pin}")
        if root not in domains:
            fail(f"the clock of {register} comes from {root}, which is no clock domain given")
        counts[root] += 1
        own_reset = domains[root]
        own_set = netlist.async_set(name) if kind in FLOPS else frozenset()

        # data cones with their enables, less the first stages of synchronizers
        cones = []
        if kind in FLOPS:
            enables = [bit for port in ("EN", "SRST") for bit in pins.get(port, [])] + gates
            enabled = any(isinstance(bit, int) for bit in enables)
            for bit in pins["D"]:
                if not enabled and netlist.samples(bit, root, resets):
                    exempt += 1
                    continue
                cones.append((register, [bit, *enables]))
        else:
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and pin != clock_pin:
                    macro_pins += 1
                    cones.append((f"{register}.{pin}", pins[pin] + gates))

        # loads from flops that a reset of another domain clears at once
        for label, bits in cones:
            for bit in bits:
                for source_kind, source in netlist.sources(bit):
                    if source_kind != "flop":
                        continue
                    for reset in netlist.async_set(source) & resets:
                        if reset != own_reset and reset not in own_set:
                            key = (label, root, own_reset, netlist.register_name(source))
                            findings.setdefault(key, set()).add(reset)

    children = resource.getrusage(resource.RUSAGE_CHILDREN)
    cpu = f"CPU {time.process_time():.1f} s and Yosys {children.ru_utime + children.ru_stime:.1f} s"
    checked = f"{flops} registers and {macro_count} macros: "
    checked += ", ".join(f"{counts[root]} on {root}" for root in domains)
    if findings:
        for (label, root, own_reset, source), ports in sorted(findings.items()):
            print(f"{label} ({root}, reset {own_reset}) loads {source}, which {' and '.join(sorted(ports))} "
                  "clears at once")
        failing = {key[0] for key in findings}
        print(f"reset_domains: FAIL {len(failing)} registers of {args.top} load from a flop that another domain's "
              f"reset clears at once ({len(findings)} loads; {checked}; {cpu})")
        sys.exit(1)
    print(f"reset_domains: PASS no register of {args.top} loads from a flop that another domain's reset clears "
          f"at once ({checked}; {macro_pins} macro pins; {exempt} synchronizer bits exempt; {cpu})")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    try:
        main()
    except subprocess.TimeoutExpired:
        fail("Yosys ran out of its 600 s")
    except (OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
