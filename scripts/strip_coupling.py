#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from flat_timing import corner_path, liberty_files, run_all

CHECK = "strip coupling"
SESSION_SCRIPT = Path(__file__).resolve().with_name("strip_coupling.tcl")
ELEMENT = re.compile(r"^\s*(\+ ROUTED|NEW) (\S+)(?: (\d+))?(?: \+ SHAPE (\S+))?( TAPER)? \( (-?\d+) (-?\d+) \)(.*)$")
SECOND_POINT = re.compile(r"^\( (-?\d+|\*) (-?\d+|\*) \)$")
PATCH = re.compile(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
VIA_NAME = re.compile(r"^(\S+)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


class Element:
    """One piece of a routed net: a segment, a via or a patch, in DEF units."""

    def __init__(self, layer, width, shape, taper, points, via=None, patch=None):
        self.layer = layer
        self.width = width
        self.shape = shape
        self.taper = taper
        self.points = points
        self.via = via
        self.patch = patch

    def box(self):
        xs = [x for x, _ in self.points]
        ys = [y for _, y in self.points]
        if self.patch:
            x, y = self.points[0]
            return (x + self.patch[0], y + self.patch[1], x + self.patch[2], y + self.patch[3])
        return (min(xs), min(ys), max(xs), max(ys))

    def moved(self, dx, dy):
        return Element(self.layer, self.width, self.shape, self.taper,
                       [(x + dx, y + dy) for x, y in self.points], self.via, self.patch)

    def clipped(self, window):
        """The element cut to the window, or None when nothing is left."""
        x0, y0, x1, y1 = window
        if len(self.points) == 1:
            x, y = self.points[0]
            return self if x0 <= x <= x1 and y0 <= y <= y1 else None
        (ax, ay), (bx, by) = self.points
        if ay == by:
            low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
            if not y0 <= ay <= y1 or low >= high:
                return None
            points = [(low, ay), (high, ay)]
        elif ax == bx:
            low, high = max(min(ay, by), y0), min(max(ay, by), y1)
            if not x0 <= ax <= x1 or low >= high:
                return None
            points = [(ax, low), (ax, high)]
        else:
            fail(f"a diagonal wire on {self.layer} at {self.points}")
        return Element(self.layer, self.width, self.shape, self.taper, points)

    def text(self, first):
        words = ["+ ROUTED" if first else "NEW", self.layer]
        if self.width is not None:
            words.append(self.width)
        if self.shape:
            words += ["+ SHAPE", self.shape]
        if self.taper:
            words.append("TAPER")
        words += ["( %d %d )" % point for point in self.points]
        if self.via:
            words.append(self.via)
        if self.patch:
            words.append("RECT ( %d %d %d %d )" % self.patch)
        return " ".join(words)


def parse_element(line, where):
    match = ELEMENT.match(line)
    if not match:
        fail(f"{where}: unparsed route '{line.strip()}'")
    start, layer, width, shape, taper, x, y, rest = match.groups()
    points = [(int(x), int(y))]
    rest = rest.strip().removesuffix(";").strip()
    via = patch = None
    if rest:
        second = SECOND_POINT.match(rest)
        rectangle = PATCH.match(rest)
        if second:
            bx = points[0][0] if second.group(1) == "*" else int(second.group(1))
            by = points[0][1] if second.group(2) == "*" else int(second.group(2))
            points.append((bx, by))
        elif rectangle:
            patch = tuple(int(value) for value in rectangle.groups())
        elif VIA_NAME.match(rest):
            via = rest
        else:
            fail(f"{where}: unparsed route '{line.strip()}'")
    return start, Element(layer, width, shape, bool(taper), points, via, patch)


class Layout:
    """The parts of a DEF that the flat model needs, with the text kept for
    writing it back with the other level's wires added."""

    def __init__(self, path):
        if not Path(path).is_file():
            fail(f"{path} missing")
        self.path = path
        self.text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        if not units or not die or not design:
            fail(f"{path}: no UNITS, DIEAREA or DESIGN line")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.design = design.group(1)
        self.vias = {}
        section = self.section("VIAS", required=False)
        if section:
            body = self.text[section[0]:section[1]].split("\n", 1)[1]
            for block in re.findall(r"^    - .*?;\s*$", body, re.M | re.S):
                self.vias[block.split()[1]] = block.strip("\n")
        self.special = self.blocks("SPECIALNETS")
        self.nets = self.blocks("NETS")

    def section(self, name, required=True):
        """Start and end of a section, from its header to its END line."""
        start = re.search(rf"^{name} (\d+) ;$", self.text, re.M)
        end = re.search(rf"^END {name}$", self.text, re.M)
        if not start or not end:
            if required:
                fail(f"{self.path}: no {name} section")
            return None
        return start.start(), end.start()

    def blocks(self, name):
        """{net: (header, [(start word, Element)])} of a net section."""
        start, end = self.section(name)
        found = {}
        lines = self.text[start:end].splitlines()[1:]
        index = 0
        while index < len(lines):
            line = lines[index]
            if not line.startswith("    - "):
                fail(f"{self.path}: unparsed line in {name} '{line}'")
            header = [line]
            index += 1
            while index < len(lines) and not lines[index].startswith("    - ") \
                    and not re.match(r"^\s*(\+ ROUTED|NEW) ", lines[index]) and not header[-1].rstrip().endswith(";"):
                header.append(lines[index])
                index += 1
            elements = []
            while index < len(lines) and not lines[index].startswith("    - "):
                elements.append(parse_element(lines[index], f"{self.path} {name}"))
                index += 1
            net = line.split()[1]
            found[net] = (" ".join(part.strip() for part in header), [element for _, element in elements])
        return found

    def placement(self, instance):
        match = re.search(rf"^    - {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                          self.text, re.M)
        if not match:
            fail(f"{self.path}: no placed instance {instance}")
        return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def clock_nets(layout):
    return {net.replace("\\", "") for net, (header, _) in layout.nets.items() if "+ USE CLOCK" in header}


def touches(box, area):
    return box[0] <= area[2] and box[2] >= area[0] and box[1] <= area[3] and box[3] >= area[1]


def merged_def(host, foreign, dx, dy, window, prefix, path):
    """The host's DEF with the foreign level's wires inside the window, moved
    into the host's frame. Foreign signal nets keep their names behind the
    prefix and have no pins; foreign supply wires join the host's supply nets."""
    renamed = {}
    added_vias = []
    for name, line in foreign.vias.items():
        if name in host.vias and host.vias[name].split(None, 2)[2].split() == line.split(None, 2)[2].split():
            continue
        renamed[name] = f"{prefix}_{name}" if name in host.vias else name
        added_vias.append(line.replace(f"- {name} ", f"- {renamed[name]} ", 1))

    def kept(elements):
        out = []
        for element in elements:
            piece = element.moved(dx, dy).clipped(window)
            if piece is None:
                continue
            if piece.via:
                piece.via = renamed.get(piece.via, piece.via)
            out.append(piece)
        return out

    added_nets = []
    foreign_wires = 0
    for net, (header, elements) in foreign.nets.items():
        pieces = kept(elements)
        if not pieces:
            continue
        foreign_wires += len(pieces)
        use = re.search(r"\+ USE (\S+)", header)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        lines = [f"    - {prefix}/{net} + USE {use.group(1) if use else 'SIGNAL'}"
                 + (f" + NONDEFAULTRULE {rule.group(1)}" if rule else "")]
        lines += ["      " + piece.text(index == 0) for index, piece in enumerate(pieces)]
        added_nets.append("\n".join(lines) + " ;")
    supply = {}
    for net, (_, elements) in foreign.special.items():
        if net not in host.special:
            fail(f"{foreign.path}: supply net {net} not in {host.path}")
        supply[net] = ["      " + piece.text(False) for piece in kept(elements)]

    text = host.text
    pieces = []
    cursor = 0
    vias = host.section("VIAS", required=False)
    special_start, special_end = host.section("SPECIALNETS")
    nets_start, nets_end = host.section("NETS")
    if vias:
        count = len(host.vias) + len(added_vias)
        pieces.append(text[cursor:vias[0]])
        pieces.append(f"VIAS {count} ;\n" + text[vias[0]:vias[1]].split("\n", 1)[1])
        pieces.append("".join(line + "\n" for line in added_vias))
        cursor = vias[1]
    elif added_vias:
        pieces.append(text[cursor:special_start])
        pieces.append(f"VIAS {len(added_vias)} ;\n" + "".join(line + "\n" for line in added_vias) + "END VIAS\n")
        cursor = special_start
    body = text[special_start:special_end]
    for net, lines in supply.items():
        if not lines:
            continue
        block = re.search(rf"^    - {re.escape(net)} .*?;\n(?=    - |$)", body, re.M | re.S)
        if not block:
            fail(f"{host.path}: supply net {net} unreadable")
        grown = block.group(0).rstrip().removesuffix(";").rstrip() + "\n" + "\n".join(lines) + " ;\n"
        body = body[:block.start()] + grown + body[block.end():]
    pieces.append(text[cursor:special_start])
    pieces.append(body)
    pieces.append(text[special_end:nets_start])
    pieces.append(f"NETS {len(host.nets) + len(added_nets)} ;\n" + text[nets_start:nets_end].split("\n", 1)[1])
    pieces.append("".join(block + "\n" for block in added_nets))
    pieces.append(text[nets_end:])
    Path(path).write_text("".join(pieces))
    return len(added_nets), foreign_wires


def nets_in(layout, area):
    """Names of the nets with a wire, via or patch in the area."""
    found = set()
    for net, (_, elements) in layout.nets.items():
        for element in elements:
            if touches(element.box(), area):
                found.add(net)
                break
    return found


UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
FACTORS = (0.0, 1.0, 2.0)
VARIANTS = ((1.0, 1.0), (2.0, 0.0), (2.0, 2.0), (0.0, 0.0), (0.0, 2.0))


class Parasitics:
    """One net's extraction: capacitance in fF (ground, coupling within its
    level, coupling to the other level's wires) and the wire delay in ps from
    the driver to the slowest load, with the coupling to the other level
    grounded at each factor of FACTORS."""

    __slots__ = ("ground", "coupling", "cross", "delay", "loops")

    def total(self):
        return self.ground + self.coupling + self.cross


def wire_delay(driver, loads, resistors, caps):
    """Elmore delay in ps from the driver to the slowest load; a resistor that
    closes a loop is left out."""
    neighbours = {}
    for a, b, ohms in resistors:
        neighbours.setdefault(a, []).append((b, ohms))
        neighbours.setdefault(b, []).append((a, ohms))
    if driver not in neighbours:
        return 0.0, 0
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    loops = len(resistors) - (len(order) - 1)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node] * 1e-3
    reached = [delay[load] for load in loads if load in delay]
    return (max(reached) if reached else 0.0), loops


def spef_nets(path):
    """(name map, units, [(name, header, lines)]) of a SPEF, net by net."""
    if not Path(path).is_file():
        fail(f"{path} missing")
    names = {}
    units = {}
    nets = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                current[2].append(line)
                if line.startswith("*END"):
                    nets.append(current)
                    current = None
                continue
            if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
                _, scale, unit = line.split()
                units[line[1]] = float(scale) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                current = (names.get(key, key), line, [])
                section = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if "R" not in units or "C" not in units:
        fail(f"{path}: no R or C unit")
    if current is not None:
        fail(f"{path}: ends inside {current[0]}")
    if not nets:
        fail(f"{path}: no net")
    return names, units, nets


def read_parasitics(path, foreign_prefix=None):
    """{net: Parasitics} of the path's own level; nets behind the foreign
    prefix are the other level's wires and only count as coupling."""
    names, units, nets = spef_nets(path)
    foreign = set()
    if foreign_prefix:
        foreign = {key for key, name in names.items() if name.startswith(foreign_prefix + "/")}
    found = {}
    for name, header, lines in nets:
        if foreign_prefix and name.startswith(foreign_prefix + "/"):
            continue
        section = None
        driver = None
        loads = []
        caps = {}
        cross_caps = {}
        resistors = []
        net = Parasitics()
        net.ground = net.coupling = net.cross = 0.0
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                break
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                node, direction = fields[1], fields[2]
                drives = direction == "O" if fields[0] == "*I" else direction == "I"
                if drives and driver is None:
                    driver = node
                elif not drives:
                    loads.append(node)
            elif section == "*CAP" and len(fields) == 3:
                farads = float(fields[2]) * units["C"]
                net.ground += farads
                caps[fields[1]] = caps.get(fields[1], 0.0) + farads
            elif section == "*CAP" and len(fields) == 4:
                farads = float(fields[3]) * units["C"]
                if fields[2].split(":")[0] in foreign:
                    net.cross += farads
                    cross_caps[fields[1]] = cross_caps.get(fields[1], 0.0) + farads
                else:
                    net.coupling += farads
                    caps[fields[1]] = caps.get(fields[1], 0.0) + farads
            elif section == "*RES" and len(fields) == 4:
                resistors.append((fields[1], fields[2], float(fields[3]) * units["R"]))
            else:
                fail(f"{path}: unparsed line in {name} '{line.strip()}'")
        net.delay = []
        net.loops = 0
        for factor in FACTORS:
            loaded = dict(caps)
            for node, farads in cross_caps.items():
                loaded[node] = loaded.get(node, 0.0) + factor * farads
            delay, net.loops = wire_delay(driver, loads, resistors, loaded) if driver else (0.0, 0)
            net.delay.append(delay)
        found[name.replace("\\", "")] = net
    return found


def write_bounded_spef(path, foreign_prefix, factor, clock_factor, clock_nets, out):
    """The level's nets as the flat extraction sees them, each coupling to the
    other level's wires grounded at its own node times the factor, or the
    clock factor on a clock net; the other level's nets are left out."""
    names, units, nets = spef_nets(path)
    foreign = {key for key, name in names.items() if name.startswith(foreign_prefix + "/")}
    with open(path) as handle:
        head = []
        for line in handle:
            if line.startswith("*D_NET"):
                break
            head.append(line)
    with open(out, "w") as handle:
        handle.write("".join(head))
        for name, header, lines in nets:
            if name.startswith(foreign_prefix + "/"):
                continue
            scale = clock_factor if name.replace("\\", "") in clock_nets else factor
            section = None
            ground = {}
            kept = []
            caps = []
            for line in lines:
                fields = line.split()
                if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    section = fields[0]
                if section == "*CAP" and len(fields) == 3:
                    ground[fields[1]] = ground.get(fields[1], 0.0) + float(fields[2])
                elif section == "*CAP" and len(fields) == 4:
                    if fields[2].split(":")[0] in foreign:
                        ground[fields[1]] = ground.get(fields[1], 0.0) + scale * float(fields[3])
                    else:
                        caps.append((fields[1], fields[2], float(fields[3])))
                elif section == "*CAP":
                    continue
                else:
                    kept.append(line)
            total = sum(ground.values()) + sum(value for _, _, value in caps)
            at = next(index for index, line in enumerate(kept) if line.startswith("*RES") or line.startswith("*END"))
            body = [f"{index} {node} {value:.6g}\n" for index, (node, value) in enumerate(ground.items(), 1)]
            body += [f"{index} {a} {b} {value:.6g}\n" for index, (a, b, value) in enumerate(caps, len(body) + 1)]
            handle.write(f"{header.split()[0]} {header.split()[1]} {total:.6g}\n")
            handle.write("".join(kept[:at]) + "*CAP\n" + "".join(body) + "".join(kept[at:]))


def strip_width(config):
    if not Path(config).is_file():
        fail(f"{config} missing")
    match = re.search(r"^set top_strip (\S+)\s*$", Path(config).read_text(), re.M)
    if not match:
        fail(f"{config} sets no top_strip")
    return float(match.group(1))


def via_resistances(path):
    """Cut layer resistances in ohms from the platform's set_layer_rc lines
    (kohm); a cut layer above the last one named takes the last value."""
    if not Path(path).is_file():
        fail(f"{path} missing")
    found = {name: float(value) * 1e3 for name, value in
             re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", Path(path).read_text())}
    if not found:
        fail(f"{path}: no via resistance")
    last = max(found, key=lambda name: int(name[1:]))
    for number in range(int(last[1:]) + 1, 10):
        found[f"V{number}"] = found[last]
    return [item for name in sorted(found) for item in (name, f"{found[name]:g}")]


def quantiles(values):
    values = sorted(values)
    if not values:
        return {}
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return {"median": pick(0.5), "p90": pick(0.9), "p99": pick(0.99), "max": values[-1], "min": values[0]}


def same_extraction(mine, reference, level):
    """The level's own extraction must repeat the reference (sign-off's) net
    for net, or the flat model's differences would hold more than the other
    level's wires."""
    if set(mine) != set(reference):
        return f"{level}: the extraction alone has {len(mine)} nets, the reference {len(reference)}"
    worst = max(reference, key=lambda net: abs(mine[net].total() - reference[net].total()))
    difference = abs(mine[worst].total() - reference[worst].total())
    if difference > 1e-3:
        return (f"{level}: the extraction alone does not repeat the reference, "
                f"{worst} has {mine[worst].total():.4f} fF against {reference[worst].total():.4f} fF")
    return None


def compare(flat, alone, strip_nets, level, table):
    """Figures of the level's nets in the strip, flat against alone, and the
    nets whose capacitance moved outside the strip."""
    figures = {}
    rows = []
    for net in sorted(strip_nets):
        if net not in alone:
            continue
        if net not in flat:
            fail(f"{level}: {net} has no parasitics in the flat extraction")
        before, after = alone[net], flat[net]
        rows.append((net, before.total(), after.total(), after.total() - before.total(), after.cross,
                     before.delay[1], after.delay[1], after.delay[2], after.delay[0], after.loops))
    if not rows:
        fail(f"{level}: no net in the strip has parasitics")
    with open(table, "w") as handle:
        handle.write("net\tcap_alone_ff\tcap_flat_ff\tadded_ff\tother_level_ff\tdelay_alone_ps\t"
                     "delay_flat_ps\tdelay_flat_x2_ps\tdelay_flat_x0_ps\tloops\n")
        for row in rows:
            handle.write("\t".join([row[0]] + [f"{value:.4f}" for value in row[1:-1]] + [str(row[-1])]) + "\n")
    # distributions over the nets that couple to the other level; the largest
    # change of any net in the strip is given apart
    coupled_rows = [row for row in rows if row[4] > 0]
    measures = {
        "added_ff": [row[3] for row in coupled_rows],
        "added_share": [row[3] / row[1] for row in coupled_rows if row[1] > 0],
        "other_level_ff": [row[4] for row in coupled_rows],
        "delay_added_ps": [row[6] - row[5] for row in coupled_rows],
        "delay_added_x2_ps": [row[7] - row[5] for row in coupled_rows],
    }
    figures[f"coupling_{level}_strip_nets"] = len(rows)
    figures[f"coupling_{level}_strip_largest_added_ff"] = f"{max(row[3] for row in rows):.4f}"
    figures[f"coupling_{level}_strip_largest_delay_added_x2_ps"] = f"{max(row[7] - row[5] for row in rows):.4f}"
    for measure, values in measures.items():
        for key, value in quantiles(values).items():
            figures[f"coupling_{level}_{measure}_{key}"] = f"{value:.4f}"
    outside = [abs(flat[net].total() - alone[net].total()) for net in alone
               if net not in strip_nets and net in flat]
    figures[f"coupling_{level}_outside_nets_moved"] = sum(1 for value in outside if value > 1e-3)
    figures[f"coupling_{level}_outside_largest_move_ff"] = f"{max(outside, default=0.0):.4f}"
    figures[f"coupling_{level}_loops"] = sum(1 for row in rows if row[-1] > 0)
    return figures, [row[0] for row in coupled_rows]


def read_paths(path, tag):
    """Worst slack of each side and {(side, endpoint): slack} of the paths
    through the coupled nets, in ps."""
    if not path.is_file():
        fail(f"{tag}: {path} missing")
    worst = {}
    paths = {}
    unannotated = None
    done = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["unannotated"] and len(fields) == 2:
            unannotated = int(fields[1])
        elif fields[:1] == ["worst"] and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[:1] == ["path"] and len(fields) == 5:
            paths[(fields[1], fields[4])] = (float(fields[2]), fields[3])
        elif fields == ["done", "1"]:
            done = True
        else:
            fail(f"{tag}: {path}: unparsed line '{line}'")
    if not done or unannotated is None or set(worst) != {"max", "min"}:
        fail(f"{tag}: {path} is incomplete")
    return worst, paths, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--instance", default="u_bank0")
    parser.add_argument("--config", default="flow/filter_bank/config.tcl", help="the partition's, for top_strip")
    parser.add_argument("--edge", type=float, default=0.2,
                        help="um kept free of the other level's wires inside the partition's outline")
    parser.add_argument("--lef-list", default="build/tech/lef.txt")
    parser.add_argument("--block-lef", required=True, help="the partition's view, which the top's DEF places")
    parser.add_argument("--rules", required=True, help="extraction rules of the platform")
    parser.add_argument("--platform-rc", required=True, help="the platform's set_layer_rc script, for via resistance")
    parser.add_argument("--top-spef", required=True, help="the top's extraction that timing uses")
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--liberty", nargs="+", default=["slow=build/tech/liberty_ss.txt", "fast=build/tech/liberty_ff.txt"])
    parser.add_argument("--top-liberty", nargs="+", default=[], help="corner=file, views of the partition")
    parser.add_argument("--sdc", default="constraints/{level}.{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--paths", type=int, default=2000, help="endpoints listed through the coupled nets")
    parser.add_argument("--extractor", default="openroad -no_splash -exit -threads 1")
    parser.add_argument("--command", required=True, help="timer")
    parser.add_argument("--cpus", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/analysis/coupling")
    args = parser.parse_args()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "figures.txt").unlink(missing_ok=True)

    # the strip in both frames
    top = Layout(args.top_def)
    block = Layout(args.block_def)
    master, x, y, orient = top.placement(args.instance)
    if master != block.design:
        fail(f"{args.instance} is a {master}, the partition's DEF holds {block.design}")
    if orient != "N":
        fail(f"{args.instance} is placed {orient}; only an unrotated partition is handled")
    if top.dbu != block.dbu:
        fail("the two DEFs have different units")
    dx, dy = x - block.die[0], y - block.die[1]
    edge = round(args.edge * block.dbu)
    depth = round(strip_width(args.config) * block.dbu)
    x0, y0, x1, y1 = block.die
    window = (x0 + edge, y0 + edge, x1 - edge, y1 - edge)
    strip = (x0 + edge, y1 - depth, x1 - edge, y1 - edge)
    shifted = lambda box: (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
    strip_nets = {
        top.design: {net.replace("\\", "") for net in nets_in(top, shifted(strip))},
        block.design: {net.replace("\\", "") for net in nets_in(block, strip)},
    }
    clocks = {top.design: clock_nets(top), block.design: clock_nets(block)}
    figures = {}
    for level in (top.design, block.design):
        if not strip_nets[level]:
            fail(f"no wire of {level} in the strip of {args.instance}")
        figures[f"coupling_{level}_nets_with_wire_in_strip"] = len(strip_nets[level])
    added_top = merged_def(top, block, dx, dy, shifted(window), args.instance, work / f"flat_{top.design}.def")
    added_block = merged_def(block, top, -dx, -dy, window, top.design, work / f"flat_{block.design}.def")
    figures[f"coupling_{top.design}_flat_other_nets"] = added_top[0]
    figures[f"coupling_{block.design}_flat_other_nets"] = added_block[0]
    print(f"flat model: {added_top[0]} nets of {block.design} with {added_top[1]} pieces of wire under the top, "
          f"{added_block[0]} nets of {top.design} with {added_block[1]} over the partition")
    top.text = block.text = None

    # each level alone with sign-off's settings, to show that they are
    # sign-off's, then alone and flat with every coupling kept, because below
    # its threshold (0.1 fF) the extractor drops part of a coupling and would
    # hide most of the other level's
    if not Path(args.lef_list).is_file():
        fail(f"{args.lef_list} missing")
    lef = [line.strip() for line in Path(args.lef_list).read_text().splitlines() if line.strip()]
    lef.append(args.block_lef)
    for path in lef + [args.rules]:
        if not Path(path).is_file():
            fail(f"{path} missing")
    vias = via_resistances(args.platform_rc)
    sessions = []
    for level, source in ((top.design, args.top_def), (block.design, args.block_def)):
        for kind, layout, threshold in (("signoff", Path(source).resolve(), ""), ("alone", Path(source).resolve(), "0"),
                                        ("flat", work / f"flat_{level}.def", "0")):
            tag = f"{kind}_{level}"
            (work / f"{tag}.spef").unlink(missing_ok=True)
            sessions.append((work, tag, {
                "coupling_task": "extract", "coupling_lef": [str(Path(path).resolve()) for path in lef],
                "coupling_def": str(layout), "coupling_rules": str(Path(args.rules).resolve()),
                "coupling_vias": vias, "coupling_threshold": threshold, "coupling_spef": str(work / f"{tag}.spef"),
            }, [str(SESSION_SCRIPT)], args.extractor))
    errors = [error for error in run_all(sessions, args) if error]
    if errors:
        fail("; ".join(errors))

    # capacitance and wire delay, flat against alone
    references = {top.design: args.top_spef, block.design: args.block_spef}
    prefixes = {top.design: args.instance, block.design: top.design}
    coupled = {}
    for level in (top.design, block.design):
        error = same_extraction(read_parasitics(work / f"signoff_{level}.spef"),
                                read_parasitics(corner_path(references[level], "slow")), level)
        if error:
            fail(error)
        alone = read_parasitics(work / f"alone_{level}.spef")
        flat = read_parasitics(work / f"flat_{level}.spef", prefixes[level])
        found, coupled[level] = compare(flat, alone, strip_nets[level], level, work / f"{level}.nets.tsv")
        figures.update(found)
        spread = [(flat[net].delay[2] - flat[net].delay[0], net) for net in strip_nets[level] & clocks[level]
                  if net in flat]
        figures[f"coupling_{level}_clock_nets_in_strip"] = len(spread)
        if spread:
            figures[f"coupling_{level}_clock_wire_delay_spread_ps"] = f"{max(spread)[0]:.2f}"
            figures[f"coupling_{level}_clock_wire_delay_spread_net"] = max(spread)[1]
        figures[f"coupling_{level}_nets_coupled"] = len(coupled[level])
        if not coupled[level]:
            fail(f"{level}: no net couples to the other level in the flat extraction")
        (work / f"{level}.coupled.txt").write_text("".join(net + "\n" for net in coupled[level]))
        for factor, clock_factor in VARIANTS:
            write_bounded_spef(work / f"flat_{level}.spef", prefixes[level], factor, clock_factor, clocks[level],
                               work / f"bounded_{level}_x{factor:g}_clock_x{clock_factor:g}.spef")

    # setup at the slow corner with the other level's coupling at twice its
    # value on data nets, hold at the fast corner without it; clock nets take
    # either factor, one session each. The reference is sign-off's
    # extraction, "alone" the level's own with every coupling kept, "flat"
    # the flat extraction as it stands.
    libraries = dict(item.split("=", 1) for item in args.liberty)
    views = dict(item.split("=", 1) for item in args.top_liberty)
    netlists = {top.design: args.top_netlist, block.design: args.block_netlist}
    cases = []
    for level in (top.design, block.design):
        for mode in args.modes:
            for corner, factor in (("slow", 2.0), ("fast", 0.0)):
                kinds = [("reference", corner_path(references[level], corner)),
                         ("alone", work / f"alone_{level}.spef"),
                         ("flat", work / f"bounded_{level}_x1_clock_x1.spef")]
                kinds += [(f"bounded_clock_x{clock_factor:g}",
                           work / f"bounded_{level}_x{factor:g}_clock_x{clock_factor:g}.spef") for clock_factor in (0.0, 2.0)]
                for kind, spef in kinds:
                    cases.append((level, mode, corner, kind, spef))
    sessions = []
    for level, mode, corner, kind, spef in cases:
        if corner not in libraries or (level == top.design and corner not in views):
            fail(f"no Liberty for {level} at the {corner} corner")
        extra = [views[corner]] if level == top.design else []
        sdc = args.sdc.format(level=level, mode=mode)
        if not netlists[level]:
            fail(f"no netlist of {level}")
        for path in [libraries[corner], netlists[level], sdc, spef] + extra:
            if not Path(path).is_file():
                fail(f"{path} missing")
        tag = f"{level}_{mode}_{corner}_{kind}"
        (work / f"{tag}.paths").unlink(missing_ok=True)
        sessions.append((work, tag, {
            "coupling_task": "timing", "coupling_liberty": liberty_files(libraries[corner], work) + extra,
            "coupling_netlist": str(Path(netlists[level]).resolve()), "coupling_top": level,
            "coupling_spef": str(Path(spef).resolve()), "coupling_sdc": sdc,
            "coupling_nets": str(work / f"{level}.coupled.txt"), "coupling_paths": args.paths,
            "coupling_out": str(work / f"{tag}.paths"),
        }, [str(SESSION_SCRIPT)]))
    errors = [error for error in run_all(sessions, args) if error]
    if errors:
        fail("; ".join(errors))

    misses = []
    for level in (top.design, block.design):
        for mode in args.modes:
            for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
                tag = f"{level}_{mode}_{corner}"
                kinds = ("reference", "alone", "flat", "bounded_clock_x0", "bounded_clock_x2")
                results = {kind: read_paths(work / f"{tag}_{kind}.paths", f"{tag}_{kind}") for kind in kinds}
                bare = {kind: result[2] for kind, result in results.items()}
                if len(set(bare.values())) != 1:
                    fail(f"{tag}: drivers without parasitics differ between extractions {bare}")
                key = f"coupling_{level}_{check}_{mode}_{corner}"
                through = {}
                for kind, (worst, paths, _) in results.items():
                    through[kind] = {end: slack for (where, end), (slack, _) in paths.items() if where == side}
                    if not through[kind]:
                        fail(f"{tag}_{kind}: no {check} path through the coupled nets")
                    figures[f"{key}_worst_{kind}_ps"] = f"{worst[side]:.1f}"
                    figures[f"{key}_through_worst_{kind}_ps"] = f"{min(through[kind].values()):.1f}"
                bounded = {end: min(through["bounded_clock_x0"][end], through["bounded_clock_x2"][end])
                           for end in set(through["bounded_clock_x0"]) & set(through["bounded_clock_x2"])}
                common = set(through["alone"]) & set(bounded)
                losses = sorted(((through["alone"][end] - bounded[end], end) for end in common), reverse=True)
                figures[f"{key}_through_endpoints"] = len(common)
                figures[f"{key}_largest_loss_ps"] = f"{losses[0][0]:.1f}"
                figures[f"{key}_largest_loss_endpoint"] = losses[0][1]
                worst_bounded = min(results[kind][0][side] for kind in ("bounded_clock_x0", "bounded_clock_x2"))
                figures[f"{key}_worst_bounded_ps"] = f"{worst_bounded:.1f}"
                with open(work / f"{key}.endpoints.tsv", "w") as handle:
                    handle.write("endpoint\t" + "\t".join(f"{kind}_ps" for kind in kinds) + "\tloss_ps\n")
                    for loss, end in losses:
                        values = [through[kind].get(end) for kind in kinds]
                        handle.write(end + "\t" + "\t".join("" if value is None else f"{value:.2f}" for value in values)
                                     + f"\t{loss:.2f}\n")
                if worst_bounded < 0:
                    misses.append(f"{key}_worst_bounded_ps {worst_bounded:.1f} below 0")

    lines = [f"{key} {value}" for key, value in figures.items()]
    (work / "figures.txt").write_text("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)
    for miss in misses:
        print(f"{CHECK}: FAIL {miss}")
    if misses:
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
