#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from def_shapes import Layout, ShapeError, place_rect, read_block, read_placements
from netlist import lef_paths

UTILIZATION_BAND = 0.02
PLACED_UTILIZATION_MAX = 0.75
TAP_REACH = 30.0
CHANNEL_MAX = 12.0
SRAM_CHANNEL_MIN = 10.0
SCAN_ENABLE_ROOT_MAX = 16
SCAN_ENABLE_FANOUT_MAX = 128
# a wire turns to the next layer just outside the partition to reach a pin;
# 0.5 um is ten tracks of M4 or M5, where review row A1.1 had two
PIN_ROOM = 0.5
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

TOP_EDGES = [
    (r"^(ring_cw_in_|ring_ccw_out_)", "west"),
    (r"^(ring_ccw_in_|ring_cw_out_)", "east"),
    (r"^agent_", "north"),
    (r"^(clk_agent|rst_agent_n)$", "north"),
    (r"^(reg_|scan_|ring_stop_id|clk_reg$|rst_reg_n$)", "south"),
    (r"^(clk_ring|rst_ring_n)$", "south"),
]
BANK_EDGES = [
    (r"^(result_cw_|result_ccw_|clk_ring$)", "north"),
    (r"^(lookup_|result_local_|csr_|stop_id|rst_n$|scan_)", "east"),
]
TOP_BANKS = {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180"}
TOP_CHAINS = {"clk_ring": [0, 1, 2, 3], "clk_agent": [4], "clk_reg": [5]}
TOP_CHAIN_BLOCKS = {"clk_ring": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]}
BANK_CHAINS = {"clk_ring": [0, 1, 2, 3]}


class Design:
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            outputs = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body)
                if rect:
                    pins[pin] = tuple(float(value) for value in rect.groups())
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "",
                "outputs": outputs,
                "pins": pins,
            }
    if not macros:
        raise SystemExit("check_floorplan: no LEF macros read")
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.units = units
    design.die = tuple(int(value) / units for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"check_floorplan: {path} has no rows")
    design.rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    design.components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            name, master = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            status, x, y, orient = placed.groups() if placed else ("UNPLACED", None, None, None)
            place = (int(x) / units, int(y) / units) if x is not None else None
            design.components[unescape(name)] = (master, status, place, orient)
    if not design.components:
        raise SystemExit(f"check_floorplan: {path} has no components")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    design.pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design.pins[unescape(name.group(1))] = {
            "layers": layers,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    design.nets = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design.nets[unescape(name.group(1))] = terminals
    return design


def parse_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def box(design, lef, name):
    master, _, place, orient = design.components[name]
    width, height = lef[master]["size"]
    if ORIENTATION.get(orient, "R0") in ("R90", "R270"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlap(a, b, tolerance=0.001):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def edge_of(design, point, tolerance=0.5):
    x0, y0, x1, y1 = design.die
    x, y = point
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def connectivity(design, lef):
    pin_net = {}
    driver = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = design.components.get(inst, (None,))[0]
            if master in lef and pin in lef[master]["outputs"]:
                driver[net] = (inst, pin)
        for inst, pin in terminals:
            if inst == "PIN" and net not in driver and pin in design.pins:
                driver[net] = ("PIN", pin)
    return pin_net, driver


def trace_back(design, pin_net, driver, inst, pin, through_gates=False):
    net = pin_net.get((inst, pin))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        source, source_pin = driver[net]
        if source == "PIN":
            return ("PIN", source_pin)
        master = design.components[source][0]
        if master.startswith(PASS_THROUGH):
            net = pin_net.get((source, "A"))
            continue
        if through_gates and master.startswith("ICG"):
            net = pin_net.get((source, "CLK"))
            continue
        return (source, source_pin)
    return None


def utilization(design, lef):
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 0.27
    design.core = (x0, y0, x1, y1)
    used = 0.0
    blocks = 0.0
    for master, status, place, orient in design.components.values():
        if master.startswith(PHYSICAL):
            continue
        width, height = lef[master]["size"]
        if master == "filter_bank":
            blocks += width * height
        else:
            used += width * height
    return used / ((x1 - x0) * (y1 - y0) - blocks)


# the target holds for the netlist with scan flops as the floorplan gets it;
# placement only adds buffers, so it gets a ceiling
def check_utilization(check, start, design, lef, config):
    target = float(config["target_utilization"])
    start_value = utilization(start, lef)
    placed_value = utilization(design, lef)
    x0, y0, x1, y1 = design.core
    check.note(f"utilization {100 * start_value:.1f}% at the floorplan, {100 * placed_value:.1f}% placed "
               f"(target {100 * target:.0f}%, core {x1 - x0:.2f} x {y1 - y0:.2f} um)")
    if abs(start_value - target) > UTILIZATION_BAND:
        check.fail(f"utilization {100 * start_value:.1f}% outside {100 * target:.0f} +- {100 * UTILIZATION_BAND:.0f}%")
    if placed_value > PLACED_UTILIZATION_MAX:
        check.fail(f"placed utilization {100 * placed_value:.1f}% above {100 * PLACED_UTILIZATION_MAX:.0f}%")


def check_placed(check, design, lef):
    unplaced = [name for name, item in design.components.items() if item[2] is None or item[1] == "UNPLACED"]
    if unplaced:
        check.fail(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    missing = sorted({item[0] for item in design.components.values() if item[0] not in lef})
    if missing:
        check.fail(f"masters without LEF: {' '.join(missing[:5])}")


def check_macros(check, design, lef, config, level):
    macros = [name for name, item in design.components.items() if lef[item[0]]["class"] == "BLOCK"]
    boxes = {name: box(design, lef, name) for name in macros}
    x0, y0, x1, y1 = design.die
    for name, area in boxes.items():
        if area[0] < x0 or area[1] < y0 or area[2] > x1 or area[3] > y1:
            check.fail(f"macro {name} outside the die")
        place = design.components[name][2]
        if any(abs(value * 1000 - round(value * 1000)) > 1e-6 for value in place):
            check.fail(f"macro {name} off the manufacturing grid")
        if design.components[name][1] not in ("FIXED", "COVER"):
            check.fail(f"macro {name} not fixed")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                check.fail(f"macros {first} and {second} overlap")

    halo = float(config.get("macro_halo", 0))
    cells = [(name, box(design, lef, name)) for name, item in design.components.items()
             if lef[item[0]]["class"] != "BLOCK" and not item[0].startswith(PHYSICAL) and item[2] is not None]
    for name, area in boxes.items():
        grown = (area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo)
        inside = [cell for cell, cell_box in cells if overlap(cell_box, grown)]
        if inside:
            check.fail(f"{len(inside)} cells inside the keep-out of {name}, first {inside[0]}")
    return boxes


def check_bank_macros(check, design, lef, boxes, config):
    srams = {name: area for name, area in boxes.items() if design.components[name][0] == config["sram_master"]}
    if len(srams) != 4:
        check.fail(f"expected 4 {config['sram_master']}, found {len(srams)}")
        return
    core_y0 = design.core[1]
    pin_edges = {}
    for name, area in srams.items():
        if abs(area[1] - core_y0) > 0.5:
            check.fail(f"sram {name} not on the south edge of the core (y {area[1]:.2f})")
        orient = ORIENTATION.get(design.components[name][3], "?")
        if orient in ("R0", "MX"):
            pin_edges[name] = ("west", area[0])
        elif orient in ("MY", "R180"):
            pin_edges[name] = ("east", area[2])
        else:
            check.fail(f"sram {name} in orientation {orient}")
    for name, (side, x) in pin_edges.items():
        partner = None
        for other, (other_side, other_x) in pin_edges.items():
            if other == name or other_side == side:
                continue
            gap = other_x - x if side == "east" else x - other_x
            between = [m for m, area in boxes.items() if m not in (name, other)
                       and area[0] < max(x, other_x) and area[2] > min(x, other_x)
                       and area[1] < srams[name][3] and area[3] > srams[name][1]]
            if gap >= SRAM_CHANNEL_MIN and not between:
                partner = (other, gap)
        if partner is None:
            check.fail(f"sram {name} has no sram facing its pin edge across a channel")
        else:
            check.note(f"sram {name} faces {partner[0]} across {partner[1]:.2f} um")


def check_top_macros(check, design, lef, boxes):
    banks = {name: area for name, area in boxes.items() if design.components[name][0] == "filter_bank"}
    for name, orient in TOP_BANKS.items():
        if name not in banks:
            check.fail(f"partition {name} missing")
            continue
        actual = ORIENTATION.get(design.components[name][3], "?")
        if actual != orient:
            check.fail(f"partition {name} is {actual}, expected {orient}")
    if len(banks) != 4:
        return
    south = max(banks["u_bank0"][3], banks["u_bank1"][3])
    north = min(banks["u_bank2"][1], banks["u_bank3"][1])
    west = max(banks["u_bank0"][2], banks["u_bank2"][2])
    east = min(banks["u_bank1"][0], banks["u_bank3"][0])
    ring_channel = north - south
    vertical_channel = east - west
    check.note(f"ring channel {ring_channel:.2f} um, vertical channel {vertical_channel:.2f} um")
    for label, width in (("ring channel", ring_channel), ("vertical channel", vertical_channel)):
        if width <= 0 or width > CHANNEL_MAX:
            check.fail(f"{label} {width:.2f} um, limit {CHANNEL_MAX} um")
    files = [name for name in boxes if design.components[name][0] == "fakeregfile_64x64"]
    if len(files) != 4:
        check.fail(f"expected 4 register files, found {len(files)}")
    for name in files:
        area = boxes[name]
        if area[1] < north:
            check.fail(f"register file {name} south of the north partitions' lower edge")
        centre = (area[0] + area[2]) / 2
        if abs(centre - (west + east) / 2) > 40:
            check.fail(f"register file {name} not at the vertical channel (x {centre:.1f})")


# in front of every partition pin, on the pin's layer, the top keeps the room
# free of macros, routing blockages and its own supply wiring
def check_pin_room(check, def_path, lef_list, config, boxes):
    master = config.get("partition_master")
    if master is None:
        check.fail("partition_master missing from the configuration")
        return
    try:
        block = read_block(lef_list, master, 1000)
        pins = [(pin, layer, rect) for pin, item in block["pins"].items() if item["use"] == "SIGNAL"
                for layer, rect in item["shapes"]]
        layers = sorted({layer for _, layer, _ in pins})
        layout = Layout(def_path, lef_list, layers=layers)
        placed = read_placements(def_path, master)
    except ShapeError as error:
        check.fail(f"pin room: {error}")
        return
    if layout.units != 1000:
        check.fail(f"pin room: DEF at {layout.units} units a micron, expected 1000")
        return
    if not placed or not pins:
        check.fail(f"pin room: no placed {master} or no signal pins in its view")
        return
    obstacles = [(layer, tuple(value / 1000 for value in rect), f"supply wiring of {net}")
                 for net, special, layer, rect in layout.shapes if special]
    obstacles += [(layer, tuple(value / 1000 for value in rect), "a routing blockage")
                  for layer, rect in layout.blockages]
    # the search reaches past the room so that the report gives the margin
    reach = 4 * PIN_ROOM
    blocked = defaultdict(list)
    nearest = None
    for inst, (origin, orient) in sorted(placed.items()):
        size = block["size"]
        outline = tuple(value / 1000 for value in place_rect((0, 0) + size, origin, orient, size))
        own = [(layer, area, f"macro {name}") for name, area in boxes.items() if name != inst
               for layer in layers]
        for pin, layer, rect in pins:
            x0, y0, x1, y1 = (value / 1000 for value in place_rect(rect, origin, orient, size))
            if abs(y1 - outline[3]) < 0.001:
                front, gap = (x0, y1, x1, y1 + reach), lambda area: area[1] - y1
            elif abs(y0 - outline[1]) < 0.001:
                front, gap = (x0, y0 - reach, x1, y0), lambda area: y0 - area[3]
            elif abs(x1 - outline[2]) < 0.001:
                front, gap = (x1, y0, x1 + reach, y1), lambda area: area[0] - x1
            elif abs(x0 - outline[0]) < 0.001:
                front, gap = (x0 - reach, y0, x0, y1), lambda area: x0 - area[2]
            else:
                check.fail(f"pin {pin} of {inst} is not on the partition's outline")
                continue
            for obstacle_layer, area, what in obstacles + own:
                if obstacle_layer != layer or not overlap(front, area, 0):
                    continue
                free = max(gap(area), 0.0)
                if nearest is None or free < nearest[0]:
                    nearest = (free, what, inst, pin)
                if free < PIN_ROOM:
                    blocked[(inst, what)].append((free, pin, layer))
    for (inst, what), hits in sorted(blocked.items()):
        free, pin, layer = min(hits)
        check.fail(f"{what} stands {free:.2f} um in front of {len(hits)} pins of {inst} on their layer, "
                   f"first {pin} on {layer}, room {PIN_ROOM} um")
    if not blocked:
        closest = (f", nearest {nearest[1]} {nearest[0]:.2f} um in front of {nearest[2]} {nearest[3]}"
                   if nearest else f", nothing within {reach} um")
        check.note(f"partition pins: {len(pins)} of each of {len(placed)} partitions have {PIN_ROOM} um free "
                   f"in front of them on {'/'.join(layers)}{closest}")


# the vertical channel where the south partitions' east-edge pins end is held
# to the configured cell density, so that the wires from the pins can turn
# up the channel
def check_pin_end_density(check, design, lef, config, boxes):
    try:
        span_end = float(config["pin_span_end"])
        reach = float(config["pin_end_reach"])
        limit = float(config["pin_end_density"]) / 100
    except (KeyError, ValueError):
        check.fail("pin_span_end, pin_end_reach or pin_end_density missing from the configuration")
        return
    if not all(name in boxes for name in TOP_BANKS):
        return
    ring_channel_bottom = max(boxes["u_bank0"][3], boxes["u_bank1"][3])
    band = (max(boxes["u_bank0"][2], boxes["u_bank2"][2]), ring_channel_bottom - span_end - reach,
            min(boxes["u_bank1"][0], boxes["u_bank3"][0]), ring_channel_bottom - span_end + reach)
    used = 0.0
    for name, item in design.components.items():
        if item[0].startswith(PHYSICAL) or lef[item[0]]["class"] == "BLOCK" or item[2] is None:
            continue
        area = box(design, lef, name)
        if overlap(area, band, 0):
            used += (min(area[2], band[2]) - max(area[0], band[0])) * (min(area[3], band[3]) - max(area[1], band[1]))
    density = used / ((band[2] - band[0]) * (band[3] - band[1]))
    check.note(f"cells over {100 * density:.1f}% of the vertical channel {span_end - reach:.0f} to "
               f"{span_end + reach:.0f} um south of the ring channel (at most {100 * limit:.0f}%)")
    if density > limit:
        check.fail(f"cells over {100 * density:.1f}% of the vertical channel at the end of the pin span, "
                   f"above {100 * limit:.0f}%")


def check_pins(check, design, level, top_layer_number, config):
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            number = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
            if not pin["special"] and number > top_layer_number:
                check.fail(f"pin {name} on {layer}, above M{top_layer_number}")
        if pin["special"] or pin["place"] is None:
            if not pin["special"]:
                check.fail(f"pin {name} unplaced")
            continue
        edge = edge_of(design, pin["place"])
        edges = BANK_EDGES if level == "filter_bank" else TOP_EDGES
        expected = next((side for pattern, side in edges if re.search(pattern, name)), None)
        if expected is None:
            check.fail(f"pin {name} has no assigned edge")
            continue
        if edge != expected:
            check.fail(f"pin {name} on the {edge} edge, expected {expected}")
    if level == "filter_bank" and "clk_ring" in design.pins:
        x = design.pins["clk_ring"]["place"][0]
        x0, _, x1, _ = design.die
        if x < x0 + 0.75 * (x1 - x0):
            check.fail(f"clock pin at x {x:.2f}, not in the east quarter of the north edge")
    # the east-edge pins stay next to the pin edge, clear of the register
    # files that stand in the vertical channel against the north-east copy
    if level == "filter_bank":
        try:
            reach = float(config["inner_pin_offset"]) + float(config["inner_pin_span"])
        except (KeyError, ValueError):
            check.fail("inner_pin_offset or inner_pin_span missing from the configuration")
            reach = None
        top = design.die[3]
        east = [(name, top - pin["place"][1]) for name, pin in design.pins.items()
                if not pin["special"] and pin["place"] is not None and edge_of(design, pin["place"]) == "east"]
        if reach is not None and east:
            name, depth = max(east, key=lambda item: item[1])
            if depth > reach + 0.5:
                check.fail(f"pin {name} lies {depth:.2f} um below the pin edge on the east edge, beyond {reach:.2f} um")
            else:
                check.note(f"east-edge pins within {depth:.2f} um of the pin edge (at most {reach:.2f})")
    supplies = [name for name, pin in design.pins.items() if pin["special"]]
    if len(supplies) < 2:
        check.fail("supply pins missing")


def check_layers(check, level, tech_tcl, limits):
    text = Path(tech_tcl).read_text()
    match = re.search(rf"set tech_signal_layers\({level}\)\s+M(\d+)-M(\d+)", text)
    if not match:
        check.fail(f"no signal layer setting for {level} in {tech_tcl}")
        return 0
    top = int(match.group(2))
    wanted = limits.get("routing", {}).get("top_layer")
    if wanted is None:
        check.fail("limits give no routing top_layer")
    elif f"M{top}" != wanted:
        check.fail(f"flow routes up to M{top}, limits allow {wanted}")
    check.note(f"signal layers M{match.group(1)}-M{top}")
    return top


def check_scan(check, design, lef, chains_by_clock, blocks_by_clock):
    pin_net, driver = connectivity(design, lef)
    flops = [name for name, item in design.components.items() if item[0].startswith("SDF")]
    if not flops:
        check.fail("no scan flops")
        return
    previous = {}
    domain = {}
    for flop in flops:
        source = trace_back(design, pin_net, driver, flop, "SI")
        if source is None:
            check.fail(f"scan flop {flop} has no chain input")
            continue
        previous[flop] = source
        clock = trace_back(design, pin_net, driver, flop, "CLK", through_gates=True)
        domain[flop] = clock[1] if clock and clock[0] == "PIN" else None
    seen = set()
    for clock, chains in chains_by_clock.items():
        for chain in chains:
            end = trace_back(design, pin_net, driver, "PIN", f"scan_out[{chain}]")
            if end is None or end[0] == "PIN":
                check.fail(f"chain {chain}: scan_out[{chain}] is not driven by a scan flop")
                continue
            if re.search(r"stage1", end[0]):
                check.fail(f"chain {chain} ends on {end[0]}, a synchronizer's first stage")
            length = 0
            node = end
            clocks = set()
            blocks = []
            while node and node[0] != "PIN":
                if design.components[node[0]][0] == "filter_bank":
                    blocks.insert(0, node[0])
                    index = re.search(r"\[(\d+)\]", node[1]).group(1)
                    node = trace_back(design, pin_net, driver, node[0], f"scan_in[{index}]")
                    continue
                if node[0] in seen:
                    check.fail(f"chain {chain} revisits {node[0]}")
                    break
                seen.add(node[0])
                clocks.add(domain.get(node[0]))
                length += 1
                node = previous.get(node[0])
            if blocks != blocks_by_clock.get(clock, []):
                check.fail(f"chain {chain} passes blocks {blocks}, expected {blocks_by_clock.get(clock, [])}")
            if node is None or node != ("PIN", f"scan_in[{chain}]"):
                check.fail(f"chain {chain} does not start at scan_in[{chain}]")
            if clocks != {clock}:
                check.fail(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}, expected {clock}")
            check.note(f"chain {chain} {clock} {length} flops" + (f" and {', '.join(blocks)}" if blocks else ""))
    left = set(flops) - seen
    if left:
        check.fail(f"{len(left)} scan flops on no chain, first {sorted(left)[0]}")


# scan_en reaches every scan flop and clock gate through a buffer tree: the
# port drives a few buffers, and no net of the tree drives more than a
# buffer's share of pins
def check_scan_enable(check, design, lef):
    pin_net, driver = connectivity(design, lef)
    nets = [net for net, terminals in design.nets.items() if ("PIN", "scan_en") in terminals]
    if not nets:
        check.fail("no scan_en net")
        return
    root = len([t for t in design.nets[nets[0]] if t[0] != "PIN"])
    reached = set()
    widest = 0
    while nets:
        net = nets.pop()
        sinks = [(inst, pin) for inst, pin in design.nets[net] if inst != "PIN" and driver.get(net) != (inst, pin)]
        widest = max(widest, len(sinks))
        for inst, pin in sinks:
            master = design.components[inst][0]
            if master.startswith(PASS_THROUGH) and pin == "A":
                output = next((p for p in lef[master]["outputs"]), None)
                if output and (inst, output) in pin_net:
                    nets.append(pin_net[(inst, output)])
            else:
                reached.add((inst, pin))
    enables = {(name, "SE") for name, item in design.components.items() if item[0].startswith(("SDF", "ICG"))}
    missing = enables - reached
    check.note(f"scan_en tree: port drives {root} pins, widest net {widest} pins")
    if root > SCAN_ENABLE_ROOT_MAX:
        check.fail(f"the scan_en port drives {root} pins directly, more than {SCAN_ENABLE_ROOT_MAX}")
    if missing:
        check.fail(f"{len(missing)} scan enables not on the scan_en tree, first {sorted(missing)[0][0]}")
    if widest > SCAN_ENABLE_FANOUT_MAX:
        check.fail(f"a scan_en net drives {widest} pins, more than {SCAN_ENABLE_FANOUT_MAX}")


def check_taps(check, design, lef):
    taps = defaultdict(list)
    cells = []
    for name, (master, status, place, orient) in design.components.items():
        if place is None:
            continue
        if master.startswith("TAPCELL"):
            taps[round(place[1], 3)].append(place[0])
        elif lef[master]["class"] == "CORE" and not master.startswith(PHYSICAL):
            width, _ = lef[master]["size"]
            cells.append((name, place[0] + width / 2, round(place[1], 3)))
    if not taps:
        check.fail("no tap cells")
        return
    for row in taps.values():
        row.sort()
    pitch = 0.27

    def near(y, x):
        row = taps.get(round(y, 3))
        if not row:
            return False
        index = bisect.bisect_left(row, x)
        return any(0 <= i < len(row) and abs(row[i] - x) <= TAP_REACH for i in (index - 1, index))

    far = [name for name, x, y in cells
           if not (near(y, x) or (near(y + pitch, x) and near(y - pitch, x)))]
    if far:
        check.fail(f"{len(far)} cells beyond {TAP_REACH:.0f} um of a tap, first {far[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["filter_bank", "skua_rs"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef-list", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--limits")
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan_def, args.config, args.tech] + args.lef_list:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing {path}")
    limits_path = Path(args.limits or f"signoff/{args.level}.limits.toml")
    if not limits_path.is_file():
        sys.exit(f"check_floorplan: missing {limits_path}")
    limits = tomllib.loads(limits_path.read_text())

    lef = read_lef(lef_paths(args.lef_list))
    design = read_def(args.def_file)
    start = read_def(args.floorplan_def)
    config = parse_config(args.config)
    check = Checker()

    check_placed(check, design, lef)
    if check.faults:
        for fault in check.faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    check_utilization(check, start, design, lef, config)
    boxes = check_macros(check, design, lef, config, args.level)
    if args.level == "filter_bank":
        check_bank_macros(check, design, lef, boxes, config)
    else:
        check_top_macros(check, design, lef, boxes)
        check_pin_room(check, args.def_file, lef_paths(args.lef_list), config, boxes)
        check_pin_end_density(check, design, lef, config, boxes)
    top_layer = check_layers(check, args.level, args.tech, limits)
    check_pins(check, design, args.level, top_layer, config)
    if args.level == "filter_bank":
        check_scan(check, design, lef, BANK_CHAINS, {})
    else:
        check_scan(check, design, lef, TOP_CHAINS, TOP_CHAIN_BLOCKS)
    check_scan_enable(check, design, lef)
    check_taps(check, design, lef)

    for note in check.notes:
        print(f"     {note}")
    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan {args.level}: {'FAIL' if check.faults else 'PASS'} ({len(check.faults)} faults)")
    if check.faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
