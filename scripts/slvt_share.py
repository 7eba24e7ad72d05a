#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import read_instances

SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_SUFFIX = "_ASAP7_75t_"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    if args.netlist.endswith(".def"):
        text = Path(args.netlist).read_text()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"slvt_share: no components in {args.netlist}")
        instances = [(cell, name) for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]
    else:
        _, instances = read_instances(args.netlist)
    cells = [cell for cell, _ in instances if CELL_SUFFIX in cell and not cell.startswith(PHYSICAL)]
    if not cells:
        sys.exit(f"slvt_share: no standard cells in {args.netlist}")
    slvt = sum(1 for cell in cells if cell.endswith(SLVT_SUFFIX))
    share = slvt / len(cells)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {slvt} of {len(cells)} cells SLVT ({100 * share:.1f}%, limit {100 * args.limit:.0f}%) {verdict}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
