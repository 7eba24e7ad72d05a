#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from def_shapes import Layout, ShapeError, place_rect, read_block, read_placements
from netlist import lef_paths

SUPPLY = ("POWER", "GROUND")


def parse_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def covered(target, rects):
    # area of the target that the union of the rectangles leaves open
    xs = sorted({target[0], target[2]} | {min(max(r[i], target[0]), target[2]) for r in rects for i in (0, 2)})
    ys = sorted({target[1], target[3]} | {min(max(r[i], target[1]), target[3]) for r in rects for i in (1, 3)})
    open_area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if x1 > x0 and y1 > y0 and not any(inside(cell, r) for r in rects):
                open_area += (x1 - x0) * (y1 - y0)
    return open_area


def microns(rect, units):
    return " ".join(f"{value / units:.3f}" for value in rect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", nargs="+", required=True)
    parser.add_argument("--partition", default="filter_bank")
    parser.add_argument("--partition-config", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.partition_config, args.tech] + args.lef_list:
        if not Path(path).is_file():
            sys.exit(f"check_strips: missing {path}")
    config = parse_config(args.partition_config)
    if "top_strip" not in config:
        sys.exit(f"check_strips: no top_strip in {args.partition_config}")
    layer = re.search(rf"set tech_supply_pin_layer\({args.partition}\)\s+(\S+)", Path(args.tech).read_text())
    if not layer:
        sys.exit(f"check_strips: no supply pin layer for {args.partition} in {args.tech}")
    layer = layer.group(1)

    faults = []
    notes = []
    try:
        paths = lef_paths(args.lef_list)
        layout = Layout(args.def_file, paths, layers=[layer])
        units = layout.units
        block = read_block(paths, args.partition, units)
        placed = read_placements(args.def_file, args.partition)
    except ShapeError as error:
        print(f"FAIL {error}")
        print(f"check_strips: FAIL (the layout could not be read)")
        sys.exit(1)
    if not placed:
        sys.exit(f"check_strips: no placed {args.partition} in {args.def_file}")
    signal = [shape for shape in layout.shapes if not shape[1]]
    if not signal:
        sys.exit(f"check_strips: no signal wiring on {layer} in {args.def_file}, is it routed?")

    # the strip runs along the partition's pin edge, its north edge
    width, height = block["size"]
    strip_depth = round(float(config["top_strip"]) * units)
    body = (0, 0, width, height - strip_depth)
    view_obstruction = [rect for obstruction_layer, rect in block["obstructions"] if obstruction_layer == layer]
    open_area = covered(body, view_obstruction)
    if open_area:
        faults.append(f"the {args.partition} view leaves {open_area / units ** 2:.1f} um2 of {layer} outside "
                      f"the strip without an obstruction")
    supply = [(pin, rect) for pin, item in block["pins"].items() if item["use"] in SUPPLY
              for pin_layer, rect in item["shapes"] if pin_layer == layer]
    if not supply:
        faults.append(f"the {args.partition} view has no supply pins on {layer}")

    for inst, (origin, orient) in sorted(placed.items()):
        outline = place_rect((0, 0, width, height), origin, orient, block["size"])
        inner = place_rect(body, origin, orient, block["size"])
        straps = defaultdict(list)
        for pin, rect in supply:
            straps[pin].append(place_rect(rect, origin, orient, block["size"]))
        supply_over = defaultdict(list)
        signal_over = defaultdict(list)
        in_strip = 0
        landed = 0
        nearest = None
        for net, special, _, rect in layout.shapes:
            if not overlaps(rect, outline):
                continue
            if special:
                if any(inside(rect, strap) for strap in straps.get(net, [])):
                    landed += 1
                else:
                    supply_over[net].append(rect)
            elif overlaps(rect, inner):
                signal_over[net].append(rect)
            else:
                in_strip += 1
                gap = max(inner[0] - rect[2], rect[0] - inner[2], inner[1] - rect[3], rect[1] - inner[3])
                nearest = gap if nearest is None else min(nearest, gap)
        for net, rects in sorted(supply_over.items()):
            faults.append(f"supply wiring of {net} over {inst} off its {net} pins: {len(rects)} {layer} shapes, "
                          f"first at {microns(rects[0], units)} um")
        if signal_over:
            names = sorted(signal_over)
            shapes = sum(len(rects) for rects in signal_over.values())
            first = signal_over[names[0]][0]
            faults.append(f"{len(names)} top nets on {layer} over {inst} outside its strip ({shapes} shapes), "
                          f"{' '.join(names[:5])}{' ...' if len(names) > 5 else ''}; "
                          f"{names[0]} at {microns(first, units)} um")
        closest = f", the nearest {nearest / units:.3f} um from the rest" if nearest is not None else ""
        notes.append(f"{inst} ({orient}): {in_strip} top signal shapes on {layer} in the strip{closest}, "
                     f"{landed} supply vias on its own {layer} pins")

    for note in notes:
        print(f"     {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_strips: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, {len(placed)} partitions, "
          f"strip {config['top_strip']} um on {layer})")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
