#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
CLASSES = ["result port to result buffer", "other partition port", "scan link", "register file", "top input port",
           "other"]


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def read_netlist(path, partition_master, output_ports):
    """Instances with their pin nets, and each net's driver and loads. A bus
    of the partition is taken bit by bit, most significant bit first."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    masters = {}
    pin_nets = defaultdict(dict)
    drivers = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = name.strip().lstrip("\\")
        masters[name] = master
        for pin, nets in CONNECTION.findall(pins):
            nets = bits(nets)
            for index, net in enumerate(nets):
                if not net:
                    continue
                port = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                pin_nets[name][port] = net
                is_output = pin in OUTPUT_PINS or (master == partition_master and pin in output_ports)
                if is_output:
                    drivers[net] = (name, port)
                else:
                    loads[net].append((name, port))
    if not masters:
        fail(f"no instance read from {path}")
    return masters, pin_nets, drivers, loads


def partition_outputs(view):
    text = Path(view).read_text()
    outputs = set()
    for name, block in re.findall(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", text, re.S):
        if re.search(r"direction\s*:\s*output", block):
            outputs.add(name)
    if not outputs:
        fail(f"no output pin found in {view}")
    return outputs


def is_buffer(master):
    return master.startswith("BUF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True, help="the partition's Liberty view, for its output pins")
    parser.add_argument("--partition", default="filter_bank")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = partition_outputs(args.view)
    masters, pin_nets, drivers, loads = read_netlist(args.netlist, args.partition, outputs)
    hold = re.compile(args.hold_pattern)
    buffers = {name for name in masters if hold.match(name)}
    if not buffers:
        fail(f"no instance matches {args.hold_pattern} in {args.netlist}")

    # driver behind a run of buffers, and the loads beyond one
    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ("port", net)
            instance, pin = driver
            if not is_buffer(masters[instance]):
                return driver
            net = pin_nets[instance]["A"]
        fail(f"no driver found within 64 buffers of {net}")

    def sinks(net, depth=0):
        if depth > 64:
            fail(f"no end found within 64 buffers of {net}")
        found = []
        for instance, pin in loads.get(net, []):
            if is_buffer(masters[instance]):
                found += sinks(pin_nets[instance]["Y"], depth + 1)
            else:
                found.append((instance, pin))
        return found

    def classify(start, ends):
        instance, pin = start
        from_partition = masters.get(instance) == args.partition
        if from_partition and pin.startswith("result_") and any(i.startswith("g_results") for i, _ in ends):
            return CLASSES[0]
        if any(p == "SI" or p.startswith("scan_in") for _, p in ends):
            return CLASSES[2]
        if from_partition or any(masters.get(i) == args.partition for i, _ in ends):
            return CLASSES[1]
        if masters.get(instance, "").startswith("fakeregfile") or \
                any(masters.get(i, "").startswith("fakeregfile") for i, _ in ends):
            return CLASSES[3]
        if instance == "port":
            return CLASSES[4]
        return CLASSES[5]

    counts = Counter()
    masters_of = defaultdict(Counter)
    endpoints = defaultdict(set)
    rows = []
    for name in sorted(buffers):
        if "A" not in pin_nets[name] or "Y" not in pin_nets[name]:
            fail(f"{name} is not wired as a buffer")
        start = source(pin_nets[name]["A"])
        ends = sinks(pin_nets[name]["Y"])
        kind = classify(start, ends)
        counts[kind] += 1
        masters_of[kind][masters[name]] += 1
        endpoints[kind].update(ends)
        rows.append((name, masters[name], kind, f"{start[0]}/{start[1]}", len(ends),
                     ends[0][0] + "/" + ends[0][1] if ends else "none"))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "hold_buffers.tsv", "w") as handle:
        handle.write("buffer\tmaster\tclass\tsource\tloads\tfirst_load\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    with open(out / "hold_endpoints.tsv", "w") as handle:
        handle.write("class\tpin\n")
        for kind in CLASSES:
            for instance, pin in sorted(endpoints[kind]):
                handle.write(f"{kind}\t{instance}/{pin}\n")
    with open(out / "hold_buffers.figures", "w") as handle:
        handle.write(f"hold_buffers {len(buffers)}\n")
        for kind in CLASSES:
            key = kind.replace(" ", "_")
            handle.write(f"hold_buffers_{key} {counts[kind]}\n")
            handle.write(f"hold_buffer_endpoints_{key} {len(endpoints[kind])}\n")
    print(f"{len(buffers)} hold buffers in {args.netlist}")
    for kind in CLASSES:
        cells = ", ".join(f"{count} {master}" for master, count in masters_of[kind].most_common())
        print(f"{kind}: {counts[kind]} buffers, {len(endpoints[kind])} endpoints ({cells})")


if __name__ == "__main__":
    main()
