"""Readers for LEF and DEF, enough for the project's own layout measurements. Lengths are in micrometres."""

import re


class Rect:
    __slots__ = ("layer", "x1", "y1", "x2", "y2", "net")

    def __init__(self, layer, x1, y1, x2, y2, net=None):
        self.layer = layer
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)
        self.net = net

    def overlaps(self, other, margin=0.0):
        return (self.x1 < other.x2 + margin and other.x1 < self.x2 + margin
                and self.y1 < other.y2 + margin and other.y1 < self.y2 + margin)

    def __repr__(self):
        return f"{self.layer} ({self.x1:.3f} {self.y1:.3f}) ({self.x2:.3f} {self.y2:.3f})"


class Technology:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.macros = {}
        self.vias = {}


def read_lef(paths, technology=None):
    """Layers with their resistance and current limits, vias, and macros with their size and pin shapes."""
    technology = technology or Technology()
    for path in paths:
        with open(path) as handle:
            lines = [re.sub(r"#.*", "", line).strip() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ;").split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and not lines[index].startswith("END PROPERTYDEFINITIONS"):
                    index += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layer = technology.layers.setdefault(name, {"name": name})
                if name not in technology.order:
                    technology.order.append(name)
                while index < len(lines) and not lines[index].startswith(f"END {name}"):
                    item = lines[index].replace(";", " ;").split()
                    index += 1
                    if not item:
                        continue
                    if item[0] == "TYPE":
                        layer["type"] = item[1]
                    elif item[0] == "WIDTH" and len(item) >= 2 and "width" not in layer:
                        layer["width"] = float(item[1])
                    elif item[:2] == ["RESISTANCE", "RPERSQ"]:
                        layer["rpersq"] = float(item[2])
                    elif item[0] == "RESISTANCE":
                        layer["rcut"] = float(item[1])
                    elif item[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                        layer["dc_limit"] = float(item[2])
                index += 1
            elif words[0].upper() == "VIA" and len(words) >= 2 and ";" not in words:
                name = words[1]
                via = {"rects": [], "cuts": {}}
                layer = None
                while index < len(lines) and not lines[index].startswith(f"END {name}"):
                    item = lines[index].replace(";", " ;").split()
                    index += 1
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"] and layer:
                        via["rects"].append((layer, *map(float, item[1:5])))
                        via["cuts"][layer] = via["cuts"].get(layer, 0) + 1
                index += 1
                technology.vias[name] = via
            elif words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                macro = {"name": name, "size": (0.0, 0.0), "pins": {}, "class": ""}
                pin = None
                layer = None
                while index < len(lines) and lines[index] != f"END {name}":
                    item = lines[index].replace(";", " ;").split()
                    index += 1
                    if not item:
                        continue
                    if item[0] == "CLASS":
                        macro["class"] = " ".join(word for word in item[1:] if word != ";")
                    elif item[0] == "SIZE":
                        macro["size"] = (float(item[1]), float(item[3]))
                    elif item[0] == "PIN":
                        pin = item[1]
                        macro["pins"][pin] = {"rects": [], "use": "SIGNAL", "direction": ""}
                    elif item[0] == "END" and len(item) > 1 and item[1] == pin:
                        pin = None
                    elif item[0] == "USE" and pin:
                        macro["pins"][pin]["use"] = item[1]
                    elif item[0] == "DIRECTION" and pin:
                        macro["pins"][pin]["direction"] = item[1]
                    elif item[0] == "LAYER":
                        layer = item[1]
                    elif item[0] == "RECT" and pin:
                        macro["pins"][pin]["rects"].append((layer, *map(float, item[1:5])))
                index += 1
                technology.macros[name] = macro
    return technology


def transform(orient, width, height, x, y):
    """Maps a point of a macro's own frame to its place on the die (DEF orientation, location at lower left)."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.net_pins = {}

    def box(self, component, technology):
        macro = technology.macros[component.master]
        width, height = macro["size"]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return Rect(None, component.x, component.y, component.x + width, component.y + height)

    def pin_rects(self, component, pin, technology):
        macro = technology.macros[component.master]
        width, height = macro["size"]
        rects = []
        for layer, x1, y1, x2, y2 in macro["pins"][pin]["rects"]:
            a = transform(component.orient, width, height, x1, y1)
            b = transform(component.orient, width, height, x2, y2)
            rects.append(Rect(layer, component.x + a[0], component.y + a[1], component.x + b[0],
                              component.y + b[1]))
        return rects


def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path, technology, sections=("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design.units = float(units.group(1))
    scale = 1.0 / design.units
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError(f"{path} has no DIEAREA")
    design.die = tuple(int(value) * scale for value in die.groups())

    # vias of the DEF
    for statement in section(text, "VIAS").split(";"):
        words = def_tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        design.vias[words[1]] = def_via(words, scale)

    if "COMPONENTS" in sections:
        for statement in section(text, "COMPONENTS").split(";"):
            words = def_tokens(statement)
            if len(words) < 3 or words[0] != "-":
                continue
            status, x, y, orient = None, 0.0, 0.0, "N"
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    position = words.index(key)
                    status = key
                    x, y = int(words[position + 2]) * scale, int(words[position + 3]) * scale
                    orient = words[position + 5]
            design.components[words[1].replace("\\", "")] = Component(words[1].replace("\\", ""), words[2],
                                                                      status, x, y, orient)

    if "PINS" in sections:
        for statement in section(text, "PINS").split(";"):
            words = def_tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            net = words[words.index("NET") + 1] if "NET" in words else name
            # each port's shapes lie around its own location
            pending = []
            rects = []
            position = 0
            while position < len(words):
                word = words[position]
                if word == "LAYER":
                    layer = words[position + 1]
                    numbers = [int(value) for value in words[position + 2: position + 10] if value not in "()"]
                    pending.append((layer, *numbers[:4]))
                elif word in ("FIXED", "PLACED", "COVER"):
                    x, y, orient = int(words[position + 2]), int(words[position + 3]), words[position + 5]
                    for layer, x1, y1, x2, y2 in pending:
                        a = rotate(orient, x1, y1)
                        b = rotate(orient, x2, y2)
                        rects.append(Rect(layer, (x + a[0]) * scale, (y + a[1]) * scale, (x + b[0]) * scale,
                                          (y + b[1]) * scale, net=net))
                    pending = []
                position += 1
            design.pins[name] = {"net": net, "rects": rects}

    if "SPECIALNETS" in sections:
        for statement in section(text, "SPECIALNETS").split(";"):
            words = def_tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            design.special[name] = routing(words, design, technology, scale, special=True)

    if "NETS" in sections:
        for statement in section(text, "NETS").split(";"):
            words = def_tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            pins = []
            position = 2
            while position + 3 < len(words) and words[position] == "(":
                pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                position += 4
            design.net_pins[name] = pins
            design.nets[name] = routing(words, design, technology, scale, special=False)
    return design


def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x), "FN": (-x, y), "FS": (x, -y),
            "FE": (y, x), "FW": (-y, -x)}[orient]


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise ValueError(f"section {name} has no end")
    return text[start.end():end]


def def_via(words, scale):
    """A via of the DEF, fixed (RECT) or generated by a rule (CUTSIZE, ROWCOL, ENCLOSURE)."""
    via = {"rects": [], "cuts": {}}
    if "VIARULE" in words:
        def values(key, count):
            if key not in words:
                return [0] * count
            position = words.index(key) + 1
            return [int(value) for value in words[position: position + count]]
        bottom, cut, top = words[words.index("LAYERS") + 1: words.index("LAYERS") + 4]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        offset_x1, offset_y1, offset_x2, offset_y2 = values("OFFSET", 4)
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        via["rects"] = [
            (bottom, (-array_x / 2 - bottom_x + offset_x1) * scale, (-array_y / 2 - bottom_y + offset_y1) * scale,
             (array_x / 2 + bottom_x + offset_x1) * scale, (array_y / 2 + bottom_y + offset_y1) * scale),
            (top, (-array_x / 2 - top_x + offset_x2) * scale, (-array_y / 2 - top_y + offset_y2) * scale,
             (array_x / 2 + top_x + offset_x2) * scale, (array_y / 2 + top_y + offset_y2) * scale)]
        via["cuts"][cut] = rows * columns
        via["layers"] = (bottom, cut, top)
        return via
    position = 0
    while position < len(words):
        if words[position] == "RECT":
            layer = words[position + 1]
            numbers = [int(value) for value in words[position + 2: position + 8] if value not in "()"]
            via["rects"].append((layer, *(value * scale for value in numbers[:4])))
            via["cuts"][layer] = via["cuts"].get(layer, 0) + 1
            position += 8
        else:
            position += 1
    return via


def routing(words, design, technology, scale, special):
    """Wires, vias and rectangles of one net: wires as (layer, width, x1, y1, x2, y2, extension), vias as
    (name, x, y), rectangles as Rect."""
    wires = []
    vias = []
    rects = []
    count = len(words)
    position = 0
    routed = False
    layer = None
    width = 0.0
    last = None
    while position < count:
        word = words[position]
        starts = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[position - 1] == "+")
        if starts and position + 1 < count:
            if word == "SHIELD":
                position += 1
            layer = words[position + 1]
            position += 2
            last = None
            routed = True
            if special and position < count and words[position].isdigit():
                width = int(words[position]) * scale
                position += 1
            else:
                width = technology.layers.get(layer, {}).get("width", 0.0)
            continue
        if word == "+":
            key = words[position + 1] if position + 1 < count else ""
            if key in ("SHAPE", "STYLE", "MASK", "TAPERRULE") and routed:
                position += 3
                continue
            if key == "RECT" and special:
                numbers = [int(value) * scale for value in words[position + 3: position + 9] if value not in "()"]
                rects.append(Rect(words[position + 2], *numbers[:4]))
                position += 9
                continue
            routed = False
            position += 1
            continue
        if not routed:
            position += 1
            continue
        if word == "(":
            closing = words.index(")", position)
            values = words[position + 1: closing]
            x = last[0] if values[0] == "*" else int(values[0]) * scale
            y = last[1] if values[1] == "*" else int(values[1]) * scale
            if last is not None and (x, y) != last:
                wires.append((layer, width, last[0], last[1], x, y, 0.0 if special else width / 2))
            last = (x, y)
            position = closing + 1
        elif word == "RECT":
            closing = words.index(")", position)
            numbers = [int(value) * scale for value in words[position + 2: closing]]
            rects.append(Rect(layer, last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2],
                              last[1] + numbers[3]))
            position = closing + 1
        elif word == "VIRTUAL":
            closing = words.index(")", position)
            values = words[position + 2: closing]
            last = (int(values[0]) * scale, int(values[1]) * scale)
            position = closing + 1
        elif word in ("MASK", "TAPERRULE"):
            position += 2
        elif word in design.vias or word in technology.vias:
            if position + 1 < count and words[position + 1] == "DO":
                across, up = int(words[position + 2]), int(words[position + 4])
                step_x, step_y = int(words[position + 6]) * scale, int(words[position + 7]) * scale
                for column in range(across):
                    for row in range(up):
                        vias.append((word, last[0] + column * step_x, last[1] + row * step_y))
                position += 8
            else:
                vias.append((word, last[0], last[1]))
                position += 1
        else:
            position += 1
    return {"wires": wires, "vias": vias, "rects": rects}


def wire_rect(wire):
    layer, width, x1, y1, x2, y2, extension = wire
    half = width / 2
    if x1 == x2:
        return Rect(layer, x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
    if y1 == y2:
        return Rect(layer, min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
    raise ValueError(f"a diagonal wire on {layer} at ({x1}, {y1})")


def via_rects(via, x, y, design, technology):
    """Metal rectangles of a placed via (DEF vias generated by rule give their layers only)."""
    definition = design.vias.get(via) or technology.vias.get(via)
    if definition is None:
        raise ValueError(f"via {via} is not defined")
    return [Rect(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in definition["rects"]]
