#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_timing import liberty_files, run_all  # noqa: E402

BANK = re.compile(r"^(u_bank\d)/")
HOLD = re.compile(r"^hold\d+$")
CHAIN = re.compile(r"^u_bank\d_clock_delay")
CORNER = {"slow": "SS", "fast": "FF"}
INSTANCES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]


def fail(message):
    print(f"clock study: FAIL {message}")
    sys.exit(1)


def ps(seconds):
    return seconds * 1e12


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} missing")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: unreadable path report ({error})")
    if not checks:
        fail(f"{path}: no path")
    return checks


def arrival_at(points, test):
    for point in points:
        if test(point):
            return ps(point["arrival"])
    return None


def breakdown(check):
    """One path's clock and data times in ps, from the launch clock source to the
    capture register's clock pin."""
    launch_clock = check["source_clock_path"]
    data = check["source_path"]
    capture_clock = check["target_clock_path"]
    endpoint = check["endpoint"]
    bank = None
    for point in data:
        match = BANK.match(point["pin"])
        if match:
            bank = match.group(1)
            break
    if bank is None:
        raise ValueError(f"{endpoint}: no partition pin on the path")

    inside = [point for point in launch_clock + data if point["pin"].startswith(bank + "/")]
    pin_arrival = arrival_at(launch_clock + data, lambda p: p["pin"] == f"{bank}/clk_ring")
    flat = any(point["pin"].count("/") > 1 for point in inside)
    if flat:
        # the first cell inside the partition stands for its clock pin
        pin_arrival = arrival_at(launch_clock, lambda p: p["pin"].startswith(bank + "/"))
        launch_register = ps(launch_clock[-1]["arrival"])
        last_inside = [point for point in data if point["pin"].startswith(bank + "/")][-1]
        port_arrival = ps(last_inside["arrival"])
        internal_insertion = launch_register - pin_arrival
        clock_to_output = port_arrival - launch_register
    else:
        port = [point for point in data if point["pin"].startswith(bank + "/result_")]
        if not port:
            raise ValueError(f"{endpoint}: no result port on the path")
        port_arrival = ps(port[0]["arrival"])
        internal_insertion = None
        clock_to_output = port_arrival - pin_arrival
    if pin_arrival is None:
        raise ValueError(f"{endpoint}: no arrival at {bank}/clk_ring")

    chain_start = arrival_at(launch_clock, lambda p: CHAIN.match(p.get("instance", "")) is not None)
    chain = pin_arrival - chain_start if chain_start is not None else 0.0
    hold_cells = sorted({p["instance"] for p in data if HOLD.match(p.get("instance", ""))})
    gate = arrival_at(capture_clock, lambda p: p.get("cell", "").startswith("ICG") and p["pin"].endswith("/CLK"))
    capture = ps(capture_clock[-1]["arrival"])
    data_arrival = ps(check["data_arrival_time"])
    return {
        "endpoint": endpoint,
        "startpoint": check["startpoint"],
        "bank": bank,
        "trunk": pin_arrival,
        "chain": chain,
        "internal_insertion": internal_insertion,
        "clock_to_output": clock_to_output,
        "top_data": data_arrival - port_arrival,
        "hold_cells": len(hold_cells),
        "capture": capture,
        "capture_gate": gate,
        "capture_behind_gate": capture - gate if gate is not None else None,
        "crpr": ps(check.get("crpr", 0.0)),
        "margin": ps(check.get("margin", 0.0)),
        "slack": ps(check["slack"]),
        "late_by": capture - pin_arrival,
    }


def summary(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join("{" + str(item) + "}" for item in value) + "}"
    return "{" + str(value) + "}"


def sessions(args):
    """The routed top at each corner, with the partition's view and flat with
    the partition's netlist, each timed as routed and with the hold buffers at
    zero delay; and the tree stage's database on placement estimates."""
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.block_netlist, args.database, args.endpoints, args.tech]
    for corner in ("slow", "fast"):
        inputs += [args.liberty[corner], args.view[corner], args.top_spef.format(CORNER=CORNER[corner]),
                   args.block_spef.format(CORNER=CORNER[corner])]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    tech = dict(re.findall(r"^set (tech_lef|tech_platform) \{?(.*?)\}?$", Path(args.tech).read_text(), re.M))
    jobs = []
    for corner in ("slow", "fast"):
        top_spef = args.top_spef.format(CORNER=CORNER[corner])
        block_spef = args.block_spef.format(CORNER=CORNER[corner])
        common = {"study_liberty": liberty_files(args.liberty[corner], work), "study_sdc": args.sdc,
                  "study_corner": corner, "study_endpoints": "", "study_remove": ""}
        abstract = dict(common, study_view=args.view[corner], study_source="netlist",
                        study_netlists=[args.top_netlist], study_parasitics=["", top_spef],
                        study_remove="hold*", study_endpoints=args.endpoints, study_out=str(work / f"abstract_{corner}"))
        flat = dict(common, study_view="", study_source="netlist",
                    study_netlists=[args.block_netlist, args.top_netlist],
                    study_parasitics=["", top_spef] + [item for instance in INSTANCES for item in (instance, block_spef)],
                    study_remove="hold*", study_out=str(work / f"flat_{corner}"))
        tree = dict(common, study_view=args.view[corner], study_source="database",
                    study_lef=tech["tech_lef"].split() + [args.lef], study_database=args.database,
                    study_platform=tech["tech_platform"], study_tech=args.tech, study_estimate="placement",
                    study_remove="hold*", study_out=str(work / f"tree_{corner}"))
        for tag, settings in (("abstract", abstract), ("flat", flat), ("tree", tree)):
            jobs.append((work, f"{tag}_{corner}", {key: value for key, value in settings.items()},
                         ["scripts/clock_study.tcl"]))
    for job in jobs:
        lines = [f"set {name} {tcl_value(value)}" for name, value in job[2].items()]
        lines.append("source scripts/clock_study.tcl")
        (work / f"{job[1]}.tcl").write_text("\n".join(lines) + "\n")
    errors = [error for error in run_all([(work, tag, settings, scripts) for work, tag, settings, scripts in jobs],
                                         args) if error]
    for error in errors:
        print(f"clock study: FAIL {error}")
    if errors:
        sys.exit(1)


def tables(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    keys = ["trunk", "chain", "internal_insertion", "clock_to_output", "top_data", "capture",
            "capture_behind_gate", "late_by", "hold_cells", "crpr", "margin", "slack"]
    lines = []
    for item in args.reports:
        label, _, path = item.partition("=")
        rows = []
        for check in read_paths(path):
            try:
                rows.append(breakdown(check))
            except (ValueError, KeyError, IndexError) as error:
                fail(f"{path}: {error}")
        rows.sort(key=lambda row: row["slack"])
        with open(out / f"{label}.tsv", "w") as handle:
            handle.write("\t".join(["endpoint", "startpoint"] + keys) + "\n")
            for row in rows:
                handle.write("\t".join([row["endpoint"], row["startpoint"]] +
                                       ["" if row[key] is None else f"{row[key]:.1f}" for key in keys]) + "\n")
        lines.append(f"{label}: {len(rows)} endpoints, {sum(row['slack'] < 0 for row in rows)} below 0, "
                     f"{sum(row['hold_cells'] > 0 for row in rows)} with hold buffers")
        for key in keys:
            low, middle, high = summary(rows, key)
            lines.append(f"  {key:22s} min {low:>8s}  median {middle:>8s}  max {high:>8s}")
        lines.append("  worst:")
        for row in rows[:args.sample]:
            lines.append("    " + " ".join(f"{key}={'-' if row[key] is None else format(row[key], '.1f')}"
                                          for key in keys) + f"  {row['endpoint']}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("run")
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--top-spef", required=True, help="{CORNER} stands for SS or FF")
    run.add_argument("--block-netlist", required=True)
    run.add_argument("--block-spef", required=True)
    run.add_argument("--database", required=True, help="the top's tree-stage database")
    run.add_argument("--lef", required=True, help="the partition's LEF view")
    run.add_argument("--view-slow", required=True)
    run.add_argument("--view-fast", required=True)
    run.add_argument("--liberty-slow", required=True)
    run.add_argument("--liberty-fast", required=True)
    run.add_argument("--tech", required=True)
    run.add_argument("--endpoints", required=True, help="hold_endpoints.tsv of hold_paths.py")
    run.add_argument("--sdc", default="constraints/skua_rs.func.sdc")
    run.add_argument("--command", default="sta -no_splash -exit")
    run.add_argument("--cpus", default="")
    run.add_argument("--timeout", type=int, default=3600)
    run.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("reports", nargs="+", help="label=path of a json path report")
    table.add_argument("--sample", type=int, default=5, help="worst paths listed one by one")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.action == "run":
        args.view = {"slow": args.view_slow, "fast": args.view_fast}
        args.liberty = {"slow": args.liberty_slow, "fast": args.liberty_fast}
        sessions(args)
    else:
        tables(args)


if __name__ == "__main__":
    main()
