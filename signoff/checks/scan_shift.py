#!/usr/bin/env python3
"""Shifts a 0011 pattern through every scan chain of a gate-level netlist and checks length and pattern."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PATTERN = "0011"
EXTRA_CYCLES = 16
HALF_PERIOD_NS = 20
# plain registers of the kit, which no chain takes
PLAIN_REGISTER = re.compile(r"sg13g2_df")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def cell_directions(path):
    """Output pins of every kit cell, from its model's declarations."""
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        outputs[name] = set()
        for declaration in re.findall(r"\boutput\s+([^;]+);", body):
            outputs[name].update(pin.strip() for pin in declaration.split(","))
    if not outputs:
        fail(f"no cell models read from {path}")
    return outputs


def delayed_cells(source, target):
    """A run-time copy of the kit's models in which every flip-flop's outputs change 50 ps after the clock.

    With zero-delay models, a flip-flop behind more clock buffers samples its neighbour's new value, so bits are
    lost in a chain. Clock gates and combinational cells keep their zero delay.
    """
    with open(source) as handle:
        text = handle.read()
    wrappers = []

    def rename(match):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        if not re.search(r"\bihp_dff\w*\s*\(", body):
            return match.group(0)
        outputs = []
        for declaration in re.findall(r"\boutput\s+([^;]+);", body):
            outputs += [pin.strip() for pin in declaration.split(",")]
        inputs = []
        for declaration in re.findall(r"\binput\s+([^;]+);", body):
            inputs += [pin.strip() for pin in declaration.split(",")]
        lines = [f"module {name} ({', '.join(outputs + inputs)});",
                 f"  output {', '.join(outputs)};",
                 f"  input {', '.join(inputs)};"]
        lines += [f"  wire {pin}_core;" for pin in outputs]
        connections = [f".{pin}({pin}_core)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {name}_core core ({', '.join(connections)});")
        lines += [f"  assign #0.05 {pin} = {pin}_core;" for pin in outputs]
        lines.append("endmodule")
        wrappers.append("`timescale 1ns/10ps\n" + "\n".join(lines) + "\n")
        return f"module {name}_core ({ports});{body}endmodule"

    text = re.sub(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", rename, text, flags=re.S)
    if not wrappers:
        fail(f"no flip-flop found in {source}")
    with open(target, "w") as handle:
        handle.write(text + "\n" + "\n".join(wrappers))
    return len(wrappers)


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]

    def is_output(self, master, pin):
        if master in self.outputs:
            return pin in self.outputs[master]
        if master in self.modules:
            return self.modules[master].direction.get(pin) == "output"
        return None


class ModuleView:
    """Loads of each net bit, and the scan cells, of one module."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.loads = {}
        self.scan_cells = set()
        self.plain_registers = set()
        self.unknown = set()
        for instance in module.instances:
            if "SCD" in instance.pins and instance.master in design.outputs:
                self.scan_cells.add(instance.name)
            elif PLAIN_REGISTER.match(instance.master):
                self.plain_registers.add(instance.name)
            for pin, bits in instance.pins.items():
                direction = design.is_output(instance.master, pin)
                if direction is None:
                    self.unknown.add(instance.master)
                    continue
                if direction:
                    continue
                bits = self.expand(bits)
                pin_bits = self.pin_bits(instance, pin, len(bits))
                for bit, pin_bit in zip(bits, pin_bits):
                    self.loads.setdefault(bit, []).append((instance, pin_bit))
        for left, right in module.assigns:
            for target, source in zip(self.expand(left), self.expand(right)):
                self.loads.setdefault(source, []).append((None, target))

    def expand(self, bits):
        expanded = []
        for bit in bits:
            if "[" not in bit and bit in self.module.width:
                expanded += netlist.bits_of(self.module, bit)
            else:
                expanded.append(bit)
        return expanded

    def pin_bits(self, instance, pin, count):
        if count == 1 and instance.master not in self.design.modules:
            return [pin]
        master = self.design.modules.get(instance.master)
        if master is not None and pin in master.width:
            return netlist.bits_of(master, pin)
        return [pin] if count == 1 else [f"{pin}[{bit}]" for bit in reversed(range(count))]

    def output_net(self, instance):
        for pin, bits in instance.pins.items():
            if self.design.is_output(instance.master, pin) and bits:
                return self.expand(bits)[0]
        return None

    def trace(self, start, scan_out_bits):
        """Follows a chain from a net to an output port bit, through buffers, scan cells and blocks.

        Returns the port bit it ends on, the count of scan cells, the inversion parity and the cells by name.
        """
        net = start
        cells = 0
        parity = 0
        names = []
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"the chain from {start} loops at net {net}")
            seen.add(net)
            ends = self.next_steps(net, scan_out_bits)
            if len(ends) != 1:
                where = ", ".join(sorted(str(end[0]) for end in ends)) or "nothing"
                raise ValueError(f"the chain from {start} reaches {where} after {cells} cells (net {net})")
            kind, item, inverted = ends[0]
            parity ^= inverted
            if kind == "port":
                return item, cells, parity, names
            if kind == "cell":
                cells += 1
                names.append(item.name)
                net = self.expand(item.pins["Q"])[0]
            elif kind == "block":
                instance, pin_bit = item
                block = self.design.view(instance.master)
                block_out = netlist.bits_of(block.module, "scan_out")
                end, count, block_parity, _ = block.trace(pin_bit, block_out)
                cells += count
                parity ^= block_parity
                names.append(f"{instance.name}:{pin_bit}->{end}")
                port, index = re.match(r"(\w+)\[(\d+)\]", end).groups()
                bits = self.expand(instance.pins[port])
                width = len(bits)
                net = bits[width - 1 - int(index)]

    def next_steps(self, net, scan_out_bits):
        """Scan inputs, blocks' scan inputs and scan-out ports that a net reaches through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            bit, inverted = frontier.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in scan_out_bits:
                found.append(("port", bit, inverted))
            for instance, pin in self.loads.get(bit, []):
                if instance is None:
                    frontier.append((pin, inverted))
                    continue
                master = instance.master
                if pin == "SCD" and instance.name in self.scan_cells:
                    found.append(("cell", instance, inverted))
                elif master in self.design.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inverted))
                elif re.search(r"_(buf|dlygate4sd\d|dlygate\w*)_\d+$", master) and pin == "A":
                    frontier.append((self.output_net(instance), inverted))
                elif re.search(r"_inv_\d+$", master) and pin == "A":
                    frontier.append((self.output_net(instance), inverted ^ 1))
        return found


def chains_of(view, scan_in, scan_out):
    starts = netlist.bits_of(view.module, scan_in)
    ends = netlist.bits_of(view.module, scan_out)
    chains = []
    for start in reversed(starts):
        end, cells, parity, names = view.trace(start, set(ends))
        chains.append({"in": start, "out": end, "length": cells, "parity": parity, "names": names})
    return chains


def harness(top, module, chains, clocks, holds, scan_in, scan_out):
    count = len(chains)
    width_in = len(netlist.bits_of(module, scan_in))
    width_out = len(netlist.bits_of(module, scan_out))
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/10ps", "module scan_harness;",
             "  logic clock = 1'b0;",
             f"  always #{HALF_PERIOD_NS} clock = ~clock;",
             f"  logic [{width_in - 1}:0] scan_in_bits = '0;",
             f"  wire [{width_out - 1}:0] scan_out_bits;"]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input" and port in clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input" and port in holds:
            connections.append(f".{port}(1'b{holds[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    index = {bit: number for number, bit in enumerate(reversed(netlist.bits_of(module, scan_in)))}
    out_index = {bit: number for number, bit in enumerate(reversed(netlist.bits_of(module, scan_out)))}
    lines += [f"  int length [{count}];", f"  int in_bit [{count}];", f"  int out_bit [{count}];",
              f"  int parity [{count}];", f"  int first_known [{count}];", f"  int mismatches [{count}];",
              f"  int checked [{count}];", "  initial begin"]
    for number, chain in enumerate(chains):
        lines.append(f"    length[{number}] = {chain['length']}; in_bit[{number}] = {index[chain['in']]};"
                     f" out_bit[{number}] = {out_index[chain['out']]}; parity[{number}] = {chain['parity']};")
    lines += [f"    for (int c = 0; c < {count}; c++) begin",
              "      first_known[c] = -1;", "      mismatches[c] = 0;", "      checked[c] = 0;", "    end",
              f"    for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
              f"      for (int c = 0; c < {count}; c++) begin",
              "        logic seen;",
              "        logic expected;",
              "        seen = scan_out_bits[out_bit[c]];",
              "        if (first_known[c] < 0 && !$isunknown(seen)) first_known[c] = cycle;",
              "        if (cycle >= length[c]) begin",
              f"          expected = ((cycle - length[c]) % 4 >= 2) ^ parity[c];",
              "          checked[c]++;",
              "          if (seen !== expected) mismatches[c]++;",
              "        end",
              "      end",
              f"      for (int c = 0; c < {count}; c++) scan_in_bits[in_bit[c]] = (cycle % 4 >= 2);",
              "      @(negedge clock);",
              "    end",
              f"    for (int c = 0; c < {count}; c++)",
              "      $display(\"SCAN chain %0d in %0d out %0d length %0d first_known %0d checked %0d mismatches %0d\",",
              "               c, in_bit[c], out_bit[c], length[c], first_known[c], checked[c], mismatches[c]);",
              "    $display(\"SCAN done\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's scan-stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE"),
                        help="command that takes a file list and a top module and simulates them")
    args = parser.parse_args()

    if not args.simulate:
        fail("no simulator command (--simulate or SIMULATE)")
    for path in [args.netlist, *args.block, *args.model, CELLS, PRIMITIVES]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"bad hold {item}")
        holds[port] = value

    # chains from the netlist
    modules = {}
    try:
        for path in [args.netlist, *args.block]:
            modules.update(netlist.read(path))
    except (ValueError, OSError) as error:
        fail(f"netlist not read: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    design = Design(modules, cell_directions(CELLS))
    view = design.view(args.top)
    missing = view.unknown - {re.sub(r"\.s?v$", "", os.path.basename(path)) for path in args.model}
    if missing:
        fail(f"pins of {', '.join(sorted(missing))} have no known direction")
    try:
        chains = chains_of(view, args.scan_in, args.scan_out)
    except (ValueError, KeyError, AttributeError) as error:
        fail(f"chain not traced: {error}")

    # every scan cell on exactly one chain
    on_chain = {}
    for chain in chains:
        for name in chain["names"]:
            on_chain[name] = on_chain.get(name, 0) + 1
    top_cells = view.scan_cells
    off = [name for name in top_cells if name not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    if off or twice:
        fail(f"{len(off)} scan cells on no chain (first {sorted(off)[:3]}), {len(twice)} on two")
    # registers without a scan input: only spares may stand outside the chains
    spares = sorted(name for name in view.plain_registers if name.lstrip("\\").startswith("spare_"))
    others = sorted(name for name in view.plain_registers if name not in spares)
    if others:
        fail(f"{len(others)} registers without scan that are not spares (first {others[:3]})")
    print(f"scan_shift: {len(spares)} spare registers left out of the chains"
          + (f": {', '.join(spares)}" if spares else ""))
    ends = [chain["out"] for chain in chains]
    if len(set(ends)) != len(ends):
        fail("two chains end on one scan-out bit")
    for chain in chains:
        print(f"scan_shift: chain {chain['in']} -> {chain['out']}: {chain['length']} cells"
              + (" (inverting)" if chain["parity"] else ""))

    # simulation
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "cells.v")
    delayed_cells(CELLS, cells)
    with open(os.path.join(args.work, "scan_harness.sv"), "w") as handle:
        handle.write(harness(args.top, view.module, chains, set(args.clock), holds, args.scan_in, args.scan_out))
    files = [PRIMITIVES, cells, *args.model, *args.block, args.netlist, os.path.join(args.work, "scan_harness.sv")]
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = args.simulate.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        result = subprocess.run([*command, os.path.abspath(filelist), "scan_harness"], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=args.work)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "SCAN done" not in text:
        fail(f"simulation ended with code {result.returncode} (see {log})")

    # verdict
    reports = re.findall(r"SCAN chain (\d+) in (\d+) out (\d+) length (\d+) first_known (-?\d+) checked (\d+) "
                         r"mismatches (\d+)", text)
    if len(reports) != len(chains):
        fail(f"{len(reports)} chain reports for {len(chains)} chains in {log}")
    bad = []
    for number, scan_in_bit, scan_out_bit, length, first, checked, mismatches in reports:
        name = f"{args.scan_in}[{scan_in_bit}]"
        if int(first) != int(length):
            bad.append(f"{name} shows a known value after {first} cycles, not {length}")
        elif int(mismatches) or int(checked) < EXTRA_CYCLES:
            bad.append(f"{name} misses the pattern in {mismatches} of {checked} cycles")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    if bad:
        fail(f"{args.top}: " + "; ".join(bad))
    print(f"scan_shift: PASS {args.top}: {len(chains)} chains of {lengths} cells shift {PATTERN} exactly")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure, with its cause on the verdict line
        fail(f"crashed: {type(error).__name__}: {error}")
