#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import flat_timing
from flat_timing import add_design_arguments, read_figures, run_all, session_settings

PORTS = {
    "clk_ring": ("ring_cw_in_* ring_ccw_in_*", "ring_cw_out_* ring_ccw_out_*"),
    "clk_agent": ("agent_in_valid agent_in_flit* agent_out_ready", "agent_in_ready agent_out_valid agent_out_flit*"),
    "clk_reg": ("reg_req reg_write reg_addr* reg_wdata*", "reg_ack reg_rdata*"),
}


def main():
    parser = argparse.ArgumentParser()
    add_design_arguments(parser)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clock", default="clk_ring", help="the clock held to the limits")
    parser.add_argument("--local-clocks", nargs="*", default=["clk_agent", "clk_reg"])
    parser.add_argument("--block-clock-pin", default="clk_ring")
    parser.add_argument("--insertion-limit", type=float, default=600)
    parser.add_argument("--skew-limit", type=float, default=100)
    parser.add_argument("--trunk-limit", type=float, default=250)
    parser.add_argument("--partition-limit", type=float, default=300)
    parser.add_argument("--port-spread-limit", type=float, default=30)
    args = parser.parse_args()
    flat_timing.CHECK = "clock tree"

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    (work / "clock_tree.figures").unlink(missing_ok=True)
    clocks = [args.clock] + args.local_clocks
    settings = session_settings(args, args.mode, args.corner, work, ["clock"])
    settings["clock_names"] = clocks
    settings["clock_block_pin"] = args.block_clock_pin
    settings["clock_ports"] = [item for clock in clocks for item in (clock, *PORTS.get(clock, ("", "")))]
    [error] = run_all([(work, "clock_tree", settings, ["scripts/flat_timing.tcl", "scripts/clock_tree.tcl"])], args)
    if error:
        print(f"clock tree: FAIL {error}")
        sys.exit(1)
    figures, error = read_figures(work / "clock_tree.figures", "clock_done")
    if error:
        print(f"clock tree: FAIL {error}")
        sys.exit(1)
    del figures["clock_done"]

    clock = args.clock
    limits = [
        (f"clock_insertion_max_ps_{clock}", args.insertion_limit),
        (f"clock_skew_ps_{clock}", args.skew_limit),
        (f"clock_trunk_max_ps_{clock}", args.trunk_limit),
        (f"clock_partition_insertion_max_ps_{clock}", args.partition_limit),
        (f"clock_port_spread_ps_{clock}", args.port_spread_limit),
    ]
    problems = []
    for key, value in figures.items():
        print(f"{key} {value}")
    for key, limit in limits:
        if key not in figures:
            problems.append(f"{key} not measured")
        elif float(figures[key]) > limit:
            problems.append(f"{key} {figures[key]} over {limit:g}")
    if int(figures.get("clock_unclocked_sinks", "1")) > 0:
        problems.append(f"{figures.get('clock_unclocked_sinks', 'an unknown number of')} clock pins reached by no clock "
                        f"(see {work}/clock_tree.sinks.tsv)")
    for local in args.local_clocks:
        print(f"clock tree: {local} is a local tree; its figures are reported, and only {clock} has limits")
    for problem in problems:
        print(f"clock tree: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("clock tree: PASS")


if __name__ == "__main__":
    main()
