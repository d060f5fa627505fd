#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# standard cells over the free rows, kept where the placer and router have room
ROW_DENSITY = (0.20, 0.65)
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANK_ORIENTS = ["W", "FW", "W", "FW"]
TOP_ROUTING_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NORTH_PORTS = ["col_data", "col_beat", "col_kind", "col_valid", "col_latch"]
SOUTH_PORTS = ["pix_", "slot_valid", "slot_kind", "slot_row", "clk_core", "rst_core_n", "scan_",
               "partition_index", "entry_overrun", "slot_miss"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "boxes": []}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin]["boxes"].append(tuple(float(w) for w in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "wire_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
            if word == "HALO":
                component["halo"] = tuple(int(w) / units for w in words[index + 1:index + 5])
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "place": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            design["wire_layers"].add(layer)
    return design


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def undo_escapes(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    check = Checker()
    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    die_left, die_bottom, die_right, die_top = design["die"]

    # flow settings
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER,
                 f"top routing layer is {TOP_ROUTING_LAYER} (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 f"lowest routing layer is Metal2 (MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')})")
    chains = settings.get("SCAN_CHAINS", "").split()
    check.expect(len(chains) == 6, f"two scan chains are set ({len(chains) // 3} found)")
    top = LAYER_ORDER.index(TOP_ROUTING_LAYER)
    high = sorted(layer for layer in design["wire_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    check.expect(not high, f"no signal wire above {TOP_ROUTING_LAYER} ({', '.join(high) or 'none'})")

    # utilization
    row_height = min(m["size"][1] for m in masters.values() if m["class"] == "CORE" and m["size"][1] > 0)
    row_area = sum(width for _, _, width in design["rows"]) * row_height
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            check.expect(False, f"master {component['master']} is in the LEFs")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
    density = cell_area / row_area
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"      cells {cell_area:.0f} um2, banks {macro_area:.0f} um2, core utilization "
          f"{100 * (cell_area + macro_area) / core_area:.1f} %")
    check.expect(ROW_DENSITY[0] <= density <= ROW_DENSITY[1],
                 f"cells fill {100 * density:.1f} % of the free rows, within {100 * ROW_DENSITY[0]:.0f} "
                 f"to {100 * ROW_DENSITY[1]:.0f} %")

    # banks: orientation, pin edges facing the channels, halos
    banks = sorted((name for name, c in components.items() if c["master"] == BANK),
                   key=lambda name: components[name]["place"][0])
    check.expect(len(banks) == 4, f"four banks ({len(banks)} found)")
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    width, height = masters[BANK]["size"]
    for index, name in enumerate(banks):
        bank = components[name]
        check.expect(bank["orient"] == BANK_ORIENTS[index % 4],
                     f"{undo_escapes(name)} is {bank['orient']}, wanted {BANK_ORIENTS[index % 4]}")
        # the pins' side follows from their place in the LEF and the DEF orientation
        signal = [box for pin in masters[BANK]["pins"].values() if pin["boxes"] and pin["direction"] != "INOUT"
                  for box in pin["boxes"]]
        mean_y = sum((box[1] + box[3]) / 2 for box in signal) / len(signal)
        turned = {"W": height - mean_y, "FW": mean_y}.get(bank["orient"])
        pin_side = "neither" if turned is None else "east" if turned > height / 2 else "west"
        facing = "east" if index % 2 == 0 else "west"
        check.expect(pin_side == facing, f"{undo_escapes(name)} has its pins {pin_side}, toward its channel")
        check.expect(bank["halo"] is not None and min(bank["halo"]) >= halo,
                     f"{undo_escapes(name)} has a halo of {halo} um ({bank['halo']})")
        x, y = bank["place"]
        keep_out = (x - halo, y - halo, x + height + halo, y + width + halo)
        inside = [n for n, c in components.items()
                  if n != name and c["place"] and masters.get(c["master"], {}).get("class") == "CORE"
                  and keep_out[0] < c["place"][0] < keep_out[2] and keep_out[1] < c["place"][1] < keep_out[3]]
        check.expect(not inside, f"no cell inside the halo of {undo_escapes(name)} ({len(inside)} found)")

    # pin sides and the column order
    pins = design["pins"]
    for name, pin in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        wanted = "north" if any(name.startswith(p) for p in NORTH_PORTS) else \
            "south" if any(name.startswith(p) for p in SOUTH_PORTS) else "unknown"
        y = pin["place"][1] if pin["place"] else None
        side = "north" if y is not None and abs(y - die_top) < 2 else \
            "south" if y is not None and abs(y - die_bottom) < 2 else "elsewhere"
        if side != wanted:
            check.expect(False, f"pin {name} is {side}, wanted {wanted}")
        layer = pin["layer"]
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
            check.expect(False, f"pin {name} is on {layer}")
    north = [n for n in pins if any(n.startswith(p) for p in NORTH_PORTS)]
    data = sorted((n for n in north if n.startswith("col_data")), key=bit_of)
    order = [pins[n]["place"][0] for n in data]
    check.expect(len(data) == 128 and order == sorted(order),
                 "col_data[0] to col_data[127] run west to east on the north edge")
    others = [pins[n]["place"][0] for n in north if not n.startswith("col_data")]
    check.expect(others and min(others) > max(order), "the other column-bus pins follow bit 127 to the east")
    check.expect(all(pins[n]["place"][1] < die_bottom + 2 for n in pins if n.startswith(("pix_", "slot_valid"))),
                 "broadcast and slot pins are on the south edge")

    # scan chains, traced through the nets
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def loads(net, wanted_pin):
        return [inst for inst, pin in design["nets"].get(net, []) if pin == wanted_pin]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            master = masters.get(components.get(inst, {}).get("master", ""), {})
            if inst != "PIN" and master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None, None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        while net:
            source, pin = driver(net)
            if source is None:
                return net
            kind = components[source]["master"]
            if re.search(r"_(buf|inv)_", kind):
                net = net_of.get((source, "A"))
            elif "lgcp" in kind:
                net = net_of.get((source, "CLK"))
            else:
                return net
        return net

    scan_cells = {n for n, c in components.items() if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    flops = {n for n, c in components.items() if re.search(r"_s?df", c["master"])}
    spares = {n for n in flops - scan_cells if n.startswith("spare_")}
    check.expect(flops - spares == scan_cells,
                 f"every flip-flop but the {len(spares)} spares is a scan cell ({len(flops - spares - scan_cells)} are not)")
    first_stage = settings.get("SCAN_SYNC_FIRST", "*stage1*")
    stitched = set()
    for root, scan_in, scan_out in zip(chains[0::3], chains[1::3], chains[2::3]):
        def next_stop(net):
            # the next scan cell or the scan-out port, through buffers and inverter pairs that repair may
            # have added
            queue = [net]
            visited = set()
            while queue:
                current = queue.pop(0)
                if current in visited or current is None:
                    continue
                visited.add(current)
                following = [i for i in loads(current, "SCD") if i in scan_cells]
                if following:
                    return following[0]
                if ("PIN", scan_out) in design["nets"].get(current, []):
                    return "PIN"
                for inst in loads(current, "A"):
                    kind = components[inst]["master"]
                    if re.search(r"_(buf|dlygate)", kind):
                        queue.append(net_of.get((inst, "X")))
                    elif re.search(r"_inv_", kind):
                        queue.append(net_of.get((inst, "Y")))
            return None

        chain = []
        stop = next_stop(net_of.get(("PIN", scan_in)))
        while stop not in (None, "PIN") and stop not in chain:
            chain.append(stop)
            stop = next_stop(net_of.get((stop, "Q")))
        reaches = stop == "PIN"
        check.expect(reaches and chain, f"chain {scan_in} to {scan_out} is stitched ({len(chain)} cells)")
        roots = {clock_root(i) for i in chain}
        check.expect(len(roots) == 1, f"chain {scan_in} has one clock root ({', '.join(sorted(map(str, roots)))})")
        if chain:
            last = undo_escapes(chain[-1])
            check.expect(not fnmatch.fnmatch(last, first_stage),
                         f"chain {scan_in} ends on {last}, not on a synchronizer's first stage")
        stitched.update(chain)
    check.expect(stitched == scan_cells, f"every scan cell is in a chain ({len(scan_cells - stitched)} are not)")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
