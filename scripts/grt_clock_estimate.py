#!/usr/bin/env python3
"""Compare the placement and global-route estimates of the ring clock's tree,
net by net, from the files that grt_clock_estimate.tcl writes."""

import argparse
import collections
import statistics
import sys
from pathlib import Path

TREE_CELLS = ("BUF", "INV", "CKINV", "ICG")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_tree(path):
    nets = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, level, driver, cell, rule, fanout, hpwl, loads = line.rstrip("\n").split("\t")
            nets[name] = {
                "level": int(level), "driver": driver, "cell": cell, "ndr": rule != "-",
                "fanout": int(fanout), "hpwl": float(hpwl), "loads": loads.split(",") if loads else [],
            }
    return nets


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            name, arrival, slew = line.rstrip("\n").split("\t")
            arrivals[name] = float(arrival)
    return arrivals


def read_spef(path, wanted):
    names = {}
    parasitics = {}
    with open(path) as handle:
        section = None
        current = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                name = names.get(key, key)
                current = None
                if name in wanted:
                    current = {"cap": float(cap) * 1000.0, "res": 0.0, "resistors": 0}
                    parasitics[name] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
            elif section == "res" and line.strip():
                fields = line.split()
                current["res"] += float(fields[3])
                current["resistors"] += 1
    return parasitics


def read_wire_length(path):
    lengths = {}
    with open(path) as handle:
        header = next(handle).split()
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in ("grt:", "drt:"):
                continue
            row = dict(zip(header[1:], fields[1:]))
            lengths[row["net"]] = {
                "length": float(row["total_wl"]), "vias": int(row["#vias"]),
                **{layer: float(row[layer + "_wl"]) for layer in LAYERS},
            }
    return lengths


def classify(nets, name):
    net = nets[name]
    if net["cell"].startswith("ICG"):
        return "gated leaf"
    if any(is_sink(nets, load) for load in net["loads"]):
        return "leaf"
    if net["ndr"]:
        return "trunk, NDR"
    return "trunk"


def is_partition(pin):
    return pin.startswith("u_bank") and pin.count("/") == 1


def is_sink(nets, pin):
    return pin not in nets.get("_cell_inputs", set()) and not is_partition(pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of grt_clock_estimate.tcl")
    parser.add_argument("--base", help="placement estimate from another folder")
    parser.add_argument("--run", default="", help="run that the data are of")
    parser.add_argument("--samples", type=int, default=4)
    parser.add_argument("--routed-spef", help="extraction of the routed layout, with routed.* files in --dir")
    args = parser.parse_args()
    folder = Path(args.dir)
    base = Path(args.base) if args.base else folder

    nets = read_tree(folder / "tree.tsv")
    placed = read_arrivals(base / "placement.arrivals.tsv")
    routed = read_arrivals(folder / "global_route.arrivals.tsv")
    place_rc = read_spef(base / "placement_slow.spef", set(nets))
    route_rc = read_spef(folder / "global_route_slow.spef", set(nets))
    lengths = read_wire_length(folder / "global_route.wire_length.txt")
    estimates = {"placement": placed, "global route": routed}
    rcs = {"placement": place_rc, "global route": route_rc}
    drawn = {}
    if args.routed_spef:
        estimates["routed"] = read_arrivals(folder / "routed.arrivals.tsv")
        rcs["routed"] = read_spef(args.routed_spef, set(nets))
        drawn = read_wire_length(folder / "routed.wire_length.txt")

    driven = {}
    cell_inputs = set()
    for name, net in nets.items():
        driven[net["driver"].rsplit("/", 1)[0]] = name
    for name, net in nets.items():
        for load in net["loads"]:
            if load.rsplit("/", 1)[0] in driven:
                cell_inputs.add(load)
    nets["_cell_inputs"] = cell_inputs
    tree = {name: net for name, net in nets.items() if name != "_cell_inputs"}
    kinds = {name: classify(nets, name) for name in tree}

    # stages from the port to every sink
    root = next(name for name, net in tree.items() if net["level"] == 0)
    sinks = []
    stack = [(root, [])]
    while stack:
        name, stages = stack.pop()
        net = tree[name]
        for load in net["loads"]:
            path = stages + [(name, load)]
            inst = load.rsplit("/", 1)[0]
            if load in cell_inputs:
                stack.append((driven[inst], path))
            else:
                sinks.append((load, path))

    input_of = {pin.rsplit("/", 1)[0]: pin for pin in cell_inputs}

    def stage_delays(arrivals, name, load):
        net = tree[name]
        out = net["driver"]
        out_time = arrivals.get(out, 0.0) if net["cell"] != "port" else 0.0
        wire = arrivals[load] - out_time
        cell = 0.0
        if net["cell"] != "port":
            inst = out.rsplit("/", 1)[0]
            cell = out_time - arrivals[input_of[inst]]
        return cell, wire

    # shift of the register sinks' latency, split by the kind of net
    registers = [(pin, path) for pin, path in sinks if not is_partition(pin)]
    partitions = [(pin, path) for pin, path in sinks if is_partition(pin)]

    def split(group, before, after):
        parts = collections.defaultdict(float)
        levels = collections.defaultdict(float)
        for pin, path in group:
            for name, load in path:
                cell_p, wire_p = stage_delays(before, name, load)
                cell_r, wire_r = stage_delays(after, name, load)
                parts[(kinds[name], "cell")] += (cell_r - cell_p) / len(group)
                parts[(kinds[name], "wire")] += (wire_r - wire_p) / len(group)
                levels[tree[name]["level"]] += (cell_r - cell_p + wire_r - wire_p) / len(group)
        return parts, levels

    def mean_latency(group, arrivals):
        return statistics.mean(arrivals[pin] for pin, _ in group)

    out = sys.stdout
    print(f"run: {args.run}", file=out)
    print(f"tree: {len(tree)} nets, {len(registers)} register and gate sinks, {len(partitions)} partition pins",
          file=out)
    for label, group in (("registers", registers), ("partition pins", partitions)):
        print(f"{label}: mean latency " + ", ".join(f"{key} {mean_latency(group, value):.1f} ps"
                                                    for key, value in estimates.items()), file=out)
    comparisons = [("registers", registers, "placement", "global route"),
                   ("partition pins", partitions, "placement", "global route")]
    if "routed" in estimates:
        comparisons += [("registers", registers, "routed", "global route"),
                        ("registers", registers, "routed", "placement")]
    for label, group, first, second in comparisons:
        parts, levels = split(group, estimates[first], estimates[second])
        print(f"\n{second} less {first}, mean at the {label}, by kind of net (ps)", file=out)
        print(f"{'kind':<14}{'cell':>8}{'wire':>8}{'sum':>8}", file=out)
        total = 0.0
        for kind in ("trunk, NDR", "trunk", "leaf", "gated leaf"):
            cell = parts.get((kind, "cell"), 0.0)
            wire = parts.get((kind, "wire"), 0.0)
            total += cell + wire
            print(f"{kind:<14}{cell:8.1f}{wire:8.1f}{cell + wire:8.1f}", file=out)
        print(f"{'all':<14}{'':8}{'':8}{total:8.1f}", file=out)
        print("by level: " + ", ".join(f"{level} {value:+.1f}" for level, value in sorted(levels.items())),
              file=out)

    # nets by kind: length, layers, vias, capacitance and resistance
    print("\nnets by kind: sums over the nets (length um, C fF, R ohm)", file=out)
    header = f"{'kind':<12}{'wires':<8}{'nets':>5}{'hpwl':>8}{'length':>8}" \
        + "".join(f"{layer:>7}" for layer in LAYERS) + f"{'vias':>7}" \
        + "".join(f"{'C ' + key[:5]:>9}" for key in rcs) + "".join(f"{'R ' + key[:5]:>9}" for key in rcs)
    print(header, file=out)
    for kind in ("trunk, NDR", "trunk", "leaf", "gated leaf"):
        names = [name for name in tree if kinds[name] == kind]
        for source, table in (("guides", lengths), ("drawn", drawn)):
            if not table:
                continue
            row = collections.Counter()
            for name in names:
                row["hpwl"] += tree[name]["hpwl"]
                for key, value in table.get(name, {}).items():
                    row[key] += value
                for key, values in rcs.items():
                    row["C" + key] += values.get(name, {}).get("cap", 0.0)
                    row["R" + key] += values.get(name, {}).get("res", 0.0)
            print(f"{kind:<12}{source:<8}{len(names):5d}{row['hpwl']:8.0f}{row['length']:8.0f}"
                  + "".join(f"{row[layer]:7.0f}" for layer in LAYERS) + f"{row['vias']:7d}"
                  + "".join(f"{row['C' + key]:9.1f}" for key in rcs)
                  + "".join(f"{row['R' + key]:9.0f}" for key in rcs), file=out)

    # the nets that add most to the registers' mean shift
    contribution = collections.defaultdict(float)
    for pin, path in registers:
        for name, load in path:
            cell_p, wire_p = stage_delays(placed, name, load)
            cell_r, wire_r = stage_delays(routed, name, load)
            contribution[name] += (cell_r - cell_p + wire_r - wire_p) / len(registers)
    print("\nnets that add most to the registers' mean shift", file=out)
    print(f"{'net':<48}{'kind':<12}{'lvl':>4}{'fan':>5}{'hpwl':>7}{'len':>7}{'vias':>5}"
          f"{'M2+M3':>7}{'C pl':>7}{'C grt':>7}{'R pl':>7}{'R grt':>7}{'ps':>7}", file=out)
    for name, value in sorted(contribution.items(), key=lambda item: -item[1])[:25]:
        net = tree[name]
        length = lengths.get(name, {})
        print(f"{name[:47]:<48}{kinds[name][:11]:<12}{net['level']:4d}{net['fanout']:5d}{net['hpwl']:7.1f}"
              f"{length.get('length', 0):7.1f}{length.get('vias', 0):5d}"
              f"{length.get('M2', 0) + length.get('M3', 0):7.1f}"
              f"{place_rc.get(name, {}).get('cap', 0):7.1f}{route_rc.get(name, {}).get('cap', 0):7.1f}"
              f"{place_rc.get(name, {}).get('res', 0):7.0f}{route_rc.get(name, {}).get('res', 0):7.0f}"
              f"{value:7.2f}", file=out)

    # a few sinks stage by stage
    ordered = sorted(registers, key=lambda item: routed[item[0]] - placed[item[0]])
    picks = [ordered[0], ordered[len(ordered) // 3], ordered[2 * len(ordered) // 3], ordered[-1]]
    picks += [item for item in registers if item[0].startswith("g_results")][:1]
    for pin, path in picks[: args.samples + 1]:
        print(f"\nsink {pin}: " + ", ".join(f"{key} {value[pin]:.1f} ps" for key, value in estimates.items()),
              file=out)
        print(f"  {'net':<44}{'kind':<12}" + "".join(f"{'cell ' + key[:5]:>12}" for key in estimates)
              + "".join(f"{'wire ' + key[:5]:>12}" for key in estimates), file=out)
        for name, load in path:
            delays = [stage_delays(value, name, load) for value in estimates.values()]
            print(f"  {name[:43]:<44}{kinds[name][:11]:<12}" + "".join(f"{cell:12.1f}" for cell, _ in delays)
                  + "".join(f"{wire:12.1f}" for _, wire in delays), file=out)


if __name__ == "__main__":
    main()
