#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import lef_paths, read_instances, read_lef_sizes

CLASSES = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("macros", r"^(fakeram|fakeregfile|filter_bank)"),
    ("physical", r"^(TAPCELL|FILLER|DECAP)"),
    ("logic", r"."),
]
ASYNC_FLOP = r"^DFFASR"


def reset_sync_instances(rtl_files):
    names = set()
    for path in rtl_files:
        names.update(re.findall(r"^\s*reset_sync\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-list", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    _, instances = read_instances(args.netlist)
    sizes = read_lef_sizes(lef_paths(args.lef_list))
    counts = {name: [0, 0.0] for name, _ in CLASSES}
    faults = []
    synchronizers = reset_sync_instances(args.rtl)
    for cell, name in instances:
        if cell in args.blackbox:
            counts["macros"][0] += 1
            continue
        if cell not in sizes:
            faults.append(f"no LEF size for {cell} ({name})")
            continue
        width, height = sizes[cell]
        for group, pattern in CLASSES:
            if re.search(pattern, cell):
                counts[group][0] += 1
                counts[group][1] += width * height
                break
        if re.search(ASYNC_FLOP, cell):
            parts = re.sub(r"\$.*$", "", name).split(".")
            if len(parts) < 2 or parts[-2] not in synchronizers or parts[-1] not in ("stage1", "stage2"):
                faults.append(f"asynchronous flop outside a reset synchronizer: {name}")

    cells = sum(counts[group][0] for group in counts if group not in ("macros", "physical"))
    area = sum(counts[group][1] for group in counts if group not in ("macros", "physical"))
    lines = [f"{args.level}: {cells} cells, {area:.1f} um2 without macros"]
    for group, (count, group_area) in counts.items():
        lines.append(f"  {group:12s} {count:7d} {group_area:10.1f} um2")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    for fault in faults:
        print(f"cell_counts: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
