import re
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ShapeError(Exception):
    pass


def tokenize(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def entries(body):
    # an entry starts with "-" at the head of a line and ends with ";"
    return [entry for entry in re.split(r";\s*$", body, flags=re.M) if entry.strip()]


def read_tech(paths, units):
    layers = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                layers[name] = round(float(width.group(1)) * units) if width else None
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.M | re.S):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    values = [round(float(value) * units) for value in words[1:5]]
                    shapes.append((layer, tuple(values)))
            vias[name] = shapes
    if not layers:
        raise ShapeError("no routing layers in the technology LEF")
    return layers, vias


def generated_via(name, words):
    keys = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "VIARULE":
            keys[word] = words[index + 1:index + 2]
            index += 2
        elif word == "LAYERS":
            keys[word] = words[index + 1:index + 4]
            index += 4
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            keys[word] = [int(value) for value in words[index + 1:index + 3]]
            index += 3
        elif word in ("ENCLOSURE", "OFFSET"):
            keys[word] = [int(value) for value in words[index + 1:index + 5]]
            index += 5
        else:
            raise ShapeError(f"via {name}: '{word}' not understood")
    for key in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
        if key not in keys:
            raise ShapeError(f"via {name}: no {key}")
    rows, columns = keys.get("ROWCOL", [1, 1])
    cut_x, cut_y = keys["CUTSIZE"]
    space_x, space_y = keys["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = keys["ENCLOSURE"]
    origin_x, origin_y = keys.get("ORIGIN", [0, 0])
    offsets = keys.get("OFFSET", [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = keys["LAYERS"]
    shapes = []
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x = origin_x + offset_x
        centre_y = origin_y + offset_y
        shapes.append((layer, (round(centre_x - half_x - enclosure_x), round(centre_y - half_y - enclosure_y),
                               round(centre_x + half_x + enclosure_x), round(centre_y + half_y + enclosure_y))))
    return shapes


def read_vias(text):
    vias = {}
    body = section(text, "VIAS")
    if body is None:
        return vias
    for entry in entries(body):
        words = tokenize(entry)
        if words[0] != "-":
            raise ShapeError(f"VIAS entry '{entry.strip()[:40]}' not understood")
        name = words[1]
        rest = [word for word in words[2:] if word not in ("(", ")")]
        if "RECT" in rest or "POLYGON" in rest:
            shapes = []
            index = 0
            while index < len(rest):
                if rest[index] == "+" and rest[index + 1] == "RECT":
                    layer = rest[index + 2]
                    shapes.append((layer, tuple(int(value) for value in rest[index + 3:index + 7])))
                    index += 7
                elif rest[index] == "+" and rest[index + 1] == "MASK":
                    index += 3
                else:
                    raise ShapeError(f"via {name}: '{rest[index]}' not understood")
            vias[name] = shapes
        else:
            vias[name] = generated_via(name, rest)
    return vias


def read_rules(text):
    rules = {}
    body = section(text, "NONDEFAULTRULES")
    if body is None:
        return rules
    for entry in entries(body):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            rules[name.group(1)] = {layer: int(width) for layer, width in
                                   re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return rules


def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


class Layout:
    """Routed shapes of a DEF: (net, special, layer, rect) in database units."""

    def __init__(self, def_path, tech_paths, layers=None):
        text = Path(def_path).read_text()
        self.keep = set(layers) if layers else None
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ShapeError(f"{def_path}: no UNITS")
        self.units = int(units.group(1))
        self.widths, self.vias = read_tech(tech_paths, self.units)
        self.vias.update(read_vias(text))
        self.rules = read_rules(text)
        self.shapes = []
        self.blockages = []
        for name, special in (("SPECIALNETS", True), ("NETS", False)):
            body = section(text, name)
            if body is None:
                raise ShapeError(f"{def_path}: no {name} section")
            for entry in entries(body):
                self.read_net(entry, special)
        body = section(text, "BLOCKAGES")
        for entry in entries(body) if body else []:
            self.read_blockage(entry)

    def read_blockage(self, entry):
        words = tokenize(entry)
        if words[:2] != ["-", "LAYER"]:
            return
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                values = [int(word) for word in words[index + 1:index + 9] if word not in ("(", ")")]
                self.blockages.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
                index += 9
            elif words[index] == "POLYGON":
                raise ShapeError(f"polygon blockage on {layer} not supported")
            else:
                index += 1

    def read_net(self, entry, special):
        words = tokenize(entry)
        if words[0] != "-":
            raise ShapeError(f"net entry '{entry.strip()[:60]}' not understood")
        net = words[1].replace("\\", "")
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise ShapeError(f"net {net}: unknown rule {rule}")
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            if words[index] != "+":
                raise ShapeError(f"net {net}: '{words[index]}' not understood")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_routing(net, special, words, index + 2, rule)
            elif key == "RECT" and special:
                layer = words[index + 2]
                values = [int(word) for word in words[index + 3:index + 11] if word not in ("(", ")")]
                self.add(net, special, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3])))
                index += 11
            elif key in ("SHIELD", "POLYGON", "VIA"):
                raise ShapeError(f"net {net}: '+ {key}' wiring not supported")
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1

    def read_routing(self, net, special, words, index, rule):
        layer = None
        width = None
        extend_default = True
        point = None
        previous = None
        virtual = False
        start = True
        while index < len(words):
            word = words[index]
            if start:
                layer = word
                if layer not in self.widths:
                    raise ShapeError(f"net {net}: unknown layer {layer}")
                index += 1
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = self.rules[rule].get(layer, self.widths[layer]) if rule else self.widths[layer]
                start = False
                previous = None
                continue
            if word == "NEW":
                start = True
                index += 1
            elif word == "+":
                if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    return index
            elif word == "TAPER":
                width = self.widths[layer]
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if word == "TAPERRULE":
                    width = self.rules[words[index + 1]].get(layer, self.widths[layer])
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    raise ShapeError(f"net {net}: point {' '.join(values)} not understood")
                x = int(values[0]) if values[0] != "*" else previous[0]
                y = int(values[1]) if values[1] != "*" else previous[1]
                extension = int(values[2]) if len(values) == 3 else None
                point = (x, y, extension)
                if previous is not None and not virtual:
                    self.add_wire(net, special, layer, width, previous, point)
                previous = point
                virtual = False
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if point is None:
                    raise ShapeError(f"net {net}: patch before any point")
                self.add(net, special, layer, (point[0] + values[0], point[1] + values[1],
                                               point[0] + values[2], point[1] + values[3]))
                index += 7
            elif word in self.vias:
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orient = words[index + 1]
                    index += 1
                if point is None:
                    raise ShapeError(f"net {net}: via {word} before any point")
                metals = []
                for via_layer, rect in self.vias[word]:
                    x0, y0, x1, y1 = orient_rect(rect, orient)
                    self.add(net, special, via_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                    if via_layer in self.widths and via_layer not in metals:
                        metals.append(via_layer)
                other = [metal for metal in metals if metal != layer]
                if not special and other:
                    layer = other[0]
                    width = self.rules[rule].get(layer, self.widths[layer]) if rule else self.widths[layer]
                index += 1
            else:
                raise ShapeError(f"net {net}: '{word}' not understood in its wiring")
        return index

    def add_wire(self, net, special, layer, width, first, second):
        half = width // 2
        default = 0 if special else half
        (x0, y0, e0), (x1, y1, e1) = first, second
        e0 = default if e0 is None else e0
        e1 = default if e1 is None else e1
        if x0 != x1 and y0 != y1:
            raise ShapeError(f"net {net}: diagonal wire on {layer}")
        if (x0, y0) == (x1, y1):
            return
        if y0 == y1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            rect = (x0 - e0, y0 - half, x1 + e1, y0 + half)
        else:
            if y0 > y1:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            rect = (x0 - half, y0 - e0, x0 + half, y1 + e1)
        self.add(net, special, layer, rect)

    def add(self, net, special, layer, rect):
        if self.keep is None or layer in self.keep:
            self.shapes.append((net, special, layer, rect))


def read_block(paths, name, units):
    for path in reversed(paths):
        text = Path(path).read_text()
        match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        if match:
            break
    else:
        raise ShapeError(f"no LEF macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ShapeError(f"LEF macro {name} has no SIZE")
    block = {"size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
             "pins": {}, "obstructions": []}

    def shapes(text):
        found = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if words[1] == "MASK":
                    words = words[2:]
                found.append((layer, tuple(round(float(value) * units) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ShapeError(f"LEF macro {name}: {words[0]} shapes not supported")
        return found

    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin_body)
        block["pins"][pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        block["obstructions"] = shapes(obstruction.group(1))
    if not block["pins"]:
        raise ShapeError(f"LEF macro {name} has no pins")
    return block


def place_rect(rect, origin, orient, size):
    # a block's rectangle in the design, for the DEF placement of its lower left corner
    x0, y0, x1, y1 = rect
    width, height = size
    x, y = origin
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise ShapeError(f"block orientation {orient} not supported")


def read_placements(def_path, master):
    text = Path(def_path).read_text()
    placed = {}
    for name, status, x, y, orient in re.findall(
            rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text, re.M):
        placed[name.replace("\\", "")] = ((int(x), int(y)), orient)
    listed = {name.replace("\\", "") for name in re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\b", text, re.M)}
    if listed - set(placed):
        raise ShapeError(f"{master} {sorted(listed - set(placed))[0]} is not placed")
    return placed
