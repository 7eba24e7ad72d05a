#!/usr/bin/env python3
"""Bins the router's violation report by place, layer and type.

Reads the report that detailed routing writes (-output_drc), or global
routing's congestion report, and prints the
count by type and by layer, and the densest squares of the given size with
their layers, so that a run's violations can be tied to a spot of the
floorplan. Every violation must have a type, a layer and a bounding box; a
line that cannot be read stops the script.
"""
import argparse
import collections
import re
import sys

HEADER = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCE = re.compile(r"^\s*(srcs|comment):")
BOX = re.compile(r"^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$")


def read(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = HEADER.match(line)
            if match:
                if current is not None:
                    raise SystemExit(f"{path}:{number}: violation '{current}' has no bounding box")
                current = match.group(1)
                continue
            if SOURCE.match(line):
                continue
            match = BOX.match(line)
            if match and current is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                violations.append((current, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                current = None
                continue
            raise SystemExit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if current is not None:
        raise SystemExit(f"{path}: the last violation has no bounding box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=12, help="squares to list")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also count the violations inside this box")
    args = parser.parse_args()
    violations = read(args.report)
    print(f"{len(violations)} violations in {args.report}")
    for title, index in (("type", 0), ("layer", 1)):
        counts = collections.Counter(violation[index] for violation in violations)
        print(f"by {title}: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
    squares = collections.defaultdict(list)
    for violation in violations:
        key = (int(violation[2] // args.square), int(violation[3] // args.square))
        squares[key].append(violation)
    print(f"densest {args.square:g} um squares (lower-left corner):")
    for (i, j), members in sorted(squares.items(), key=lambda item: -len(item[1]))[:args.top]:
        layers = collections.Counter(member[1] for member in members)
        print(f"  x {i * args.square:7.1f} y {j * args.square:7.1f}: {len(members):5d}  "
              + ", ".join(f"{name} {count}" for name, count in layers.most_common(4)))
    if args.window:
        x0, y0, x1, y1 = args.window
        inside = [v for v in violations if x0 <= v[2] <= x1 and y0 <= v[3] <= y1]
        print(f"inside ({x0:g}, {y0:g}) - ({x1:g}, {y1:g}): {len(inside)} of {len(violations)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
