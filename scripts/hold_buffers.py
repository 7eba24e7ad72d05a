#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from flat_timing import run_all

CLASSES = ("scan chain link", "partition result port", "partition output", "partition input", "register file port",
           "SRAM port", "input port", "output port", "clock gate enable", "register reset", "register to register",
           "other")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
STOP = "^(DFF|SDF|DHL|DLL|ICG)"


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


def config_values(path, names):
    settings = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", Path(path).read_text(), re.M))
    return {name: settings.get(name) for name in names}


def read_dump(path):
    """{buffer: (master, input net, output net)} and {net: (drivers, loads)}."""
    if not path.is_file():
        fail(f"{path} missing")
    buffers = {}
    nets = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "B" and len(fields) == 5:
            buffers[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "N" and len(fields) == 4:
            nets[fields[1]] = (fields[2].split(), fields[3].split())
        else:
            fail(f"{path}: unparsed line '{line}'")
    return buffers, nets


def split(terminal):
    """(instance or port, pin or None, master or 'port')."""
    name, _, master = terminal.rpartition("|")
    if master == "port":
        return name, None, "port"
    instance, _, pin = name.rpartition("/")
    return instance, pin, master


def chain_ends(buffer, buffers, nets, path):
    """The first terminal ahead of the buffer's chain that is not a hold
    buffer, and every such terminal behind it."""
    seen = {buffer}
    here = buffer
    while True:
        net = buffers[here][1]
        drivers = nets.get(net, ([], []))[0]
        if len(drivers) != 1:
            fail(f"{path}: {here} takes net {net} with {len(drivers)} drivers")
        instance, _, _ = split(drivers[0])
        if instance not in buffers:
            driver = drivers[0]
            break
        if instance in seen:
            fail(f"{path}: {buffer} is on a loop of hold buffers")
        seen.add(instance)
        here = instance
    loads = []
    queue = [buffer]
    visited = set()
    while queue:
        here = queue.pop()
        if here in visited:
            fail(f"{path}: {buffer} is on a loop of hold buffers")
        visited.add(here)
        net = buffers[here][2]
        if net not in nets:
            fail(f"{path}: {here} drives net {net}, which the dump lacks")
        for load in nets[net][1]:
            instance, _, _ = split(load)
            if instance in buffers:
                queue.append(instance)
            else:
                loads.append(load)
    if not loads:
        fail(f"{path}: {buffer} reaches no load but hold buffers")
    return driver, loads


def ends_behind(loads, outputs, nets, depth):
    """The registers, clock gates, macros and ports that the loads reach
    through at most depth cells of logic; a load whose logic the dump does
    not follow that far stays as it is."""
    ends = []
    for load in loads:
        instance, _, master = split(load)
        if master == "port" or SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or depth == 0 \
                or instance not in outputs:
            ends.append(load)
            continue
        onward = [terminal for net in outputs[instance] for terminal in nets[net][1]]
        ends += ends_behind(onward, outputs, nets, depth - 1) if onward else [load]
    return ends


def classify(driver, loads, macros):
    terminals = [split(driver)] + [split(load) for load in loads]
    driver_instance, driver_pin, driver_master = terminals[0]
    load_terminals = terminals[1:]
    kinds = {master: kind for kind, master in macros.items() if master}
    if any(pin == "SI" and SEQUENTIAL.match(master) for _, pin, master in load_terminals) \
            or any(kinds.get(master) == "partition" and pin.startswith("scan_in") for _, pin, master in load_terminals) \
            or any(master == "port" and name.startswith("scan_out") for name, _, master in load_terminals) \
            or (kinds.get(driver_master) == "partition" and driver_pin.startswith("scan_out")):
        return "scan chain link"
    if kinds.get(driver_master) == "partition":
        return "partition result port" if driver_pin.startswith("result_") else "partition output"
    if any(kinds.get(master) == "partition" for _, _, master in load_terminals):
        return "partition input"
    if any(kinds.get(master) == "register_file" for _, _, master in terminals):
        return "register file port"
    if any(kinds.get(master) == "sram" for _, _, master in terminals):
        return "SRAM port"
    if driver_master == "port":
        return "input port"
    if any(master == "port" for _, _, master in load_terminals):
        return "output port"
    if any(CLOCK_GATE.match(master) for _, _, master in load_terminals):
        return "clock gate enable"
    if load_terminals and all(SEQUENTIAL.match(master) for _, _, master in load_terminals):
        if all(pin == "D" for _, pin, _ in load_terminals):
            return "register to register"
        return "register reset"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", help="the level's build folder, with the stage databases")
    parser.add_argument("--stages", nargs="+", default=["cts", "grt", "route", "final"])
    parser.add_argument("--config", default="flow/{level}/config.tcl")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="for the hold cells that the repair may use")
    parser.add_argument("--prefix", default="hold", help="name that the hold repair gives its buffers")
    parser.add_argument("--depth", type=int, default=3, help="cells of logic followed behind a chain's loads")
    parser.add_argument("--run", default="", help="name of the run whose layouts are read")
    parser.add_argument("--out", default="build/{level}/hold")
    parser.add_argument("--work", default="build/analysis/hold/{level}")
    parser.add_argument("--dumps", help="classify these stage dumps instead of running the sessions")
    parser.add_argument("--command", required=True, help="layout tool that reads the stage databases")
    parser.add_argument("--cpus", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    level = args.level
    out = Path(args.out.format(level=level))
    work = Path(args.dumps or args.work.format(level=level))
    work.mkdir(parents=True, exist_ok=True)
    macros = config_values(args.config.format(level=level), ("sram_master", "regfile_master", "partition_master"))
    macros = {"sram": macros["sram_master"], "register_file": macros["regfile_master"],
              "partition": macros["partition_master"]}
    tech = Path(args.tech).read_text() if Path(args.tech).is_file() else fail(f"{args.tech} missing")
    hold_cells = re.search(r"^set tech_hold_cells \{(.*)\}$", tech, re.M)
    if not hold_cells:
        fail(f"{args.tech} sets no tech_hold_cells")
    hold_cells = set(hold_cells.group(1).split())

    def database(stage):
        return Path(args.build) / ("final/final.odb" if stage == "final" else f"{stage}.odb")

    if not args.dumps:
        missing = [str(database(stage)) for stage in args.stages if not database(stage).is_file()]
        if missing:
            fail(f"missing {' '.join(missing)}")
        sessions = []
        for stage in args.stages:
            (work / f"{stage}.txt").unlink(missing_ok=True)
            settings = {"hold_database": str(database(stage)), "hold_prefix": args.prefix, "hold_stop": STOP,
                        "hold_depth": args.depth, "hold_out": str(work / f"{stage}.txt")}
            sessions.append((work, stage, settings, ["scripts/hold_buffers.tcl"]))
        problems = [error for error in run_all(sessions, args) if error]
        if problems:
            fail("; ".join(problems))

    out.mkdir(parents=True, exist_ok=True)
    counts = {}
    figures = []
    for stage in args.stages:
        path = work / f"{stage}.txt"
        buffers, nets = read_dump(path)
        outputs = {}
        for net, (drivers, _) in nets.items():
            for driver in drivers:
                outputs.setdefault(split(driver)[0], []).append(net)
        classes = Counter()
        resized = Counter()
        rows = []
        for buffer, (master, _, _) in sorted(buffers.items()):
            driver, loads = chain_ends(buffer, buffers, nets, path)
            ends = ends_behind(loads, outputs, nets, args.depth)
            kind = classify(driver, ends, macros)
            classes[kind] += 1
            resized[kind] += master not in hold_cells
            rows.append(f"{buffer}\t{master}\t{kind}\t{driver}\t{' '.join(loads)}\t{' '.join(sorted(set(ends)))}")
        (out / f"{stage}_buffers.tsv").write_text("buffer\tmaster\tclass\tdriver\tloads\tends\n" + "".join(
            row + "\n" for row in rows))
        counts[stage] = (classes, resized, len(buffers))
        figures.append((f"hold_buffers_{level}_{stage}", len(buffers)))
        for kind in CLASSES:
            key = kind.replace(" ", "_").lower()
            figures.append((f"hold_buffers_{level}_{stage}_{key}", classes[kind]))

    source = f" from {args.run}" if args.run else ""
    lines = [f"# generated by scripts/hold_buffers.py (make hold-buffers-{level}){source}; buffers named "
             f"{args.prefix}* by the hold repair, classed by the driver of their chain and the registers, "
             f"macros or ports that its loads reach through up to {args.depth} cells of logic",
             "stage\tclass\tbuffers\toutside_hold_cells"]
    for stage in args.stages:
        classes, resized, total = counts[stage]
        for kind in CLASSES:
            if classes[kind]:
                lines.append(f"{stage}\t{kind}\t{classes[kind]}\t{resized[kind]}")
        lines.append(f"{stage}\tall\t{total}\t{sum(resized.values())}")
    (out / "classes.tsv").write_text("\n".join(lines) + "\n")
    (out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures))
    for line in lines[1:]:
        print(line)
    print(f"hold buffers: {level} classed in {out / 'classes.tsv'}")


if __name__ == "__main__":
    main()
